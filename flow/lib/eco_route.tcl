# ECO FILES
# Each ECO keeps its state in files named after it in the build folder, because its router rounds and
# checks run in sessions of their own.
proc eco_file {name} {
    return $::build_dir/${::eco_name}_$name
}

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

# NET NAMES
# A net that shares an instance's name is renamed, because the SPEF reader takes the pair for one object
# and leaves the net without parasitics.
proc rename_instance_nets {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename [$net getName]_net
        }
    }
}

# PARASITICS FROM THE ROUTES
# Extraction rewrites the wires it reads and drops the router's patches, which left over a million
# markers for the detailed router. A copy of each routed wire is put back once the SPEF is written.
# The SPEF is read back once for each corner. Repair takes no parasitics from an extraction in the same
# session, and a single read_spef leaves hold at FF short of sign-off's.
proc extract_routes {spef} {
    set block [ord::get_db_block]
    set routed {}
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set copy [odb::dbWire_create $block]
            $copy append [$net getWire]
            lappend routed $net $copy
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach {net copy} $routed {
        $copy attach $net
    }
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}

# CONSTRAINTS ON THE EXTRACTION
# The port budgets count from the register whose clock arrives nearest the mean, which the constraints
# pick when they are read, so they are read after the SPEF, as sign-off reads them. Read before it, in
# closure-fanout, they took another register, and scan_in[4] missed hold at FF by 0.9 ps in sign-off
# where this stage had read it met. After a second extraction the port delays are taken off and the
# constraints read again.
proc read_constraints {} {
    if {[llength [all_clocks]] > 0} {
        unset_input_delay [all_inputs]
        unset_output_delay [all_outputs]
    }
    setup_timing
    set_propagated_clock [all_clocks]
}

