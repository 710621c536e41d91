==================
Seeded placement
==================

The first full pass placed at a density of 0.45 and spread every unit over the whole core
(586,827 um of wire). We tried to place from the data flow instead, as the floorplan of the
specification draws it: the column band under the macro row with quarter m under macro m, and the
lanes with their staging registers on either side of the pass-through channel. The netlist is
flat, so only registers carry their unit's name. We therefore seeded the registers and let the
placer put the logic around them.

Method
======

Trial runs on the floorplan of commit 6bfc9e3 (new grid, index macros apart), 4 threads, placement
stage only:

- a quick first placement (``global_placement -skip_nesterov_place``) gave each register's order;
- each unit's registers were spread by rank over its region (column quarters 14 um high under the
  macros, lanes 20 um apart at the centre) and set FIRM;
- the timing-driven, routability-driven placement then placed the rest, and the registers were
  released before legalization.

Result
======

.. list-table::
   :header-rows: 1

   * - run
     - density
     - outcome
   * - P0, no seeds
     - 0.45
     - converged, +11.0 ps at SS, 440,814 um of half-perimeter wire
   * - P1, seeds
     - 0.45
     - overflow still 0.58 after 1,850 iterations, wire estimate 6.5 mm x 1,000, stopped
   * - P2, seeds
     - 0.55
     - overflow stuck at 0.346 with the density penalty at 1e29, stopped

The seeds were spread evenly over their regions, but the placer takes fixed cells as obstacles and
the logic of each register had nowhere to go near it: the bins under the seeds stayed over-full
and the density penalty diverged. Seeding registers needs the logic of each unit in the same
region (a hierarchical netlist or a fence per unit derived from connectivity), which we did not
have time to build in this round. The flow keeps the density of 0.45, and finding C1 stays open.
