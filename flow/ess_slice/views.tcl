source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

load_stage final 1
read_spef $build_dir/final.spef

# TIMING MODEL
# The clock ports get an ideal edge here, because a driving cell on them would be counted into every arc.
set_input_transition 0 [get_ports {clk aclk}]
set_case_analysis 0 [get_ports scan_en]
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog $view_dir/$design.v
    write_sdc -no_timestamp $view_dir/$design.sdc
    file copy -force $build_dir/final.spef $view_dir/$design.spef
    file copy -force $build_dir/final.gds $view_dir/$design.gds
}
