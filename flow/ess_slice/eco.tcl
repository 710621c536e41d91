source [file join [file dirname [info script]] setup.tcl]

# The constraints are read once the extracted parasitics are in (below).
read_libraries
read_db $build_dir/route.odb
set clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# NET NAMES
# A net that shares an instance's name is renamed, because the SPEF reader takes the pair for one object
# and leaves the net without parasitics.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# PARASITICS FROM THE ROUTES
# Extraction rewrites the wires it reads and drops the router's patches, which left over a million
# markers for the detailed router. A copy of each routed wire is put back once the SPEF is written.
# The SPEF is read back once for each corner. Repair takes no parasitics from an extraction in the same
# session, and a single read_spef leaves hold at FF short of sign-off's.
proc extract_routes {spef} {
    set block [ord::get_db_block]
    set routed {}
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set copy [odb::dbWire_create $block]
            $copy append [$net getWire]
            lappend routed $net $copy
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach {net copy} $routed {
        $copy attach $net
    }
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}

# CONSTRAINTS ON THE EXTRACTION
# The port budgets count from the register whose clock arrives nearest the mean, which the constraints
# pick when they are read, so they are read after the SPEF, as sign-off reads them. Read before it, in
# closure-fanout, they took another register, and scan_in[4] missed hold at FF by 0.9 ps in sign-off
# where this stage had read it met. After a second extraction the port delays are taken off and the
# constraints read again.
proc read_constraints {} {
    if {[llength [all_clocks]] > 0} {
        unset_input_delay [all_inputs]
        unset_output_delay [all_outputs]
    }
    setup_timing
    set_propagated_clock [all_clocks]
}

extract_routes $build_dir/eco_start.spef
read_constraints
write_timing_summary [report_file eco_start_timing.txt]

# NEW CELLS FOR DRIVE
# A net that the extraction reads over its slew or capacitance limit is repaired by the resizer, with
# the flow's fanout limit and a 5% margin, which may buffer it or size its driver. Only the new and
# resized cells are legalized, every other cell is locked in place, and only the nets on their pins lose
# their wires and are routed again, with the rest of the routing kept. The ECO then extracts again.
proc wire_signature {wire} {
    return [list [$wire length] [$wire count]]
}

report_check_types -max_slew -max_capacitance -violators > [report_file eco_drive_start.txt]
set drive_nets {}
set file [open [report_file eco_drive_start.txt]]
foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    lappend drive_nets [get_full_name $net]
}
close $file
set drive_nets [lsort -unique $drive_nets]
puts "eco: [llength $drive_nets] nets over a slew or capacitance limit"

if {[llength $drive_nets] > 0} {
    remove_fillers
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    foreach name $drive_nets {
        rsz::repair_net_cmd [get_nets [string map {[ \\[ ] \\]} $name]] 0 5 5
    }
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend touched $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    set rerouted {}
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $rerouted} {
                lappend rerouted $net
            }
        }
    }
    foreach net $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength $touched] new or resized cells, [llength $rerouted] nets to route again"
    # Each kept wire's length and number of entries are taken, to count afterwards the nets whose
    # wires the detailed router changed although the ECO did not touch them.
    set kept {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set kept [$net getName] [wire_signature $wire]
        }
    }
    global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]
    detailed_route -output_drc [report_file eco_route_drc.rpt] -droute_end_iter 64 -or_seed 1 -verbose 1
    set changed 0
    dict for {name signature} $kept {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL" || [wire_signature $wire] ne $signature} {
            incr changed
        }
    }
    puts "eco: the detailed router changed the wires of $changed of [dict size $kept] untouched nets"
    set file [open [report_file eco_route_drc.rpt]]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
    puts "eco: $markers router markers"
    if {$markers > 0} {
        error "eco: the reroute left $markers router markers"
    }
    filler_placement $fill_cells
    global_connect
    save_stage eco_drive
    extract_routes $build_dir/eco_drive.spef
    read_constraints
    report_check_types -max_slew -max_capacitance -violators > [report_file eco_drive_end.txt]
    write_timing_summary [report_file eco_drive_timing.txt]
}


# THRESHOLD-VOLTAGE SWAPS
# Every cell flavour of the library has the same layout and pins, so a swap between LVT and SLVT keeps
# the routing, and the extracted parasitics stay valid. Setup and slew misses take faster cells and hold
# misses slower ones. Resizing or buffering would need a reroute.
proc vt_twin {inst flavour} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|SL|R)$} $name "_ASAP7_75t_$flavour" twin] || $twin eq $name
        || [llength [get_lib_cells -quiet */$twin]] == 0} {
        return NULL
    }
    return [[ord::get_db] findMaster $twin]
}

proc flavour {inst} {
    regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour
    return $flavour
}

