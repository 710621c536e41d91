# CONSTRAINTS
set func_sdc constraints/ess_slice_fast.func.sdc

# FLOORPLAN
# The grade's RTL froze at 48.19% in the released outline, which G4 keeps (record grade-closure).
set utilization 0.482

# PLACEMENT
# The placer kept each lane's one-hot registers in a corner with the rest of its level logic, up to 90 um
# from the select gates they drive along the column. Placed at their loads, and the placer run again round
# them, the lanes' S0 gained 60 to 100 ps at global route (record grade-placement).
set fanout_placed_registers {{^g_lane\[\d\]\.u_lane\.state_(group|offset)_hot\[\d+\]_reg$}}

# CLOCK TREE AND HOLD
# With the one-hots at their loads, S0 and S3 keep 60 ps or more at global route and S1 and S2 are the
# tightest stages. No state gate moves up the tree. The expansion registers are clocked 35 ps late for S1,
# and the decision registers 40 ps late, so that S2 keeps its time and S3 gives it back.
set early_clock_cells {}
set late_clock_gates {g_lane*u_gate_exp.u_cell* 35 g_lane*u_gate_dec.u_cell* 40}
# Each lane's level registers sit at the east edge and its one-hots along the column, up to 150 um from the
# median of their gate's registers. Those groups get copies of the gate (record grade-tree).
set clock_gate_copies {g_lane*u_gate_* 50}
set clock_net_span 40
set register_tree_lag 15

# POWER GRID
# Most of the released drop lay in the rails and via stacks at the north end of the pass-through
# channel, where the nearest M5 pairs stood 4 um inside it. The M5 pattern moves 51 tracks east, so a
# pair stands just inside each side of the channel, and M8 doubles. M9 stays where the chip lands.
# The channels inside the two lattice pairs had one M5 pair each, at their centre, and a trunk clock
# buffer at a row end there drew 7.7 mV on VDD. Two more pairs, 56 tracks either side of the centre,
# stand in each of those channels (record grade-tree).
set grid_straps {
    M5 {0.12 0.072 5.4 2.748}
    M5 {0.12 0.072 81.0 48.66}
    M5 {0.12 0.072 81.0 54.036}
    M6 {0.288 0.096 5.4 0.513}
    M7 {0.544 4.856 10.8 2.7}
    M8 {1.6 1.1 5.4 1.9}
    M9 {1.6 3.8 10.8 4.0}
}
