source [file join [file dirname [info script]] setup.tcl]

# The final database starts from the routed one, or from the ECO stage when FINISH_FROM names it.
load_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "route"}] 1

# NET NAMES
# A net that shares an instance's name is renamed, because Verilog and
# SPEF readers take the pair for one object.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_sdc $build_dir/final.sdc

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
# The SPEF is read once for each corner, as in the ECO stage, where a single read left hold at FF short
# of sign-off's.
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/final.spef
}

# REPORTS
set_case_analysis 0 [get_ports scan_en]
write_stage_reports final