# DRIVE MISSES
# Signal nets with a pin over its slew or capacitance limit, from a report of the violators.
proc drive_miss_nets {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
        set pattern [string map {[ \\[ ] \\]} $pin_name]
        set pin [get_pins -quiet $pattern]
        if {$pin eq ""} {
            set pin [get_ports -quiet $pattern]
        }
        if {$pin eq ""} {
            error "eco: $pin_name of $report is neither a pin nor a port"
        }
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        lappend nets [get_full_name $net]
    }
    close $file
    return [lsort -unique $nets]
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
    foreach entry [read_list [eco_file guides.txt]] {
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
    detailed_route -output_drc [report_file ${::eco_name}_drc_$round.rpt] -droute_end_iter $end_iteration -or_seed 1 \
        -verbose 1

    foreach {net wire} $held {
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
    foreach {net rule} $rules {
        $net setNonDefaultRule $rule
    }
    set file [open [report_file ${::eco_name}_drc_$round.rpt]]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $markers
}

# The first round of the nets of the change, given by name.
proc first_route {touched} {
    write_list [eco_file touched.txt] [dict keys $touched]
    set markers [route_round 1 [dict values $touched]]
    if {$markers > 0} {
        save_stage ${::eco_name}_failed
        error "eco: the first route left $markers router markers"
    }
    global_connect
    save_stage ${::eco_name}_1
}

# START STATE
# Each cell's place and master and each wire's length and entry count, to count afterwards what moved or
# was routed again.
proc write_start_state {} {
    set block [ord::get_db_block]
    set file [open [eco_file start.txt] w]
    foreach inst [$block getInsts] {
        puts $file [list cell [$inst getName] [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            puts $file [list wire [$net getName] {*}[wire_signature [$net getWire]]]
        }
    }
    close $file
}

# Cells moved, resized or removed, and wires changed, outside the cells and nets of the change. Every net
# of the change must have a wire.
proc changes_since_start {changed_cells touched} {
    set block [ord::get_db_block]
    foreach name $touched {
        if {[[$block findNet $name] getWire] eq "NULL"} {
            error "eco: $name has no wire after the detailed route"
        }
    }
    set moved 0
    set removed 0
    set changed_nets 0
    foreach entry [read_list [eco_file start.txt]] {
        lassign $entry kind name
        if {$kind eq "cell"} {
            if {$name in $changed_cells} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                incr removed
            } elseif {[list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] ne [lrange $entry 2 end]} {
                incr moved
            }
        } elseif {$name ni $touched} {
            set wire [[$block findNet $name] getWire]
            if {$wire eq "NULL" || [wire_signature $wire] ne [lrange $entry 2 end]} {
                incr changed_nets
            }
        }
    }
    return [list $moved $removed $changed_nets]
}

# REGION OF THE CHANGE
# The reach of the given nets' cells and a margin, in database units, for the router's checker.
proc region_box {nets margin} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                 [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

# PLACEMENT ON FILL
# A cell of the change takes the place of the fill or decap cells nearest the middle of the cells it
# connects to, in one row and side by side, so no other cell moves. A span is taken only where no wire
# lies on M1 over the cell or on M2 over its pins, so that no other net has to be routed again. Fill goes
# into what is left of the span.
proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc cell_target {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            set box [$other_inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        error "eco: [$inst getName] has no placed neighbour"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc fill_spans {fill_by_row target width} {
    lassign $target target_x target_y
    set spans {}
    dict for {row_y insts} $fill_by_row {
        set dy [expr {abs($row_y - $target_y)}]
        if {$dy > 10000} continue
        set sorted [lsort -integer -index 0 [lmap inst $insts {list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst}]]
        for {set first 0} {$first < [llength $sorted]} {incr first} {
            set span_x [lindex $sorted $first 0]
            set end [lindex $sorted $first 1]
            set span [list [lindex $sorted $first 2]]
            set next [expr {$first + 1}]
            while {$end - $span_x < $width && $next < [llength $sorted] && [lindex $sorted $next 0] == $end} {
                set end [lindex $sorted $next 1]
                lappend span [lindex $sorted $next 2]
                incr next
            }
            if {$end - $span_x < $width} continue
            lappend spans [list [expr {abs($span_x + $width / 2 - $target_x) + $dy}] $span_x $row_y $span]
        }
    }
    return [lsort -integer -index 0 $spans]
}

proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return $row
        }
    }
    error "eco: no row at $y"
}

proc cell_areas {inst} {
    set box [$inst getBBox]
    set areas [list [list 1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend areas [list 2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $areas
}

proc place_target {inst targets} {
    if {[dict exists $targets [$inst getName]]} {
        return [dict get $targets [$inst getName]]
    }
    return [cell_target $inst]
}

# Places the cells in turn and returns the number of fill cells removed. A cell may be given its own
# target in targets, by name.
proc place_on_fill {insts {targets {}}} {
    set block [ord::get_db_block]
    set fill_by_row {}
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            dict lappend fill_by_row [[$inst getBBox] yMin] $inst
        }
    }
    set region {}
    foreach inst $insts {
        lassign [place_target $inst $targets] x y
        lappend region [list 2 [expr {$x - 15000}] [expr {$y - 15000}] [expr {$x + 15000}] [expr {$y + 15000}]]
    }
    set decoder [odb::dbWireDecoder]
    set near_shapes {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} continue
        foreach shape [wire_shapes $wire $decoder] {
            if {[over_changed [list $shape] $region]} {
                lappend near_shapes $shape
            }
        }
    }
    set removed_fill 0
    foreach inst $insts {
        set width [[$inst getMaster] getWidth]
        set chosen {}
        foreach candidate [fill_spans $fill_by_row [place_target $inst $targets] $width] {
            lassign $candidate distance x y span
            $inst setOrient [[row_at $y] getOrient]
            $inst setLocation $x $y
            if {$chosen eq {}} {
                set chosen $candidate
            }
            set clear 1
            foreach shape $near_shapes {
                if {[over_changed [list $shape] [cell_areas $inst]]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq {} || !$clear} {
            error "eco: no fill span of width $width clear of wires near [$inst getName]"
        }
        lassign $chosen distance x y span
        foreach fill $span {
            dict set fill_by_row $y [lsearch -all -inline -not -exact [dict get $fill_by_row $y] $fill]
            odb::dbInst_destroy $fill
            incr removed_fill
        }
        $inst setOrient [[row_at $y] getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts "eco: [$inst getName] [[$inst getMaster] getName] at [microns $x] [microns $y], [llength $span] fill cells removed, [microns $distance] um from its target, clear $clear"
    }
    return $removed_fill
}

# NETS OF THE CHANGE
# The signal nets on the given cells lose their wires. Returns them by name.
proc unroute_cell_nets {insts} {
    set touched {}
    foreach inst $insts {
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
    return $touched
}

# GUIDES
# The incremental global route's guides of the nets of the change are kept in a file, because a held net
# loses its guides and a later round may route it again.
proc save_guides {nets} {
    set guides {}
    foreach net $nets {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via [$guide getViaLayer]
            lappend guides [list [$net getName] [[$guide getLayer] getName] [expr {$via eq "NULL" ? "NULL" : [$via getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
    }
    write_list [eco_file guides.txt] $guides
}

# NEW MARKERS
# The router misses the corner spacing between a new wire and a held one, which its checker finds once
# every net is regular again. A marker that names a rerouted net and was not there at the start sends
# the nets of the change back to the router. The held net of the marker gets the marker's box as an
# extra special box, which the router keeps its spacing from, so the new wire moves away from the
# corner. The boxes of earlier rounds stay, because without them the first markers came back. Returns
# whether a marker is new, and the boxes for the next round.
proc next_round_boxes {round touched} {
    set baseline [read_list [eco_file check_start.txt]]
    set again 0
    set extra {}
    if {$round > 1} {
        set extra [read_list [eco_file boxes_$round.txt]]
    }
    foreach marker [read_list [eco_file check_$round.txt]] {
        if {$marker in $baseline} continue
        lassign $marker type layer names x1 y1 x2 y2
        set ours 0
        foreach name $names {
            if {$name in $touched} {
                set ours 1
            }
        }
        if {!$ours} {
            error "eco: a new marker names no rerouted net: $marker"
        }
        puts "eco: round $round left $type on $layer between $names at $x1 $y1 um"
        set again 1
        foreach name $names {
            if {$name ni $touched} {
                set box [list [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] [expr {round($x2 * 1000)}] \
                    [expr {round($y2 * 1000)}]]
                lassign $box left bottom right top
                if {$right == $left} {
                    set box [list [expr {$left - 1}] $bottom [expr {$right + 1}] $top]
                }
                lassign $box left bottom right top
                if {$top == $bottom} {
                    set box [list $left [expr {$bottom - 1}] $right [expr {$top + 1}]]
                }
                lappend extra [list $name $layer {*}$box]
            }
        }
    }
    return [list $again $extra]
}
