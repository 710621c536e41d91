========================
ess_slice design review
========================

The plan of the slice was reviewed before any design work, with only the
requirements and the plan at hand. The findings were worked through on
concrete cases, step by step: ordinary operation, limits and errors, mode and
reset changes, and the area, timing and power budgets recomputed. Each row
gives the failing case, its severity, the change made to the plan and the
testbench run or run record that covers it. Rows R11 to R15 come from a second
pass over the plan once its open points had been settled.

A testbench run named in the last column passes in ``signoff run --only bench``, and the run
records named are in ``runs/``.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - First run after reset with the lattice loaded, run set and eight
       indices staged. The start rule required the previous group to be on
       its last step, which never holds with no group running, so no group
       starts. A framer gap across step 63 hangs the same way.
     - high
     - A group starts when run is set, staging is full, the column path is
       primed, and either no group runs or the running group is in its last
       cycle.
     - ``start_gap``
   * - R2
     - A word addressed in cycle k reaches the next-column register at edge
       k+2. Reading column n+1 during step n leaves words 2 and 3 of column n
       in the copy, and from a stop column 0 is never read. Counts are wrong
       at half the levels and indices collide.
     - high
     - Word q of column n is addressed in cycle 4n − 6 + q. The fetch stops
       primed with columns 0 and 1 loaded, and primes again from the macros
       after a core reset or a lattice write.
     - ``workload``, ``start_gap``, ``reload``
   * - R3
     - The platform's macro model ORs a write into the old word and starts
       at X. FIFO entry 0 rewritten by index 256 reads back the OR of both,
       and a reloaded lattice reads the OR of two lattices.
     - high
     - Own write-replace models of both macros, under the macros' names,
       used in every simulation.
     - ``workload``, ``reload``
   * - R4
     - AXI reset alone after an odd number of lattice writes. The request
       toggle returns to 0 while the core copy stays 1, and the core writes
       zero data to lattice word 0. A core reset alone replays the last
       command when it ends.
     - high
     - Request and acknowledge toggles. The core decides OKAY or SLVERR when
       it acts, and the response waits for the acknowledge. During either
       reset the copy and acknowledge follow the request. Core registers
       answer SLVERR at once during a core reset.
     - ``core_reset``, ``axi_reset``
   * - R5
     - Lane enables written from 11 to 01 while running. Staging holds eight
       indices for a group that takes four, lane 1 freezes under its gate
       mid-step, and the merge pairs the wrong labels. From 01 to 11 an idle
       lane's label is sent.
     - high
     - Enables and Emax are sampled when the fill starts, the fill takes
       4 × (enabled lanes) indices, the enables travel with the labels, and
       a disabled lane drains its last step.
     - ``enables``
   * - R6
     - AXI reset alone returns the index width and limit to their reset
       values under a FIFO of packed indices, and the rewrite is refused.
       A lower limit written with staging full drives ρ below 0.
     - high
     - Configuration lives in the core domain, reset by ``rst_n``. Width and
       limit change only with the engine stopped and the input empty, and
       the limit range is checked.
     - ``axi_reset``, ``registers``
   * - R7
     - A core reset clears the pass-through valid, and the neighbour's FEC
       decoder loses every beat during it.
     - medium
     - The pass-through has no reset, and its valid flop samples
       ``sd_in_valid`` every cycle.
     - ``core_reset``
   * - R8
     - The band under the macro row was about 20 um for about 1,750 um² of
       column registers (92% full), and 45 um lane strips sat at 66 to 84%
       before routing growth.
     - high
     - Regions sized from cell area at no more than 60%. One full-width
       column band, lanes either side of a pass-through channel, buffer
       macros movable to the north-west corner.
     - trial-placement run record (density map), trial-global-route run
       record (congestion map), first-pass-route run record (detailed
       routing stalled at the crossing at density 0.60, routed at 0.45)
   * - R9
     - S2 as compare, select, then a 113-bit subtract is about 22 levels,
       about 950 ps in LVT at SS against about 770 ps per stage.
     - high
     - S2 forms the three differences in parallel and selects by their
       borrows (about 14 levels). S1 and S2 may use SLVT within the cap.
     - trial-placement run record, worst lane paths at SS
   * - R10
     - 321 north pins at two M5 tracks each need 31 um, and the 24 um gap
       also holds power straps.
     - medium
     - Gap of at least 32 um, pins alternating between M5 and M7 at a
       scripted pitch.
     - ``make check-floorplan`` (gap, pin layers and pitch),
       trial-global-route run record
   * - R11
     - After a core reset the packer takes client data at once. The FIFO is
       no longer empty, so every write of the width or limit is refused and
       configuration is locked out while the framer sends.
     - high
     - ``CTRL.input_enable`` (reset 0) gates the packer, and a flush
       (``CTRL`` bit 8) empties packer, FIFO and staging while stopped.
     - ``core_reset``, ``registers``, ``corners``
   * - R12
     - A lattice read-back arrives while the column path primes after a
       lattice write, and both want the single macro port.
     - medium
     - An access during priming waits without a response until priming
       ends. A read-back then takes the port for one cycle and leaves the
       column registers alone, and a write primes again.
     - ``reload``, ``registers``, ``corners``
   * - R13
     - Both lane enables clear when a fill starts. The fill samples no lane,
       and a group of zero blocks either starts or never fills.
     - high
     - A fill starts only with at least one enable set. With both clear no
       settings are sampled, and the engine idles after the running group
       and keeps its indices.
     - ``enables``, ``corners``
   * - R14
     - The order of client bits in an index and the layout of a count word
       were open. Model and RTL could each choose one, pass their own tests
       and disagree with firmware.
     - medium
     - Client bit 0 first, the earliest stream bit as index bit 0. Mantissa
       in bits 10:0 and exponent in bits 17:11, level ρ at column bits
       [18ρ +: 18], column word j in macro j / 4 at address 4n + (j mod 4).
     - ``workload``, ``corners``
   * - R15
     - A one-cycle ``aresetn`` pulse ends before the core copy has followed
       the reset value of the request toggle, and a request appears that was
       never sent. A one-cycle ``rst_n`` pulse absorbs a request and answers
       it OKAY without acting on it.
     - high
     - Each internal reset is stretched to at least two ``aclk`` periods,
       and during either reset the error flag of the acknowledge is set, so
       a request cut by a reset answers SLVERR.
     - ``core_reset``, ``axi_reset``

