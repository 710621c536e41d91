source flow/ess_slice/setup.tcl

set view_dir $::env(VIEW_DIR)
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        puts "check_views: $::failures failed in the layout views"
        exit 1
    }
    exit 0
}

proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
}

read_cell_views

# NETLIST WITH SUPPLIES
# OpenSTA drops the supply pins of Liberty cells, so this netlist is read here, against the cells' LEF pins.
if {[catch {read_verilog $view_dir/ess_slice_pg.v; link_design ess_slice} message]} {
    verdict netlist_pg 0 "$view_dir/ess_slice_pg.v does not read: $message"
    finish
}
set block [ord::get_db_block]
set floating {}
set count 0
foreach inst [$block getInsts] {
    incr count
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $type]} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict netlist_pg [expr {[llength $floating] == 0}] \
    "$count instances, supply pins not on VDD or VSS: [llength $floating] [lrange $floating 0 4]"

# ABSTRACT
if {[catch {read_lef $view_dir/ess_slice.lef} message] || [set master [[ord::get_db] findMaster ess_slice]] eq "NULL"} {
    verdict abstract 0 "$view_dir/ess_slice.lef does not read or has no ess_slice"
    finish
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
verdict abstract [expr {[$master getType] eq "BLOCK" && [near [expr {$width / $height}] $aspect 0.012]}] \
    [format "class %s, %.3f x %.3f um" [$master getType] $width $height]

# Pin name and direction against the netlist's ports. The netlist does not mark its supply ports.
set differences {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set use [expr {$name eq "VDD" ? "POWER" : $name eq "VSS" ? "GROUND" : "SIGNAL"}]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend differences "$name missing"
    } elseif {[$mterm getSigType] ne $use || [$mterm getIoType] ne [$bterm getIoType]} {
        lappend differences "$name [$mterm getSigType] [$mterm getIoType]"
    }
}
set extra [expr {[llength [$master getMTerms]] - [llength [$block getBTerms]]}]
verdict pins [expr {[llength $differences] == 0 && $extra == 0}] \
    "[llength [$master getMTerms]] pins, against the netlist: [llength $differences] [lrange $differences 0 4], $extra extra"

# Side and layer of each pin, from its first shape.
proc pin_shape {mterm} {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    if {[near $left 0 0.001]} {
        set side west
    } elseif {[near $right $::width 0.001]} {
        set side east
    } elseif {[near $top $::height 0.001]} {
        set side north
    } elseif {[near $bottom 0 0.001]} {
        set side south
    } else {
        set side inside
    }
    return [list $side [[$box getTechLayer] getName] [expr {($left + $right) / 2}]]
}

# SUPPLY PINS
foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    set layers {}
    set shapes 0
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict incr layers [[$box getTechLayer] getName]
                incr shapes
            }
        }
    }
    verdict supply_$name [expr {$mterm ne "NULL" && [$mterm getSigType] eq $type && [dict keys $layers] eq "M9"}] \
        "$shapes straps on [dict keys $layers]"
}

# SIGNAL PINS
set sides {
    west {clk aclk rst_n aresetn client_* s_axi_* scan_*}
    east {label_*}
    north {sd_in_*}
    south {sd_out_*}
}
set layers {west M4 east M4 north {M5 M7} south {M5 M7}}
set misplaced {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    lassign [pin_shape $mterm] side layer
    if {$side ne $expected || $layer ni [dict get $layers $expected]} {
        lappend misplaced "$name $side $layer"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "pins off their side or layer: [llength $misplaced] [lrange $misplaced 0 4]"

# Each sd_out pin lies under its sd_in pin on the same layer, so slices stacked north to south abut bus to bus.
set bus sd_in_valid
for {set bit 0} {$bit < 320} {incr bit} {
    lappend bus "sd_in_data\[$bit\]"
}
set offset {}
set north {}
foreach name $bus {
    set in [$master findMTerm $name]
    set out [$master findMTerm [string map {sd_in sd_out} $name]]
    if {$in eq "NULL" || $out eq "NULL"} {
        lappend offset "$name missing"
        continue
    }
    lassign [pin_shape $in] in_side in_layer in_x
    lassign [pin_shape $out] out_side out_layer out_x
    if {$in_layer ne $out_layer || ![near $in_x $out_x 0.0005]} {
        lappend offset "$name [format %.3f $in_x] $in_layer to [format %.3f $out_x] $out_layer"
    }
    lappend north [list $in_x $in_layer]
}
set north [lsort -real -index 0 $north]
set off_pitch 0
for {set i 2} {$i < [llength $north]} {incr i} {
    if {![near [expr {[lindex $north $i 0] - [lindex $north [expr {$i - 2}] 0]}] [expr {2 * $bus_pin_pitch}] 0.001] ||
        [lindex $north $i 1] ne [lindex $north [expr {$i - 2}] 1]} {
        incr off_pitch
    }
}
verdict pass_through [expr {[llength $offset] == 0 && [llength $north] == 321 && $off_pitch == 0}] \
    [format "%d pins from x = %.3f to %.3f um, each layer at %.3f um, off the pitch: %d, north and south apart: %d %s" \
         [llength $north] [lindex $north 0 0] [lindex $north end 0] [expr {2 * $bus_pin_pitch}] $off_pitch \
         [llength $offset] [lrange $offset 0 2]]

# OBSTRUCTIONS
# Every metal the block uses is covered from edge to edge.
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        dict set covered $layer 1
    }
}
set open {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $covered $layer]} {
        lappend open $layer
    }
}
verdict obstructions [expr {[llength $open] == 0}] "metals covered: [lsort [lsearch -all -inline [dict keys $covered] M*]], open: $open"

finish
