source flow/ess_slice/setup.tcl

# The start is the released final database. Every name below is found by query and checked, so the
# script stops on any other database.
set start_db $::env(ECO_START)
read_libraries
read_db $start_db
set clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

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

# START STATE
# Each cell's place and each wire's length and entry count are kept, to count afterwards what moved or
# was routed again.
proc wire_signature {wire} {
    return [list [$wire length] [$wire count]]
}

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set start_wires {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set start_wires [$net getName] [wire_signature [$net getWire]]
    }
}

# NETS OF THE PATCH
# Every register has only QN. A transfer bit's D input is an AO21 whose A1 is the read-back select,
# which also drives the NOR2 of the bit's other branch.
set request_code_n {}
foreach bit {0 1 2} {
    lappend request_code_n [pin_net "u_control.request_code\\\[$bit\\\]_reg" QN]
}
set group_active_n [pin_net u_column_fetch.group_active_reg QN]
set window_active_n [pin_net u_column_fetch.window_active_reg QN]
set group_lanes_n [list [pin_net "u_column_fetch.group_lanes\\\[0\\\]_reg" QN] \
                        [pin_net "u_column_fetch.group_lanes\\\[1\\\]_reg" QN]]
set transfer_flops [list "lattice_write_data\\\[4\\\]_reg" "lattice_write_data\\\[5\\\]_reg"]

set read_back {}
foreach flop $transfer_flops {
    set driver [[[pin_net $flop D] getFirstOutput] getInst]
    if {![string match AO21x* [[$driver getMaster] getName]]} {
        error "eco: $flop/D is driven by [[$driver getMaster] getName], not an AO21"
    }
    set select [[$driver findITerm A1] getNet]
    set other [[[[$driver findITerm B] getNet] getFirstOutput] getInst]
    if {![string match NOR2x* [[$other getMaster] getName]]
        || ([[$other findITerm A] getNet] ne $select && [[$other findITerm B] getNet] ne $select)} {
        error "eco: the select of $flop/D does not reach its other branch"
    }
    lappend read_back $select
}
puts "eco: read-back select nets [lmap net $read_back {$net getName}]"

# NEW CELLS
# STATUS[4 + l] = request is STATUS, no read-back in this cycle, engine running, lane l of the group.
# The OR2 goes in front of each transfer flop, whose old D net keeps its own cone.
proc add_cell {master_name name connections} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    return $inst
}

proc add_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

set code_net [add_net eco_status_code]
set running_net [add_net eco_status_running]
set select_n_net [add_net eco_status_select_n]
set new_cells {}
lappend new_cells [add_cell NOR3x1_ASAP7_75t_L eco_status_code \
    [dict create A [lindex $request_code_n 1] B [lindex $request_code_n 0] C [lindex $read_back 0] Y $code_net]]
lappend new_cells [add_cell NAND2x1_ASAP7_75t_L eco_status_running \
    [dict create A $group_active_n B $window_active_n Y $running_net]]
lappend new_cells [add_cell NAND3x1_ASAP7_75t_L eco_status_select \
    [dict create A $code_net B [lindex $request_code_n 2] C $running_net Y $select_n_net]]
foreach lane {0 1} flop $transfer_flops {
    set lane_net [add_net eco_status_lane$lane]
    set data_net [add_net eco_status_data$lane]
    set old_data [pin_net $flop D]
    lappend new_cells [add_cell NOR2x1_ASAP7_75t_L eco_status_lane$lane \
        [dict create A [lindex $group_lanes_n $lane] B $select_n_net Y $lane_net]]
    lappend new_cells [add_cell OR2x2_ASAP7_75t_L eco_status_data$lane \
        [dict create A $old_data B $lane_net Y $data_net]]
    set d_pin [[find_inst $flop] findITerm D]
    $d_pin disconnect
    $d_pin connect $data_net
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

# PLACEMENT
# Each new cell takes the place of the fill or decap cells nearest the middle of the cells it connects
# to, in one row and side by side, so no other cell moves. Fill goes into what is left of the span.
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

set fill_by_row {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        dict lappend fill_by_row [[$inst getBBox] yMin] $inst
    }
}

