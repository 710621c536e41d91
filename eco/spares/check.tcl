source flow/ess_slice/setup.tcl
source flow/lib/eco_route.tcl
set eco_name $::env(ECO_NAME)

# CHECK OF A ROUTE
# The router's checker runs over each box of the change in turn, since one box over the whole band took
# more memory than the machine has. The markers go to ECO_MARKERS, one a line.
open_database $::env(ECO_DB)
set markers {}
set index 0
foreach box [read_list [eco_file box.txt]] {
    lappend markers {*}[region_markers $box $::env(ECO_MARKERS).[incr index].rpt]
}
set markers [lsort -unique $markers]

# MARKERS OF REROUTED NETS ALONE
# The router left the same spacing marker within one tie net in every round, since it routes the same way
# each time. Such a marker also names a held net that has a pin within 1 um of it, so that the next round
# keeps the marker's box clear and the tie net takes another way there.
set touched [expr {[file exists [eco_file touched.txt]] ? [read_list [eco_file touched.txt]] : {}}]
set block [ord::get_db_block]
set named {}
foreach marker $markers {
    lassign $marker type layer names x1 y1 x2 y2
    set held 0
    foreach name $names {
        if {$name ni $touched} {
            incr held
        }
    }
    if {$held == 0 && [llength $touched] > 0} {
        set near {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] < $x1 * 1000 - 1000 || [$box xMin] > $x2 * 1000 + 1000
                || [$box yMax] < $y1 * 1000 - 1000 || [$box yMin] > $y2 * 1000 + 1000} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $touched} {
                    lappend near [$net getName]
                }
            }
        }
        if {[llength $near] == 0} {
            error "eco: no held net near the marker $marker"
        }
        set marker [list $type $layer [concat $names [lindex [lsort $near] 0]] $x1 $y1 $x2 $y2]
    }
    lappend named $marker
}
set markers $named
write_list $::env(ECO_MARKERS) $markers
puts "eco: [llength $markers] checker markers in [file tail $::env(ECO_DB)]"
