===========================
Revision B: power breakdown
===========================

Release 1.5's ``ess_slice-error-stop`` (``build/ess_slice_error_stop/final.odb`` with
``final.spef``) signs off at 50.93 mW (``power_mw``) and 7,112.65 um² of cells. Revision B is a new
implementation of the same netlist function that must reach 49.5 mW or less, aiming at 49.3 mW, and
7,046.57 um² of cells with the 65.3 um² of spares kept. This record splits release 1.5's power by
part and by kind of cell and sets a budget per part. Every figure is at TT (0.7 V, 25 C) on the
database above. Nothing was rebuilt, so every saving below is an estimate from the breakdown.

We use two sources:

- Sign-off's own run of release 1.5 (``build/signoff/ess_slice_error_stop``): ``report.json`` and
  ``power/instances.tsv``, full load on sign-off's workload activity. This is the figure that
  decides.
- The project's power setup on the database copy and the testbench activity in
  ``build/ess_slice_error_stop/power`` (``full.vcd``, ``half.vcd``, ``idle.vcd``), as used by
  ``make check-power`` and ``make power-reports``.

How the tables are made
=======================

``scripts/power_kinds.tcl`` sources ``scripts/power_setup.tcl`` and runs the grouping part of
``scripts/power_breakdown.tcl`` from that file's own text (its sections UNITS up to POWER PER LOAD),
so every cell lands in the same part as in the project's reports. It then gives each cell a kind:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - clock tree
     - clock gates and every buffer, inverter or gate on a clock net, including the tree builder's
       dummy loads and the pass-through's own clock buffers
   * - register clock pins
     - the internal power that a register draws through its CLK pin
   * - register data
     - the rest of a register's internal power, its output switching and its leakage
   * - logic
     - every other cell that is not a buffer or inverter
   * - repeaters
     - buffers and inverters on signal nets, hold buffers left out
   * - hold buffers
     - the resizer's ``hold*`` buffers
   * - spares
     - the 502 spare cells that the error-stop ECO left unused (10 of the 512 are logic now)

The register split is a second power computation. After the normal one, every pin of every
register except CLK is given zero density with its annotated duty kept (``set_power_activity -pins
-density 0 -duty``), and the registers' internal power is taken again. That figure is the clock
pin's share. We checked that ``set_power_activity -pins`` overrides the VCD annotation. The pin's
activity source changes from ``vcd`` to ``user`` and the register's power changes with it. The duty
must be kept, because the CLK internal power tables of ``SDFHx1`` carry when-conditions on D, SE, SI
and QN, and the leakage depends on it too. The next load's ``read_vcd`` sets every pin back to
``vcd``, and the script fails if any other source is left.

The script writes a cell map (``cells.tsv``, with part, kind, group, area, VT, clock root and level,
output pin and wire capacitance) and one power table per load. ``scripts/power_kinds.py`` books them
into the reports. The sign-off table comes from ``instances.tsv`` itself. Its register clock-pin
figures come from the Tcl script's run on sign-off's own activity (``activity.tcl``), which is the
load named ``signoff``.

Both scripts fail with a ``FAIL power_kinds:`` line and a non-zero exit when an input is missing,
when a VCD does not end on the last time stamp of its load's window, when a cell has no power figure,
or when a table differs from the tool's total by more than 0.5%. The tool's total is ``report_power``
for the project's loads and ``power_mw - macro_power_mw`` for sign-off. The commands were::

    POWER_DIR=build/ess_slice_error_stop/power POWER_STAGE=final POWER_KINDS=build/revb_breakdown \
        POWER_LOADS="full half idle signoff" \
        SIGNOFF_ACTIVITY=build/signoff/ess_slice_error_stop/activity/activity.tcl \
        VIEW_CORNER=tt NUM_THREADS=4 \
        openroad -no_init -no_splash -threads 4 -exit scripts/power_kinds.tcl > build/revb_breakdown/kinds.log 2>&1
    POWER_KINDS=build/revb_breakdown SIGNOFF_DIR=build/signoff/ess_slice_error_stop scripts/power_kinds.py

