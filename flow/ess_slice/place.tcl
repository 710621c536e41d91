source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# The placer's result depends on its thread count, so placement runs on four threads, as the trials that
# chose its settings did.
set_thread_count 4

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# FANOUT PLACEMENT
# A register named in fanout_placed_registers moves to the median of the gates it drives, through any
# buffers and inverters, and each of those buffers to the median of its own gates. The placer keeps a
# small group of registers with wide fanout together, away from loads that lie along the column.
proc fanout_gates {inst} {
    set gates {}
    set buffers {}
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        foreach load [[$term getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set master [[$load getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend buffers [$load getInst]
            } elseif {![$master isSequential]} {
                lappend gates [$load getInst]
            }
        }
    }
    foreach buffer $buffers {
        set below [fanout_gates $buffer]
        move_to_median $buffer $below
        lappend gates {*}$below
    }
    return $gates
}

proc move_to_median {inst gates} {
    if {[llength $gates] == 0} {
        return
    }
    set xs {}
    set ys {}
    foreach gate $gates {
        lassign [$gate getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set middle [expr {[llength $gates] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}

set moved {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $fanout_placed_registers {
        if {[regexp $pattern $name]} {
            move_to_median $inst [fanout_gates $inst]
            $inst setPlacementStatus FIRM
            lappend moved $inst
            break
        }
    }
}
# The placer then runs again with those registers held, so that the logic of the loop gathers round them.
if {[llength $moved] > 0} {
    puts "fanout placement: [llength $moved] registers moved"
    global_placement -timing_driven -routability_driven -density $place_density
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
}

stitch_scan_chains
estimate_parasitics -placement

# REPAIR
# The port buffers are named, because the resizer would take a hold buffer (HB3) for them.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design -max_wire_length $max_wire_length

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage place

# TIMING AT SS
# Reports are taken in functional mode, with scan enable held low as the functional constraints have it.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

report_checks -corner ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > [report_file place_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place_drv.txt]

write_timing_summary [report_file place_timing.txt]

report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

# PICTURES
save_layout_picture $build_dir/place.def [report_file place.png]
write_density_map $build_dir/place_density.txt 2.7 $place_density
save_layout_picture $build_dir/place.def [report_file place_density.png] $build_dir/place_density.txt
