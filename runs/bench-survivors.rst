================
Bench survivors
================

The bench of release 1.1 caught 29 of 30 mutants over all modules and 18 of 20 in control logic
at the default draw of ``signoff run --only mutants``. We drew eight more sets (``--seed 1`` to
``--seed 8``) on the released sources (``signoff/ess_slice.toml``, 10 runs) and on the patched copy
of the ECO status-lanes (``signoff/ess_slice_status.toml``, 12 runs, after
``make eco-status-source``), read every survivor in ``mutants/mutants.csv`` against the RTL, and
answered each one with a test or with the reason that no port can show it. The RTL did not change.

Each draw ran in its own folder, ``build/signoff/surv_rel_before_N`` and ``surv_eco_before_N`` on
commit 3d7fca2, and ``surv_rel_after_N`` and ``surv_eco_after_N`` on commit 4544f8e. N is the
seed, or ``def`` for the default draw. The adder cases of section Adder survivors were drawn again
in ``surv2_rel_N`` (seeds 3, 5 and 8 and the default draw) and ``surv2_eco_N`` (seeds 3, 5 and 8)
with the bench of commit 8180700, the patched copy made from commit fb0c3fd.

Catch rates
===========

Caught over drawn, the proved equivalents and the mutants set aside by rule being redrawn.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18

   * - draw
     - released, all
     - released, control
     - patched, all
     - patched, control
   * - default
     - 29/30, 29/30, 29/30
     - 18/20, 18/20, 18/20
     - 29/30, 29/30, 29/30
     - 19/20, 19/20, 19/20
   * - seed 1
     - 28/30, 29/30
     - 17/20, 19/20
     - 28/30, 29/30
     - 17/20, 19/20
   * - seed 2
     - 27/30, 29/30
     - 19/20, 20/20
     - 28/30, 30/30
     - 19/20, 20/20
   * - seed 3
     - 27/30, 28/30, 29/30
     - 19/20, 20/20, 20/20
     - 27/30, 28/30, 29/30
     - 18/20, 19/20, 19/20
   * - seed 4
     - 27/30, 28/30
     - 19/20, 20/20
     - 27/30, 28/30
     - 19/20, 20/20
   * - seed 5
     - 25/30, 29/30, 30/30
     - 18/20, 19/20, 19/20
     - 25/30, 29/30, 30/30
     - 18/20, 19/20, 19/20
   * - seed 6
     - 24/30, 28/30
     - 19/20, 19/20
     - 25/30, 28/30
     - 19/20, 19/20
   * - seed 7
     - 30/30, 30/30
     - 19/20, 19/20
     - 30/30, 30/30
     - 19/20, 19/20
   * - seed 8
     - 27/30, 28/30, 29/30
     - 18/20, 18/20, 18/20
     - 27/30, 28/30, 29/30
     - 18/20, 18/20, 18/20

Each cell gives the rate before and after. For the default draw and seeds 3, 5 and 8 a third rate
follows, from the draws with the adder cases (``surv2_rel_N`` and ``surv2_eco_N``, and for the
patched default draw ``surv2_eco_check``). Before the change, seeds 5 and 6 missed the bar of 26
over all modules on both sources (``fail all: 83.333 % (at least 85), 25 of 30 caught``).

The patched copy draws the same mutants as the released sources at the default draw and at seeds
1, 2, 4, 5 and 6, and a few others at seeds 3, 7 and 8. Its survivors before the change differ in
four places. At the default draw the proof found the ``staging_level`` mutant equivalent, at seed
2 the packer's ``word_moves`` mutant was set aside by rule, at seed 6 ``status_reset`` caught lane
1's ``carries_diff2`` mutant (a one-lane group of lane 1 on blocks 28 to 31), and at seed 3
``~fetch_issue`` stuck at 1 in ``prime_go`` survived where the released draw had set it aside.

Survivors and what answers them
===============================