Observations adopted
====================

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - ID
     - Case
     - Severity
     - Handling
     - Covered by
   * - M1
     - Three lanes cannot raise throughput through the 4-bit label port.
     - low
     - The first synthesis sets ``LANES``. A pointer to three goes back to
       chip integration before the RTL changes.
     - trial-placement run record
   * - M2
     - Storing whole 2,048-bit columns wastes flops.
     - low
     - Only the 1,890 used bits are stored (3,780 flops for next and
       current).
     - ``workload``
   * - M3
     - The energy limit rule and single-lane use were not stated.
     - low
     - Emax is inclusive, a multiple of 8 from 64 to 896, and either lane
       may run alone.
     - ``registers``, ``enables``, ``corners``
   * - M4
     - An index at or above the block total drives ρ below 0.
     - low
     - ρ is held at 0 or above and a sticky error bit is set.
     - ``corners``
   * - M5
     - At narrow widths one client word completes several indices.
     - low
     - ``client_ready`` stays low until they are all written.
     - ``corners``
   * - M6
     - A port could accept a transfer in the edge its reset is first
       sampled.
     - low
     - Port handshake flops take their reset from the port itself.
     - ``core_reset``, ``axi_reset``
   * - M7
     - A core reset cuts a group on the label port.
     - low
     - The merge and ``label_valid`` are cleared, and the FEC encoder slice
       shares ``rst_n``, as the integration notes state.
     - ``core_reset``
   * - M8
     - ``aclk`` samples only every other core edge and can miss a pulse.
     - low
     - Sticky status bits live in the core domain.
     - ``registers``
   * - M9
     - Scan shift could write the macros.
     - low
     - ``scan_en`` holds ``ce_in`` and ``we_in`` low in the wrappers.
     - ``make check-scan`` (scan shift simulation, macro guard)
   * - M10
     - The broadcast crossing uses about 85% of the tracks there.
     - low
     - Judged at global route with the congestion map.
     - trial-global-route run record (congestion map)
   * - M11
     - The early macro clock costs the flop-to-macro side, and its advance
       falls to about 35 ps at FF.
     - low
     - About 718 ps remain on that side (an estimate), and the remaining hold
       buffers are checked at FF.
     - trial-clock-tree run record, ``make check-clock``
   * - M12
     - The outline must rest on realistic ASAP7 cell areas.
     - low
     - Realistic cell areas give 5,700 to 6,300 um² and a core near
       184 × 154 um, replaced by the first synthesis.
     - trial-placement run record

