# lockup latches bypassed and removed
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
}
