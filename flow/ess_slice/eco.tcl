source [file join [file dirname [info script]] setup.tcl]

load_stage route 1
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
set routed {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        lappend routed $net $copy
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_start.spef
foreach {net copy} $routed {
    $copy attach $net
}

# The SPEF is read back once for each corner. Repair takes no parasitics from an extraction in the same
# session, and a single read_spef leaves hold at FF short of sign-off's.
read_spef -corner ss $build_dir/eco_start.spef
read_spef -corner ff $build_dir/eco_start.spef
write_timing_summary [report_file eco_start_timing.txt]

# HOLD THE PLACEMENT
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# REPAIR
global_route -start_incremental
if {[info exists ::env(ECO_SCRIPT)]} {
    source $::env(ECO_SCRIPT)
}
repair_design
repair_timing -setup -repair_tns 100

# Hold is repaired on extracted wires, which sign-off reads too, so 2 ps of margin is enough here.
repair_timing -hold -hold_margin 2 -max_buffer_percent 10
write_timing_summary [report_file eco_repair_timing.txt]

# LEGALIZE NEW AND RESIZED CELLS
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# REROUTE WHAT CHANGED
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

# The guides of the full route stay in the database, and the detailed router reroutes every net that
# has them. They are cleared on the nets that keep their wires.
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
        $net clearGuides
    }
}
detailed_route -output_drc [report_file eco_drc.rpt] -droute_end_iter 64 -or_seed 1 -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
save_stage eco

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef -corner ss $build_dir/eco.spef
read_spef -corner ff $build_dir/eco.spef
set_case_analysis 0 [get_ports scan_en]
write_stage_reports eco
