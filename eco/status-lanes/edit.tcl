source [file join [file dirname [info script]] procs.tcl]

# The start is the released final database. Every name below is found by query and checked, so the
# script stops on any other database.
open_database $::env(ECO_START)
set clock_tree_built 1
set block [ord::get_db_block]

# The global router follows every edit from here on, so the nets that change get new guides.
global_route -start_incremental

# START STATE
# Each cell's place and each wire's length and entry count are kept, to count afterwards what moved or
# was routed again.
set file [open $build_dir/eco_status_start.txt w]
foreach inst [$block getInsts] {
    puts $file [list cell [$inst getName] [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        puts $file [list wire [$net getName] {*}[wire_signature [$net getWire]]]
    }
}
close $file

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

# The region of the change is the reach of the nets that the patch joins. The checks after each route
# cover it.
set xs {}
set ys {}
foreach net [concat $request_code_n [list $group_active_n $window_active_n] $group_lanes_n [lsort -unique $read_back] \
                 [lmap flop $transfer_flops {pin_net $flop D}]] {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set check_box [list [expr {[tcl::mathfunc::min {*}$xs] - 3000}] [expr {[tcl::mathfunc::min {*}$ys] - 3000}] \
                    [expr {[tcl::mathfunc::max {*}$xs] + 3000}] [expr {[tcl::mathfunc::max {*}$ys] + 3000}]]
write_list $build_dir/eco_status_box.txt $check_box
puts "eco: check region [lmap value $check_box {microns $value}] um"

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
filler_placement $fill_cells
check_placement -verbose

# NETS TO ROUTE
# The nets on the new cells lose their wires and get new guides.
set touched {}
foreach inst $new_cells {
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
global_route -end_incremental -congestion_report_file [report_file eco_status_congestion.rpt]

# The guides of these nets are kept, because a held net loses its guides and a later round may route it
# again.
set guides {}
dict for {name net} $touched {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        lappend guides [list $name [[$guide getLayer] getName] [expr {$via eq "NULL" ? "NULL" : [$via getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
}
write_list $build_dir/eco_status_guides.txt $guides


# FIRST ROUTE
write_list $build_dir/eco_status_touched.txt [dict keys $touched]
write_list $build_dir/eco_status_added.txt [list [llength $new_cells] $removed_fill]
set markers [route_round 1 [dict values $touched]]
if {$markers > 0} {
    save_stage eco_status_failed
    error "eco: the first route left $markers router markers"
}
global_connect
save_stage eco_status_1
