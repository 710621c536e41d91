=====================================
Speed grade: tree targets and the grid
=====================================

The grade's second build (record grade-closure) failed sign-off on the static drop of ``VDD`` alone,
and the project's checks on its tree targets and on the floorplan utilization. This run changes the
grade's settings and the tree stage for all three, at commit 103ecca, and builds the grade again from
the floorplan with ``make fast-clock``, ``make fast-groute`` and ``make fast-finish``, each with
``NUM_THREADS=8``. The placement came out as before, because the grid does not reach the placer.

Static drop
===========

The sign-off solve of grade-closure puts the worst ``VDD`` point at (139.37, 83.43) um, on one row at
the east end of the channel inside the second lattice pair. A BUFx12 of the core tree
(``clkbuf_1_1_0_clk_regs``) and its dummy load sit there, and that row falls 4.8 mV along 2.5 um of
rail. The channel's rows run from x = 129.88 to 139.80 um. Of the three M5 pairs that cross it, those
at 129.2 and 140.0 um lie in the macro halos and carry no rail vias, so the whole channel was fed by the
pair at its centre (134.6 um). The first lattice pair's channel has the same layout. Making the rails
ideal took the drop at that point from 7.68 to 2.59 mV, and making the V2 to V4 stacks ideal took it
to 5.95 mV.

Two more M5 pairs stand in each of those channels, 56 tracks (2.688 um) either side of the centre pair,
as a second and third M5 entry of ``grid_straps`` with a pitch of 81 um, the distance between the two
channels. The solve of the sign-off command was repeated on copies of grade-closure's routed database
with only the grid rebuilt:

.. list-table:: Static drop on grade-closure's database, worst point per rail
   :header-rows: 1
   :widths: 34 33 33

   * - grid
     - ``VDD``
     - ``VSS``
   * - grade-closure
     - 1.097% at (139.37, 83.43)
     - 1.072% at (139.37, 154.44)
   * - extra pairs 1.25 um west of the aim
     - 0.634% at (89.18, 154.17)
     - 0.831% at (88.64, 154.44)
   * - extra pairs at the centre pair ±2.688 um (taken)
     - 0.634% at (89.18, 154.17)
     - 0.831% at (88.64, 154.44)

In both the worst points moved to the top rows of the pass-through channel, which the new pairs do not
reach. The pairs take 28 more M5 tracks, all in the two channels (271 of 3,831 against 243).
``check_power_grid`` passed on both nets of the rebuilt copies. The figure that counts is the
``ir`` check on this build's own routed database, below.

Tree
====

The latest registers of grade-closure were lane 0's level registers at the east edge (x = 181 to
185 um), 489.0 ps at SS behind the split buffers, while their gates stand at x = 94 um and the median
of their gates' registers near x = 27 to 45 um. The one-hot state registers, which the placement puts at
their loads along the column, spread each state gate's tree over 150 um. The earliest were the 236
registers without a gate, which the tree builder gives a tree of their own: extraction read them
27.5 ps earlier at SS (13.1 ps at FF) than the tree stage's estimate, against about 5 ps for the gated
trees, so they came out at 332.3 ps, 34 ps ahead of the mean.

Two steps of the tree stage, off in the released settings, address these:

- ``clock_gate_copies``: registers of a lane gate further than 50 um from the median of that gate's
  registers are taken in groups within 30 um of the furthest one, and each group gets a copy of the
  gate at its centre, on the same enable and test enable. The grade's tree got 23 copies: one per
  lane gate for the level registers at the east edge (8), 9 for the state registers along the column,
  and 6 for groups of one to 15 registers elsewhere. The late-gate patterns take the copies too.
- ``register_tree_lag``: the root of the ungated registers' tree gets delay buffers up to 15 ps after
  the core registers' mean. One BUFx4 put it at 19.6 ps after the mean at SS.

.. list-table:: Tree stage after repair, against grade-closure's tree stage
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - grade-closure
     - this run
   * - setup / hold
     - +0.1 / +9.9 ps
     - +1.3 / +10.0 ps
   * - core registers at SS, earliest to latest
     - 353.0 to 472.3 ps, mean 387.6 ps
     - 335.8 to 409.8 ps, mean 362.3 ps
   * - register skew at SS / FF (limits 120 / 70)
     - 119.3 / 78.7 ps
     - 73.9 / 48.2 ps
   * - latest register at FF (limit 280)
     - 282.4 ps
     - 241.4 ps
   * - split buffers (``clock_net_span``)
     - 24
     - 2

