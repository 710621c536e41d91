set check power_breakdown
source scripts/power_setup.tcl

set reports_dir $::env(POWER_REPORTS)
file mkdir $reports_dir

# UNITS
# Synthesis names a register after the port it drives, so a top-level register name is mapped to the unit that
# owns the port. The staging head registers carry the lane's load port names.
set unit_patterns {
    {^u_passthrough\.|^sd_(?:in|out)_}                              pass-through
    {^u_column_fetch\.(?:even|odd)_column\[}                        {column banks}
    {^u_column_fetch\.g_column_word\[\d+\]\.u_(?:even|odd)_gate\.}  {column banks}
    {^u_column_fetch\.g_broadcast_enable\[(\d+)\]\.}                {broadcast gates, lane %s}
    {^g_lane\[\d+\]\.u_lane\.load_}                                 staging
    {^g_lane\[(\d+)\]\.}                                            {lane %s}
    {^u_column_fetch\.|^u_lattice_|^lattice_(?:done|macro_)|^engine_primed} {column sequencer}
    {^u_index_buffer\.g_staging\[}                                  staging
    {^u_index_buffer\.|^u_index_|^index_(?:select|write|address)|^fifo_level|^staging_} {index FIFO}
    {^u_packer\.|^entry_|^client_}                                  packer
    {^u_output_merge\.|^label_|^group_(?:done|blocks)|^index_error} {output merge}
    {^u_control\.|^s_axi_|^cfg_|^lattice_|^flush|^core_reset}       control
    {^scan_}                                                        scan
}

proc unit_of {name} {
    set plain [string map {\\ ""} $name]
    foreach {pattern unit} $::unit_patterns {
        if {[regexp $pattern $plain -> index]} {
            return [format $unit $index]
        }
    }
    return unattributed
}

# CONNECTIVITY
set macro_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind($name) macro
    } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        set kind($name) physical
    } elseif {[regexp {^ICG} $cell]} {
        set kind($name) gate
    } elseif {[regexp {^(DFF|SDF|DLL|DHL)} $cell]} {
        set kind($name) register
    } elseif {[regexp $repeater $cell]} {
        set kind($name) repeater
    } else {
        set kind($name) logic
    }
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net_name [$net getName]
    set macro_pin 0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {$kind($name) eq "macro"} {
            set macro_pin 1
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            set net_driver($net_name) $name
            lappend inst_outputs($name) $net_name
        } else {
            lappend net_loads($net_name) $name [[$iterm getMTerm] getName]
            lappend inst_inputs($name) $net_name
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend port_loads($net_name) [$bterm getName]
        }
    }
    if {$macro_pin} {
        lappend macro_nets $net_name
    }
}

proc output_nets {name} {
    if {[info exists ::inst_outputs($name)]} {
        return $::inst_outputs($name)
    }
    return {}
}

# CLOCK NETWORK
proc walk_clock {net tree} {
    set sinks [dict create]
    if {![info exists ::net_loads($net)]} {
        return $sinks
    }
    foreach {name pin} $::net_loads($net) {
        if {[dict exists $::passthrough $name]} {
            dict set sinks pass-through 1
            continue
        }
        switch $::kind($name) {
            gate {
                dict set sinks [unit_of $name] 1
                foreach output [output_nets $name] {
                    walk_clock $output $name
                }
            }
            repeater - logic {
                set ::clock_tree($name) $tree
                set below [dict create]
                foreach output [output_nets $name] {
                    set below [dict merge $below [walk_clock $output $tree]]
                }
                set ::clock_sinks($name) [dict keys $below]
                set sinks [dict merge $sinks $below]
            }
            macro {
                dict set sinks macros 1
            }
            default {
                dict set sinks [unit_of $name] 1
            }
        }
    }
    return $sinks
}

walk_clock [[[$block findBTerm clk] getNet] getName] core_clk
walk_clock [[[$block findBTerm aclk] getNet] getName] axi_clk

