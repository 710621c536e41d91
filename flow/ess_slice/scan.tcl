# CLOCK DOMAINS
# A clock pin is traced back through clock gates and buffers to its port.
set scan_clock_ports {clk core_clk aclk axi_clk}   ;# port and clock

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_domain {iterm} {
    set net [$iterm getNet]
    set path {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists ::scan_domain_of_net($name)]} {
            set domain $::scan_domain_of_net($name)
            break
        }
        lappend path $name
        foreach bterm [$net getBTerms] {
            if {[dict exists $::scan_clock_ports [$bterm getName]]} {
                set domain [dict get $::scan_clock_ports [$bterm getName]]
                break
            }
        }
        if {[info exists domain]} break
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "clock net $name of [[$iterm getInst] getName] has no driver and no clock port"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock of [[$iterm getInst] getName] passes through [$inst getName] ($master)"
        }
    }
    if {![info exists domain]} {
        error "clock pin of [[$iterm getInst] getName] is not connected"
    }
    foreach name $path {
        set ::scan_domain_of_net($name) $domain
    }
    return $domain
}

# The input port behind a net and its buffers, if any
proc buffered_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# FLOP SWAP
# swapMaster refuses masters with more pins, so the instance is rebuilt under its own name.
proc replace_master {inst master} {
    set block [$inst getBlock]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$replacement findITerm $pin] connect $net
    }
    $replacement setOrient $orient
    $replacement setLocation {*}$location
    $replacement setPlacementStatus $status
    return $replacement
}

# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. Both have QN only,
# and SE goes to the scan_en port. Clock gates must take scan_en as their test enable.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set database [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set scan_flops 0
    set unknown {}
    set gates 0
    set rewired {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
            set scan_master [$database findMaster SDFHx${drive}_ASAP7_75t_$vt]
            if {$scan_master eq "NULL"} {
                error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
            }
            set inst [replace_master $inst $scan_master]
            [$inst findITerm SE] connect $scan_enable
            incr swapped
        } elseif {[string match SDFH* $name]} {
            [$inst findITerm SE] connect $scan_enable
            incr scan_flops
        } elseif {[string match ICG* $name]} {
            set enable [$inst findITerm SE]
            if {[buffered_port [$enable getNet]] ne "scan_en"} {
                lappend rewired [$inst getName]
                $enable connect $scan_enable
            }
            incr gates
        } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
            lappend unknown "[$inst getName] ($name)"
        }
    }
    if {[llength $unknown] > 0} {
        error "[llength $unknown] flops or latches without a scan equivalent: [lrange $unknown 0 9]"
    }
    if {[llength $rewired] > 0} {
        puts "WARNING: [llength $rewired] clock gates had another test enable, now scan_en: [lrange $rewired 0 9]"
    }
    puts "scan: $swapped flops swapped to SDFH, $scan_flops already scan flops, $gates clock gates on scan_en"

    # The macro wrappers gate select and write with scan_en. Both must be constant low in shift.
    set_case_analysis 1 [get_ports scan_en]
    set open {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin {ce_in we_in} {
            set value [sta::pin_sim_logic_value [sta::find_pin [$inst getName]/$pin]]
            if {$value ne "0"} {
                lappend open "[$inst getName]/$pin at $value"
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    if {[llength $open] > 0} {
        error "macro inputs not held low by scan_en: $open"
    }
}

# SYNCHRONISER FIRST STAGES
# The flops whose data input sees a reset port through logic alone. The crossings check
# rejects a chain that ends on one of them.
proc reset_first_stages {ports} {
    set block [ord::get_db_block]
    set stages {}
    set nets {}
    foreach port $ports {
        lappend nets [[$block findBTerm $port] getNet]
    }
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[string match SDFH* $name]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    dict set stages [$inst getName] 1
                }
            } elseif {![$master isBlock] && ![regexp {^(ICG|DLL|DHL)} $name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $stages
}

# CHAIN ORDER
proc south_to_north {flops} {
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set order {}
    foreach member [lsort -integer -index 2 [lsort -integer -index 1 $located]] {
        lappend order [lindex $member 0]
    }
    return $order
}

# Bands of equal count from south to north, each walked west to east and back in turn.
# An even number of bands starts and ends on the west side.
proc serpentine {flops bands} {
    set flops [south_to_north $flops]
    set count [llength $flops]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set members {}
        foreach inst [lrange $flops [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]] {
            lappend members [list $inst [lindex [$inst getLocation] 0]]
        }
        set members [lsort -integer -index 1 $members]
        if {$band % 2} {
            set members [lreverse $members]
        }
        foreach member $members {
            lappend order [lindex $member 0]
        }
    }
    return $order
}

# Nearest neighbour walk from the flop closest to the south-west corner, for a small and
# scattered group
proc nearest_walk {flops} {
    set left {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend left [list $inst $x $y [expr {$x + $y}]]
    }
    set left [lsort -integer -index 3 $left]
    set order {}
    while {[llength $left] > 0} {
        lassign [lindex $left 0] inst x y
        lappend order $inst
        set left [lrange $left 1 end]
        if {[llength $left] == 0} break
        set best 0
        set best_distance ""
        set index 0
        foreach member $left {
            set d [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
            if {$best_distance eq "" || $d < $best_distance} {
                set best_distance $d
                set best $index
            }
            incr index
        }
        set left [linsert [lreplace $left $best $best] 0 [lindex $left $best]]
    }
    return $order
}

proc distance {first second} {
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# STITCHING
# The axi_clk flops lead one chain, so the chains change clock once. Each step from one clock
# to the other goes through a DLLx1 on the launching flop's clock net. The latch is open only
# in the low phase, so it holds the launched bit for half a cycle against the skew between the trees.
proc stitch_scan_chains {{chains 12} {max_length 1000} {reset_ports {rst_n aresetn}}} {
    set block [ord::get_db_block]
    set database [ord::get_db]
    set lockup_master [$database findMaster DLLx1_ASAP7_75t_L]

    set flops {}
    set left {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match SDFH* $name]} {
            lappend flops $inst
        } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
            lappend left "[$inst getName] ($name)"
        }
    }
    if {[llength $left] > 0} {
        error "[llength $left] sequential cells are not scan flops: [lrange $left 0 9]"
    }

    # domains
    array unset ::scan_domain_of_net
    set groups [dict create axi_clk {} core_clk {}]
    foreach inst $flops {
        set domain [clock_domain [$inst findITerm CLK]]
        dict set domain_of [$inst getName] $domain
        dict lappend groups $domain $inst
    }
    set axi_flops [dict get $groups axi_clk]
    set core_flops [dict get $groups core_clk]

    # lengths and order
    set count [llength $flops]
    set base [expr {$count / $chains}]
    set extra [expr {$count % $chains}]
    if {$base + ($extra > 0) > $max_length} {
        error "$count flops need chains of [expr {$base + 1}], more than $max_length"
    }
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend lengths [expr {$base + ($chain < $extra)}]
    }
    if {[llength $axi_flops] > $base} {
        error "[llength $axi_flops] axi_clk flops do not fit at the head of one chain of $base"
    }

    # Each chain takes a strip of core_clk flops, strips of equal count from south to north, walked
    # in four bands so that the chain starts and ends on the west side with the scan pins.
    # The axi_clk flops lie in two groups, by the pins and by the lattice window, so they are walked
    # by nearest neighbour and lead the chain whose strip starts nearest to their last flop.
    set axi_order [nearest_walk $axi_flops]
    set core_order [south_to_north $core_flops]
    set head -1
    if {[llength $axi_order] > 0} {
        set best ""
        set start 0
        for {set chain 0} {$chain < $chains} {incr chain} {
            set strip_end [expr {$start + [lindex $lengths $chain] - [llength $axi_order] - 1}]
            set first [lindex [serpentine [lrange $core_order $start $strip_end] 4] 0]
            set hop [distance [lindex $axi_order end] $first]
            if {$best eq "" || $hop < $best} {
                set best $hop
                set head $chain
            }
            incr start [lindex $lengths $chain]
        }
    }
    set chain_members {}
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip_length [lindex $lengths $chain]
        set lead {}
        if {$chain == $head} {
            set lead $axi_order
            incr strip_length -[llength $axi_order]
        }
        set strip [lrange $core_order $start [expr {$start + $strip_length - 1}]]
        lappend chain_members [concat $lead [serpentine $strip 4]]
        incr start $strip_length
    }
    set first_stages [reset_first_stages $reset_ports]

    set report [open $::build_dir/scan_chains.txt w]
    puts $report "# scan chains of $::design from flow/$::design/scan.tcl, scan_in to scan_out"
    set lockups 0
    set moved 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lindex $chain_members $chain]
        set length [llength $members]

        # Move the last flop that is not a first stage to the tail.
        set tail [expr {$length - 1}]
        while {$tail >= 0 && [dict exists $first_stages [[lindex $members $tail] getName]]} {
            incr tail -1
        }
        if {$tail < 0} {
            error "chain $chain holds only synchroniser first stages"
        }
        if {$tail != $length - 1} {
            set keeper [lindex $members $tail]
            set members [concat [lreplace $members $tail $tail] [list $keeper]]
            incr moved
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set net [$scan_in getNet]
        set lines {}
        set previous ""
        set chain_lockups 0
        foreach inst $members {
            set domain [dict get $domain_of [$inst getName]]
            if {$previous ne "" && $domain ne [dict get $domain_of [$previous getName]]} {
                set lockup_name "scan_lockup_${chain}_$chain_lockups"
                set lockup [odb::dbInst_create $block $lockup_master $lockup_name]
                [$lockup findITerm D] connect $net
                [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
                set net [odb::dbNet_create $block ${lockup_name}_q]
                [$lockup findITerm Q] connect $net
                lassign [$previous getLocation] x y
                $lockup setLocation $x $y
                $lockup setPlacementStatus PLACED
                lappend lines "lockup $lockup_name [dict get $domain_of [$previous getName]]"
                incr chain_lockups
            }
            [$inst findITerm SI] connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
            lappend lines "flop [$inst getName] $domain"
            set previous $inst
        }

        # The RTL ties scan_out low. The port leaves the tie net for the last flop.
        $scan_out disconnect
        $scan_out connect $net

        puts $report "chain $chain [$scan_in getName] [$scan_out getName] flops $length lockups $chain_lockups inversions $length"
        puts $report [join $lines \n]
        incr lockups $chain_lockups
    }
    close $report

    # supplies of the lockup latches
    global_connect

    puts "scan: $count flops in $chains chains of $base to [expr {$base + ($extra > 0)}],\
        [llength $axi_flops] on axi_clk, $lockups lockup latches, $moved tails moved off a first stage"
}

