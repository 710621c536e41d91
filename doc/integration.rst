============================
ess_slice integration notes
============================

The slice is hardened flat and delivered as a macro with its own power grid up
to M9. These notes cover what the chip team needs beyond the port and register
tables in *ess_slice interface*. Figures that come from a run name it, and
those resting on the SRAMs' typical-only views are estimates.

Views
=====

``make views`` writes the hand-off views from the final database into
``build/ess_slice/views``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``ess_slice.gds``, streamed with the platform's cell layouts; the
       fakeram macros are abstracts in the platform and stay empty cells
   * - abstract
     - ``ess_slice.lef``
   * - timing models
     - ``ess_slice_ss.lib`` and ``ess_slice_ff.lib``, each written in a
       session with only its corner loaded
   * - netlist and constraints
     - ``ess_slice.v``, ``ess_slice.sdc``
   * - parasitics
     - ``ess_slice.spef``

The timing models are written with ideal edges on ``clk`` and ``aclk``, so a
driving cell at the top is not counted twice.

Clocks
======

``clk`` and ``aclk`` come from the same divider, with ``aclk`` at half the
rate and rising with every other ``clk`` edge. The block times them as one
synchronous family, so the top must deliver the two edges together at the
block's pins, within the skew it budgets for a path inside one clock. The
block balances the two trees against each other internally (see the
specification's clocking section). Port budgets count from the mean clock
arrival at the port registers, so the top sees the block's insertion delay in
the timing models.

Resets
======

``rst_n`` and ``aresetn`` are synchronous to their own clocks and active low.
A core reset alone leaves a partial group on the label port, so the FEC
encoder slice must share ``rst_n``. An AXI reset alone leaves the engine and
its configuration running. The pass-through has no reset, and its output is
valid one cycle after its input, in every mode but scan shift.

Scan
====

The block has 12 scan chains of at most 648 flops from ``scan_in[i]`` to
``scan_out[i]``, with ``scan_en`` as the shift enable of every flop and the
test enable of every clock gate. One chain passes from ``axi_clk`` flops to
``core_clk`` flops through a lockup latch. The chains invert (the scan flops
have only an inverted output), and the chain list of the build is written to
``build/ess_slice/scan_chains.txt``. Both clock pins must be driven in phase
during shift, at up to 100 MHz, and ``scan_en`` holds the macros deselected.

Power
=====

The supply pins are the M9 straps of ``VDD`` and ``VSS`` across the whole
block. Signals stay on M7 and below, so the top can run its own M8 and M9
over the block where they line up with the block's straps. The static IR drop
inside the block counts each lattice macro at 2.5 mW and each buffer macro at
1.5 mW, both estimates, and is shared out against the chip's budget of 2% a
rail.

Pins
====

Framer, AXI, clock, reset and scan pins are on the west edge, the label pins
on the east edge, ``sd_in`` on the north edge and ``sd_out`` on the south
edge, the two soft-decision buses facing each other across the block. The
north and south pins alternate between M5 and M7.