# Trunk by sinks
proc trunk_group {tree sinks} {
    if {$tree eq "axi_clk"} {
        return "clock trunk, axi_clk"
    }
    if {$sinks eq "macros"} {
        return "macro clock tap"
    }
    set lanes [lsort -unique [regexp -all -inline {lane \d+} $sinks]]
    if {[llength $lanes] == 1 && [llength [lsearch -all -not -regexp $sinks {lane \d+}]] == 0} {
        return "clock trunk, [lindex $lanes 0] only"
    }
    if {[llength [lsearch -all -not -regexp $sinks {^column banks$}]] == 0} {
        return "clock trunk, column registers only"
    }
    return "clock trunk, core_clk shared"
}

# PARTS
proc part_of {group} {
    if {[regexp {lane \d+} $group lane]} {
        return $lane
    }
    if {[regexp {column|broadcast nets|macro clock} $group]} {
        return "column path"
    }
    if {[regexp {packer|index FIFO|staging|input path} $group]} {
        return "input path"
    }
    if {$group in {pass-through macros}} {
        return $group
    }
    return "control, clock root and rest"
}

# LOGIC BY ENDPOINT
# Every logic cell belongs to the units of the register, gate, macro and port pins it reaches. Scan enable
# pins count as a unit of their own, and clock pins are left to the clock network.
set unit_bits [dict create]
proc unit_bit {unit} {
    if {![dict exists $::unit_bits $unit]} {
        dict set ::unit_bits $unit [expr {1 << [dict size $::unit_bits]}]
    }
    return [dict get $::unit_bits $unit]
}

proc endpoint_unit {name pin} {
    if {[dict exists $::passthrough $name]} {
        return pass-through
    }
    if {$pin in {CLK clk}} {
        return ""
    }
    if {$pin eq "SE"} {
        return scan
    }
    return [unit_of $name]
}

# Endpoint units
foreach name [array names kind] {
    if {$kind($name) in {logic repeater} && ![info exists clock_tree($name)]} {
        set mask($name) 0
    }
}
foreach net_name [array names net_driver] {
    if {![info exists mask($net_driver($net_name))]} continue
    set bits 0
    if {[info exists net_loads($net_name)]} {
        foreach {name pin} $net_loads($net_name) {
            if {$kind($name) ni {logic repeater physical}} {
                set unit [endpoint_unit $name $pin]
                if {$unit ne ""} {
                    set bits [expr {$bits | [unit_bit $unit]}]
                }
            }
        }
    }
    if {[info exists port_loads($net_name)]} {
        foreach port $port_loads($net_name) {
            set bits [expr {$bits | [unit_bit [unit_of $port]]}]
        }
    }
    set mask($net_driver($net_name)) [expr {$mask($net_driver($net_name)) | $bits}]
}

# Back to the drivers
set pending [array names mask]
while {[llength $pending]} {
    set next {}
    foreach name $pending {
        if {![info exists inst_inputs($name)]} continue
        foreach net_name $inst_inputs($name) {
            if {![info exists net_driver($net_name)]} continue
            set source $net_driver($net_name)
            if {![info exists mask($source)]} continue
            set bits [expr {$mask($source) | $mask($name)}]
            if {$bits != $mask($source)} {
                set mask($source) $bits
                lappend next $source
            }
        }
    }
    set pending [lsort -unique $next]
}

proc mask_units {bits} {
    set units {}
    dict for {unit bit} $::unit_bits {
        if {$bits & $bit} {
            lappend units $unit
        }
    }
    return $units
}

proc lane_of_units {units} {
    set lanes [lsort -unique [regexp -all -inline {lane \d+} $units]]
    if {[llength $lanes] == 1} {
        return [lindex $lanes 0]
    }
    return ""
}

# Logic groups
proc logic_group {name} {
    set units [mask_units $::mask($name)]
    if {[llength $units] == 0} {
        return unattributed
    }
    if {[llength $units] == 1} {
        return [lindex $units 0]
    }
    set parts [lsort -unique [lmap unit $units {part_of $unit}]]
    if {[llength $parts] == 1} {
        if {[string match "lane *" $parts]} {
            return $parts
        }
        return "shared logic, [lindex $parts 0]"
    }
    return "shared logic, several parts"
}

