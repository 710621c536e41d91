===========
Release 1.0
===========

Release 1.0 is commit f0d1661. The run was made in a fresh clone with an empty build folder:
``make route NUM_THREADS=12`` at commit 3444216 built every stage from synthesis to detailed
route, and ``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` at f0d1661 then ran the final
stage, the GDS, the views, the whole sign-off run and the project's checks. The two commits differ
only in the Makefile's sign-off recipe and in the default start of the final stage, so every stage
input up to detailed route is the same, which the stage checksums confirm (no stage before the
final one ran again). The ECO stage was not used: the final database is the routed one.

The verdict line of the sign-off run, which also wrote ``runs/signoff.csv``::

    SIGNOFF FAIL ess_slice (not signed off): 22 passed; failed: routing, ir, drc, clocks,
    electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, ir and drc failed only because ``signoff/pending`` still listed their misses from the
first full pass, which no longer fail (the tool asks for those rows to be removed, and they are).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - TNS
     - hold WNS at FF
     - note
   * - synthesis
     -
     -
     -
     - 45,841 cells, 7,809 flops, 12,680 um² (two column banks)
   * - floorplan
     -
     -
     -
     - outline fixed at RTL freeze, 47.73% utilization
   * - placement
     - −29.5 ps
     - −33.7 ps
     - not timed
     - level-select decode of lane 1, 49% of the core with macros
   * - clock tree
     - +1.1 ps
     - 0
     - +5.0 ps
     - 273 hold buffers; core mean 331.9 ps at SS (placement estimate)
   * - global route
     - +0.1 ps
     - 0
     - +5.0 ps
     - no overflow; 140 hold buffers; peak 5.4 um bin at 100%
   * - detailed route
     -
     -
     -
     - 0 violations after 10 iterations (23,103, 5,268, 4,482, 237, ...), 70 min, 26.1 GB
   * - final, own extraction
     - −93.8 ps
     - −3,695 ps
     - −1.9 ps
     -
   * - sign-off
     - −93.8 ps, 99 endpoints
     - −3,695 ps
     - −0.3 ps, 1 endpoint
     -

Global route estimated +0.1 ps, and the extracted layout misses by 93.8 ps on the level-select
decode of both lanes::

    -93.8  g_lane[0].u_lane.state_level[4]_reg/QN -> g_lane[0].u_lane.sel_count0[10]_reg/D
        launch clock 322.6 ps, capture clock 276.5 ps
        place6534/Y (BUFx5)    44.8 fF   75 ps
        _65775_/Y (AO21x1)     15.8 fF  175 ps
        _65780_/Y (OR5x1)      15.8 fF  103 ps
        _65790_/Y (AO221x1)    13.9 fF   72 ps

The state registers reach their clock 46 ps after the select registers that capture from them, and
three x1 cells drive 14 to 16 fF of routed wire. Resizing them and delaying the select tree are the
ECO that this release does not have. An attempt with the unfinished ECO script on this database
repaired the path in its own view (119 cells resized, 10 hold buffers) but its detailed route
stopped on guides that no longer reached the moved pins (DRT-0218).

Sign-off
========

.. list-table::
   :header-rows: 1

   * - check
     - result
     - first full pass
   * - setup at SS
     - −93.8 ps on 99 endpoints (open)
     - −181.9 ps on 98
   * - hold at FF
     - −0.3 ps on 1 endpoint (open)
     - −8.9 ps on 98
   * - slew at SS
     - 3 pins over 320 ps, worst 333.7 ps (fail)
     - 144 pins, worst 533 ps
   * - port buffers
     - ``scan_out[2]`` and ``scan_out[8]`` without one (fail)
     - pass
   * - clock-pin slew at TT
     - 55.8 ps, passes 60 ps
     - 175 ps
   * - port skew
     - 66.6 ps at SS on 3 of 392 port registers, 49.9 ps at TT on 1 (fail, limit 47.1)
     - 47.9 ps at SS
   * - static IR drop
     - 0.95% (6.6 mV), passes 2%
     - VSS 2.37%
   * - DRC
     - no marker in the judged rules
     - 135 at the grid's via stacks
   * - router markers
     - 0
     - 1
   * - every other check
     - pass (bench, gatesim on both netlists, equiv, rtl, structure, crossings, lvs, power,
       parasitics, sdc, constrained, exceptions, mutants, coverage, goals)
     - pass

The port-skew outliers are the last flops of scan chains 4, 7 and 11 (``lattice_macro_address``),
because the chains are now walked from the latest leaf clock net to the earliest and end on the
earliest. The two scan outputs lost their port buffers at the clock stage: ``buffer_ports`` had
made the port buffers of HB3 delay cells, which the flow now allows for hold, and the scan reorder
took only BUF cells for port buffers. It tied the ports to the new last flops and removed the HB3
cells as unloaded. Repair put wire buffers on ten of the twelve scan outputs, and two were left
bare. After this run the flow names BUFx2 for port buffers, and the reorder takes HB cells for
buffers.

Project checks
==============

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and chains
     - pass (47.73% at the outline fixed at RTL freeze, 12 chains of 650 and 651)
   * - scan shift on the final netlist
     - pass, 12 chains, 8,580 samples
   * - unknown outputs after reset
     - pass, 300 core cycles
   * - SLVT share
     - 19.7% of 50,039 cells, pass
   * - gated flops
     - 96.8% of 7,809, pass
   * - power ratios at TT
     - half load 63.3% (9.147 of 14.448 mW), idle 9.9%, pass
   * - clock tree
     - SS passes (skew 115.5 ps, latest 374.3 ps); FF skew 77.5 ps against 70 (fail), from the
       same early chain-tail registers
   * - hand-off views
     - 9 views written and read back, Liberty within 0.5 ps of flat timing at nominal delay

Power
=====

``make power-reports`` (part of ``make signoff``) splits the standard-cell power at TT from the
final database, its SPEF and the bench's activity, with the pass-through left out. Excerpt, in mW
(e marks groups that rest partly on the macros' typical-only views):

.. list-table::
   :header-rows: 1

   * - part or group
     - full
     - half
     - idle
   * - column path (banks, their trees and gates, broadcast nets, sequencer, macro tap)
     - 2.713
     - 2.669
     - 0.441
   * - of which gated trees of the column banks
     - 1.005
     - 1.005
     - 0.006
   * - of which column banks (e)
     - 0.900
     - 0.859
     - 0.022
   * - lane 0 (logic, trees, broadcast gates)
     - 5.165
     - 5.169
     - 0.079
   * - lane 1
     - 5.259
     - 0.091
     - 0.078
   * - input path (packer, FIFO, staging)
     - 0.353
     - 0.263
     - 0.109
   * - control, clock root and rest
     - 0.959
     - 0.955
     - 0.721
   * - total
     - 14.448
     - 9.147
     - 1.428
   * - pass-through, apart
     - 2.516
     - 2.511
     - 2.521
   * - macros, apart (estimate)
     - 17.925
     - 17.924
     - 17.922

Half load is 63.3% of full and idle 9.9%. In the first full pass the column path cost 5.2 mW at
both loads, about as much as a lane; with the two banks it costs 2.7 mW. The saving of 2.5 mW is
larger than the 1.6 to 1.7 mW that the design review estimated, because the hold buffers and the
broadcast gates also moved: the per-lane select gates now count to their lane and stop with it.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 50,039 (43,737 logic cells, 7,809 registers)
   * - cell area
     - 7,015.4 um², with 7,022.4 um² of macros, 50.5% of the core
   * - wire length
     - 575,594 um, 647,811 vias
   * - power (workload, TT)
     - 50.84 mW, of which macros 32.43 mW (estimate) and clock 4.55 mW
   * - clock arrival at SS
     - core 310 ps, AXI 322 ps (mean at the port registers), register skew 105.9 ps
   * - coverage and mutants
     - 100% of lines, 99.5% of branches; 96.7% of mutants, 90% in control logic

The run took 1 h 32 min to detailed route and 25 min for the rest, on 12 threads.

.. image:: release-1.0-layout.png

Congestion of the global route after repair:

.. image:: release-1.0-congestion.png
