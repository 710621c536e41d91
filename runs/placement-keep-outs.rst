===================
Placement keep-outs
===================

The first full run of the two-bank netlist (commit 46f8c12, 12 threads) placed with only the pin
channels kept free, and its placement missed setup by 630.9 ps at SS:

::

    -630.9  g_lane[1].u_lane.sel_count0[11]_reg/QN -> g_lane[1].u_lane.exp_sum3[107]_reg/D
        _72479_/Y (NOR2x1)  21.1 fF  281 ps slew   at (164.5, 48.9)
        _73882_/Y (NOR2x1)   4.1 fF                at (166.1, 125.3)
        _73887_/Y (NOR2x1)  15.5 fF  214 ps slew   at (184.2, 150.1)

The placer had put lane 1's registers at y = 79 to 138 um, in the strip east of ``u_lattice_3``
and in the gap between the macro pairs, and its logic zigzagged 100 um up and down that strip.
The same flow had placed the netlist before the banks with both lanes in the south part (-27.2 ps
at 12 threads). The run was stopped, and the free areas of the macro row were tried as keep-outs.

Trials
======

Placement of the two-bank netlist on the fixed outline, 4 threads, then a global route without
repair to read the demand (5.4 um bins, the same map as the global-route stage):

.. list-table::
   :header-rows: 1

   * - trial
     - WNS at SS
     - half-perimeter wire
     - lane 1 registers
     - peak bin
     - bins over 80%
   * - soft blockage east of ``u_lattice_3`` (X1)
     - −1.8 ps
     - 455,011 um
     - y = 48 to 135 um, in the gap
     - 77%
     - 0
   * - soft blockages east of ``u_lattice_3`` and over the gap (X2)
     - −29.5 ps
     - 421,092 um
     - x = 7 to 52 um, y = 17 to 47 um
     - 83%
     - 3
   * - density 0.55 with both blockages (X3)
     - −29.5 ps
     - 421,092 um
     - as X2
     - not routed
     -

For reference, the netlist before the banks on the same floorplan without the new keep-outs
(trial P0 of the clock-tree trials) peaked at 99% with 36 bins over 80%.

X2 was taken. Both lanes stay in the south part, lane 1 west and lane 0 in the centre, the column
banks east of the channel, and the pass-through flops near the south pins. Its worst path is the
level-select decode (``state_level`` to ``sel_count``), which the tree stage repairs, as it did for
the netlist before the banks. X3 gave the same placement as X2, because the timing-driven placer
sets its own target density. X1 had slightly better timing but left lane 1 in the gap, 100 um
from its column path.

This is not the floorplan of the plan, where the lanes stand on either side of the channel: both
lanes are west of it, and the broadcast crosses the channel once, from the banks to both lanes.
Placing each lane on its own side needs a fence per lane, which the flat netlist does not give
(see the seeded-placement record), and stays open. The placer's result changes with its thread count, so the
placement stage runs on four threads, as these trials did.
