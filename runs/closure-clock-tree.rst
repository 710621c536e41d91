=================
Clock tree trials
=================

The first full pass had 130 ps of register skew at SS and 108 ps at FF, a latest arrival of 290 ps
at FF, 414 leaf pins at up to 175 ps of slew at TT, and 8,508 hold buffers (5,864 at the tree and
2,644 at global route). We built the tree again on one placement with one change at a time and
read the arrivals and the hold endpoints before repair.

Tree settings
=============

Placement of the first full pass, clock stage without repair, placement parasitics, arrivals of
the 7,534 core registers at SS. Hold endpoints are those within 5 ps of a miss at FF, scan shift
paths included, since the flow leaves scan enable free.

.. list-table::
   :header-rows: 1

   * - trial
     - mean
     - earliest
     - 5th to 95th percentile
     - latest
     - hold endpoints
     - of which scan
   * - stock settings, ICGx1
     - 406.0 ps
     - 339.6 ps
     - 379.2 to 430.8 ps
     - 443.6 ps
     - 2,532
     - 1,454
   * - with ``-balance_levels``
     - 406.0 ps
     - 339.6 ps
     - 379.2 to 430.8 ps
     - 443.6 ps
     - 2,532
     - 1,454
   * - ICGx2, leaf clusters of 16 within 30 um
     - 390.8 ps
     - 299.0 ps
     - 371.7 to 405.0 ps
     - 413.8 ps
     - 2,130
     - 1,352
   * - ICGx3, clusters of 12 within 25 um
     - 390.5 ps
     - 299.7 ps
     - 372.5 to 405.4 ps
     - 414.9 ps
     - 903, scan chains reordered
     - 41, scan chains reordered
   * - ICGx4, clusters of 16 within 30 um
     - 392.4 ps
     - 299.0 ps
     - 373.3 to 406.1 ps
     - 416.4 ps
     - 2,492
     - 1,420
   * - ICGx2, clusters of 16, scan chains reordered
     - 390.8 ps
     - 299.0 ps
     - 371.7 to 405.0 ps
     - 413.8 ps
     - 718
     - 31

The doubled gates and the smaller clusters took 15 ps off the mean and 30 ps off the latest
arrival. Larger gates or smaller clusters gained nothing more. The few registers at 299 to 315 ps
sit on the trunk, and the flow now delays each register more than 25 ps ahead of the earliest
twentieth. Reordering the scan chains by leaf clock net removed almost every scan shift path from
hold repair. Of the 718 endpoints left, 320 were the pass-through inputs and 139 the copy from
the next to the current column.

Taps and targets
================

On the placement of the new floorplan (trial P0), with repair, hold buffers at the tree stage:

.. list-table::
   :header-rows: 1

   * - trial
     - hold buffers
     - cause found
   * - macro tap at the macros' centre, pass-through at the port registers' mean
     - 2,811 BUFx2
     - 640 on the pass-through inputs
   * - targets taken after the macro tap is connected
     - 3,028 BUFx2
     - the tap's 100 um of wire on the clock port's net had made the core tree 36 ps later than
       the targets of the AXI and macro delays; 1,524 buffers on the pass-through inputs, which
       sat 40 ps after the reference register at FF
   * - pass-through 25 ps ahead, HB delay cells allowed
     - 1,456 HB4
     - 636 on the pass-through inputs
   * - macro tap from the port through a buffer at the macros' centre
     - 1,341 HB4
     -

The clock check of the project (``scripts/check_clock_tree.tcl``) on the last trial's tree stage,
placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit SS / FF
   * - core register arrivals
     - 353.5 to 422.1 ps
     - 203.1 to 260.8 ps
     - 450 / 280 ps latest
   * - core skew
     - 68.6 ps
     - 57.7 ps
     - 120 / 70 ps
   * - AXI mean from core mean
     - +6.0 ps
     - +5.0 ps
     - 30 ps
   * - macros ahead of the core mean
     - 53.1 to 69.2 ps
     - 25.5 to 40.4 ps
     - 20 to 150 ps

With the tap at the clock port alone, the east macros were 47 ps ahead at SS and 13 ps at FF,
since the wire is a larger share of the tap's delay at FF. The buffer at the macros' centre and a
target of 70 ps at SS fixed that. These figures rest on placement parasitics and the SRAMs'
typical-only views; the routed figures are in the record of the closure run.
