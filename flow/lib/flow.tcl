# LIBRARIES
proc read_cell_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

proc read_libraries {} {
    define_corners {*}[dict keys $::corner_libs]
    dict for {corner libs} $::corner_libs {
        foreach lib [concat $libs $::macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

# TIMING
# The flow leaves scan_en free, so shift paths are seen by timing and hold repair. Setup from scan_en
# itself is left to the shift mode, whose 10 ns period it has: at the core period its 470 ps input
# budget would make the clock gates' test enables the worst paths of the block.
proc setup_timing {} {
    set_dont_use $::dont_use_cells
    unset_dont_use $::dont_use_exceptions
    read_sdc $::func_sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    set_max_fanout $::max_fanout [current_design]
    set_parasitics_model
}

# The signal layers' capacitance is scaled to the extraction of a routed run of this block.
# The platform leaves M8 and M9 without resistance, which stops power grid analysis.
# These values come from the kit's extraction rules. Clock wires are estimated on M5, because
# the platform's clock average is nearly three times the resistance of M5.
proc set_parasitics_model {} {
    source $::platform_dir/setRC.tcl
    set file [open $::platform_dir/setRC.tcl]
    foreach line [split [read $file] \n] {
        if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
            set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $::route_cap_scale}]
        }
    }
    close $file
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
}

