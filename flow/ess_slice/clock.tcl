source [file join [file dirname [info script]] setup.tcl]

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO CLOCK
# The macros are taken off the clock before the tree is built, so the tree builder doesn't balance them with
# the registers. They get their own early tap afterwards.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        $iterm disconnect
        lappend macro_clock_pins $iterm
    }
}

# CLOCK TREE
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable

# PORT BUDGETS AFTER THE TREE
# The constraints are read again so that the port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]

# AXI TREE
# The AXI tree has about 240 registers against 7,500 on the core tree and comes out about 145 ps earlier
# at SS. Every AXI register talks to core registers in the same cycle, so its root is delayed to the core
# tree's mean arrival.
set core_sinks [clock_sinks core_clk]
delay_clock aclk [clock_sinks axi_clk] [mean_arrival $core_sinks] BUFx4_ASAP7_75t_L axi_clock_delay

# EARLY MACRO TAP
# A BUFx12 at the macros' centre drives one BUFx8 at each macro's clock pin, from the clock port. Delay
# buffers in front of it bring the macros to 60 ps ahead of the core registers' mean, which gives the SRAM
# read that time and keeps the hold margin at the macro inputs.
set macro_driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] macro_clock_driver]
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
[$macro_driver findITerm A] connect [$block findNet clk]
[$macro_driver findITerm Y] connect $macro_net
set x 0
set y 0
set index 0
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $macro_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr index
}
$macro_driver setLocation [expr {$x / $index}] [expr {$y / $index}]
$macro_driver setPlacementStatus PLACED
set macro_sinks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
delay_clock macro_clock_driver/A $macro_sinks [expr {[mean_arrival $core_sinks] - 60e-12}] BUFx4_ASAP7_75t_L \
    macro_clock_delay

# PASS-THROUGH TREE
# The 320 pass-through data registers are most of the core clock's port registers and sit on a small
# gated tree that comes out about 60 ps before the packer, label and reset registers. Port budgets count
# from the mean of them all, so the pass-through gate is delayed to the mean of the other port registers.
set passthrough_gate u_passthrough.u_data_gate.u_cell
set passthrough_sinks {}
foreach pin $core_sinks {
    if {[string match {sd_out_data\[*\]_reg} [get_full_name [get_cells -of_objects $pin]]]} {
        lappend passthrough_sinks $pin
    }
}
set other_port_sinks {}
foreach pin [port_register_sinks core_clk] {
    if {$pin ni $passthrough_sinks} {
        lappend other_port_sinks $pin
    }
}
delay_clock $passthrough_gate/CLK $passthrough_sinks [mean_arrival $other_port_sinks] BUFx4_ASAP7_75t_L \
    passthrough_clock_delay
detailed_placement

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
detailed_placement
check_placement -verbose
save_stage clock

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
write_stage_reports clock
