source [file join [file dirname [info script]] .. status-lanes procs.tcl]
set eco_name eco_stop

# ROUTER RESULT
# The last round's database becomes the ECO's once every touched net has a wire and no cell has been
# added, removed, moved or resized.
open_database $::env(ECO_DB)
set block [ord::get_db_block]
set touched [read_list [eco_file touched.txt]]
lassign [changes_since_start {} $touched] moved removed changed_nets
puts "eco: $changed_nets held nets with changed wires"
puts "eco: $removed cells removed, $moved moved or resized, [llength $touched] nets rerouted"
if {$moved > 0 || $removed > 0 || $changed_nets > 0} {
    error "eco: cells or wires outside the change differ from the start"
}
save_stage eco_stop

# CHAIN LIST
# The field's flop follows cfg_run in chain 9, and inverts once more.
set used [read_list [eco_file used.txt]]
set flop [lsearch -inline -glob $used spare_*_flop*]
set chain_in [open $::env(ECO_CHAINS_START)]
set chain_out [open $build_dir/scan_chains_clock.txt w]
set chain -1
set inserted 0
foreach line [split [string trimright [read $chain_in] \n] \n] {
    if {[regexp {^chain (\d+) (\S+) (\S+) flops (\d+) lockups (\d+) inversions (\d+)$} $line -> chain scan_in scan_out flops lockups inversions]} {
        if {$chain == 9} {
            set line "chain 9 $scan_in $scan_out flops [expr {$flops + 1}] lockups $lockups inversions [expr {$inversions + 1}]"
        }
    } elseif {[string match "#*" $line]} {
        set line "# scan chains of ess_slice after the error-stop ECO, scan_in to scan_out, from the released order"
    }
    puts $chain_out $line
    if {$chain == 9 && $line eq {flop cfg_run_reg core_clk}} {
        puts $chain_out "flop $flop core_clk"
        incr inserted
    }
}
close $chain_in
close $chain_out
if {$inserted != 1} {
    error "eco: cfg_run_reg is not in chain 9 of $::env(ECO_CHAINS_START)"
}

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_stop.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/eco_stop.spef
}
set clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
write_stage_reports eco_stop
set new_pins [get_pins -of_objects [get_cells $used] -filter "direction == output"]
report_checks -corner ss -path_delay max -through $new_pins -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap} -digits 1 > [report_file eco_stop_new_setup.txt]
report_checks -corner ff -path_delay min -through $new_pins -group_path_count 20 -format full_clock_expanded \
    -digits 1 > [report_file eco_stop_new_hold.txt]
report_checks -corner ss -path_delay max -to [get_pins -of_objects [get_cells $used] -filter "direction == input"] \
    -group_path_count 20 -format end -digits 1 > [report_file eco_stop_new_ends_setup.txt]
report_checks -corner ff -path_delay min -to [get_pins -of_objects [get_cells $used] -filter "direction == input"] \
    -group_path_count 20 -format end -digits 1 > [report_file eco_stop_new_ends_hold.txt]
