========================
Speed grade: first route
========================

The grade with the group and offset one-hot (record grade-select) and the second clock plan
(record grade-clock-plan) was built from synthesis to detailed routing at commit 4e71197 with
``make fast-clock NUM_THREADS=8``, ``make fast-groute NUM_THREADS=6`` and ``make fast-route
NUM_THREADS=8``. It still had the released grid below M9, since the grid of record grade-grid was
found while it ran.

Tree stage
==========

The tree stage ended at +0.5 ps setup and +9.7 ps hold after repair, with 1,070 hold buffers.
``scripts/check_clock_tree.tcl`` on the tree's database passed every item::

    PASS insertion_core_clk_ss: 7692 registers, 344.4 to 434.2 ps, mean 378.6 ps (limit 450)
    PASS skew_core_clk_ss: 89.8 ps (limit 120)
    PASS skew_core_clk_ff: 65.4 ps (limit 70)
    PASS macro_u_lattice_0.u_macro_ss: clocked 68.8 ps ahead of the core registers' mean (20 to 150)

Global route
============

The first global route needed 15 extra iterations and ended with no overflow, at 31.8% of the
tracks against 26.4% for release 1.1's run of this session::

    M4              594692        231341           38.90%             0 /  0 /  0
    M6              480154        154588           32.20%             0 /  0 /  0
    Total          3565275       1132911           31.78%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 763705 um

.. image:: grade-route-congestion.png
   :width: 45%

.. image:: grade-route-layout.png
   :width: 45%

Repair reached +18.9 ps on its own estimate, and the incremental reroute that follows each repair
took it back to::

    wns -40.3 ps
    tns -90.7 ps
    hold wns -5.5 ps
       -40.3  u_column_fetch.g_broadcast_enable[1].g_word[13].even_copy_reg/QN -> g_lane[1].u_lane.sel_count1[1]_reg/D
        -6.5  u_column_fetch.g_broadcast_enable[1].g_word[4].odd_copy_reg/QN -> g_lane[1].u_lane.sel_count1[3]_reg/D

Release 1.1 at the same stage reads +30.3 ps at 941.18 ps with no slew miss. Four S0 paths fail,
all from broadcast enables of lane 1. On the worst one an ``AO22x1`` of the broadcast drives
34.4 fF with 389 ps of slew, and its far load sees 498 ps. The enable launches at 396.5 ps and the
select register captures at 341.2 ps, 55 ps of skew against the path. Seven more pins miss the
320 ps slew limit, among them the inputs of three leaf buffers of the register tree (424 ps), all
on the first-level net ``clknet_1_1_0_clk_regs``, which spans 90 by 125 um.

Placement
=========

The loop registers show how the placer split each lane. The level registers of every stage and
the group and offset one-hots sit at x = 160 to 200 um, toward the label pins on the east edge,
while the count registers of S0 and the index and sums of S1 to S3 sit further west: lane 0 at
x = 0 to 80 um and lane 1 at x = 40 to 160 um. Release 1.1 keeps each lane in one piece west of
the bank (lane 0 at x = 52 to 98 um).

.. list-table:: Register positions at placement, x in um (mean, standard deviation)
   :header-rows: 1
   :widths: 40 30 30

   * - registers
     - release 1.1
     - grade
   * - lane 0 state
     - 57.1, 9.3
     - 55.7, 71.4
   * - lane 1 state
     - 25.6, 22.4
     - 99.2, 45.1
   * - column bank (3,780)
     - 141.6, 26.2
     - 128.4, 35.9
   * - broadcast enables (60)
     - 132.6, 32.0
     - 128.1, 45.9

Each one-hot group bit fans out to 126 AND terms of its lane's select, so the one-hots at the east
edge drive wide nets back across the bank, and lane 1's select, the bank and the enables share the
south-east quarter, where the congestion map peaks. The probe at placement (record grade-select) showed no overflow there. The tree's trunk
nets and the 1,070 hold buffers came on top, and the global route then took 26% more wire than at
the probe.

Detailed route
==============

The router was given 64 iterations (``-droute_end_iter 64``). Release 1.1's run of this session,
on 7 threads beside other runs, went from 21,761 markers to 4,900, 4,200, 277 and 23 and ended
clean after 1 h 32 min. The grade, on 8 threads, went from 31,932 to 8,154, 6,924, 530, 57, 20 and
19, stayed at 19 through the stubborn-tile passes and ended clean in the eighth, after 1 h 54 min::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 658299 um.
    Total number of vias = 727752.

That is 20.6% more wire than release 1.1's 545,819 um.

ECO stage
=========

