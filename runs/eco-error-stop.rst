===========================
Metal-only ECO: error-stop
===========================

The ECO adds ``CTRL[9] stop_on_error`` (see the specification's section Metal-only ECO: stop on
error, and the interface's Stop on error) to the spare base in metal only. The RTL and bench
changes are the patches in ``eco/error-stop``, applied after the status-lanes patches, the edit
of the database is ``eco/error-stop/edit.tcl`` with the router's rounds and
``eco/error-stop/result.tcl``, and the configuration is ``signoff/ess_slice_error_stop.toml``.
``make eco-stop`` builds it in ``build/ess_slice_error_stop``. The figures come from the build on
23 December at 8 threads and its sign-off run with ``--record``.

RTL and bench
=============

The RTL adds the register ``cfg_stop_on_error`` to the configuration bank, written with the other
``CTRL`` fields, and ``error_stop = cfg_stop_on_error & (index_error[0] | index_error[1])``, which
opens the configuration clock gate and clears ``cfg_run``. ``CTRL`` reads the field in bit 9.

The bench keeps twelve runs. Its new cases are in ``registers`` (read-back, refused writes, stops
with both lanes and with lane 1 alone, a stop on an error already flagged, no stop with the field
clear), ``corners`` (two sweeps of a ``CTRL`` write across an error report, one with the field
already set and one that sets it, which place the two priority rules to the cycle, and the
last-step error of back-to-back groups) and ``core_reset`` (the field across core and AXI
resets). In the sign-off run below, bench, coverage (lines 100%, branches 199 of 200, the one
missed branch as in the released report) and mutants passed. At the default draw 29 of 30
mutants were caught, and the survivors are those already listed in tb/README.rst. Across the draws
at seeds 1 to 8, five mutants fell in the new logic and all were caught.

Netlist patch
=============

The edit finds every start net by query and checks its structure, so it stops on any other
database. In the netlist the run flop's D input is OA21(!q + control_apply, OA21(!control_apply +
wd[0], !core_reset)), transfer bit 9 takes the register part of the read data through an OAI21,
active low, and the index error flops have only QN. The edit takes the nearest unused spare of each
cell, clears its dont_touch and that of its tie net, reconnects its pins, and puts dont_touch back
on the tie nets. No cell is added, removed, resized or moved.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - function
     - distance from the mean of its connections
   * - ``spare_30_flop0``
     - SDFHx1
     - the field, on the configuration clock leaf, after ``cfg_run_reg`` in chain 9
     - 11.27 um from the configuration registers
   * - ``spare_30_inv1``
     - INVx2
     - the field from its QN
     - 1.30 um
   * - ``spare_30_ao22``
     - AO22x1
     - control_apply ? wd[9] : field
     - 4.77 um
   * - ``spare_25_and2``
     - AND2x2
     - the field's D input, with the core reset
     - 2.90 um
   * - ``spare_24_aoi21``
     - AOI21x1
     - error_stop = field & (error[0] | error[1]), from the QN outputs
     - 3.72 um
   * - ``spare_30_inv0``
     - INVx2
     - the old run D input, inverted
     - 4.05 um
   * - ``spare_30_nor2``
     - NOR2x1
     - new run D input, cleared by error_stop
     - 4.77 um
   * - ``spare_30_or2``
     - OR2x2
     - the configuration gate's enable with error_stop
     - 3.10 um
   * - ``spare_24_inv1``
     - INVx2
     - the register part of transfer bit 9
     - 0.72 um
   * - ``spare_30_aoi21``
     - AOI21x1
     - that part, active low, with CTRL and the field
     - 3.12 um

The core reset reaches the bank through a chain of buffers, and the edit takes the copy with the
fewest loads (``net9151``, 7 loads). Its loads lie east of the bank, so the AND2 came from group
25, some 25 um from the flop. A draft on the copy at ``cfg_run_reg`` (``net9148``, 19 loads) left
five shorts and end-of-line markers at that net's pins in the router's second round, where the
boxes of the first round's markers stood beside them.

The chain list (``build/ess_slice_error_stop/scan_chains_clock.txt``, written by result.tcl) puts
the field after ``cfg_run_reg`` in chain 9, which goes from 650 to 651 flops and 651 inversions.
Both neighbours are on the same configuration clock leaf.

Nets rerouted
=============

