==========================
Revision B: first full run
==========================

Revision B's first build went from RTL to GDS and views in ``build/ess_slice_b`` on 8 threads, with the
scripts of commit d824092 (clock tree of trial 16 in record revision-b-clock, the spares step, and the
index macros' clock gates on the macro tap). ``signoff run signoff/ess_slice_b.toml --record`` then gave::

    SIGNOFF FAIL ess_slice_b (not signed off): 28 passed; failed: slack; not applicable: antenna,
    rebuilt, levels, faults, record

The lock was not compared, because this checkout lies away from the shared lock. ``record`` wrote the run's
20 figures to ``runs/signoff.csv``. The one failing item is a hold path in scan shift, which is open in
``signoff/pending``. Power, area, IR drop, frozen pins and outline, routing, DRC, LVS and equivalence pass.

.. image:: revision-b-layout.png

The picture is the final layout with the spare gates in red and the spare flops in green.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (``ess_slice-error-stop``)
     - revision B
     - limit or goal
   * - ``power_mw`` at the workload, TT (estimate)
     - 50.93 mW
     - 44.32 mW
     - ≤ 49.5 mW
   * - standard cells (``power_mw`` less ``macro_power_mw``)
     - 19.08 mW
     - 17.84 mW
     -
   * - macros (estimate)
     - 31.85 mW
     - 26.48 mW
     -
   * - ``clock_power_mw``
     - 4.49 mW
     - 3.14 mW
     -
   * - ``cell_area_um2`` with the spares
     - 7,112.65 um²
     - 7,010.88 um²
     - ≤ 7,046.57 um²
   * - static IR drop, worse rail
     - 1.176%
     - 0.678% (4.75 mV)
     - ≤ 1.13% per rail
   * - setup at SS
     - +9.4 ps
     - +0.17 ps
     - ≥ 0
   * - hold at FF
     - +6.7 ps
     - −8.3 ps at one endpoint
     - ≥ 0
   * - wire length
     - 547,384 um
     - 577,167 um
     -

The standard cells draw 1.24 mW less than in release 1.5, mostly in the clock tree (1.35 mW less in
``clock_power_mw``). That is short of the plan's 1.6 mW from the standard cells, and on the standard
cells alone ``power_mw`` would have been about 49.69 mW, 0.19 mW over the goal. The index macros' clock
gates take 5.37 mW off the macros' figure. That share rests on the macros' typical-only view, which
charges the full clock energy on every edge with or without ``ce_in``, so the true saving is smaller. The
goal is met with both, and not with the standard cells alone.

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
     - −39.0 ps (ideal clocks)
     - −9.4 ps
     - 13,862 um²
     - 512 spares, 57 cells moved by legalization, 0.81 um at most
   * - clock tree and macro gates
     - 0.0 ps
     - +10.0 ps
     - 14,138 um²
     - latest register 379.9 ps, skew 94.3 ps at SS
   * - global route
     - +30.3 ps
     - +10.0 ps
     - 14,175 um²
     - no overflow, worst 5.4 um bin at 100% of its tracks
   * - detailed route
     -
     -
     -
     - 0 router violations
   * - ECO stage (extracted)
     - +0.2 ps
     - −8.3 ps
     -
     - no net over a slew or capacitance limit, 90 cells to SLVT, 2 one flavour slower

The failing hold path runs from ``lattice_macro_address[18]_reg/QN`` to
``u_column_fetch.even_column[1873]_reg/SI``, a scan-shift step that also counts in functional mode at FF
because scan_en is left free. Global route read it with the 10 ps margin met. The ECO stage's hold swaps
found no cell left to slow on it.

Project checks
==============

On the final database: SLVT share 20.6% of 51,254 cells, 96.0% of 7,874 flops behind clock gates (the 64
spare flops listed), no unknown control output after reset, every floorplan item (29 of 29 with the
spares left out), scan shift through 12 chains of 650 and 651 flops, the clock tree at SS and FF (register
skew 89.9 and 53.6 ps, latest register 360.3 and 203.2 ps, the index macros 134.5 and 144.2 ps ahead of the
core registers' mean at SS), and the views' readback pass. The first readback stopped in every timing
session, because the settings' wrapper of the tree command renamed a command that a timing-only session
does not have. The wrapper now skips such sessions, and the readback of the same views then passed. Two
checks fail:

- ``make check-power``: the full load reads 12.72 mW and idle 9.9%, but half load reads 45.10 mW of which
  38.21 mW is leakage, 354% of full load. A single AND5x1 cell took 3.3 mW of leakage in the same analysis
  at global route, where its Liberty gives 1 to 2 nW per state, so the figure is not physical. Revision B
  without the index macros' clock gates read 62.5% at global route. The cause in the half-load activity has
  not been found, and the check stays failed.
- ``make revision-b-spare-map`` on the final database: ``wire11060``, a buffer added by the global route's
  repair after the spares were placed, lies 16.26 um from the nearest spare gate against 15 um. Every cell
  present at placement stays within 12.91 um. The spares step covers the cells that exist when it runs.

Not done
========

- The hold path has no ECO yet, so revision B is not signed off.
- Neither the half-load analysis nor the spare distance of late cells is fixed.
- The lock was not compared, and this is not a release run.
- The breakdown by part and kind of the final database (``scripts/power_kinds.tcl``) was not run.
