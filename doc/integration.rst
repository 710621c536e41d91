============================
ess_slice integration notes
============================

The slice is a flat ASAP7 block of 188.244 × 156.870 um with six SRAM macros,
its own power grid up to M9 and 7,809 scan flops on 12 chains. Slices are
stacked north to south, and each one passes the soft-decision bus of its
northern neighbour through one register stage to its southern neighbour. We
hand it over as a hard macro. Its ports and registers are specified in
*ess_slice interface*.

Release 1.1 is commit cbd1798. Its RTL, testbench, constraints and flow stages
are those of the run closure-fanout (see *Closure: fanout*). The release run,
release-1.1 (see *Runs* and *Release 1.1*), was ``make signoff NUM_THREADS=10
SIGNOFF_ARGS=--release`` in a clean clone with an empty build folder, so every
stage from synthesis on ran again. Its sign-off applied the release bars and
compared every recorded figure with ``runs/signoff.csv`` of closure-fanout
(the check ``record``), and gave::

    SIGNOFF PASS ess_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed in the same run.

Every figure of the block in these notes comes from the final database of
release-1.1, either from its sign-off report, from the readback of its views
by ``make check-views``, from its power reports, from the project's own checks
in the same run or from an OpenSTA session on its views. Figures that rest on
the SRAMs' typical-only views are marked as estimates.

Release 1.2
===========

Release 1.2 is release 1.1 with one functional ECO. ``STATUS`` gains the
read-only field [5:4] ``group_lanes``, the lane enables of the group in
flight, which reads 0 while ``STATUS.running`` is clear (see *ess_slice
interface*, Engine control). Nothing changes at the pins: the ports, the pin
shapes and their order, the outline, the clock tree and the placement of every
release 1.1 cell are those of release 1.1, which the ECO's ``frozen`` check
holds. Firmware written for release 1.1 reads bits 5:4 of ``STATUS`` as 0 and
must mask them, as it must every reserved bit.

The ECO adds seven logic cells in place of fill and routes the 17 nets on
their pins again (see the specification's section ECO after release 1.1, and
the run record *ECO: status-lanes*). ``make eco-status`` writes the views of
release 1.2 from the ECO's final database into ``build/ess_slice_status/views``
and reads each back, in the same way as below. The figures in the rest of
these notes are those of release 1.1. The release run of 1.2 (run record
*Release 1.2*) gives the ECO's own timing, drop and power, which differ from
release 1.1's only where that record says so.

Release 1.3
===========

Release 1.3 (commit 10151b8) changes nothing at the pins or in the
databases. In its release run (run record *Release 1.3*), release 1.1's final
database came out identical, netlist and DEF, to that of release 1.1's run,
and the ECO's final database identical to that of release 1.2's run. Every
view and figure in these notes therefore stands. The hand-off views of the
current design are those of the ECO, in ``build/ess_slice_status/views``.

What changed is around the databases. ``make signoff`` now builds both and
runs both sign-off configurations with the project's checks on each. The
flow's ECO stage can add cells to a net over its slew or capacitance limit and
route only that net's wires, which matters for a later ECO on this block but
did nothing here. The bench has new checks, and none of the recorded bench
figures moved.

Release 1.5 databases
=====================

Release 1.5 adds two databases on release 1.2's, signed off in its release
run with the lock compared and every project check passing (run record
*Release 1.5*; their own runs are in run records *Spare base* and *Metal-only
ECO: error-stop*). Release 1.4's three databases are unchanged.

- ``ess_slice-spares`` (``build/ess_slice_spares/views``) is release 1.2 with
  512 spare cells in its fill, in 32 groups. Nothing changes at the pins, and
  the function is release 1.2's. The netlist and GDS are new, with 512 more
  cells tied low. The 64 spare flops are on no clock and in no chain, so a
  tool that checks for unclocked registers lists them; the spare map names
  them.
- ``ess_slice-error-stop`` (``build/ess_slice_error_stop/views``) is the spare
  base with ``CTRL[9] stop_on_error`` made from eleven of its spares in metal
  only (see *ess_slice interface*, Stop on error, and the run record
  *Metal-only ECO: error-stop, start mended*; the README names the release
  that carries it). Nothing changes at the pins or in the base layers. The
  netlist, the GDS above the base layers and the timing views are new, and
  scan chain 9 has 651 flops. Firmware that writes ``CTRL`` with bit 9 clear
  sees release 1.2's behaviour.

