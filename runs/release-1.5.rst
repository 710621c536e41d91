===========
Release 1.5
===========

Release 1.5 is commit 1536dfd, whose release run was made at c5453d2; the two differ only in the
Makefile's ``ci`` target and the README (the spare base's CI run judges lock and design, below).
It adds two databases built as scripts on the status-lanes ECO beside release 1.4's three, which
do not change:

- ``ess_slice``: release 1.1's final database, as in release 1.4.
- ``ess_slice-status``: the ECO status-lanes on it (release 1.2), as in release 1.4.
- ``ess_slice_fast``: the speed grade at 1.125 GHz, as in release 1.4.
- ``ess_slice-spares``: the status-lanes ECO with 512 spare cells in its fill (run record spares).
- ``ess_slice-error-stop``: the spare base with ``CTRL[9] stop_on_error`` made from ten spares in
  metal only (run record eco-error-stop).

``make signoff`` builds the five databases from a clean clone, signs off each with the sign-off
command and runs the project's own checks on each, and fails when any fails.

How the run was made
====================

The run was one command in a clean clone of c5453d2 at /work/rel15, beside the project checkout
so that the sign-off command finds the shared lock, with ``build/`` a link to an empty folder
under /var/cache. The clone was not moved while it ran::

    make signoff NUM_THREADS=10 SIGNOFF_ARGS=--release

The released databases build on 10 threads and the grade on 8 (``FAST_THREADS`` in
``fast/fast.mk``), as in release 1.4's run. The peak memory was sampled every 5 s as the summed
resident memory of every process under the command. The run took 5 h 42 min, from 21:52 on 23
December to 03:34 on 24 December:

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - ``ess_slice``: synthesis to global route (10 threads), beside the grade's sources to global
       route (8 threads, 21:52 to 22:26)
     - 21:52 to 22:14
   * - ``ess_slice``: detailed route (1 h 7 min in the router, 24.1 GB at most)
     - 22:14 to 23:24
   * - ``ess_slice``: ECO stage (no net over a limit), final stage, GDS, views and their readback
     - 23:24 to 23:33
   * - ``ess_slice-status``: patched sources, edit, three router rounds, result, final stage, GDS,
       views and their readback; then the metal-only ECO's patched sources and their synthesis
     - 23:33 to about 00:00
   * - ``ess_slice_fast``: detailed route (1 h 32 min in the router, 24.5 GB at most), beside the
       two rows above
     - 23:24 to 01:00
   * - ``ess_slice_fast``: ECO stage, final stage, GDS, views and their readback
     - 01:00 to 01:10
   * - ``ess_slice-spares``: edit (35.8 GB at most), three router rounds, result, final stage, GDS,
       spare map, views and their readback
     - 01:11 to 02:03
   * - ``ess_slice-error-stop``: edit, three router rounds, result, final stage, GDS, views and their
       readback
     - 02:03 to 02:20
   * - lane 1: sign-off and the project's checks of ``ess_slice``, then of ``ess_slice-spares``,
       then of ``ess_slice_fast``
     - 02:20 to 03:34
   * - lane 2: sign-off and the project's checks of ``ess_slice-status``, then of
       ``ess_slice-error-stop``
     - 02:20 to 03:14

The summed resident memory of the run's processes peaked at 41.6 GB, with the two lanes'
sign-offs side by side; the detailed route of ``ess_slice_fast`` beside the status-lanes ECO reached
39.1 GB and the spare base's edit alone 36.2 GB.

The run went over the 5 h 15 min it may take. Between 00:00 and 01:10 the release lane waited for
the grade's route, because the spare base's edit and router rounds (up to 35.8 GB) do not fit beside
a detailed route (24.5 GB), and the sign-offs run only after the metal-only ECO is built. The order
of ``make signoff`` was set from the measured peaks (design review, M4) and had not run whole before
this run; its time was estimated, not measured. Review row M4 therefore stays open: the memory
limit was met and the time limit was not.

Verdicts
========

::

    SIGNOFF PASS ess_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ess_slice-status: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ess_slice_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ess_slice-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ess_slice-error-stop: 30 passed; not applicable: antenna, rebuilt, levels, faults

All five runs applied the release bars. The lock check compared the project with the shared lock
and passed in each, and each record check compared its run with its own rows of runs/signoff.csv
and passed on 22 figures. The frozen check was judged on the status-lanes ECO, the grade, the
spare base and the metal-only ECO and passed, and so did the goals of each. The make ended with status 0. Every project check passed
on all five databases.

.. list-table:: Checks not judged
   :header-rows: 1

   * - check
     - configuration
     - reason printed
   * - frozen
     - ``ess_slice``
     - the configuration freezes nothing
   * - antenna
     - all five
     - the kit has no antenna rules
   * - rebuilt
     - all five
     - no [[rebuilt]] view is listed
   * - levels
     - all five
     - no macro is a hardened block with a gds and no netlist
   * - faults
     - all five
     - no [[fault]] is listed for this run

Identity with release 1.4
=========================

