source flow/ess_slice/setup.tcl

set power_dir $::env(POWER_DIR)
set stage $::env(POWER_STAGE)
set idle_limit 0.15
set half_limit 0.68
set coverage_limit 0.95

proc fail {message} {
    puts "FAIL $::check: $message"
    exit 1
}

# DATABASE AND CONSTRAINTS AT TT
# The power targets name no corner, so they are judged at the typical one (0.7 V, 25 C), as the sign-off
# command judges power.
foreach lib [dict get $corner_libs tt] {
    read_liberty $lib
}

# MACRO POWER VIEWS
# The platform's macro views give rd_out a rising_edge arc from clk and no function, so the timing tool
# takes the read data for a register output and leaves it, and every pin that it feeds, at zero activity
# whatever the dump says. Power is read with a copy of each view whose read arc runs from addr_in as a
# combinational arc, so the read data keeps the activity of the simulated macro. Nothing is timed here.
foreach lib $macro_libs {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set start [string first "bus(rd_out)" $text]
    if {$start < 0 || ![regexp -start $start -indices \
            {related_pin\s*:\s*"?clk"?\s*;\s*timing_type\s*:\s*rising_edge\s*;} $text arc]} {
        fail "no read arc from clk in $lib"
    }
    set text [string replace $text {*}$arc {related_pin : "addr_in" ; timing_type : combinational ;}]
    set view $power_dir/[file rootname [file tail $lib]]_power.lib
    set channel [open $view w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $view
}
read_db $power_dir/design.odb
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $func_sdc
set_parasitics_model
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

if {[file exists $power_dir/design.spef]} {
    read_spef $power_dir/design.spef
    set parasitics "$stage.spef"
} elseif {$stage in {route final}} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted from the routes"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# PASS-THROUGH CELLS
# Synthesis names the pass-through flops after the sd_out ports, so the stage is traced from the ports. It holds
# the repeaters and flops from sd_in to sd_out, the clock gate that sd_in_valid enables and the tree below it.
set block [ord::get_db_block]
set passthrough [dict create]
set gates {}
set repeater {^(BUF|INV|CKINV|HB)}
set register {^(DFF|SDF)}

proc port_nets {pattern} {
    set nets {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$port getName]]} {
            lappend nets [$port getNet]
        }
    }
    return $nets
}

proc pin_nets {inst direction} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq $direction && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# sd_in forward
set nets [port_nets sd_in_*]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        dict set passthrough [$inst getName] $master
        if {[regexp {^ICG} $master]} {
            lappend gates $inst
        } elseif {[regexp $repeater $master]} {
            lappend nets {*}[pin_nets $inst OUTPUT]
        } elseif {![regexp $register $master]} {
            fail "sd_in reaches [$inst getName] ($master), which is not part of the pass-through"
        }
    }
}

# sd_out backward
set nets [port_nets sd_out_*]
set registers 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        dict set passthrough [$inst getName] $master
        if {[regexp $register $master]} {
            incr registers
        } elseif {[regexp $repeater $master]} {
            lappend nets {*}[pin_nets $inst INPUT]
        } else {
            fail "sd_out is driven through [$inst getName] ($master), which is not part of the pass-through"
        }
    }
}

# Clock tree below the gate
set nets {}
set clock_buffers 0
foreach gate $gates {
    lappend nets {*}[pin_nets $gate OUTPUT]
}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $repeater $master]} {
            dict set passthrough [$inst getName] $master
            incr clock_buffers
            lappend nets {*}[pin_nets $inst OUTPUT]
        } elseif {![dict exists $passthrough [$inst getName]]} {
            fail "the pass-through clock gate also clocks [$inst getName] ($master)"
        }
    }
}

# Delay buffers above the gate
# The clock tree delays the pass-through gate's clock to balance the port registers. A buffer that clocks nothing
# but the pass-through belongs to it.
set delay_buffers 0
foreach gate $gates {
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        set own 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            } elseif {![dict exists $passthrough [[$iterm getInst] getName]]} {
                set own 0
            }
        }
        if {$driver eq "" || !$own || [llength [$net getBTerms]] ||
                ![regexp $repeater [[$driver getMaster] getName]]} {
            break
        }
        dict set passthrough [$driver getName] [[$driver getMaster] getName]
        incr delay_buffers
        set net [lindex [pin_nets $driver INPUT] 0]
    }
}

foreach inst [$block getInsts] {
    if {[string match u_passthrough.* [$inst getName]]} {
        dict set passthrough [$inst getName] [[$inst getMaster] getName]
    }
}
set flops [llength [lsearch -all -regexp [dict values $passthrough] $register]]
if {$registers != 321 || $flops != 321 || [llength $gates] != 1} {
    fail "pass-through found with $flops flops ($registers at sd_out) and [llength $gates] clock gates"
}
set clock_buffers [expr {$clock_buffers + $delay_buffers}]
puts [format "pass-through: %d cells (%d flops, %d clock gate, %d clock buffers, %d data repeaters)" \
    [dict size $passthrough] $registers [llength $gates] $clock_buffers \
    [expr {[dict size $passthrough] - $registers - [llength $gates] - $clock_buffers}]]

# ACTIVITY
proc read_activity {load vcd annotation} {
    if {![file exists $vcd] || [file size $vcd] == 0} {
        fail "no activity for $load load ($vcd)"
    }
    read_vcd -scope power_dump/u_bench/dut $vcd

    # Read data from the dump
    set blind 0
    set macros [get_cells -filter "ref_name=~fakeram_*"]
    foreach pin [get_pins -of_objects $macros -filter "direction==output"] {
        if {[lindex [get_property $pin activity] 2] ne "vcd"} {
            incr blind
        }
    }
    if {[llength $macros] != 6 || $blind > 0} {
        fail "$load load: $blind read-data pins of [llength $macros] macros take no activity from $vcd"
    }

    report_activity_annotation > $annotation
    set annotated 0
    set unannotated 0
    set channel [open $annotation]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
            if {$source eq "unannotated"} {
                set unannotated $count
            } else {
                incr annotated $count
            }
        }
    }
    close $channel
    if {$annotated + $unannotated == 0} {
        fail "no activity annotation reported for $load load"
    }
    return [list $annotated $unannotated]
}