The spare map ``eco/spares/spare_map.csv`` lists each spare with its cell,
place, group, dont_touch and whether its inputs are still tied. It is the list
for the next metal-only change, and it is written from the database by
``eco/spares/spare_map.tcl``. An ECO on the error-stop database must treat the
eleven spares that the run record *Metal-only ECO: error-stop, start mended*
names as used.

Revision B
==========

Revision B (``ess_slice_b``) is a new layout of the block at 1.0625 GHz with
the error-stop database's function, built from RTL with its spares placed by
the flow and lower standard-cell power and area as its aim (see *ess_slice
specification*, Revision B). In release 2.0 it is the block for 136 GBd, in
place of the error-stop database, and the speed grade stays the block for
144 GBd. The figures in the rest of these notes are release 1.1's. Revision
B's timing, drop and power are given by its release run record.

For an integrator the changes are these:

- Nothing changes at the pins. The ports, pin order, pin shapes, positions
  and layers, the outline of 188.244 × 156.870 um and the M9 supply straps
  are those of the tables in these notes. Sign-off's frozen check holds the
  ports, pins, pin order and outline against release 1.1's floorplan
  database. The registers and cycle behaviour are release 1.5's, with
  ``CTRL[9] stop_on_error``, except that an error report also holds off a
  group start decided in its own cycle, which release 1.5's database lets
  run (see *ess_slice interface*, Stop on error).
- The clocks, modes and external delays are unchanged, and so are the
  constraints the block is closed against.
- Every view is new. ``make signoff`` writes the GDS, the abstract, the
  netlist and the netlist with supplies, the SPEF, both SDCs and the SS and
  FF timing models from revision B's final database into
  ``build/ess_slice_b/views``, under the same file names as in Views, and
  reads each back in the same way. The clock tree is new, so the clock
  insertion, port-register offsets, pin capacitances and reference pins in
  these notes do not carry over. They must be taken from revision B's views.
- The chip's grid, built to release 1.1's split, needs no change. Revision
  B's limit keeps the block within 1.13% on each rail, the share that grid
  leaves it on VDD. Below M9 the block has the speed grade's grid (see Speed
  grade 1.125 GHz), which the abstract's obstructions hide from the top.
- Revision B's spare map, ``revision_b/spare_map.csv``, replaces release
  1.5's for any later metal-only change. It has the same columns, and all 512
  spares in it are unused. The eleven spares that the error-stop ECO uses are
  not in revision B, because the field and the start decision are synthesized
  from RTL.
- Scan keeps 12 chains from ``scan_in[i]`` to ``scan_out[i]``. The flow
  stitches them before the spares are placed, so they hold functional flops
  only, and no spare flop is on a chain. Their lengths and order are
  revision B's own and are written to
  ``build/ess_slice_b/scan_chains_clock.txt``. The 64 spare flops are on no
  clock and in no chain, and a tool that checks for unclocked registers lists
  them. The spare map names them.

Views
=====

``make views`` writes every view from the final database into
``build/ess_slice/views`` and then reads each one back with ``make
check-views``. ``make signoff`` starts with it. The views are not committed,
and the Makefile rebuilds them.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - File
     - View
     - Content
   * - ``ess_slice.gds``
     - layout
     - final layout with the kit's cell layouts, and the SRAMs as empty
       cells under the kit's names (4 ``fakeram_256x128``, 2
       ``fakeram_256x64``), since the kit gives only their abstracts
   * - ``ess_slice.lef``
     - abstract
     - class BLOCK, supply pins on M9, signal pins on M4, M5 and M7, and
       obstructions over the whole outline on M1 to M9
   * - ``ess_slice.v``
     - netlist
     - 50,835 cells including the six macros, without taps, fill and decaps,
       which have no Liberty view
   * - ``ess_slice_pg.v``
     - netlist with supplies
     - 139,228 instances with taps, fill and decaps, and every supply pin on
       ``VDD`` or ``VSS``, for LVS
   * - ``ess_slice.spef``
     - parasitics
     - extracted from the routed layout with the kit's rules, one set for
       every corner
   * - ``ess_slice.func.sdc``, ``ess_slice.shift.sdc``
     - constraints
     - one mode each, written out whole, so neither needs a file of a tool's
       installation
   * - ``ess_slice_ss.lib``, ``ess_slice_ff.lib``
     - timing models
     - each written in a session with only its corner loaded, from the routed
       design and its SPEF, with an ideal edge at ``clk`` and ``aclk`` and no
       port drivers