The Tcl run took 180 s at 2.0 GB. The reports are ``kinds_signoff.rpt``, ``kinds_full.rpt``,
``kinds_half.rpt``, ``kinds_idle.rpt`` and ``kinds_summary.rpt`` in ``build/revb_breakdown``. Their
lines::

    power_kinds: full load 14.405 mW in standard cells without the pass-through, 34.802 mW in all against the tool's 34.802 mW
    power_kinds: half load 9.098 mW in standard cells without the pass-through, 29.489 mW in all against the tool's 29.488 mW
    power_kinds: idle load 1.487 mW in standard cells without the pass-through, 21.887 mW in all against the tool's 21.887 mW
    power_kinds: sign-off 19.081 mW in standard cells against power_mw - macro_power_mw 19.081 mW, macros 31.847 mW apart

The part totals of the three project loads equal those of the existing ``summary.rpt`` of
``make power-reports`` in ``build/ess_slice_error_stop/power_reports`` to the last digit.

Sign-off at full load
=====================

Sign-off's 50.93 mW is the sum of ``instances.tsv`` (37.93 mW) and the fixed macro figures of
``power.macro_mw`` in the limits (four times 2.5 and twice 1.5 mW, 13.00 mW). The macros therefore
count 31.85 mW, of which 18.85 mW comes from their typical-only Liberty view and 13.00 mW is fixed
in the limits. Both are estimates and neither changes with the standard cells. The standard cells
count 19.08 mW.

The table gives the standard cells by part and kind in mW, from ``kinds_signoff.rpt``. The mark e
shows parts with cells on a macro pin, whose figures rest partly on the macros' view.

.. list-table::
   :header-rows: 1

   * - kind
     - column path (e)
     - lane 0
     - lane 1
     - input path
     - control, clock root (e)
     - pass-through
     - total
   * - clock tree
     - 1.203
     - 1.172
     - 1.208
     - 0.063
     - 0.674
     - 0.171
     - 4.491
   * - register clock pins
     - 0.687
     - 1.149
     - 1.155
     - 0.144
     - 0.043
     - 0.290
     - 3.468
   * - register data
     - 1.388
     - 0.483
     - 0.499
     - 0.048
     - 0.006
     - 0.278
     - 2.702
   * - logic
     - 0.015
     - 1.533
     - 1.499
     - 0.047
     - 0.177
     - 0.000
     - 3.270
   * - repeaters
     - 0.724
     - 0.793
     - 0.895
     - 0.044
     - 0.862
     - 1.733
     - 5.051
   * - hold buffers
     - 0.010
     - 0.041
     - 0.036
     - 0.011
     - 0.000
     - 0.000
     - 0.097
   * - spares
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0.000
     - 0.001
   * - total
     - 4.027
     - 5.170
     - 5.291
     - 0.356
     - 1.764
     - 2.472
     - 19.081

Cells on a macro pin carry 1.954 mW of this (column path 1.065, control and clock root 0.866, input
path 0.023).

Split into internal, switching and leakage power, in mW:

.. list-table::
   :header-rows: 1

   * - part or kind
     - internal
     - switching
     - leakage
     - total
   * - column path
     - 2.745
     - 1.250
     - 0.031
     - 4.027
   * - lane 0
     - 2.993
     - 2.147
     - 0.031
     - 5.170
   * - lane 1
     - 3.021
     - 2.240
     - 0.031
     - 5.291
   * - input path
     - 0.254
     - 0.093
     - 0.010
     - 0.356
   * - control, clock root and rest
     - 0.578
     - 1.176
     - 0.009
     - 1.764
   * - pass-through
     - 0.980
     - 1.490
     - 0.003
     - 2.472
   * - clock tree
     - 2.436
     - 2.046
     - 0.010
     - 4.491
   * - register clock pins
     - 3.468
     - 0.000
     - 0.000
     - 3.468
   * - register data
     - 2.033
     - 0.646
     - 0.024
     - 2.702
   * - logic
     - 1.522
     - 1.705
     - 0.044
     - 3.270
   * - repeaters
     - 1.060
     - 3.954
     - 0.036
     - 5.051
   * - hold buffers
     - 0.052
     - 0.045
     - 0.000
     - 0.097
   * - standard cells
     - 10.570
     - 8.396
     - 0.114
     - 19.081
   * - macros, Liberty view (estimate)
     - 17.137
     - 0.937
     - 0.773
     - 18.847
   * - macros, ``power.macro_mw`` (estimate)
     -
     -
     -
     - 13.000
   * - ``power_mw``
     - 27.707
     - 9.333
     - 0.888
     - 50.928

