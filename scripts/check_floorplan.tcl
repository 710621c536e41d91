source flow/ess_slice/setup.tcl

read_db $build_dir/place.odb
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
}

proc rect {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# OUTLINE
lassign [rect [$block getDieArea]] die_left die_bottom die_right die_top
lassign [rect [$block getCoreArea]] core_left core_bottom core_right core_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set ratio [expr {$die_width / $die_height}]
verdict aspect [expr {abs($ratio / $aspect - 1.0) <= 0.01}] [format "die %.3f x %.3f um, %.4f" $die_width $die_height $ratio]
lassign $frozen_die frozen_width frozen_height
verdict outline [expr {[near $die_width $frozen_width 0.001] && [near $die_height $frozen_height 0.001]}] \
    [format "die %.3f x %.3f um against %.3f x %.3f um fixed at RTL freeze" $die_width $die_height $frozen_width $frozen_height]

# UTILIZATION AT THE FLOORPLAN
# The floorplan database is read on its own, and every DFFHQN counts at the area of its SDFH.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/floorplan.odb
set placed_area 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set placed_area [expr {$placed_area + [scan_area $floorplan_db $master]}]
}
set floorplan_utilization [expr {100.0 * $placed_area / $core_area}]
# The outline was set at 46% at RTL freeze. An RTL change after the freeze may move the starting utilization by
# up to two points before the outline has to be reopened.
verdict utilization [expr {abs($floorplan_utilization - 100.0 * $utilization) <= 2.0}] \
    [format "%.2f %% at the floorplan, %.0f %% at RTL freeze" $floorplan_utilization [expr {100.0 * $utilization}]]

# MACROS
proc macro_named {pattern master_name} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    return NULL
}

set grid_step [$tech getManufacturingGrid]
set m4_tracks {}
foreach track [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
    dict set m4_tracks $track 1
}

set macros {}
foreach {name master orientation edge} [list \
    u_lattice_0 $lattice_master MY north \
    u_lattice_1 $lattice_master R0 north \
    u_lattice_2 $lattice_master MY north \
    u_lattice_3 $lattice_master R0 north \
    u_index_lo $index_master MY west \
    u_index_hi $index_master MY west] {
    set inst [macro_named *$name* $master]
    if {$inst eq "NULL"} {
        verdict macro_$name 0 "no $master instance"
        continue
    }
    dict set macros $name [rect [$inst getBBox]]
    lassign [dict get $macros $name] left bottom right top
    set on_edge [expr {$edge eq "north" ? [near $top $core_top 0.3] : [near $left $core_left 0.3]}]
    set inside [expr {$left >= $core_left && $bottom >= $core_bottom && $right <= $core_right && $top <= $core_top}]
    verdict macro_$name [expr {[$inst getOrient] eq $orientation && $on_edge && $inside && [$inst isFixed]}] \
        [format "%s at (%.3f %.3f), against the %s edge: %s, inside the core: %s" [$inst getOrient] $left $bottom \
            $edge [expr {$on_edge ? "yes" : "no"}] [expr {$inside ? "yes" : "no"}]]

    # manufacturing grid and pin tracks
    lassign [$inst getLocation] x y
    set on_grid [expr {$x % $grid_step == 0 && $y % $grid_step == 0}]
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![dict exists $m4_tracks $centre]} {
            incr off_track
        }
    }
    verdict grid_$name [expr {$on_grid && $off_track == 0}] "$off_track signal pins off the M4 tracks"
}

if {[dict exists $macros u_lattice_1] && [dict exists $macros u_lattice_2]} {
    set gap [expr {[lindex [dict get $macros u_lattice_2] 0] - [lindex [dict get $macros u_lattice_1] 2]}]
    verdict pair_gap [expr {$gap >= $min_pair_gap}] [format "%.2f um between the lattice pairs" $gap]
}
foreach {west east} {u_lattice_0 u_lattice_1 u_lattice_2 u_lattice_3} {
    if {[dict exists $macros $west] && [dict exists $macros $east]} {
        set channel [expr {[lindex [dict get $macros $east] 0] - [lindex [dict get $macros $west] 2]}]
        verdict channel_$west [near $channel $lattice_channel 0.1] [format "%.3f um pin channel to %s" $channel $east]
    }
}

