===========
Release 1.1
===========

Release 1.1 hands over the design signed off in closure-fanout. Its commit, cbd1798 (tag
release-1.1), has the RTL, bench, constraints and flow stages of closure-fanout's commit 5176d77
and changes only a comment in the Makefile. The release run was made in a clean clone of cbd1798
with ``build/`` a link to an empty folder::

    make signoff NUM_THREADS=10 SIGNOFF_ARGS=--release

It took 2 h 2 min, from 21:32 to 23:35, of which the route stage took 1 h 21 min (ECO trials ran beside it on 4 threads). The
router's marker counts after each iteration (21,761, 4,900, 4,200, 277, 23, 21, 21, 0) were
those of closure-fanout's confirming run. The verdict was::

    SIGNOFF PASS ess_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every project check passed after it. ``runs/signoff.csv`` stays the record of closure-fanout,
and the record check compared this run with it and passed on 22 figures.

Checks not judged
=================

The sign-off command reported five checks as not applicable, with these reasons:

.. list-table::
   :header-rows: 1

   * - check
     - reason printed
   * - frozen
     - the configuration freezes nothing
   * - antenna
     - the kit has no antenna rules
   * - rebuilt
     - no [[rebuilt]] view is listed
   * - levels
     - no macro is a hardened block with a gds and no netlist
   * - faults
     - no [[fault]] is listed for this run

The views are built and read back in every run, so none is committed, and the project's own
checks are each run once on a bad input in ``make ci`` instead of as sign-off faults.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - closure-fanout
     - release 1.1
   * - setup at SS
     - +8.1 ps
     - +8.1 ps
   * - hold at FF, TT, SS
     - +5.9, +14.4, +24.5 ps
     - +5.9, +14.4, +24.5 ps
   * - worst slew at SS, FF
     - 316.6, 262.2 ps
     - 316.6 ps (``u_column_fetch.g_column_word[0].u_odd_gate.enable_reg/SI``), 262.2 ps
   * - clock-pin slew at TT
     - 35.7 ps
     - 35.7 ps
   * - port skew at SS (core_clk, axi_clk)
     - 23.7 ps
     - 23.7 ps, 20.2 ps
   * - register skew, own check, SS and FF
     - 88.8, 62.8 ps
     - 88.8, 62.8 ps
   * - static drop, VSS
     - 1.18% (8.2 mV)
     - 1.18% (8.2 mV)
   * - placed cells, SLVT share
     - 50,829, 21.2%
     - 50,829, 21.2%
   * - flops behind clock gates
     - 96.8%
     - 96.8%
   * - cell area, wire
     - 7,047 um², 545,820 um
     - 7,046.6 um², 545,820 um
   * - power at the workload (TT)
     - 50.92 mW
     - 50.92 mW, of which macros 31.85 mW (estimate) and clock 4.49 mW
   * - half and idle load
     - 63.2%, 10.3%
     - 63.2%, 10.3%
   * - DRC and router markers
     - 0
     - 0

The run also wrote the hand-off views and read each back (``make check-views``: every view reads,
and the Liberty models agree with flat timing at nominal delays within 0.5 ps at SS and 0.6 ps at
FF). The integration notes (*ess_slice integration notes*) give them.

Power breakdown
===============

``make power-reports`` wrote the breakdown at TT from the final database and the bench's
activity, in mW, standard cells only. The pass-through and the macros are left out of both
ratios.

.. list-table::
   :header-rows: 1

   * - part
     - full
     - half
     - idle
   * - column path
     - 2.618
     - 2.559
     - 0.439
   * - lane 0
     - 5.169
     - 5.173
     - 0.104
   * - lane 1
     - 5.290
     - 0.117
     - 0.093
   * - input path
     - 0.353
     - 0.280
     - 0.121
   * - control, clock root and rest
     - 0.971
     - 0.967
     - 0.729
   * - total
     - 14.401
     - 9.096
     - 1.486
   * - pass-through, apart
     - 2.471
     - 2.465
     - 2.476
   * - macros, apart (estimate)
     - 17.925
     - 17.924
     - 17.922

The half load is at 63.2% of full load (limit 68%) and idle at 10.3% (limit 15%).

.. image:: release-1.1-layout.png

The congestion map of its global route is release-1.1-congestion.png.

Open items
==========

Nothing is open in signoff/pending. The margins stay thin (setup +8.1 ps, hold +5.9 ps at FF,
slew 316.6 ps against 320 ps), both lanes sit west of the pass-through channel against the plan,
and the ECO stage's drive repair with new cells has not yet finished on a real case.
