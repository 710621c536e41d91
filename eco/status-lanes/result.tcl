source [file join [file dirname [info script]] procs.tcl]

# ROUTER RESULT
# The last round's database becomes the ECO's, once every net on a new cell has a wire and nothing
# else has moved or changed.
open_database $::env(ECO_DB)
set block [ord::get_db_block]
set touched [read_list [eco_file touched.txt]]
lassign [changes_since_start {} $touched] moved removed changed_nets
lassign [read_list [eco_file added.txt]] added removed_fill
puts "eco: $changed_nets held nets with changed wires"
puts "eco: $added logic cells added, $removed cells removed ($removed_fill fill), $moved moved or resized"
if {$moved > 0 || $removed != $removed_fill || $changed_nets > 0} {
    error "eco: cells or wires outside the change differ from the start"
}
save_stage eco_status

# EXTRACTION AND TIMING
# The SPEF is read for each corner, and the constraints after it, so the port budgets count from the
# extracted clock arrivals as in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_status.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/eco_status.spef
}
set clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
write_stage_reports eco_status
report_checks -corner ss -path_delay max -through [get_pins eco_status_*/Y] -format full_clock_expanded \
    -fields {slew cap} -digits 1 > [report_file eco_status_new_setup.txt]
report_checks -corner ff -path_delay min -through [get_pins eco_status_*/Y] -format full_clock_expanded \
    -digits 1 > [report_file eco_status_new_hold.txt]