# STAGES
# After the tree the port delays count from the mean clock arrival, which the constraints
# take only when clock_tree_built is set before they are read.
proc load_stage {stage {tree_built 0}} {
    read_libraries
    read_db $::build_dir/$stage.odb
    set ::clock_tree_built $tree_built
    setup_timing
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

# CLOCK LATENCY
# Mean late arrival at a list of clock pins, at the slowest corner loaded. Arrivals are searched first.
proc mean_arrival {pins} {
    sta::worst_slack -max
    set total 0.0
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            error "mean_arrival: no clock arrival at [get_full_name $pin]"
        }
        set total [expr {$total + [$path arrival]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Clock pins of the registers of one clock, without clock gates and macros.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match ICG* $master] && ![string match fakeram* $master]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Clock pins of the registers under one clock gate, through the buffers of its tree.
proc gated_sinks {gate} {
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock]} {
                lappend sinks [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# Clock pins of the registers of one clock that capture from input ports or launch to output ports.
proc port_register_sinks {clock} {
    set cells {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
        dict set cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
        catch {dict set cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1}
    }
    set sinks {}
    foreach pin [clock_sinks $clock] {
        if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Puts one buffer in front of a clock net's loads, or of one clock pin when the target is INSTANCE/PIN.
# The buffer is put at the first load for the legalizer to place.
proc insert_clock_buffer {target master name} {
    set block [ord::get_db_block]
    if {[regexp {^(.+)/([^/]+)$} $target -> inst_name pin_name]} {
        set loads [list [[$block findInst $inst_name] findITerm $pin_name]]
        set net [[lindex $loads 0] getNet]
    } else {
        set net [$block findNet $target]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
}

# Adds buffers in front of a clock net or pin while its sinks' mean arrival is short of the target by more
# than half a buffer, taken as 20 ps until the first one is measured. Arrivals are in seconds, with the placement estimate of the wires.
proc add_clock_buffer {target master name} {
    insert_clock_buffer $target $master $name
    global_connect
    estimate_parasitics -placement
}

proc delay_clock {target sinks arrival_target master prefix} {
    estimate_parasitics -placement
    set arrival [mean_arrival $sinks]
    set count 0
    set step 20e-12
    while {$arrival_target - $arrival > $step / 2} {
        add_clock_buffer $target $master ${prefix}_$count
        incr count
        set next [mean_arrival $sinks]
        set step [expr {$next - $arrival}]
        set arrival $next
        if {$count >= 40 || $step <= 0} {
            error "delay_clock: $count buffers in front of $target, still short of the target"
        }
    }
    puts [format "delay_clock: %d x %s in front of %s, mean arrival %.1f ps, target %.1f ps" \
        $count $master $target [expr {$arrival * 1e12}] [expr {$arrival_target * 1e12}]]
    global_connect
}

# REPORTS
proc report_file {name} {
    return $::build_dir/reports/$name
}

# Worst and total negative slack, worst hold slack, and the 20 worst paths by slack whatever their group.
proc write_timing_summary {file_name} {
    set summary [open $file_name w]
    puts $summary [format "wns %.1f ps" [sta::worst_slack -max]]
    puts $summary [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $summary [format "hold wns %.1f ps" [sta::worst_slack -min]]
    puts $summary [format "hold tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $summary "worst paths"
    set paths {}
    foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
        lappend paths [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    foreach path [lrange [lsort -real -index 0 $paths] 0 19] {
        puts $summary [format "%8.1f  %s -> %s" {*}$path]
    }
    close $summary
}

# Setup at SS, hold at FF, design rules, skew and area of a stage.
proc write_stage_reports {stage} {
    report_checks -corner ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > [report_file ${stage}_paths.txt]
    report_checks -corner ff -path_delay min -group_path_count 20 -endpoint_path_count 1 \
        -digits 1 > [report_file ${stage}_hold_paths.txt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file ${stage}_drv.txt]
    report_clock_skew -digits 1 > [report_file ${stage}_skew.txt]
    write_timing_summary [report_file ${stage}_timing.txt]
    report_design_area
    puts [exec cat [report_file ${stage}_timing.txt]]
}

# AREA
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# A DFFHQN is replaced by the SDFH of the same drive at scan insertion, so it counts at that area.
proc scan_area {database master} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        return [master_area [$database findMaster SDFHx${drive}_ASAP7_75t_$vt]]
    }
    return [master_area $master]
}

# LAYOUT PICTURES
# KLayout draws the DEF with the cell outlines, blockages, supply straps and pins. With a density file,
# each bin is drawn in false colour over the macro outlines, from empty (blue) to the target density and above (red).
set layout_picture_script {
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

layers = {info.name: info for info in view.cellview(0).layout().layer_infos()}

def show(name, colour, dither):
    if name not in layers:
        return
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (layers[name].layer, layers[name].datatype)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)

if density == "":
    show("OUTLINE", 0x4a6fa5, 9)
    show("BLOCKAGE", 0xe07b00, 5)
    show("M9", 0x7a7a7a, 15)
    for layer in ("M4.PIN", "M5.PIN", "M7.PIN"):
        show(layer, 0xc00000, 0)
else:
    with open(density) as table:
        left, bottom, step, columns, rows, target = [float(word) for word in table.readline().split()]
        values = [float(word) for word in table.read().split()]
    image = pya.Image(int(columns), int(rows), values)
    image.trans = pya.DCplxTrans(step, 0, False, pya.DVector(left, bottom))
    mapping = image.data_mapping
    mapping.clear_colormap()
    mapping.add_colormap_entry(0.0, 0x203080)
    mapping.add_colormap_entry(target * 0.5, 0x20a0a0)
    mapping.add_colormap_entry(target, 0xf0e020)
    mapping.add_colormap_entry(min(1.0, target * 1.4), 0xd02020)
    image.data_mapping = mapping
    image.min_value = 0.0
    image.max_value = 1.0
    view.insert_image(image)
    show("BLOCKAGE", 0xffffff, 1)

view.zoom_fit()
view.save_image(picture, 1400, 1200)
}

proc save_layout_picture {def_file picture {density ""}} {
    set script $::build_dir/layout_picture.py
    set handle [open $script w]
    puts $handle $::layout_picture_script
    close $handle
    set lefs [join [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] ,]
    exec klayout -zz -rd def_path=$def_file -rd lefs=$lefs -rd picture=$picture -rd density=$density -r $script
}

# Standard cell area over the free row area of each bin, the measure the global placer spreads to.
proc write_density_map {file_name step target} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set size [expr {round($step * $dbu)}]
    set columns [expr {([$core xMax] - [$core xMin] + $size - 1) / $size}]
    set rows [expr {([$core yMax] - [$core yMin] + $size - 1) / $size}]
    set used [lrepeat [expr {$columns * $rows}] 0.0]
    set free [lrepeat [expr {$columns * $rows}] 0.0]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set left [expr {[$box xMin] - [$core xMin]}]
        set right [expr {[$box xMax] - [$core xMin]}]
        set offset [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $size * $columns}]
        for {set column [expr {$left / $size}]} {$column * $size < $right} {incr column} {
            set width [expr {min($right, ($column + 1) * $size) - max($left, $column * $size)}]
            set index [expr {$offset + $column}]
            lset free $index [expr {[lindex $free $index] + double($width) * ([$box yMax] - [$box yMin])}]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
        set index [expr {($y / $size) * $columns + $x / $size}]
        lset used $index [expr {[lindex $used $index] + double([$master getWidth]) * [$master getHeight]}]
    }
    set handle [open $file_name w]
    puts $handle [format "%.3f %.3f %.3f %d %d %.3f" [expr {double([$core xMin]) / $dbu}] \
        [expr {double([$core yMin]) / $dbu}] $step $columns $rows $target]
    for {set index 0} {$index < $columns * $rows} {incr index} {
        set area [lindex $free $index]
        puts -nonewline $handle [format "%.3f " [expr {$area > 0 ? min(1.0, [lindex $used $index] / $area) : 0.0}]]
    }
    close $handle
}

# Layer names of a range such as M2-M7.
proc split_layers {range} {
    regexp {^M(\d+)-M(\d+)$} $range -> first last
    set names {}
    for {set level $first} {$level <= $last} {incr level} {
        lappend names M$level
    }
    return $names
}

# Routing demand over capacity in bins of the given size, summed over the signal layers, from the global
# route's guides. One guide uses one track of its layer over its length in the layer's direction. Capacity
# is the layer's tracks less the global route's adjustment.
proc write_congestion_map {file_name step layers adjustment} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set size [expr {round($step * $dbu)}]
    set columns [expr {([$core xMax] - [$core xMin] + $size - 1) / $size}]
    set rows [expr {([$core yMax] - [$core yMin] + $size - 1) / $size}]
    set demand [lrepeat [expr {$columns * $rows}] 0.0]
    set capacity 0.0
    set horizontal {}
    foreach name $layers {
        set layer [[ord::get_db_tech] findLayer $name]
        dict set horizontal $name [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set capacity [expr {$capacity + double($size) / [$layer getPitch] * (1.0 - $adjustment)}]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set name [[$guide getLayer] getName]
            if {![dict exists $horizontal $name]} continue
            set box [$guide getBox]
            set left [expr {max([$box xMin], [$core xMin]) - [$core xMin]}]
            set right [expr {min([$box xMax], [$core xMax]) - [$core xMin]}]
            set bottom [expr {max([$box yMin], [$core yMin]) - [$core yMin]}]
            set top [expr {min([$box yMax], [$core yMax]) - [$core yMin]}]
            if {$right <= $left || $top <= $bottom} continue
            # Along the routing direction the guide uses its length; across it, one track in each bin it touches.
            if {[dict get $horizontal $name]} {
                set row [expr {(($bottom + $top) / 2) / $size}]
                for {set column [expr {$left / $size}]} {$column * $size < $right && $column < $columns} {incr column} {
                    set length [expr {min($right, ($column + 1) * $size) - max($left, $column * $size)}]
                    set index [expr {$row * $columns + $column}]
                    lset demand $index [expr {[lindex $demand $index] + double($length) / $size}]
                }
            } else {
                set column [expr {(($left + $right) / 2) / $size}]
                for {set row [expr {$bottom / $size}]} {$row * $size < $top && $row < $rows} {incr row} {
                    set length [expr {min($top, ($row + 1) * $size) - max($bottom, $row * $size)}]
                    set index [expr {$row * $columns + $column}]
                    lset demand $index [expr {[lindex $demand $index] + double($length) / $size}]
                }
            }
        }
    }
    set handle [open $file_name w]
    puts $handle [format "%.3f %.3f %.3f %d %d %.3f" [expr {double([$core xMin]) / $dbu}] \
        [expr {double([$core yMin]) / $dbu}] $step $columns $rows 0.7]
    set worst 0.0
    foreach value $demand {
        set ratio [expr {min(1.0, $value / $capacity)}]
        set worst [expr {max($worst, $ratio)}]
        puts -nonewline $handle [format "%.3f " $ratio]
    }
    close $handle
    return $worst
}
