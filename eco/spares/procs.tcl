source flow/ess_slice/setup.tcl
source flow/lib/eco_route.tcl
set eco_name eco_spares

# GROUP PLACES
# Three rows of ten over the band under the macros, at the core's width over ten, put every logic cell
# there within 14.5 um of a group. Two more sit by the configuration registers and the output merge.
set group_places {}
foreach row_y {13.0 36.0 59.0} {
    for {set column 0} {$column < 10} {incr column} {
        lappend group_places [list [expr {2.16 + 18.392 * ($column + 0.5)}] $row_y]
    }
}
lappend group_places {75.5 61.0} {88.0 47.0}

# GROUP MIX
set group_mix {
    inv0 INVx2 inv1 INVx2 inv2 INVx2 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
    ao22 AO22x1 aoi21 AOI21x1 aoi22 AOI22x1 oai21 OAI21x1 xor2 XOR2x2 flop0 SDFHx1 flop1 SDFHx1
    tie TIELOx1
}

proc spare_name {group function} {
    return [format "spare_%02d_%s" $group $function]
}

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}
