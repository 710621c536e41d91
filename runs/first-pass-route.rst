=============================
First pass: detailed routing
=============================

The scan netlist went through placement, clock tree and global route, and detailed routing was
started on 12 threads. The run was stopped after three iterations because it was not converging.

Before routing
==============

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - hold buffers
     - note
   * - placement (scan stitched)
     - +38.8 ps
     - not timed
     -
     - 12 chains of 647 and 648 flops, one lockup latch
   * - clock tree
     - +1.6 ps
     - +4.8 ps
     - 5,657
     - AXI root 6 x BUFx4, macros 3 x BUFx4 ahead of their tap
   * - global route
     - −0.1 ps
     - +4.4 ps
     - 1,246
     - no overflow, 51% utilization with macros

Detailed routing
================

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time
   * - 0
     - 25,200
     - 12 min 26 s
   * - 1
     - 6,584
     - 18 min 54 s
   * - 2
     - 5,725
     - 17 min 00 s

Iteration 2 removed only 13% of the violations, almost all on M2 to M4 (eolKeepOut 1,503 on
M2, metal spacing 688 on M3, shorts 361 on M2). At that rate the router would have needed hours.

Cause
=====

The placement density map (yellow at the 60% target) shows the cells packed into the west, the
centre and the south, and the east third of the core empty. The congestion map of the global route
(our own guide count in 5.4 um bins, red at 98% of the tracks less the adjustment) has a solid red
block under the gap between the lattice pairs, where the column registers feed both lanes across the
pass-through channel.

.. image:: first-pass-density.png

.. image:: first-pass-congestion.png

At a density target of 0.60 the placer needs less than half of the free rows for about 6,000 um² of
cells, and it packs them where the nets pull, which is the crossing.

Fix
===

The placement density target is lowered from 0.60 to 0.45, so the cells need about 13,000 um² of
rows and must spread east. The lane loops, which had about 17 ps to spare at global route, may
lose some of it to longer wires; the clock and global-route stages repair setup.
