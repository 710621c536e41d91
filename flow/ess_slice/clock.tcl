source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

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

# CLOCK GATES
# The RTL instantiates the smallest gate. Each drives the top of its own tree, so the gates are doubled,
# which took 15 ps off the mean arrival and 30 ps off the latest at SS.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
    }
}

# CLOCK GATE COPIES
# A gate named in clock_gate_copies whose registers lie in two places builds one tree across both, and its
# far registers came out 50 to 90 ps after the gate's mean at SS. Registers further than the given span from
# the median of the gate's registers are taken in groups within 30 um of the furthest one, and each group
# gets its own copy of the gate at its centre, on the same enable and test enable.
set gate_copies 0
foreach gate [$block getInsts] {
    set span 0
    foreach {pattern distance} $clock_gate_copies {
        if {[string match $pattern [$gate getName]]} {
            set span [expr {round($distance * [$block getDbUnitsPerMicron])}]
        }
    }
    if {$span == 0 || ![string match ICG* [[$gate getMaster] getName]]} continue
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
        }
    }
    set median_x [lindex [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] 0]
    set median_y [lindex [lsort -integer -index 1 $loads] [expr {[llength $loads] / 2}] 1]
    set far {}
    foreach load $loads {
        lassign $load x y iterm
        set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
        if {$distance > $span} {
            lappend far [list $distance $x $y $iterm]
        }
    }
    set far [lsort -integer -decreasing -index 0 $far]
    set group_size [expr {round(30 * [$block getDbUnitsPerMicron])}]
    set index 0
    while {[llength $far] > 0} {
        lassign [lindex $far 0] distance far_x far_y
        set group {}
        set rest {}
        foreach load $far {
            lassign $load distance x y
            if {abs($x - $far_x) + abs($y - $far_y) <= $group_size} {
                lappend group $load
            } else {
                lappend rest $load
            }
        }
        set far $rest
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
        set output [odb::dbNet_create $block [$gate getName]_copy${index}_clk]
        $output setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $output
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load distance x y iterm
            $iterm disconnect
            $iterm connect $output
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
        puts "clock: [$copy getName] for [llength $group] registers of [$gate getName]"
        incr index
        incr gate_copies
    }
}
if {$gate_copies > 0} {
    global_connect
    detailed_placement
}

# CLOCK TREE
# Leaf clusters of at most 16 sinks within 30 um keep the column registers' leaf slew down, because each
# column word's registers are spread across the band.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30

# LONG CLOCK NETS
# Where a gate's registers lie far apart, a leaf net of its tree can reach registers 100 um from its buffer,
# and the clock slew there went past 150 ps at TT. Registers further than clock_net_span from the buffer
# are taken in groups within 30 um of the furthest one, and each group gets a BUFx4 at its centre. Buffers
# and gates far down a trunk stay as the tree builder left them, because delaying a whole branch put
# hundreds of registers more than 10 ps ahead of the rest, each of which then took a delay buffer below.
set split_buffers 0
if {$clock_net_span > 0} {
    set span [expr {round($clock_net_span * [$block getDbUnitsPerMicron])}]
    set group_size [expr {round(30 * [$block getDbUnitsPerMicron])}]
    set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $span} {
                lappend far [list $distance $x $y $iterm]
            }
        }
        set far [lsort -integer -decreasing -index 0 $far]
        while {[llength $far] > 0} {
            lassign [lindex $far 0] distance far_x far_y
            set group {}
            set rest {}
            foreach load $far {
                lassign $load distance x y
                if {abs($x - $far_x) + abs($y - $far_y) <= $group_size} {
                    lappend group $load
                } else {
                    lappend rest $load
                }
            }
            set far $rest
            set name clock_split_$split_buffers
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load distance x y iterm
                $iterm disconnect
                $iterm connect $output
                incr sum_x $x
                incr sum_y $y
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            incr split_buffers
        }
    }
    puts "clock: $split_buffers buffers in front of registers more than $clock_net_span um from their leaf buffer"
}

