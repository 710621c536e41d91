source [file join [file dirname [info script]] .. flow ess_slice setup.tcl]

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "clock"}]
load_stage $stage [expr {$stage ne "floorplan" && $stage ne "place"}]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# WORST PATH OF A GROUP
# Slack in ps at SS with its start and end, or "none" when the group has no constrained path.
proc worst_path {args} {
    set ends [find_timing_paths {*}$args -path_delay max -corner ss -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return [list none - -]
    }
    set slack [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
    sta::redirect_string_begin
    report_checks {*}$args -path_delay max -corner ss -group_path_count 1 -sort_by_slack -fields {} -digits 1
    set text [sta::redirect_string_end]
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> finish
    return [list $slack $start $finish]
}

proc row {name args} {
    lassign [worst_path {*}$args] slack start finish
    puts [format "%-28s %8s  %s -> %s" $name $slack $start $finish]
}

proc registers {pattern} {
    return [get_cells -quiet $pattern]
}

proc data_pins {pattern} {
    return [get_pins -quiet -of_objects [registers $pattern] -filter "direction == input && name != CLK"]
}

# LANE LOOP BY STAGE
puts "stage $stage, setup at SS, ps"
set banks [registers {u_column_fetch.even_column* u_column_fetch.odd_column*}]
set enables [registers u_column_fetch.g_broadcast_enable*]
foreach lane {0 1} {
    set prefix "g_lane?${lane}?.u_lane"
    set state [registers "${prefix}.state_*"]
    row "lane $lane S0 select" -to [data_pins "${prefix}.sel_*"]
    row "lane $lane S0 from the banks" -from $banks -to [data_pins "${prefix}.sel_*"]
    row "lane $lane S0 from the enables" -from $enables -to [data_pins "${prefix}.sel_*"]
    row "lane $lane S0 from the state" -from $state -to [data_pins "${prefix}.sel_*"]
    row "lane $lane S1 expand" -to [data_pins "${prefix}.exp_*"]
    row "lane $lane S2 decide" -to [data_pins "${prefix}.dec_*"]
    row "lane $lane S3 state" -to [data_pins "${prefix}.state_*"]
}

# COLUMN PATH
set macros [get_cells -filter "ref_name =~ fakeram*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
row "SRAM to bank" -from $macros -to [get_pins -of_objects $banks -filter "direction == input && name != CLK"]
row "flops to SRAM" -to $macro_inputs

# PORTS
row "client in" -from [get_ports {client_data[*] client_valid}]
row "client_ready out" -to [get_ports client_ready]
row "label out" -to [get_ports {label_data[*] label_valid}]
row "sd_in in" -from [get_ports {sd_in_data[*] sd_in_valid}]
row "sd_out out" -to [get_ports {sd_out_data[*] sd_out_valid}]
row "s_axi in" -from [get_ports s_axi_*]
row "s_axi out" -to [get_ports s_axi_*]
row "whole block" -to [all_registers -data_pins]
