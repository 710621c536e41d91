================
Trial clock tree
================

The trial placement (no scan yet) was taken through the clock tree with the stock tree builder
(BUFx12 root, BUFx4 to BUFx12 LVT, sink clustering, clock wires estimated on M5) and timed at SS
for setup and FF for hold, with propagated clocks and the port budgets read again after the tree.

First tree
==========

The tree met setup within 5 ps at SS, but failed hold at FF by up to 178 ps on 5,274 endpoints.
The worst paths crossed between the clocks::

    wns -4.3 ps
    hold wns -178.4 ps
    hold tns -42034.7 ps
      -105.7  u_control.window_address[8]_reg (axi_clk) -> lattice_macro[0]_reg (core_clk), FF

A script of our own read every register's clock arrival:

.. list-table::
   :header-rows: 1

   * - registers
     - SS, min / mean / max
     - FF, mean
   * - ``core_clk``, 7,534
     - 303 / 352 / 401 ps
     - 206 ps
   * - ``axi_clk``, 241
     - 196 / 208 / 213 ps
     - 124 ps
   * - ``core_clk`` at ports, 369
     - 303 / 314 / 401 ps
     - 185 ps

The tree builder balances each clock on its own. The AXI tree, with 241 registers, came out 145 ps
before the core tree, so every AXI-to-core path lost that much hold, and every core-to-AXI path
that much setup. The 320 pass-through data registers sit on a small gated tree and came out about
60 ps before the packer, label and reset registers, which spread the core clock's port registers
over 98 ps. The macros were balanced with the registers, although the plan clocks them early.

Fix
===

Three steps were added to the clock stage, each found by query and sized by measurement:

- Delay buffers at the ``aclk`` port until the AXI tree's mean meets the core tree's mean (6 x BUFx4).
- Delay buffers in front of the pass-through clock gate until its registers meet the mean of the
  other port registers (3 x BUFx4).
- The macros' clock pins taken off the tree before it is built, and fed afterwards from the clock
  port through their own BUFx12 and one BUFx8 at each macro, with delay buffers until they lead the
  core registers' mean by 60 ps.

Result
======

With the first two steps, before the macro tap was added:

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - balanced
   * - setup WNS at SS
     - −4.3 ps
     - +3.8 ps
   * - hold WNS at FF, after repair
     - −178.4 ps (before repair)
     - +9.9 ps
   * - AXI mean − core mean at SS
     - −144 ps
     - −8 ps
   * - core port registers at SS
     - 303 to 401 ps
     - 351 to 401 ps, mean 382 ps

Hold repair added 10,202 buffers at FF. Most hold endpoints are direct register copies between
banks on different clock gates (the next- to current-column copy, staging into the lanes), where
the gated branches differ by some tens of picoseconds. The worst setup paths are now the clock
gates' enables, which start from registers at the mean arrival and end at gates high in the tree::

     3.8  flush_reg/QN -> u_packer.u_gate_index.u_cell/ENA
     7.8  u_column_fetch.group_last_reg/QN -> u_index_buffer.g_staging[0].u_staging_gate.u_cell/ENA

Not judged here: parasitics from routing, the shift mode, and sign-off's own port-register
check. The early macro tap was first measured on the scan netlist (60 ps ahead at SS, see the
first full pass).
