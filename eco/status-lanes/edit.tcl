source [file join [file dirname [info script]] procs.tcl]

# The start is the released final database. Every name below is found by query and checked, so the
# script stops on any other database.
open_database $::env(ECO_START)
set clock_tree_built 1
set block [ord::get_db_block]

# The global router follows every edit from here on, so the nets that change get new guides.
global_route -start_incremental

# START STATE
write_start_state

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
set patch_nets [concat $request_code_n [list $group_active_n $window_active_n] $group_lanes_n \
                    [lsort -unique $read_back] [lmap flop $transfer_flops {pin_net $flop D}]]
set check_box [region_box $patch_nets 3000]
write_list [eco_file box.txt] $check_box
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
set removed_fill [place_on_fill $new_cells]
filler_placement $fill_cells
check_placement -verbose

# NETS TO ROUTE
# The nets on the new cells lose their wires and get new guides.
set touched [unroute_cell_nets $new_cells]
global_route -end_incremental -congestion_report_file [report_file eco_status_congestion.rpt]

save_guides [dict values $touched]


# FIRST ROUTE
write_list [eco_file added.txt] [list [llength $new_cells] $removed_fill]
first_route $touched
