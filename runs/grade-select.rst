=============================
Speed grade: the S0 select
=============================

The first loop change of the grade (record grade-trial) kept the level one-hot over all 105 levels,
so that S0 selected each count with one AND-OR. It left S0 over 170 ps at placement, but global
routing of its tree stage did not converge. ``make fast-groute NUM_THREADS=6`` on commit b90042a was
still in the router's extra iterations after 35 minutes (22 of 100), where release 1.1 needs none.
We stopped it and read the placement at global route with ``scripts/probe_groute.tcl`` (ten
congestion iterations, overflow allowed)::

    M2              576379        208223           36.13%             1 /  0 /  6
    M4              594692        183739           30.90%             2 /  0 / 29
    M6              480154        115256           24.00%             1 /  0 /  6
    Total          3563717       1086220           30.48%             4 /  0 / 41
    [INFO GRT-0018] Total wirelength: 743246 um

The overflow lay in the south-east quarter, over the column bank (``u_column_fetch``) and the
anonymous select logic of both lanes around it.

.. image:: grade-select-flat-congestion.png
   :width: 45%

.. image:: grade-select-split-congestion.png
   :width: 45%

Cause and change
================

Each count of the flat select takes 105 AND terms of 18 bits, three counts a lane, so each column
bit feeds six gates over the two lanes and the select has about 11,300 AND terms. The released
select splits the level as 4·group + offset and takes a window of seven levels by group, then the
counts by offset, with about 7,200 terms. Its S0 path was long only because the group and offset
were decoded from the binary level inside S0.

The grade's lane now keeps the group and the offset one-hot in the state (27 and 4 bits), decoded
in S2 and stepped in S3, and S0 keeps the released two-level select fed from those registers
(commit 4e71197). Both placements below come from ``make fast-place`` with the same settings, and
the loop slack from ``scripts/report_loop_slack.tcl`` at placement (SS, ideal clocks).

.. list-table:: Placement and global route of the two forms
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - flat one-hot
     - group and offset one-hot
   * - synthesized cells, area
     - 50,463, 13,289 um²
     - 46,548, 12,799 um²
   * - flops
     - 8,229
     - 7,933
   * - starting utilization
     - 50.01%
     - 48.19%
   * - S0, lane 0 / 1
     - +171.7 / +200.4 ps
     - +72.3 / +97.2 ps
   * - S1, lane 0 / 1
     - +6.2 / −19.6 ps
     - +11.7 / +2.2 ps
   * - S2, lane 0 / 1
     - +54.2 / +56.5 ps
     - +64.5 / +33.0 ps
   * - S3, lane 0 / 1
     - +171.9 / +72.4 ps
     - +90.5 / +143.6 ps
   * - whole block, WNS / TNS
     - −19.6 / −40.5 ps
     - +2.2 / 0.0 ps
   * - probe at global route: overflow, usage
     - 41 edges, 30.5%
     - 0, 24.9%
   * - global-route wire length
     - 743,246 um
     - 605,858 um

The split form gives up about 100 ps of S0 slack that the loop cannot use, and S1 of lane 1 gains
22 ps. We did not trace why S1 gained; the placement has 18% less wire at global route. The grade's lock, design, bench,
coverage and mutants pass on it (``signoff run signoff/ess_slice_fast.toml --only
lock,design,bench,mutants,coverage``). One mutant survives in the new logic, in the decode of the
loaded group. The loaded level is the configured energy steps less 8, so the bench's cases load only
a few levels, none of them in the two groups that the mutation touches. tb/README.rst lists the
survivor with the own test that covers it.

Not done here: the probe routes a placement before the tree and before repair, so it shows
congestion, not the final overflow. Routing, extraction and sign-off of the split form follow in
the grade's later records.