The 26 nets on the used spares lost their wires and were routed with every other wire held
(51,429 nets), in three rounds, with the first route at 5.2 GB:

- ten new nets: ``eco_stop_field_n``, ``eco_stop_field``, ``eco_stop_field_hold``,
  ``eco_stop_field_next``, ``eco_stop_error``, ``eco_stop_run_d_n``, ``eco_stop_run_d``,
  ``eco_stop_enable``, ``eco_stop_register_bit``, ``eco_stop_register_bit_n``,
- thirteen start nets with a new load: ``_31419_`` (control_apply), ``_31420_`` (its inverse),
  ``_30977_`` (wd[9]), ``net9151`` (core reset copy), ``_01417_`` and ``_01379_`` (error QN),
  ``u_control.u_gate_config.enable``, ``_08851_`` (old run D), ``_42879_`` (register part of bit
  9), ``_31416_`` (request code CTRL), ``clknet_1_1__leaf_u_control.config_clk``, ``net12153``
  (scan enable) and ``_00565_`` (cfg_run QN, the chain),
- three tie nets, ``spare_24_tie_lo``, ``spare_25_tie_lo`` and ``spare_30_tie_lo``.

::

    eco: round 3 routes 26 nets, holds 51429 (133 without their non-default rule), 20 marker boxes
    eco: 73 checker markers in eco_stop_3.odb
    eco: round 3 left no new checker marker
    eco: 0 held nets with changed wires
    eco: 0 cells removed, 0 moved or resized, 26 nets rerouted

New paths
=========

The worst paths through the used spares, from result.tcl on the ECO's extraction:

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - ``u_packer.index_fill[3]_reg`` to the configuration gate's enable
     - +144.3 ps
     -
   * - ``core_reset_reg`` to the field's flop
     - +243.2 ps
     -
   * - ``core_reset_reg`` to ``cfg_run_reg``
     - +260.2 ps
     -
   * - ``u_control.request_code[2]_reg`` to ``lattice_write_data[9]_reg``
     - +362.4 ps
     -
   * - ``index_error[1]_reg`` to ``cfg_run_reg``
     -
     - +10.9 ps
   * - the field's flop to ``cfg_energy_limit[6]_reg`` (chain)
     - +775.5 ps
     - +32.8 ps
   * - the field's flop to ``lattice_write_data[9]_reg``
     -
     - +69.3 ps
   * - ``u_control.core_state[2]_reg`` to the field's flop
     -
     - +75.4 ps
   * - ``index_error[1]_reg`` to the configuration gate's enable
     -
     - +77.0 ps

Sign-off
========

::

    SIGNOFF PASS ess_slice-error-stop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable because the run wrote the configuration's rows of
runs/signoff.csv. The frozen check kept ``base_layers`` (0 changes), ports, pins, pin order and
outline, with 0 cells added, removed, resized or moved and 26 nets rerouted. The equivalence
check proved the final netlist against the patched RTL synthesized by the released script (6 of
6 items), and DRC, LVS and routing passed.

.. list-table::
   :header-rows: 1

   * - figure
     - spare base
     - error-stop ECO
   * - setup at SS
     - +9.5 ps
     - +9.4 ps
   * - hold at FF
     - +5.6 ps
     - +6.7 ps
   * - static IR drop
     - VSS 1.176%, VDD 1.127%
     - VSS 1.176%, VDD 1.127%
   * - power at the workload, TT (estimate, typical-only SRAM views)
     - 50.93 mW
     - 50.93 mW
   * - wire length
     - 547,187 um
     - 547,384 um
   * - register skew
     - 88.8 ps at SS, 62.9 ps at FF
     - 88.9 ps at SS, 62.9 ps at FF (7,569 core registers, the field's flop among them)

Every project check passed (``make checks-stop``): SLVT share 21.0% of 51,348 cells, 96.0% of
7,873 flops gated with the 63 unused spare flops listed by name, unknown outputs after reset on the
patched RTL, the scan shift simulation on the ECO's netlist through its own chain list (12 chains of
650 to 651 flops, chain 9 now 651), the clock tree and the power ratios (63.2% and 10.3%). The
views read back, with 63 spare flops' clock pins counted apart by name.

Not checked: scan capture through the new logic, since the project's scan check shifts only.
Release 1.5's release run, on 10 threads, rerouted the same 26 nets in three rounds and gave the
same new-path slack and sign-off figures (run record release-1.5).
