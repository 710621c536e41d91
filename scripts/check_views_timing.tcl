# OpenSTA keeps set_thread_count in its own namespace, where setup.tcl does not look.
interp alias {} set_thread_count {} sta::set_thread_count
source flow/ess_slice/setup.tcl

set view_dir $::env(VIEW_DIR)
set work $::env(CHECK_DIR)
set step $::env(CHECK_STEP)
set corner $::env(VIEW_CORNER)
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        puts "check_views: $::failures failed in the $::step step at $::corner"
        exit 1
    }
    exit 0
}

proc read_lines {file_name} {
    set handle [open $file_name]
    set lines [split [string map {"\\\n" " "} [read $handle]] \n]
    close $handle
    return [lsearch -all -inline -not -exact $lines ""]
}

# Reads the commands of a view SDC that match the pattern, from a file of their own.
proc read_sdc_commands {file_name pattern} {
    set handle [file tempfile temporary .sdc]
    puts $handle [join [lsearch -all -inline -regexp [read_lines $file_name] $pattern] \n]
    close $handle
    read_sdc $temporary
    file delete $temporary
}

proc ps {seconds} {
    return [format "%.1f" [sta::time_sta_ui $seconds]]
}

# Signal ports as "name direction", sorted.
proc port_list {} {
    set ports {}
    foreach port [get_ports *] {
        lappend ports "[get_full_name $port] [get_property $port direction]"
    }
    return [lsort $ports]
}

# COMPARED PORTS
# A few ports of each interface, with the clock of their budget.
set compared_inputs {
    client_data[0] core_clk
    client_valid core_clk
    rst_n core_clk
    sd_in_data[0] core_clk
    s_axi_wdata[0] axi_clk
    aresetn axi_clk
}
set compared_outputs {
    client_ready core_clk
    label_data[0] core_clk
    sd_out_data[0] core_clk
    s_axi_rdata[0] axi_clk
    s_axi_bvalid axi_clk
}

# Both sides take the view's clocks, mode and loads, with ideal edges at the clock ports, zero port delays and
# no uncertainty.
proc compare_constraints {} {
    read_sdc_commands $::view_dir/ess_slice.func.sdc {^\s*(create_clock|set_propagated_clock|set_case_analysis|set_load)\s}
    set_input_transition 0 [get_ports {clk aclk}]
    dict for {port clock} $::compared_inputs {
        set_input_delay 0 -clock $clock [get_ports $port]
    }
    dict for {port clock} $::compared_outputs {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

# Setup and hold at each compared input, and the latest and earliest arrival at each compared output, from the
# ideal clock edge at the clock port. Path properties are in ps.
proc write_port_timing {file_name} {
    set handle [open $file_name w]
    dict for {port clock} $::compared_inputs {
        foreach {delay check} {max setup min hold} {
            set ends [find_timing_paths -from [get_ports $port] -path_delay $delay]
            if {[llength $ends] == 0} {
                verdict ${check}_$port 0 "no $check path from $port at $::corner"
                continue
            }
            set slack [get_property [lindex $ends 0] slack]
            if {$check eq "setup"} {
                set period [get_property [get_property [lindex $ends 0] endpoint_clock] period]
                puts $handle [format "%s %s %.1f" $port $check [expr {$period - $slack}]]
            } else {
                puts $handle [format "%s %s %.1f" $port $check [expr {-$slack}]]
            }
        }
    }
    dict for {port clock} $::compared_outputs {
        foreach {delay check} {max latest min earliest} {
            set ends [find_timing_paths -to [get_ports $port] -path_delay $delay]
            if {[llength $ends] == 0} {
                verdict ${check}_$port 0 "no $check path to $port at $::corner"
                continue
            }
            set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
            puts $handle [format "%s %s %.1f" $port $check $arrival]
        }
    }
    close $handle
}

# Worst slack at every data port of the functional interfaces, which is setup and hold at an input and the
# latest and earliest arrival at an output.
proc port_slacks {} {
    set slacks {}
    foreach port [get_ports {rst_n aresetn client_* label_* sd_* s_axi_*}] {
        foreach {side property} {max slack_max min slack_min} {
            set slack [get_property $port $property]
            if {[string is double -strict $slack] && abs($slack) < 1e9} {
                dict set slacks [list [get_full_name $port] [get_property $port direction] $side] $slack
            }
        }
    }
    return $slacks
}

read_libraries

if {$step in {read flat}} {
    # NETLIST
    if {[catch {read_verilog $view_dir/ess_slice.v; link_design ess_slice} message]} {
        verdict netlist_$corner 0 "$view_dir/ess_slice.v does not read: $message"
        finish
    }
    set unresolved {}
    foreach master [lsort -unique [lmap cell [get_cells *] {get_property $cell ref_name}]] {
        if {[llength [get_lib_cells -quiet */$master]] == 0} {
            lappend unresolved $master
        }
    }
    verdict netlist_$corner [expr {[llength $unresolved] == 0}] \
        "[llength [get_cells *]] cells, [llength [get_ports *]] ports, without a Liberty cell: [llength $unresolved] [lrange $unresolved 0 4]"

    # PARASITICS
    # Only a driver whose net has a load must be annotated. Unread inputs, the tree's dummy loads and the
    # unused outputs of u_index_hi have none.
    if {[catch {read_spef $view_dir/ess_slice.spef} message]} {
        verdict spef_$corner 0 "$view_dir/ess_slice.spef does not read: $message"
        finish
    }
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$net in {"" NULL}} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
            lappend missing $name
        }
    }
    verdict spef_$corner [expr {[llength $missing] == 0}] \
        "[llength [get_nets *]] nets, drivers with loads and no parasitics: [llength $missing] [lrange $missing 0 4]"
}

