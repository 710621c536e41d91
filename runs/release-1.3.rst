===========
Release 1.3
===========

Release 1.3 is commit 10151b8. The design and its databases are those of release 1.2: release
1.1's final database and the ECO status-lanes on it. What changed is around them:

- ``make signoff`` builds both databases and signs off both configurations
  (``signoff/ess_slice.toml`` and ``signoff/ess_slice_status.toml``), with the project's own
  checks on each, and fails when either fails.
- The ECO stage's drive repair places new cells on fill and routes only their nets with every other
  wire held, through procedures that the status-lanes ECO shares (record eco-stage).
- The bench has new checks against the mutant survivors of nine draws (record bench-survivors).
- The README lists the releases by commit.

How the run was made
====================

The run was one command in a clean clone of 10151b8, with ``build/`` a link to an empty folder under
/var/cache. The clone was not moved while it ran::

    make signoff NUM_THREADS=10 SIGNOFF_ARGS=--release

It took 1 h 48 min, from 04:08 to 05:57:

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - synthesis to global route
     - 04:08 to 04:21
   * - detailed route (50 min 31 s in the router, 24.1 GB at most)
     - 04:21 to 05:13
   * - ECO stage (no net over a limit, 130 cells to SLVT, 2 one flavour slower), final stage, GDS,
       views and their readback
     - 05:13 to 05:19
   * - status-lanes ECO (patched sources, edit, three router rounds, result), final stage, GDS,
       views and their readback
     - 05:19 to 05:31
   * - sign-off of ``ess_slice`` and the project's checks on release 1.1's database
     - 05:31 to 05:43
   * - sign-off of ``ess_slice-status`` and the project's checks on the ECO's database
     - 05:43 to 05:57

Other work ran beside it for the first minutes: the identity check of the ECO stage below on 10
threads, and ``.ci/run`` of the same commit.

Verdicts
========

::

    SIGNOFF PASS ess_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ess_slice-status: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs applied the release bars, and each record check compared its run with its own rows of
runs/signoff.csv and passed on 22 figures. The make ended with status 0. Every project check passed
on both databases: floorplan and chains, unknown outputs after reset (on the released and on the
patched RTL), SLVT share, gated flops, scan shift, clock tree at SS and FF, and the power ratios.

.. list-table:: Checks not judged
   :header-rows: 1

   * - check
     - configuration
     - reason printed
   * - frozen
     - ``ess_slice``
     - the configuration freezes nothing
   * - antenna
     - both
     - the kit has no antenna rules
   * - rebuilt
     - both
     - no [[rebuilt]] view is listed
   * - levels
     - both
     - no macro is a hardened block with a gds and no netlist
   * - faults
     - both
     - no [[fault]] is listed for this run

Identity with releases 1.1 and 1.2
==================================

Release 1.1's final database came out of the flow identical to that of release 1.1's run:
``final.v`` and ``final.def`` compare equal byte for byte, as do ``route.def`` and ``eco.def``. The
ECO stage found no net over a limit, so the drive repair wrote nothing and the swaps ran as before.
Of the earlier stages, the synthesis netlist and the floorplan, clock-tree and global-route DEFs are
identical too. The placement DEF differs from release 1.1's in the orientation of one flop
(``u_column_fetch.even_column[655]_reg``, S here and FS there), which the clock stage's legalization
takes back: its DEF is identical.

The ECO's ``eco_status.def``, ``final.def`` and ``final.v`` are identical to those of release 1.2's
run, so its layout picture is that of release 1.2 (runs/release-1.2-layout.png). The refactored ECO
scripts took the same three rounds, with the same markers, as in release 1.2.

Before the run, the ECO stage alone was run on a copy of release 1.1's routed database at 10
threads, and its ``eco.def`` was identical to that of release 1.1's run.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - ``ess_slice`` (release 1.1's database)
     - ``ess_slice-status`` (the ECO)
   * - setup at SS
     - +8.1 ps
     - +8.1 ps
   * - hold at FF, TT, SS
     - +5.9, +14.4, +24.5 ps
     - +5.9, +14.4, +24.5 ps
   * - clock-pin slew at TT, port skew at SS
     - 35.7 ps, 23.7 ps
     - 35.7 ps, 23.7 ps
   * - static drop
     - 1.18% (8.2 mV)
     - 1.18% (8.2 mV)
   * - power at the workload (TT)
     - 50.92 mW, of which macros 31.85 mW (estimate)
     - 50.92 mW, of which macros 31.85 mW (estimate)
   * - placed cells, cell area, wire
     - 50,829, 7,046.6 um², 545,820 um
     - 50,836, 7,047.3 um², 545,954 um
   * - DRC and router markers
     - 0 (49,501 markers in the 14 rules that stock blocks break, not judged)
     - 0 (49,510 such markers)
   * - frozen check
     - not an ECO
     - 7 cells added, none removed, resized or moved, 17 nets rerouted
   * - mutants, default draw
     - 29/30, control 18/20
     - 29/30, control 19/20
   * - coverage
     - 100% of lines, 99.5% of branches
     - 100% of lines, 99.5% of branches
   * - longest bench run
     - 192,023 cycles (113,191 in release 1.2's run)
     - 192,023 cycles

The other project figures equal release 1.1's: SLVT 21.2%, gated flops 96.8% of 7,809, register
skew 88.8 ps at SS and 62.8 ps at FF, half and idle load at 63.2% and 10.3% of full load. The views
of both databases read back, and the models agree with flat timing within 0.5 ps at SS and 0.6 ps
at FF.

Open items
==========

Nothing is open in signoff/pending. The margins stay thin and the lanes stay west of the channel,
as in release 1.1. The drive repair has finished on one real case only (record eco-stage). The
power and drop figures rest on the SRAMs' typical views and are estimates.