The kinds agree with sign-off's own groups: clock tree 4.491 mW against ``clock_power_mw`` 4.491,
registers 6.170 against ``sequential_power_mw`` 6.171, and the other kinds 8.419 against
``combinational_power_mw`` 8.419.

For the register split, the Tcl run on sign-off's activity gives the same register power as
``instances.tsv`` to 0.09% for the 3,807 registers off the lattice read path (3.711 mW in both). The
other 4,004 lose their D activity in the project's setup (next section), which leaves their CLK
activity and slew unchanged, so their clock-pin figure holds. In 68 registers the clock-pin figure
was above sign-off's internal power and was cut to it (0.1 uW in all).

Project activity at three loads
===============================

These tables cover what the project's ratios count, the standard cells without the pass-through, on
the testbench activity (from ``kinds_summary.rpt``). The pass-through costs 2.472, 2.466 and
2.477 mW and the macros 17.92 mW (estimate) at the three loads.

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
     - 5.170
     - 5.173
     - 0.104
   * - lane 1
     - 5.291
     - 0.117
     - 0.093
   * - input path
     - 0.353
     - 0.280
     - 0.121
   * - control, clock root and rest
     - 0.972
     - 0.968
     - 0.730
   * - total
     - 14.405
     - 9.098 (63.2%)
     - 1.487 (10.3%)

.. list-table::
   :header-rows: 1

   * - kind
     - full
     - half
     - idle
   * - clock tree
     - 4.321
     - 3.101
     - 1.004
   * - register clock pins
     - 3.178
     - 2.035
     - 0.323
   * - register data
     - 1.435
     - 0.920
     - 0.023
   * - logic
     - 3.247
     - 1.770
     - 0.058
   * - repeaters
     - 2.126
     - 1.204
     - 0.066
   * - hold buffers
     - 0.097
     - 0.066
     - 0.012
   * - spares
     - 0.001
     - 0.001
     - 0.001

At full load the lanes and all clock trees match sign-off, but the column path and the control part
do not (next section).

The lattice read path
=====================

Sign-off's activity and the full-load VCD give the same standard-cell total in the project's setup
(16.878 and 16.877 mW with the pass-through), yet sign-off counts 19.081 mW. The difference is
2.202 mW on 4,497 cells of the lattice read path: the D pins of 3,780 column bank registers
(0.987 mW), 365 read-data buffers (1.191 mW, of which 0.80 mW is wire switching) and 352 other
cells (0.026 mW). The project's macro view has a ``rising_edge`` arc from ``clk`` to ``rd_out`` and
no function, and OpenSTA then leaves the 5,886 pins fed by ``rd_out`` at zero activity, origin
``unknown``, whatever the VCD or ``set_power_activity`` says. Sign-off's view of the same macros has a combinational arc
and sign-off defines no clock for power, so the annotation stands there. ``power_breakdown.tcl``,
``power_ratios.tcl`` and ``make check-power`` all carry this gap.