Numbers are those of the released draws (the patched copy's seed 8 numbers 8/28 and 8/30 as 27
and 29). "Caught" names the run that failed in the after draw, with its failure.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - draw
     - mutant
     - answer
   * - 1/104
     - ``request_pending`` stuck at 1 in ``act_errors``: the last ``ERRORS`` write keeps clearing
       its bits
     - New stimulus in ``registers``: an ``ERRORS`` clear as the last core request before a run
       that flags both lanes. Caught (``ERRORS reads 00000000, expected 00000003``).
   * - 1/97, 4/107
     - the packer raises ready after a word taken into an empty packer
     - New stimulus in ``registers``: ``INDEX_WIDTH`` written as the first client word arrives,
       one cycle later on each pass, as the interface's table of conflicts allows. Caught (label
       mismatch in ``e896_w1``, the bits left over from the first word lost).
   * - 1/4
     - bit 2 of the width stuck at 1 in bit 101 of the packer's width mask
     - New case ``e896_w99`` in ``registers``. Caught (label mismatch in ``e896_w99``).
   * - 3/27
     - a refused read-back loads the window data
     - ``registers`` writes the window data before refused lattice commands and reads it back.
       Caught (``LATTICE_DATA0 reads 00000006``).
   * - 3/103
     - a read launched while a write waits
     - ``registers`` sends a window write together with a read of the same register and with a
       ``CTRL`` read. Caught (the read returned the old data).
   * - 5/7
     - the scan enable of the AR address gate inverted, so the address register follows the port
     - The master drives other values on address and data once a handshake has taken them. Caught
       (the ``ENERGY_LIMIT`` read beside a write answered SLVERR).
   * - 6/26
     - bit 5 of the width stuck at 0 where a full index is handed on, which slows the packer
     - ``registers`` times 64 words at width 37, at most 174 cycles. Caught (220 cycles).
   * - 2/111, 5/21
     - ``primed`` set by every fetch word, or not cleared by a group start
     - The monitor requires a group that does not follow back to back to start at least four
       cycles later than back to back. Caught in ``start_gap`` (gaps of 2 and 1 cycles).
   * - 5/90
     - ``!core_reset`` stuck at 1 in ``launch_request``: an access in the last aclk cycle of the
       reset stretch is carried out
     - ``core_reset`` pairs a ``RESET_STATUS`` read and a ``CTRL`` read at equal timing after a
       one-cycle pulse. Caught (``CTRL read 1 aclk cycles after a reset pulse answered OKAY``).
   * - 2/22, 5/2, 8/30
     - ``dec_last`` of lane 0, ``last_step``, ``exp_last`` of lane 0 stuck at 0: no remainder
       error
     - New case ``e896_remainder`` in ``reload``, ``ERRORS`` read after each group. Caught.
   * - 6/27
     - bit 4 of lane 1's remainder left out of its error flag
     - ``e896_remainder`` has one index per lane and group with one bit set, over all 112 bits.
       Caught (``ERRORS reads 00000001``).
   * - 2/15, 5/22, 6/20
     - a saturation term of lane 1's ``count1`` lost (exponent bit 4, the comparison, the OR)
     - ``e896_remainder`` puts saturated counts where the other two counts are 0. Caught (label
       mismatch in ``e896_remainder``).
   * - 1/5, 6/8
     - an index buffer macro's write enable stuck at 1
     - Listed in the testbench notes: the extra write hits the slot being read, which the packer
       writes again before the FIFO reaches it.
   * - 1/94
     - an index buffer macro's select stuck at 1
     - Listed: staging takes the read data only in the cycle after a read, and the stale word of a
       lane load is pushed out by the next fill.
   * - def/93
     - ``staging_level`` loaded in every cycle
     - Listed: ``ENERGY_LIMIT`` changes only with no fill open and no group staged. The patched
       copy's default draw proved it equivalent.
   * - 2/25, 6/93
     - the packer's word register moving with a full index or an empty word
     - Listed: both registers load their own values.
   * - 4/4
     - bit 3 of the fill's read count inverted
     - Listed: the count reaches 4 and 8 after the same number of reads.
   * - 7/109 (and 3/109 of the patched copy)
     - ``prime_go`` ignoring ``fetch_issue``
     - Listed: no priming request is pending while a fetch runs.
   * - 8/105
     - ``response_owed`` not cleared when a command completes
     - Listed: read only at a completion, after the command has set it.
   * - 5/94
     - a lattice access started again in its completion cycle
     - Listed: the same access repeats, only the latency of the next command changes.
   * - 3/8, 4/9
     - the clock of the ``transfer_high`` gate or of the odd-bank gate of column word 9 inverted
     - Listed: the load moves half a cycle earlier while its data are stable. Only timing could
       show it.
   * - 8/28, 8/107
     - lane 0's odd-bank enable of word 0 set by the reset
     - Listed: lane 0 clocks until its first group with its outputs masked, power only.
   * - def/1, def/109
     - the listed broadcast enable and ``write_go`` survivors
     - Already listed.
   * - 6/25
     - a propagate term of lane 1's ``carries_diff2`` stuck at 1
     - The ``enables`` run adds the first 600 blocks of ``e896_w112`` on each lane alone, so lane
       1 also takes the even blocks. Caught (label mismatch in ``e896_w112``, blocks 30 and 31).
   * - 3/15
     - ``p[j] & g[j-span]`` stuck at 0 in lane 1's ``carries2`` at bit 51, span 8: the generate of
       bits 36 to 43 is lost across the propagate group of bits 44 to 51
     - New case ``e224_adder`` in ``reload``. Caught (``label mismatch in e224_adder``, step 0 of
       blocks 0 and 1).
   * - 5/15
     - ``p[j] & p[j-span]`` inverted in lane 1's ``carries3`` at bit 23, span 4: the group
       propagate of bits 16 to 23 reads that of bits 20 to 23 and not that of bits 16 to 19
     - New case ``e256_adder`` in ``reload``. Caught (``label mismatch in e256_adder``, step 39
       of blocks 2 and 3).
   * - 8/16
     - ``g[j] | (p[j] & g[j-span])`` inverted in lane 1's ``carries2`` where the group generate of
       bits 40 to 47 enters bit 55 at span 8
     - ``e256_adder``. Caught (``label mismatch in e256_adder``, step 0 of blocks 4 and 5).
   * - 4/15
     - ``response_owed`` toggling while no command completes: a lattice command whose wait for
       priming ends on the wrong cycle is carried out twice before it is acknowledged
     - ``core_reset`` repeats its lattice writes across a reset pulse with the write taken just
       after an earlier pulse, so that it waits for priming. A pulse during the second pass gives
       SLVERR for a word already written. Caught (``lattice write answered SLVERR across a core
       reset pulse (9 cycles in), but the word was written``).
   * - 6/13
     - ``response_owed`` stuck at 1
     - Listed. It differs only if an AXI reset clears it between a lattice command being taken and
       its completion, and a new request waits at the completion. In a trial bench that cut
       writes taken during the priming after a core reset with an AXI reset, the next request
       reached the core 7 cycles after the write completed at best, so the window was not met.
       The trial caught nothing and was not kept.

