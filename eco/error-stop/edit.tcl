source [file join [file dirname [info script]] .. status-lanes procs.tcl]
set eco_name eco_stop

# The start is the spare base's final database. Every name below is found by query and checked, so the
# script stops on any other database.
open_database $::env(ECO_START)
set clock_tree_built 1
set block [ord::get_db_block]
global_route -start_incremental
write_start_state

proc driver {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        error "eco: [$net getName] has no driver"
    }
    return [$iterm getInst]
}

proc expect_master {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "eco: [$inst getName] is [[$inst getMaster] getName], not $pattern"
    }
}

proc input_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# NETS OF THE PATCH
# The run flop's D input is OA21(!q + control_apply, OA21(!control_apply + wd[0], !core_reset)).
set run_d [pin_net cfg_run_reg D]
set run_next [driver $run_d]
expect_master $run_next OA21x*
set control_apply [input_net $run_next A2]
set write_term [driver [input_net $run_next B]]
expect_master $write_term OA21x*
set control_apply_n [input_net $write_term A1]
set core_reset_n [input_net $write_term B]

# The core reset reaches the configuration bank through a chain of buffers. The field takes the copy with
# the fewest loads, since every load of a rerouted net is a pin that the router must reach again, and the
# second round of a draft on the copy at cfg_run, with 19 loads, left shorts at its pins.
set copy $core_reset_n
while {[string match BUFx* [[[driver $copy] getMaster] getName]]} {
    set copy [input_net [driver $copy] A]
    if {[llength [$copy getITerms]] < [llength [$core_reset_n getITerms]]} {
        set core_reset_n $copy
    }
}
puts "eco: core reset copy [$core_reset_n getName], [expr {[llength [$core_reset_n getITerms]] - 1}] loads"
expect_master [driver $control_apply_n] INVx*
if {[input_net [driver $control_apply_n] A] ne $control_apply} {
    error "eco: [$control_apply_n getName] is not the inverse of [$control_apply getName]"
}

# The write data flops have only QN. The inverter on its buffered copy gives wd[9].
set write_data_n [pin_net "u_control.write_data\\\[9\\\]_reg" QN]
set write_data {}
foreach iterm [$write_data_n getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
        foreach load [[input_net $inst Y] getITerms] {
            if {[$load isInputSignal] && [string match INVx* [[[$load getInst] getMaster] getName]]} {
                set write_data [input_net [$load getInst] Y]
            }
        }
    }
}
if {$write_data eq {}} {
    error "eco: no inverted copy of write_data\[9\]"
}

# Request code CTRL is 0, the AND3 of the three QN outputs.
set code_n [lmap bit {0 1 2} {pin_net "u_control.request_code\\\[$bit\\\]_reg" QN}]
set code_ctrl {}
foreach iterm [[lindex $code_n 0] getITerms] {
    set inst [$iterm getInst]
    if {[string match AND3x* [[$inst getMaster] getName]]
        && [lsort [lmap pin {A B C} {[input_net $inst $pin] getName}]] eq [lsort [lmap net $code_n {$net getName}]]} {
        set code_ctrl [input_net $inst Y]
    }
}
if {$code_ctrl eq {}} {
    error "eco: no decode of request code CTRL"
}

# Transfer bit 9 takes OA22(read data from the macros, OAI21(window data, !register part)) and the register
# part reads 0 for CTRL.
set transfer_next [driver [pin_net "lattice_write_data\\\[9\\\]_reg" D]]
expect_master $transfer_next OA22x*
set register_read [driver [input_net $transfer_next B1]]
expect_master $register_read OAI21x*
set register_bit_n [input_net $register_read B]

set error_n [lmap lane {0 1} {pin_net "index_error\\\[$lane\\\]_reg" QN}]
set gate [find_inst u_control.u_gate_config.u_cell]
set gate_enable [input_net $gate ENA]
set config_clock [pin_net cfg_run_reg CLK]

# SPARES
# Each function takes the unused spare of its cell nearest the cells it connects to.
set used {}
set tie_nets_used {}
proc take_spare {cell nets {extra {}}} {
    global used
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    foreach inst $extra {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [$inst getName] in $used
            || [[$inst getMaster] getName] ne "${cell}_ASAP7_75t_L"} continue
        set box [$inst getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq {}} {
        error "eco: no spare $cell left"
    }
    lassign $best distance inst
    lappend used [$inst getName]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
            [$iterm getNet] setDoNotTouch 0
            lappend ::tie_nets_used [$iterm getNet]
        }
    }
    puts [format "eco: %s %s, %.2f um from the mean of its connections" [$inst getName] $cell [expr {$distance / 1000.0}]]
    return $inst
}