The read data still toggles at half load. The 512 lattice read bits toggle at 4.67e8 per second per
bit at full and half load (0.44 a cycle) and at 3.5e5 at idle. The toggles were counted in each VCD
with the command below and divided by 512 bits and the load's window (17.12, 2.65 and 2.83 us)::

    awk '$1 == "$var" && $5 ~ /^u_lattice_[0-9]\.read_data\[/ { id[$4] = 1 }
         /^[01]/ && (substr($0, 2) in id) { n++ } END { print n }' build/ess_slice_error_stop/power/half.vcd

We therefore take the 2.202 mW as active at full and half load and absent at idle. With it, the
half load of release 1.5 is 11.300 of 16.607 mW, 68.0%, against the limit of 68%, and the idle load
9.0% (estimates). The project's check reads 63.2% and 10.3%.

Counts and area
===============

By kind, from the database (cell area leaves out fill, decap and tap, as sign-off does):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - area (um²)
     - SLVT cells
     - leakage (mW)
     - SLVT share of leakage
   * - clock tree
     - 1,645
     - 325.54
     - 155
     - 0.0095
     - 29.9%
   * - registers
     - 7,811
     - 2,849.21
     - 59
     - 0.0236
     - 7.2%
   * - logic
     - 27,291
     - 2,982.70
     - 2,011
     - 0.0439
     - 47.3%
   * - repeaters
     - 12,955
     - 774.31
     - 8,557
     - 0.0365
     - 83.7%
   * - hold buffers
     - 1,144
     - 116.73
     - 3
     - 0.0003
     - 2.5%
   * - unused spares
     - 502
     - 64.15
     - 0
     - 0.0006
     - 0
   * - all
     - 51,348
     - 7,112.65
     - 10,785
     - 0.1144
     - 48.8%

An SLVT ``INVx2`` leaks 6.8 nW and an LVT one 0.96 nW at sign-off (``BUFx2`` 9.8 and 0.97 nW).
The hold buffers number 1,144, as in release 1.1. The tree builder left 475 dummy loads
(``clkload*``, 61.9 um², 0.213 mW).

Each lane has four clock gates. Under each gate the tree is three buffer levels deep: one
``BUFx12``, then six or seven ``BUFx12``, then the leaves. At sign-off:

.. list-table::
   :header-rows: 1

   * - lane gate
     - buffers (lane 0 / 1)
     - leaves
     - registers
     - registers a leaf
     - fF a leaf net
     - tree (mW)
     - clock pins (mW)
   * - ``u_gate_exp``
     - 38 / 41
     - 29 / 30
     - 459
     - 15.8 / 15.3
     - 11.2 / 11.5
     - 0.360 / 0.385
     - 0.594 / 0.596
   * - ``u_gate_sel``
     - 32 / 33
     - 16 / 16
     - 174
     - 10.9
     - 9.5 / 12.8
     - 0.274 / 0.284
     - 0.216 / 0.221
   * - ``u_gate_dec``
     - 33 / 32
     - 16 / 16
     - 122
     - 7.6
     - 6.8 / 6.9
     - 0.265 / 0.263
     - 0.152 / 0.152
   * - ``u_gate_state``
     - 31 / 32
     - 16 / 16
     - 119
     - 7.4
     - 6.3 / 7.4
     - 0.253 / 0.265
     - 0.149 / 0.149

By layer, lane 0's tree has 32 upper buffers (0.327 mW), 77 leaves (0.770 mW, 459 fF of register
pins and 227 fF of wire) and 25 dummy loads (0.047 mW). Lane 1 has 28, 78 and 32 (0.312, 0.820 and
0.056 mW). The 31 column gates drive 143 upper buffers (0.194 mW) and 480 leaves of 8.1 registers
each (0.647 mW), with 335 dummy loads (0.066 mW, 42.4 um²).

Levers
======

Each size below is read from the tables above, not from a trial:

- Lane clock trees (2.380 mW). Leaves of 16 registers under ``u_gate_sel``, ``u_gate_dec`` and
  ``u_gate_state`` cut 77 leaves a lane to about 56 (0.11 mW of leaf internal power). One upper
  level of about two buffers a gate, in place of a lane's 32 ``BUFx12``, saves about 0.17 mW, and dropping
  the dummy loads 0.05 mW. A compact lane placement shortens the 227 to 300 fF of leaf wire for
  about 0.04 mW more. That is 0.37 mW a lane, 0.74 mW in all, and up to 27 um².