# BROADCAST
# The column bank registers drive each lane through repeaters to the first cells of its selection, which
# synthesis merged with the broadcast enable gates. Those first cells are the lane's broadcast gates, and so are
# the enable registers and their repeaters.
proc mark_broadcast {nets group} {
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {![info exists ::net_loads($net)]} continue
        foreach {name pin} $::net_loads($net) {
            if {![info exists ::mask($name)] || [string match hold* $name] || [info exists ::broadcast($name)]} {
                continue
            }
            set units [mask_units $::mask($name)]
            set lane [lane_of_units $units]
            if {$::kind($name) eq "repeater" && [regexp {lane \d+} $units]} {
                set ::broadcast($name) [expr {$group eq "" ? "broadcast nets" : $group}]
                lappend nets {*}[output_nets $name]
            } elseif {$::kind($name) eq "logic" && $lane ne ""} {
                set ::broadcast($name) "broadcast gates, $lane"
            }
        }
    }
}

foreach name [array names kind] {
    if {$kind($name) ne "register"} continue
    set unit [unit_of $name]
    if {$unit eq "column banks"} {
        mark_broadcast [output_nets $name] ""
    } elseif {[string match "broadcast gates, *" $unit]} {
        mark_broadcast [output_nets $name] $unit
    }
}

# HOLD BUFFERS
# The resizer names its hold buffers hold*. A buffer belongs to the unit of the pins its chain ends on, data pins
# before scan inputs, since a buffer that feeds both is there for the data path.
proc hold_group {name} {
    set nets [output_nets $name]
    set data {}
    set scan {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[info exists ::port_loads($net)]} {
            foreach port $::port_loads($net) {
                lappend data [unit_of $port]
            }
        }
        if {![info exists ::net_loads($net)]} continue
        foreach {load pin} $::net_loads($net) {
            if {$pin in {SI SE}} {
                lappend scan [endpoint_unit $load $pin]
            } elseif {[dict exists $::passthrough $load]} {
                lappend data pass-through
            } elseif {$::kind($load) eq "repeater"} {
                lappend nets {*}[output_nets $load]
            } elseif {$::kind($load) eq "logic"} {
                lappend data [logic_group $load]
            } else {
                lappend data [endpoint_unit $load $pin]
            }
        }
    }
    foreach {units path} [list $data data $scan "scan chain"] {
        if {[llength $units]} {
            set counts [dict create]
            foreach unit $units {
                dict incr counts $unit
            }
            set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
            return "hold buffers, $unit, $path"
        }
    }
    return "hold buffers, unattributed"
}

# GROUPS
# Switching power belongs to the net that is switched. A gate's output net is the root of its tree, and the
# outputs of the column bank registers are the broadcast nets.
proc gate_tree_group {gate} {
    return "gated trees, [unit_of $gate]"
}

foreach name [array names kind] {
    if {[dict exists $passthrough $name]} {
        set group($name) pass-through
    } elseif {$kind($name) eq "physical"} {
        set group($name) "fill, decap and tap"
    } elseif {$kind($name) eq "macro"} {
        set group($name) macros
    } elseif {$kind($name) eq "gate"} {
        set group($name) "clock gates, [unit_of $name]"
        set switching_group($name) [gate_tree_group $name]
    } elseif {[info exists clock_tree($name)]} {
        set tree $clock_tree($name)
        if {$tree in {core_clk axi_clk}} {
            set group($name) [trunk_group $tree $clock_sinks($name)]
        } else {
            set group($name) [gate_tree_group $tree]
        }
    } elseif {[string match hold* $name] && $kind($name) eq "repeater"} {
        set group($name) [hold_group $name]
    } elseif {[info exists broadcast($name)]} {
        set group($name) $broadcast($name)
    } elseif {$kind($name) eq "register"} {
        set group($name) [unit_of $name]
        if {$group($name) eq "column banks"} {
            set switching_group($name) "broadcast nets"
        }
    } else {
        set group($name) [logic_group $name]
    }
}

# Groups with a cell on a macro pin rest partly on the macros' typical-only view, for the pin capacitance or
# the slew of a macro output.
set estimated [dict create]
foreach net_name $macro_nets {
    set cells [expr {[info exists net_loads($net_name)] ? [dict keys $net_loads($net_name)] : {}}]
    if {[info exists net_driver($net_name)]} {
        lappend cells $net_driver($net_name)
    }
    foreach name $cells {
        dict set estimated $group($name) 1
        if {[info exists switching_group($name)]} {
            dict set estimated $switching_group($name) 1
        }
    }
}

