# read data of every macro set to no activity once each dump is read
rename read_vcd read_vcd_of_dump
proc read_vcd {args} {
    read_vcd_of_dump {*}$args
    set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name=~fakeram_*"] \
        -filter "direction==output"] -activity 0 -duty 0
}
