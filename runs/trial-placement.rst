===============
Trial placement
===============

The first full-size netlist of ``ess_slice`` (two lanes, six macros, no reduced unit) was taken
through synthesis, floorplan, power grid, taps and placement with repair, at the real clock of
941.18 ps. The run is ``make place NUM_THREADS=8`` at commit 5414d79, which took 3 minutes 8 seconds
from an empty build folder. Scan flops are not swapped in yet; their extra area is counted in the
floorplan's utilization.

Size
====

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - placement
   * - standard cells (taps excluded)
     - 42,297
     - 43,554 (2,753 buffers)
   * - cell area
     - 5,301 um²
     - 5,446 um²
   * - flops
     - 7,775
     - 7,775
   * - clock gates
     - 60
     - 60
   * - SLVT share
     - 25.4%
     - not measured

The plan estimated 37,000 to 43,000 cells from synthesis, and this netlist is at the top of that
range. ``LANES`` stays at 2. The requirement asks for two amplitudes per cycle, which two lanes
give, and a third lane cannot raise throughput through the 4-bit label port. The clock tree, hold
repair and scan are still to come, so the placed count is expected to rise towards the planned
52,000.

Floorplan
=========

``floorplan.txt`` reads::

    standard cells         5301.0 um2
    scan allowance          566.8 um2  (7775 flops)
    macros                 7022.4 um2
    die                188.244 x 156.870 um  (aspect 1.2000)
    core               183.924 x 152.550 um
    utilization             45.94 %
    index channel           10.80 um

The two index macros stand in the north-west corner beside ``u_lattice_0``, the plan's fallback
position, because the south part then stays free for the lanes. ``make check-floorplan`` passed
all 23 items, among them the 34 um gap between the lattice pairs, the 14 um pin channels, the 321
north pins on alternate M5 and M7 tracks at 0.096 um, and the soft blockages at both channel
mouths.

.. image:: trial-placement.png

Timing
======

Worst slack is +61.7 ps and no endpoint fails. The worst paths are all lane loops, from the
selected count or the expanded index into the compare-subtract stages::

    wns 61.7 ps
    tns 0.0 ps
        61.7  g_lane[1].u_lane.sel_count0[11]_reg/QN -> g_lane[1].u_lane.exp_sum3[49]_reg/D
        62.7  g_lane[0].u_lane.exp_index[3]_reg/QN -> g_lane[0].u_lane.dec_index[2]_reg/D
        64.7  g_lane[0].u_lane.exp_index[6]_reg/QN -> g_lane[0].u_lane.dec_index[92]_reg/D
        67.3  g_lane[1].u_lane.sel_count1[11]_reg/QN -> g_lane[1].u_lane.exp_sum3[95]_reg/D

These are the lane stages that the design review expected to bind (R9). The restructured selection
and Han-Carlson adders hold them with about 60 ps to spare before the clock tree. Clocks are ideal
here, so skew and hold are not judged by this run.

Density
=======

The density map (2.7 um bins, yellow at the 60% target, red at 84% and above) shows most bins of
the lanes and the column logic between 40 and 60%, with a few above the target in the pass-through
gap and along the south edge. The placer pulled the logic to the centre and west: the strip under
``u_lattice_3`` and the east edge above the lanes are nearly empty.
The placer's routability estimate gave 35 overflowed tiles (0.04%). No global route was run, so
the crossing of the broadcast and the pass-through (M10) is still to be judged there.

.. image:: trial-placement-density.png

Not run
=======

Global and detailed routing, clock tree, hold at FF, scan stitching, power and the whole
sign-off run. ``signoff run --early`` on this database passed (lock, placement taps, sdc,
constrained and exceptions, in both modes).
