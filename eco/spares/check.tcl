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
write_list $::env(ECO_MARKERS) $markers
puts "eco: [llength $markers] checker markers in [file tail $::env(ECO_DB)]"