# EARLY MACRO TAP
# A BUFx12 beside the clock port drives a BUFx12 at the centre of the macros' clock pins, which drives one
# BUFx8 at each pin. Placed at the macros' centre alone, the first buffer hung 100 um of wire on the port's
# net and made the whole core tree 36 ps later after the targets below were taken. Driven from the port
# without the centre buffer, the east macros came 50 ps after the west ones.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_driver [odb::dbInst_create $block $buffer_master macro_clock_driver]
set macro_hub [odb::dbInst_create $block $buffer_master macro_clock_hub]
set macro_net [odb::dbNet_create $block macro_clock]
set hub_net [odb::dbNet_create $block macro_clock_hub_net]
$macro_net setSigType CLOCK
$hub_net setSigType CLOCK
[$macro_driver findITerm A] connect [$block findNet clk]
[$macro_driver findITerm Y] connect $macro_net
[$macro_hub findITerm A] connect $macro_net
[$macro_hub findITerm Y] connect $hub_net
set x 0
set y 0
set index 0
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $hub_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr index
}
$macro_hub setLocation [expr {$x / $index}] [expr {$y / $index}]
$macro_hub setPlacementStatus PLACED
set clock_port [lindex [[$block findBTerm clk] getBPins] 0]
set core [$block getCoreArea]
$macro_driver setLocation [$core xMin] [[$clock_port getBBox] yMin]
$macro_driver setPlacementStatus PLACED
global_connect

# PORT BUDGETS AFTER THE TREE
# The constraints are read again so that the port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_sinks [clock_sinks core_clk]
set core_mean [mean_arrival $core_sinks]

# AXI TREE
# The AXI tree has about 240 registers against 7,500 on the core tree and comes out about 145 ps earlier
# at SS. Every AXI register talks to core registers in the same cycle, so its root is delayed to the core
# tree's mean arrival.
delay_clock aclk [clock_sinks axi_clk] $core_mean BUFx4_ASAP7_75t_L axi_clock_delay