# POWER PER LOAD
proc accumulate {variable value args} {
    upvar 1 $variable sums
    if {[dict exists $sums {*}$args]} {
        set value [expr {[dict get $sums {*}$args] + $value}]
    }
    dict set sums {*}$args $value
}

set activity [dict create full $power_dir/full.vcd half $power_dir/half.vcd idle $power_dir/idle.vcd]
set results [dict create]
foreach load {full half idle} {
    lassign [read_activity $load [dict get $activity $load] $reports_dir/annotation_$load.txt] annotated unannotated
    if {double($annotated) / ($annotated + $unannotated) < $coverage_limit} {
        fail "$load load has $unannotated of [expr {$annotated + $unannotated}] pins without activity"
    }
    dict set results $load annotation [list $annotated $unannotated]

    # Cells are looked up by database name, because the timing netlist drops the escapes of bracketed names.
    foreach inst [get_cells *] {
        set name [[sta::sta_to_db_inst $inst] getName]
        lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
        lassign [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]] \
            internal switching leakage
        set home $group($name)
        set switched [expr {[info exists switching_group($name)] ? $switching_group($name) : $home}]
        accumulate results $internal $load groups $home internal
        accumulate results $leakage $load groups $home leakage
        accumulate results $switching $load groups $switched switching

        if {[string match "shared logic*" $home]} {
            accumulate results [expr {$internal + $switching + $leakage}] $load shared \
                [join [mask_units $mask($name)] " + "]
        }
        if {$kind($name) eq "gate" && $home ne "pass-through"} {
            accumulate results [expr {$internal + $leakage}] $load trees $name cell
            accumulate results $switching $load trees $name tree
        } elseif {[info exists clock_tree($name)] && $clock_tree($name) ni {core_clk axi_clk}} {
            accumulate results [expr {$internal + $switching + $leakage}] $load trees $clock_tree($name) tree
        }
    }
}

# REPORTS
# Group order
set group_order {
    {^clock trunk} {^macro clock tap} {^clock gates} {^gated trees} {^column banks$}
    {^broadcast nets$} {^broadcast gates} {^column sequencer$} {^lane \d+$} {^staging$} {^index FIFO$} {^packer$}
    {^control$} {^output merge$} {^scan$} {^shared logic} {^hold buffers} {^unattributed} {^fill}
}
set ranked {}
foreach name [dict keys [dict get $results full groups]] {
    if {$name in {pass-through macros}} continue
    set rank [llength $group_order]
    foreach pattern $group_order {
        if {[regexp $pattern $name]} {
            set rank [lsearch -exact $group_order $pattern]
            break
        }
    }
    lappend ranked [list $rank $name]
}
set groups [lmap entry [lsort -integer -index 0 [lsort -index 1 -dictionary $ranked]] {lindex $entry 1}]

proc figure {load group {figures {internal switching leakage}}} {
    set sum 0.0
    foreach figure $figures {
        if {[dict exists $::results $load groups $group $figure]} {
            set sum [expr {$sum + [dict get $::results $load groups $group $figure]}]
        }
    }
    return $sum
}

proc part_figure {load part} {
    return [expr {[dict exists $::results $load parts $part] ? [dict get $::results $load parts $part] : 0.0}]
}

proc marked {group} {
    return [expr {[dict exists $::estimated $group] ? "$group (e)" : $group}]
}

foreach load {full half idle} {
    set total 0.0
    foreach group_name $groups {
        set total [expr {$total + [figure $load $group_name]}]
        accumulate results [figure $load $group_name] $load parts [part_of $group_name]
    }
    if {$total <= 0.0} {
        fail "no standard-cell power at $load load"
    }
    dict set results $load total $total
}
set parts [lsort -unique [lmap group_name $groups {part_of $group_name}]]
set parts [concat {{column path}} [lsearch -all -inline $parts "lane *"] {{input path} {control, clock root and rest}}]

foreach name [array names clock_tree] {
    dict incr buffers $clock_tree($name)
}

set header "Power at TT from the $stage database ($parasitics) and the netlist activity of the testbench runs\
in $power_dir, in mW. Standard cells only, without the pass-through. Groups marked (e) rest partly on the\
macros' typical-only view and are estimates."