# The swap goes through timing, which keeps the parasitics of the cell's nets.
proc swap_flavour {inst flavour} {
    set twin [vt_twin $inst $flavour]
    if {$twin eq "NULL"} {
        return 0
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$twin getName]] 0]
    return 1
}

# Cells that drive the data path, not the clock.
proc path_insts {path_end} {
    set insts {}
    foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm isOutputSignal] && [[$iterm getNet] getSigType] ne "CLOCK"} {
            lappend insts [$iterm getInst]
        }
    }
    return $insts
}

# Worst hold slack at FF through any output of a cell, in ps.
proc cell_hold_slack {inst} {
    set worst 1e6
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells of each failing path at the given corners, read before any swap, since a swap invalidates the
# paths found.
proc missed_paths {delay corners} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay $delay {*}$corners -slack_max 0 -group_path_count 1000 \
                          -endpoint_path_count 1] {
        lappend paths [path_insts $path_end]
    }
    return $paths
}

# Worst setup slack at SS through any output of a cell, in ps.
proc cell_setup_slack {inst} {
    set worst 1e6
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

if {[info exists ::env(ECO_SCRIPT)]} {
    source $::env(ECO_SCRIPT)
}
set faster 0
set slower 0

# SETUP
# Each pass moves every LVT cell on each failing path to SLVT, unless the cell is on a path with less
# than 5 ps of hold slack.
set hold_keep 5.0
for {set pass 0} {$pass < 20} {incr pass} {
    set misses [missed_paths max {-corner ss}]
    set candidates {}
    foreach insts $misses {
        foreach inst $insts {
            if {[vt_twin $inst SL] ne "NULL" && [cell_hold_slack $inst] >= $hold_keep} {
                lappend candidates $inst
            }
        }
    }
    set count 0
    foreach inst [lsort -unique $candidates] {
        incr count [swap_flavour $inst SL]
    }
    puts "eco: setup pass $pass, [llength $misses] endpoints missed, $count cells to SLVT"
    incr faster $count
    if {$count == 0} break
}

# SLEW
# The driver of each pin over its slew limit moves to SLVT.
report_check_types -max_slew -violators > [report_file eco_slew_start.txt]
set file [open [report_file eco_slew_start.txt]]
foreach line [split [read $file] \n] {
    if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        incr faster [swap_flavour [[sta::sta_to_db_pin $driver] getInst] SL]
    }
}
close $file

# HOLD
# Hold is judged at both corners, as sign-off judges it at every corner. On each failing hold path, cells
# move one flavour slower at a time (SLVT to LVT, and LVT buffers and delay cells to RVT, the only RVT
# cells whose views every stage loads), and a swap that leaves the cell less than 10 ps of setup slack
# is undone.
set setup_keep 10.0
for {set pass 0} {$pass < 10} {incr pass} {
    set misses [missed_paths min {}]
    set count 0
    foreach insts $misses {
        foreach inst $insts {
            set old [flavour $inst]
            if {![swap_flavour $inst [dict get {SL L L R R R} $old]]} continue
            if {[cell_setup_slack $inst] < $setup_keep} {
                swap_flavour $inst $old
            } else {
                incr count
            }
        }
    }
    puts "eco: hold pass $pass, [llength $misses] endpoints missed, $count cells one flavour slower"
    incr slower $count
    if {$count == 0} break
}
# HOLD AT THE LAUNCH CLOCK
# A hold path that still fails has no data cell left to slow, as where a flop drives the next scan
# input directly. The buffer that clocks its launching flop moves one flavour slower, and the swap is
# undone unless the hold misses shrink while setup stays met.
proc clock_driver {path_end} {
    foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return [[[$iterm getNet] getFirstOutput] getInst]
        }
    }
    return NULL
}

set drivers {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set driver [clock_driver $path_end]
    if {$driver ne "NULL" && $driver ni $drivers} {
        lappend drivers $driver
    }
}
set clock_swaps 0
foreach driver $drivers {
    set hold_before [sta::total_negative_slack_cmd min]
    set setup_before [expr {min(0.0, [sta::worst_slack -max])}]
    set old [flavour $driver]
    if {![swap_flavour $driver [dict get {SL L L R R R} $old]]} continue
    if {[sta::total_negative_slack_cmd min] > $hold_before && [sta::worst_slack -max] >= $setup_before} {
        incr clock_swaps
    } else {
        swap_flavour $driver $old
    }
}
puts "eco: [llength $drivers] launch clock buffers tried, $clock_swaps one flavour slower"
puts "eco: $faster cells to SLVT, $slower one flavour slower"
set_case_analysis 0 [get_ports scan_en]
write_timing_summary [report_file eco_repair_timing.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file eco_drv.txt]

# FILL
# Fill is placed again, because it takes the implant of the cells beside each gap.
remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage eco

# REPORTS
write_stage_reports eco
