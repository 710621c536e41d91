============================
Revision B: second full run
============================

Revision B's second build went from RTL to GDS and views in ``build/ess_slice_b`` on 8 threads, with the
scripts of commit dfbc478. Three things changed from the first run (record revision-b):

- the RTL holds off a group start decided in the cycle of an error report (``start_enable``,
  ``revision_b/patches/stop_start.patch``), which adds 0.66 um² at synthesis,
- the spares step also covers the band's row area, so that buffers added after placement stay within
  reach of a spare gate,
- a global-route step gives scan inputs fed from a flop on another clock net 15 ps of hold margin.

``signoff run signoff/ess_slice_b.toml --record`` in the project checkout, with the lock compared, gave::

    SIGNOFF OPEN ess_slice_b (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt,
    levels, faults, record

The run without ``--record`` before it read ``FAIL goals`` and ``FAIL record`` (wire length 593,645 um
against the first run's 577,167 um) and ``FAIL slack`` only on the pending row of the first run's hold
miss, which nothing failed under any more. That row was removed and the area miss was listed, and the
``--record`` run wrote the new figures to ``runs/signoff.csv``.

.. image:: revision-b-2-layout.png

The picture (``make revision-b-picture``) is the final layout with the spare gates in red and the spare
flops in green.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (``ess_slice-error-stop``)
     - first run
     - this run
     - limit or goal
   * - ``power_mw`` at the workload, TT (estimate)
     - 50.93 mW
     - 44.32 mW
     - 44.66 mW
     - ≤ 49.5 mW
   * - standard cells (``power_mw`` less ``macro_power_mw``)
     - 19.08 mW
     - 17.84 mW
     - 18.17 mW
     -
   * - ``clock_power_mw``
     - 4.49 mW
     - 3.14 mW
     - 3.23 mW
     -
   * - ``cell_area_um2`` with the spares
     - 7,112.65 um²
     - 7,010.88 um²
     - **7,099.57 um²**
     - ≤ 7,046.57 um²
   * - static IR drop, worse rail
     - 1.176%
     - 0.678%
     - 0.696% (4.87 mV)
     - ≤ 1.13% per rail
   * - setup at SS
     - +9.4 ps
     - +0.17 ps
     - +7.45 ps
     - ≥ 0
   * - hold at FF
     - +6.7 ps
     - −8.3 ps
     - +0.72 ps (SS +16.6, TT +7.9)
     - ≥ 0
   * - wire length
     - 547,384 um
     - 577,167 um
     - 593,645 um
     -

The area goal is missed by 53 um². The database grew against the first run at every stage: 13,895 against
13,862 um² of cells and macros after placement with the spares, 14,199 against 14,138 um² after the tree
and 14,244 against 14,175 um² after global route, before the scan-input step added 196 buffers
(20 um²). Synthesis differs by 0.66 um², so the rest comes from the repairs of a different placement.
The first run's logs are gone with its machine, and the growth was not traced by cell kind.
``ess_slice_b:goals:cell_area_um2`` stands in ``signoff/pending``.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup (SS)
     - hold (FF)
     - cell and macro area
     - notes
   * - placement with spares
     - +12.5 ps (ideal clocks)
     - −10.3 ps
     - 13,895 um²
     - 512 spares, 47 cells moved by legalization, 0.56 um at most; farthest cell 12.91 um from a
       group's line
   * - clock tree and macro gates
     - +0.3 ps
     - +10.0 ps
     - 14,199 um²
     - 900 and 33 hold buffers
   * - global route and scan-input hold
     - +30.0 ps
     - +10.0 ps
     - 14,264 um²
     - no overflow; 196 scan inputs under 15 ps on another clock net than their launch, 196 buffers
   * - detailed route
     -
     -
     -
     - 8 iterations (25,520, 6,773, 5,399, 415, 31, 6, 6, 0 violations), 2 h 11 min with CI and power
       runs beside it for the first hour
   * - ECO stage (extracted)
     - +7.4 ps
     - +0.7 ps
     - 14,264 um²
     - no net over a slew or capacitance limit, 99 cells to SLVT, 14 one flavour slower, 2 launch clock
       buffers one flavour slower

A scan-input margin of 20 ps, tried first on the same global route, took 442 buffers and 45 um² for
436 endpoints, which would have put the area further over the goal, so 15 ps was used.

Project checks
==============

On the final database (``make revision-b-checks``):

- pass: SLVT 19.9% of 52,151 cells, 96.0% of 7,874 flops gated (the 64 spare flops listed), no unknown
  control output after reset, the floorplan check with the spares left out, scan shift through 12
  chains of 650 and 651 flops, the views' readback, and ``check-stop-start`` (20 passes).
- ``make check-power`` with the new macro power views (record power-read-path): full 15.717 mW, half
  10.562 mW (67.2%), idle 1.314 mW (8.4%), and the read-data bad case rejected. The half-load leakage
  reads 0.117 mW.
- The spare map of the final database equals ``revision_b/spare_map.csv``, and every covered cell is
  within 13.17 um of a spare gate (a column bank clock buffer added by the tree) and 15.86 um of a spare
  flop.
- ``make check-clock`` **fails** at FF: register skew 72.4 ps against 70 ps (139.1 to 211.5 ps). At SS
  it reads 117.0 ps against 120 ps. The tree read 42.4 ps at FF on the placement estimate and 66.6 ps
  on the global routes, and the routed database before the ECO stage reads 72.4 ps too, so the ECO's
  swaps do not cause it. It stands in ``signoff/pending`` as ``check-clock-b``.

Not done
========

- The area and the FF skew are not closed, so revision B is not signed off. Each needs a change at the
  tree or the placement and a new run.
- This is not a release run, and release 2.0's release run was not made.
- The hold of the scan inputs is met with 0.7 ps at FF. No post-route hold ECO was written.
