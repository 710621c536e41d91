set check power_ratios

source scripts/power_setup.tcl

# POWER PER LOAD
set activity [dict create full $power_dir/full.vcd half $power_dir/half.vcd idle $power_dir/idle.vcd]
if {[info exists ::env(POWER_EDIT)]} {
    source $::env(POWER_EDIT)
}

set results {}
foreach load {full half idle} {
    lassign [read_activity $load [dict get $activity $load] $power_dir/annotation_$load.txt] annotated unannotated

    set cells 0.0
    set leakage 0.0
    set excluded 0.0
    set macros 0.0
    # The timing netlist drops the escapes of bracketed names, so the pass-through is looked up by database name.
    foreach inst [get_cells *] {
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leak total
        if {[string match fakeram_* [get_property $inst ref_name]]} {
            set macros [expr {$macros + $total}]
        } elseif {[dict exists $passthrough [[sta::sta_to_db_inst $inst] getName]]} {
            set excluded [expr {$excluded + $total}]
        } else {
            set cells [expr {$cells + $total}]
            set leakage [expr {$leakage + $leak}]
        }
    }
    dict set results $load [list [expr {$cells * 1e3}] [expr {$leakage * 1e3}] [expr {$excluded * 1e3}] \
        [expr {$macros * 1e3}] $annotated $unannotated]
}

# TABLE
set full [lindex [dict get $results full] 0]
if {$full <= 0.0} {
    fail "no standard-cell power at full load"
}
set limits [dict create full {} half $half_limit idle $idle_limit]
set failed {}
puts ""
puts "Standard-cell power at TT ($stage database, $parasitics), from the netlist activity of the testbench runs."
puts "The pass-through and the macros are left out of the ratios. The macro figures rest on typical-only views"
puts "and are estimates."
if {!$::clock_tree_built} {
    puts "The placed database has no clock tree, so the power of the clock roots is missing and the ratios read low."
}
puts ""
puts [format "%-5s %10s %10s %10s %10s %9s %7s %6s" load "cells mW" "leak mW" "pass mW" "macros mW" \
    annotated ratio limit]
foreach load {full half idle} {
    lassign [dict get $results $load] cells leakage excluded macros annotated unannotated
    set coverage [expr {double($annotated) / ($annotated + $unannotated)}]
    set ratio [expr {$cells / $full}]
    set limit [dict get $limits $load]
    set verdict ""
    if {$limit ne ""} {
        set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            lappend failed [format "%s load at %.1f%% of full load, limit %.0f%%" $load [expr {100 * $ratio}] \
                [expr {100 * $limit}]]
        }
        set limit [format "%.0f%%" [expr {100 * $limit}]]
    }
    if {$coverage < $coverage_limit} {
        lappend failed [format "%s load has %d of %d pins without activity" $load $unannotated \
            [expr {$annotated + $unannotated}]]
    }
    puts [format "%-5s %10.3f %10.3f %10.3f %10.3f %8.1f%% %6.1f%% %6s %s" $load $cells $leakage $excluded \
        $macros [expr {100 * $coverage}] [expr {100 * $ratio}] $limit $verdict]
}
puts ""

if {[llength $failed]} {
    foreach reason $failed {
        puts "FAIL power_ratios: $reason"
    }
    exit 1
}
puts "PASS power_ratios"