proc fill_spans {target width} {
    global fill_by_row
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

# The wires on M1 and M2 near the new cells are read first. A span is taken only where no wire lies on
# M1 over the cell or on M2 over its pins, so that no other net has to be routed again.
set region {}
foreach inst $new_cells {
    lassign [cell_target $inst] x y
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

proc cell_areas {inst} {
    set box [$inst getBBox]
    set areas [list [list 1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend areas [list 2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $areas
}

set removed_fill 0
foreach inst $new_cells {
    set width [[$inst getMaster] getWidth]
    set chosen {}
    foreach candidate [fill_spans [cell_target $inst] $width] {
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
    if {$chosen eq {}} {
        error "eco: no fill span of width $width near [$inst getName]"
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
filler_placement $fill_cells
check_placement -verbose

# NETS TO ROUTE
# The nets on the new cells lose their wires. So does a net with a shape on M1 or M2 over a new cell,
# because it would block the cell's pins.
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}

# A wire on M1 over a new cell would short its pins and blockages, and one on M2 over a pin would take
# its access, so such a net is routed again.
set changed {}
foreach inst $new_cells {
    lappend changed {*}[cell_areas $inst]
}

global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# HOLD THE OTHER WIRES
# The detailed router rips up and reroutes every regular net with guides in its first passes, which
# costs a whole route. Every net that keeps its wire is made special for it, with its shapes as special
# boxes, and gets its own wire back afterwards.
set decoder [odb::dbWireDecoder]
set held {}
set freed {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set shapes [wire_shapes $wire $decoder]
    if {[over_changed $shapes $changed]} {
        odb::dbWire_destroy $wire
        dict set freed [$net getName] $net
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        odb::dbSBox_create $swire {*}$shape NONE
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
}

# A held clock net keeps its non-default spacing in the router's checks but not in its costs, which
# left a marker that no iteration removed. The rule is taken off while the router runs.
set rules {}
foreach {net wire} $held {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend rules $net $rule
        $net setNonDefaultRule NULL
    }
}
puts "eco: [expr {[llength $rules] / 2}] held nets without their non-default rule while routing"
puts "eco: [dict size $touched] nets on new cells and [dict size $freed] nets over them to route, [expr {[llength $held] / 2}] held"
puts "eco: nets over new cells [lsort [dict keys $freed]]"
global_route -end_incremental -congestion_report_file [report_file eco_status_congestion.rpt]

# The guides of held nets would make the router route them again, and the old access points name
# their pins, which stops its write-back.
foreach {net wire} $held {
    $net clearGuides
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}
foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
}

# DETAILED ROUTE
set end_iteration [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc [report_file eco_status_drc.rpt] -droute_end_iter $end_iteration -or_seed 1 -verbose 1

foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}
foreach {net rule} $rules {
    $net setNonDefaultRule $rule
}

# ROUTER RESULT
set file [open [report_file eco_status_drc.rpt]]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
set changed_nets 0
dict for {name signature} $start_wires {
    if {[dict exists $touched $name] || [dict exists $freed $name]} continue
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [wire_signature $wire] ne $signature} {
        incr changed_nets
    }
}
set moved 0
set removed 0
dict for {name place} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] ne $place} {
        incr moved
    }
}
puts "eco: $markers router markers, $changed_nets held nets with changed wires"
puts "eco: [llength $new_cells] logic cells added, $removed cells removed ($removed_fill fill), $moved moved or resized"
global_connect
if {$markers > 0} {
    save_stage eco_status_failed
    error "eco: the reroute left $markers router markers"
}
save_stage eco_status

# EXTRACTION AND TIMING
# The SPEF is read for each corner, and the constraints after it, so the port budgets count from the
# extracted clock arrivals as in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_status.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/eco_status.spef
}
setup_timing
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
write_stage_reports eco_status
report_checks -corner ss -path_delay max -through [get_pins eco_status_*/Y] -format full_clock_expanded \
    -fields {slew cap} -digits 1 > [report_file eco_status_new_setup.txt]
report_checks -corner ff -path_delay min -through [get_pins eco_status_*/Y] -format full_clock_expanded \
    -digits 1 > [report_file eco_status_new_hold.txt]
