================
Closure: fanout
================

This run carries the fix for the one miss of closure-wires-hold, the slew of ``net7220``. It was
made in a fresh clone with the synthesis output of closure-wires-hold copied in (same RTL and
script, so synthesis did not run again): ``make eco NUM_THREADS=10`` with the flow of commit
06b5584, then ``make signoff NUM_THREADS=10 SIGNOFF_ARGS=--record`` at 8b8ae4c, which differs from
06b5584 only in the final stage's reading of the SPEF (once for each corner) and in documents.
That sign-off run failed on one hold endpoint. The ECO stage then gained the constraints read
after its extraction (commit 5176d77), and ``make eco`` and ``make signoff NUM_THREADS=10
SIGNOFF_ARGS=--record`` ran again on the same routed database (no stage before the ECO stage ran
again).

Cause of the slew miss
======================

In closure-wires-hold, global route estimated the worst load of ``net7220`` at 229.7 ps of slew,
inside the 20% margin of repair (256 ps), and the extraction read 347.1 ps. The net ran 43 loads
over 33 × 26 um, mostly on M2 and M3. Reading every signal net's worst load slew from the global
route estimate and from the extraction of that run gave this ratio of extracted to estimated slew
(the tie net of ``s_axi_bresp[0]``, a constant, is left out):

.. list-table::
   :header-rows: 1

   * - loads
     - nets
     - median ratio
     - largest ratio
     - worst extracted slew
   * - 1 to 7
     - 47,532
     - 0.96
     - 1.60
     - 296 ps
   * - 8 to 15
     - 1,489
     - 1.00
     - 1.38
     - 252 ps
   * - 16 to 23
     - 277
     - 1.08
     - 1.49
     - 265 ps
   * - 24 to 31
     - 165
     - 1.08
     - 1.45
     - 265 ps
   * - 32 to 39
     - 90
     - 1.11
     - 1.43
     - 307 ps
   * - 40 to 47
     - 41
     - 1.09
     - 1.51
     - 347 ps
   * - 48 and more
     - 30
     - 1.09 to 1.24 (in groups of 8 loads)
     - 1.47
     - 319 ps

Every pin over 300 ps was a load of a net with more than 24 loads: ``net7220`` (43 loads,
347 ps), ``net7475`` (49, 319 ps), ``net7216`` (44, 315 ps) and ``net6251`` (39, 307 ps). The
estimate reads such nets low, and a large net also has the largest slew, so the margin did not
cover them.

Fixes
=====

- The flow sets a fanout limit of 24 loads on signal nets, so repair splits larger nets at
  placement, after the tree and at global route (commit cdcefd2). The limit is the flow's own:
  sign-off reads the project's constraints, which set none. Repair at placement found 28 nets
  over the limit.
- The first global route of this run ended with hold at −4.6 ps at FF on
  ``u_control.block_count[2]``: the last setup repair had removed a hold buffer. That repair now
  removes no buffer (``-skip_buffer_removal``, commit 06b5584), and the run was restarted from
  global route.
