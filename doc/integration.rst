============================
ess_slice integration notes
============================

The slice is a flat ASAP7 block of 188.244 × 156.870 um with six SRAM macros,
its own power grid up to M9 and 7,809 scan flops on 12 chains. Slices are
stacked north to south, and each one passes the soft-decision bus of its
northern neighbour through one register stage to its southern neighbour. We
hand it over as a hard macro. Its ports and registers are specified in
*ess_slice interface*.

Every figure in these notes comes from the final database of the run
release-1.0 (see *Runs*), either from that run's sign-off or from the
readback of its views by ``make check-views``. Figures that rest on the SRAMs'
typical-only views are marked as estimates.

Views
=====

``make views`` writes every view from the final database of the same run into
``build/ess_slice/views``, and then reads each one back with ``make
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
     - 50,045 cells, without taps, fill and decaps, which have no Liberty
       view
   * - ``ess_slice_pg.v``
     - netlist with supplies
     - 138,767 instances with taps, fill and decaps, and every supply pin on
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

``make check-views-bad`` runs the readback on a copy with three faults (no FF
model, the SS model cut off halfway, and the flow's own functional SDC, which
sources the sign-off tool's procedures). It passes only when the readback
fails on all three.

.. list-table:: Readback of the views of release-1.0
   :header-rows: 1
   :widths: 30 70

   * - Reader
     - Result
   * - abstract
     - 188.244 × 156.870 um, 824 pins, all matching the netlist's ports
   * - netlist with supplies
     - 138,767 instances, no supply pin off ``VDD`` or ``VSS``
   * - GDS
     - one top cell, 144 cells, 822 signal labels matching the abstract's pins
   * - netlist and SPEF
     - 50,045 cells, 50,737 nets, every driver with a load annotated
   * - functional SDC at SS
     - worst setup slack −93.8 ps, no unconstrained endpoint
   * - shift SDC at FF
     - worst hold slack 11.2 ps, 10,848 endpoints untimed in OpenSTA (see Scan)
   * - timing models
     - 425 setup and 425 hold arcs, 378 clock-to-output arcs at each corner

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
clock arrival at the block's registers, not from the clock pin, so a
neighbour's port registers are in phase with this block when they are
clocked about one insertion delay after the edge at the block's ``clk`` pin.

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

.. list-table:: Clock insertion, release-1.0
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - mean port-register arrival, ``clk`` (sign-off)
     - 310 ps
     - 184 ps
   * - mean port-register arrival, ``aclk`` (sign-off)
     - 322 ps
     - 189 ps
   * - ``clk`` insertion in the model, rising, earliest to latest
     - 164 to 316 ps
     - 108 to 206 ps
   * - ``aclk`` insertion in the model, rising, earliest to latest
     - 289 to 325 ps
     - 169 to 193 ps
   * - ``clk`` pin capacitance
     - 18.2 fF
     - 18.9 fF
   * - ``aclk`` pin capacitance
     - 2.1 fF
     - 2.2 fF

The earliest ``clk`` arrival is at the SRAMs, which are clocked from an early
tap of the tree (see *ess_slice specification*, Clocking).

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
clock, named as the reference pin in each SDC:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Clock
     - Functional
     - Shift
   * - ``core_clk``
     - ``g_lane[1].u_lane.dec_index[89]_reg/CLK``
     - ``index_write_reg/CLK``
   * - ``axi_clk``
     - ``s_axi_rdata[4]_reg/CLK``
     - ``u_control.waiting_reg/CLK``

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
not reach the setup and hold arcs, which are checks. We compared a few ports
of each model with flat timing of the netlist and SPEF at the same corner,
with ideal edges at the clock pins, zero external delays and no uncertainty.
At nominal delays the two agree within 0.5 ps on setup, hold and the latest
arrival at both corners, and the readback fails beyond 5 ps. Against flat
timing with the block's derates the model is optimistic. The differences
below are the model less flat timing, so a negative one in setup, hold or
latest arrival and a positive one in earliest arrival are optimistic.

.. list-table:: Inputs, ps from the edge at the clock pin, release-1.0
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Port
     - setup SS, flat
     - model
     - difference
     - hold FF, flat
     - model
     - difference
   * - ``client_data[0]``
     - −96.1
     - −114.9
     - −18.8
     - 123.5
     - 112.5
     - −11.0
   * - ``client_valid``
     - 121.5
     - 92.6
     - −28.9
     - 93.1
     - 80.4
     - −12.7
   * - ``rst_n``
     - 32.9
     - 9.4
     - −23.5
     - 83.0
     - 70.8
     - −12.2
   * - ``sd_in_data[0]``
     - −106.5
     - −125.0
     - −18.5
     - 119.1
     - 107.1
     - −12.0
   * - ``s_axi_wdata[0]``
     - −121.0
     - −143.2
     - −22.2
     - 134.7
     - 122.0
     - −12.7
   * - ``aresetn``
     - −101.9
     - −123.7
     - −21.8
     - 129.9
     - 118.3
     - −11.6

.. list-table:: Outputs, ps from the edge at the clock pin, release-1.0
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Port
     - latest SS, flat
     - model
     - difference
     - earliest FF, flat
     - model
     - difference
   * - ``client_ready``
     - 547.1
     - 520.8
     - −26.3
     - 267.9
     - 290.1
     - +22.2
   * - ``label_data[0]``
     - 585.8
     - 557.6
     - −28.2
     - 291.8
     - 314.0
     - +22.2
   * - ``sd_out_data[0]``
     - 464.9
     - 442.2
     - −22.7
     - 236.2
     - 256.5
     - +20.3
   * - ``s_axi_rdata[0]``
     - 529.3
     - 503.8
     - −25.5
     - 260.0
     - 281.6
     - +21.6
   * - ``s_axi_bvalid``
     - 517.3
     - 492.4
     - −24.9
     - 252.0
     - 273.0
     - +21.0

Over every functional port the derates the models leave out are worth at
most 28.9 ps of setup and 22.0 ps of hold at the inputs, and 30.5 ps of the
latest and 29.5 ps of the earliest arrival at the outputs at SS. At FF they
are worth 17.0, 13.1, 16.9 and 16.4 ps. On the compared ports, a top derate
of 5% on the block's instance brings the latest arrival within 0.6 ps of flat
timing, but leaves the earliest arrival at FF 6.5 to 7.7 ps late. Until the
models carry the derates, the top must keep these margins at the block's
ports, or time the block flat from its netlist and SPEF, which we recommend
for the chip's sign-off.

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

.. list-table:: Pin map, release-1.0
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
(0.024 um wide) and M7 (0.032 um wide) at a nominal pitch of 0.096 um, so
each layer repeats every 0.192 um. Bit 0 is the westernmost, and
``sd_in_valid`` sits between bits 159 and 160 at x = 94.140 um, 0.018 um east
of the block's centre. Every ``sd_out`` pin lies exactly below the ``sd_in``
pin of the same bit, on the same layer, so slices placed one above the other
at the same x join their buses by abutment without routing. The pass-through
registers are placed near the south pins.

Supplies and IR drop
====================

.. list-table:: Supply pins, release-1.0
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
and joins the straps from above through V9, or places bumps on them. We
have not yet built a top that does this.

The static drop at the workload's power at TT, fed ideally over the block's
own M9 straps, is 0.89% (6.2 mV) on ``VDD`` and 0.95% (6.6 mV) on ``VSS``.
Both are estimates, because the SRAMs count at 2.5 mW (lattice) and 1.5 mW
(buffer) each. The requirement is 2% of the supply on each rail. Inside a
hierarchy that 2% covers every level from the bumps to the cells, so the chip
must give the block a share of it and keep the rest for its own grid. The
block draws 50.84 mW in the workload at TT, of which 32.43 mW is the SRAMs'
(an estimate).

Scan
====

The block has 12 chains from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table:: Scan chains, release-1.0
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
11 pass it through unchanged. The clock stage reorders the chains by leaf
clock net, and the final order is in
``build/ess_slice/scan_chains_clock.txt``.

``scan_en`` high selects the scan input of every flop, opens every clock gate
through its test enable and holds the SRAMs deselected, so a shift cannot
write them. During shift both clock pins must carry the same clock of up to
100 MHz in phase, and the scan ports have 4 ns budgets. The chains were
flushed on the final netlist by ``make check-scan``.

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
treat their cells as black boxes.

Open items
==========

These items of the sign-off of release-1.0 are open and matter at the top:

- Setup misses by 93.8 ps at SS on 99 endpoints in the level-select decode
  of the lanes (``state_level`` to ``sel_count``), so the block does not yet
  meet 1.0625 GHz at SS. No port path is involved.
- Hold misses by 0.3 ps at FF on one endpoint inside the block, in
  functional mode and in shift.
- Three pins exceed the 320 ps slew limit at SS (worst 333.7 ps at
  ``g_lane[1].u_lane.state_index[36]_reg/SI``).
- ``scan_out[2]`` and ``scan_out[8]`` have no port buffer. Each is driven
  straight by the last flop of its chain, whose output also feeds logic
  inside the block, so the top's load on these pins reaches a functional
  path. The flow has been fixed but not yet run through layout.
- Three of the 392 core clock port registers sit too far from their mean at
  SS (limit 47.1 ps), the worst being ``lattice_macro_address[27]_reg`` at
  66.6 ps early, and one does at TT (49.9 ps). They end scan chains, because
  the reordered chains end on their earliest leaf net.
- The same registers put the core clock's register skew at FF at 77.5 ps
  (limit 70 ps).
- The ECO stage, which resizes the cells of the setup miss and repairs hold
  and slew, is not finished and was not used. The final database is the
  routed one.
- The timing models leave out the block's derates (see Timing models).

The flow after release-1.0 closes the setup miss with an earlier clock for the
lanes' state registers, margins at global route and an ECO stage of
threshold-voltage swaps, and fixes the scan-output port buffers; a fanout
limit in repair then fixed the last slew miss. Its latest whole run
(closure-fanout, see *Runs*) gave SIGNOFF PASS. It is not a release, and these
notes keep release-1.0's figures and views.
