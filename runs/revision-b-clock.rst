=========================================
Revision B: clock tree and drive recovery
=========================================

The breakdown of release 1.5 (record revision-b-breakdown) puts 4.49 mW of sign-off's 19.08 mW of
standard-cell power in the clock tree, with 1,229 clock buffers of which 916 are BUFx12, and 475 dummy
loads that the tree builder adds for balance. We rebuilt the clock stage of release 1.1 on release
1.1's own placed database with other tree options, one trial at a time, and measured each with the
project's power check (``scripts/power_ratios.sh``, standard cells without the pass-through, the
testbench's netlist activity, placement parasitics) and with the clock check at SS
(``scripts/check_clock_tree.tcl``, ``CLOCK_STAGE=clock``). The trials ran on 4 threads each, from copies
of the clock stage script with the one command changed, outside the repository.

Where the BUFx12 come from
==========================

The released stage asks for BUFx4, BUFx8 and BUFx12 with a BUFx12 root. Taking BUFx12 off the list
(trial 1) left 452 of them. They are the leaf drivers (``clkbuf_*__f_*``), for which the tree builder
takes the root buffer whatever the list or ``-sink_clustering_buffer`` says (trials 5 and 7). A BUFx8
root made every tree buffer a BUFx8 (trial 8). Each lane gate drives 119 to 459 registers through 21
to 41 buffers in three or four levels, since the tree splits regions down to 8 sinks.

Trials
======

Full-load power is the project's figure at the clock stage, in mW. Release 1.1's own clock stage is
the first row. Latest register and skew are for core_clk at SS, against limits of 450 ps and 120 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - root, tree and leaf buffers
     - clusters
     - full load
     - latest, skew
   * - release 1.1
     - BUFx12 root and leaves, list 4/8/12
     - 16, 30 um
     - 14.023
     - 381.3, 83.0 ps
   * - 1
     - BUFx12 root and leaves, list 4/8
     - 30, 40 um
     - 13.661
     - 398.3, 62.7 ps
   * - 4
     - as 1, BUFx4 clusters
     - 30, 40 um
     - 13.571
     - 421.5, 95.2 ps
   * - 7
     - BUFx12 root and leaves, BUFx4 tree
     - 16, 30 um
     - 13.471
     - 440.6, 68.5 ps
   * - 8
     - BUFx8 throughout
     - 16, 30 um
     - 13.400
     - 411.7, 68.5 ps
   * - 9
     - as 7
     - 24, 40 um
     - 13.365
     - 449.4, 77.0 ps
   * - 13
     - BUFx8 root and leaves, BUFx4 tree
     - 16, 30 um
     - 13.311
     - 445.4, 111.9 ps
   * - 14
     - BUFx8 throughout, no dummy loads
     - 16, 30 um
     - 13.142
     - 397.5, 88.0 ps
   * - 16
     - BUFx6f throughout, no dummy loads
     - 16, 30 um
     - 12.857
     - 374.3, 62.7 ps
   * - 17
     - BUFx8 throughout, no dummy loads
     - 24, 40 um
     - 12.912
     - 399.5, 58.6 ps
   * - 18
     - BUFx6f throughout, no dummy loads
     - 24, 40 um
     - 12.752
     - 382.5, 63.4 ps

A BUFx4 root and leaves (trials 10 and 11) put the latest register at 505.5 and 531.8 ps, over the
limit. Without dummy loads the tree is both cheaper and earlier. The cell and macro area after the
stage's repairs was 14,183 um² in release 1.1 and 14,095, 14,045, 14,051 and 14,021
um² in trials 14, 16, 17 and 18, and the trials left 1,091, 910, 908 and 750 hold buffers against
1,054 in release 1.1's clock stage. Every trial met setup at the clock stage (worst +0.1 to +7.1 ps)
and hold after repair.

Revision B takes trial 16's options (``flow/ess_slice_b/settings.tcl``, section CLOCK TREE): 1.17 mW
off release 1.1's 14.02 mW and 138 um² off its area after the stage. Trial 18 came out 0.10 mW and
24 um² better still, but it finished after revision B's run had started with trial 16's options, and
its leaf nets of up to 24 registers within 40 um were not judged for clock-pin slew. It is the next
candidate if the area or power goal needs more.

Drive recovery
==============

``repair_timing -recover_power 100`` after the tree, keeping 10 ps of setup slack, resized 4,085 cells
down on trial 8's database and took 19 um² off. The downsized drivers then left 1,045 nets over the
slew limit with the flow's 20% margin, and 586 over the limit itself on trial 14's database. The slew
repair that must follow put back 1,388 and 797 buffers.

.. list-table::
   :header-rows: 1

   * - database
     - repair after recovery
     - cells, mW
     - pass-through, mW
     - cell and macro area, um²
   * - trial 8
     - none
     - 13.400
     - 2.481
     - 14,126.6
   * - trial 8 recovered
     - slew and capacitance at 20%
     - 13.362
     - 2.603
     - 14,222.1
   * - trial 14
     - none
     - 13.142
     - 2.476
     - 14,095.1
   * - trial 14 recovered
     - slew and capacitance at the limit
     - 13.101
     - 2.441
     - 14,151.3

At best recovery gains 0.08 mW and costs 56 um² of area, which revision B does not have to spare
(goal 7,046.57 um² with 65.3 um² of spares). Revision B runs no recovery step. The resizer offers no
recovery that keeps a slew bound, so this stays open as a lever.

Not checked
===========

- The trials ran on release 1.1's netlist and placement, not revision B's, and with the project's power
  setup, which misses the activity of the lattice read data (record revision-b-breakdown). Revision B's
  own figures are sign-off's, in its run records.
- Trials 2, 3, 5, 6, 10, 11, 12 and 15 are not in the table: 2 and 5 were close to 1 and 8, 3 and 6 were
  stopped, 10 and 11 missed the insertion limit, and 12 and 15 were not measured.
- Trials 8 and 14 of the drive recovery table ran with BUFx8, before the change to BUFx6f.