- The final stage reads the SPEF once for each corner (commit 8b8ae4c), as the ECO stage does.
- The ECO stage reads the constraints after its extraction (commit 5176d77). The port budgets
  count from the register whose clock arrives nearest the mean, which the constraints pick when
  they are read. Read before the SPEF, they took another register, and ``scan_in[4]`` to
  ``u_column_fetch.odd_column[1097]_reg/SI`` missed hold at FF by 0.86 ps in sign-off where the
  stage had read +5.9 ps. Read after it, the stage saw the miss (−0.2 ps in its view) and moved
  two cells of the path one flavour slower.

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
     - +3.0 ps
     - 0
     - not judged
     - −29.5 ps in closure-wires-hold
   * - clock tree
     - +1.0 ps
     - 0
     - +9.7 ps
     - 1,055 hold buffers in the database (the resizer's message said 95)
   * - global route
     - +30.3 ps
     - 0
     - +10.0 ps
     - no overflow; 1,144 hold buffers in all; peak 5.4 um bin at 100%
   * - detailed route
     -
     -
     -
     - 0 violations after 8 iterations (21,761, 4,900, 4,200, 277, 23, 21, 21, 0), 1 h 2 min on
       10 threads, 24.0 GB
   * - ECO, own extraction
     - −32.7 ps, 21 endpoints
     - −207.4 ps
     - −0.2 ps, 1 endpoint
     - no net over a slew or capacitance limit, so no new cell
   * - ECO, after the swaps
     - +8.1 ps
     - 0
     - +5.9 ps
     - 130 cells to SLVT for setup, 2 one flavour slower for hold

Sign-off
========

The first ``make signoff`` (ECO stage of 06b5584, constraints read before the SPEF) gave::

    SIGNOFF FAIL ess_slice (not signed off): 27 passed; failed: slack; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

with the one hold miss above at FF, in both modes. With the ECO stage of 5176d77 and an empty
``signoff/pending``::

    SIGNOFF PASS ess_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

.. list-table::
   :header-rows: 1

   * - check
     - closure-wires-hold
     - this run
   * - setup
     - +4.1 ps at SS
     - +8.1 ps at SS
   * - hold
     - +2.0 ps at FF, +13.7 ps at TT, +21.0 ps at SS
     - +5.9 ps at FF, +14.4 ps at TT, +24.5 ps at SS
   * - slew
     - 12 pins of one net, 337.8 ps at SS, 347.1 ps at FF
     - none over; worst 316.6 ps at SS (a scan input), 262.2 ps at FF
   * - port skew, core clock at SS
     - 26.5 ps (limit 47.1)
     - 23.7 ps
   * - static drop
     - VSS 1.15%, VDD 1.06%
     - VSS 1.18% (8.2 mV), VDD 1.13%
   * - register skew (own check)
     - 94.4 ps at SS, 66.7 ps at FF
     - 88.8 ps at SS, 62.8 ps at FF
   * - clock-pin slew at TT
     - 34.8 ps
     - 35.7 ps
   * - power ratios (own check)
     - half 63.4%, idle 10.0%
     - half 63.2%, idle 10.3%
   * - SLVT share
     - 20.8% of 51,036
     - 21.2% of 50,829
   * - power at the workload, TT
     - 51.01 mW
     - 50.92 mW, of which macros 31.85 mW (estimate) and clock 4.49 mW
   * - cells, cell area, wire
     - 51,036, 7,115 um², 567,157 um
     - 50,829, 7,047 um², 545,820 um
   * - DRC, routing
     - 0 markers
     - 0 markers, 0 opens, 0 shorts

Every project check passed on this run: floorplan and chains, scan shift, unknown outputs after
reset, SLVT share, gated flops, power ratios and the clock tree. The worst slew, 316.6 ps at SS on
``u_column_fetch.g_column_word[0].u_odd_gate.enable_reg/SI``, is within 1.1% of the limit.

The ECO stage's drive repair with new cells (runs/eco-stage.rst) found no net over a limit here
and did nothing.

Confirming run from a clean checkout
====================================

``make signoff NUM_THREADS=10`` ran once more in a fresh clone of commit 5176d77 with an empty
build folder, so every stage from synthesis on ran again (2 h 1 min, of which detailed
routing took 1 h 10 min and 23.4 GB), and without ``--record``, so the check ``record`` compared
its figures with ``runs/signoff.csv`` of the run above::

    SIGNOFF PASS ess_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The synthesis netlist was identical to the one copied into the run above (same checksum), the
router took the same marker counts pass by pass, and every figure of the sign-off report was the
same except the RTL simulation's time. The project's checks passed again.

.. image:: closure-fanout-layout.png

Congestion of the global route after repair:

.. image:: closure-fanout-congestion.png
