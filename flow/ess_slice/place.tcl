source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# The placer's result depends on its thread count, so placement runs on four threads, as the trials that
# chose its settings did.
set_thread_count 4

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
stitch_scan_chains
estimate_parasitics -placement

# REPAIR
# The port buffers are named, because the resizer would take a hold buffer (HB3) for them.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design -max_wire_length $max_wire_length

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage place

# TIMING AT SS
# Reports are taken in functional mode, with scan enable held low as the functional constraints have it.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

report_checks -corner ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > [report_file place_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place_drv.txt]

write_timing_summary [report_file place_timing.txt]

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

# PICTURES
save_layout_picture $build_dir/place.def [report_file place.png]
write_density_map $build_dir/place_density.txt 2.7 $place_density
save_layout_picture $build_dir/place.def [report_file place_density.png] $build_dir/place_density.txt
