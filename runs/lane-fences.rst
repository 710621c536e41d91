===========
Lane fences
===========

The plan puts lane 0 west and lane 1 east of the pass-through channel in the south part. The
netlist is flat, and two attempts to get there without unit boundaries are recorded
(seeded-placement, placement-keep-outs). This third attempt gave each lane a fence.

Membership comes from connectivity on the floorplan database of commit 14ff5d2: every cell
named for a lane, and every cell in the fan-in cone of a lane register's data inputs (scan and
clock pins left out, stopping at registers and macros), joins that lane's group when it feeds one
lane only. This put 15,519 cells (1,829 um²) in lane 0, 15,429 (1,815 um²) in lane 1, and left
3,789 cells that feed both lanes, such as the column broadcast, to the placer. Each group got a
region in a south corner of the core, ``odb::dbRegion_create``, ``dbBox_create``,
``dbGroup_create`` and ``addInst``, and the placement stage ran as usual on 4 threads.

.. list-table::
   :header-rows: 1

   * - trial
     - region of each lane
     - density
     - result
   * - A
     - 75 × 45 um, inclusive
     - 0.45
     - GPL-0302 (density too low for the free area), then GPL-0305 (the placer diverged)
   * - B
     - 80 × 50 um, inclusive
     - 0.55
     - GPL-0305 after 2,120 iterations
   * - C
     - 80 × 50 um, exclusive
     - 0.55
     - stopped at 2,120 iterations, on the same course as B

In every trial the overflow of each lane group stayed at 1.95 from the first iteration while its
penalty rose to 1e33, and only the cells outside the groups converged (overflow 0.98 to 0.81).
The placer reported 8,192 um² of fixed instance area for each 4,000 um² region, more than the
region holds, which would keep the group from ever reaching its density. Where that area lies was
not traced. No placement came out, so there is no timing or congestion to compare.

C1 therefore stays open after three attempts. The lanes sit west of the channel as in
placement-keep-outs, and the decode paths are closed by the tree and the ECO stage instead
(record closure-skew-margin). A fence would need the lanes as hierarchical blocks, or a placer
whose regions count only their own area.
