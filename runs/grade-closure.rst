=====================
Speed grade: closure
=====================

The placement of record grade-placement (one-hot registers at their loads, placer run again round
them) was taken through detailed route, the ECO stage and the final extraction at commit 41e449a, with
``make fast-groute NUM_THREADS=8``, ``make fast-route NUM_THREADS=8`` and ``make fast-finish
NUM_THREADS=8``. Sign-off then ran on the final database with ``signoff run
signoff/ess_slice_fast.toml`` (no ``--record``).

Route and ECO stage
===================

Detailed route went from 24,686 markers to 5,142, 4,099, 195, 5 and 3, and ended clean after 1 h 46 min
on 8 threads, with 579,228 um of wire and 662,121 vias. The ECO stage found no net over a slew or
capacitance limit, so the drive repair that had stopped the first route's ECO stage wrote nothing.
The flavour swaps then moved 84 cells to SLVT and 23 one flavour slower::

    eco: 0 nets over a slew or capacitance limit
    eco: 84 cells to SLVT, 23 one flavour slower

.. image:: grade-closure-congestion.png
   :width: 45%

.. image:: grade-closure-layout.png
   :width: 45%

The global-route congestion map (left) and the final layout (right).

Sign-off
========

::

    SIGNOFF FAIL ess_slice_fast (not signed off): 28 passed; failed: ir, record; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Against the first route (record grade-route)
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - first route
     - this run
   * - setup at SS
     - −48.0 ps (11 endpoints)
     - +2.3 ps, ``state_group_hot[16]`` to ``sel_count1[6]`` of lane 0
   * - hold at FF
     - −8.0 ps
     - +0.3 ps, ``lattice_macro_address[10]`` to ``u_lattice_1`` ``addr_in[2]``
   * - clock slew at TT (limit 60 ps)
     - 154.6 ps, 53 pins over
     - 56.6 ps, none over
   * - data slew at SS (limit 320 ps)
     - 489.9 ps, 8 pins over
     - 315.7 ps, none over
   * - port skew, core clock at SS (limit 44.4 ps)
     - 39.6 ps
     - 36.8 ps
   * - static drop, VDD / VSS (limit 1.08%)
     - 1.169% / 1.509% (released grid)
     - 1.097% / 1.072% (grade grid)
   * - power at TT, workload
     - 55.57 mW
     - 55.05 mW (estimate, typical-only SRAM views)
   * - wire
     - 658,299 um
     - 577,640 um

``slack``, ``clocks``, ``electrical``, ``sdc``, ``frozen``, ``drc``, ``lvs``, ``equiv``, ``gatesim``,
``crossings`` and ``power`` pass. The two failures:

- ``ir``: 1.0974% on VDD (7.68 mV at (139.4, 83.4) um, the west side of ``u_lattice_3``'s channel
  at the foot of the macro row), against 1.08%. VSS passes at 1.0723%. On release 1.1's database the
  grade grid had read 0.651% and 0.691% (record grade-grid). The grade draws about the same power, so
  the difference lies in the placement: the select of both lanes now sits under the banks, where the
  current gathers in the rails below the macro row.
- ``record``: ``runs/signoff.csv`` had no row of ``ess_slice_fast``. A ``--record`` run on the same
  database (``--out build/signoff/ess_slice_fast_rec``) wrote the grade's 20 figures there and gave::

      SIGNOFF FAIL ess_slice_fast (not signed off): 28 passed; failed: ir; not applicable: antenna, rebuilt, levels, faults, record

Project checks
==============

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - check
     - result
     - figure
   * - ``check_vt_share.py``
     - pass
     - SLVT 20.1% of 52,169 cells (limit 35%)
   * - ``check_gated_flops.py``
     - pass
     - 96.8% of 7,933 flops behind 60 clock gates (limit 92%)
   * - ``check_xprop.sh``
     - pass
     - 300 core cycles after reset release
   * - ``check_lane_level.sh``
     - pass
     - 1,500 cycles, seed 1
   * - ``check-scan``
     - pass
     - 12 chains of 661 to 662 flops, 8,712 samples
   * - power ratios
     - pass
     - half load 64.6% (limit 68%), idle 10.0% (limit 15%)
   * - ``check-floorplan``
     - fail
     - utilization 48.19% at the floorplan against 46% at RTL freeze, beyond the two points allowed; every
       other item passes
   * - ``check-clock``
     - fail
     - latest register 489.0 ps at SS (limit 450) and 300.7 ps at FF (limit 280), register skew
       156.7 ps at SS (limit 120) and 108.6 ps at FF (limit 70)

The floorplan check compares the floorplan with the released RTL freeze. The grade's one-hots raise
the utilization inside the outline that G4 freezes, so the outline cannot be reopened as the check's
rule intends, and the grade's own RTL freeze figure is still to be written into the specification and
its settings. The tree misses its targets behind the split buffers of lane 0, whose level registers
lie at the east edge and its datapath at the west (record grade-placement). A trial that hangs each
split buffer one level up the tree, on the tree's placement estimate, took the latest register at SS
from 472.3 to 461.9 ps and the skew from 119.3 to 104.0 ps at SS and from 78.7 to 75.7 ps at FF, which
is not enough. It is not in the flow. The views of this database were not built, so the views check
was not run.
