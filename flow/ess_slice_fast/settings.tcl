# CONSTRAINTS
set func_sdc constraints/ess_slice_fast.func.sdc

# CLOCK TREE AND HOLD
# With the level one-hot, S0 has over 100 ps to spare from the state registers, and S1 is the tightest
# stage. No state gate moves up the tree. The expansion and decision registers are clocked late instead,
# which gives S1 the time and takes it back from S3 through S2.
set early_clock_cells {}
set late_clock_gates {g_lane*u_gate_exp.u_cell 25 g_lane*u_gate_dec.u_cell 25}
