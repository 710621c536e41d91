=====================
Closure: skew, margin
=====================

This run took the release-1.0 flow with three changes aimed at the level-select decode, and the
ECO stage of flavour swaps. It was made in a fresh clone with the synthesis output of
release-1.0 copied in (the RTL and synthesis script are the same, and the stage checksums kept
synthesis from running again): ``make route NUM_THREADS=11`` at commit 14ff5d2, then ``make eco``
and ``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` at 5f715ae, which differs from 14ff5d2
only in the ECO script, the Makefile and documents.

Causes read from release-1.0
============================

- The decode's launching state registers reached their clock 46 ps after the capturing select
  registers, on gated trees of equal depth. As endpoints, the state registers had 78 ps (lane 1)
  and 211 ps (lane 0) of setup slack, so their trees can run early.
- Global route estimated the decode's data path 127 ps shorter than the extraction. A global
  route of release-1.0's tree database, written as SPEF and compared net by net with the sign-off
  extraction, read nets above 2 fF 4 to 10% low on average (p90 30% low). The decode's nets were
  in the tail: 11.5 against 15.8 fF, 24.3 against 36.6 fF.

Fixes
=====

- Each lane's state gate hangs one level up the tree, on the input net of its leaf buffer
  (``clock.tcl``), and the steps that delay early trees and registers leave those trees alone.
- The signal layers' capacitance is scaled by 1.08 in every estimate (``flow.tcl``).
- Setup is repaired at global route with 30 ps of margin (``groute.tcl``).
- The ECO stage moves LVT cells on failing setup paths and the drivers of pins over the slew
  limit to SLVT, keeping every wire (record eco-stage).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - hold WNS at FF
     - note
   * - placement
     - −29.5 ps
     - −33.7 ps
     - not timed
     - as release-1.0
   * - clock tree
     - +0.8 ps
     - 0
     - +5.0 ps
     - 510 hold buffers (273 in release-1.0)
   * - global route
     - +30.0 ps
     - 0
     - +1.8 ps
     - no overflow; 87 hold buffers; peak 5.4 um bin at 100%
   * - detailed route
     -
     -
     -
     - 0 violations after 9 iterations (22,703, 4,754, 4,279, 359, 60, 10, 8, 8, 0), 58 min on 11
       threads, 25.0 GB
   * - ECO, own extraction
     - −38.1 ps, 24 endpoints
     - −300.6 ps
     - −17.0 ps (at SS)
     - before the swaps
   * - ECO, after the swaps
     - +7.1 ps
     - 0
     - −17.0 ps (at SS)
     - 117 cells to SLVT for setup, 24 for slew
   * - sign-off
     - met at every corner (+7.1 ps)
     - 0
     - −11.6 ps at FF, −17.0 ps at SS, 1 endpoint
     -

The verdict line::

    SIGNOFF FAIL ess_slice (not signed off): 24 passed; failed: ir, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met at every corner for the first time, and the project's clock check passes at both
corners (register skew 98.7 ps at SS and 63.9 ps at FF, against 115.5 and 77.5 in release-1.0).
The power ratios hold (half load 63.4%, idle 9.9%), and the SLVT share is 21.0%. New misses:

.. list-table::
   :header-rows: 1

   * - check
     - release-1.0
     - this run
     - cause
   * - setup at SS
     - −93.8 ps, 99 endpoints
     - +7.1 ps
     -
   * - hold
     - −0.3 ps at FF, 1 endpoint
     - −17.0 ps at SS, −11.6 ps at FF, 1 endpoint
     - ``lattice_macro_address[27]`` on the ungated tree, 47 ps ahead of the mean at SS on the
       tree estimate and 62 ps at FF after extraction, drives the scan input of a flop on a gated
       tree where its chain wraps round. Global route read it above +1.8 ps.
   * - slew at SS
     - 3 pins, 333.7 ps
     - 17 pins, 355.2 ps
     - the pass-through inputs: one BUFx2 at each north pin drives about 39 fF of wire to its
       flop in the south. Global route read no pin over the limit.
   * - port skew at SS
     - 66.6 ps, 3 registers
     - 48.9 ps, ``sd_out_valid`` (limit 47.1)
     - ``sd_out_valid`` sits on the same early branch of the ungated tree
   * - static drop
     - 0.95%
     - VSS 2.25%, VDD 1.97%
     - at ``input7828`` (79.5, 154.4 um), among the pass-through input buffers at the north
       edge of the gap, which now switch the whole wire to the south
   * - scan-output port buffers
     - 2 missing
     - none missing
     -

Figures: 49,940 cells, 6,986 um² of cells, 567,761 um of wire, 50.56 mW at TT with the macros'
estimate.

What the next run carries
=========================

Commit d84f773 follows from these misses: repair buffers every wire over 120 um (place, tree and
global route), hold is repaired with 10 ps of margin, and the tree stage delays every register
more than 10 ps ahead of the earliest twentieth, which takes in ``lattice_macro_address[27]``,
``[16]``, ``[24]`` and ``sd_out_valid``. The ECO stage also repairs hold at both corners.

.. image:: closure-skew-margin-layout.png

Congestion of the global route after repair:

.. image:: closure-skew-margin-congestion.png