Release 1.4's run was made on an earlier machine, whose files are gone; the MD5 sums of its
released files were taken there, and their first 32 bits were kept. The files of this run have the
same sums to those bits:

.. list-table::
   :header-rows: 1

   * - file
     - MD5 of this run
     - release 1.4 (first 32 bits)
   * - ``build/ess_slice/synth.v``
     - dc9fdc032d8b82f56257c71ca9c07922
     - dc9fdc03
   * - ``build/ess_slice/final.v``
     - 66becab1914b2737e3e85f0782243d14
     - 66becab1
   * - ``build/ess_slice/final.def``
     - f48bb3caba5115b8b2b5c0ca15866f43
     - f48bb3ca
   * - ``build/ess_slice_status/final.v``
     - ab2d5cf02485b20bd83316c45e2e11e0
     - ab2d5cf0
   * - ``build/ess_slice_status/final.def``
     - 69193f2b8282a066efe92d831c990a7e
     - 69193f2b
   * - ``build/ess_slice_fast/synth.v``
     - ea18a1b0dd0fc6bf33f0b9f8b4c355b0
     - ea18a1b0
   * - ``build/ess_slice_fast/final.v``
     - f4f3c6021bc363276e6138ca73d04474
     - f4f3c602
   * - ``build/ess_slice_fast/final.def``
     - c15365c930547dc36ea68637c66a7038
     - c15365c9

A byte-for-byte comparison with release 1.4's files was not made, since they are gone; the
comparison is of the kept bits only. The router's markers went 21,761, 4,900, 4,200, 277, 23, 21,
21 and 0 for ``ess_slice`` and 23,939, 5,049, 4,626, 218, 9, 2, 2 and 0 for the grade, as in
release 1.4's run (record release-1.4), and every figure of the three record checks is within the
record check's bar of its row.

The two new databases repeat their record runs (records spares and eco-error-stop), built on 8
threads where this run used 10: the spare base's router rounds gave 41 and 46 marker boxes in
rounds 2 and 3 and no new checker marker after round 3, the spare map written from this run's
database equals the committed one (``make spare-map`` in the run), the farthest logic cell of the
band is 15.16 um from a group and 37.71 um from a spare flop, and the metal-only ECO rerouted the
same 26 nets in three rounds, with new paths at +144.3 ps setup at SS and +10.9 ps hold at FF.
The spare base's picture, rendered by ``eco/spares/picture.py`` from this run's final DEF after
the run, is byte for byte the one committed with record spares (runs/spares-layout.png).

Figures of the new databases
============================

From the sign-off runs of this release run, on each final database with parasitics extracted from
the layout, and from the project's checks in the same run. Paths through the macros and the
macros' power rest on their typical-only views, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ``ess_slice-spares``
     - ``ess_slice-error-stop``
   * - setup at SS, 941.18 ps
     - slack ≥ 0
     - +9.5 ps
     - +9.4 ps
   * - hold at FF
     - slack ≥ 0
     - +5.6 ps
     - +6.7 ps
   * - power at the workload (TT)
     - reported
     - 50.93 mW (estimate)
     - 50.93 mW (estimate)
   * - wire length
     - reported
     - 547,187 um
     - 547,384 um
   * - cells (project's SLVT check)
     - SLVT ≤ 35%
     - 51,348, SLVT 21.0%
     - 51,348, SLVT 21.0%
   * - flops behind clock gates
     - ≥ 92%
     - 96.0% of 7,873 (64 spare flops listed)
     - 96.0% of 7,873 (63 unused spare flops listed)
   * - frozen
     - the configuration's goals
     - 512 cells added, none removed, resized or moved, 32 tie nets rerouted
     - base layers kept, no cell added, removed, resized or moved, 26 nets rerouted
   * - scan
     - 12 chains, ≤ 1,000 flops
     - the released chains (650 and 651 flops), shift simulation passes; 64 spare flops in no chain
     - 12 chains of 650 and 651 flops, chain 9 at 651 with the field, shift simulation passes; 63 spare flops in no chain

CI
==

``.ci/run`` on a clean clone of c5453d2 under /var/cache, with an empty HOME, failed in 485 s: the
spare base's CI run judged lock alone, which is not applicable away from the shared lock, and a
run that judges nothing fails. Commit 1536dfd adds design to that run; ``.ci/run`` on a clean clone
of it at the same place, with an empty HOME and ``NUM_THREADS=4`` in its environment (so that its
placement took 4 of the cores beside the release run's route), passed in 1,325 s. The release run's
Makefile target ``signoff`` is the same in both commits.

Open items
==========

Nothing is open in signoff/pending. The run took 5 h 42 min against the 5 h 15 min allowed, so
design review M4 stays open on time (above). Release 1.4's files are compared by the first 32 bits
of their MD5 sums only. The margins stay thin: setup +8.1 ps and hold +5.9 ps on the released
databases, +1.2 ps and +1.1 ps on the grade. The power and drop figures rest on the SRAMs' typical
views and are estimates. The grade, release 1.1's database and the status-lanes ECO have no spares.
