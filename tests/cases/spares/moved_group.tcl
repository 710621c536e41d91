# group 00, the southernmost, moved 60 um north
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_00_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + 60 * [$block getDbUnitsPerMicron]}]
    }
}
