==================
Trial global route
==================

The balanced clock-tree database of the trial netlist (no scan, no early macro tap) was routed
globally on M2 to M7 with a quarter of every layer held back, then repaired for design rules,
setup and hold with the global route's parasitics.

Congestion
==========

The router needed extra iterations to clear overflow and ended with none::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              608140        182586           30.02%             0 /  0 /  0
    M3              777690        219650           28.24%             0 /  0 /  0
    M4              594871        127049           21.36%             0 /  0 /  0
    M5              647175        119748           18.50%             0 /  0 /  0
    M6              472453         74653           15.80%             0 /  0 /  0
    M7              542935         72400           13.33%             0 /  0 /  0
    Total          3643264        796086           21.85%             0 /  0 /  0

The map below is our own count of the route guides in 5.4 um bins, over all six layers, against
their tracks less the adjustment (yellow at 70%, red at 98% and above). It over-counts, because
each guide is a whole global-routing cell wide. It shows where the design review expected the
load (M10, R8): the pass-through gap between the lattice pairs, and the centre of the lane area
where the column broadcast crosses the pass-through channel. The rest of the block is below half.

.. image:: trial-global-route-congestion.png

Timing
======

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree (placement estimate)
     - global route
   * - setup WNS at SS
     - +3.8 ps
     - +0.2 ps
   * - setup TNS
     - 0
     - 0
   * - hold WNS at FF
     - +9.9 ps
     - +7.4 ps
   * - hold buffers added
     - 10,202
     - 1,238

The routed parasitics cost up to 33 ps at the packer word register, which repair recovered by
resizing 26 cells. The worst path is again a clock gate's enable (+0.2 ps, ``fifo_level`` to the
configuration gate).

Decided
=======

Detailed routing was started on this database to try the routing, fill and stream scripts, and the
full pass then went on with scan. The crossing in the centre is the place to watch in every later
run.