The readback uses the tool that consumes each view at the next level:

- OpenROAD reads the abstract and the netlist with supplies, and checks the
  outline, the pins against the netlist's ports, their sides and layers, the
  pass-through alignment, the supply pins and the obstructions.
- KLayout reads the GDS and checks the top cell against the abstract, the
  macro cells, the vias on V1 to V8 and the pin labels.
- OpenSTA reads the netlist and the SPEF, and each SDC alone (the functional
  one at SS, the shift one at FF). It then reads each timing model in a
  one-instance top and compares it with flat timing.

The readback writes its log to ``build/ess_slice/logs/check_views.log`` and
its comparison files to ``build/ess_slice/checks/views``. ``make
check-views-bad`` runs it on a copy with three faults (no FF model, the SS
model cut off halfway, and the flow's own functional SDC, which sources the
sign-off tool's procedures) and passes only when the readback fails on all
three. That target is not part of ``make signoff`` and was not run in
release-1.1.

.. list-table:: Readback of the views of release-1.1
   :header-rows: 1
   :widths: 30 70

   * - Reader
     - Result
   * - files
     - 9 views, and each SDC (2,494 lines) sources or loads no other file
   * - abstract
     - 188.244 × 156.870 um, 824 pins matching the netlist's ports, none off
       its side or layer, 17 straps each of ``VDD`` and ``VSS`` on M9
   * - pass-through
     - 321 pins from x = 78.780 to 109.500 um, each layer at 0.192 um, none
       off the pitch, every north pin above its south pin
   * - netlist with supplies
     - 139,228 instances, no supply pin off ``VDD`` or ``VSS``
   * - GDS
     - one top cell with the abstract's outline, 156 cells, the six macros
       placed and empty, 822 signal labels matching the abstract's pins
   * - netlist and SPEF
     - 50,835 cells, 51,437 nets, every driver with a load annotated
   * - functional SDC at SS
     - worst setup slack 8.1 ps, worst hold slack 24.5 ps, no unconstrained
       endpoint
   * - shift SDC at FF
     - worst hold slack 6.9 ps, 10,848 endpoints untimed in OpenSTA (see
       Scan)
   * - timing models
     - 425 setup, 425 hold and 378 clock-to-output arcs and 822 signal ports
       at each corner, within 0.5 ps (SS) and 0.6 ps (FF) of flat timing at
       nominal delays

Clocks
======

``clk`` (1.0625 GHz) and ``aclk`` (531.25 MHz) come from the same divider.
Each rising edge of ``aclk`` comes with every other rising edge of ``clk``.
The block times the two as one synchronous family without synchronizers, and
a path between them has one core period. The top must therefore take both
from the same divider and deliver their common edges to the block's pins
together, within the skew it allows inside one clock. In scan shift both pins
carry the same tester clock of up to 100 MHz, in phase.

Every port is launched or captured on the rising edge of its clock by a
register behind the block's clock tree. The port budgets count from the mean
clock arrival at the block's port registers, not from the clock pin, so a
neighbour's port registers are in phase with this block when they are clocked
about one insertion delay after the edge at the block's ``clk`` pin.

.. list-table:: Clock of each port
   :header-rows: 1
   :widths: 46 14 40

   * - Ports
     - Clock
     - Mode
   * - ``rst_n``, ``client_*``, ``label_*``, ``sd_in_*``, ``sd_out_*``
     - ``clk``
     - functional and shift
   * - ``aresetn``, ``s_axi_*``
     - ``aclk``
     - functional and shift
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - shift, held idle in functional mode

.. list-table:: Clock insertion, release-1.1
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - mean port-register arrival, ``clk`` (sign-off)
     - 299 ps
     - 177 ps
   * - mean port-register arrival, ``aclk`` (sign-off)
     - 321 ps
     - 188 ps
   * - largest port-register offset from that mean, ``clk`` (sign-off)
     - 23.7 ps
     - 19.1 ps
   * - largest port-register offset from that mean, ``aclk`` (sign-off)
     - 20.2 ps
     - 13.7 ps
   * - ``clk`` insertion in the model, rising, earliest to latest
     - 159 to 299 ps
     - 104 to 195 ps
   * - ``aclk`` insertion in the model, rising, earliest to latest
     - 289 to 327 ps
     - 169 to 194 ps
   * - ``clk`` pin capacitance
     - 18.8 fF
     - 19.5 fF
   * - ``aclk`` pin capacitance
     - 2.0 fF
     - 2.1 fF

Sign-off allows the port registers of ``clk`` 47.1 ps from their mean (5% of
the period) and those of ``aclk`` 94.1 ps. The earliest ``clk`` arrival is at
the SRAMs, which are clocked from an early tap of the tree (see *ess_slice
specification*, Clocking).

Constraints and port budgets
============================

The two SDC views hold the constraints the block was closed against. Minimum
delays are zero, inputs are driven by ``BUFx2_ASAP7_75t_R`` and the clocks by
``BUFx4_ASAP7_75t_R``, and every output sees 5 fF. Uncertainty is 30 ps for
setup and 8 ps for hold, and cells and nets carry ±5% derates (±10% on the
SRAM macros).

.. list-table:: Maximum external delays
   :header-rows: 1
   :widths: 40 12 28 20

   * - Ports
     - Clock
     - Functional
     - Shift
   * - ``rst_n``
     - ``clk``
     - 471 ps in (50%)
     - 4 ns
   * - ``aresetn``
     - ``aclk``
     - 941 ps in (50%)
     - 4 ns
   * - ``client_data``, ``client_valid``
     - ``clk``
     - 420 ps in
     - 4 ns
   * - ``client_ready``
     - ``clk``
     - 420 ps out
     - 4 ns
   * - ``label_data``, ``label_valid``
     - ``clk``
     - 375 ps out
     - 4 ns
   * - ``sd_in_data``, ``sd_in_valid``
     - ``clk``
     - 500 ps in
     - 4 ns
   * - ``sd_out_data``, ``sd_out_valid``
     - ``clk``
     - 500 ps out
     - 4 ns
   * - ``s_axi_*`` inputs and outputs
     - ``aclk``
     - 940 ps in and out
     - 4 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 471 ps (50%), ``scan_en`` held at 0
     - 4 ns, ``scan_en`` held at 1

In shift both clocks have a 10 ns period, and every budget is 40% of it. The
delays count from the clock arrival at one register near the mean of its
clock's port registers, named as the reference pin in each SDC:

.. list-table:: Reference pins, release-1.1
   :header-rows: 1
   :widths: 16 42 42

   * - Clock
     - Functional
     - Shift
   * - ``core_clk``
     - ``g_lane[1].u_lane.sel_count2[6]_reg/CLK``
     - ``u_index_buffer.read_lane_stage2_reg/CLK``
   * - ``axi_clk``
     - ``u_control.g_window_data[0].data[5]_reg/CLK``
     - ``u_control.bresp_error_reg/CLK``

Each SDC view names one register for all corners, while sign-off picks its
own register at each corner. In an OpenSTA session with the view's functional
SDC over the netlist and SPEF, the clock arrivals at the two picks differ by
at most 0.8 ps at SS and at FF.

Timing models
=============

The models give the block's port timing at nominal delay, referred to the
edge at its clock pins, with the clock insertion as clock-tree-path arcs. We
intend the SS model for setup and the FF model for hold, each in its own
corner. They must be timed with propagated clocks at the top. With an ideal
clock OpenSTA takes the block's insertion out of every arc.

``write_timing_model`` in our OpenROAD leaves out the block's derates, and it
gives one clock-to-output table for both the earliest and the latest arrival.
The top's cell derates scale the clock-to-output arcs like any cell. They do
not reach the setup and hold arcs, which are checks. The readback compares a
few ports of each model with flat timing of the netlist and SPEF at the same
corner, with ideal edges at the clock pins, zero external delays and no
uncertainty, once at nominal delays and once with the block's derates. At
nominal delays the model and flat timing agree within 0.5 ps at SS and 0.6 ps
at FF on setup, hold and the latest arrival, and the readback fails beyond
5 ps. It does not judge the earliest arrival, where the single table sits 13.5
to 16.0 ps late at SS and 6.7 to 8.1 ps late at FF on the compared outputs.

Against flat timing with the block's derates the models are optimistic. In
the tables below the difference is the model less derated flat timing, so a
negative one in setup, hold or latest arrival and a positive one in earliest
arrival are optimistic. Inputs give setup or hold, outputs the latest or
earliest arrival, all in ps from the edge at the clock pin.

.. list-table:: SS model against flat timing at SS, release-1.1
   :header-rows: 1
   :widths: 22 14 16 16 14 18

   * - Port
     - Figure
     - flat, nominal
     - flat, derated
     - model
     - difference
   * - ``client_data[0]``
     - setup
     - −9.2
     - 15.5
     - −9.2
     - −24.7
   * - ``client_valid``
     - setup
     - 95.2
     - 125.3
     - 95.2
     - −30.1
   * - ``rst_n``
     - setup
     - −45.5
     - −24.1
     - −45.5
     - −21.4
   * - ``sd_in_data[0]``
     - setup
     - −124.8
     - −106.4
     - −124.8
     - −18.4
   * - ``s_axi_wdata[0]``
     - setup
     - −187.7
     - −167.7
     - −187.7
     - −20.0
   * - ``aresetn``
     - setup
     - −122.5
     - −100.6
     - −122.5
     - −21.9
   * - ``client_ready``
     - latest
     - 479.3
     - 503.2
     - 478.9
     - −24.3
   * - ``label_data[0]``
     - latest
     - 476.3
     - 500.1
     - 476.0
     - −24.1
   * - ``sd_out_data[0]``
     - latest
     - 420.6
     - 441.7
     - 420.1
     - −21.6
   * - ``s_axi_rdata[0]``
     - latest
     - 450.4
     - 473.0
     - 450.2
     - −22.8
   * - ``s_axi_bvalid``
     - latest
     - 439.3
     - 461.3
     - 439.0
     - −22.3

.. list-table:: FF model against flat timing at FF, release-1.1
   :header-rows: 1
   :widths: 22 14 16 16 14 18

   * - Port
     - Figure
     - flat, nominal
     - flat, derated
     - model
     - difference
   * - ``client_data[0]``
     - hold
     - 68.6
     - 82.3
     - 68.6
     - −13.7
   * - ``client_valid``
     - hold
     - 88.0
     - 101.6
     - 88.0
     - −13.6
   * - ``rst_n``
     - hold
     - 94.3
     - 106.3
     - 94.3
     - −12.0
   * - ``sd_in_data[0]``
     - hold
     - 105.9
     - 117.9
     - 105.9
     - −12.0
   * - ``s_axi_wdata[0]``
     - hold
     - 142.8
     - 154.4
     - 142.8
     - −11.6
   * - ``aresetn``
     - hold
     - 118.0
     - 129.9
     - 118.0
     - −11.9
   * - ``client_ready``
     - earliest
     - 269.4
     - 256.0
     - 277.5
     - +21.5
   * - ``label_data[0]``
     - earliest
     - 271.7
     - 258.1
     - 279.0
     - +20.9
   * - ``sd_out_data[0]``
     - earliest
     - 235.3
     - 223.6
     - 243.3
     - +19.7
   * - ``s_axi_rdata[0]``
     - earliest
     - 247.2
     - 234.9
     - 254.8
     - +19.9
   * - ``s_axi_bvalid``
     - earliest
     - 239.3
     - 227.4
     - 246.0
     - +18.6

Over every functional port, the readback also measures what the derates are
worth, as the change of port slack between nominal and derated flat timing.
The models leave out at most:

.. list-table:: Derates left out of the models, release-1.1
   :header-rows: 1
   :widths: 22 39 39

   * - Figure
     - SS
     - FF
   * - setup
     - 30.0 ps (``client_valid``)
     - 17.6 ps (``client_valid``)
   * - hold
     - 24.0 ps (``client_data[17]``)
     - 14.7 ps (``client_data[17]``)
   * - latest arrival
     - 26.4 ps (``s_axi_rdata[30]``)
     - 14.6 ps (``s_axi_rdata[30]``)
   * - earliest arrival
     - 25.5 ps (``s_axi_rdata[30]``)
     - 14.1 ps (``s_axi_rdata[30]``)

Until the models carry the derates, the top must keep these margins at the
block's ports. Behind an output the FF model is more optimistic for hold,
18.6 to 21.5 ps on the compared outputs, because its earliest arrival is also
late at nominal delays. We recommend timing the block flat from its netlist
and SPEF for the chip's sign-off.

Resets
======

``rst_n`` and ``aresetn`` are active low and synchronous to their own
clocks. Inside the block each is registered and stretched, so a pulse of one
cycle acts like a longer one. Their budgets are half a period.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``rst_n`` alone
     - ``aresetn`` alone
   * - clears
     - configuration, engine, packer, FIFO, staging, lanes and output merge,
       then primes the column path
     - AXI slave and the lattice window registers
   * - keeps
     - lattice contents and the AXI registers
     - lattice contents, configuration and a running engine
   * - ports
     - ``client_ready`` and ``label_valid`` low, a group in progress is cut,
       core registers answer SLVERR
     - AXI ready and valid outputs low
   * - stretched by
     - four ``clk`` cycles
     - two ``aclk`` cycles

The FEC encoder slice must share ``rst_n``, because a core reset leaves a
partial group on the label port. The pass-through has no reset, and its
output is valid one cycle after its input in every mode but scan shift.

Pins
====

The signal pins are 0.2 um deep from the block's edge. The exact shapes are
in the abstract.

.. list-table:: Pin map, release-1.1
   :header-rows: 1
   :widths: 12 42 14 32

   * - Edge
     - Ports, from south to north or west to east
     - Layer
     - Position
   * - west
     - ``scan_out``, ``scan_in``, ``scan_en``, AXI read channel, AXI write
       response and data, AXI write address, ``aresetn``, ``aclk``,
       ``clk``, ``rst_n``, ``client_ready``, ``client_valid``,
       ``client_data`` (175 pins)
     - M4
     - y = 4.140 to 62.700 um
   * - east
     - ``label_data``, ``label_valid`` (5 pins)
     - M4
     - y = 34.428 to 38.412 um
   * - north
     - ``sd_in_data[0]`` to ``[319]``, ``sd_in_valid`` (321 pins)
     - M5 and M7 in turn
     - x = 78.780 to 109.500 um
   * - south
     - ``sd_out_data[0]`` to ``[319]``, ``sd_out_valid`` (321 pins)
     - M5 and M7 in turn
     - x = 78.780 to 109.500 um

Positions are pin centres. The pass-through pins alternate between M5
(0.024 um wide) and M7 (0.032 um wide), starting and ending on M5. An M7 pin
sits 0.084 um east of the M5 pin before it and 0.108 um west of the one after
it, so the pitch is 0.096 um on average and each layer repeats every
0.192 um. Bit 0 is the westernmost, and ``sd_in_valid`` sits on M5 between
bits 159 and 160 at x = 94.140 um, 0.018 um east of the block's centre. Every
``sd_out`` pin lies exactly below the ``sd_in`` pin of the same bit, on the
same layer, so slices placed one above the other at the same x join their
buses by abutment without routing. The pass-through registers are placed
near the south pins.

Supplies and IR drop
====================

.. list-table:: Supply pins, release-1.1
   :header-rows: 1
   :widths: 12 20 68

   * - Net
     - Straps
     - Position
   * - ``VSS``
     - 17 on M9
     - 1.6 um wide, left edges at x = 5.36 to 178.16 um, every 10.8 um
   * - ``VDD``
     - 17 on M9
     - 1.6 um wide, left edges at x = 10.76 to 183.56 um, every 10.8 um

The straps run from y = 2.151 to 154.719 um. Under them the grid has straps
on M7, and its M8 straps repeat every 10.8 um like those on M9. The abstract
obstructs M1 to M9 over the whole block, so the top routes nothing across it
and joins the straps from above through V9, or places bumps on them. We have
not yet built a top that does this.

The requirement is a static drop of at most 2% of the supply on each rail
(14 mV at 0.7 V), from the bumps to the cells. Sign-off feeds the block
ideally over its own M9 straps and reads the drop at TT with the workload's
power.

.. list-table:: Static IR drop at TT, release-1.1
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Worst drop in the block
     - Where (x, y in um)
     - Left for the chip's grid
   * - ``VDD``
     - 1.13% (7.89 mV)
     - 79.461, 154.170
     - 0.87% (6.1 mV)
   * - ``VSS``
     - 1.18% (8.23 mV)
     - 108.675, 154.440
     - 0.82% (5.8 mV)

Both drops are estimates, because the SRAMs' power rests on their typical
view, and for this analysis each lattice macro counts 2.5 mW and each buffer
macro 1.5 mW on top of their Liberty power. The chip's grid from the bumps
to the block's M9 straps must stay within the last column. The worst points
lie near the north ends of the straps.

Sign-off puts the block at 50.92 mW in the workload at TT, 31.85 mW of it in
the macros with the added 13 mW (an estimate). The power reports of the same
run (``build/power_reports``) split the power into parts, with activity from
the project's own netlist simulation of the same tests. They leave out the
added 13 mW and their activity differs from sign-off's, so their sum
(34.80 mW) is lower than the sign-off figure.

.. list-table:: Power at full load, TT, release-1.1
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Power
   * - standard cells without the pass-through
     - 14.40 mW
   * - pass-through
     - 2.47 mW
   * - macros, Liberty power only (estimate)
     - 17.93 mW
   * - half load, standard cells
     - 63.2% of full load
   * - idle, standard cells
     - 10.3% of full load

Scan
====

The block has 12 chains from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Scan chains, release-1.1
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Flops
     - Note
   * - 0 to 8
     - 651 each
     - ``clk`` flops only
   * - 9 and 10
     - 650 each
     - ``clk`` flops only
   * - 11
     - 650
     - 241 ``aclk`` flops, then the lockup latch ``scan_lockup_11_0``, then
       409 ``clk`` flops

The lockup latch is a ``DLLx1_ASAP7_75t_L`` clocked from the AXI tree, so it
is transparent while ``aclk`` is low. The scan flops have only an inverted
output, so every stage inverts. Chains 0 to 8 invert a bit, and chains 9 to
11 pass it through unchanged. Every ``scan_out`` pin is driven by a
``BUFx2_ASAP7_75t_L`` port buffer. The clock stage reorders the chains by
leaf clock net, and the final order is in
``build/ess_slice/scan_chains_clock.txt``.

``scan_en`` high selects the scan input of every flop, opens every clock gate
through its test enable and holds the SRAMs deselected, so a shift cannot
write them. During shift both clock pins must carry the same clock of up to
100 MHz in phase, and the scan ports have 4 ns budgets. ``make check-scan``
flushed every chain on the final netlist of release-1.1 (715 bits a chain,
8,580 samples).

In OpenSTA a clock gate whose test enable is held at 1 passes no clock edge.
With the shift SDC, OpenSTA therefore leaves the gated registers and the
outputs behind them untimed (10,848 endpoints, ``scan_out``, ``sd_out_data``
and ``s_axi_rdata`` among them), while the sign-off tool times them. A top
timed in OpenSTA sees only the ungated part of the chains in shift.

SRAM macros
===========

The four ``fakeram_256x128`` and two ``fakeram_256x64`` macros have a
typical Liberty view only, which serves every corner with ±10% derates on its
arcs (clock to output 218 ps, setup and hold 50 ps). Every figure on a path
through them is an estimate. No port path of the block passes through a
macro, so the port timing above does not rest on them. The IR drop and the
power do. The kit gives no layout for them, and the chip's LVS and DRC must
treat their cells as black boxes, as the block's sign-off did.

Speed grade 1.125 GHz
=====================

The speed grade for 144 GBd is a second build of the block with release
1.2's ports, pins, outline and cycle behaviour (see *ess_slice interface*,
Speed grade 1.125 GHz). It has no parameter. The chip takes the grade's
own views in place of the released ones, and its sign-off configuration
(``signoff/ess_slice_fast.toml``) checks them. The grade is released in
release 1.4, whose release run repeated its third build (run records
grade-tree and release-1.4); the figures below are those of that build and
of the release run, or estimates where marked.

