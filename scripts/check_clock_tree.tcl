source flow/ess_slice/setup.tcl

# The newest database with a built tree, with extracted parasitics where the flow wrote them.
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
load_stage $stage 1
if {$stage eq "final"} {
    read_spef $build_dir/final.spef
} elseif {$stage in {groute route}} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set_case_analysis 0 [get_ports scan_en]
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}
set corner [lindex [dict keys $corner_libs] 0]
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc arrivals {pins} {
    sta::worst_slack -max
    set values {}
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            error "check_clock_tree: no clock arrival at [get_full_name $pin]"
        }
        lappend values [expr {[$path arrival] * 1e12}]
    }
    return [lsort -real $values]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# INSERTION AND SKEW
# Limits of the specification's clocking section, for the registers of each clock at this corner.
set insertion_limit [dict get $clock_insertion_limit $corner]
set skew_limit [dict get $register_skew_limit $corner]
foreach clock {core_clk axi_clk} {
    set values [arrivals [clock_sinks $clock]]
    set mean($clock) [mean $values]
    set latest [lindex $values end]
    set skew [expr {$latest - [lindex $values 0]}]
    verdict insertion_${clock}_$corner [expr {$latest <= $insertion_limit}] \
        [format "%d registers, %.1f to %.1f ps, mean %.1f ps (limit %.0f)" [llength $values] [lindex $values 0] \
             $latest $mean($clock) $insertion_limit]
    verdict skew_${clock}_$corner [expr {$skew <= $skew_limit}] [format "%.1f ps (limit %.0f)" $skew $skew_limit]
}

# BALANCE OF THE TWO CLOCKS
set difference [expr {$mean(axi_clk) - $mean(core_clk)}]
verdict balance_$corner [expr {abs($difference) <= 30.0}] \
    [format "axi_clk mean %+.1f ps from core_clk mean (limit 30)" $difference]

# EARLY MACRO CLOCK
# Every macro is clocked at least 20 ps ahead of the mean core register, and no more than 150 ps, which the
# flop-to-macro paths can give up.
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
    set advance [expr {$mean(core_clk) - [arrivals [get_pins [get_full_name $inst]/clk]]}]
    verdict macro_[get_full_name $inst]_$corner [expr {$advance >= 20.0 && $advance <= 150.0}] \
        [format "clocked %.1f ps ahead of the core registers' mean (20 to 150)" $advance]
}

if {$failures} {
    puts "check_clock_tree: $failures failed at $corner"
    exit 1
}
puts "check_clock_tree: all passed at $corner"