Two column banks
================

The change of the column store to two banks (specification, RTL freeze) was reviewed with only the
specification and the change at hand, before its first layout. The reviewer worked the fetch
schedule, priming, starts from idle and back to back, a lattice write, flush, lane enables, core
reset and scan shift through it, and found that every lane reads column n in its S0 cycles in
each case. The findings concern the budgets and the text.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The change named too few places of the specification, and several
       paragraphs (units, schedule, band, SRAM window, gating, the 15-gate
       limitation) would have become false.
     - medium
     - All of them rewritten for the banks.
     - this specification
   * - B2
     - The S0 broadcast path gains a cell level (a select gate in place of
       an AND), and the band carries 3,780 bank-to-gate nets in place of
       1,890, where the crossing is the congestion point.
     - medium
     - The select and enable flops are kept as one pair per lane and word
       beside the gates, so the enable path is as before. The S0 path and the
       band's congestion are judged on the next layout.
     - release-1.0 run record (timing at SS, congestion map)
   * - B3
     - The power estimate counts only the banks' outputs, not the second
       bank's D pins on the macro outputs, which see every read.
     - low
     - The ratio is measured on the next layout.
     - ``make check-power`` in release-1.0 (63.3% at half load)
   * - B4
     - The saving range did not follow from its parts, and two rows of the
       breakdown overlap.
     - low
     - Restated as 1.6 to 1.7 mW and 66.0% to 66.4%.
     - this specification, RTL freeze
   * - B5
     - "A select that changes at edge 4n" leaves the bank at a start from
       idle open. A select that toggles like the old copy would read bank 1
       in step 0.
     - low
     - The enable pair is set to the even bank at every group start,
       whatever came before.
     - ``start_gap``, ``corners``, ``workload``

Speed grade 1.125 GHz
=====================

The plan of the speed grade (specification, Speed grade 1.125 GHz) was
reviewed with only the requirements, the plan, the grade's limits and the
released documents at hand. It found five serious faults, and the plan and
the grade's limits were corrected as below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan took S1 and S2 as the limiting stages and moved logic between
       stages. Release 1.1's worst paths end in S0 at ``sel_count``
       (+8.1 ps at SS), which closes only because the state registers are
       clocked about 50 ps early. At 888.89 ps S0 misses by about 44 ps, or
       about 94 ps without the early clock, and the loop as a whole has 209 ps
       less, which no new split recovers.
     - high
     - Logic leaves the loop. The level is held one-hot, as group and offset,
       beside the binary level, so S0 has no decode, and faster carry structures and a later
       index select follow from placed timing. The early state clock stays
       only where S3 can pay for it. A broadcast register per lane is the
       fallback for the far lane.
     - grade-trial run record (release 1.2's RTL placed at 888.89 ps, slack
       by loop stage and lane), then placed timing after each loop change in
       the grade's run records
   * - G2
     - With the grade behind a parameter of ``ess_slice``, sign-off builds
       the top with its default parameters and the testbench overrides none.
       The testbench, coverage, mutants and equivalence would then judge
       release 1.2's logic and not the grade's. Edits in the released files
       could also break the ECO's patch and its name-based scripts.
     - high
     - The grade has its own sign-off configuration and design file, built
       from the ECO's patched sources with its own modules in place of the
       released ones. The released design file, synthesis and ECO scripts
       must give release 1.3's netlists and databases byte for byte.
     - synthesis of both released configurations compared byte for byte with
       release 1.3's run, and lock, design, bench, mutants and coverage of
       ``ess_slice_fast`` in ``make ci``
   * - G3
     - The limits as first drafted scaled the external delays with the
       period (397, 355, 473 and 888 ps). Each external delay is the
       neighbour's own path plus the wire across a slice array that does not
       shrink, and the requirements give them in picoseconds, so the block
       took 23 to 52 ps from its neighbours.
     - high
     - The grade keeps 420, 375, 500 and 940 ps, and the block absorbs the
       shorter period inside.
     - sign-off timing of ``ess_slice_fast`` (port budgets and port skew)
       with ``constraints/ess_slice_fast.func.sdc``
   * - G4
     - The limits held only a die area of at most 29,530 um². A grade with a
       pin one track off, or with another aspect ratio, would pass, while the
       slices join by abutment at exact pin positions.
     - medium
     - A ``[frozen]`` table that starts from release 1.1's final database
       and keeps the ports, pins, pin order and outline. The M9 straps stay
       where the integration notes put them.
     - sign-off's frozen check of ``ess_slice_fast`` against release 1.1's
       final database
   * - G5
     - A drop limit of 2% per rail left the chip's grid nothing. Built to the
       released split (0.87% on VDD, 0.82% on VSS), the chip's grid drops
       about 0.92% and 0.87% at 6% more current. The block, scaled from
       1.13% and 1.18%, drops about 1.20% and 1.25%, which makes 2.12% on
       each rail.
     - medium
     - The block's share at 144 GBd is 1.08% per rail, with a denser grid
       below M9 and the M9 straps unchanged.
     - sign-off's IR check of ``ess_slice_fast`` at 1.08% a rail, with the
       new split in the integration notes