Adder survivors
===============

The three adder survivors were first left without a test, because we had not found which bit and
span each one hits. ``mutants.csv`` names only the line and the prefix sum. We followed each
mutant's select bit in ``mutants/mutated.v`` of its draw back to the bits of the propagate and
generate vectors that feed it, which gives the terms in the table above. A Python copy of the
prefix network with each change then gave the operands that move a label at step 0.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - draw
     - operands that show it
     - step-0 counts used
   * - 3/15
     - c0 + c1 generates in bits 36 to 43 and propagates through bits 44 to 51. With two 11-bit
       counts the generate must lie in bits 41 to 43.
     - Emax 224 (level 20): c0 has bits 43 to 51 and c1 bit 43, so c0 + c1 = 2^52 and the
       mutant's sum reads 0. Index c0 takes label 1 and index 0 label 0, and both take label 2
       on the mutant.
   * - 5/15
     - a carry into bit 16 of the carry-save sum with bits 20 to 23 propagating. It is lost when
       bits 16 to 19 propagate too, and made up when they neither propagate nor generate.
     - Emax 256 (level 24): c1 has bits 14 to 23 and c2 bit 14, so the carry from bit 15 crosses
       bits 16 to 23 and the mutant's c0 + c1 + c2 reads c0. Index c0 + c1 takes label 2, and
       label 3 on the mutant.
   * - 8/16
     - c0 + c1 propagating over bits 48 to 55. The carry into bit 56 is then inverted, unless
       bits 40 to 55 all propagate with a carry into bit 40.
     - Emax 256: c0 has bits 48 to 58 and c1 lies below bit 24, with no generate in bits 40 to
       47. Index c0 − 1 takes label 0, and label 2 on the mutant.