if {$step eq "read"} {
    # CONSTRAINTS
    # The view is read whole and alone, as an integrator reads it.
    set mode $::env(VIEW_MODE)
    set sdc $view_dir/ess_slice.$mode.sdc
    if {[catch {read_sdc $sdc} message]} {
        verdict sdc_$mode 0 "$sdc does not read: [lindex [split $message \n] 0]"
        finish
    }
    with_output_to_variable report { check_setup -verbose -no_clock -multiple_clock -loops }
    set issues [lsearch -all -inline -not -exact [split [string trim $report] \n] ""]

    # Spare flops have their clock pins tied until an ECO uses them. With a spare map they are counted apart,
    # by name, and the line that counts the unclocked pins goes only when the spares are all of them.
    set spared 0
    if {[info exists ::env(VIEW_SPARES)] && $::env(VIEW_SPARES) ne ""} {
        set spare_pins {}
        set handle [open $::env(VIEW_SPARES)]
        foreach line [lrange [split [string trim [read $handle]] \n] 2 end] {
            lassign [split $line ,] name cell
            if {[string match SDFH* $cell]} {
                lappend spare_pins $name/CLK
            }
        }
        close $handle
        set kept {}
        foreach line $issues {
            if {[string trim $line] in $spare_pins} {
                incr spared
            } else {
                lappend kept $line
            }
        }
        set issues {}
        foreach line $kept {
            if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count] && $count == $spared} continue
            lappend issues $line
        }
    }
    with_output_to_variable report { check_setup -unconstrained_endpoints }
    set unconstrained 0
    regexp {There are (\d+) unconstrained endpoints} $report -> unconstrained

    # In shift, OpenSTA passes no edge through a clock gate whose test enable is held at 1, which leaves the
    # gated registers and the ports behind them untimed here. The sign-off tool times them.
    verdict sdc_$mode [expr {[llength $issues] == 0 && ($unconstrained == 0 || $mode eq "shift")}] \
        [format "%d clocks, worst setup %s ps, worst hold %s ps at %s, %d unconstrained endpoints, clock issues: %d %s%s" \
             [llength [all_clocks]] [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]] $corner \
             $unconstrained [llength $issues] [lrange $issues 0 2] \
             [expr {$spared ? ", spare flops without a clock: $spared" : ""}]]

    set handle [open $work/ports.txt w]
    puts $handle [join [port_list] \n]
    close $handle
}

# FLAT TIMING
# Once at nominal delays, which the model must match, and once with the view's derates, as the block is signed
# off. Over every port, the difference is the share of the derates that the model leaves out.
if {$step eq "flat"} {
    compare_constraints
    write_port_timing $work/flat_$corner.txt
    set_input_delay 0 -clock core_clk [get_ports -filter "direction == input" {rst_n client_* sd_in_*}]
    set_output_delay 0 -clock core_clk [get_ports -filter "direction == output" {client_* label_* sd_out_*}]
    set_input_delay 0 -clock axi_clk [get_ports -filter "direction == input" {aresetn s_axi_*}]
    set_output_delay 0 -clock axi_clk [get_ports -filter "direction == output" s_axi_*]
    set nominal [port_slacks]
    read_sdc_commands $view_dir/ess_slice.func.sdc {^\s*set_timing_derate\s}
    write_port_timing $work/derated_$corner.txt
    set derated [port_slacks]

    set worst {}
    dict for {key slack} $nominal {
        if {![dict exists $derated $key]} continue
        lassign $key port direction side
        set check [dict get {input,max setup input,min hold output,max latest output,min earliest} $direction,$side]
        set share [expr {$slack - [dict get $derated $key]}]
        if {![dict exists $worst $check] || $share > [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $share $port]
        }
    }
    set handle [open $work/derate_share_$corner.txt w]
    dict for {check value} $worst {
        puts $handle [format "%s %.1f %s" $check {*}$value]
    }
    close $handle
}

