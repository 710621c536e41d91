source [file join [file dirname [info script]] setup.tcl]

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable

# PORT BUDGETS AFTER THE TREE
# The constraints are read again so that the port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
save_stage clock

# TIMING AT SS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -digits 1 > [report_file clock_skew.txt]
report_checks -corner ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > [report_file clock_paths.txt]
write_timing_summary [report_file clock_timing.txt]
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