Only column 0 changes, at levels 24, 23, 21, 20, 19 and 17, and every count stays below the
standard one, so the mapping stays one-to-one. c2 of level 17 holds c0 + c1 + c2 just below 2^53,
so that every edge fits the width of 53 bits. Each case has 16 blocks, the ``prefix_edges``
indices of ``e768_wmax_carry`` (0, the largest index, and each sum minus 1 and the sum itself),
each in two blocks in a row so that lane 1 takes it too.

Run on the mutated netlists of their draws in a local Verilator build, ``reload`` failed on all
three and passed with no mutant on. The signoff draws then caught them in ``reload`` with the
messages in the table above. 5/15 fails first at step 39 of the largest index (2^59 − 1), a step
of the standard lattice, because that block comes before the step-0 edges in the run. The Python
copy shows that the step-0 edges c0 + c1 and c0 + c1 + c2 − 1 change their label as well, but no
run was stopped there to show it on the netlist.

Group lanes near a group edge
=============================

The patched bench checked ``STATUS.group_lanes`` exactly only from 8 cycles after a group's first
label to 32 cycles before its last, and accepted 0 or any neighbour's enables elsewhere. The port
cannot fix the cycle in which the core samples a read, so we stated in the interface (section
Engine control) what a read that spans a group edge may return: the finishing or the starting
group's enables, or 0 if the span reaches a cycle with no group in flight. The bench now checks
that for every read, from the label port: a group is in flight from 4 cycles before its first label
word (5 with one lane) to the cycle before its last, with one cycle allowed on each side, and its
value must match its size.

A hand-modified copy of the patched RTL that reads 0 in the first 12 cycles of a group started from
idle passes ``status_lanes`` and ``status_reset`` with the old patch, and fails both with the new
one (``STATUS reads 00000000 in cycles 40593 to 40601, group_lanes should be 01``). A local build
of the patched bench with no cycle of margin (in flight for certain from 4 cycles before the first
label word to 1 before the last, possibly from 5 before) also passed ``status_lanes``,
``status_reset``, ``workload``, ``axi_reset``, ``enables`` and ``corners``, which agrees with the
spans stated in the interface.

Checks seen to fail
===================

Every new check failed on a hand-applied copy of its mutant in a local Verilator build before the
after draws (the packer rate, for example, ``packer took 64 words at width 37 in 220 cycles, at most
174 allowed``). The one-lane passes of ``enables`` were seen to fail on the mutated netlist of seed
6 with ``+signoff_mutant=25``. The after draws then caught the drawn mutants in the runs and with
the messages in the table above.

The ``corners`` read-backs after resets ending in either aclk phase were written for 4/15 and
reuse the compare that was there. They caught nothing, because a repeated read-back changes
nothing: hand-applied copies of 4/15 and of ``access_go`` ignoring ``prime_pending`` both pass
them. The ``core_reset`` passes above catch 4/15 instead.

Recorded figures
================

