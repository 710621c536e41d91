===========
Release 1.4
===========

Release 1.4 is commit 3eb69a3. It adds the speed grade at 1.125 GHz (144 GBd) beside release 1.3's
two databases, which do not change:

- ``ess_slice``: release 1.1's final database, as in release 1.3.
- ``ess_slice-status``: the ECO status-lanes on it (release 1.2), as in release 1.3.
- ``ess_slice_fast``: the speed grade, with release 1.2's function, ports, pins, outline and macros
  at 888.89 ps (record grade-tree, whose build this run repeats).

``make signoff`` builds the three databases from a clean clone, signs off each with the sign-off
command and runs the project's own checks on each, and fails when any fails.

How the run was made
====================

The run was one command in a clean clone of 3eb69a3 at /var/cache/withernsea-ess/rel14/repo, with
``build/`` a link to an empty folder under /var/cache. The clone was not moved while it ran::

    make signoff NUM_THREADS=10 SIGNOFF_ARGS=--release

The released databases build on 10 threads, as in release 1.3's run. The grade builds on 8 threads
whatever ``NUM_THREADS`` says (``FAST_THREADS`` in ``fast/fast.mk``), the count its closure was
judged on. The run took 4 h 45 min, from 08:27 to 13:13 on 23 December:

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - ``ess_slice``: synthesis to global route (10 threads)
     - 08:27 to 08:47
   * - ``ess_slice``: detailed route (1 h 4 min in the router, 23.9 GB at most)
     - 08:47 to 09:54
   * - ``ess_slice``: ECO stage (no net over a limit, the same flavour swaps as release 1.3), final
       stage, GDS, views and their readback
     - 09:54 to 10:02
   * - ``ess_slice-status``: patched sources, edit, three router rounds, result, final stage, GDS,
       views and their readback
     - 10:02 to 10:20
   * - ``ess_slice_fast``: sources, synthesis to global route (8 threads)
     - 10:20 to 10:50
   * - ``ess_slice_fast``: detailed route (1 h 20 min in the router, 25.0 GB at most)
     - 10:50 to 12:13
   * - ``ess_slice_fast``: ECO stage (no net over a limit, 144 cells to SLVT), final stage, GDS,
       views and their readback
     - 12:13 to 12:21
   * - sign-off and the project's checks of ``ess_slice``
     - 12:21 to 12:36
   * - sign-off and the project's checks of ``ess_slice-status``
     - 12:36 to 12:53
   * - sign-off and the project's checks of ``ess_slice_fast``
     - 12:53 to 13:13

Other work ran beside it: the build of release 1.3's commit for the identity check below (10
threads, whose detailed route ran from 09:55 to 11:00, beside this run's ECO stages and the grade's
placement), and ``.ci/run`` of the same commit from 11:33 to 11:50 (1,019 s, passed).

Verdicts
========

::

    SIGNOFF PASS ess_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ess_slice-status: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS ess_slice_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

All three runs applied the release bars, and each record check compared its run with its own rows
of runs/signoff.csv and passed on 22 figures. The make ended with status 0. Every project check
passed on all three databases (tables below).

.. list-table:: Checks not judged
   :header-rows: 1

   * - check
     - configuration
     - reason printed
   * - lock
     - all three
     - there is no ../shared/lock, so nothing was compared
   * - frozen
     - ``ess_slice``
     - the configuration freezes nothing
   * - antenna
     - all three
     - the kit has no antenna rules
   * - rebuilt
     - all three
     - no [[rebuilt]] view is listed
   * - levels
     - all three
     - no macro is a hardened block with a gds and no netlist
   * - faults
     - all three
     - no [[fault]] is listed for this run

The lock check compares the project with the shared lock, which the sign-off command looks for
beside the project's folder. The release clone lay under /var/cache, where there is none, so the
check had nothing to compare; in release 1.3's run it passed. After the run, the sign-off command was run again with
``--release`` on the same three build folders from a second clean clone of 3eb69a3 beside the
shared lock, each with its own ``--out``::

    SIGNOFF PASS ess_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ess_slice_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its lock check passed in both (3 of 3 items). The third, on ``ess_slice-status``, was killed by
the kernel for want of memory at 13:07, while the three ran side by side with the release run's
last power check (that check passed and the make ended with status 0); it was started again
alone and gave ``SIGNOFF PASS ess_slice-status: 30 passed; not applicable: antenna, rebuilt,
levels, faults``, with the lock passing (2 of 2 items). These runs are not the release run, whose verdicts
are those above.

Identity with release 1.3
=========================

