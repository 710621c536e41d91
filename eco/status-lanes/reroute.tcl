source [file join [file dirname [info script]] procs.tcl]

# NEW MARKERS
# The router misses the corner spacing between a new wire and a held one, which its checker finds once
# every net is regular again. A marker that names a rerouted net and was not there at the start sends
# the nets of the change back to the router. The held net of the marker gets the marker's box as an
# extra special box, which the router keeps its spacing from, so the new wire moves away from the
# corner. The boxes of earlier rounds stay, because without them the first markers came back. The next
# round's database is written only when there is such a marker.
set round $::env(ECO_ROUND)
open_database $build_dir/eco_status_$round.odb
set block [ord::get_db_block]
set touched {}
foreach name [read_list $build_dir/eco_status_touched.txt] {
    dict set touched $name [$block findNet $name]
}
set baseline [read_list $build_dir/eco_status_check_start.txt]
set routed {}
set extra {}
if {$round > 1} {
    set extra [read_list $build_dir/eco_status_boxes_$round.txt]
}
foreach marker [read_list $build_dir/eco_status_check_$round.txt] {
    if {$marker in $baseline} continue
    lassign $marker type layer names x1 y1 x2 y2
    set nets {}
    foreach name $names {
        if {[dict exists $touched $name]} {
            lappend nets [dict get $touched $name]
        }
    }
    if {[llength $nets] == 0} {
        error "eco: a new marker names no rerouted net: $marker"
    }
    puts "eco: round $round left $type on $layer between $names at $x1 $y1 um"
    lappend routed {*}$nets
    foreach name $names {
        if {![dict exists $touched $name]} {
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
if {[llength $routed] == 0} {
    puts "eco: round $round left no new checker marker"
    exit 0
}

# ROUTE AGAIN
# Every net of the change is routed again, not only those with markers, so that the router sees them
# as regular nets among themselves.
set next [expr {$round + 1}]
write_list $build_dir/eco_status_boxes_$next.txt $extra
set markers [route_round $next [dict values $touched] $extra]
if {$markers > 0} {
    save_stage eco_status_failed
    error "eco: round $next left $markers router markers"
}
global_connect
save_stage eco_status_$next
