source flow/ess_slice/setup.tcl

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin_name} {
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $inst_name/$pin_name is not connected"
    }
    return [$iterm getNet]
}

proc wire_signature {wire} {
    return [list [$wire length] [$wire count]]
}

# ROUTER CHECK
# The router's own checker, over the region of the change. It must run in a session of its own, because
# the router keeps the design that it read first, and a route in the same session would see every net
# as regular.
proc region_markers {box file_name} {
    drt::check_drc -box $box -output_file $file_name
    set markers {}
    set file [open $file_name]
    set text [read $file]
    close $file
    foreach {all type nets x1 y1 x2 y2 layer} [regexp -all -inline -line \
            {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
        set names [lsort [lmap source [regexp -all -inline {\S+} $nets] {regsub {^net:} $source {}}]]
        lappend markers [list $type $layer $names $x1 $y1 $x2 $y2]
    }
    return $markers
}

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

# True when a shape overlaps one of the areas, each given as {level left bottom right top}, on a layer
# whose routing level is at most the area's. A via counts at its bottom layer.
proc over_changed {shapes areas} {
    foreach shape $shapes {
        if {[llength $shape] == 5} {
            lassign $shape layer left bottom right top
            set level [$layer getRoutingLevel]
        } else {
            lassign $shape via x y
            set level [[$via getBottomLayer] getRoutingLevel]
            lassign [list $x $y $x $y] left bottom right top
        }
        foreach area $areas {
            lassign $area area_level area_left area_bottom area_right area_top
            if {$level <= $area_level && $left < $area_right && $right > $area_left && $bottom < $area_top
                && $top > $area_bottom} {
                return 1
            }
        }
    }
    return 0
}

# HOLD THE OTHER WIRES
# The detailed router rips up and reroutes every regular net with guides in its first passes, which
# costs a whole route. Every net that keeps its wire is made special for it, with its shapes as special
# boxes, and gets its own wire back afterwards. A held clock net keeps its non-default spacing in the
# router's checks but not in its costs, which left a marker that no iteration removed, so the rule is
# taken off while the router runs. The old access points name the pins of held nets, which stops the
# router's write-back.
proc route_round {round routed {extra {}}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set decoder [odb::dbWireDecoder]
    set guides {}
    foreach entry [read_list $::build_dir/eco_status_guides.txt] {
        dict lappend guides [lindex $entry 0] [lrange $entry 1 end]
    }
    set count 0
    foreach net $routed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[llength [$net getGuides]] == 0} {
            foreach guide [dict get $guides [$net getName]] {
                lassign $guide layer via_layer x1 y1 x2 y2 congested
                set rect [odb::Rect eco_guide[incr count] $x1 $y1 $x2 $y2]
                set via [expr {$via_layer eq "NULL" ? "NULL" : [$tech findLayer $via_layer]}]
                odb::dbGuide_create $net [$tech findLayer $layer] $via $rect $congested
            }
        }
    }
    set held {}
    set rules {}
    set extra_boxes {}
    foreach box $extra {
        dict lappend extra_boxes [lindex $box 0] [lrange $box 1 end]
    }
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} continue
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes $wire $decoder] {
            odb::dbSBox_create $swire {*}$shape NONE
        }
        if {[dict exists $extra_boxes [$net getName]]} {
            foreach box [dict get $extra_boxes [$net getName]] {
                lassign $box layer x1 y1 x2 y2
                odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
            }
        }
        $wire detach
        $net setSpecial
        $net clearGuides
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend rules $net $rule
            $net setNonDefaultRule NULL
        }
        lappend held $net $wire
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
    puts "eco: round $round routes [llength $routed] nets, holds [expr {[llength $held] / 2}] ([expr {[llength $rules] / 2}] without their non-default rule), [llength $extra] marker boxes"

    set end_iteration [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 64}]
    detailed_route -output_drc [report_file eco_status_drc_$round.rpt] -droute_end_iter $end_iteration -or_seed 1 \
        -verbose 1

    foreach {net wire} $held {
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
    foreach {net rule} $rules {
        $net setNonDefaultRule $rule
    }
    set file [open [report_file eco_status_drc_$round.rpt]]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $markers
}

# STATE FILES
proc write_list {file_name items} {
    set file [open $file_name w]
    puts $file [join $items \n]
    close $file
}

proc read_list {file_name} {
    set file [open $file_name]
    set items [split [string trim [read $file]] \n]
    close $file
    return $items
}

proc open_database {file_name} {
    read_libraries
    read_db $file_name
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