# PINS
proc pin_side {bterm} {
    set box [$bterm getBBox]
    lassign [rect $box] left bottom right top
    if {[near $left $::die_left 0.001]} { return west }
    if {[near $right $::die_right 0.001]} { return east }
    if {[near $top $::die_top 0.001]} { return north }
    if {[near $bottom $::die_bottom 0.001]} { return south }
    return inside
}

set sides {
    west {clk aclk rst_n aresetn client_* s_axi_* scan_*}
    east {label_*}
    north {sd_in_*}
    south {sd_out_*}
}
set misplaced {}
set unplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
        lappend unplaced $name
        continue
    }
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    set side [pin_side $bterm]
    if {$side ne $expected} {
        lappend misplaced "$name on $side"
    }
    incr counted
}
verdict pin_sides [expr {[llength $misplaced] == 0 && [llength $unplaced] == 0}] \
    "$counted pins, misplaced: [lrange $misplaced 0 5], unplaced: [lrange $unplaced 0 5]"

# North bus pins alternate between the two layers. Each layer repeats at twice the pitch,
# and the neighbour on the other layer is within half a track of the pitch.
set north {}
foreach bterm [$block getBTerms] {
    if {[string match sd_in_* [$bterm getName]] && [pin_side $bterm] eq "north"} {
        set box [[lindex [$bterm getBPins] 0] getBoxes]
        set box [lindex $box 0]
        lappend north [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [[$box getTechLayer] getName]]
    }
}
set north [lsort -real -index 0 $north]
set bad_layer 0
set bad_pitch 0
for {set i 0} {$i < [llength $north]} {incr i} {
    lassign [lindex $north $i] x layer
    if {$layer ne [lindex $bus_pin_layers [expr {$i % 2}]]} {
        incr bad_layer
    }
    if {$i >= 2} {
        set same [expr {$x - [lindex $north [expr {$i - 2}] 0]}]
        set neighbour [expr {$x - [lindex $north [expr {$i - 1}] 0]}]
        if {![near $same [expr {2 * $bus_pin_pitch}] 0.001] || ![near $neighbour $bus_pin_pitch 0.033]} {
            incr bad_pitch
        }
    }
}
verdict north_pins [expr {[llength $north] == 321 && $bad_layer == 0 && $bad_pitch == 0}] \
    "[llength $north] pins, $bad_layer off the M5/M7 order, $bad_pitch off the $bus_pin_pitch um pitch"

# KEEP-OUTS
set halos 0
set crowded {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [$inst getHalo]
    if {$halo ne "NULL" && [microns [$halo xMin]] >= $macro_halo - 0.001} {
        incr halos
    }
    lassign [rect [$inst getBBox]] left bottom right top
    foreach row [$block getRows] {
        lassign [rect [$row getBBox]] row_left row_bottom row_right row_top
        if {$row_left < $right + $macro_halo - 0.001 && $row_right > $left - $macro_halo + 0.001 &&
            $row_bottom < $top + $macro_halo - 0.001 && $row_top > $bottom - $macro_halo + 0.001} {
            lappend crowded "[$row getName] by [$inst getName]"
        }
    }
}
verdict halos [expr {$halos == 6 && [llength $crowded] == 0}] \
    "$halos macros with a $macro_halo um halo, rows inside a halo: [lrange $crowded 0 3]"

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
set channels 0
foreach {west east} {u_lattice_0 u_lattice_1 u_lattice_2 u_lattice_3} {
    if {![dict exists $macros $west] || ![dict exists $macros $east]} continue
    set mouth_x [expr {([lindex [dict get $macros $west] 2] + [lindex [dict get $macros $east] 0]) / 2.0}]
    set mouth_y [lindex [dict get $macros $west] 1]
    foreach blockage [$block getBlockages] {
        lassign [rect [$blockage getBBox]] left bottom right top
        if {[$blockage isSoft] && $left < $mouth_x && $right > $mouth_x && $bottom < $mouth_y && $top > $mouth_y} {
            incr channels
            break
        }
    }
}
verdict soft_blockages [expr {$channels == 2}] "$soft soft blockages, $channels of 2 lattice channel mouths covered"

# TAPS
# Every row segment, the short ones beside the macros too, holds a tap or an endcap.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lassign [$inst getLocation] x y
        dict lappend taps $y $x
    }
}
set untapped {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        lappend untapped [$row getName]
    }
}
verdict taps [expr {[llength $untapped] == 0}] \
    "[llength [$block getRows]] row segments, without a tap: [lrange $untapped 0 3]"