- Column trees (1.203 mW with their trunk). Leaves of 16 registers halve the 480 leaves (0.18 mW),
  one upper level saves 0.09 mW and no dummy loads 0.07 mW. That is 0.34 mW and up to 125 um².
- Broadcast repeaters. The broadcast nets cost 0.126 mW and the lanes' broadcast gates 1.259 mW,
  of which 0.59 mW is in 446 repeaters of x2 and x3. They are counted under drive recovery.
- Drive recovery (``repair_timing -recover_power`` held to the 320 ps slew limit). Repeaters of x2
  and up draw 4.49 mW and logic of x2 and x3 1.08 mW. The 206 read-data buffers of the control
  part (137 ``BUFx6f`` and 62 ``BUFx8``) draw 0.158 mW of internal power, which x3 or x4 would
  about halve. We count 0.32 mW in all, about 6% of that pool, with the least certainty of any
  lever.
- Hold buffers (0.097 mW, 116.73 um²). Lane data holds 471 of them (0.074 mW). Their power is
  small and they are mainly an area lever.
- VT swap. SLVT cells carry 48.8% of the standard-cell leakage (0.056 of 0.114 mW). Turning every
  SLVT cell into LVT saves at most 0.050 mW.
- Read-data wires, not on the list. The read path's 0.80 mW of wire switching falls with a column
  bank placed nearer the lattice macros. We count 11% of it.

The largest pools that no lever reaches are the register clock pins (3.468 mW), set by the 7,811
registers, and the column registers' D pins on the read path (0.99 mW). Most of the latter could go
with an RTL change that holds the macro outputs between reads.

Budget
======

The budget takes 1.63 mW from the standard cells, which gives 49.30 mW with the macros unchanged.
Figures are sign-off's, in mW:

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 10 50

   * - part
     - release 1.5
     - cut
     - revision B
     - levers (kind and cut)
   * - column path
     - 4.027
     - 0.40
     - 3.627
     - column trees (clock tree 0.30), drive recovery and read-data wires (repeaters 0.08), hold
       buffers 0.01, VT swap 0.01
   * - lane 0
     - 5.170
     - 0.48
     - 4.690
     - lane tree with compact placement (clock tree 0.37), data wires and drive recovery (logic
       0.04, repeaters 0.05), hold buffers 0.01, VT swap 0.01
   * - lane 1
     - 5.291
     - 0.48
     - 4.811
     - as lane 0
   * - input path
     - 0.356
     - 0.02
     - 0.336
     - hold buffers 0.01, drive recovery (repeaters 0.01)
   * - control, clock root and rest
     - 1.764
     - 0.16
     - 1.604
     - read-data buffers and wires (repeaters 0.13), trunk dummy loads (clock tree 0.03)
   * - pass-through
     - 2.472
     - 0.09
     - 2.382
     - drive recovery on the port and wire buffers (repeaters 0.09)
   * - standard cells
     - 19.081
     - 1.63
     - 17.451
     -
   * - macros (estimate)
     - 31.847
     - 0
     - 31.847
     -
   * - ``power_mw``
     - 50.928
     - 1.63
     - 49.298
     - goal 49.5, aim 49.3

By kind the cut is 1.07 mW of clock tree, 0.41 mW of repeaters, 0.08 mW of logic, 0.04 mW of hold
buffers and 0.03 mW of leakage. Registers keep their 6.170 mW. The lane trees are budgeted at our
estimate and the column trees 0.04 mW under it, so the budget has little margin.

For area, the budget takes 60 um² from the column trees, 15 um² from the lane trees, 10 um² from
hold buffers and 5 um² from drive recovery, 90 um² in all. That gives 7,022.65 um², 24 um² under
the goal, which leaves room for hold buffers that new trees may add.

