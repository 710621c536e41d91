============================
Speed grade: clock tree plan
============================

With the level one-hot (record grade-trial), the grade's placed loop had S0 at +172 ps or more and S1
at −19.6 ps, with ideal clocks. The released tree takes each lane's state gate one level up, for the
released S0, which leaves the state registers about 60 ps ahead of the core registers' mean. Two tree
plans were run from the same placement settings, each with ``make fast-clock NUM_THREADS=8``, and read
by ``scripts/check_clock_tree.tcl`` (register skew and insertion) and ``scripts/report_loop_slack.tcl``.

First plan: select gates and broadcast enables early
====================================================

Commit f5393e1 with ``early_clock_cells`` set to the select gates one level up and the 60 broadcast
enables of the column copy two levels up. The tree stage ended at +0.7 ps after repair, but::

    FAIL insertion_core_clk_ss: 7988 registers, 279.5 to 474.5 ps, mean 372.6 ps (limit 450)
    FAIL skew_core_clk_ss: 195.0 ps (limit 120)
    FAIL skew_core_clk_ff: 122.5 ps (limit 70)

Two levels up put 30 enable flops on each of the two first-level nets of the register tree. Their load
made every leaf below those nets later, and the latest registers (the label outputs, the output merge,
lane 0's loaded level and the column fetch's write requests) reached 461 to 475 ps. One enable ended at
279.5 ps. S0 from the enables stayed at +0.7 ps in lane 0, because the select registers moved up as
well. The run was stopped before global route.

Second plan: expansion and decision registers late
==================================================

Commit f644662. No cell moves up the tree, and the expansion and decision gates of both lanes get
delay buffers to 25 ps after the core registers' mean (``late_clock_gates``). S1 then has 25 ps more,
S2 keeps its time between two late edges, and S3 gives 25 ps, which it has since the state
registers are no longer early.

.. list-table:: Tree stage, SS, after repair
   :header-rows: 1
   :widths: 36 20 20

   * - figure
     - one-hot, released plan
     - second plan
   * - worst setup slack
     - +0.4 ps
     - 0.0 ps
   * - S0 from the enables, lane 0 / 1
     - +0.7 / +71.3 ps
     - +43.2 / +25.9 ps
   * - S0 from the state, lane 0 / 1
     - +190.5 / +315.8 ps
     - +126.0 / +290.6 ps
   * - S1, lane 0 / 1
     - +0.4 / +1.4 ps
     - +1.2 / 0.0 ps
   * - S2, lane 0 / 1
     - +28.4 / +28.7 ps
     - +19.1 / +27.0 ps
   * - S3, lane 0 / 1
     - +54.7 / +30.2 ps
     - +108.4 / +5.9 ps
   * - register skew at SS / FF
     - not read
     - 91.1 ps / 66.1 ps
   * - core registers' insertion at SS
     - not read
     - 342.8 to 433.9 ps, mean 376.3 ps
   * - hold buffers inserted at the tree
     - 614 (trial), not counted with the one-hot
     - 1,268

S3's worst path in lane 1 (+5.9 ps) starts at the column fetch's ``engine_primed`` register and
ends on the load select of ``state_index``, outside the loop. Repair stops at zero slack, so S1 at
0.0 ps shows where it worked, and the margin is judged after global and detailed routing. The late
edges doubled the hold buffers, because the short paths from the select registers to the expansion
registers (``sel_index`` to ``exp_index``) and from there to the decision registers now meet a later
capture.

The register skew target of the grade stays at the specification's 120 ps at SS and 70 ps at FF,
which the second plan meets at the tree. The macros keep their early tap 70 ps ahead of the core
registers' mean: at the tree the SRAM read had 449 ps and the flop-to-SRAM side 180 ps to spare, so
neither side asks for a different advance, and the earlier tap keeps the hold margin at the macro
inputs.

Not done here: the power grid of the grade (the design still has the released grid) and any routed or
extracted timing. Global and detailed routing of the second plan followed (runs table).
