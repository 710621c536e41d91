source flow/ess_slice/setup.tcl

# GROUP MIX
set group_count 32
set group_mix {
    inv0 INVx2 inv1 INVx2 inv2 INVx2 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
    ao22 AO22x1 aoi21 AOI21x1 aoi22 AOI22x1 oai21 OAI21x1 xor2 XOR2x2 flop0 SDFHx1 flop1 SDFHx1
    tie TIELOx1
}

# DISTANCES
# A group's gates are spread along a short line, so that a cell is judged against the line. The centres aim
# 1.5 um inside the bound to leave room for the gates' own places. With 2.5 um of line either side the search
# left the band 0.5 um farther from the groups, and 3.5 um still keeps every gate within about 4 um of its
# centre.
set gate_reach 15.0                  ;# um, from a logic cell to the nearest spare gate
set flop_reach 40.0                  ;# um, from a logic cell to the nearest spare flop
set gate_half_length 3.5             ;# um of line either side of a group's centre
set centre_reach 13.5                ;# um, aimed from a cell to its group's line
set group_margin 1.5                 ;# um a group may take beyond its line
set group_rows 3                     ;# rows a horizontal group may take above and below its centre row
set centre_grid 0.5                  ;# um

load_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_design_area

# CELLS TO COVER
# Every logic cell of the band below the lowest macro is covered, whatever its name, and elsewhere those of
# the lanes, the column path and control. The units are those of the power breakdown, read from its script
# so that the two cannot drift apart.
set handle [open scripts/power_breakdown.tcl]
set text [read $handle]
close $handle
set first [string first "set unit_patterns \{" $text]
set last [string first "\n\}\n" $text [string first "proc unit_of " $text]]
if {$first < 0 || $last < $first} {
    error "spares: no unit_patterns and unit_of in scripts/power_breakdown.tcl"
}
eval [string range $text $first $last+2]
set covered_units {^(lane \d+|broadcast gates, lane \d+|column banks|column sequencer|control)$}

set band_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
set band_top [expr {double($band_top) / $dbu}]

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" &&
                  ![regexp {^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)} [$master getName]] && ![is_spare $inst]}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] \
                 [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]]
}

proc covered_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_logic $inst]} continue
        if {[lindex [centre_of $inst] 1] < $::band_top || [regexp $::covered_units [unit_of [$inst getName]]]} {
            lappend cells $inst
        }
    }
    return $cells
}

set cell_points {}
set band_count 0
foreach inst [covered_cells] {
    lassign [centre_of $inst] x y
    lappend cell_points $x $y
    if {$y < $band_top} {
        incr band_count
    }
}
# Repair at the clock tree and global route adds buffers after this step, and those in the band count as band
# cells on the final database. The band's whole row area is therefore covered as well, by points every 2.7 um
# across it and every 2.16 um (eight rows) up it.
set core [$block getCoreArea]
set band_points 0
for {set y [expr {[microns [$core yMin]] + 0.54}]} {$y < $band_top} {set y [expr {$y + 2.16}]} {
    for {set x [expr {[microns [$core xMin]] + 1.35}]} {$x < [microns [$core xMax]]} {set x [expr {$x + 2.7}]} {
        lappend cell_points $x $y
        incr band_points
    }
}
set cell_count [expr {[llength $cell_points] / 2}]
puts [format "spares: %d logic cells below %.3f um, %d points of the band's rows and %d more cells of the lanes, the column path and control, %d to cover" \
    $band_count $band_top $band_points [expr {$cell_count - $band_count - $band_points}] $cell_count]

# ROWS AND KEEP-OUTS
# A group may stand in a soft blockage or in the pass-through channel only for cells that no clear place
# reaches, such as the lattice address registers in the macro pin channels.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_bottom [[$block getCoreArea] yMin]
set row_spans {}
set row_orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - $row_bottom) / $row_height}]
    dict lappend row_spans $index [list [$box xMin] [$box xMax]]
    dict set row_orients $index [$row getOrient]
}