An integrator changes the clocks to 1.125 GHz for ``clk`` and 562.5 MHz for
``aclk`` (888.88 and 1,777.76 ps in the constraints, rounded down), and the
reset budgets to half a period (444 and 889 ps). Every
other external delay keeps its value in picoseconds (420, 375, 500 and
940 ps), so the neighbours keep their budgets.

The M9 supply straps, and so the points where the chip's grid lands, are
those of the table above. Below M9 the grade's grid differs in two layers:
its M5 straps stand 2.448 um further east (offset 2.748 um, still every
5.4 um), so that a pair lies just inside each side of the pass-through
channel, and its M8 straps repeat every 5.4 um instead of 10.8 um. The
channel inside each lattice pair (x = 48.4 to 58.4 um and 129.9 to 139.8 um)
has two more M5 pairs, 2.688 um either side of the pair at its centre, so
that no row end there is more than 2.5 um of rail from a strap, at a cost
of 28 M5 tracks in those channels (271 of 3,831 against 243). M6, M7 and M9
are unchanged.

.. list-table:: Static drop budget per rail at 144 GBd
   :header-rows: 1
   :widths: 40 30 30

   * - Share
     - ``VDD``
     - ``VSS``
   * - chip's grid, released grid at 6% more current (estimate)
     - 0.92%
     - 0.87%
   * - block, limit of the grade
     - 1.08%
     - 1.08%
   * - block, grade's grid on release-1.1's database at 941.18 ps
     - 0.65%
     - 0.69%
   * - block, grade's own routed database at 888.89 ps (grade-tree)
     - 0.71%
     - 0.82%

