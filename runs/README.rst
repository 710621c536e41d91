====
Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with the functional
constraints, 30 ps setup uncertainty and 5% derates; the SRAMs have a typical view only, so every
figure on a path through a macro is an estimate. Each run has a record beside this table.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 10 8 10 14 8 18

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold (FF)
     - overflow
     - DRC
     - area
   * - `trial-placement <trial-placement.rst>`_
     - 5414d79
     - global and detailed placement
     - +61.7 ps
     - 0
     - not timed
     - not routed (placer estimate: 35 tiles, 0.04%)
     - not run
     - 5,446 um² cells, 7,022 um² macros, 45.9%
   * - `trial-clock-tree <trial-clock-tree.rst>`_
     - 92b5e97
     - clock tree (no scan)
     - +3.8 ps
     - 0
     - +9.9 ps
     - not routed
     - not run
     - 10,202 hold buffers
   * - `trial-global-route <trial-global-route.rst>`_
     - 92b5e97
     - global route (no scan)
     - +0.2 ps
     - 0
     - +7.4 ps
     - 0
     - not run
     - 55,273 cells
   * - `first-pass-route <first-pass-route.rst>`_
     - 3ceaf61
     - detailed route, stopped
     - −0.1 ps (global route)
     - −0.1 ps
     - +4.4 ps
     - 0 (global); 5,725 markers after 3 iterations
     - not run
     - 14,199 um² with macros, 51%
   * - `first-full-pass <first-full-pass.rst>`_
     - 0b7fc5a
     - GDS, whole sign-off run
     - −181.9 ps
     - −6,120 ps
     - −8.9 ps
     - 0 (global); 1 router marker
     - 135 markers (2 rules)
     - 55,037 cells, 7,096 um² cells, 7,022 um² macros
   * - `power-breakdown <power-breakdown.rst>`_
     - 0b48fc9
     - power analysis of first-full-pass
     - as first-full-pass
     - 
     - 
     - 
     - 
     - half load 69.5% of full with the pass-through left out
   * - `closure-clock-tree <closure-clock-tree.rst>`_
     - 6bfc9e3, 0d41e1c
     - clock tree, trials
     - +0.5 ps (tree stage)
     - 0
     - +5.0 ps
     - not routed
     - not run
     - 1,341 hold buffers at the tree (5,864 in first-full-pass)
   * - `seeded-placement <seeded-placement.rst>`_
     - 6bfc9e3
     - global placement, stopped
     - +11.0 ps (no seeds)
     - 
     - not timed
     - placer overflow stuck at 0.35 and 0.58
     - not run
     - seeds dropped
   * - `placement-keep-outs <placement-keep-outs.rst>`_
     - 46f8c12, 3444216
     - placement and global route without repair
     - −29.5 ps (−630.9 ps before)
     - −33.7 ps
     - not timed
     - peak bin 83%
     - not run
     - two-bank netlist, 45,835 cells at placement
   * - `release-1.0 <release-1.0.rst>`_
     - 3444216, f0d1661
     - GDS, views, whole sign-off run
     - −93.8 ps
     - −3,695 ps
     - −0.3 ps
     - 0 (global); 0 router markers
     - 0 in the judged rules
     - 50,039 cells, 7,015 um² cells, 7,022 um² macros
   * - `eco-stage <eco-stage.rst>`_
     - 60efb84
     - ECO stage trials, stopped
     - 0.0 ps in the repair's own view (release-1.0 database)
     -
     - +2.2 ps in the repair's own view
     - 
     - 2,598 to 17,162 router markers in trials; DRT-0218 on the release database
     - 119 resized cells, 10 hold buffers

   * - `eco-stage <eco-stage.rst>`_ (third attempt)
     - b5bfbe9
     - flavour swaps on release-1.0's routed database
     - −67.5 ps (−93.8 ps before)
     - −137.6 ps
     - −0.3 ps
     - wires kept
     - not run
     - 437 cells to SLVT; slew misses 3 to 0
   * - `lane-fences <lane-fences.rst>`_
     - 14ff5d2
     - global placement, diverged
     - 
     - 
     - not timed
     - lane groups' overflow stuck at 1.95
     - not run
     - 15,519 and 15,429 cells in the lane groups
   * - `closure-skew-margin <closure-skew-margin.rst>`_
     - 14ff5d2, 5f715ae
     - GDS, views, ECO, whole sign-off run
     - +7.1 ps (−38.1 ps before the ECO)
     - 0
     - −11.6 ps (−17.0 ps at SS)
     - 0 (global); 0 router markers
     - 0 in the judged rules
     - 49,940 cells, 6,986 um² cells; static drop 2.25%

   * - `closure-wires-hold <closure-wires-hold.rst>`_
     - d84f773, a8f1e37
     - GDS, views, ECO, whole sign-off run
     - +4.1 ps (−44.5 ps before the ECO)
     - 0
     - +2.0 ps (−0.8 ps before the launch-clock swap)
     - 0 (global); 0 router markers
     - 0 in the judged rules
     - 51,036 cells, 7,115 um² cells; static drop 1.15%
   * - `closure-fanout <closure-fanout.rst>`_
     - 06b5584, 5176d77
     - GDS, views, ECO, whole sign-off run: SIGNOFF PASS
     - +8.1 ps (−32.7 ps before the ECO)
     - 0
     - +5.9 ps (−0.9 ps in the first sign-off run, before the constraints were read after the SPEF)
     - 0 (global); 0 router markers
     - 0 in the judged rules
     - 50,829 cells, 7,047 um² cells; static drop 1.18%
   * - `release-1.1 <release-1.1.rst>`_
     - cbd1798
     - make signoff with --release from an empty build folder: SIGNOFF PASS
     - +8.1 ps
     - 0
     - +5.9 ps
     - 0 (global); 0 router markers
     - 0 in the judged rules
     - 50,829 cells, 7,047 um² cells; static drop 1.18%
   * - `eco-status-lanes <eco-status-lanes.rst>`_
     - 9903961
     - ECO on a copy of closure-fanout's final database, views, sign-off of the ECO's configuration
       with --record: SIGNOFF PASS, frozen judged
     - +8.1 ps; new paths +272.8 ps
     - 0
     - +5.9 ps; new paths +6.7 ps
     - 17 nets routed in 3 rounds; 0 router markers
     - 0 in the judged rules
     - 7 cells added, 50,836 cells; static drop 1.18%
   * - `release-1.2 <release-1.2.rst>`_
     - 063f1b5
     - make signoff-status with --release from an empty build folder: SIGNOFF PASS, frozen judged
     - +8.1 ps
     - 0
     - +5.9 ps
     - 17 nets routed in 3 rounds; 0 router markers
     - 0 in the judged rules
     - 7 cells added, 50,836 cells; static drop 1.18%
   * - `eco-stage <eco-stage.rst>`_, drive repair
     - 7539e8a, e069964
     - ECO stage on closure-wires-hold's routed database (built from d84f773), final stage, GDS,
       sign-off's placement, routing, drc, lvs, equiv, slack and electrical: SIGNOFF PARTIAL
     - +4.3 ps (−44.5 ps before the stage)
     - 0
     - +2.0 ps (−0.8 ps before)
     - 2 nets routed in 2 rounds; 0 router markers
     - 0 in the judged rules
     - 1 buffer added; 7,114.6 um² cells
   * - `release-1.3 <release-1.3.rst>`_
     - 10151b8
     - make signoff with --release from an empty build folder, both configurations: SIGNOFF PASS
       twice, frozen judged on the ECO
     - +8.1 ps
     - 0
     - +5.9 ps
     - 0 (global); 0 router markers; ECO 17 nets in 3 rounds
     - 0 in the judged rules
     - 50,829 and 50,836 cells; static drop 1.18%
   * - `bench-survivors <bench-survivors.rst>`_
     - 3d7fca2 (before), 4544f8e (after)
     - mutants at the default draw and seeds 1 to 8 on the released and patched sources, before
       and after new bench checks; lock, design, bench, mutants and coverage of both
       configurations: SIGNOFF PARTIAL
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - `grade-trial <grade-trial.rst>`_
     - f5393e1
     - speed grade at 888.89 ps, release 1.2's RTL, then the one-hot level: placement and the tree
     - −33.3 ps placed, +0.4 ps at the tree; one-hot −19.6 ps placed
     - −64.8 ps placed; one-hot −40.5 ps
     - +10.0 ps (tree estimate)
     - not routed
     - not run
     - 46,270 and 50,463 synthesized cells; 47.84% and 50.01%
   * - `grade-clock-plan <grade-clock-plan.rst>`_
     - f644662
     - speed grade tree plans: select gates and enables early (skew 195 ps), then expansion and
       decision registers 25 ps late
     - 0.0 ps at the tree
     - 0
     - +9.9 ps (tree estimate)
     - not routed
     - not run
     - register skew 91.1 ps at SS, 66.1 ps at FF; 1,268 hold buffers
   * - `grade-select <grade-select.rst>`_
     - b90042a (flat), 4e71197 (split)
     - speed grade S0 select: the flat one-hot's global route did not converge (stopped); group and
       offset one-hot judged at placement and by a global-route probe
     - +2.2 ps placed (flat −19.6 ps)
     - 0 placed (flat −40.5 ps)
     - not read
     - probe at placement: 0 (flat 41 edges)
     - not run
     - 46,548 synthesized cells (flat 50,463); 48.19% (flat 50.01%)
   * - `grade-grid <grade-grid.rst>`_
     - 1d5614b, grid rebuilt on release 1.1's database
     - speed grade grid below M9: drop split by layer, M5 moved 51 tracks east and M8 at 5.4 um
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not run
     - static drop 0.651% and 0.691% on release 1.1's database (1.127% and 1.176% released)
   * - `grade-route <grade-route.rst>`_
     - 4e71197, released grid
     - speed grade through detailed route; the ECO stage stopped on new router markers, final
       database written from the routed one; sign-off on it: SIGNOFF FAIL (ir, slack, clocks,
       electrical, sdc, record)
     - −40.3 ps at global route; −48.0 ps extracted
     - −203.2 ps extracted
     - −8.0 ps extracted
     - 0 after 15 extra iterations; 0 router markers after 1 h 54 min
     - passed
     - 658,299 um of wire (release 1.1 545,819 um); register skew 89.8 ps SS, 65.4 ps FF
   * - `grade-placement <grade-placement.rst>`_
     - f7a2e29 floorplan, placement trials
     - speed grade lane placement: the one-hot registers at their loads and the placer run again
       round them; judged by a global-route probe with ideal clocks
     - +15.0 ps placed (−10.9 ps before); probe: S0 +59.3 ps or more, S1 −37.8 ps
     - not read
     - not read
     - probe: 0, worst bin 77% (94% before)
     - not run
     - track usage 22.72% at the probe (24.88% before)
   * - `grade-closure <grade-closure.rst>`_
     - 41e449a
     - speed grade through detailed route, ECO stage and sign-off: SIGNOFF FAIL (ir, record);
       project checks fail on the tree targets and the floorplan utilization
     - +2.3 ps extracted
     - 0
     - +0.3 ps extracted
     - 0 router markers after 1 h 46 min
     - passed
     - static drop 1.097% VDD (limit 1.08%), 1.072% VSS; 55.05 mW (estimate); SLVT 20.1%
   * - `grade-tree <grade-tree.rst>`_
     - 103ecca
     - speed grade with lane gate copies, the ungated tree 15 ps late and two more M5 pairs in each
       lattice channel: SIGNOFF PASS, every project check passing
     - +1.2 ps extracted
     - 0
     - +1.1 ps extracted
     - 0 router markers after 1 h 37 min
     - passed
     - static drop 0.71% VDD, 0.82% VSS; skew 82.5 / 53.7 ps at SS / FF; 55.07 mW (estimate); SLVT 19.8%
   * - `release-1.4 <release-1.4.rst>`_
     - 3eb69a3
     - make signoff with --release from an empty build folder, three configurations: SIGNOFF PASS
       three times (lock not found from the clone); released files identical to a build of 10151b8
     - +8.1 ps released; +1.2 ps grade
     - 0
     - +5.9 ps released; +1.1 ps grade
     - 0 router markers in all three
     - 0 in the judged rules
     - grade 51,853 cells, 55.07 mW (estimate), SLVT 19.8%, register skew 82.5 ps SS / 53.7 ps FF
   * - `spares <spares.rst>`_
     - b4e2659
     - spare base: 512 spares in 32 groups on the status-lanes ECO's fill, tie nets routed with every
       start wire held: SIGNOFF PASS, every project check passing
     - +9.5 ps extracted
     - 0
     - +5.6 ps extracted
     - no new checker marker after 3 rounds
     - passed
     - band within 15.16 um of a group, flops within 37.7 um; 50.93 mW (estimate); SLVT 21.0%
   * - `eco-error-stop <eco-error-stop.rst>`_
     - b4e2659
     - metal-only ECO on the spare base, CTRL[9] stop_on_error from ten spares: SIGNOFF PASS, frozen
       base_layers, every project check passing
     - +9.4 ps extracted
     - 0
     - +6.7 ps extracted
     - no new checker marker after 3 rounds
     - passed
     - 26 nets rerouted, new paths +144.3 ps setup and +10.9 ps hold at worst; scan chain 9 at 651
   * - `release-1.5 <release-1.5.rst>`_
     - c5453d2
     - make signoff with --release from an empty build folder beside the lock, five configurations:
       SIGNOFF PASS five times with the lock compared; release 1.4's netlists and DEFs with the same
       MD5 sums to the 32 bits kept; 5 h 42 min, past the 5 h 15 min allowed
     - +8.1 ps released; +1.2 ps grade; +9.5 ps spares; +9.4 ps error-stop
     - 0
     - +5.9 ps released; +1.1 ps grade; +5.6 ps spares; +6.7 ps error-stop
     - 0 router markers; no new checker marker in the ECO rounds
     - 0 in the judged rules
     - peak 41.6 GB summed over the run's processes; spares and error-stop as in their records
   * - `revision-b-breakdown <revision-b-breakdown.rst>`_
     - 0aa5fff
     - release 1.5's final database (error-stop), power by part and kind at full, half and idle load
       beside sign-off's 50.93 mW; budget of 1.63 mW to 49.30 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock tree 4.49 mW, repeaters 5.05 mW of 19.08 mW in cells; read-path activity missing from the
       project's power setup
   * - `revision-b-clock <revision-b-clock.rst>`_
     - 0aa5fff
     - clock stage of release 1.1's placement with other tree options; drive recovery after the tree
     - +0.3 to +7.1 ps (clock stage)
     - 0
     - met after repair
     - n/a
     - n/a
     - BUFx8 throughout and no dummy loads: 14.02 to 13.14 mW (project's figure); recovery +56 um² for
       0.08 mW, not used
   * - `revision-b <revision-b.rst>`_
     - d824092
     - revision B from RTL to views, ``--record``: SIGNOFF FAIL, slack only (one hold path); 44.32 mW
       (estimate), 7,010.88 um² with spares, IR 0.678%
     - +0.17 ps extracted
     - 0
     - −8.3 ps at one scan-shift endpoint
     - 0 at global route
     - 0
     - standard cells 17.84 mW against 19.08 mW; check-power and the final spare map fail

   * - `power-read-path <power-read-path.rst>`_
     - e0c7612
     - the power check with macro power views, on release 1.1's placement and global route, the grade's
       and revision B's global route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - half-load ratios 68.1% (release 1.1's layout) and 68.9% (grade), over 68%; revision B 67.2%
   * - `revision-b-2 <revision-b-2.rst>`_
     - dfbc478
     - revision B from RTL to views, ``--record``: SIGNOFF OPEN, goals only (cell area); 44.66 mW
       (estimate), IR 0.696%
     - +7.45 ps extracted
     - 0
     - +0.72 ps
     - 0 at global route
     - 0
     - 7,099.57 um² with spares, 53 um² over the goal; check-clock fails at FF (72.4 ps)

   * - `eco-error-stop-2 <eco-error-stop-2.rst>`_
     - 10db395
     - the error-stop ECO again from release 1.1's route on, its start decision mended from one more
       spare, ``--record``: SIGNOFF PASS with the lock compared, frozen base_layers
     - +9.4 ps extracted
     - 0
     - +5.8 ps extracted
     - no new checker marker after 3 rounds
     - passed
     - 27 nets rerouted, new paths +72.4 ps setup and +14.7 ps hold at worst; check-power fails at
       68.1% half load (listed)

``signoff.csv`` holds the main figures of the latest run of each configuration with ``--record``:
closure-fanout for ``ess_slice``, eco-status-lanes for ``ess_slice-status``, grade-tree for
``ess_slice_fast``, spares for ``ess_slice-spares``, eco-error-stop-2 for
``ess_slice-error-stop`` and revision-b-2 for ``ess_slice_b``. The check
``record`` holds later runs within 2% of them.