# Load reports
foreach load {full half idle} {
    set total [dict get $results $load total]
    lassign [dict get $results $load annotation] annotated unannotated
    set channel [open $reports_dir/$load.rpt w]
    puts $channel $header
    puts $channel ""
    puts $channel [format "%s load, activity %s, %d of %d pins annotated" $load [dict get $activity $load] \
        $annotated [expr {$annotated + $unannotated}]]
    puts $channel [format "total %.3f, pass-through %.3f apart, macros %.3f apart (estimate)" $total \
        [figure $load pass-through] [figure $load macros]]

    puts $channel ""
    puts $channel [format "%-52s %9s %9s %9s %9s %6s" group internal switching leakage total share]
    foreach group_name $groups {
        puts $channel [format "%-52s %9.3f %9.3f %9.3f %9.3f %5.1f%%" [marked $group_name] \
            [figure $load $group_name internal] [figure $load $group_name switching] \
            [figure $load $group_name leakage] [figure $load $group_name] \
            [expr {100 * [figure $load $group_name] / $total}]]
    }
    puts $channel [format "%-52s %39.3f" total $total]

    puts $channel ""
    puts $channel [format "%-52s %9s %6s" part total share]
    foreach part $parts {
        puts $channel [format "%-52s %9.3f %5.1f%%" $part [part_figure $load $part] \
            [expr {100 * [part_figure $load $part] / $total}]]
    }

    # Clock gate table
    puts $channel ""
    puts $channel [format "%-56s %-18s %8s %8s %8s" "clock gate" unit buffers cell tree]
    set rows {}
    dict for {gate figures} [dict get $results $load trees] {
        lappend rows [list $gate [dict get $figures cell] [dict get $figures tree]]
    }
    foreach row [lsort -real -decreasing -index 2 $rows] {
        lassign $row gate cell tree
        set count [expr {[dict exists $buffers $gate] ? [dict get $buffers $gate] : 0}]
        puts $channel [format "%-56s %-18s %8d %8.3f %8.3f" [string map {\\ ""} $gate] [unit_of $gate] $count \
            $cell $tree]
    }

    # Shared logic table
    puts $channel ""
    puts $channel [format "%-90s %9s" "shared logic by units" total]
    if {[dict exists $results $load shared]} {
        foreach {units value} [lsort -stride 2 -index 1 -real -decreasing [dict get $results $load shared]] {
            if {$value >= 0.001} {
                puts $channel [format "%-90s %9.3f" $units $value]
            }
        }
    }
    close $channel
}

# Summary
set channel [open $reports_dir/summary.rpt w]
puts $channel $header
puts $channel ""
puts $channel [format "%-52s %9s %9s %9s %9s" group full half idle full-half]
foreach group_name $groups {
    puts $channel [format "%-52s %9.3f %9.3f %9.3f %9.3f" [marked $group_name] [figure full $group_name] \
        [figure half $group_name] [figure idle $group_name] [expr {[figure full $group_name] - [figure half $group_name]}]]
}
set totals [lmap load {full half idle} {dict get $results $load total}]
puts $channel [format "%-52s %9.3f %9.3f %9.3f %9.3f" total {*}$totals \
    [expr {[lindex $totals 0] - [lindex $totals 1]}]]
puts $channel ""
puts $channel [format "%-52s %9.3f %9.3f %9.3f" "pass-through, apart" [figure full pass-through] \
    [figure half pass-through] [figure idle pass-through]]
puts $channel [format "%-52s %9.3f %9.3f %9.3f" "macros, apart (estimate)" [figure full macros] \
    [figure half macros] [figure idle macros]]

puts $channel ""
puts $channel [format "%-52s %9s %9s %9s %9s" part full half idle full-half]
foreach part $parts {
    puts $channel [format "%-52s %9.3f %9.3f %9.3f %9.3f" $part [part_figure full $part] [part_figure half $part] \
        [part_figure idle $part] [expr {[part_figure full $part] - [part_figure half $part]}]]
}

puts $channel ""
foreach {load limit} [list half $half_limit idle $idle_limit] {
    puts $channel [format "%s load at %.1f%% of full load, limit %.0f%%" $load \
        [expr {100 * [dict get $results $load total] / [dict get $results full total]}] [expr {100 * $limit}]]
}
close $channel
puts "power_breakdown: reports in $reports_dir"