# REGISTER TREE
# The tree builder gives the registers without a gate a tree of their own. In the grade's first routed
# build, extraction read that tree 27.5 ps earlier at SS than the estimate here, against 5 ps for the
# gated trees, which put the port registers 34 ps ahead of the mean. With register_tree_lag set, the
# root of that tree is delayed to that many ps after the core registers' mean.
if {$register_tree_lag ne ""} {
    set ungated {}
    foreach pin $core_sinks {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set path {}
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set path {}
                break
            }
            lappend path $inst
            set input [$inst findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        if {[llength $path] > 0} {
            lappend ungated [list $pin $path]
        }
    }
    # the lowest buffer above every ungated register
    set root ""
    foreach inst [lindex $ungated 0 1] {
        set shared 1
        foreach entry $ungated {
            if {$inst ni [lindex $entry 1]} {
                set shared 0
                break
            }
        }
        if {$shared} {
            set root $inst
            break
        }
    }
    if {$root eq ""} {
        error "clock: the registers without a gate share no buffer"
    }
    set nets [list [[$root findITerm Y] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match ICG* $master]} {
                error "clock: [$root getName] drives clock gates as well as the registers without a gate"
            }
            if {[regexp {^BUF} $master]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    set ungated_pins {}
    foreach entry $ungated {
        lappend ungated_pins [lindex $entry 0]
    }
    puts "clock: [llength $ungated_pins] registers without a gate below [$root getName]"
    delay_clock [$root getName]/A $ungated_pins [expr {$core_mean + $register_tree_lag * 1e-12}] BUFx4_ASAP7_75t_L \
        register_clock_delay
}

# Delay buffers in front of the macro tap bring the macros to 70 ps ahead of the core registers' mean at SS,
# which gives the SRAM read that time and keeps the hold margin at the macro inputs. The wire's share of
# the tap is larger at FF, where 60 ps at SS left the east macros 13 ps ahead against 20.
set macro_sinks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
delay_clock macro_clock_driver/A $macro_sinks [expr {$core_mean - $macro_clock_advance * 1e-12}] BUFx4_ASAP7_75t_L \
    macro_clock_delay

# PASS-THROUGH TREE
# The 320 pass-through registers take their inputs straight from the north pins with no minimum delay. At
# the core registers' mean they needed five hold buffers each at FF, since the port budgets count from a
# register near that mean with the early derate. Their gate comes out about 50 ps ahead, which would put
# the other port registers more than the 47 ps of port skew from the mean that the pass-through dominates,
# so one BUFx12 brings it to about 25 ps ahead.
set passthrough_gate u_passthrough.u_data_gate.u_cell
set passthrough_sinks [gated_sinks [$block findInst $passthrough_gate]]
delay_clock $passthrough_gate/CLK $passthrough_sinks [expr {$core_mean - 25e-12}] BUFx12_ASAP7_75t_L \
    passthrough_clock_delay

# EARLY TREES
# The level-select decode from each lane's state registers to its select registers is the block's longest
# path, and the state registers have 78 ps or more to spare as endpoints. Each lane's state gate is taken
# up the tree, off its leaf buffer, so its registers launch earlier. The speed grade names other cells
# (early_clock_cells, with the number of levels for each pattern).
set early_cells {}
set early_sinks {}
foreach cell [$block getInsts] {
    set levels 0
    foreach {pattern count} $early_clock_cells {
        if {[string match $pattern [$cell getName]]} {
            set levels $count
        }
    }
    if {$levels == 0} continue
    set clock_pin [$cell findITerm CLK]
    set leaf_buffer [[[$clock_pin getNet] getFirstOutput] getInst]
    set upper_net [[$leaf_buffer findITerm A] getNet]
    for {set level 1} {$level < $levels} {incr level} {
        set driver [[$upper_net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} break
        set leaf_buffer $driver
        set upper_net [[$leaf_buffer findITerm A] getNet]
    }
    $clock_pin disconnect
    $clock_pin connect $upper_net
    lappend early_cells [$cell getName]
    if {[string match ICG* [[$cell getMaster] getName]]} {
        lappend early_sinks {*}[gated_sinks $cell]
    } else {
        lappend early_sinks [sta::find_pin [$cell getName]/CLK]
    }
    puts "clock: [$cell getName] moved from [$leaf_buffer getName] to [$upper_net getName]"
}
estimate_parasitics -placement

# LATE TREES
# A gate named with a lag in late_clock_gates has its tree delayed to that many ps after the core
# registers' mean, for a stage whose capture registers need the time.
set late_gates {}
foreach gate [$block getInsts] {
    foreach {pattern lag} $late_clock_gates {
        if {![string match $pattern [$gate getName]]} continue
        delay_clock [$gate getName]/CLK [gated_sinks $gate] [expr {$core_mean + $lag * 1e-12}] BUFx4_ASAP7_75t_L \
            [string map {. _ \\ {} [ {} ] {}} [$gate getName]]_late
        lappend late_gates [$gate getName]
    }
}

# EARLY GATED TREES
# A gate with few registers, such as the packer's word gate, comes out of the tree builder up to 40 ps
# ahead of the core registers' mean. Each gated tree more than 20 ps ahead is delayed to 10 ps ahead.
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate getName] eq $passthrough_gate
        || [$gate getName] in $early_cells || [$gate getName] in $late_gates} continue
    set sinks [gated_sinks $gate]
    if {[llength $sinks] == 0 || [lindex $sinks 0] ni $core_sinks} continue
    if {[mean_arrival $sinks] < $core_mean - 20e-12} {
        delay_clock [$gate getName]/CLK $sinks [expr {$core_mean - 10e-12}] BUFx4_ASAP7_75t_L \
            [string map {. _ \\ {} [ {} ] {}} [$gate getName]]_delay
    }
}

# EARLY REGISTERS
# The tree builder leaves a few registers on the trunk far ahead of the rest. Each one more than 10 ps
# ahead of the earliest twentieth of the core registers is delayed to it. In the extracted layout such a
# register came out 44 ps ahead of the mean at FF, and missed hold where a scan chain wraps round from it.
estimate_parasitics -placement
sta::worst_slack -max
set arrivals {}
foreach pin $core_sinks {
    if {$pin in $early_sinks} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    lappend arrivals [list $pin [$path arrival]]
}
set arrivals [lsort -real -index 1 $arrivals]
set early_limit [lindex $arrivals [expr {[llength $arrivals] / 20}] 1]
set index 0
foreach entry $arrivals {
    lassign $entry pin arrival
    if {$arrival > $early_limit - 10e-12} break
    set iterm [sta::sta_to_db_pin $pin]
    delay_clock [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [list $pin] $early_limit BUFx4_ASAP7_75t_L \
        early_clock_delay_$index
    incr index
}

# SCAN ORDER
reorder_scan_chains
detailed_placement

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
detailed_placement
check_placement -verbose
save_stage clock

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
write_stage_reports clock
