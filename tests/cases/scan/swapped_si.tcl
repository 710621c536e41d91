# chain members from the chain file
set members {}
set handle [open $::env(SCAN_CHAINS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} continue
    if {[regexp {^flop (\S+) } $line -> name]} {
        dict lappend members $chain $name
    }
}
close $handle

# flop 100 of chain 2 and flop 300 of chain 5 trade scan inputs
set block [ord::get_db_block]
set first [[$block findInst [lindex [dict get $members 2] 100]] findITerm SI]
set second [[$block findInst [lindex [dict get $members 5] 300]] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first connect $second_net
$second connect $first_net