The lesser observations of the same review:

- The external delays count from the mean clock arrival at the port
  registers, and the grade's clock tree must keep those registers at that
  mean.
- The power-ratio script still takes the released period of 0.9412 ns and
  must take the grade's period when it runs on the grade.
- A broadcast register per lane adds 3,780 flops. With the split one-hot
  level's 124 flops the block would have 11,713 scan flops, within 3% of what
  12 chains of 1,000 can hold.
- The locked testbench has cases aimed at the released carry groups, so a
  new carry structure may need its own tests outside the testbench.

Spare cells and metal-only ECO
==============================

The plan for spare cells and the metal-only ECO (specification, Spare cells
and Metal-only ECO: stop on error) was reviewed against the requirements, the
project's control RTL, ECO scripts, checks and release records. It found one
high and three medium faults, and the plan was corrected as below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Every spare is dont_touch in the base, and OpenROAD refuses to
       connect or disconnect a pin of a dont_touch instance. The metal-only
       edit would stop at its first spare pin and write no database.
     - high
     - The edit clears dont_touch on the spares it uses before it
       reconnects them, and keeps it on the others.
     - the ECO's edit on the spare base's final database, and the frozen
       check (``base_layers``) of its result (run record eco-error-stop)
   * - M2
     - The status-lanes bench already has twelve runs, the most that the
       sign-off command takes. A thirteenth run for the new cases fails the
       ECO's bench check, and a separate bench does not count at a release.
     - medium
     - The new cases go into the existing ``registers``, ``corners`` and
       ``core_reset`` runs. The bench keeps twelve runs and its time budget.
     - sign-off bench, coverage and mutants of ``ess_slice-error-stop``
   * - M3
     - A spare plain flop (``DFFHQNx1``) for the field, kept out of scan,
       breaks full scan. ``make check-floorplan`` fails on any plain flop,
       and the run clear and read-back logic that the flop drives lose their
       test. Plain spare flops in every group, about 64, fail the same
       check.
     - medium
     - Spare flops are the flow's scan cell with D, SE, SI and clock tied.
       The one used joins the nearest ``core_clk`` chain in metal (650 to
       651 flops) with the ECO's own chain list. Unused spare flops are
       listed by name in the scan and gated-flop checks, with the reason.
     - ``make check-scan`` and the scan shift simulation on the ECO's
       netlist, ``make check-gating`` (about 96%)
   * - M4
     - Release 1.4's run of three configurations took 4 h 45 min. An
       ECO-type build takes about 18 min and a sign-off 15 to 20 min, so
       five configurations in series take about 5 h 55 min, past the 5 h
       15 min that the release run may take. No sign-off's peak memory was
       recorded, and after release 1.4's run one of three sign-offs run side
       by side was killed for want of memory.
     - medium
     - The ECO-type configurations and their sign-offs run beside the
       grade's build, once the peak memory of one sign-off has been
       measured. The new configurations first get their rows of
       ``runs/signoff.csv`` from ``--record`` runs.
     - the release 1.5 run, with its time and peak memory in its run record
       (release-1.5)

Measuring before the release run changed how M4's fix is carried out. One
sign-off (``ess_slice-status``) took 10 min and 21.0 GB at most over all its
processes, and the spare base's router rounds took 34.7 GB, beside the 25 GB
of a detailed route on a 47 GB machine. ``make signoff`` therefore runs the
grade's route beside release 1.1's views, the status-lanes ECO and the patched
sources only, builds the spare base and the metal-only ECO alone, and then
signs off in two lanes (Makefile, sign-off section).

