==================
ECO: status-lanes
==================

The ECO adds ``STATUS.group_lanes`` (bits 5:4, the lane enables of the group in flight) to release
1.1 as a change of its final database. The RTL and bench changes are the patches in
``eco/status-lanes``, the edit of the database is the scripts beside them, and the sign-off
configuration is ``signoff/ess_slice_status.toml`` (see the specification's section ECO after
release 1.1).

Plan
====

The column fetch holds each group's enables in the register ``group_lanes``, so the field needs
no new register. In the released netlist the D input of each transfer bit (``lattice_write_data[4]``
and ``[5]``, the ``STATUS`` read data) is an AO21 whose select is the read-back capture, and both
bits read 0 for a ``STATUS`` request. The new bit is the old D input ORed with the request being
``STATUS``, no read-back in that cycle, running, and the lane's sampled enable. Every register has
only QN, which sets the gate types.

.. list-table::
   :header-rows: 1

   * - planned change
     - count
   * - logic cells added (NOR3, NAND2, NAND3, two NOR2, two OR2)
     - 7
   * - start cells removed, resized or moved
     - 0 (fill and decap cells under the new cells are replaced; the frozen check does not count fill)
   * - nets routed (the frozen check's nets_rerouted)
     - 17: the 7 new nets, and 10 existing ones, the QN nets of ``request_code[2:0]``,
       ``group_active``, ``window_active`` and ``group_lanes[1:0]``, the read-back select
       (``net8236``) and the two old D nets
   * - clock tree, ports, pins
     - unchanged

The goals of the ECO's configuration are these counts as bounds. A first goal of 10 nets left the
new nets out and failed in the ECO's first sign-off run, which counts them.

What the scripts do
===================

``make eco-status`` runs these steps, each an OpenROAD session of its own:

- ``edit.tcl`` reads release 1.1's final database and starts the incremental global route before
  any edit. It finds every net by query from register and pin names, and checks the AO21 and NOR2
  structure of both transfer inputs, so it stops on any other database. It creates the seven cells
  and their nets and moves each transfer flop's D pin to its OR2. Each cell goes on the nearest
  span of fill and decap cells, in one row, with no wire on M1 over the cell and none on M2 over
  its pins (8 fill cells removed, 5 placed in what was left). The 17 nets on the new cells lose
  their wires and get new guides when the incremental global route ends. The first route then
  holds every other routed net (51,396) as a special net with its wire copied into special boxes,
  without guides, access points or non-default rule (133 nets have one), runs the detailed
  router, and gives the held nets their wires and rules back.
- ``check.tcl`` runs the router's checker over the region of the change (72.7 to 95.8 um by 47.5
  to 72.7 um), on the start and after each route. It needs a session of its own, because the
  router keeps the design it read first: a check before the route made the router take every net
  as regular and work over the whole die.
- ``reroute.tcl`` compares the check with the start. A marker that names a net of the change and
  was not there at the start sends the 17 nets back to the router, with the marker's box added as a
  special box to the held net of the marker, and with the boxes of earlier rounds kept.
- ``result.tcl`` checks that every net of the change has a wire and that no other cell moved and no
  other wire changed, saves ``eco_status.odb``, extracts it and times it at SS and FF.

The final stage, the GDS and the views then run in ``build/ess_slice_status``.

Drafts that failed
==================

- Freeing every net with an M1 or M2 shape over a new cell (24 nets) and routing it again left one
  M2 spacing marker between ``net9228`` and the held clock net
  ``clknet_0_u_column_fetch.u_write_data_gate.gated_clk``, which 60 router iterations did not
  remove. Spans clear of wires, and held clock nets without their non-default rule, removed it.
- Freeing nothing left an M2 short where a held wire crossed a new pin, which the clear spans fixed.
- Starting the incremental global route after the edits gave the new nets no guides, so the router
  left them without wires. The views' readback found them as drivers without parasitics.
- The router does not see the corner spacing between a new wire and a held one. The first route
  that passed the router left five such markers on M2 and M3 (``_01812_`` against ``_21780_``,
  ``net8236`` against ``u_lattice_0.read_data[96]`` and three more), which sign-off's routing check
  reported. Running the checker in the edit's session spoilt the route as above. A blockage 30 nm
  larger than each marker left a short and end-of-line markers near a request-code pin, and
  keeping the marker's held net regular left four markers. A box on the held net itself, kept from
  round to round, cleared them.

Router
======

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - boxes on held nets
     - router markers by iteration
     - new checker markers after it
   * - 1
     - 17
     - 0
     - 56, 2, 0
     - 5 (corner spacing, M2 and M3)
   * - 2
     - 17
     - 5
     - 59, 2, 0
     - 1 (corner spacing, M3, ``_32980_`` against ``eco_status_data0``)
   * - 3
     - 17
     - 6
     - 59, 2, 0
     - 0

