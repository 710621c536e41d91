=========================
Half-load power breakdown
=========================

The half-load ratio of the final database fails at TT, so we split the standard-cell power of the
three loads by group with ``make power-reports``. It reads the database copy, ``final.spef`` and
the netlist activity of the last ``make check-power`` run in ``build/power`` and writes
``full.rpt``, ``half.rpt``, ``idle.rpt`` and ``summary.rpt`` to ``build/power_reports``. Cells are
grouped by connectivity. A clock buffer belongs to the trunk or to the gate above it, a logic cell
to the units of the register, gate, macro and port pins it reaches, and a hold buffer to the pins
its chain ends on. Switching power is booked to the net that switches, so a gate's output net
belongs to its tree and the outputs of the current-column register are the broadcast nets. The
macros have a typical view only, so their power and every group with a cell on a macro pin are
estimates (marked e).

Pass-through in the ratios
==========================

The check looked up the pass-through by timing names, which lose the escapes of bracketed names,
so the 320 ``sd_out_data`` registers (0.64 mW) were counted in both ratios. It now looks them up
by database name. The check still fails.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - full load
     - 17.471 mW
     - 16.836 mW
   * - half load
     - 12.335 mW, 70.6%
     - 11.704 mW, 69.5%
   * - idle
     - 2.217 mW, 12.7%
     - 1.579 mW, 9.4%
   * - pass-through, apart
     - 2.226 mW
     - 2.861 mW

Breakdown
=========

All figures are in mW at TT.

.. list-table::
   :header-rows: 1

   * - group
     - full
     - half
     - idle
   * - clock trunk (shared, column only, axi_clk, lane 1 only)
     - 0.957
     - 0.957
     - 0.957
   * - macro clock tap (e)
     - 0.136
     - 0.136
     - 0.136
   * - clock gate cells, all 59
     - 0.048
     - 0.046
     - 0.024
   * - gated trees, next and current column (30 gates)
     - 2.097
     - 2.097
     - 0.006
   * - gated trees, each lane (4 gates)
     - 1.557, 1.533
     - 1.556, 0.001
     - 0.001, 0.001
   * - gated trees, packer, staging, index FIFO, control
     - 0.086
     - 0.050
     - 0.002
   * - next-column register (e)
     - 0.875
     - 0.874
     - 0.010
   * - current-column register
     - 0.924
     - 0.923
     - 0.016
   * - broadcast nets and their 1,649 repeaters
     - 0.450
     - 0.450
     - 0.008
   * - broadcast gates and enables, each lane
     - 0.128, 0.131
     - 0.127, 0.023
     - 0.024, 0.023
   * - hold buffers, next to current copy (1,810)
     - 0.110
     - 0.110
     - 0.002
   * - hold buffers, column scan hops (2,700)
     - 0.181
     - 0.175
     - 0.004
   * - hold buffers, other
     - 0.273
     - 0.151
     - 0.029
   * - lane logic and registers, each lane
     - 3.314, 3.280
     - 3.319, 0.029
     - 0.032, 0.030
   * - packer, index FIFO, staging (e)
     - 0.302
     - 0.233
     - 0.106
   * - column sequencer (e), control (e), output merge, scan, shared
     - 0.451
     - 0.447
     - 0.164
   * - total
     - 16.836
     - 11.704
     - 1.579

By part, the column path costs 5.21 mW at full load and 5.20 mW at half, each lane 5.07 mW, the
input path 0.43 and 0.32 mW, and the clock root, control and the rest 1.04 mW. The disabled lane
costs 0.066 mW at half load, which is mostly leakage.

Causes
======

- The column path costs as much as a lane and runs for either lane. A cut of 0.80 mW that is
  equal at both loads brings the half load to 68%.
- The column registers' 30 gated trees are the largest part (2.10 mW). Each has about 31 buffers
  over 126 registers, 232 BUFx12 leaf buffers a bank, and fires once a step. The registers add
  1.80 mW, because the next and the current register are both clocked and both change every step.
- The copy from next to current carries 1,810 hold buffers and the column scan hops 2,700. Both
  toggle with the column (0.29 mW).
- The lane gates already stop everything below them. A disabled lane's trees drop from 1.53 to
  0.001 mW, and only one trunk buffer (0.007 mW) serves a lane alone.

Fixes
=====

Savings are estimates from the breakdown, not from a rebuilt netlist. Ratios are with the
corrected check.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 12 22

   * - fix
     - saving at half
     - saving at full
     - half ratio
     - touches
   * - column store in two banks
     - 1.7 (1.5 to 1.9)
     - 1.7 (1.5 to 1.9)
     - 66.1% (66.5% to 65.7%)
     - ``rtl/ess_column_fetch.sv``
   * - hold buffers off the copy and column scan hops
     - up to 0.29
     - up to 0.29
     - 69.0%
     - ``flow/ess_slice/clock.tcl``, ``scan.tcl``
   * - gate per lane high in the tree
     - 0.009
     - −0.001
     - 69.5%
     - ``rtl/ess_lane.sv``, ``rtl/ess_slice.sv``
   * - lighter trees on the column gates only
     - 0.5 to 0.8
     - 0.5 to 0.8
     - 68.6% to 68.0%
     - ``flow/ess_slice/clock.tcl``

Two banks. Column n is written into bank n mod 2 on the present fetch schedule, and the lanes read
bank n mod 2 through a select that changes at edge 4n. Priming leaves column 0 in bank 0 and
column 1 in bank 1, and 64 columns a group keep the parity across groups. The copy, its gates and
its hold buffers go away, and each bank is clocked every other step, so the trees halve (1.05 mW)
and the registers save about 0.82 mW. On the activity of the half-load run a bank write changes
661 bits, one bank a step, against 1,217 bits a step today for the two registers (608 each). The select nets, the mux cells and the bank outputs cost about 0.3 mW (0.25 to 0.4).
The lanes, their four stages, the labels and the fetch schedule are unchanged. The change touches
``rtl/ess_column_fetch.sv`` lines 85 and 99 to 116 (one select copy per word beside the enable
copies), 166 and 205 to 208 (a bank bit with the capture enables), 267 to 300 (the registers and
gates) and 302 to 305 (the broadcast rows). The specification's column fetch, priming, broadcast
and gating paragraphs change with it (lines 242, 250, 262 to 264, 276 and 600). Each macro output
then drives eight register inputs instead of four, so the 671 ps read window (an estimate) must be
checked again. Under the check as it stood the ratio would be 67.4% (67.8% at the low end).

Hold buffers. Ordering the scan chains by leaf clock net removes most of the 0.18 mW on the scan
hops. The 0.11 mW on the copy needs the next and current trees of a word to arrive together. With
the two banks the copy is gone and the scan hops toggle half as often.

Gate per lane. It saves only the lane's trunk buffer and the clock pins of its four gates, and it
adds a gate at full load. It is not worth an RTL change.

Lighter trees. The column trees have about eight registers per BUFx12 leaf. A global change to the
tree builder shrinks the lane trees as well and leaves the ratio near 69.5%, so only settings for
the column gates' nets help. This needs a tree trial to confirm.

Not checked
===========

- The half-load window is 2.65 us against 17.1 us at full load.
- 60 hold buffers on scan hops driven by pass-through registers (0.005 mW) stay in the ratios.
- The working tree holds uncommitted flow changes to the clock gates, the leaf clusters and the
  scan order. The database analysed here was built before them.