if {$step eq "model"} {
    # TIMING MODEL
    set library ess_slice_$corner
    set model $view_dir/$library.lib
    if {[catch {read_liberty $model} message] || [llength [get_lib_cells -quiet $library/ess_slice]] == 0} {
        verdict model_$corner 0 "$model does not read: [lindex [split $message \n] 0]"
        finish
    }
    set cell [get_lib_cells $library/ess_slice]

    # Every input has setup and hold arcs and every output a clock-to-output arc, but for the clocks, the scan
    # enable that the mode holds, the inputs the design never reads and the two response bits that are always 0.
    set exempt {^(clk|aclk|scan_en|VDD|VSS|s_axi_(aw|ar)prot\[\d\]|s_axi_wstrb\[\d\]|s_axi_(aw|ar)addr\[[01]\]|s_axi_[br]resp\[0\])$}
    set roles {}
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [$arc_set role]
        dict lappend arcs [[$arc_set to] name] [$arc_set role]
    }
    set bare {}
    foreach port [get_lib_pins -of_objects $cell] {
        set name [$port name]
        if {[$port is_bus] || [regexp $exempt $name]} continue
        set expected [expr {[get_property $port direction] eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
        foreach role $expected {
            if {![dict exists $arcs $name] || $role ni [dict get $arcs $name]} {
                lappend bare "$name ($role)"
            }
        }
    }
    set counts [lmap role {setup hold "Reg Clk to Q"} {expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}}]
    verdict arcs_$corner [expr {[llength $bare] == 0}] \
        [format "%d setup, %d hold, %d clock-to-output, ports without their arcs: %d %s" {*}$counts \
             [llength $bare] [lrange $bare 0 4]]

    # A one-instance top with the ports of the model, named as the block's. The model gives the supplies as
    # plain inputs without arcs, so they stay out of it.
    set declarations {}
    set connections {}
    foreach port [get_lib_pins -of_objects $cell] {
        set name [$port name]
        if {[$port is_bus_bit] || $name in {VDD VSS}} continue
        set range ""
        if {[$port is_bus]} {
            set members [$port member_iterator]
            set bits {}
            while {[$members has_next]} {
                regexp {\[(\d+)\]$} [[$members next] name] -> bit
                lappend bits $bit
            }
            $members finish
            set range "\[[lindex $bits 0]:[lindex $bits end]\] "
        }
        lappend declarations "  [get_property $port direction] $range$name;"
        lappend connections $name
    }
    set top $work/model_top_$corner.v
    set handle [open $top w]
    puts $handle "module ess_slice_top ([join $connections {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  ess_slice u_slice ([join [lmap name $connections {string cat .$name ($name)}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $top
    link_design ess_slice_top

    set netlist_ports [expr {[file exists $work/ports.txt] ? [read_lines $work/ports.txt] : {}}]
    verdict ports_$corner [expr {[port_list] eq $netlist_ports}] \
        "[llength [port_list]] signal ports in the model, [llength $netlist_ports] in the netlist"

    # Each compared value is within 5 ps of the flat timing at nominal delays. The earliest output is left out,
    # because the model has one table for both.
    compare_constraints
    write_port_timing $work/model_$corner.txt
    if {[file exists $work/flat_$corner.txt]} {
        set flat {}
        foreach line [read_lines $work/flat_$corner.txt] {
            dict set flat [lrange $line 0 1] [lindex $line 2]
        }
        set worst 0.0
        set apart {}
        foreach line [read_lines $work/model_$corner.txt] {
            lassign $line port check value
            if {$check eq "earliest" || ![dict exists $flat [list $port $check]]} continue
            set difference [expr {$value - [dict get $flat [list $port $check]]}]
            set worst [expr {max($worst, abs($difference))}]
            if {abs($difference) > 5.0} {
                lappend apart "$port $check [format %+.1f $difference]"
            }
        }
        verdict compare_$corner [expr {[llength $apart] == 0 && [dict size $flat] > 0}] \
            [format "largest difference from flat timing at nominal delays %.1f ps, over 5 ps: %d %s" $worst \
                 [llength $apart] [lrange $apart 0 3]]
    } else {
        verdict compare_$corner 0 "no flat timing in $work/flat_$corner.txt"
    }
}

finish
