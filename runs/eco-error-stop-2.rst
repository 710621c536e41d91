=========================================
Metal-only ECO: error-stop, start mended
=========================================

The error-stop database (``ess_slice-error-stop``) is built again with its start decision mended:
while ``CTRL.stop_on_error`` is set, a group start decided in the cycle of an error report is held
off, as revision B holds it (the interface's Stop on error; the specification's section Metal-only
ECO: stop on error). The RTL and bench patches, the edit and the configuration are those of
commit 10db395, built in this checkout on 25 December from release 1.1's route on, on 10 threads,
with ``make eco-stop NUM_THREADS=10``, and judged by ``signoff run
signoff/ess_slice_error_stop.toml --record`` with the lock compared and by ``make checks-stop``.

The run before the mend is record eco-error-stop. What it found and what changed is below; the
rest of that record (the ten spares of the field, its scan chain, the method) holds for this run.

RTL and bench
=============

``eco/error-stop/stop_start.patch`` gives the column fetch ``start_enable = cfg_run &
~error_stop`` from the configuration bank in place of ``cfg_run`` in the start decision. It is the
patch that revision B applied on top of the error-stop copy; it now sits among the error-stop
patches, together with the bench patch of the directed run ``stop_start``, and revision B's
sources come from that copy as before. Revision B's copy, assembled with the patches in the old
order and in the new one, was compared file by file, and the two are identical, and identical to
revision B's built sources of run revision-b-2.

On the patched sources:

- ``make check-stop-start-released``: ``stop_start: 20 passes``, ``BENCH PASS``. Each pass stops
  after group 0, for example ``a_01 stopped after group 0 at cycle 3445``.
- ``make check-stop-start-unmended`` (the copy without ``stop_start.patch``, the bad input): each
  of the 20 passes run alone fails on the group that follows, for example ``BENCH FAIL
  stop_start: a_01: error reported in group cycle 255, then 2 groups, 256 label words and
  BLOCK_COUNT + 8 where 1, 128 and + 4 are expected (group 1 started 0 cycles after its
  back-to-back slot)``, and in cycle 259 with group 1 four cycles late for the b passes.
- ``signoff run signoff/ess_slice_error_stop.toml --only lock,design,bench,mutants,coverage``:
  lock, design, bench (16 of 16 items), coverage (3 of 3) and mutants (2 of 2) passed. The four
  survivor notes are the ones listed in tb/README.rst (the broadcast enable's ``group_last``
  condition, ``read_go`` and ``write_go`` ignoring a flush, ``staging_level`` loaded in every
  cycle); none falls in the start decision.

Netlist edit
============

