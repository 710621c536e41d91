source [file join [file dirname [info script]] setup.tcl]

load_stage groute 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc [report_file route_drc.rpt] \
    -droute_end_iter 64 -or_seed 1 -verbose 1

# FILL
# Fill goes in after routing, so it takes no pin access from the logic.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
save_stage route
