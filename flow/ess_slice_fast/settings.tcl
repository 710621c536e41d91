# CONSTRAINTS
set func_sdc constraints/ess_slice_fast.func.sdc

# CLOCK TREE AND HOLD
# With the level one-hot, S0 has over 100 ps to spare from the state registers, and S1 is the tightest
# stage. No state gate moves up the tree. The expansion and decision registers are clocked late instead,
# which gives S1 the time and takes it back from S3 through S2.
set early_clock_cells {}
set late_clock_gates {g_lane*u_gate_exp.u_cell 25 g_lane*u_gate_dec.u_cell 25}

# POWER GRID
# Most of the released drop lay in the rails and via stacks at the north end of the pass-through
# channel, where the nearest M5 pairs stood 4 um inside it. The M5 pattern moves 51 tracks east, so a
# pair stands just inside each side of the channel, and M8 doubles. M9 stays where the chip lands.
set grid_straps {
    M5 {0.12 0.072 5.4 2.748}
    M6 {0.288 0.096 5.4 0.513}
    M7 {0.544 4.856 10.8 2.7}
    M8 {1.6 1.1 5.4 1.9}
    M9 {1.6 3.8 10.8 4.0}
}
