source flow/ess_slice/setup.tcl

load_stage clock 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# MACRO CLOCK GATES
# The clock stage moves every macro's clock pin onto the early macro tap, which leaves the gate that the
# RTL puts in front of an index macro with no load. The gate goes onto the tap, between the macro's tap
# buffer and its clock pin, and is placed at the pin.
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^(.*)\.u_macro$} [$inst getName] -> wrapper]} continue
    set gate [$block findInst $wrapper.u_gate.u_cell]
    if {$gate eq "NULL"} continue
    set pin [$inst findITerm clk]
    set tap_net [$pin getNet]
    set idle_net [[$gate findITerm GCLK] getNet]
    if {[llength [$idle_net getITerms]] != 1 || [llength [$idle_net getBTerms]] != 0} {
        error "macro gates: [$gate getName] still drives [$idle_net getName]"
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm GCLK] disconnect
    odb::dbNet_destroy $idle_net

    set gated_net [odb::dbNet_create $block ${wrapper}_macro_clk]
    $gated_net setSigType CLOCK
    $pin disconnect
    $pin connect $gated_net
    [$gate findITerm GCLK] connect $gated_net
    [$gate findITerm CLK] connect $tap_net
    lassign [$pin getAvgXY] found pin_x pin_y
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED
    puts "macro gates: [$gate getName] between [$tap_net getName] and [$inst getName]/clk"
    incr moved
}
if {$moved == 0} {
    error "macro gates: no gated macro found"
}
detailed_placement
check_placement -verbose

# REPAIR
# The gate puts its macro about one cell delay later than the rest of the tap.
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
