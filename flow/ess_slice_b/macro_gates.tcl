source flow/ess_slice/setup.tcl

load_stage clock 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# MACRO CLOCK GATES
# The clock stage moves every macro's clock pin onto the early macro tap, which leaves the gate that the
# RTL puts in front of an index macro with no load. The gate goes onto the tap in place of the hub, from
# the tap's driver to the macro's own tap buffer, and is placed at that buffer. The hub and the gate take
# about the same time, so the index macros stay about as early as the lattice macros. Driving the macro's
# clock pin itself, the gate made the macro 75 ps later at SS.
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^(.*)\.u_macro$} [$inst getName] -> wrapper]} continue
    set gate [$block findInst $wrapper.u_gate.u_cell]
    if {$gate eq "NULL"} continue
    set tap_buffer [[[$inst findITerm clk] getNet] getFirstOutput]
    set hub [[[[$tap_buffer getInst] findITerm A] getNet] getFirstOutput]
    if {![string match macro_clock_buffer_* [[$tap_buffer getInst] getName]]} {
        error "macro gates: [$inst getName]/clk is driven by [[$tap_buffer getInst] getName], not a tap buffer"
    }
    if {[[$hub getInst] getName] ne "macro_clock_hub"} {
        error "macro gates: [[$tap_buffer getInst] getName] is driven by [[$hub getInst] getName], not the hub"
    }
    set driver_net [[[$hub getInst] findITerm A] getNet]
    set idle_net [[$gate findITerm GCLK] getNet]
    if {[llength [$idle_net getITerms]] != 1 || [llength [$idle_net getBTerms]] != 0} {
        error "macro gates: [$gate getName] still drives [$idle_net getName]"
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm GCLK] disconnect
    odb::dbNet_destroy $idle_net

    set gated_net [odb::dbNet_create $block ${wrapper}_macro_clk]
    $gated_net setSigType CLOCK
    set buffer_input [[$tap_buffer getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $gated_net
    [$gate findITerm GCLK] connect $gated_net
    [$gate findITerm CLK] connect $driver_net
    lassign [[$tap_buffer getInst] getLocation] buffer_x buffer_y
    $gate setLocation $buffer_x $buffer_y
    $gate setPlacementStatus PLACED
    puts "macro gates: [$gate getName] from [$driver_net getName] to [[$tap_buffer getInst] getName] of [$inst getName]"
    incr moved
}
if {$moved == 0} {
    error "macro gates: no gated macro found"
}
detailed_placement
check_placement -verbose

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
detailed_placement
check_placement -verbose
save_stage clock

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
write_stage_reports clock
