source [file join [file dirname [info script]] setup.tcl]

load_stage route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# WIRE SHAPES
# Boxes of a routed wire, as arguments of dbSBox_create: {layer x1 y1 x2 y2} for a segment or patch and
# {via x y} for a via. Segments reach half their width past each end unless the point gives its own
# extension. The decoder does not hand out a patch's corners, so they are read from the raw entries
# (opcode 14 and three operands), in the same order.
proc wire_shapes {wire decoder} {
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }
    set shapes {}
    set start 1
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set start 1
            }
            4 - 5 {
                if {$opcode == 4} {
                    lassign [$decoder getPoint] x y
                    set extension [expr {$width / 2}]
                } else {
                    lassign [$decoder getPoint_ext] x y extension
                }
                if {!$start} {
                    set half [expr {$width / 2}]
                    if {$y == $last_y && ($x != $last_x || [$layer getDirection] eq "HORIZONTAL")} {
                        if {$x >= $last_x} {
                            lappend shapes [list $layer [expr {$last_x - $last_extension}] [expr {$y - $half}] \
                                [expr {$x + $extension}] [expr {$y + $half}]]
                        } else {
                            lappend shapes [list $layer [expr {$x - $extension}] [expr {$y - $half}] \
                                [expr {$last_x + $last_extension}] [expr {$y + $half}]]
                        }
                    } elseif {$y >= $last_y} {
                        lappend shapes [list $layer [expr {$x - $half}] [expr {$last_y - $last_extension}] \
                            [expr {$x + $half}] [expr {$y + $extension}]]
                    } else {
                        lappend shapes [list $layer [expr {$x - $half}] [expr {$y - $extension}] \
                            [expr {$x + $half}] [expr {$last_y + $last_extension}]]
                    }
                }
                set start 0
                set last_x $x
                set last_y $y
                set last_extension $extension
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                lappend shapes [list $via $last_x $last_y]
                if {[$layer getName] eq [[$via getBottomLayer] getName]} {
                    set layer [$via getTopLayer]
                } else {
                    set layer [$via getBottomLayer]
                }
                set width [$layer getWidth]
                set last_extension [expr {$width / 2}]
            }
            8 {
                lassign [lindex $patches 0] dx1 dy1 dx2 dy2
                set patches [lrange $patches 1 end]
                lappend shapes [list $layer [expr {$last_x + $dx1}] [expr {$last_y + $dy1}] \
                    [expr {$last_x + $dx2}] [expr {$last_y + $dy2}]]
            }
            11 {
                set width [[$decoder getRule] getWidth]
            }
        }
    }
    if {[llength $patches]} {
        error "wire_shapes: [llength $patches] patches of [[$wire getNet] getName] not decoded"
    }
    return $shapes
}

# True when an M1 or M2 segment, or a via with its foot on either, overlaps one of the areas filed in
# square bins of the given size.
proc over_changed {shapes bins bin} {
    foreach shape $shapes {
        if {[llength $shape] == 5} {
            lassign $shape layer left bottom right top
            if {[$layer getRoutingLevel] > 2} continue
        } else {
            lassign $shape via x y
            if {[[$via getBottomLayer] getRoutingLevel] > 2} continue
            lassign [list $x $y $x $y] left bottom right top
        }
        for {set column [expr {$left / $bin}]} {$column <= $right / $bin} {incr column} {
            for {set row [expr {$bottom / $bin}]} {$row <= $top / $bin} {incr row} {
                if {![dict exists $bins $column,$row]} continue
                foreach area [dict get $bins $column,$row] {
                    lassign $area area_left area_bottom area_right area_top
                    if {$left < $area_right && $right > $area_left && $bottom < $area_top && $top > $area_bottom} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# NET NAMES
# A net that shares an instance's name is renamed, because the SPEF reader takes the pair for one object
# and leaves the net without parasitics.
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# PARASITICS FROM THE ROUTES
# Extraction rewrites the wires it reads and drops the router's patches, which left over a million
# markers for the detailed router. A copy of each routed wire is put back once the SPEF is written.
set routed {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        lappend routed $net $copy
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_start.spef
foreach {net copy} $routed {
    $copy attach $net
}

# The SPEF is read back once for each corner. Repair takes no parasitics from an extraction in the same
# session, and a single read_spef leaves hold at FF short of sign-off's.
read_spef -corner ss $build_dir/eco_start.spef
read_spef -corner ff $build_dir/eco_start.spef
write_timing_summary [report_file eco_start_timing.txt]

# HOLD THE PLACEMENT
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# REPAIR
global_route -start_incremental
if {[info exists ::env(ECO_SCRIPT)]} {
    source $::env(ECO_SCRIPT)
}
repair_design
repair_timing -setup -repair_tns 100

# Hold is repaired on extracted wires, which sign-off reads too, so 2 ps of margin is enough here.
repair_timing -hold -hold_margin 2 -max_buffer_percent 10
write_timing_summary [report_file eco_repair_timing.txt]

# LEGALIZE NEW AND RESIZED CELLS
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# REROUTE WHAT CHANGED
set touched {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    set box [$inst getBBox]
    lappend changed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

# HOLD THE OTHER WIRES
# The detailed router rips up and reroutes every regular net in its first passes, which took as long as
# the full route. The nets that keep their wires are made special for it, with their wires copied into
# special boxes, and get their own wires back afterwards. A net with wires on M1 or M2 over a new,
# resized or moved cell would block its pins, so it is rerouted instead, along the guides of the full
# route that are still in the database.
set bin 2000
set bins {}
foreach area $changed {
    lassign $area left bottom right top
    for {set column [expr {$left / $bin}]} {$column <= $right / $bin} {incr column} {
        for {set row [expr {$bottom / $bin}]} {$row <= $top / $bin} {incr row} {
            dict lappend bins $column,$row $area
        }
    }
}
set decoder [odb::dbWireDecoder]
set held {}
set freed 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set shapes [wire_shapes $wire $decoder]
    if {[over_changed $shapes $bins $bin]} {
        odb::dbWire_destroy $wire
        incr freed
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        odb::dbSBox_create $swire {*}$shape NONE
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held $net $wire
}
puts "eco: [dict size $touched] nets of changed cells and $freed nets over them rerouted, [expr {[llength $held] / 2}] held"

# The access points of the full route still name the pins of held nets, and the router's write-back
# stops on them (signal 11), so they are removed first.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}
foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
}
detailed_route -output_drc [report_file eco_drc.rpt] -droute_end_iter 64 -or_seed 1 -verbose 1

foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
save_stage eco

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef -corner ss $build_dir/eco.spef
read_spef -corner ff $build_dir/eco.spef
set_case_analysis 0 [get_ports scan_en]
write_stage_reports eco
