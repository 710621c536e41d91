# Global route of a placed or clocked stage with few congestion iterations, to judge a change at global route.
source [file join [file dirname [info script]] .. flow ess_slice setup.tcl]

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "clock"}]
load_stage $stage [expr {$stage ne "floorplan" && $stage ne "place"}]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file [report_file probe_congestion.rpt]

# CONGESTION MAP
set worst_bin [write_congestion_map $build_dir/probe_congestion.txt 5.4 [split_layers $signal_layers] $route_adjustment]
puts [format "congestion map: worst 5.4 um bin at %.0f%% of its tracks" [expr {100 * $worst_bin}]]
write_def $build_dir/probe.def
save_layout_picture $build_dir/probe.def [report_file probe_congestion.png] $build_dir/probe_congestion.txt

# LOOP TIMING
# With PROBE_TIMING set, the lane loop table of report_loop_slack.tcl is read from the global route.
if {[info exists ::env(PROBE_TIMING)]} {
    estimate_parasitics -global_routing
    set_case_analysis 0 [get_ports scan_en]
    set loop_table [file join [file dirname [info script]] report_loop_slack.tcl]
    set file [open $loop_table]
    set text [read $file]
    close $file
    eval [string range $text [string first "# WORST PATH OF A GROUP" $text] end]
}
