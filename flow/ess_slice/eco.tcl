source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "clock"}]
load_stage $stage 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# HOLD THE EXISTING PLACEMENT
# Cells placed before the edit are locked, so legalization moves only new and resized cells.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# EDIT
source $::env(ECO_SCRIPT)

# REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
save_stage eco

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
