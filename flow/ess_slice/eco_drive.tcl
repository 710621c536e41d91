source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib eco_route.tcl]
set eco_name eco_drive

read_libraries
read_db $build_dir/route.odb
set clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
rename_instance_nets

# NETS OVER A LIMIT
extract_routes [eco_file start.spef]
read_constraints
set drive_nets [drive_miss_nets [report_file eco_drive_start.txt]]
puts "eco: [llength $drive_nets] nets over a slew or capacitance limit"
if {[llength $drive_nets] == 0} {
    exit 0
}

# START STATE
# The router's checker reads the start once, with the same net names as the rounds.
save_stage eco_drive_start
write_start_state
global_route -start_incremental

# REPAIR
# A net over the fanout limit keeps its most critical loads at SS on its driver, up to one under the
# limit, and the rest move behind one new buffer near them. The resizer's own repair of net7220 in
# closure-wires-hold chained two BUFx2 and put the critical load behind both, which took setup from
# -44.5 to -123.3 ps. A net within the fanout limit is left to the resizer, which may size its driver.
proc split_loads {net_name buffer_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set slack [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
            lappend loads [list [expr {$slack eq "INF" ? 1e6 : $slack}] $iterm]
        }
    }
    set moved [lrange [lsort -real -index 0 $loads] [expr {$::max_fanout - 1}] end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::drive_buffer] $buffer_name]
    set new_net [odb::dbNet_create $block ${buffer_name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    set xs {}
    set ys {}
    foreach load $moved {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $new_net
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    puts "eco: $net_name keeps [expr {[llength $loads] - [llength $moved]}] loads, [llength $moved] move behind $buffer_name (worst moved slack [format %.1f [lindex $moved 0 0]] ps)"
    return [list $buffer [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
}

set drive_buffer BUFx4_ASAP7_75t_L
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set targets {}
set count 0
foreach name $drive_nets {
    set net [get_nets [string map {[ \\[ ] \\]} $name]]
    set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
    if {$fanout >= $max_fanout} {
        lassign [split_loads [get_full_name $net] eco_drive_buffer[incr count]] buffer target
        dict set targets [$buffer getName] $target
    } else {
        set_dont_use [get_lib_cells HB*]
        rsz::repair_net_cmd $net 0 5 5
    }
}
set changed {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend changed $inst
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
global_connect
puts "eco: [llength $changed] new or resized cells: [lmap inst $changed {list [$inst getName] [[$inst getMaster] getName]}]"

# NETS TO ROUTE
set touched [unroute_cell_nets $changed]

# PLACEMENT
# A new or resized cell leaves the resizer's place for fill clear of wires, so no other cell moves. The
# nets of the change have lost their wires by then, so they leave more spans clear.
set removed_fill [place_on_fill $changed $targets]
filler_placement $fill_cells
check_placement -verbose
global_route -end_incremental -congestion_report_file [report_file eco_drive_congestion.rpt]
save_guides [dict values $touched]
set check_box [region_box [dict values $touched] 3000]
write_list [eco_file box.txt] $check_box
puts "eco: [dict size $touched] nets to route, check region [lmap value $check_box {microns $value}] um"

# FIRST ROUTE
write_list [eco_file changed.txt] [lmap inst $changed {$inst getName}]
write_list [eco_file added.txt] [list $added $removed_fill]
first_route $touched
