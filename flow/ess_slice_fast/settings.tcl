# CONSTRAINTS
set func_sdc constraints/ess_slice_fast.func.sdc

# CLOCK TREE AND HOLD
# With the level one-hot, S0 from the state registers has about 190 ps to spare at the tree and S1 none, so
# the select gates move one level up instead of the state gates. The broadcast enables launch S0's other
# half, the copy of the column, and move two levels up to keep that half ahead of the select registers.
set early_clock_cells {g_lane*u_gate_sel.u_cell 1 u_column_fetch.g_broadcast_enable*_copy_reg 2}