After round 3 the region held 26 checker markers against 30 at the start: the four that the start
had on ``net8236`` went away with its new route, and the others are the same. The regular nets
that the router saw were the 17 of the change and 30 single-pin nets of unused macro outputs
(``index_read_high[63:48]`` and the like), which have no wire before or after. The nets of the
change have 247 um of wire (M2 37, M3 90, M4 79, M5 12, M6 22) and 522 vias. No held net's wire
changed. Each route took about a minute of router time on 4 threads, and the whole ECO stage
about 20 minutes on 4 threads, most of it in the placement search and the sessions' pin access.
These figures are from a copy of closure-fanout's final database, whose netlist and DEF are
identical to those of release 1.1. On it the steps of commit 9903961 ran one by one: the edit and
the first route and the check of the start under make, then rounds 1 to 3 by hand after the boxes
were made to persist (the make of that try had dropped them after a round and oscillated between
five markers and one), then the result step. ``make signoff-status SIGNOFF_ARGS=--record`` then
ran the final stage, the GDS, the views and their readback, and gave::

    SIGNOFF PASS ess_slice-status: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with every project check passing (SLVT 21.2% of 50,836 cells, gated flops 96.8%, scan shift,
unknown outputs, clock tree 88.8 ps at SS and 62.8 ps at FF, half load 63.2% and idle 10.3%). Its
figures are the rows of ``ess_slice-status`` in runs/signoff.csv. The release run of 1.2 made the
same steps under make from an empty build folder (run record release-1.2).

Frozen check and timing
=======================

The recorded run's ``frozen`` check (start: release 1.1's final database rebuilt in
``build/ess_slice``) and goals:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - cells_added
     - at most 7
     - 7
   * - cells_removed
     - at most 0
     - 0
   * - cells_resized
     - at most 0
     - 0
   * - cells_moved
     - at most 0
     - 0
   * - nets_rerouted
     - at most 17
     - 17
   * - ports, pins, pin_order, outline, clock_tree, placement
     - unchanged
     - 0 changes each

``equiv`` proved the ECO's netlist against the synthesis of the patched RTL, and ``rtl`` against
the patched RTL. Timing from sign-off, before (release 1.1) and after:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - after the ECO
   * - setup at SS
     - +8.1 ps
     - +8.1 ps
   * - hold at FF, TT, SS
     - +5.9, +14.4, +24.5 ps
     - +5.9, +14.4, +24.5 ps
   * - new paths, setup at SS (ECO's own timing)
     - none
     - +272.8 ps, ``core_reset_reg`` to ``lattice_write_data[4]_reg``
   * - new paths, hold at FF (ECO's own timing)
     - none
     - +6.7 ps, ``u_column_fetch.group_lanes[1]_reg`` to ``lattice_write_data[5]_reg``
   * - worst slew at SS
     - 316.6 ps
     - 316.6 ps
   * - static drop VSS, VDD
     - 1.18%, 1.13%
     - 1.18%, 1.13%
   * - power at the workload (TT)
     - 50.92 mW
     - 50.92 mW
   * - placed cells, cell area, wire
     - 50,829, 7,046.6 um², 545,820 um
     - 50,836, 7,047.3 um², 545,954 um

Bench
=====

The patched bench adds two runs, ``status_lanes`` and ``status_reset``, which bring the bench to
twelve runs, the most that the sign-off command takes. Every ``STATUS`` read that answers OKAY, in
every run, must show ``group_lanes`` non-zero exactly while running is set, and existing checks
with a known answer now include bits 5:4. ``status_lanes`` covers no group in flight, lane 0
alone, lane 1 alone, both lanes, a staged group that keeps its enables across a lane-enable write,
six enable writes well inside a group and six around the next fill start. ``status_reset`` covers
core resets in mid-group with reads during the reset and from the first ``aclk`` cycles after
``rst_n`` rises, AXI resets in mid-group with a read in the first cycle after, and an idle AXI
reset. On the released RTL both new runs fail, and so do ``workload``, ``axi_reset`` and
``registers``, whose tightened checks see bits 5:4.

What went unchecked
===================

- The bench sees the ports only. A read is checked exactly only when it falls at least 8 cycles
  after a group's first label and at least 32 cycles before its last; nearer the edges it may show
  either neighbour's value, or 0 next to an idle gap. A field that is wrong for a few cycles at a
  group boundary would pass. Release 1.3 states what a read near an edge may return in the
  interface and checks every read against it (record bench-survivors).
- The first cycle after the internal core reset cannot be seen from the ports. The reads bracket
  it (2 of the 8 first reads were refused), but none is shown to land in exactly that cycle.
- After an AXI reset during traffic the field shows the running group's enables, as the interface
  reads, not 0.
- Mutants of the patched copy, at other seeds than the sign-off command's default, gave 28, 27, 27
  and 25 of 30 caught; the last is under the 85% bar. None of them fell on the changed lines.
  Release 1.3 answers these survivors with new bench checks or listed reasons (record
  bench-survivors).
- The router's checker is read over the region of the change only; sign-off's routing check covers
  the whole die.
- The new hold path from ``u_column_fetch.group_lanes[1]_reg`` to ``lattice_write_data[5]_reg`` has
  +6.7 ps at FF in the ECO's own timing, close to the block's worst.
