===============
First full pass
===============

The full-size scan netlist was taken through every stage to a GDS at placement density 0.45
(``make route`` then ``make finish`` at commit 0b7fc5a's flow, 12 threads), and the whole
``signoff run signoff/ess_slice.toml`` was made on it in both modes at SS, TT and FF with
parasitics extracted from the layout.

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
     - +34.6 ps
     - 0
     - not timed
     - 12 chains of 647 and 648 flops, one lockup latch
   * - clock tree
     - +4.7 ps
     - 0
     - +4.8 ps
     - 5,864 hold buffers; AXI root 6 x BUFx4, macro tap 3 x BUFx4
   * - global route
     - −108.6 ps
     - −1,915.6 ps
     - +3.6 ps
     - no overflow; 2,644 hold buffers; 51% utilization with macros
   * - detailed route
     - −181.9 ps (sign-off)
     - −6,120 ps (sign-off)
     - −8.9 ps (sign-off)
     - 64 iterations, 47 min, one M4 spacing marker left at ``u_index_lo``

Detailed routing now converged (22,345, 4,481, 3,452, 163 and 16 violations after iterations 0 to
4, then one), where the first attempt at density 0.60 had stalled (see first-pass-route).

Setup
=====

Global route repaired setup to +0.1 ps, but the hold repair and the incremental route after it
gave some lane 1 nets detours, and the level-select decode of lane 1 misses by up to 182 ps at
SS once extracted::

    -181.9  g_lane[1].u_lane.state_level[6]_reg/QN -> g_lane[1].u_lane.sel_count2[13]_reg/D
        _67123_/Y (AND3x1_ASAP7_75t_L)  30.7 fF  404 ps slew  154.5 ps
        _67124_/Y (AND2x2_ASAP7_75t_L)  20.8 fF  141 ps slew  195.9 ps

A weak AND3 drives 30 fF of wire across the spread lane, and the slew check fails on the same nets
(144 pins over 320 ps at SS). The ECO stage repairs this on the routed database.

Sign-off, first run
===================

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what failed
   * - lock, design, bench, coverage, mutants, size, placement, macros, grid, lvs, corners, sdc, constrained, exceptions, goals
     - PASS
     -
   * - rtl, equiv, structure, crossings, power, ir, gatesim (final netlist)
     - ERROR
     - the final netlist named a net and an instance alike (the clock delay buffers), which Yosys
       rejects; fixed at finish by renaming such nets
   * - parasitics
     - FAIL
     - the same 9 nets read back without parasitics
   * - slack
     - FAIL
     - setup −181.9 ps at SS (98 endpoints), hold −8.9 ps at FF (98 endpoints)
   * - electrical
     - FAIL
     - slew over 320 ps on 144 pins at SS
   * - clocks
     - FAIL
     - clock-pin slew up to 175 ps at TT on 414 of 7,776 register clock pins (limit 60); packer
       word registers 47.9 ps from the port registers' mean at SS (limit 47.1)
   * - drc
     - FAIL
     - M6.W.2 (106) and V7.M7.EN.1 (29) at the grid's M5-to-M8 via stacks
   * - routing
     - FAIL
     - one M4 spacing marker between ``index_read_high[0]`` and ``u_index_lo``
   * - record
     - ERROR
     - no ``runs/signoff.csv`` row yet

.. image:: first-pass-layout.png

Nets renamed, second run
========================

Nets that share an instance's name are renamed at finish (``make finish``, 1 minute), and the
whole run was made again with ``--record``, which wrote ``runs/signoff.csv``::

    SIGNOFF FAIL ess_slice (not signed off): 22 passed; failed: routing, ir, drc, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 10 minutes. gatesim (both netlists, three random starts and all ones), equiv, rtl,
structure, crossings, parasitics and power now pass. The new misses beside those of the first run:

- ir: the drop on VSS is 2.37% (16.6 mV) against 2%, near ``macro_clock_delay_0`` at the top of
  the macro gap; VDD is within its limit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 55,037 (40,800 logic cells)
   * - cell area
     - 7,095.9 um²
   * - wire length
     - 586,827 um
   * - power (workload, TT)
     - 52.65 mW, of which macros 32.37 mW (estimate) and clock 6.71 mW
   * - clock latency at SS
     - 367 ps (core), 346 ps (AXI), mean at the registers
   * - coverage
     - 100% of lines, 99.5% of branches
   * - mutants
     - 96.7% over all modules, 85% in control logic

The project's own checks on the final design: floorplan and chains, scan shift (12 chains on the
final netlist), unknown outputs after reset, SLVT share (16.9% of 55,037) and gated flops (97.2%)
pass; the power ratios (idle 12.7%, half 70.6% at TT) and the clock check (core skew 130 ps at SS,
108 ps at FF) miss and are listed in ``signoff/pending``.

ECO stage
=========

``make eco`` read the routed database's own SPEF, saw the 95 setup endpoints and repaired them to
+0.4 ps in its own view by resizing 104 cells, and added 775 hold buffers. Its detailed route of the
1,840 touched nets then reported 1.6 million markers at 70% of the first iteration, with 27 GB of
memory, and was stopped. An earlier attempt that extracted the parasitics in the same session saw
no setup violation at all, and its incremental global route stopped on congestion (GRT-0116). The
final database therefore comes from the routed one. The ECO stage needs the touched nets' wires
and guides handled so that the detailed router sees only those nets; that is the next work.
