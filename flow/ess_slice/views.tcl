source [file join [file dirname [info script]] setup.tcl]

set view_dir $build_dir/views
file mkdir $view_dir

# FINAL DATABASE
# The SPEF is read before the constraints, so the port budgets count from the extracted clock arrivals.
read_libraries
read_db $build_dir/final.odb
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/final.spef
}
set clock_tree_built 1

if {[info exists ::env(VIEW_CORNER)]} {
    # TIMING MODEL
    # The model reads the functional view without its port drivers, because write_timing_model counts a
    # driving cell into every arc and the top would count it again. The clock ports get an ideal edge.
    set corner $::env(VIEW_CORNER)
    set view_sdc [open $view_dir/$design.func.sdc]
    set lines [split [string map {"\\\n" " "} [read $view_sdc]] \n]
    close $view_sdc
    set model_sdc [file tempfile model_sdc_file .sdc]
    puts $model_sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
    close $model_sdc
    read_sdc $model_sdc_file
    file delete $model_sdc_file
    set_input_transition 0 [get_ports {clk aclk}]
    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
} else {
    # CONSTRAINTS
    # One mode a session, written out whole, so the view needs none of the sign-off tool's procedures.
    set mode $::env(VIEW_MODE)
    read_sdc [expr {$mode eq "func" ? $func_sdc : "constraints/$design.$mode.sdc"}]
    write_sdc -no_timestamp $view_dir/$design.$mode.sdc

    # ABSTRACT AND NETLISTS
    # The netlist for timing leaves out the cells that have no Liberty view. The one with supplies keeps them for LVS.
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
        write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $view_dir/$design.v
        write_verilog -include_pwr_gnd $view_dir/${design}_pg.v
    }
}
