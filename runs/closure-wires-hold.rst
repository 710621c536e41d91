====================
Closure: wires, hold
====================

This run carries the fixes that the misses of closure-skew-margin called for. It was made in a
fresh clone with release-1.0's synthesis output copied in (same RTL and script, so synthesis did
not run again): ``make route NUM_THREADS=10`` at commit d84f773, then ``make signoff
NUM_THREADS=14 SIGNOFF_ARGS=--record`` at 8270442, which differs from d84f773 only in the ECO
script (hold at both corners) and documents. The ECO stage then gained the launch-clock swap for
hold (commit 7ed05e9), and ``make signoff`` ran again on the same routed database from the ECO
stage on (no stage before it ran again).

Fixes
=====

- Repair buffers every wire over 120 um at placement, after the tree and at global route. At
  placement this added about 500 buffers (556 in 534 nets, against 58 in 36 nets before), among
  them a repeater on each pass-through input.
- Hold is repaired with 10 ps of margin (5 before): 997 hold buffers at the tree and 148 at global
  route, against 510 and 87.
- The tree stage delays every register more than 10 ps ahead of the earliest twentieth (25 ps
  before). Five registers got a delay cell, among them ``lattice_macro_address[27]`` and
  ``sd_out_valid``, where one had before.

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
     - −29.5 ps
     - −33.7 ps
     - not timed
     - as closure-skew-margin
   * - clock tree
     - +0.5 ps
     - 0
     - +9.9 ps
     - 997 hold buffers
   * - global route
     - +30.0 ps
     - 0
     - +9.8 ps
     - no overflow; 148 hold buffers; peak 5.4 um bin at 100%
   * - detailed route
     -
     -
     -
     - 0 violations after 8 iterations (23,561, 5,504, 4,360, 447, 61, 21, 21, 0), 1 h 42 min on
       10 threads, 24.2 GB
   * - ECO, own extraction
     - −44.5 ps, 35 endpoints
     - −370.4 ps
     - −0.8 ps, 2 endpoints
     - before the swaps
   * - ECO, after the swaps
     - +4.1 ps
     - 0
     - −0.8 ps, 2 endpoints
     - 178 cells to SLVT for setup, 1 for slew
   * - ECO with the launch-clock swap
     - +4.1 ps
     - 0
     - +2.0 ps
     - as above, and 2 leaf clock buffers LVT to RVT

The detailed route took 1 h 42 min against 58 min for closure-skew-margin. Its pin access alone
took 2 min 16 s against 1 min 16 s, on a design of about the same size, so part of the
difference is the machine's speed during the run.

After the swaps, 12 pins still see up to 347 ps of slew, all loads of one net (``net7220``, a
BUFx8 in SLVT driving 43 loads over 33 × 26 um).

Sign-off
========

.. list-table::
   :header-rows: 1

   * - check
     - closure-skew-margin
     - this run
   * - setup
     - +7.1 ps at SS
     - +4.1 ps at SS
   * - hold
     - −17.0 ps at SS, −11.6 ps at FF, 1 endpoint
     - −0.8 ps at FF, 2 endpoints (SS +21.0 ps, TT +9.9 ps); with the launch-clock swap
       +2.0 ps at FF, +13.7 ps at TT, +21.0 ps at SS
   * - slew
     - 17 pins, 355.2 ps at SS
     - 12 pins of one net, 337.8 ps at SS, 347.1 ps at FF
   * - port skew, core clock at SS
     - 48.9 ps (limit 47.1)
     - 26.5 ps
   * - static drop
     - VSS 2.25%, VDD 1.97%
     - VSS 1.15%, VDD 1.06%
   * - register skew (own check)
     - 98.7 ps at SS, 63.9 ps at FF
     - 94.4 ps at SS, 66.7 ps at FF
   * - clock-pin slew at TT
     - 52.3 ps
     - 34.8 ps
   * - power ratios (own check)
     - half 63.4%, idle 9.9%
     - half 63.4%, idle 10.0%
   * - SLVT share
     - 21.0% of 49,940
     - 20.8% of 51,036
   * - power at the workload, TT
     - 50.56 mW
     - 51.01 mW, of which macros 31.91 mW (estimate) and clock 4.55 mW
   * - cells, cell area, wire
     - 49,940, 6,986 um², 567,761 um
     - 51,036, 7,115 um², 567,157 um

Before the launch-clock swap, the hold misses were scan steps from ``lattice_macro_address[26]``
and one other flop straight to the next flop's scan input, with no cell between them that the
ECO stage could slow. Global route had read them above +9.8 ps. Moving the leaf buffers that
clock the two launching flops from LVT to RVT met them. The slew misses are the loads of
``net7220``, a BUFx8 already in SLVT with 43 loads over 33 × 26 um. Its load must be split,
which needs new wires.

Each ``make signoff`` ran with the pending rows of the run before, and failed on rows that no
longer failed, so the rows were brought up to date and ``signoff run signoff/ess_slice.toml
--record`` was repeated on the same build. Before the launch-clock swap, with the rows of commit
a80df49, it gave::

    SIGNOFF OPEN ess_slice (not signed off): 26 passed; open: slack, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

With the launch-clock swap and the rows of commit a8f1e37::

    SIGNOFF OPEN ess_slice (not signed off): 27 passed; open: electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Every project check passed on this run: floorplan and chains, scan shift, unknown outputs after
reset, SLVT share, gated flops, power ratios and the clock tree.

The picture was drawn from the final database before the launch-clock swap. The swap changed
the flavour of two buffers and the fill placement beside them, not the geometry of any cell or
wire.

.. image:: closure-wires-hold-layout.png

Congestion of the global route after repair:

.. image:: closure-wires-hold-congestion.png
