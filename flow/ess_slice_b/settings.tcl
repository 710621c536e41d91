# POWER GRID
# The grade's grid below M9. A pair of M5 straps stands just inside each side of the pass-through channel and
# two more pairs in each lattice channel, and M8 runs every 5.4 um. On release 1.1's database this took the
# static drop from 1.18% to 0.69% on the worse rail, with the M9 straps where the chip's grid lands.
set grid_straps {
    M5 {0.12 0.072 5.4 2.748}
    M5 {0.12 0.072 81.0 48.66}
    M5 {0.12 0.072 81.0 54.036}
    M6 {0.288 0.096 5.4 0.513}
    M7 {0.544 4.856 10.8 2.7}
    M8 {1.6 1.1 5.4 1.9}
    M9 {1.6 3.8 10.8 4.0}
}

# CLOCK TREE
# The released clock stage builds its tree with fixed options, under which the root buffer (BUFx12) also
# drives every leaf and the builder adds dummy loads for balance (475 cells, 62 um2 in release 1.1). On
# release 1.1's placement, BUFx6f throughout and no dummy loads took 1.17 mW off the standard cells at
# full load and 50 um2 off the area of BUFx8 throughout, with the latest register at 374 ps and a skew of
# 63 ps at SS (record revision-b-clock). Revision B puts its own options in through a wrapper of the command.
set clock_tree_options {
    -root_buf BUFx6f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
    -tree_buf BUFx6f_ASAP7_75t_L -sink_clustering_buffer BUFx6f_ASAP7_75t_L -dont_use_dummy_load
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30
}
# Timing-only sessions (the views' readback) have no tree command, and leave it as it is.
if {[info commands clock_tree_synthesis] ne "" && [info commands released_clock_tree_synthesis] eq ""} {
    rename clock_tree_synthesis released_clock_tree_synthesis
    proc clock_tree_synthesis {args} {
        puts "clock: tree options $::clock_tree_options"
        released_clock_tree_synthesis {*}$::clock_tree_options
    }
}
