source flow/ess_slice/setup.tcl

file copy -force $build_dir/groute.odb $build_dir/groute_before_scan_hold.odb
load_stage groute 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN INPUT HOLD
# A scan input fed straight from the flop before it in its chain has no data cell that the ECO stage can
# slow. Where the two flops hang on different clock nets, the skew between the nets can move its hold at FF
# by more than the stage's margin from the global routes to the extracted ones (18 ps from lattice_macro_address[18]
# to u_column_fetch.even_column[1873]/SI in run revision-b). Those scan inputs take a larger hold margin here.
# A margin of 20 ps put 442 buffers (45 um2) on 436 of them, past the area goal, so the margin is 15 ps.
# Every other endpoint under that margin is held out of this repair by a hold false path, which is taken off
# again before the database is saved.
set scan_margin 15                   ;# ps
estimate_parasitics -global_routing

proc clock_net {pin} {
    return [get_full_name [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]]]
}

set held_out {}
set scan_inputs 0
set same_net 0
foreach path_end [find_timing_paths -path_delay min -slack_max $scan_margin -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set end_pin [get_property $path_end endpoint]
    set start_pin [get_property $path_end startpoint]
    if {![catch {get_property $end_pin lib_pin_name} name] && $name eq "SI" &&
            ![catch {clock_net $end_pin} capture] && ![catch {clock_net $start_pin} launch]} {
        if {$capture ne $launch} {
            incr scan_inputs
            continue
        }
        incr same_net
    }
    lappend held_out $end_pin
}
puts "scan hold: $scan_inputs scan inputs on another clock net than their launch, $same_net on the same net and\
    [expr {[llength $held_out] - $same_net}] other endpoints under $scan_margin ps"
set cells_before [llength [[ord::get_db_block] getInsts]]
if {$scan_inputs > 0} {
    if {[llength $held_out] > 0} {
        set_false_path -hold -to $held_out
    }
    repair_timing -hold -hold_margin $scan_margin -max_buffer_percent 50
    if {[llength $held_out] > 0} {
        unset_path_exceptions -hold -to $held_out
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file [report_file groute_congestion_scan_hold.rpt]
    check_placement -verbose
}
puts "scan hold: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added"
save_stage groute

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
write_stage_reports groute
