set check power_kinds

# INPUTS
foreach variable {POWER_DIR POWER_STAGE POWER_KINDS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL $check: $variable is not set"
        exit 1
    }
}
foreach file [list $::env(POWER_DIR)/design.odb scripts/power_breakdown.tcl] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "FAIL $check: no $file"
        exit 1
    }
}
source scripts/power_setup.tcl

set kinds_dir $::env(POWER_KINDS)
set loads [expr {[info exists ::env(POWER_LOADS)] ? $::env(POWER_LOADS) : {full half idle}}]
set signoff_activity [expr {[info exists ::env(SIGNOFF_ACTIVITY)] ? $::env(SIGNOFF_ACTIVITY) : ""}]
set total_tolerance 0.005
file mkdir $kinds_dir

if {"signoff" in $loads} {
    if {$signoff_activity eq "" || ![file exists $signoff_activity]} {
        fail "the signoff load needs SIGNOFF_ACTIVITY, the sign-off run's activity.tcl"
    }
    # The sign-off activity is set on every pin and would hide the VCD of a later load.
    set loads [concat [lsearch -all -inline -not -exact $loads signoff] signoff]
}

# A load's activity must end on the last time stamp of its window, as power_ratios.sh cuts it.
proc window_end {load} {
    foreach log [glob -nocomplain $::power_dir/*_dump.log] {
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {[regexp -line "^FIGURE ${load}_to_ns (\\S+)" $text -> ns]} {
            return [expr {round($ns * 1000)}]
        }
    }
    fail "no ${load}_to_ns in $::power_dir/*_dump.log"
}

proc last_line {file} {
    set channel [open $file]
    seek $channel [expr {max(0, [file size $file] - 4096)}]
    set text [read $channel]
    close $channel
    return [lindex [split [string trimright $text "\n"] "\n"] end]
}

foreach load $loads {
    if {$load eq "signoff"} continue
    set vcd $power_dir/$load.vcd
    if {![file exists $vcd] || [file size $vcd] == 0} {
        fail "no activity for $load load ($vcd)"
    }
    set end [window_end $load]
    if {[last_line $vcd] ne "#$end"} {
        fail "$vcd ends on '[last_line $vcd]', not on the end of the $load window (#$end)"
    }
}

# GROUPS AND PARTS
# The units, groups and parts are those of power_breakdown.tcl, run here from its own text between the two
# headings below, so a cell cannot be booked to another part than in the project's reports.
set channel [open scripts/power_breakdown.tcl]
set text [read $channel]
close $channel
set first [string first "\n# UNITS\n" $text]
set last [string first "\n# POWER PER LOAD\n" $text]
if {$first < 0 || $last < $first} {
    fail "scripts/power_breakdown.tcl has lost its UNITS or POWER PER LOAD heading"
}
eval [string range $text $first $last]

# SPARES
# A spare counts as used when one of its inputs is driven by anything but a tie cell.
proc spare_used {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach term [$net getITerms] {
            if {[$term getIoType] eq "OUTPUT" && ![regexp {^TIE} [[[$term getInst] getMaster] getName]]} {
                return 1
            }
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

# CLOCK LEVELS
# Levels count the clock cells from the port or the gate at the top of a tree, which is level 0. The
# breakdown stops its clock walk at the pass-through, so the pass-through's own clock buffers are found here.
proc walk_levels {name root level} {
    foreach net [output_nets $name] {
        if {![info exists ::net_loads($net)]} continue
        foreach {load pin} $::net_loads($net) {
            if {$::kind($load) eq "register" && $pin eq "CLK"} {
                incr ::register_sinks($name)
                set ::clock_root($load) $root
                set ::clock_level($load) [expr {$level + 1}]
            } elseif {$::kind($load) eq "gate" && $pin eq "CLK"} {
                incr ::gate_sinks($name)
                set ::clock_root($load) $root
                set ::clock_level($load) [expr {$level + 1}]
                walk_levels $load $load 0
            } elseif {([info exists ::clock_tree($load)] || ([dict exists $::passthrough $load] &&
                    $::kind($load) eq "repeater")) && ![info exists ::clock_level($load)]} {
                set ::clock_root($load) $root
                set ::clock_level($load) [expr {$level + 1}]
                walk_levels $load $root [expr {$level + 1}]
            }
        }
    }
}

foreach {port root} {clk core_clk aclk axi_clk} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set load [[$iterm getInst] getName]
        if {[info exists clock_tree($load)] || $kind($load) eq "gate" ||
                ([dict exists $passthrough $load] && $kind($load) eq "repeater")} {
            set clock_root($load) $root
            set clock_level($load) 1
            walk_levels $load [expr {$kind($load) eq "gate" ? $load : $root}] [expr {$kind($load) eq "gate" ? 0 : 1}]
        }
    }
}

# KINDS
set unused_spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists group($name)]} {
        fail "$name has no group in the breakdown"
    }
    if {$kind($name) eq "macro"} {
        set cell_kind($name) macro
    } elseif {$kind($name) eq "physical"} {
        set cell_kind($name) physical
    } elseif {[string match spare_* $name] && ![spare_used $inst]} {
        set cell_kind($name) spare
        incr unused_spares
    } elseif {$kind($name) eq "gate" || [info exists clock_tree($name)] ||
            ($kind($name) eq "repeater" && [info exists clock_level($name)])} {
        set cell_kind($name) "clock tree"
    } elseif {$kind($name) eq "register"} {
        set cell_kind($name) register
    } elseif {$kind($name) eq "repeater" && [string match hold* $name]} {
        set cell_kind($name) "hold buffers"
    } elseif {$kind($name) eq "repeater"} {
        set cell_kind($name) repeaters
    } else {
        set cell_kind($name) logic
    }

    set part($name) [part_of $group($name)]
    if {[info exists switching_group($name)] && [part_of $switching_group($name)] ne $part($name)} {
        fail "$name books its switching power to another part ($switching_group($name))"
    }
}
puts "power_kinds: [llength [array names cell_kind]] cells, $unused_spares unused spares"

# Cells on a macro pin rest partly on the macros' typical-only view
foreach net_name $macro_nets {
    if {[info exists net_loads($net_name)]} {
        foreach {name pin} $net_loads($net_name) {
            set on_macro_pin($name) 1
        }
    }
    if {[info exists net_driver($net_name)]} {
        set on_macro_pin($net_driver($net_name)) 1
    }
}

# CELL MAP
set channel [open $kinds_dir/cells.tsv w]
puts $channel [join {instance master vt area_um2 kind part group macro_pin clock_root clock_level registers gates \
    pin_cap_ff wire_cap_ff} \t]
set scene [sta::cmd_scene]
set lost_nets 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set vt [expr {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix] ? $suffix : ""}]
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    set root ""
    set level ""
    set registers ""
    set gates ""
    set pin_cap ""
    set wire_cap ""
    if {[info exists clock_root($name)]} {
        set root $clock_root($name)
        set level $clock_level($name)
    }
    if {$cell_kind($name) eq "clock tree"} {
        set registers [expr {[info exists register_sinks($name)] ? $register_sinks($name) : 0}]
        set gates [expr {[info exists gate_sinks($name)] ? $gate_sinks($name) : 0}]
    }
    if {$cell_kind($name) ni {physical macro}} {
        set pin_cap 0.0
        set wire_cap 0.0
        foreach output [output_nets $name] {
            set net [get_nets -quiet $output]
            if {$net eq ""} {
                incr lost_nets
                continue
            }
            set pin_cap [expr {$pin_cap + [$net pin_capacitance $scene max] * 1e15}]
            set wire_cap [expr {$wire_cap + [$net wire_capacitance $scene max] * 1e15}]
        }
        set pin_cap [format %.4f $pin_cap]
        set wire_cap [format %.4f $wire_cap]
    }
    puts $channel [join [list [string map {\\ ""} $name] [$master getName] $vt [format %.6f $area] \
        $cell_kind($name) $part($name) $group($name) [info exists on_macro_pin($name)] \
        [string map {\\ ""} $root] $level $registers $gates $pin_cap $wire_cap] \t]
}
close $channel
if {$lost_nets} {
    fail "$lost_nets output nets of the database were not found in the timing netlist"
}

# POWER PER LOAD
# Register internal power is taken twice, once as annotated and once with every pin but CLK at zero
# activity. The second is the clock pin's share. The duty is kept, because the leakage and the
# when-conditions of the internal power tables depend on it.
proc tool_total {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        fail "no Total line in $report"
    }
    return $total
}

proc annotation_counts {file} {
    set counts [dict create]
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
            dict set counts $source $count
        }
    }
    close $channel
    return $counts
}

foreach load $loads {
    set annotation $kinds_dir/annotation_$load.txt
    if {$load eq "signoff"} {
        namespace eval ::so {}
        source $signoff_activity
        report_activity_annotation > $annotation
    } else {
        read_activity $load $power_dir/$load.vcd $annotation
    }
    set counts [annotation_counts $annotation]
    set annotated 0
    dict for {source count} $counts {
        if {$source ne "unannotated"} {
            incr annotated $count
        }
    }
    set unannotated [expr {[dict exists $counts unannotated] ? [dict get $counts unannotated] : 0}]
    if {$annotated == 0 || double($annotated) / ($annotated + $unannotated) < $coverage_limit} {
        fail "$load load has $unannotated of [expr {$annotated + $unannotated}] pins without activity"
    }
    set other [dict remove $counts vcd unannotated]
    if {$load ne "signoff" && [dict size $other]} {
        fail "$load load keeps pins with activity from another source ($other)"
    }

    report_power -digits 6 > $kinds_dir/report_power_$load.txt
    set tool_total [tool_total $kinds_dir/report_power_$load.txt]

    set sum 0.0
    set registers {}
    foreach inst [get_cells *] {
        set name [[sta::sta_to_db_inst $inst] getName]
        set figures($name) [lrange [sta::instance_power $inst $scene] 0 2]
        if {[catch {expr {$sum + [tcl::mathop::+ {*}$figures($name)]}} sum]} {
            fail "$load load gives $name no power figure ($figures($name))"
        }
        if {$cell_kind($name) eq "register"} {
            lappend registers $inst
        }
    }
    if {abs($sum - $tool_total) > $total_tolerance * $tool_total} {
        fail [format "%s load: cells add up to %.4f mW, the tool's total is %.4f mW" $load [expr {$sum * 1e3}] \
            [expr {$tool_total * 1e3}]]
    }

    # Clock pin share
    # Every duty is read before the first pin is set, because each set clears the activities and the next
    # read would propagate them all again.
    set data_pins {}
    foreach inst $registers {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] ne "CLK"} {
                lappend data_pins $pin [lindex [get_property $pin activity] 1]
            }
        }
    }
    foreach {pin duty} $data_pins {
        set_power_activity -pins $pin -density 0 -duty $duty
    }
    foreach inst $registers {
        set clock_internal([[sta::sta_to_db_inst $inst] getName]) [lindex [sta::instance_power $inst $scene] 0]
    }

    set channel [open $kinds_dir/power_$load.tsv w]
    puts $channel [join {instance internal_w switching_w leakage_w clock_pin_internal_w} \t]
    foreach name [lsort [array names figures]] {
        set clock_pin [expr {[info exists clock_internal($name)] ? $clock_internal($name) : ""}]
        puts $channel [join [list [string map {\\ ""} $name] {*}$figures($name) $clock_pin] \t]
    }
    close $channel
    array unset figures
    array unset clock_internal
    puts [format "power_kinds: %s load %.4f mW over %d cells, tool's total %.4f mW" $load [expr {$sum * 1e3}] \
        [llength [get_cells *]] [expr {$tool_total * 1e3}]]
}
puts "power_kinds: tables in $kinds_dir"