The start decision is one cell in the spare base: ``!group_start`` is
``_56438_`` (OR3x1), the OR of ``OA21(group_active + !primed, !group_last)``, cfg_run's QN and
staging_full's QN. The edit finds it as the one OR3 among the loads of cfg_run's QN whose other
inputs are staging_full's QN (through buffers) and an OA21 whose B input is ``group_last``'s QN,
and stops unless there is exactly one. The cone was traced in release 1.1's synthesized netlist
and the query was tried on its global-route database before this run. One more spare then gives
the decision's run input:

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - function
     - distance from the mean of its connections
   * - ``spare_24_or2``
     - OR2x2
     - ``!cfg_run | error_stop`` (cfg_run's QN and the stop from ``spare_24_aoi21``), into pin B of
       ``_56438_`` in place of cfg_run's QN
     - 6.70 um (the mean of the decision cell, counted twice, ``cfg_run_reg`` and the stop's AOI21)

The other ten spares are those of record eco-error-stop, taken in the same order and the same
places (the edit log lists them with the same distances). No cell is added, removed, resized or
moved.

Nets rerouted
=============

The 27 nets on the eleven used spares lost their wires and were routed with every other wire
held (51,429 nets) in three rounds: the 26 of record eco-error-stop and the new net
``eco_stop_start_n``. ``_00565_`` (cfg_run's QN) and ``eco_stop_error`` were already among them,
and ``spare_24_or2`` is in group 24, whose tie net ``spare_24_tie_lo`` was too::

    eco: round 3 routes 27 nets, holds 51429 (133 without their non-default rule), 12 marker boxes
    eco: 73 checker markers in eco_stop_3.odb
    eco: round 3 left no new checker marker
    eco: 0 held nets with changed wires
    eco: 0 cells removed, 0 moved or resized, 27 nets rerouted

The configuration's goal ``nets_rerouted`` is 27.

New paths
=========

From ``eco/error-stop/result.tcl`` on the ECO's extraction:

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - the field's flop through ``spare_24_aoi21``, ``spare_24_or2`` and the start decision to
       ``g_lane[1].u_lane.state_index[11]_reg`` (the worst of the 20 through the used spares)
     - +72.4 ps
     -
   * - ``index_error[1]_reg`` to ``cfg_run_reg``
     -
     - +14.7 ps
   * - the field's flop to ``cfg_energy_limit[6]_reg`` (chain)
     -
     - +32.5 ps
   * - ``cfg_run_reg`` through the start decision to ``u_column_fetch.group_lanes[0]_reg``
     -
     - +102.4 ps

The worst path through the used spares was +144.3 ps before the mend (to the configuration gate's
enable); the stop now also reaches the start decision, whose fanout reaches the lanes' state
registers.

Sign-off
========

From ``signoff run signoff/ess_slice_error_stop.toml --out build/signoff/ess_slice_error_stop
--record`` on the final database, with the lock compared (11 minutes)::

    SIGNOFF PASS ess_slice-error-stop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable because the run wrote the configuration's 20 rows of
runs/signoff.csv. The frozen check kept ``base_layers``, ports, pins, pin order and outline with 0
changes, and the goals read 0 cells added, removed, resized or moved and 27 nets rerouted (at most
27). The equivalence check proved the final netlist against the patched RTL, mend included,
synthesized by the released script: 368 of 368 outputs, 7,811 of 7,811 registers' next states and
706 of 706 macro inputs. DRC (258 rules), LVS and routing passed, and the bench, coverage and
mutants as above.

.. list-table::
   :header-rows: 1

   * - figure
     - error-stop ECO before the mend (record eco-error-stop)
     - error-stop ECO with the mend
   * - setup at SS
     - +9.4 ps
     - +9.4 ps, from a broadcast enable copy to ``g_lane[1].u_lane.sel_count2[5]_reg``
   * - hold at FF
     - +6.7 ps
     - +5.8 ps, on the scan input of ``lattice_write_data[67]_reg`` from
       ``u_index_buffer.read_lane_stage2_reg``, a path the edit does not touch
   * - static IR drop
     - VSS 1.176%, VDD 1.127%
     - VSS 1.176% (8.23 mV), VDD 1.127%
   * - power at the workload, TT (estimate, typical-only SRAM views)
     - 50.93 mW
     - 50.93 mW
   * - wire length
     - 547,384 um
     - 547,400 um
   * - cells of the synthesized reference
     - 46,095
     - 45,886 (the patched RTL synthesized again; the layout's cells do not change)
   * - register skew (``make check-clock``)
     - 88.9 ps at SS, 62.9 ps at FF
     - 88.9 ps at SS, 62.9 ps at FF

The project's checks (``make checks-stop``): SLVT 21.0% of 51,348 cells, 96.0% of 7,873 flops
gated with the 63 unused spare flops listed by name, no unknown control output 300 core cycles
after reset on the patched RTL, the scan shift simulation on the ECO's netlist through its own chain
list (12 chains of 650 to 651 flops, 8,580 samples), and the clock tree at SS and FF pass; the
views read back in ``make eco-stop``. ``make check-stop-start-released``, which ``make
checks-stop`` now also runs, was run on its own after these and passed. ``check-power``
**fails**: with the lattice read path counted (run record power-read-path), the half load reads
68.1% of full load against 68%, and the idle load 8.9% against 15% (standard cells without the
pass-through: 16.63, 11.32 and 1.49 mW). This is
the miss listed as ``check-power-1.5`` in signoff/pending, read here for the first time on a final
database of release 1.1's layout; the mend does not touch it.

Not checked: scan capture through the new logic, as before, and the ``stop_start`` cases on the
final netlist, which the equivalence proof ties to the RTL they pass on.

How the databases were built
============================

The build folder held release 1.1's global route from an earlier session. On 10 threads:

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - release 1.1's detailed route (1 h 22 min in the router, 23.8 GB at most)
     - 04:26 to 05:53
   * - release 1.1's ECO stage (no net over a limit) and final stage
     - 05:53 to 05:57
   * - the status-lanes ECO: edit, three router rounds, result, final stage, GDS and views
     - 05:57 to 06:25
   * - the spare base: edit, three router rounds, result, final stage, GDS and views
     - 06:25 to 07:13
   * - the error-stop ECO: edit, three router rounds, result, final stage, GDS and views
     - 07:13 to 07:29

The router's markers went 21,761, 4,900, 4,200, 277, 23, 21, 21 and 0, as in release 1.5's run.
Release 1.1's ``synth.v``, ``final.v`` and ``final.def`` and the status-lanes ECO's ``final.v`` and
``final.def`` have the MD5 sums that record release-1.5 lists in full (dc9fdc03, 66becab1,
f48bb3ca, ab2d5cf0, 69193f2b). The spare base's router rounds gave 41 and 46 marker boxes in rounds
2 and 3, as in release 1.5's run, and ``make spare-map`` found its map equal to
``eco/spares/spare_map.csv``, with the band's farthest logic cell 15.16 um from a group and
37.71 um from a spare flop. The spare base's own sign-off was not run again.

No new layout picture is committed: the base layers are those of the spare base, whose picture is
runs/spares-layout.png, and the change is eleven spares' metal.
