set block [ord::get_db_block]
set handle [open $::env(CHECK_SPARES)]
set lines [split [read $handle] \n]
close $handle

# SPARES OF THE MAP
set left_out 0
foreach line $lines {
    if {$line eq "" || [string match #* $line] || [string match instance,* $line]} continue
    lassign [split $line ,] name cell
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "leave_out_spares: $name of $::env(CHECK_SPARES) is not in the database"
    }
    set tied [regexp {^spare_(\d+)_} $name -> group]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT" || [string match TIELO* $cell]} {
            if {!$tied || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${group}_tie_lo"} {
                set tied 0
            }
        }
    }
    if {!$tied || ![$inst isDoNotTouch] || [[$inst getMaster] getName] ne $cell} {
        error "leave_out_spares: $name is not a spare (a dont_touch $cell tied to its group's tie net)"
    }

    # OpenROAD will not remove a dont_touch cell or disconnect a dont_touch net, so both flags are cleared.
    # Nothing is saved.
    $inst setDoNotTouch 0
    [$block findNet spare_${group}_tie_lo] setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr left_out
}
puts "leave_out_spares: $left_out spares of $::env(CHECK_SPARES) left out, so the scan checks count functional flops only"