Release 1.3's run was made on an earlier machine, whose files are gone. Its commit, 10151b8, was
therefore built again here in a clean clone with ``make views eco-status NUM_THREADS=10`` (the
released part of its ``make signoff``), and the files of this run were compared with it byte for
byte:

.. list-table::
   :header-rows: 1

   * - file
     - result
   * - ``build/ess_slice``: ``synth.v``, ``final.v``, ``final.def``
     - identical
   * - ``build/ess_slice_status``: ``eco_status.def``, ``final.def``, ``final.v``
     - identical
   * - ``build/ess_slice``: ``floorplan.def``, ``place.def``, ``clock.def``, ``groute.def``,
       ``route.def``, ``eco.def``, the scan chain lists
     - identical
   * - ``final.gds`` of ``build/ess_slice``
     - identical but for the dates in the library and structure headers (930 bytes in 83 MB)
   * - the views: LEF, both netlists, Liberty at SS and FF
     - identical
   * - SPEF and written SDC files
     - differ only in the date lines, and in ``ess_slice.shift.sdc`` of the ECO in the order of two
       pairs of macro derate lines

Of all 101 DEF, netlist, Liberty, LEF, SDC, SPEF and text files that both builds wrote in
``build/ess_slice``, ``build/ess_slice_status`` and the ECO's synthesis folder, 91 are identical
and the 10 others are the SPEF and SDC files of the last row. The router's markers went 21,761,
4,900, 4,200, 277, 23, 21, 21 and 0 in both. Release 1.3's run had found its files identical to
those of releases 1.1 and 1.2 (record release-1.3).

The grade's database repeats that of record grade-tree, built on 8 threads on the earlier machine:
the layout picture rendered from this run's ``final.def`` is byte for byte the one committed with
that record (runs/grade-tree-layout.png), the router's markers went 23,939, 5,049, 4,626, 218, 9, 2,
2 and 0 in both, and every figure of the record check equals its row in runs/signoff.csv.

Figures
=======

Release 1.1's database and the ECO gave the figures of release 1.3 (record release-1.3) to the
digits printed there: setup +8.1 ps at SS, hold +5.9 ps at FF, +14.4 ps at TT and +24.5 ps at SS,
clock-pin slew 35.7 ps at TT, port skew 23.7 ps, static drop 1.18%, 50.92 mW at TT (estimate),
50,829 and 50,836 placed cells, SLVT 21.2%, 96.8% of 7,809 flops gated, register skew 88.8 ps at
SS and 62.8 ps at FF, half and idle load at 63.2% and 10.3%.

.. list-table:: The speed grade (``ess_slice_fast``) in the release run
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - limit
     - release run
   * - setup at SS, 888.88 ps
     - slack ≥ 0
     - +1.2 ps
   * - hold at FF, TT, SS
     - slack ≥ 0
     - +1.1, +9.4, +21.3 ps
   * - clock-pin slew at TT, port skew at SS
     - 60 ps, 44.4 ps
     - 41.0 ps, 26.5 ps
   * - static drop, worst rail
     - 1.08%
     - 0.82% (5.7 mV)
   * - power at the workload (TT)
     - reported
     - 55.07 mW, of which macros 33.75 mW (estimate)
   * - register skew (``check-clock``), latest register
     - 120 / 70 ps, 450 / 280 ps
     - 82.5 ps at SS, 53.7 ps at FF; 397.6 and 236.4 ps
   * - SLVT share
     - ≤ 35%
     - 19.8% of 51,853 cells
   * - flops behind clock gates
     - ≥ 92%
     - 96.8% of 7,933
   * - half-load and idle power / full load
     - 68%, 15%
     - 64.5%, 11.3%
   * - scan
     - 12 chains, ≤ 1,000 flops
     - 12 chains of 661 and 662 flops, shift simulation passes
   * - floorplan utilization
     - the grade's RTL freeze, 48%
     - 48.19% in the released outline; ``frozen`` passed against release 1.1's database
   * - wire, vias, DRC
     - no marker
     - 574,676 um, 667,541 vias, 0 markers (66,980 in the 14 unjudged rules)
   * - mutants, coverage
     - sign-off's bars
     - 28/30, control 18/20; 100% of lines, 99.5% of branches
   * - views
     - read back
     - nine views; Liberty at SS and FF within 0.5 ps of flat timing (one corner a session)

The ECO stage of the grade swapped 144 cells to SLVT and found no net over a limit. Setup and hold
of the grade keep little more than a picosecond at their worst corners.

Open items
==========

Nothing is open in signoff/pending. The margins of the grade are thin (+1.2 ps setup, +1.1 ps
hold). The power and drop figures rest on the SRAMs' typical views and are estimates. The other
open items of release 1.3 stand (README, Open items).
