source [file join [file dirname [info script]] setup.tcl]

source [file join [file dirname [info script]] .. lib eco_route.tcl]

# START
# The stage starts from the drive repair's last router round when it made one, and checks that nothing
# outside the repair moved or was routed again.
read_libraries
set eco_name eco_drive
set drive_repaired [file exists [eco_file routed.odb]]
read_db [expr {$drive_repaired ? [eco_file routed.odb] : "$build_dir/route.odb"}]
set clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
rename_instance_nets
if {$drive_repaired} {
    lassign [read_list [eco_file added.txt]] added removed_fill
    set changed_cells [read_list [eco_file changed.txt]]
    lassign [changes_since_start $changed_cells [read_list [eco_file touched.txt]]] moved removed changed_nets
    puts "eco: drive repair added $added cells, resized [expr {[llength $changed_cells] - $added}], removed $removed fill cells"
    puts "eco: $changed_nets held nets with changed wires, $moved other cells moved or resized"
    if {$moved > 0 || $removed != $removed_fill || $changed_nets > 0} {
        error "eco: cells or wires outside the drive repair differ from the start"
    }
}

# The constraints are read once the extracted parasitics are in.
extract_routes $build_dir/eco_start.spef
read_constraints
write_timing_summary [report_file eco_start_timing.txt]
puts "eco: [llength [drive_miss_nets [report_file eco_drive_end.txt]]] nets over a slew or capacitance limit after the drive repair"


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