proc join_pins {inst connections} {
    dict for {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

proc add_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# FIELD FLOP
# The flop joins the configuration registers' gated clock and chain 9 right after cfg_run, whose QN drives
# the next flop's SI. Both neighbours are on the same gated clock.
set field_n [add_net eco_stop_field_n]
set field [add_net eco_stop_field]
set field_next [add_net eco_stop_field_next]
set field_hold [add_net eco_stop_field_hold]
set config_regs {}
foreach inst [$block getInsts] {
    if {[string match cfg_* [$inst getName]]} {
        lappend config_regs $inst
    }
}
set flop [take_spare SDFHx1 {} $config_regs]
set chain_next {}
foreach iterm [[pin_net cfg_run_reg QN] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        set chain_next [$iterm getInst]
    }
}
if {$chain_next eq {} || [pin_net [$chain_next getName] CLK] ni [list $config_clock [pin_net cfg_input_enable_reg CLK]]} {
    error "eco: cfg_run_reg does not drive the SI of a flop on the configuration clock"
}
puts "eco: chain 9 goes cfg_run_reg, [$flop getName], [$chain_next getName]"
set scan_enable [pin_net cfg_run_reg SE]
set chain_in [pin_net cfg_run_reg QN]
join_pins $flop [dict create D $field_next SE $scan_enable SI $chain_in CLK $config_clock QN $field_n]
join_pins $chain_next [dict create SI $field_n]

# WRITE PATH
# field_next = !core_reset & (control_apply ? wd[9] : field).
join_pins [take_spare INVx2 [list $field_n]] [dict create A $field_n Y $field]
join_pins [take_spare AO22x1 [list $control_apply $write_data $control_apply_n $field]] \
    [dict create A1 $control_apply A2 $write_data B1 $control_apply_n B2 $field Y $field_hold]
join_pins [take_spare AND2x2 [list $field_hold $core_reset_n]] [dict create A $field_hold B $core_reset_n Y $field_next]

# RUN CLEAR AND GATE ENABLE
# error_stop = field & (index_error[0] | index_error[1]) clears run and opens the configuration gate.
set error_stop [add_net eco_stop_error]
set run_d_n [add_net eco_stop_run_d_n]
set run_d_new [add_net eco_stop_run_d]
set enable_new [add_net eco_stop_enable]
join_pins [take_spare AOI21x1 [concat $error_n [list $field_n]]] \
    [dict create A1 [lindex $error_n 0] A2 [lindex $error_n 1] B $field_n Y $error_stop]
join_pins [take_spare INVx2 [list $run_d]] [dict create A $run_d Y $run_d_n]
join_pins [take_spare NOR2x1 [list $run_d_n $error_stop]] [dict create A $run_d_n B $error_stop Y $run_d_new]
join_pins [find_inst cfg_run_reg] [dict create D $run_d_new]
join_pins [take_spare OR2x2 [list $gate_enable $error_stop]] [dict create A $gate_enable B $error_stop Y $enable_new]
join_pins $gate [dict create ENA $enable_new]

# START DECISION
# The column fetch decides a start as !group_start = OR3(OA21(group_active + !primed, !group_last), !cfg_run,
# !staging_full). Its run input takes !cfg_run + error_stop, so that the decision reads run together with the
# report of its own cycle and no group starts in the cycle of an error stop.
proc root_net {net} {
    while {[$net getFirstOutput] ne "NULL" && [string match BUFx* [[[driver $net] getMaster] getName]]} {
        set net [input_net [driver $net] A]
    }
    return $net
}
set run_n [pin_net cfg_run_reg QN]
set staging_n [pin_net staging_full_reg QN]
set last_n [pin_net u_column_fetch.group_last_reg QN]
set decisions {}
foreach iterm [$run_n getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match OR3x* [[$inst getMaster] getName]]} continue
    set others [lsearch -all -inline -not -exact [lmap pin {A B C} {input_net $inst $pin}] $run_n]
    if {[llength $others] != 2} continue
    set staging_pin [lsearch -exact [lmap net $others {root_net $net}] $staging_n]
    if {$staging_pin < 0} continue
    set window [lindex $others [expr {1 - $staging_pin}]]
    if {[$window getFirstOutput] eq "NULL"} continue
    set window_cell [driver $window]
    if {![string match OA21x* [[$window_cell getMaster] getName]] || [root_net [input_net $window_cell B]] ne $last_n} continue
    lappend decisions [list $inst [[$iterm getMTerm] getName]]
}
if {[llength $decisions] != 1} {
    error "eco: [llength $decisions] start decisions read cfg_run's QN, not one"
}
lassign [lindex $decisions 0] decision decision_pin
puts "eco: start decision [$decision getName] ([[$decision getMaster] getName]) reads cfg_run on $decision_pin"
set start_n [add_net eco_stop_start_n]
join_pins [take_spare OR2x2 {} [list $decision $decision [find_inst cfg_run_reg] [driver $error_stop]]] [dict create A $run_n B $error_stop Y $start_n]
join_pins $decision [dict create $decision_pin $start_n]

# READ-BACK
# The register part of transfer bit 9, active low, also falls for a CTRL read with the field set.
set register_bit [add_net eco_stop_register_bit]
set register_bit_n_new [add_net eco_stop_register_bit_n]
join_pins [take_spare INVx2 [list $register_bit_n]] [dict create A $register_bit_n Y $register_bit]
join_pins [take_spare AOI21x1 [list $code_ctrl $field $register_bit]] \
    [dict create A1 $code_ctrl A2 $field B $register_bit Y $register_bit_n_new]
join_pins $register_read [dict create B $register_bit_n_new]

# The tie nets keep dont_touch for the spares left on them.
foreach net [lsort -unique $tie_nets_used] {
    $net setDoNotTouch 1
}

# NETS TO ROUTE
# Every net on a used spare loses its wire, and so do the tie nets that the used spares left. These are
# also all the nets whose pins changed on start cells.
set spares_used [lmap name $used {find_inst $name}]
write_list [eco_file used.txt] $used
set touched [unroute_cell_nets $spares_used]
foreach net [lsort -unique $tie_nets_used] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
}
global_route -end_incremental -congestion_report_file [report_file eco_stop_congestion.rpt]
save_guides [dict values $touched]
write_list [eco_file box.txt] [list [region_box [dict values $touched] 3000]]

# FIRST ROUTE
write_list [eco_file added.txt] [list 0 0]
first_route $touched
