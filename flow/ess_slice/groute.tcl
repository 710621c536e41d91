source [file join [file dirname [info script]] setup.tcl]

load_stage clock 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# A quarter of every layer is held back for the detailed router's pin access and the supply vias.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_iterations 100 -congestion_report_file [report_file groute_congestion.rpt] -verbose

# REPAIR WITH ROUTED PARASITICS
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file groute_congestion_design.rpt]

# Setup is repaired with a margin, because in release-1.0 the level-select decode lost 127 ps of data
# path from this estimate to the extracted route, on nets that the detailed router lengthened.
set setup_margin 30
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file groute_congestion_timing.rpt]

# SETUP AFTER HOLD
# Hold buffers and the reroute around them cost some setup paths their margin, so setup and slew are
# repaired once more on the new routes. That repair removes no buffer, because a hold buffer that it
# removed left u_control.block_count[2] 4.6 ps short of hold at FF.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file groute_congestion_final.rpt]
check_placement -verbose
save_stage groute

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
write_stage_reports groute

# CONGESTION MAP
set worst_bin [write_congestion_map $build_dir/groute_congestion.txt 5.4 [split_layers $signal_layers] $route_adjustment]
puts [format "congestion map: worst 5.4 um bin at %.0f%% of its tracks" [expr {100 * $worst_bin}]]
save_layout_picture $build_dir/groute.def [report_file groute_congestion.png] $build_dir/groute_congestion.txt
