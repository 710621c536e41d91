=========================
Speed grade: lane placement
=========================

The grade's first route (record grade-route) failed setup in S0 only. Its placement had each lane's
group and offset one-hot registers in the south-east corner with the rest of the level logic, while the
select gates they drive lie along the column under the banks. Each group bit drives 126 AND terms, and
the terms of one group sit together, where the bank holds that group's words. The placement of the
grade's build at f7a2e29 (new grid, 888.88 ps) shows it by group, for lane 0:

.. list-table:: Lane 0 at placement, x in um
   :header-rows: 1
   :widths: 20 20 30

   * - group
     - register
     - its AND terms, 10th to 90th percentile
   * - 0
     - 167.7
     - 65.2 to 113.4
   * - 9
     - 175.4
     - 98.4 to 141.9
   * - 18
     - 182.7
     - 125.5 to 175.9
   * - 26
     - 181.4
     - 134.5 to 183.4

So the low groups' bits crossed up to 90 um of the core before reaching their terms. We tried three ways
of putting the registers at their loads, each on the floorplan of that build, with the placement stage
on 4 threads. Each placement was judged by ``scripts/probe_groute.tcl`` with ``PROBE_TIMING=1``, which
routes it globally without repair and reads the loop table of ``scripts/report_loop_slack.tcl`` from
the routed estimate (ideal clocks, SS).

- A: after global placement, each of the 62 state one-hot registers moves to the median of the gates it
  drives, through buffers and inverters, and is legalized there.
- C: as A, and every gate that feeds only that register's data input follows it.
- D: as A, but the registers are then held (FIRM) and global placement runs again from the start, so that
  the rest of the logic gathers round them. They are released before repair and legalization.

A second placement in incremental mode (B) did nothing, since OpenROAD's incremental mode only places
unplaced cells (GPL-0156).

.. list-table:: Global-route probe, setup slack at SS in ps, lane 0 / lane 1
   :header-rows: 1
   :widths: 26 16 16 16 16

   * - path
     - before
     - A
     - C
     - D
   * - S0 from the enables
     - −8.6 / +1.8
     - −17.8 / +14.5
     - −22.1 / −3.7
     - +82.3 / +59.3
   * - S0 from the state
     - −4.1 / −21.8
     - +60.9 / +4.5
     - +43.0 / +32.6
     - +94.6 / +86.0
   * - S1 expand
     - −34.1 / −72.1
     - −35.0 / −75.3
     - −34.9 / −72.9
     - −37.8 / −35.1
   * - S2 decide
     - +17.4 / −7.1
     - +16.8 / −6.1
     - +16.9 / −7.4
     - +3.0 / −13.0
   * - S3 state
     - +29.2 / +78.1
     - +38.7 / −39.9
     - −221.0 / −199.2
     - +82.6 / +115.4
   * - track usage
     - 24.88%
     - 25.18%
     - 25.66%
     - 22.72%
   * - worst 5.4 um bin
     - 94%
     - 98%
     - 100%
     - 77%

A took the one-hots to their terms but left the next-level logic of S3 in the corner, so the S3 wire
grew by the same distance. C moved that logic's single-fanout gates, which put the long wire on a weak
gate and made S3 far worse (−99.1 ps at placement). D is taken. Placed again round the held registers,
the select of both lanes, the broadcast enables and the level logic moved east and together (select
terms at x = 113 to 176 um against 87 to 170), lane 1's datapath gathered at x = 56 to 79 um (it had
spread from 59 to 151), and the placed worst slack went from −10.9 to +15.0 ps. The level registers
themselves stayed at the east edge, now beside the select.

.. image:: grade-placement-before-congestion.png
   :width: 45%

.. image:: grade-placement-congestion.png
   :width: 45%

The congestion maps of the probe, before (left) and with D (right), show the peak under the banks
falling from 94% to 77% of the tracks.

The settings name the registers (``fanout_placed_registers``); the released design names none, so its
placement is unchanged. With S0 and S3 at 60 ps or more and S1 and S2 the tightest, the grade's late
clocks move from 25 ps to 35 ps for the expansion registers and 40 ps for the decision registers.

Clock nets
==========

The first route's clock slew miss (53 pins over 60 ps at TT, record grade-route) came from leaf nets
of lane 0's gated trees that reached registers up to 113 um from their buffer, where the lane's level
registers and datapath lie far apart. That is still so with D. The tree stage now splits such nets:
loads further than ``clock_net_span`` (40 um in the grade, none in the released design) from their
buffer are taken in groups within 30 um of the furthest one, each behind a ``BUFx4`` at its centre.

Tree and global route
=====================

``make fast-groute NUM_THREADS=8`` at commit 41e449a took the placement D through the tree and global
route. The tree stage put 24 split buffers in front of far registers and ended at +0.1 ps setup and
+9.9 ps hold after repair, with 1,191 hold buffers. Its loop table (placement estimate, propagated
clocks)::

    lane 0 S0 from the enables       37.0
    lane 0 S0 from the state         81.7
    lane 0 S1 expand                  3.9
    lane 0 S2 decide                  1.9
    lane 0 S3 state                  78.9
    lane 1 S0 from the enables       13.2
    lane 1 S0 from the state          4.8
    lane 1 S1 expand                 10.3
    lane 1 S2 decide                  0.1
    lane 1 S3 state                  48.0

Global route needed no overflow iterations beyond the first pass and used 27.95% of the tracks
(31.78% in record grade-route), with 676,094 um of wire against 763,705 um. After the stage's repairs
it read +30.4 ps setup and +10.0 ps hold, where the first route had read −40.3 ps::

    wns 30.4 ps
    hold wns 10.0 ps
    30.4  g_lane[1].u_lane.sel_count1[11]_reg/QN -> g_lane[1].u_lane.exp_sum3[97]_reg/D
    30.7  g_lane[0].u_lane.exp_index[3]_reg/QN -> g_lane[0].u_lane.dec_index[5]_reg/D
    30.8  u_column_fetch.g_broadcast_enable[1].g_word[4].odd_copy_reg/QN -> g_lane[1].u_lane.sel_count2[15]_reg/D

The tree misses the project's own targets of ``make check-clock``. On the tree's database (placement
estimate) the latest core register arrives at 472.3 ps at SS against 450 ps, and the register skew at
FF is 78.7 ps against 70 ps (119.3 ps at SS against 120 ps). The latest registers are lane 0's decision
registers behind the split buffers, for example ``dec_level[1]``: its split buffer sits with the level
registers at the east edge, 79 um from the leaf buffer, and adds 52.6 ps on top of the decision gate's
40 ps lag. These registers start S3, which keeps 48 ps or more, so the lateness costs no setup, but the
limits stand and the tree for the grade must be planned again (next run).
