# idle load read from the full-load dump
dict set activity idle $power_dir/full.vcd
