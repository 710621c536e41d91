============================
Spare base: ess_slice-spares
============================

The spare base is the status-lanes ECO's final database (release 1.2's function) with 512 spare
cells in its fill, so that a later fix can be made in metal only. The scripts are in
``eco/spares`` and ``make eco-spares`` runs them, the configuration is
``signoff/ess_slice_spares.toml``, and the plan is in the specification's section Spare cells. The
figures below come from the build on 23 December at 8 threads and from its sign-off run with
``--record``.

.. image:: spares-layout.png

The picture shows the spare gates in red and the spare flops in green, each drawn 0.6 um larger
than the cell so that a group shows at this scale.

Mix, count and spread
=====================

Each of the 32 groups holds the same 16 LVT cells: three ``INVx2``, ``BUFx2``, ``NAND2x1``,
``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AO22x1``, ``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``XOR2x2``,
two ``SDFHx1`` and the ``TIELOx1`` that ties the group's 36 inputs. A group is 7.56 um of row
and 2.04 um², so the 512 spares add 65.3 um² of cell area (7,047.33 to 7,112.65 um²), 1.0% of
the placed cells (50,836 to 51,348).

Thirty groups stand on three rows of ten under the macros and two by the configuration registers
and the output merge. The spare map (``eco/spares/spare_map.csv``, written by
``eco/spares/spare_map.tcl`` and compared with the database by ``make spare-map``) gives every
instance, cell, place and group. ``make spare-map`` measured:

::

    groups 32, spare gates 448, spare flops 64
    band below 66.72 um: 48631 logic cells, farthest 15.16 um from its nearest group (_51753_)
    band below 66.72 um: farthest logic cell 37.71 um from its nearest spare flop (u_column_fetch.odd_column\[566\]_reg)
    whole core: 50836 logic cells, farthest 96.17 um from its nearest group (input9864)

A group's place is the mean of its gates. The gates of every group lie within 5.8 um of its grid
point. The whole-core figure is set by the input buffers of the north pins above the macros,
which are not logic of the lanes, the column path or control and have no group.

Placement on fill
=================

A spare goes where no start wire has to move. Its place must be fill, with no M1 shape or V1 via
over the cell or within 36 nm of its sides and no M2 over a tied pin. The scan flop also has M2
pins and M2 obstructions over most of its width, and these keep 80 nm along the track and 36 nm
across it from every M2 wire. A spare may start at any site of a run of fill cells. Fill under a
spare is removed, and fill goes back into what is left at the end (732 fill cells removed).

Three drafts failed:

- The widest cell first, each on the nearest span that starts where a fill cell starts, as the
  status-lanes ECO placed its gates, spread groups over up to 45 um, because the flops found no
  clear span near the grid points and the gates then followed them.
- Gates first and flops after, still on fill-cell starts, put the flops of one group 154 um
  away.
- Any site of a run, with the flop's M2 kept 18 nm from every wire, placed all groups, but the
  router's check then found end-of-line keep-out and corner spacing markers between six flops and
  held wires, which no route of the tie nets can remove.

Among the lanes and in the column fetch block (x 110 to 160 um) M2 is nearly full, so the flops of
groups 06, 07, 16 and 17 sit 28 to 32 um from their grid points, most of them in the rows just
under the macros. A later ECO that needs a flop there will route farther.

Tie nets
========

The 32 tie nets are routed with every start wire held (51,413 nets) by the procedures of the
status-lanes ECO, with the router's check over each group's box. The first route took 6 min 37 s and
34.7 GB at most, against 17 GB for the status-lanes ECO, because its nets span the whole band. The
check found new markers after rounds 1 and 2, all between a tie net and a held wire (corner
spacing and end-of-line on M2 to M4) or within one tie net, and none after round 3:

::

    eco: round 2 routes 32 nets, holds 51413 (133 without their non-default rule), 41 marker boxes
    eco: round 3 routes 32 nets, holds 51413 (133 without their non-default rule), 46 marker boxes
    eco: round 3 left no new checker marker
    eco: 0 held nets with changed wires
    eco: 512 spare cells added, 732 fill cells removed, 0 other cells removed, moved or resized

A spacing marker within ``spare_19_tie_lo`` alone came back in every round of a draft, because the
router routes the same way each time. The check now names the nearest held net beside such a
marker, so that the next round keeps its box clear.

Sign-off
========

::

    SIGNOFF PASS ess_slice-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable because the run wrote the configuration's rows of
runs/signoff.csv. The frozen check kept ports, pins, pin order, outline, clock tree and placement
(the clock tree's 64 changes are the spare flops, excepted by name) with 512 cells added, none
removed, resized or moved, and 32 nets rerouted, the tie nets.

.. list-table::
   :header-rows: 1

   * - figure
     - status-lanes ECO (release 1.4 run)
     - spare base
   * - setup at SS
     - +8.1 ps
     - +9.5 ps
   * - hold at FF
     - +5.9 ps
     - +5.6 ps
   * - static IR drop
     - VSS 1.18%, VDD 1.13%
     - VSS 1.176%, VDD 1.127%
   * - power at the workload, TT (estimate, typical-only SRAM views)
     - 50.92 mW
     - 50.93 mW
   * - wire length
     - 545,954 um
     - 547,187 um
   * - SLVT share
     - 21.2% of 50,836
     - 21.0% of 51,348
   * - flops behind clock gates
     - 96.8% of 7,809
     - 96.0% of 7,873 (the 64 spare flops ungated)
   * - register skew
     - 88.8 ps at SS, 62.8 ps at FF
     - 88.8 ps at SS, 62.9 ps at FF

Every project check passed on the spare base (``make checks-spares``): SLVT share, gated flops with
the 64 spare flops listed by name, unknown outputs after reset, the scan shift simulation through
the released chains with the 64 spare flops listed as in no chain, the clock tree, the power
ratios (63.2% and 10.3%) and the spare map. The views read back, with the 64 spare flops' clock
pins counted apart by name in the shift constraints' check.

Not checked: a route to a spare from a real ECO beyond the one in run record eco-error-stop.
