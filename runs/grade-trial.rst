===========================
Speed grade: placed trial
===========================

Before any RTL change for the 1.125 GHz grade we ran release 1.2's function (the released RTL with the
status-lanes patch) through synthesis, placement and the clock tree with the grade's constraints
(888.89 ps, external delays 420, 375, 500 and 940 ps) and the released floorplan, grid and clock
settings. The command was ``make fast-clock NUM_THREADS=8`` at commit f5393e1 with an empty
``fast/rtl``, so the grade's sources were exactly the ECO's patched copy. Synthesis targets 889 ps.
The run then repeated with the one-hot level of the grade's lane (``fast/rtl/ess_lane.sv``).

Timing is at SS with scan flops, clock gates, 5% derates and 30 ps of uncertainty, from the placement
estimate of the wires. At placement the clocks are ideal. At the tree they are propagated and the
flow has repaired setup and hold. Each row is the worst path into the stage's registers, read by
``scripts/report_loop_slack.tcl`` on the saved databases.

.. image:: grade-trial-layout.png
   :width: 60%

Trial with the released RTL
===========================

.. list-table:: Worst setup slack at SS, ps (released RTL at 888.89 ps)
   :header-rows: 1
   :widths: 34 14 14 38

   * - endpoints
     - placement
     - clock tree
     - worst path at the tree
   * - lane 0, S0 select
     - +1.8
     - +4.3
     - broadcast enable ``g_word[4].odd_copy`` to ``sel_count2[17]``
   * - lane 0, S0 from the state
     - +1.8
     - +18.5
     - ``state_level[3]`` to ``sel_count0[2]``
   * - lane 0, S1 expand
     - +8.1
     - +0.4
     - ``sel_count1[11]`` to ``exp_sum3[87]``
   * - lane 0, S2 decide
     - +78.5
     - +31.2
     - ``exp_sum2[37]`` to ``dec_index[73]``
   * - lane 0, S3 state
     - +195.6
     - +103.7
     - ``group_active`` to ``state_index[54]``
   * - lane 1, S0 select
     - −33.3
     - +2.3
     - ``state_level[2]`` to ``sel_count2[10]``
   * - lane 1, S1 expand
     - +3.6
     - +0.5
     - ``sel_count1[11]`` to ``exp_sum3[103]``
   * - lane 1, S2 decide
     - +72.8
     - +26.8
     - ``exp_index[3]`` to ``dec_index[74]``
   * - lane 1, S3 state
     - +213.9
     - +126.8
     - ``group_active`` to ``state_index[9]``
   * - SRAM to column bank
     - +409.3
     - +449.7
     - ``u_lattice_0`` to ``even_column[339]``
   * - flops to SRAM
     - +297.1
     - +187.7
     - ``core_reset`` to ``u_lattice_3``
   * - ``client_*`` in, ``client_ready`` out
     - +178.6, +309.8
     - +105.1, +264.1
     -
   * - ``label_*`` out
     - +229.1
     - +240.8
     -
   * - ``sd_in_*`` in, ``sd_out_*`` out
     - +175.1, +221.4
     - +10.1, +146.1
     - ``sd_in_valid`` to the pass-through's clock gate
   * - ``s_axi_*`` in, out
     - +658.7, +595.7
     - +506.4, +588.0
     -

The whole block was at −33.3 ps (TNS −64.8 ps) at placement and +0.4 ps after the tree, where
repair had used 316 buffers for slew and wire length, 614 hold buffers and 21 resized cells. The
clock check (``scripts/check_clock_tree.tcl`` on the tree's database) read a register skew of
70.2 ps at SS (302.3 to 372.5 ps, mean 350.3 ps) and 40.1 ps at FF, and the macros 55 to 72 ps ahead
of the core registers' mean at SS. The design had 51,418 cells after the tree, 19.6% of them SLVT,
against 50,611 and 19.4% for release 1.1's tree stage at 941.18 ps.

Repair drives the tree stage to zero slack, so the figures there show where repair had to work, not
the margin. At placement, with ideal clocks, the loop splits by lane: S0 of lane 1 misses by 33 ps on
the level decode (``state_level`` to ``sel_count2``), and S1 of both lanes is within 8 ps on the
expansion and the three-operand sum. After the tree, S0 and S1 of both lanes end within 5 ps, and S0's
worst path in lane 0 starts at a broadcast enable of the column copy, not at the state. S2 keeps
27 to 31 ps and S3 over 100 ps. The column path and the ports have margin, except the pass-through
valid into its clock gate (+10.1 ps at the tree).

The table directs the RTL change to S0's level decode, as the design review's finding G1 expects, and
puts S1 next.

First change: the level one-hot
===============================

The lane keeps the level one-hot in ``state_level_hot`` beside the binary level, formed in S3 from a
decode made in S2, so S0 selects each count with one AND-OR over the 105 levels. The same run on the
changed RTL gave:

.. list-table:: Worst setup slack at placement, SS, ps
   :header-rows: 1
   :widths: 40 20 20

   * - endpoints
     - released RTL
     - one-hot level
   * - lane 0, S0 (worst of state and enables)
     - +1.8
     - +171.7
   * - lane 1, S0
     - −33.3
     - +200.4
   * - lane 0, S1 expand
     - +8.1
     - +6.2
   * - lane 1, S1 expand
     - +3.6
     - −19.6
   * - lane 0, S2 decide
     - +78.5
     - +54.2
   * - lane 1, S2 decide
     - +72.8
     - +56.5
   * - lane 0, S3 state
     - +195.6
     - +171.9
   * - lane 1, S3 state
     - +213.9
     - +72.4
   * - whole block (WNS / TNS)
     - −33.3 / −64.8
     - −19.6 / −40.5
   * - synthesized cells, area
     - 46,270, 12,709 um²
     - 50,463, 13,289 um²
   * - starting utilization
     - 47.84%
     - 50.01%

S0 gains about 170 ps in lane 0 and 230 ps in lane 1, and the block's worst placed path, now in S1,
is −19.6 ps, within 5% of the period (44.4 ps). The select costs about 4,200 cells and 580 um² more
than the group-and-offset select, and the flops rise from 7,809 to 8,229. S3 of lane 1 loses about
140 ps to the one-hot shift and the load decode but keeps 72 ps.

After the tree, with the released clock settings (state gates one level up), S0's worst path started
at a broadcast enable (+0.7 ps in lane 0), launched at 406 ps against a select register captured at
312 ps (its early arrival with the 5% derate). The enables sat on the latest leaves of the tree
(mean 392.7 ps against 361.7 ps for lane 0's select registers), and the state registers, which no
longer need an early clock, were still 60 ps ahead. The clock plan of the grade follows from this
(specification, section Speed grade 1.125 GHz): the select gates instead of the state gates move up
the tree, for S1, and the broadcast enables move further up, to stay ahead of the select registers.

Not done in this record: global and detailed routing, extraction and any sign-off check of the trial.
The SRAM paths rest on the macros' typical-only view and are estimates.