set keep_outs {}
set forbidden {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$blockage isSoft]} {
        lappend keep_outs $rect
    } else {
        lappend forbidden $rect
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend forbidden [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}

# The pass-through channel is the span of the bus pins over the whole core height.
set bus_left Inf
set bus_right -Inf
foreach bterm [$block getBTerms] {
    if {![regexp {^sd_(in|out)_} [$bterm getName]]} continue
    set box [$bterm getBBox]
    set bus_left [expr {min($bus_left, [$box xMin])}]
    set bus_right [expr {max($bus_right, [$box xMax])}]
}
set core [$block getCoreArea]
set channel [list $bus_left [$core yMin] $bus_right [$core yMax]]
lappend keep_outs $channel
puts [format "spares: pass-through channel from x = %.3f to %.3f um" [microns $bus_left] [microns $bus_right]]

proc overlaps {rect left bottom right top} {
    lassign $rect rect_left rect_bottom rect_right rect_top
    return [expr {$rect_left < $right && $rect_right > $left && $rect_bottom < $top && $rect_top > $bottom}]
}

# GROUP SHAPES
# A group's line runs along its centre row, and it may use three rows either side. Where that does not fit,
# as in the 9.9 um of rows between the halos of a lattice pin channel, the line stands upright instead and
# the group takes a narrow column of rows. A centre is a list of x, y and a flag, 1 for an upright line.
proc half_extents {vertical} {
    if {$vertical} {
        return [list 0.0 $::gate_half_length]
    }
    return [list $::gate_half_length 0.0]
}

# Edges of a group's area in dbu, and its first and last rows
proc footprint {x y vertical} {
    global dbu row_bottom row_height group_rows gate_half_length group_margin
    if {$vertical} {
        set half [expr {round($group_margin * $dbu)}]
        set first [expr {int(floor((($y - $gate_half_length - $group_margin) * $dbu - $row_bottom) / $row_height))}]
        set last [expr {int(floor((($y + $gate_half_length + $group_margin) * $dbu - $row_bottom) / $row_height))}]
    } else {
        set half [expr {round(($gate_half_length + $group_margin) * $dbu)}]
        set row [expr {int(floor(($y * $dbu - $row_bottom) / $row_height))}]
        set first [expr {$row - $group_rows}]
        set last [expr {$row + $group_rows}]
    }
    return [list [expr {round($x * $dbu) - $half}] [expr {$row_bottom + $first * $row_height}] \
                 [expr {round($x * $dbu) + $half}] [expr {$row_bottom + ($last + 1) * $row_height}] $first $last]
}

# A place is -1 where a group cannot stand, 1 in a keep-out and 0 where it is clear.
proc place_class {x y vertical} {
    global place_classes row_spans forbidden keep_outs
    if {[info exists place_classes($x,$y,$vertical)]} {
        return $place_classes($x,$y,$vertical)
    }
    lassign [footprint $x $y $vertical] left bottom right top first last
    set class 0
    for {set index $first} {$index <= $last && $class == 0} {incr index} {
        set inside 0
        if {[dict exists $row_spans $index]} {
            foreach span [dict get $row_spans $index] {
                lassign $span span_left span_right
                if {$span_left <= $left && $span_right >= $right} {
                    set inside 1
                }
            }
        }
        if {!$inside} {
            set class -1
        }
    }
    foreach rect $forbidden {
        if {[overlaps $rect $left $bottom $right $top]} {
            set class -1
        }
    }
    if {$class == 0} {
        foreach rect $keep_outs {
            if {[overlaps $rect $left $bottom $right $top]} {
                set class 1
            }
        }
    }
    set place_classes($x,$y,$vertical) $class
    return $class
}

# NEAREST LINES
# The points are sorted into squares of bucket_size. For each square only the lines that can be the nearest
# or the next nearest to one of its points are measured, judged from the square's centre.
# Distances are written with comparisons rather than abs, max and hypot, because Tcl calls those as commands
# and they made the search five times slower.
set bucket_size 6.0                  ;# um

proc point_squares {points} {
    set size $::bucket_size
    set squares {}
    set index 0
    foreach {x y} $points {
        dict lappend squares "[expr {int(floor($x / $size))}] [expr {int(floor($y / $size))}]" $index $x $y
        incr index
    }
    return [list [expr {[llength $points] / 2}] $squares]
}

# Index of the nearest line to each point, its distance and that of the next nearest
proc nearest_lines {sorted lines} {
    set size $::bucket_size
    set reach [expr {$size / sqrt(2.0)}]
    lassign $sorted count squares
    set owners [lrepeat $count 0]
    set nearest [lrepeat $count Inf]
    set second [lrepeat $count Inf]
    set flat [concat {*}$lines]
    dict for {square members} $squares {
        lassign $square i j
        set x [expr {($i + 0.5) * $size}]
        set y [expr {($j + 0.5) * $size}]
        set entries {}
        set line 0
        foreach {line_x line_y half_x half_y} $flat {
            set dx [expr {($x > $line_x ? $x - $line_x : $line_x - $x) - $half_x}]
            set dy [expr {($y > $line_y ? $y - $line_y : $line_y - $y) - $half_y}]
            lappend entries [list [expr {sqrt(($dx > 0.0 ? $dx * $dx : 0.0) + ($dy > 0.0 ? $dy * $dy : 0.0))}] \
                $line $line_x $line_y $half_x $half_y]
            incr line
        }
        set entries [lsort -real -index 0 $entries]
        set limit [expr {[llength $entries] > 1 ? [lindex $entries 1 0] + 2.0 * $reach : Inf}]
        set candidates {}
        foreach entry $entries {
            if {[lindex $entry 0] > $limit} break
            lappend candidates [expr {[lindex $entry 0] - $reach}] {*}[lrange $entry 1 end]
        }
        foreach {index x y} $members {
            set best Inf
            set next Inf
            set owner 0
            foreach {bound line line_x line_y half_x half_y} $candidates {
                if {$bound > $next} break
                set dx [expr {($x > $line_x ? $x - $line_x : $line_x - $x) - $half_x}]
                set dy [expr {($y > $line_y ? $y - $line_y : $line_y - $y) - $half_y}]
                set distance [expr {sqrt(($dx > 0.0 ? $dx * $dx : 0.0) + ($dy > 0.0 ? $dy * $dy : 0.0))}]
                if {$distance < $best} {
                    set next $best
                    set best $distance
                    set owner $line
                } elseif {$distance < $next} {
                    set next $distance
                }
            }
            lset owners $index $owner
            lset nearest $index $best
            lset second $index $next
        }
    }
    return [list $owners $nearest $second]
}

proc centre_lines {centres} {
    return [lmap centre $centres {
        lassign $centre x y vertical
        list $x $y {*}[half_extents $vertical]
    }]
}

# SAMPLE OF THE CELLS
# The search runs on a sample, the cells lying farthest out in eight directions within each square of
# sample_bin, because a line's farthest cell in a square is nearly always among them.
set sample_bin 4.0                   ;# um
set directions {1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1}
set index 0
foreach {x y} $cell_points {
    set square "[expr {int(floor($x / $sample_bin))}] [expr {int(floor($y / $sample_bin))}]"
    set direction 0
    foreach {dx dy} $directions {
        set value [expr {$dx * $x + $dy * $y}]
        if {![info exists extreme($square,$direction)] || $value > [lindex $extreme($square,$direction) 0]} {
            set extreme($square,$direction) [list $value $index]
        }
        incr direction
    }
    incr index
}
set picked [lsort -integer -unique [lmap key [lsort [array names extreme]] {lindex $extreme($key) 1}]]
array unset extreme
set points {}
foreach index $picked {
    lappend points {*}[lrange $cell_points [expr {2 * $index}] [expr {2 * $index + 1}]]
}
puts "spares: search sample of [llength $picked] cells"

# GROUP CENTRES
# The centres start from a farthest-point pass over the sample. Each round gives every cell to its nearest
# line and moves each centre to the minimax place of its cells, from their convex hull. A place is judged by
# its radius above the aim, then by keep-out, then by radius, so that clear places win wherever they reach.
proc convex_hull {points} {
    set points [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
    if {[llength $points] < 3} {
        return $points
    }
    set hull {}
    foreach chain_points [list $points [lreverse $points]] {
        set chain {}
        set size 0
        foreach point $chain_points {
            lassign $point x y
            while {$size >= 2} {
                lassign [lindex $chain $size-2] first_x first_y
                lassign [lindex $chain $size-1] last_x last_y
                if {($last_x - $first_x) * ($y - $first_y) - ($last_y - $first_y) * ($x - $first_x) > 0} break
                incr size -1
            }
            if {$size < [llength $chain]} {
                lset chain $size $point
            } else {
                lappend chain $point
            }
            incr size
        }
        lappend hull {*}[lrange $chain 0 $size-2]
    }
    return $hull
}

proc group_radius {points centre_x centre_y vertical} {
    lassign [half_extents $vertical] half_x half_y
    set radius 0.0
    foreach point $points {
        lassign $point x y
        set dx [expr {($x > $centre_x ? $x - $centre_x : $centre_x - $x) - $half_x}]
        set dy [expr {($y > $centre_y ? $y - $centre_y : $centre_y - $y) - $half_y}]
        set squared [expr {($dx > 0.0 ? $dx * $dx : 0.0) + ($dy > 0.0 ? $dy * $dy : 0.0)}]
        if {$squared > $radius} {
            set radius $squared
        }
    }
    return [expr {sqrt($radius)}]
}

proc minimax_centre {points vertical} {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
    set radius [group_radius $points $x $y $vertical]
    set step 1.0
    while {$step > 0.02} {
        set moved 0
        foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
            set next_x [expr {$x + $dx * $step}]
            set next_y [expr {$y + $dy * $step}]
            set next [group_radius $points $next_x $next_y $vertical]
            if {$next < $radius - 1e-9} {
                lassign [list $next_x $next_y $next] x y radius
                set moved 1
                break
            }
        }
        if {!$moved} {
            set step [expr {$step / 2.0}]
        }
    }
    return [list [expr {round($x * 100) / 100.0}] [expr {round($y * 100) / 100.0}]]
}

proc score_below {a b} {
    foreach value $a other $b {
        if {$value < $other - 1e-9} {
            return 1
        }
        if {$value > $other + 1e-9} {
            return 0
        }
    }
    return 0
}

# A group stands at the minimax centre of its hull where that is clear. From a keep-out it moves to a clear
# place of the centre grid within 8 um only if that still reaches its cells within the aim. Where it cannot
# stand at all, the grid is searched outwards, horizontal where the group fits so and upright where not.
proc group_place {outline} {
    global centre_grid centre_reach
    lassign [minimax_centre $outline 0] centre_x centre_y
    set class [place_class $centre_x $centre_y 0]
    set best {}
    if {$class >= 0} {
        set radius [group_radius $outline $centre_x $centre_y 0]
        set best [list [list [expr {max($radius, $centre_reach)}] $class $radius] $centre_x $centre_y 0]
    }
    foreach reach {8.0 20.0 60.0} {
        if {$class == 0} break
        set steps [expr {int($reach / $centre_grid)}]
        set grid_x [expr {round($centre_x / $centre_grid)}]
        set grid_y [expr {round($centre_y / $centre_grid)}]
        for {set i -$steps} {$i <= $steps} {incr i} {
            for {set j -$steps} {$j <= $steps} {incr j} {
                if {$i * $i + $j * $j > $steps * $steps} continue
                set x [expr {($grid_x + $i) * $centre_grid}]
                set y [expr {($grid_y + $j) * $centre_grid}]
                set vertical 0
                set place [place_class $x $y 0]
                if {$place < 0} {
                    set vertical 1
                    set place [place_class $x $y 1]
                }
                if {$place < 0 || $class > 0 && $place > 0} continue
                set radius [group_radius $outline $x $y $vertical]
                set score [list [expr {max($radius, $centre_reach)}] $place $radius]
                if {$best eq {} || [score_below $score [lindex $best 0]]} {
                    set best [list $score $x $y $vertical]
                }
            }
        }
        if {$best ne {}} break
    }
    if {$best eq {}} {
        error [format "spares: no place for a group within 60 um of %.2f %.2f um" $centre_x $centre_y]
    }
    return [lrange $best 1 3]
}

proc solution_score {centres nearest} {
    set radius [tcl::mathfunc::max {*}$nearest]
    set kept_out 0
    foreach centre $centres {
        incr kept_out [place_class {*}$centre]
    }
    return [list [expr {max($radius, $::centre_reach)}] $kept_out $radius]
}

# Places are kept by the sample indices of a group's cells, since most groups keep the same cells from one
# round to the next.
proc member_place {indices} {
    global member_places points
    if {![info exists member_places($indices)]} {
        set hull [convex_hull [lmap index $indices {lrange $points [expr {2 * $index}] [expr {2 * $index + 1}]}]]
        set member_places($indices) [group_place $hull]
    }
    return $member_places($indices)
}

proc refine_centres {centres rounds} {
    set best {}
    for {set round 0} {1} {incr round} {
        lassign [nearest_lines $::sample [centre_lines $centres]] owners nearest
        set score [solution_score $centres $nearest]
        if {$best eq {} || [score_below $score [lindex $best 0]]} {
            set best [list $score $centres]
        }
        if {$round == $rounds} break
        set members [lrepeat [llength $centres] {}]
        set index 0
        foreach owner $owners {
            lset members $owner end+1 $index
            incr index
        }
        set moved {}
        foreach centre $centres indices $members {
            if {[llength $indices] == 0} {
                lappend moved $centre
            } else {
                lappend moved [member_place $indices]
            }
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    return $best
}

proc farthest_point {nearest} {
    set worst 0
    set index 0
    foreach distance $nearest {
        if {$distance > [lindex $nearest $worst]} {
            set worst $index
        }
        incr index
    }
    return $worst
}

proc point_place {index} {
    return [group_place [list [lrange $::points [expr {2 * $index}] [expr {2 * $index + 1}]]]]
}

# Exchanges
# The groups whose cells lose least when they go are moved in turn to the farthest cell, and the rounds run
# again. A move is kept only when the score improves.
set exchange_tries 8                 ;# groups tried for each exchange
set trial_rounds 5                   ;# minimax rounds after a move
proc exchange_centres {centres score} {
    for {set exchange 0} {$exchange < 60} {incr exchange} {
        lassign [nearest_lines $::sample [centre_lines $centres]] owners nearest second
        set worst [farthest_point $nearest]
        set losses [lrepeat [llength $centres] 0.0]
        foreach owner $owners distance $second {
            lset losses $owner [expr {max([lindex $losses $owner], $distance)}]
        }
        set improved 0
        foreach index [lrange [lsort -real -indices $losses] 0 $::exchange_tries-1] {
            set trial [lreplace $centres $index $index [point_place $worst]]
            lassign [refine_centres $trial $::trial_rounds] trial_score trial
            if {[score_below $trial_score $score]} {
                lassign [list $trial_score $trial] score centres
                set improved 1
                break
            }
        }
        if {!$improved} break
    }
    return [list $score $centres]
}

# Search from one start
# The farthest-point pass begins at the given place. Cells of the whole set that end within added_band of
# the sample's radius or beyond join the sample, and the rounds and exchanges go on from there until the
# sample's farthest cell is the farthest of all. A pass can move the groups far, so the best pass over all
# cells is kept.
set added_band 0.5                   ;# um
set passes 6
set sample [point_squares $points]
set cell_squares [point_squares $cell_points]
set start_time [clock seconds]

proc search_centres {start_x start_y} {
    global points sample cell_points cell_squares group_count added_band passes start_time
    set centres [list [group_place [list [list $start_x $start_y]]]]
    while {[llength $centres] < $group_count} {
        lassign [nearest_lines $sample [centre_lines $centres]] owners nearest
        lappend centres [point_place [farthest_point $nearest]]
    }
    lassign [refine_centres $centres 40] score centres
    lassign [exchange_centres $centres $score] score centres
    set best {}
    for {set pass 1} {1} {incr pass} {
        lassign [nearest_lines $cell_squares [centre_lines $centres]] owners nearest
        set overall [solution_score $centres $nearest]
        puts [format "spares: pass %d on %d cells, farthest %.2f um from a group's line, %.2f um over all cells, %d s" \
            $pass [expr {[llength $points] / 2}] [lindex $score 2] [lindex $overall 2] \
            [expr {[clock seconds] - $start_time}]]
        if {$best eq {} || [score_below $overall [lindex $best 0]]} {
            set best [list $overall $centres]
        }
        if {[lindex $overall 2] <= [lindex $score 2] + 1e-6 || $pass == $passes} break
        set index 0
        foreach distance $nearest {
            if {$distance > [lindex $score 2] - $added_band} {
                lappend points {*}[lrange $cell_points [expr {2 * $index}] [expr {2 * $index + 1}]]
            }
            incr index
        }
        set sample [point_squares $points]
        lassign [refine_centres $centres 40] score centres
        lassign [exchange_centres $centres $score] score centres
    }
    return $best
}

# Starts
# The search runs from the sample's mean and again from its cell farthest from the mean, and keeps the
# better. Single runs from different starts ended between 12.9 and 13.5 um on release 1.1's placement.
set mean_x 0.0
set mean_y 0.0
foreach {x y} $points {
    set mean_x [expr {$mean_x + $x}]
    set mean_y [expr {$mean_y + $y}]
}
set mean_x [expr {$mean_x / ([llength $points] / 2)}]
set mean_y [expr {$mean_y / ([llength $points] / 2)}]
set far_x $mean_x
set far_y $mean_y
foreach {x y} $points {
    if {hypot($x - $mean_x, $y - $mean_y) > hypot($far_x - $mean_x, $far_y - $mean_y)} {
        lassign [list $x $y] far_x far_y
    }
}
set best {}
foreach {start_x start_y} [list $mean_x $mean_y $far_x $far_y] {
    puts [format "spares: search from %.2f %.2f um" $start_x $start_y]
    set result [search_centres $start_x $start_y]
    if {$best eq {} || [score_below [lindex $result 0] [lindex $best 0]]} {
        set best $result
    }
}
lassign $best score centres
puts [format "spares: search done, farthest cell %.2f um from a group's line, %d groups in keep-outs, %d s" \
    [lindex $score 2] [lindex $score 1] [expr {[clock seconds] - $start_time}]]

# South to north, then west to east
set centres [lsort -real -index 1 [lsort -real -index 0 $centres]]

# SPARE CELLS
# Every input is tied low through the group's own TIELO. Outputs stay open.
proc spare_name {group function} {
    return [format "spare_%02d_%s" $group $function]
}

set vss [$block findNet VSS]
set vdd [$block findNet VDD]
set tie_nets {}
set groups {}
for {set group 0} {$group < $group_count} {incr group} {
    set tie_net [odb::dbNet_create $block [spare_name $group tie_lo]]
    set group_cells {}
    foreach {function cell} $group_mix {
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
        if {$master eq "NULL"} {
            error "spares: no master ${cell}_ASAP7_75t_L"
        }
        set inst [odb::dbInst_create $block $master [spare_name $group $function]]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            switch [$mterm getSigType] {
                POWER { $iterm connect $vdd }
                GROUND { $iterm connect $vss }
                default {
                    if {[$mterm getIoType] eq "INPUT" || $function eq "tie"} {
                        $iterm connect $tie_net
                    }
                }
            }
        }
        lappend group_cells $function $inst
    }
    lappend tie_nets $tie_net
    lappend groups $group_cells
}

# PLACES OF THE SPARES
# Each gate takes the free stretch nearest its own point on the group's line, within the group's rows, and
# the tie and the flops the one nearest the centre. Where no stretch is free the spare goes over movable cells,
# which legalization then moves aside. Spares and fixed cells are never overlapped.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set occupied {}
foreach inst [$block getInsts] {
    if {[is_spare $inst] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set hard [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set first_row [expr {([$box yMin] - $row_bottom) / $row_height}]
    set last_row [expr {([$box yMax] - $row_bottom - 1) / $row_height}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
        dict lappend occupied $row [list [$box xMin] [$box xMax] $hard]
    }
}

proc free_stretches {row left right with_movable} {
    global row_spans occupied
    set stretches {}
    if {![dict exists $row_spans $row]} {
        return {}
    }
    set blocks {}
    if {[dict exists $occupied $row]} {
        foreach block [dict get $occupied $row] {
            lassign $block block_left block_right hard
            if {($hard || $with_movable) && $block_right > $left && $block_left < $right} {
                lappend blocks [list $block_left $block_right]
            }
        }
    }
    set blocks [lsort -integer -index 0 $blocks]
    foreach span [dict get $row_spans $row] {
        lassign $span span_left span_right
        set cursor [expr {max($left, $span_left)}]
        set end [expr {min($right, $span_right)}]
        foreach block $blocks {
            lassign $block block_left block_right
            if {$block_right <= $cursor || $block_left >= $end} continue
            if {$block_left > $cursor} {
                lappend stretches [list $cursor $block_left $span_left]
            }
            set cursor [expr {max($cursor, $block_right)}]
        }
        if {$cursor < $end} {
            lappend stretches [list $cursor $end $span_left]
        }
    }
    return $stretches
}

proc place_spare {inst target_x target_y centre} {
    global dbu row_bottom row_height site occupied row_orients
    lassign [footprint {*}$centre] left bottom right top first last
    set width [[$inst getMaster] getWidth]
    set target_x [expr {$target_x * $dbu}]
    set target_y [expr {$target_y * $dbu}]
    foreach with_movable {1 0} {
        set best {}
        for {set index $first} {$index <= $last} {incr index} {
            set row_y [expr {$row_bottom + $index * $row_height}]
            foreach stretch [free_stretches $index $left $right $with_movable] {
                lassign $stretch stretch_left stretch_right origin
                set low [expr {$origin + (($stretch_left - $origin + $site - 1) / $site) * $site}]
                set high [expr {$origin + (($stretch_right - $width - $origin) / $site) * $site}]
                if {$high < $low} continue
                set x [expr {$origin + round(($target_x - $width / 2.0 - $origin) / $site) * $site}]
                set x [expr {min(max($x, $low), $high)}]
                set cost [expr {hypot($x + $width / 2.0 - $target_x, $row_y + $row_height / 2.0 - $target_y)}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $x $index]
                }
            }
        }
        if {$best ne {}} break
    }
    if {$best eq {}} {
        error "spares: no place for [$inst getName]"
    }
    lassign $best cost x index
    $inst setOrient [dict get $row_orients $index]
    $inst setLocation $x [expr {$row_bottom + $index * $row_height}]
    $inst setPlacementStatus FIRM
    dict lappend occupied $index [list $x [expr {$x + $width}] 1]
}

set line_functions {}
foreach {function cell} $group_mix {
    if {$function ne "tie" && ![string match flop* $function]} {
        lappend line_functions $function
    }
}
set gate_spread 0.0
set flop_spread 0.0
foreach centre $centres group_cells $groups {
    lassign $centre centre_x centre_y vertical
    lassign [half_extents $vertical] half_x half_y
    set step 0
    foreach function $line_functions {
        set fraction [expr {2.0 * $step / ([llength $line_functions] - 1) - 1.0}]
        place_spare [dict get $group_cells $function] [expr {$centre_x + $fraction * $half_x}] \
            [expr {$centre_y + $fraction * $half_y}] $centre
        incr step
    }
    foreach function {tie flop0 flop1} {
        place_spare [dict get $group_cells $function] $centre_x $centre_y $centre
    }
    foreach {function inst} $group_cells {
        lassign [centre_of $inst] x y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {[string match flop* $function]} {
            set flop_spread [expr {max($flop_spread, $distance)}]
        } elseif {$function ne "tie"} {
            set gate_spread [expr {max($gate_spread, $distance)}]
        }
    }
}

# Group report
lassign [nearest_lines $cell_squares [centre_lines $centres]] owners nearest
set members [lrepeat $group_count 0]
set radii [lrepeat $group_count 0.0]
foreach owner $owners distance $nearest {
    lset members $owner [expr {[lindex $members $owner] + 1}]
    lset radii $owner [expr {max([lindex $radii $owner], $distance)}]
}
set in_channel 0
set in_blockage 0
set upright 0
for {set group 0} {$group < $group_count} {incr group} {
    lassign [lindex $centres $group] x y vertical
    lassign [footprint $x $y $vertical] left bottom right top
    incr upright $vertical
    if {[place_class $x $y $vertical] == 0} {
        set where clear
    } elseif {[overlaps $channel $left $bottom $right $top]} {
        set where "in the pass-through channel"
        incr in_channel
    } else {
        set where "in a soft blockage"
        incr in_blockage
    }
    set count [lindex $members $group]
    puts [format "spares: group %02d at %.2f %.2f um, %s, nearest to %d %s, all within %.2f um of its line, %s" \
        $group $x $y [expr {$vertical ? "upright" : "horizontal"}] $count [expr {$count == 1 ? "cell" : "cells"}] \
        [lindex $radii $group] $where]
}
puts "spares: $in_channel groups in the pass-through channel, $in_blockage in soft blockages, $upright upright"
puts [format "spares: gates within %.2f um of their group's centre, flops within %.2f um" $gate_spread $flop_spread]

# LEGALIZATION
# The spares stay FIRM, so that this and every later legalization moves the real cells round them.
# Legalization also puts every cell back in its row's orientation, so the placement stage's mirroring is
# run again (without it the wire length rose by 1%).
set before {}
foreach inst [$block getInsts] {
    if {[is_spare $inst] || [$inst getPlacementStatus] in {NONE UNPLACED FIRM LOCKED COVER}} continue
    lappend before $inst [$inst getLocation]
}
detailed_placement
optimize_mirroring
check_placement -verbose

set moved 0
set total 0.0
set largest {0.0 none}
foreach {inst location} $before {
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {hypot($new_x - $x, $new_y - $y) / $dbu}]
    if {$distance > 0} {
        incr moved
        set total [expr {$total + $distance}]
    }
    if {$distance > [lindex $largest 0]} {
        set largest [list $distance [$inst getName]]
    }
}
puts [format "spares: legalization moved %d of %d real cells, largest %.3f um (%s), mean %.4f um over all, %.3f um over those moved" \
    $moved [expr {[llength $before] / 2}] {*}$largest [expr {$total / ([llength $before] / 2)}] \
    [expr {$moved > 0 ? $total / $moved : 0.0}]]

# DONT TOUCH
# Set last, because OpenROAD will not connect a pin of a dont_touch cell.
set spare_area 0.0
foreach group_cells $groups {
    foreach {function inst} $group_cells {
        $inst setDoNotTouch 1
        set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
puts [format "spares: %d cells in %d groups, %.2f um2" [expr {$group_count * [llength $group_mix] / 2}] \
    $group_count $spare_area]

# DISTANCES AFTER LEGALIZATION
# The tie cells are not counted among the gates, since an ECO cannot use them.
set gates {}
set flops {}
foreach group_cells $groups {
    foreach {function inst} $group_cells {
        if {[string match flop* $function]} {
            lappend flops [list {*}[centre_of $inst] 0.0 0.0]
        } elseif {$function ne "tie"} {
            lappend gates [list {*}[centre_of $inst] 0.0 0.0]
        }
    }
}

set cells [covered_cells]
set cell_points {}
foreach inst $cells {
    lappend cell_points {*}[centre_of $inst]
}
set cell_squares [point_squares $cell_points]
foreach kind {gate flop} places [list $gates $flops] {
    lassign [nearest_lines $cell_squares $places] owners nearest
    set worst [farthest_point $nearest]
    set worst_$kind [list [lindex $nearest $worst] [[lindex $cells $worst] getName]]
}
puts [format "spares: %d logic cells, farthest %.2f um from a spare gate (%s), %.2f um from a spare flop (%s)" \
    [llength $cells] {*}$worst_gate {*}$worst_flop]
if {[lindex $worst_gate 0] > $gate_reach || [lindex $worst_flop 0] > $flop_reach} {
    error "spares: a logic cell is beyond $gate_reach um of a spare gate or $flop_reach um of a spare flop"
}

report_design_area
save_stage place
