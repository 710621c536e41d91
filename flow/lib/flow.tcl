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
# The flow leaves scan_en free, so shift paths are seen by timing and hold repair.
proc setup_timing {} {
    set_dont_use $::dont_use_cells
    read_sdc $::func_sdc
    unset_case_analysis [get_ports scan_en]
    set_parasitics_model
}

# The platform leaves M8 and M9 without resistance, which stops power grid analysis.
# These values come from the kit's extraction rules. Clock wires are estimated on M5, because
# the platform's clock average is nearly three times the resistance of M5.
proc set_parasitics_model {} {
    source $::platform_dir/setRC.tcl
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

# REPORTS
proc report_file {name} {
    return $::build_dir/reports/$name
}

# Worst and total negative slack, and the 20 worst paths by slack whatever their group.
proc write_timing_summary {file_name} {
    set summary [open $file_name w]
    puts $summary [format "wns %.1f ps" [sta::worst_slack -max]]
    puts $summary [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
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