Half-load ratio
---------------

The same cut in each lane lowers full load twice as much as half load, so it raises the ratio, and a
cut in the shared parts lowers it. On the read-path basis of the last section, the ratio stays at 68% or
under only when the shared cut (column path, input path, control and clock root, active at half
load) is at least 0.02 mW plus 1.13 times the cut in one lane. The budget has 0.58 mW against
0.48 mW a lane, which needs 0.56 mW.

.. list-table::
   :header-rows: 1

   * - basis
     - full
     - half
     - half/full
     - idle/full
   * - release 1.5, project's check
     - 14.405
     - 9.098
     - 63.2%
     - 10.3%
   * - release 1.5, read path counted (estimate)
     - 16.607
     - 11.300
     - 68.0%
     - 9.0%
   * - revision B budget, project's check
     - 13.035
     - 8.208
     - 63.0%
     - 11.2%
   * - revision B budget, read path counted (estimate)
     - 15.067
     - 10.240
     - 68.0% (67.96%)
     - 9.7%

The idle figures of revision B take only the trunk cut as active at idle.

Checks on bad inputs
====================

Each check was made to fail once. The bad inputs are in ``build/revb_breakdown/bad_input``.

- A VCD cut at 15,000,000 bytes (``head -c 15000000`` of ``idle.vcd``), beside links to the
  database, its SPEF, ``stage`` and the dump logs::

      POWER_DIR=build/revb_breakdown/bad_input POWER_STAGE=final POWER_KINDS=build/revb_breakdown/bad_input/out \
          POWER_LOADS=idle VIEW_CORNER=tt NUM_THREADS=4 openroad -no_init -no_splash -threads 4 -exit scripts/power_kinds.tcl

  ended with exit status 1 and ``FAIL power_kinds: build/revb_breakdown/bad_input/idle.vcd ends on
  '1"?(', not on the end of the idle window (#6589290)``. An earlier draft without the window check
  read a VCD cut at 12,000,000 bytes, annotated every pin with no transition and stopped on a Tcl
  error instead of a FAIL line.
- A sign-off folder without ``power/instances.tsv``::

      POWER_KINDS=build/revb_breakdown POWER_LOADS= SIGNOFF_DIR=build/revb_breakdown/bad_input/signoff scripts/power_kinds.py

  gave ``FAIL power_kinds: no build/revb_breakdown/bad_input/signoff/power/instances.tsv``, exit
  status 1.
- The full-load table beside the idle load's ``report_power`` (``bad_input/mixed``) gave
  ``FAIL power_kinds: full load: the table adds up to 34.8024 mW, the tool's total is 21.8867 mW``.

Not done
========

- No part of revision B was built or timed. The lever sizes and the budget are estimates from
  release 1.5's breakdown. Drive recovery and VT swap were not checked against the 9.4 ps of setup
  slack at SS or the slew limit, and the tree changes not against the clock insertion and skew
  limits.
- The project's power setup was not corrected for the lattice read path, because that needs a change
  to existing files (the macro view or ``power_setup.tcl``). Three workarounds were tried in scratch
  runs outside the tree, and each failed. Sign-off's macro view with the project's clocks sends the
  clock through the read arc (6,430 pins at clock rate), and ``set_sense -stop_propagation`` on the
  macro pins did not stop it. ``delete_clock`` after ``read_vcd`` stopped OpenSTA on signal 11.
  ``set_disable_timing`` on the read arcs left the pins unknown. The read-path figures at half and
  idle load are therefore estimates, and so are the ratios counted with them.
- The Tcl run on sign-off's activity uses the project's libraries and functional constraints, not
  sign-off's. It serves only for the register clock-pin figures, and it matches ``instances.tsv``
  everywhere off the read path.
- The macros' power (Liberty and ``power.macro_mw``) rests on their typical-only view and was not
  budgeted.
- ``runs/README.rst`` has no row for this record.
