source [file join [file dirname [info script]] procs.tcl]

# ROUTER RESULT
# The last round's database becomes the spare base once every tie net has a wire and nothing else has
# moved or changed.
open_database $::env(ECO_DB)
set block [ord::get_db_block]
set touched [read_list [eco_file touched.txt]]
lassign [changes_since_start {} $touched] moved removed changed_nets
lassign [read_list [eco_file added.txt]] added removed_fill
puts "eco: $changed_nets held nets with changed wires"

# Fill placed again in what is left of a run can take the name of a removed fill cell, so cells are
# compared here with fill left out.
set logic_changed 0
foreach entry [read_list [eco_file start.txt]] {
    lassign $entry kind name location master orient
    if {$kind ne "cell" || [regexp {^(FILLER|DECAP)} $master]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
        ne [list $location $master $orient]} {
        incr logic_changed
    }
}
puts "eco: $added spare cells added, $removed_fill fill cells removed, $logic_changed other cells removed, moved or resized"
if {$logic_changed > 0 || $changed_nets > 0} {
    error "eco: cells or wires outside the spares differ from the start"
}
set untouched 0
foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![$inst isDoNotTouch]} {
        incr untouched
    }
}
if {$untouched > 0} {
    error "eco: $untouched spare cells are not dont_touch"
}
save_stage eco_spares

# EXTRACTION AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_spares.spef
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/eco_spares.spef
}
set clock_tree_built 1
setup_timing
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
write_stage_reports eco_spares
