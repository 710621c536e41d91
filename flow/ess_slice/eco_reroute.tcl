source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib eco_route.tcl]
set eco_name $::env(ECO_NAME)

# NEW MARKERS
# The next round's database is written only when the checker found a marker that was not there at the
# start.
set round $::env(ECO_ROUND)
open_database [eco_file $round.odb]
set block [ord::get_db_block]
set touched [read_list [eco_file touched.txt]]
lassign [next_round_boxes $round $touched] again extra
if {!$again} {
    puts "eco: round $round left no new checker marker"
    exit 0
}

# ROUTE AGAIN
# Every net of the change is routed again, not only those with markers, so that the router sees them
# as regular nets among themselves.
set next [expr {$round + 1}]
write_list [eco_file boxes_$next.txt] $extra
set markers [route_round $next [lmap name $touched {$block findNet $name}] $extra]
if {$markers > 0} {
    save_stage ${eco_name}_failed
    error "eco: round $next left $markers router markers"
}
global_connect
save_stage ${eco_name}_$next
