===========
Release 1.2
===========

Release 1.2 is release 1.1 with the ECO status-lanes (``STATUS.group_lanes``, record
eco-status-lanes). Its sign-off is that of the ECO's configuration, ``signoff/ess_slice_status.toml``.

How the run was made
====================

The run was made in a clean clone with ``build/`` a link to an empty folder. It started at
commit ceb9f53 with::

    make signoff-status NUM_THREADS=10 SIGNOFF_ARGS=--release

which rebuilt release 1.1's final database from synthesis on (23:46 to 01:17, route stage 1 h
10 min). Its netlist and DEF are identical to those of release 1.1's run. While the flow ran, the
clone was moved to commit 9903961 and then 063f1b5, which change the ECO's scripts, make rules,
goals, record rows and documents but no input of any stage up to the final database. The make
started at ceb9f53 had read the ECO's old rules and stopped at their first step, so the same
command was given again at 063f1b5 (from 01:17). It found every stage up to release 1.1's final
database up to date, since each stage is redone only when the content of its inputs changes, and
ran the ECO, its final stage, GDS and views, the sign-off run and the project's checks. The
release commit, tagged release-1.2, differs from 063f1b5 only in the README and the run records.

The ECO took 7 minutes on 10 threads, from 01:17 to 01:24 (the edit and first route, the check of the
start, three rounds as in eco-status-lanes, the result), and the sign-off run about 10 minutes.
The verdict was::

    SIGNOFF PASS ess_slice-status: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``frozen`` check was judged and passed, and the record check compared the run with the rows
of ``ess_slice-status`` in runs/signoff.csv and passed on 22 figures. Every project check then
passed on the ECO's database: SLVT 21.2% of 50,836 cells, gated flops 96.8% of 7,809, scan shift
through 12 chains of 650 and 651 flops, no unknown control output after reset on the patched RTL,
register skew 88.8 ps at SS and 62.8 ps at FF, and half and idle load at 63.2% and 10.3% of full
load (the power breakdown is that of release 1.1 to three decimals). The whole second command took
24 min.

Checks not judged
=================

.. list-table::
   :header-rows: 1

   * - check
     - reason printed
   * - antenna
     - the kit has no antenna rules
   * - rebuilt
     - no [[rebuilt]] view is listed
   * - levels
     - no macro is a hardened block with a gds and no netlist
   * - faults
     - no [[fault]] is listed for this run

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - frozen check
     - not an ECO
     - 7 cells added, none removed, resized or moved, 17 nets rerouted; ports, pins, pin order,
       outline, clock tree and placement unchanged
   * - setup at SS
     - +8.1 ps
     - +8.1 ps
   * - hold at FF, TT, SS
     - +5.9, +14.4, +24.5 ps
     - +5.9, +14.4, +24.5 ps
   * - worst slew at SS, FF
     - 316.6, 262.2 ps
     - 316.6, 262.2 ps
   * - clock-pin slew at TT, port skew at SS
     - 35.7 ps, 23.7 ps
     - 35.7 ps, 23.7 ps
   * - static drop, VSS and VDD
     - 1.18% (8.2 mV), 1.13%
     - 1.18% (8.2 mV), 1.13%
   * - power at the workload (TT)
     - 50.92 mW
     - 50.92 mW, of which macros 31.85 mW (estimate)
   * - placed cells, cell area, wire
     - 50,829, 7,046.6 um², 545,820 um
     - 50,836, 7,047.3 um², 545,954 um
   * - DRC and router markers
     - 0
     - 0

The views of the ECO's final database were written into ``build/ess_slice_status/views`` and read
back: every view reads, and the Liberty models agree with flat timing at nominal delays within 0.5
ps at SS and 0.6 ps at FF. The ports, pins and timing models' arcs are those of release 1.1.

.. image:: release-1.2-layout.png

The ECO's cells lie in the control and column-fetch area at x = 74 to 91 um, y = 51 to 62 um, too
small to see at this scale. The global route, and so the congestion map, are release 1.1's.

Open items
==========

Nothing is open in signoff/pending. The open items of release 1.1 stand (thin margins, lanes west
of the channel, the flow's drive repair not finished on a real case), and the ECO's own are in its
record under What went unchecked.