# REORDER AFTER THE TREE
# Each chain keeps its flops, but its core_clk part is walked by leaf clock net in falling order of arrival,
# so that a shift step seldom captures later than it launches and needs no hold buffer. Within
# a leaf net the walk takes the nearest flop. Arrivals are the placement estimate at the slowest corner.
# The chains are read from the placement's list, and the new order goes to a list of its own.
proc reorder_scan_chains {{reset_ports {rst_n aresetn}}} {
    set block [ord::get_db_block]
    set chains {}
    set chain ""
    set file [open $::build_dir/scan_chains.txt]
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+)} $line -> chain]} {
            dict set chains $chain {}
        } elseif {[regexp {^(flop|lockup) (\S+) (\S+)$} $line -> kind name domain]} {
            dict lappend chains $chain [list $kind [$block findInst $name] $domain]
        }
    }
    close $file

    sta::worst_slack -max
    set first_stages [reset_first_stages $reset_ports]
    set report [open $::build_dir/scan_chains_clock.txt w]
    puts $report "# scan chains of $::design from flow/$::design/scan.tcl, scan_in to scan_out, reordered after the clock tree"
    set hops 0
    dict for {chain members} $chains {
        # leading axi_clk flops and lockup latch stay
        set lead {}
        set core {}
        foreach member $members {
            lassign $member kind inst domain
            if {$kind eq "flop" && $domain eq "core_clk"} {
                lappend core $inst
            } else {
                lappend lead $member
            }
        }

        # The chain's core part starts at the lockup latch or at the scan input, through its port buffer if any.
        if {[llength $lead] > 0} {
            set head_net [[[lindex $lead end 1] findITerm Q] getNet]
        } else {
            set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            foreach iterm [$head_net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    set head_net [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }

        # The scan output is the port itself or its output buffer on the last flop's net.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set out_net [$scan_out getNet]
        set driver [net_driver $out_net]
        if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            set out_load [[$driver getInst] findITerm A]
        } else {
            set out_load $scan_out
        }

        # leaf nets from latest to earliest
        set groups {}
        foreach inst $core {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set ranked {}
        dict for {net flops} $groups {
            set total 0.0
            foreach inst $flops {
                set pin [sta::find_pin [$inst getName]/CLK]
                set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
                set total [expr {$total + [$path arrival]}]
            }
            lappend ranked [list $net [expr {$total / [llength $flops]}]]
        }
        set order {}
        set x 0
        set y 0
        # The scan ports' registers count in the port skew, so the walk starts at the leaf net nearest the
        # chain's mean arrival, runs down to the earliest and wraps round to the latest. One shift step, at
        # the wrap, then launches early and may take a hold buffer.
        set ranked [lsort -real -decreasing -index 1 $ranked]
        set mean 0.0
        foreach group $ranked {
            set mean [expr {$mean + [lindex $group 1] * [llength [dict get $groups [lindex $group 0]]]}]
        }
        set mean [expr {$mean / [llength $core]}]
        set start 0
        set index 0
        foreach group $ranked {
            if {abs([lindex $group 1] - $mean) < abs([lindex $ranked $start 1] - $mean)} {
                set start $index
            }
            incr index
        }
        set ranked [concat [lrange $ranked $start end] [lrange $ranked 0 [expr {$start - 1}]]]
        foreach group $ranked {
            set left [dict get $groups [lindex $group 0]]
            while {[llength $left] > 0} {
                set best 0
                set best_distance ""
                set index 0
                foreach inst $left {
                    lassign [$inst getLocation] fx fy
                    set d [expr {abs($fx - $x) + abs($fy - $y)}]
                    if {$best_distance eq "" || $d < $best_distance} {
                        set best_distance $d
                        set best $index
                    }
                    incr index
                }
                set inst [lindex $left $best]
                lappend order $inst
                lassign [$inst getLocation] x y
                set left [lreplace $left $best $best]
            }
            incr hops
        }

        # The tail must not be a synchroniser's first stage.
        set tail [expr {[llength $order] - 1}]
        while {$tail >= 0 && [dict exists $first_stages [[lindex $order $tail] getName]]} {
            incr tail -1
        }
        if {$tail != [llength $order] - 1} {
            set keeper [lindex $order $tail]
            set order [concat [lreplace $order $tail $tail] [list $keeper]]
        }

        # reconnect
        foreach inst $core {
            [$inst findITerm SI] disconnect
        }
        $out_load disconnect
        set net $head_net
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        $out_load connect $net

        set lines {}
        set lockups 0
        foreach member $lead {
            lassign $member kind inst domain
            lappend lines "$kind [$inst getName] $domain"
            if {$kind eq "lockup"} {
                incr lockups
            }
        }
        foreach inst $order {
            lappend lines "flop [$inst getName] core_clk"
        }
        set length [expr {[llength $lines] - $lockups}]
        puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $length lockups $lockups inversions $length"
        puts $report [join $lines \n]
    }
    close $report

    # Buffers that served only the old order drive nothing now.
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set again 1
        }
    }
    puts "scan: chains reordered by leaf clock net, $hops leaf groups, $removed unloaded buffers removed"
}