# ROUTING LAYERS
set top_signal [$block getMaxRoutingLayer]
set m7 [[$tech findLayer M7] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $m7} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict routing_layers [expr {$top_signal == $m7 && [llength $high_pins] == 0}] \
    "top signal layer M$top_signal, signal pins above M7: [lrange $high_pins 0 3]"

# SCAN CHAINS
# Each chain is traced from scan_in to scan_out through buffers and inverters, and a flop's clock
# back through clock gates and buffers to its port.
set scan_chains 12
set scan_max_length 1000
set scan_balance 4                   ;# flops between the longest and the shortest chain
set scan_clocks {clk core_clk aclk axi_clk}

proc chain_loads {net} {
    set loads {}
    set pending [list $net 0]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net parity]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend loads [list port $bterm $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend loads [list flop $inst $parity]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend loads [list lockup $inst $parity]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet] [expr {$parity ^ [string match INV* $master]}]
                }
            }
        }
    }
    return $loads
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[dict exists $::scan_clocks [$bterm getName]]} {
                return [dict get $::scan_clocks [$bterm getName]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return unknown
}

set flop_total 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr flop_total
    } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
        lappend plain_flops [$inst getName]
    }
}

set broken {}
set lengths {}
set chained 0
set steps 0
set latched_steps 0
set unlatched {}
set tails {}
set inverted 0
set on_chain {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set previous ""
    set lockup ""
    set last ""
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend broken "chain $chain has [llength $loads] scan loads after $length flops"
            break
        }
        lassign [lindex $loads 0] kind object parity
        incr inverted $parity
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                lappend broken "chain $chain ends on [$object getName]"
            }
            break
        }
        if {[dict exists $on_chain [$object getName]]} {
            lappend broken "chain $chain meets [$object getName] twice"
            break
        }
        dict set on_chain [$object getName] 1
        if {$kind eq "lockup"} {
            set lockup $object
            set net [[$object findITerm Q] getNet]
        } else {
            set domain [clock_port $object]
            if {$domain eq "unknown"} {
                lappend broken "[$object getName] has no clock port"
            }
            if {$previous ne "" && $previous ne $domain} {
                incr steps
                if {$lockup ne "" && [clock_port $lockup] eq $previous} {
                    incr latched_steps
                } elseif {$previous eq "axi_clk"} {
                    lappend unlatched "chain $chain at [$object getName]"
                }
            }
            set previous $domain
            set lockup ""
            set last $object
            incr length
            incr chained
            set net [[$object findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            lappend broken "chain $chain stops at [$object getName]"
            break
        }
    }
    lappend lengths $length
    if {$last ne ""} {
        lappend tails $last
    }
}

set lengths_sorted [lsort -integer $lengths]
set longest [lindex $lengths_sorted end]
set shortest [lindex $lengths_sorted 0]
verdict scan_chains [expr {[llength $broken] == 0 && [llength $lengths] == $scan_chains}] \
    "[llength $lengths] chains traced from scan_in to scan_out, $inverted inverting links, faults: [lrange $broken 0 3]"
verdict scan_lengths [expr {[llength $lengths] == $scan_chains && $longest <= $scan_max_length &&
                             $longest - $shortest <= $scan_balance}] "chains of $shortest to $longest flops"
verdict scan_flops [expr {$chained == $flop_total && [llength $plain_flops] == 0}] \
    "$chained of $flop_total scan flops on a chain, flops without scan: [lrange $plain_flops 0 3]"
verdict scan_lockups [expr {[llength $unlatched] == 0}] \
    "$steps clock changes along the chains, $latched_steps through a lockup latch, axi_clk to core_clk without: [lrange $unlatched 0 3]"

# A chain must not end on a flop whose data input sees a reset port through logic alone.
set pending {}
foreach port {rst_n aresetn} {
    lappend pending [[$block findBTerm $port] getNet]
}
set seen {}
set first_stages {}
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                dict set first_stages [$inst getName] 1
            }
        } elseif {![$master isBlock] && ![regexp {^(ICG|DLL|DHL)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
set bad_tails {}
foreach tail $tails {
    if {[dict exists $first_stages [$tail getName]]} {
        lappend bad_tails [$tail getName]
    }
}
verdict scan_tails [expr {[llength $tails] == $scan_chains && [llength $bad_tails] == 0}] \
    "[llength $tails] chain ends, on a reset synchroniser's first stage: [lrange $bad_tails 0 3]"

if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