The third row is sign-off's ``ir`` check on release-1.1's routed database
with only the grid rebuilt (run record grade-grid), and the last is the
same check on the grade's own routed database. Power at the workload is
55.07 mW at TT in that build (estimate, with the SRAMs' typical-only views).

Open items
==========

Release-1.1 passed every check of its sign-off and every project check. These
items remain and matter at the top:

- The margins are thin. Setup has 8.1 ps at SS (worst path
  ``u_column_fetch.g_broadcast_enable[1].g_word[9].odd_copy_reg`` to
  ``g_lane[1].u_lane.sel_count2[5]_reg``), and hold has 5.9 ps at FF in both
  modes (``u_index_buffer.read_lane_stage2_reg`` to
  ``lattice_write_data[67]_reg/SI``), 14.4 ps at TT and 24.5 ps at SS. The
  worst slew is 316.6 ps at SS against a limit of 320 ps, on the scan input
  ``u_column_fetch.g_column_word[0].u_odd_gate.enable_reg/SI``, and the
  register skew of ``clk`` at FF is 62.8 ps against 70 ps in ``make
  check-clock``. The ECO stage judges hold at SS and FF only, and TT is
  judged by sign-off alone.
- The ECO stage's drive repair, which adds cells to a net over its slew or
  capacitance limit and routes only the nets it changed, had nothing to do in
  release-1.1. It has finished on one real case, the routed database of
  closure-wires-hold, where it split one net behind one buffer and routed two
  nets with every other wire held (see *ECO stage*, Drive repair with the
  other wires held). An ECO on this block that needs new cells goes the same
  way, and one case is all that has been shown. In release-1.1 the stage only
  swapped flavours, which keeps every wire (130 cells to SLVT for setup, 2 one
  flavour slower for hold).
- Both lanes are placed west of the pass-through channel, where the plan's
  floorplan puts one lane on each side. The flat netlist gives the placer no
  unit boundaries, and three attempts to keep the lanes apart failed (see
  *Lane fences*). The pin map does not depend on it, and the drop figures
  above include the placement as it is.
- The timing models leave out the block's derates (see Timing models).
- OpenSTA leaves the gated part of the chains untimed in shift (see Scan).
- Some checks of sign-off are partial, and the chip's own runs must cover
  them:

  - The DRC deck ran on 61 of the die's 304 windows, and 49,501 markers in
    14 rules that stock blocks also break were not judged.
  - The kit has no LVS deck. The GDS's metal and vias were traced to the
    cells' pins, and no device was extracted.
  - The equivalence checks compared the netlists with ``scan_en`` at 0 only.
    Shift is covered by ``make check-scan``.
  - The power comes from activity without cell delays, so glitch power is
    left out.

Design limitations that are kept on purpose are listed in *ess_slice
specification*, Known limitations.
