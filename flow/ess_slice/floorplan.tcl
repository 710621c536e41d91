source [file join [file dirname [info script]] setup.tcl]

read_cell_views
read_libraries
read_verilog $build_dir/synth.v
link_design $design
setup_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
set cell_area 0.0
set macro_area 0.0
set scan_allowance 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set scan [scan_area [ord::get_db] $master]
    if {$scan > $area} {
        set scan_allowance [expr {$scan_allowance + $scan - $area}]
        incr flop_count
    }
}

# OUTLINE
# The outline was derived at RTL freeze from 46% utilization at an aspect of 1.2 (see the specification) and
# is fixed since, so later RTL changes raise the utilization instead.
lassign $frozen_die die_width die_height
set core_width [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]
set centre [expr {$die_width / 2.0}]

# MACROS
proc find_macro {master_name pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# place_macro moves the macro to the nearest position with its M4 pins on track. Asking for half
# a track pitch lower keeps the top edge inside the core.
proc place_at {inst x y orientation} {
    set pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $pitch / 2.0}]] -orientation $orientation
    set halo [expr {round($::macro_halo * $::dbu)}]
    $inst setHalo $halo $halo $halo $halo 0
}

# Two facing pairs against the north edge, the bus gap centred on the die
set lattice [[ord::get_db] findMaster $lattice_master]
set lattice_width [microns [$lattice getWidth]]
set lattice_height [microns [$lattice getHeight]]
set lattice_y [expr {$core_top - $lattice_height}]
set x1 [expr {$centre - $pair_gap / 2.0 - $lattice_width}]
set x0 [expr {$x1 - $lattice_channel - $lattice_width}]
set x2 [expr {$centre + $pair_gap / 2.0}]
set x3 [expr {$x2 + $lattice_width + $lattice_channel}]
place_at [find_macro $lattice_master *u_lattice_0*] $x0 $lattice_y MY
place_at [find_macro $lattice_master *u_lattice_1*] $x1 $lattice_y R0
place_at [find_macro $lattice_master *u_lattice_2*] $x2 $lattice_y MY
place_at [find_macro $lattice_master *u_lattice_3*] $x3 $lattice_y R0

# Index macros stacked on the west edge, pins east. The south part is tried first,
# and the stack moves up beside u_lattice_0 when the south part is shorter than the stack.
# The two macros stand two halos apart, because the upper macro's lowest read pin routed
# on M4 against the lower macro's pin edge when they abutted.
set index [[ord::get_db] findMaster $index_master]
set index_width [microns [$index getWidth]]
set index_height [microns [$index getHeight]]
set index_gap [expr {2.0 * $macro_halo}]
set stack_height [expr {2.0 * $index_height + $index_gap}]
set south_height [expr {$lattice_y - $macro_halo - $core_bottom}]
if {$south_height >= $stack_height + 2.0 * $macro_halo} {
    set index_y [expr {$core_bottom + ($south_height - $stack_height) / 2.0}]
} else {
    set index_y [expr {$core_top - $stack_height}]
}
place_at [find_macro $index_master *u_index_lo*] $core_left $index_y MY
place_at [find_macro $index_master *u_index_hi*] $core_left [expr {$index_y + $index_height + $index_gap}] MY
set beside_lattice [expr {$index_y + $stack_height > $lattice_y - $macro_halo}]

set index_channel [expr {$x0 - $core_left - $index_width}]
if {$beside_lattice && $index_channel < $min_index_channel} {
    error "index macros leave [format %.2f $index_channel] um to u_lattice_0, less than $min_index_channel"
}

# KEEP-OUTS
# Soft blockages over each pin channel and its mouth keep the global placer out and leave room for repair buffers.
set macro_bottom [expr {$lattice_y - $channel_mouth}]
set channels [list \
    [list [expr {$x0 + $lattice_width}] $x1] \
    [list [expr {$x2 + $lattice_width}] $x3]]
if {$beside_lattice} {
    lappend channels [list [expr {$core_left + $index_width}] $x0]
}
foreach channel $channels {
    lassign $channel left right
    set blockage [odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round($macro_bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]]
    $blockage setSoft
}

# The gap between the pairs and the strip east of u_lattice_3 are kept free as well. With the two-bank
# netlist the placer stretched lane 1 through them (-631 ps at placement), and with both free it keeps both
# lanes in the south part, with less wire and a lower peak of routing demand.
set free_areas [list \
    [list [expr {$x1 + $lattice_width + $macro_halo}] [expr {$x2 - $macro_halo}]] \
    [list [expr {$x3 + $lattice_width + $macro_halo}] $core_right]]