Before repair the tree stage read −95.8 ps at ``g_lane[0].u_lane.sel_count1[11]_reg`` (S0), and repair
closed it by resizing 31 cells. The copies bring the lane's select and state registers closer to the
mean, which S0 spends. Global route then gave +30.1 ps setup and +10.0 ps hold after repair (−114.3 ps
before it, 658 endpoints), with no overflow, 27.96% of the tracks and 676,293 um of wire, against
+30.4 ps, +10.0 ps and 27.95% in grade-closure.

Floorplan utilization
=====================

The grade's RTL froze at 48.19% in the released outline, which G4 keeps, so the grade's settings set
``utilization`` to 0.482 and the specification's section Speed grade 1.125 GHz gives that figure.

Route, ECO stage and sign-off
=============================

Detailed route went from 23,939 markers to 5,049, 4,626, 218, 9, 2, 2 and 0, clean after 1 h 37 min
in the router (24.9 GB at most), with 574,676 um of wire and 667,541 vias. On the extracted database
the ECO stage started at −26.6 ps (21 endpoints, S0 from the state one-hots of both lanes, such as
``g_lane[0].u_lane.state_group_hot[5]_reg`` to ``sel_count1[10]``) and +1.1 ps hold. It found no net
over a limit and moved 144 cells to SLVT::

    eco: setup pass 0, 21 endpoints missed, 144 cells to SLVT
    eco: setup pass 1, 0 endpoints missed, 0 cells to SLVT

.. image:: grade-tree-congestion.png
   :width: 45%

.. image:: grade-tree-layout.png
   :width: 45%

The global-route congestion map (left) and the final layout (right).

``make signoff-fast SIGNOFF_ARGS=--record`` built the grade's views, read them back, ran sign-off with
``--record`` and then the project's checks::

    SIGNOFF PASS ess_slice_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures against grade-closure
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - grade-closure
     - this run
   * - setup at SS
     - +2.3 ps
     - +1.2 ps, ``g_broadcast_enable[1].g_word[4].odd_copy_reg`` to lane 1's ``sel_count0[6]``
   * - hold at FF / TT / SS
     - +0.3 ps at FF
     - +1.1 / +9.4 / +21.3 ps
   * - static drop, VDD / VSS (limit 1.08%)
     - 1.097% / 1.072%
     - 0.71% at (79.70, 77.49) / 0.82% at (83.51, 154.44)
   * - clock slew at TT (limit 60 ps)
     - 56.6 ps
     - 41.0 ps
   * - data slew at SS (limit 320 ps)
     - 315.7 ps
     - 312.6 ps
   * - port skew, core clock at SS (limit 44.4 ps)
     - 36.8 ps
     - 26.5 ps
   * - power at TT, workload
     - 55.05 mW
     - 55.07 mW (estimate, typical-only SRAM views)
   * - wire
     - 577,640 um
     - 574,676 um

.. list-table:: Project checks on the final database
   :header-rows: 1
   :widths: 26 14 60

   * - check
     - result
     - figure
   * - ``check-clock``
     - pass
     - latest register 397.6 ps at SS (limit 450) and 236.4 ps at FF (limit 280), register skew
       82.5 ps at SS (limit 120) and 53.7 ps at FF (limit 70), AXI mean +14.5 ps from the core mean
   * - ``check-floorplan``
     - pass
     - utilization 48.19% against 48% at the grade's RTL freeze
   * - ``check_vt_share.py``
     - pass
     - SLVT 19.8% of 51,853 cells (limit 35%)
   * - ``check_gated_flops.py``
     - pass
     - 96.8% of 7,933 flops behind 83 clock gates (limit 92%)
   * - ``check-scan``
     - pass
     - 12 chains of 661 to 662 flops, 8,712 samples
   * - ``check_xprop.sh``, ``check_lane_level.sh``
     - pass
     - 300 core cycles after reset release; 1,500 cycles, seed 1
   * - power ratios
     - pass
     - half load 64.5% (limit 68%), idle 11.3% (limit 15%)
   * - ``check-views``
     - pass
     - nine views read back; the Liberty models at SS and FF within 0.5 ps of flat timing

The worst drop on VDD now sits under another trunk buffer of the core tree, ``clkbuf_1_0_0_clk_regs``,
at the west side of the pass-through channel, and on VSS at the channel's north inputs. Setup at SS
keeps 1.2 ps and hold at FF 1.1 ps, both on the thin side. The skew and insertion figures are read with
the extracted parasitics, where the tree stage had estimated 73.9 ps and 48.2 ps of skew.

A plain run on the same database afterwards (``signoff run signoff/ess_slice_fast.toml --out
build/signoff/ess_slice_fast_plain``) compared the new row as well::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ess_slice_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run here: a release run of the grade from a clean clone, and a second build of the grade to show
that it repeats on 8 threads.
