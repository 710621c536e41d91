source [file join [file dirname [info script]] procs.tcl]

# The start is the status-lanes ECO's final database.
open_database $::env(ECO_START)
set clock_tree_built 1
set block [ord::get_db_block]
global_route -start_incremental
write_start_state

# SPARE CELLS
# Every input is tied low through the group's own TIELO. Outputs stay open.
set vss [$block findNet VSS]
set vdd [$block findNet VDD]
set spares {}
set tie_nets {}
set group 0
foreach place $group_places {
    set tie_net [odb::dbNet_create $block [spare_name $group tie_lo]]
    set group_cells {}
    foreach {function cell} $group_mix {
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
        if {$master eq "NULL"} {
            error "eco: no master ${cell}_ASAP7_75t_L"
        }
        set inst [odb::dbInst_create $block $master [spare_name $group $function]]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            switch [$mterm getSigType] {
                POWER { $iterm connect $vdd }
                GROUND { $iterm connect $vss }
                default {
                    if {[$mterm getIoType] eq "INPUT"} {
                        $iterm connect $tie_net
                    } elseif {$function eq "tie"} {
                        $iterm connect $tie_net
                    }
                }
            }
        }
        lappend group_cells $inst
    }
    lappend spares $group $place $group_cells
    lappend tie_nets $tie_net
    incr group
}
puts "eco: [llength $tie_nets] groups of [expr {[llength $group_mix] / 2}] cells"

# WIRES NEAR THE FILL
# M1 shapes and V1 vias block a cell, and M2 and V2 also block its pins, as in place_on_fill. They are
# kept in 1 um bins so that each span is judged against its own neighbourhood.
set decoder [odb::dbWireDecoder]
set bins {}
proc shape_level {shape} {
    if {[llength $shape] == 5} {
        return [[lindex $shape 0] getRoutingLevel]
    }
    return [[[lindex $shape 0] getBottomLayer] getRoutingLevel]
}
proc shape_box {shape} {
    if {[llength $shape] == 5} {
        return [lrange $shape 1 4]
    }
    lassign $shape via x y
    return [list $x $y $x $y]
}
set shape_count 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    foreach shape [wire_shapes $wire $decoder] {
        if {[shape_level $shape] > 2} continue
        lassign [shape_box $shape] left bottom right top
        for {set x [expr {$left / 1000}]} {$x <= $right / 1000} {incr x} {
            for {set y [expr {$bottom / 1000}]} {$y <= $top / 1000} {incr y} {
                dict lappend bins $x,$y $shape
            }
        }
        incr shape_count
    }
}
puts "eco: $shape_count wire shapes on M1, M2, V1 and V2"

proc near_shapes {bins areas} {
    set shapes {}
    foreach area $areas {
        lassign $area level left bottom right top
        for {set x [expr {$left / 1000}]} {$x <= $right / 1000} {incr x} {
            for {set y [expr {$bottom / 1000}]} {$y <= $top / 1000} {incr y} {
                if {[dict exists $bins $x,$y]} {
                    lappend shapes {*}[dict get $bins $x,$y]
                }
            }
        }
    }
    return [lsort -unique $shapes]
}

# CLEAR SPANS
# A span is taken only where no M1 shape or V1 via lies over the cell or within 36 nm of its sides, and no
# M2 over a pin that is tied, as in place_on_fill. The scan flop also has M2 pins and obstructions, which
# keep 80 nm along the track and 36 nm across it from every M2 wire. At 18 nm all round the router's check
# found end-of-line keep-out and corner spacing markers between six flops and held wires.
proc spare_areas {inst} {
    set areas [cell_areas $inst]
    lassign [lindex $areas 0] level left bottom right top
    lset areas 0 [list 1 [expr {$left - 36}] $bottom [expr {$right + 36}] $top]
    set master [$inst getMaster]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    lassign [$inst getLocation] x y
    set height [$master getHeight]
    foreach box $boxes {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M2"} continue
        set box_bottom [$box yMin]
        set box_top [$box yMax]
        if {[$inst getOrient] eq "MX"} {
            lassign [list [expr {$height - $box_top}] [expr {$height - $box_bottom}]] box_bottom box_top
        }
        lappend areas [list 2 [expr {$x + [$box xMin] - 80}] [expr {$y + $box_bottom - 36}] \
                           [expr {$x + [$box xMax] + 80}] [expr {$y + $box_top + 36}]]
    }
    return $areas
}

