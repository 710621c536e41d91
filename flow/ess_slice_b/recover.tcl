source flow/ess_slice/setup.tcl

set stage $::env(FLOW_STAGE)
load_stage $stage 1
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage eq "groute"} {
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route -start_incremental
    set parasitics -global_routing
} else {
    set parasitics -placement
}

proc report_stage_power {label} {
    global parasitics
    estimate_parasitics $parasitics
    puts [format "recover: %s, setup %.1f ps, hold %.1f ps, cell and macro area %.2f um2" $label \
        [sta::worst_slack -max] [sta::worst_slack -min] [expr {[rsz::design_area] * 1e12}]]
}

report_stage_power before

# DRIVE RECOVERY
# Cells on paths with slack are sized down, keeping recover_setup_margin of setup slack. The slew and
# capacitance repair then runs with the flow's margins, so no net ends nearer its limit than the released
# stages leave it, and hold is repaired once more.
repair_timing -recover_power $recover_power_percent -setup_margin $recover_setup_margin
report_stage_power "after recovery"
repair_design -slew_margin $recover_slew_margin -cap_margin $recover_slew_margin -max_wire_length $max_wire_length
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
detailed_placement
check_placement -verbose
if {$stage eq "groute"} {
    global_route -end_incremental -congestion_report_file [report_file groute_congestion_recover.rpt]
}
report_stage_power "after repair"
save_stage $stage

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics $parasitics
write_stage_reports $stage