The release 1.5 run answered the memory half of M4 and not the time half: it
stayed within 41.6 GB of the 47 GB, and it took 5 h 42 min, past the 5 h
15 min. The release lane waited 1 h 10 min for the grade's route, beside which
the spare base's edit (35.8 GB) does not fit (run record release-1.5). M4
stays open on time.

The lesser observations of the same review:

- The first mix was given as 17 cells and 3 um² a group, but its cells came
  to about 16 and 1.7 um². Five of them were on the flow's dont_use list,
  and pin access to such cells beside held wires has not been tried. The mix
  now comes from cells that the flow uses, in LVT or SLVT.
- An error in a lane whose ``ERRORS`` bit is already set must still stop the
  engine, so the stop follows the lane's report and not a change of the bit.
- An error found at the last step of a block is reported after the next
  back-to-back group has started, and that group then runs in full. The
  interface states this.
- The tie nets drive 36 inputs each, within the kit's limits.
- With the spare flops ungated the gated-flop share stays near 96%, above
  the 92% floor.

Revision B
==========

The plan of revision B (specification, Revision B) was reviewed against the
requirements, its limits and the project's scripts. It found three high and
two medium faults, and the plan, the limits and the scripts were corrected as
below. Its IDs B1 to B5 are not those of the section Two column banks.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The grade's frozen check started from release 1.1's final database.
       Release 2.0's ``make signoff`` builds revision B and the grade and no
       longer builds that database, so the check had nothing to start from.
       Building it would add a third detailed route to the run.
     - high
     - Both frozen checks start from release 1.1's floorplan database,
       which ``make floorplan`` builds in a few minutes and which already
       holds the ports, pins, pin order and outline.
     - sign-off's frozen check of ``ess_slice_fast`` and of ``ess_slice_b``
       in the release 2.0 run
   * - B2
     - Spares placed by the flow break the released scan stitching, because
       a spare flop's clock pin is tied and the tracing from the clock stops
       there. The floorplan check also counts every scan flop, and on a
       placement with spares only 7,810 of the 7,874 are on a chain.
     - high
     - The spares step runs after the placement stage has stitched the
       chains. The floorplan, scan and gated-flop checks leave the spare
       map's flops out. Revision B's extra steps (the spares, and the power
       recovery while it was tried) are its own scripts run after a stage's
       script, and the released stage scripts do not change.
     - revision B's placement with spares, ``make revision-b-place-checks``
       (floorplan and scan checks at placement, spare map) and the checks on
       its final database
   * - B3
     - The plan kept the limit of 2% per rail. The chip's grid, built to
       release 1.1's split, leaves the block 1.13% on VDD and 1.18% on VSS
       (run record release-1.1), and release 1.5 already drops 1.176% on VSS
       (run record eco-error-stop).
     - high
     - A locked limit of 1.13% on each rail, and the grade's grid below M9
       with the M9 straps unchanged.
     - sign-off's ``ir`` check of ``ess_slice_b``
   * - B4
     - The check that release 1.5 still builds was a rebuild of
       ``ess_slice`` alone on the default 8 threads. Release 1.5 was built
       on 10 (run record release-1.5), and the rebuild runs none of the ECO
       procedures.
     - medium
     - Either no file that ``make signoff-1.5`` reads differs from release
       1.5's commit, or one ``make signoff-1.5 NUM_THREADS=10`` in a clean
       clone, judged by release 1.5's MD5 sums, the spare map and the record
       check.
     - the file list, the empty diff and the comparison of the Makefile's
       dry runs (``make -n -B``) in the release 2.0 record
   * - B5
     - The aim and the goal rested on figures whose activities differ by
       about 13%. The project's figure leaves the lattice read path at zero
       activity, which sign-off counts at about 2.2 mW (run record
       revision-b-breakdown), so a candidate judged by the project's figure
       could meet the aim and miss the goal.
     - medium
     - Candidates are judged by sign-off's ``power_mw`` on the trial
       database. The aim is 1.6 mW off release 1.5's 50.93 mW (49.3 mW),
       against the goal of 49.5 mW. ``make check-power`` now reads the
       macros through power views that keep the read data's activity (run
       record power-read-path).
     - sign-off's power and goals checks of ``ess_slice_b``, and the
       project's power ratios
