===========================
Speed grade: the power grid
===========================

The grade's static drop must stay within 1.08% of the supply on each rail (the specification's
section Speed grade 1.125 GHz), against 1.13% on ``VDD`` and 1.18% on ``VSS`` in release 1.1 at
lower current. The grade draws about 6% more current from the clock and has about 1,800 more
cells at global route, so we aimed the grid at 0.80 of the released drop on the same database.
The M9 straps stay where the integration notes put them.

Where the drop is
=================

The ``ir`` check needs a routed database, so the split by layer was taken from a copy of its
solve on release 1.1's placement (the kit's resistances, the M9 pins as sources, the same
solver and the released bench's activity). It puts the worst point where sign-off does, at
(79.46, 154.2), with 9.37 mV on ``VDD`` and 10.62 mV on ``VSS``. Each row makes one group of
layers ideal and gives the share of the drop at that point that goes away:

.. list-table:: Share of the released drop at the worst point, by layer
   :header-rows: 1
   :widths: 40 20 20

   * - layers made ideal
     - ``VDD``
     - ``VSS``
   * - M1, V1 and M2 rails
     - 60%
     - 51%
   * - V2 to V4 stacks
     - 30%
     - 29%
   * - M5
     - 10%
     - 19%
   * - M6
     - 7%
     - 10%
   * - M7
     - 6%
     - 12%
   * - V5 to V8, M8 and M9
     - 1% or less each
     - 1% or less each

The shares add to more than 100% because the mesh shares the current. About 80% of the drop is in
the rails and the via stacks to M5. The rows of the pass-through channel run from x = 79.16 to
109.08 um, but the released M5 pairs nearest its sides stand at 83.4 and 105.0 um, and the pairs at
78.0 and 110.4 um fall in the macro halos, where they have no rail vias. The input buffers of the
channel's top rows were fed over up to 4 um of rail from one side only.

Candidates
==========

On the same copy of the solve (ratio to the released drop, ``VDD`` / ``VSS``):

- M8 at 5.4 um instead of 10.8 um alone: 0.962 / 0.923.
- One more M5 pair at each side of the channel: 0.586 / 0.662.
- The M5 pattern moved 2.448 um east (51 tracks): 0.58 / 0.66.
- The M5 move and M8 at 5.4 um: 0.540 / 0.575.

An offset of 2.64 um left a pair across a row end at x = 139.8 um, where pdngen built 159 cut-down
via stacks, and 2.76 um is off the track grid and takes 29 more M5 tracks, so both were dropped.
The grade takes the M5 move and the denser M8, which need no new command in the grid script and
cost no signal track on M5 to M7 in all (M5 keeps 243 of 3,831 tracks, M6 348 and M7 340). In the
channel the straps take 43 of 623 M5 tracks instead of 36.

Result
======

The sign-off command's ``ir`` check on release 1.1's routed database (``signoff run
signoff/ess_slice.toml --only ir``), with the grid rebuilt from each setting and nothing else
changed:

.. list-table:: Static drop at TT on release 1.1's database, 941.18 ps
   :header-rows: 1
   :widths: 28 24 24 24

   * - grid
     - ``VDD``
     - ``VSS``
     - ratio
   * - released
     - 1.127% at (79.46, 154.17)
     - 1.176% at (108.68, 154.44)
     - 1 / 1
   * - M5 moved, M8 at 5.4 um
     - 0.651% at (139.37, 154.17)
     - 0.691% at (99.33, 154.44)
     - 0.578 / 0.588
   * - extra M5 pairs, M8 at 5.4 um
     - 0.631%
     - 0.700%
     - 0.560 / 0.595

``check_power_grid`` passed on both nets for every candidate. Scaled by the grade's current, the
chosen grid should drop about 0.75 to 0.80% per rail. That is an estimate; the figure that counts
is the ``ir`` check on the grade's own routed database, which was not run here. DRC, routing and
timing with the new grid were not run either. The move changes which cells sit near a strap
everywhere, and on the placed copy with the unbuilt clock tree's gate power left uncapped the
``VDD`` worst point rose to 12.8 mV near (94, 50), which the routed database does not show. The
index macros get 165 ``VSS`` connections to M5 each instead of 220, as many as on ``VDD``.
