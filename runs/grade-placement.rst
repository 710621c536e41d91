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