foreach area $free_areas {
    lassign $area left right
    set blockage [odb::dbBlockage_create $block \
        [expr {round($left * $dbu)}] [expr {round($lattice_y * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]]
    $blockage setSoft
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc track_position {layer_name position} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set target [expr {round($position * $::dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [microns $best]
}

# The location is the pin centre, half its length inside the die edge.
proc place_side_pin {name layer_name x y} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [microns [$layer getWidth]]
    set length [expr {max(0.2, [microns [microns [$layer getArea]]] / $width)}]
    if {[$layer getDirection] eq "VERTICAL"} {
        set size [list $width $length]
        set y [expr {$y == 0 ? $length / 2.0 : $y - $length / 2.0}]
    } else {
        set size [list $length $width]
        set x [expr {$x == 0 ? $length / 2.0 : $x - $length / 2.0}]
    }
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size -force_to_die_boundary
}

proc bus_names {base width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "${base}\[$i\]"
    }
    return $names
}

# Pass-through bus, north in and south out, each bit straight above its output.
# M5 and M7 take the pins in turn, so each layer carries a pin every second pitch.
set north_pins [concat [bus_names sd_in_data 160] sd_in_valid [lrange [bus_names sd_in_data 320] 160 end]]
set south_pins [concat [bus_names sd_out_data 160] sd_out_valid [lrange [bus_names sd_out_data 320] 160 end]]
set bus_start [expr {$centre - ([llength $north_pins] - 1) * $bus_pin_pitch / 2.0}]
set bus_start [track_position [lindex $bus_pin_layers 0] $bus_start]
for {set i 0} {$i < [llength $north_pins]} {incr i} {
    set layer [lindex $bus_pin_layers [expr {$i % 2}]]
    set x [track_position $layer [expr {$bus_start + $i * $bus_pin_pitch}]]
    place_side_pin [lindex $north_pins $i] $layer $x $die_height
    place_side_pin [lindex $south_pins $i] $layer $x 0
}

# West edge, below the macros: framer at the top, beside the index macros, then clocks and resets, AXI and scan
set west_pins [concat \
    [bus_names client_data 32] client_valid client_ready \
    rst_n clk aclk aresetn \
    [bus_names s_axi_awaddr 12] s_axi_awprot\[0\] s_axi_awprot\[1\] s_axi_awprot\[2\] s_axi_awvalid s_axi_awready \
    [bus_names s_axi_wdata 32] [bus_names s_axi_wstrb 4] s_axi_wvalid s_axi_wready \
    s_axi_bresp\[0\] s_axi_bresp\[1\] s_axi_bvalid s_axi_bready \
    [bus_names s_axi_araddr 12] s_axi_arprot\[0\] s_axi_arprot\[1\] s_axi_arprot\[2\] s_axi_arvalid s_axi_arready \
    [bus_names s_axi_rdata 32] s_axi_rresp\[0\] s_axi_rresp\[1\] s_axi_rvalid s_axi_rready \
    scan_en [bus_names scan_in 12] [bus_names scan_out 12]]
set west_top [expr {min($index_y, $lattice_y) - $macro_halo - 2.0}]
set west_bottom [expr {$core_bottom + 2.0}]
set west_pitch [expr {($west_top - $west_bottom) / ([llength $west_pins] - 1)}]
for {set i 0} {$i < [llength $west_pins]} {incr i} {
    set y [track_position $side_pin_layer [expr {$west_top - $i * $west_pitch}]]
    place_side_pin [lindex $west_pins $i] $side_pin_layer 0 $y
}

# East edge, at the middle of the lane area
set east_pins [concat [bus_names label_data 4] label_valid]
set east_centre [expr {($core_bottom + $lattice_y) / 2.0}]
for {set i 0} {$i < [llength $east_pins]} {incr i} {
    set y [track_position $side_pin_layer [expr {$east_centre + ($i - 2) * 1.0}]]
    place_side_pin [lindex $east_pins $i] $side_pin_layer $die_width $y
}

# POWER GRID
source [file join [file dirname [info script]] power.tcl]

# REPORT
set placed_area [expr {$cell_area + $scan_allowance + $macro_area}]
set report [open [report_file floorplan.txt] w]
puts $report [format "standard cells     %10.1f um2" $cell_area]
puts $report [format "scan allowance     %10.1f um2  (%d flops)" $scan_allowance $flop_count]
puts $report [format "macros             %10.1f um2" $macro_area]
puts $report [format "die                %7.3f x %7.3f um  (aspect %.4f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core               %7.3f x %7.3f um" $core_width $core_height]
puts $report [format "utilization        %10.2f %%" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
puts $report [format "index channel      %10.2f um" $index_channel]
close $report
puts [exec cat [report_file floorplan.txt]]

# SCAN FLOPS
source [file join [file dirname [info script]] scan.tcl]
swap_scan_flops

save_stage floorplan
