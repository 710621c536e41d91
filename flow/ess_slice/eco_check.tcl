source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib eco_route.tcl]
set eco_name $::env(ECO_NAME)

# CHECK OF A ROUTE
# The markers of the router's checker over the region of the change go to ECO_MARKERS, one a line.
open_database $::env(ECO_DB)
set box [read_list [eco_file box.txt]]
set markers [region_markers $box $::env(ECO_MARKERS).rpt]
write_list $::env(ECO_MARKERS) $markers
puts "eco: [llength $markers] checker markers in [file tail $::env(ECO_DB)]"