# FILL RUNS
# A spare may start at any site of a run of side-by-side fill cells, not only where a fill cell starts,
# which among the lanes left too few places for the scan flop. Placed spares are kept per row.
set fill_by_row {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        set box [$inst getBBox]
        dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set runs_by_row {}
dict for {row_y cells} $fill_by_row {
    set runs {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell left right
        if {[llength $runs] && [lindex $runs end 1] == $left} {
            lset runs end 1 $right
        } else {
            lappend runs [list $left $right]
        }
    }
    dict set runs_by_row $row_y $runs
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origin [[[lindex [$block getRows] 0] getBBox] xMin]
set taken {}

# Places for a cell of the given width within reach of the target, nearest first.
proc run_places {target width reach} {
    global runs_by_row site row_origin
    lassign $target target_x target_y
    set places {}
    dict for {row_y runs} $runs_by_row {
        set dy [expr {abs($row_y - $target_y)}]
        if {$dy > $reach} continue
        foreach run $runs {
            lassign $run left right
            if {$right < $target_x - $reach || $left > $target_x + $reach} continue
            set first [expr {$row_origin + (($left - $row_origin + $site - 1) / $site) * $site}]
            for {set x $first} {$x + $width <= $right} {incr x $site} {
                set dx [expr {abs($x + $width / 2 - $target_x)}]
                if {$dx > $reach} continue
                lappend places [list [expr {hypot($dx, $dy)}] $x $row_y]
            }
        }
    }
    return [lsort -real -index 0 $places]
}

proc is_taken {x y width} {
    global taken
    if {![dict exists $taken $y]} {
        return 0
    }
    foreach interval [dict get $taken $y] {
        lassign $interval left right
        if {$x < $right && $x + $width > $left} {
            return 1
        }
    }
    return 0
}

# PLACEMENT ON FILL
# The gates of a group go on the clear places nearest its place, widest first, within 12 um, and the two
# flops after them, within 30 um, since clear places of their width are scarce among the lanes. Fill
# under a spare is removed, and fill goes back into what is left of each run at the end.
set removed_fill 0
foreach {group place group_cells} $spares {
    set target [lmap value $place {expr {round($value * 1000)}}]
    set gates {}
    set flops {}
    foreach inst $group_cells {
        set entry [list $inst [[$inst getMaster] getWidth]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $entry
        } else {
            lappend gates $entry
        }
    }
    set places {}
    foreach entry [concat [lsort -integer -decreasing -index 1 $gates] $flops] {
        lassign $entry inst width
        set reach [expr {[string match SDFH* [[$inst getMaster] getName]] ? 30000 : 12000}]
        if {![dict exists $places $width,$reach]} {
            dict set places $width,$reach [run_places $target $width $reach]
        }
        set chosen {}
        foreach candidate [dict get $places $width,$reach] {
            lassign $candidate distance x y
            if {[is_taken $x $y $width]} continue
            $inst setOrient [[row_at $y] getOrient]
            $inst setLocation $x $y
            set areas [spare_areas $inst]
            if {![over_changed [near_shapes $bins $areas] $areas]} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq {}} {
            error "eco: no clear place of width $width within [expr {$reach / 1000}] um of group $group"
        }
        lassign $chosen distance x y
        dict lappend taken $y [list $x [expr {$x + $width}]]
        set kept {}
        foreach cell [dict get $fill_by_row $y] {
            lassign $cell left right fill
            if {$left < $x + $width && $right > $x} {
                odb::dbInst_destroy $fill
                incr removed_fill
            } else {
                lappend kept $cell
            }
        }
        dict set fill_by_row $y $kept
        $inst setOrient [[row_at $y] getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set gate_distance 0
    set flop_distance 0
    foreach inst $group_cells {
        set box [$inst getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - [lindex $target 0], \
                                  ([$box yMin] + [$box yMax]) / 2 - [lindex $target 1]) / 1000.0}]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set flop_distance [expr {max($flop_distance, $distance)}]
        } else {
            set gate_distance [expr {max($gate_distance, $distance)}]
        }
    }
    puts [format "eco: group %02d at %.2f %.2f um, gates within %.2f um, flops within %.2f um" $group {*}$place \
        $gate_distance $flop_distance]
}
filler_placement $fill_cells
check_placement -verbose

# DONT TOUCH
# Set once every pin is connected, since OpenROAD refuses to connect a pin of a dont_touch instance.
foreach {group place group_cells} $spares {
    foreach inst $group_cells {
        $inst setDoNotTouch 1
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# REGIONS OF THE CHANGE
# The checker covers each group with a margin of 3 um.
set all_spares [concat {*}[lmap {group place group_cells} $spares {set group_cells}]]
write_list [eco_file box.txt] [lmap net $tie_nets {region_box [list $net] 3000}]

# TIE NETS
set touched {}
foreach net $tie_nets {
    dict set touched [$net getName] $net
}
global_route -end_incremental -congestion_report_file [report_file eco_spares_congestion.rpt]
save_guides [dict values $touched]

# FIRST ROUTE
write_list [eco_file added.txt] [list [llength $all_spares] $removed_fill]
first_route $touched