The ``workload``, ``half`` and ``idle`` runs keep their stimulus, and their figures did not move:
``amplitudes_per_cycle`` 2.0000, ``full_from_ns`` 38602.689, ``full_to_ns`` 55723.539,
``half_from_ns`` 39014.343, ``half_to_ns`` 41665.131, ``idle_from_ns`` 3763.290, ``idle_to_ns``
6589.290 and ``cycles`` 59,753 of the workload. The longest run is now ``reload`` with 190,593
cycles (113,191 before), so ``bench_max_cycles`` moves, and ``enables`` (47,407 to 124,515),
``registers`` (58,451 to 68,815), ``core_reset`` (46,975 to 51,855) and ``corners`` (45,521 to
45,697) grew. The runs together simulate for 2.6 s on the released sources and 3.1 s on the
patched copy (``rtl_simulation_s`` of the check runs below). ``runs/signoff.csv`` was not edited.

Sign-off of both configurations
===============================

On commit ab0cc93 (the bench of 4544f8e, with the notes changed), after ``make eco-status-source``:

.. code-block:: text

   signoff run signoff/ess_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/surv_rel_check
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        14 of 14 items passed, 29 s
   PASS  coverage     3 of 3 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 139 s
   SIGNOFF PARTIAL ess_slice (not signed off): 5 passed; not run: gatesim, size, ...

   signoff run signoff/ess_slice_status.toml --only lock,design,bench,mutants,coverage --out build/signoff/surv_eco_check
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 145 s
   SIGNOFF PARTIAL ess_slice-status (not signed off): 5 passed; not run: gatesim, size, ...

Coverage is 602 of 602 lines and 195 of 196 branches on the released sources, and 604 of 604 and
197 of 198 on the patched copy. No check failed in either run.

With the adder cases
--------------------

On commit fb0c3fd (the bench of 8180700, with the notes and the ECO bench patch changed), after
``make eco-status-source``:

.. code-block:: text

   signoff run signoff/ess_slice.toml --only lock,design,bench,coverage --out build/signoff/surv2_rel_check
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        14 of 14 items passed, 24 s
   PASS  coverage     3 of 3 items passed, 27 s
   SIGNOFF PARTIAL ess_slice (not signed off): 4 passed; not run: mutants, gatesim, size, ...

   signoff run signoff/ess_slice_status.toml --only lock,design,bench,mutants,coverage --out build/signoff/surv2_eco_check
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 36 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 131 s
   SIGNOFF PARTIAL ess_slice-status (not signed off): 5 passed; not run: gatesim, size, ...

The draws ``surv2_rel_3``, ``surv2_rel_5``, ``surv2_rel_8``, ``surv2_rel_def``, ``surv2_eco_3``,
``surv2_eco_5`` and ``surv2_eco_8`` each ended ``PASS mutants`` and SIGNOFF PARTIAL, and every one
caught its adder mutant in ``reload``. The recorded figures of ``workload``, ``half`` and
``idle`` did not move. The runs simulate for 2.8 s on the released sources and 3.1 s on the patched
copy (``rtl_simulation_s``), and ``bench_max_cycles`` is 192,023, the adder cases adding 1,430
cycles to ``reload``. Coverage is 100 % of lines and 99.49 % of branches on both. No check failed
in any of these runs.

What stays unchecked
====================

- The bit, span and operands of the adder survivors come from reading the mutated netlists and
  from a Python copy of the prefix network, not from a proof. 5/15 was seen to fail only at step
  39 of the largest index, not at the step-0 edges that its case was built for.
- The adder cases cover only the three drawn terms. Other draws will hit other bits and spans of
  the prefix sums, and a carry in the sum of two counts runs over at most 11 bits, so each needs
  counts of its own.
- The reasons given for the listed survivors come from reading the RTL, and for 6/13 also from the
  trial above. Only the ``staging_level`` mutant was proved equivalent, in the patched copy's
  default draw. The proof gave up on the others within its time.
- The width-37 packer bound is the rate of the released RTL, not a figure from the specification.
- The draws cover nine seeds. Other seeds will draw other adder terms and saturation terms.