``make signoff-fast NUM_THREADS=8`` went on to the ECO stage. Its drive repair found two nets over a
slew or capacitance limit from the extraction and resized the broadcast's ``_56202_`` to
``AO22x2``, which put five nets to route with every other wire held. The router's checker then
found new markers around the long broadcast net ``net9151`` in every round (137 markers in the
region at the start, 153, 142, 141 and 141 after rounds 1 to 4), and the stage stopped as designed::

    eco: round 5 routes 5 nets, holds 53172 (141 without their non-default rule), 13 marker boxes
    eco: new checker markers after four rounds

The held wires leave no room for the wider net in the crowded quarter. The make stopped there, so
the flavour swaps, the views and the project's checks of ``make signoff-fast`` did not run.

Routed timing without the ECO stage
===================================

``make fast-finish FINISH_FROM=route`` wrote the final database from the routed one and extracted
it. At SS with the extracted parasitics::

    wns -48.0 ps
    tns -203.2 ps
    hold wns -8.0 ps
       -48.0  g_lane[0].u_lane.state_group_hot[14]_reg/QN -> g_lane[0].u_lane.sel_count2[11]_reg/D
       -37.9  u_column_fetch.g_broadcast_enable[1].g_word[13].even_copy_reg/QN -> g_lane[1].u_lane.sel_count0[1]_reg/D
        -8.7  g_lane[1].u_lane.state_group_hot[21]_reg/QN -> g_lane[1].u_lane.sel_count2[13]_reg/D

Every failing path is in S0. On the worst, the one-hot bit passes three buffers (293 ps) on its way
from the east edge to lane 0's select, the last gate drives 17.2 fF to the count register, and the
count register is clocked 42.7 ps before the one-hot register. Six data pins and two leaf-buffer
inputs of the tree (324 ps) miss the 320 ps slew limit, the worst again on the broadcast
(490 ps).

Sign-off of the routed database
===============================

``signoff run signoff/ess_slice_fast.toml`` on that final database (no ``--record``)::

    SIGNOFF FAIL ess_slice_fast (not signed off): 24 passed; failed: ir, slack, clocks, electrical, sdc, record; not applicable: antenna, rebuilt, levels, faults

It passed ``frozen`` (ports, pins, pin order and outline of release 1.1's database), placement,
routing, drc, lvs, equivalence, gate-level simulation, crossings, bench, coverage and mutants. The
failures:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - check
     - figure
     - cause
   * - slack
     - setup at SS −48.0 ps, 11 endpoints, TNS −203.2 ps; hold at FF −8.0 ps on one scan input
       (``lattice_macro_address[25]`` to ``odd_column[1789]/SI``)
     - S0 paths of the split lanes (above); the hold miss is what the ECO stage's swaps mend
   * - electrical
     - 8 pins over 320 ps of slew at SS, worst 489.9 ps on the broadcast
     - long broadcast wires driven by X1 cells
   * - clocks
     - 53 of 7,934 clock pins over 60 ps of slew at TT, worst 154.6 ps at
       ``g_lane[0].u_lane.sel_level[6]_reg/CLK``
     - that pin is a leaf of lane 0's select gate, whose registers lie from x = 40 to 200 um
   * - ir
     - 1.169% on ``VDD`` at (79.6, 79.1), 1.509% on ``VSS`` at (79.5, 154.4), limit 1.08%
     - the released grid; the grid of record grade-grid is set for the next build
   * - sdc
     - clock periods of 0.88889 and 1.77778 ns against 0.88888 and 1.77776 ns
     - the constraints wrote 888.89 ps; they now write 888.88 ps
   * - record
     - no row of ``ess_slice_fast`` in ``runs/signoff.csv``
     - no ``--record`` run yet

Sign-off read 55.57 mW at the workload at TT (estimate, typical-only SRAM views) and 7,313 um² of
cells. The project's own checks were not run on this database.

Next
====

- Lane placement from the data flow: each lane's one-hot and level registers must sit with its
  select and count registers, not at the east edge. Fences failed on this flat netlist (record
  lane-fences), so the next attempt works through the placer's inputs, for example the placement of
  those registers before global placement or net weights on the one-hot nets.
- The select registers should not be clocked early: the tree left them 40 to 55 ps ahead of their
  launching registers on the failing paths.
- The clock trunk net ``clknet_1_1_0_clk_regs`` needs a repeater or a shorter span.
- The broadcast's AND-OR drives long wires with X1 cells, which repair at global route did not fix
  because the reroute after repair lengthened them again, and which the ECO stage could not fix with
  the other wires held.
- The grid of record grade-grid is set for the next build; this build still had the released one.
