source [file join [file dirname [info script]] setup.tcl]

load_stage route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PARASITICS FROM THE ROUTES
# Repair reads the extracted wires, so it sees what sign-off will see. They are read back from a SPEF,
# because repair takes no parasitics from an extraction in the same session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_start.spef
read_spef $build_dir/eco_start.spef

# HOLD THE EXISTING PLACEMENT
# Fill comes out, and every placed cell is remembered by place and master. Only new, resized and moved
# cells lose their wires afterwards.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# EDIT
global_route -start_incremental
if {[info exists ::env(ECO_SCRIPT)]} {
    source $::env(ECO_SCRIPT)
}
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

# Cells that kept their master are locked, so legalization moves only new and resized ones.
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
# The routed wires fill the global router's capacity, so it is let finish over it and the detailed router
# clears what is left.
global_route -end_incremental -allow_congestion -congestion_report_file [report_file eco_congestion.rpt]
detailed_route -output_drc [report_file eco_drc.rpt] -droute_end_iter 64 -or_seed 1 -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
save_stage eco
