=========
ECO stage
=========

The ECO stage (``make eco``) repairs the routed database on its own extracted parasitics. The
first two attempts resized and buffered cells and rerouted the nets they touched, and neither
finished. The third swaps threshold-voltage flavours only, which keeps every wire, and the final
stage takes its database from it by default. A drive repair ahead of the swaps buffers the nets
that are over a slew or capacitance limit. Its first form left the router working over the whole
die (fourth part below). Its second form places the new cells on fill clear of wires and routes
only their nets with every other wire held, the method of the status-lanes ECO, and finished on
the routed database of closure-wires-hold (last section).

First attempt
=============

In the first full pass the stage extracted the routed database, read the SPEF back, repaired it
(104 resized cells, 775 hold buffers), destroyed the wires of the touched nets and ran the
detailed router, which reached 1.6 million markers at 27 GB and was stopped (record
first-full-pass).

Second attempt
==============

Trials on copies of the first pass's routed database (``build/eco_dev``, 6 threads) found two
causes:

- Extraction rewrites the wires it reads and drops the router's patches, so the database that the
  router saw afterwards broke the rules everywhere. The script now copies every routed wire before
  extraction and puts the copies back after writing the SPEF. The SPEF is read once for each
  corner, so hold repair at FF sees FF parasitics.
- The router rips up every regular net that has guides in its first passes, and the guides of the
  full route stay in the database. The script makes every net that keeps its wire special for the
  router, with its shapes copied into special wires, and gives the nets their own wires back
  afterwards. Nets with a wire below M4 over a changed cell are rerouted along their old guides.

With the held nets special but without their shapes, the router reported no marker after about
8 minutes, but a check of the whole layout afterwards found 2,731 markers, 2,103 of them shorts:
the router had not seen the held wires. With their shapes as special wires it left 2,598 and,
with more nets freed, 17,162 markers.

On the release database
=======================

The script of the second attempt ran on a copy of release-1.0's routed database. Its repair view
started at the sign-off figures (−93.8 ps at SS, −0.3 ps at FF) and ended at 0.0 ps and +2.2 ps,
with 119 cells resized (59 up, 60 to a faster threshold voltage) and 10 hold buffers. It held
48,993 nets and rerouted 356 nets of changed cells and 1,361 nets over them, and the detailed
router stopped at once::

    [ERROR DRT-0218] Guide is not connected to design for net _33201_

The rerouted nets kept guides of the full route that no longer reach pins of cells that moved in
legalization. New guides for them from the incremental global route, or a reroute of every wire
with the guides kept (the sign-off tool's notes give 20 minutes at this size), are the next
steps. The figures above are the repair's own view and were not confirmed by sign-off.

A further trial on the first pass's database, which rerouted 739 nets of changed cells and 776
nets over them and held 54,151, was still going when this record was written. After 35 router
iterations its marker count was between 13 and 23 and no longer falling.

Third attempt: flavour swaps
============================

Every flavour of an ASAP7 cell has the same layout and pins, so a swap between LVT, SLVT and
RVT keeps the routing and its extraction valid, and needs only a new GDS. The stage extracts the
routed database (with the wire copies of the second attempt), reads the SPEF for each corner and
then:

- moves every LVT cell on each failing setup path at SS to SLVT, in passes, unless the cell lies
  on a path with less than 5 ps of hold slack at FF;
- moves the driver of each pin over the slew limit to SLVT;
- moves cells on failing hold paths at FF one flavour slower (SLVT to LVT, LVT buffers and delay
  cells to RVT), and undoes a swap that leaves the cell less than 10 ps of setup slack;
- places the fill again and saves ``eco.odb``.

Trials on a copy of release-1.0's routed database (``build/eco_vt``, 4 threads, about 10
minutes) found two faults of the first draft:

- The cells of a path included the clock buffers of its launching tree, so the root and the
  lanes' state trees went to SLVT. That moved the whole tree and made 20 hold misses at FF
  between the core and AXI clocks. Cells that drive a clock net are now left alone.
- A swap made with the database's ``swapMaster`` dropped the parasitics of the cell's nets from
  timing, so the session read −827.1 ps where a fresh session on the saved database read
  −67.5 ps. The swap now goes through ``replace_cell``, and the session and a fresh reading
  agree.

.. list-table::
   :header-rows: 1

   * - release-1.0 routed database
     - before
     - after the stage
   * - setup WNS at SS
     - −93.8 ps, 99 endpoints
     - −67.5 ps, 9 endpoints
   * - setup TNS
     - −3,695 ps
     - −137.6 ps
   * - slew over 320 ps
     - 3 pins
     - none
   * - hold WNS at FF
     - −0.3 ps, 1 endpoint
     - −0.3 ps, 1 endpoint
   * - cells swapped
     -
     - 437 to SLVT

The 9 setup endpoints left are decode paths with every cell already SLVT. The hold miss is a
flop's output wired straight to the next scan input, so its only cell is the launching flop, and
RVT flops have no view in the flow's sessions. The stage is therefore a finishing step after a
route that nearly meets timing, not a cure for a large miss.

In the runs closure-skew-margin and closure-wires-hold the stage took setup from −38.1 ps
(24 endpoints) to +7.1 ps with 117 swaps, and from −44.5 ps (35 endpoints) to +4.1 ps with 178,
in one pass each. Their hold misses were flops wired straight to the next scan input, which the
swaps could not reach. The stage now also moves the clock buffer of such a path's launching flop
one flavour slower, and keeps the swap only if the hold misses shrink and setup stays met. On the
routed database of closure-wires-hold, two leaf buffers went from LVT to RVT and hold went from
−0.8 ps on 2 endpoints to +2.0 ps at SS and FF, with setup unchanged at +4.1 ps.

The swaps cannot add a cell or a wire: a net with too much load for its driver, such as the 12
slew pins of closure-wires-hold, needs a new cell and a reroute. The flow now keeps such nets
from arising (a fanout limit of 24 in repair, record closure-fanout), and the fourth part below
handles any that still do.

Constraints after the extraction
================================

In closure-fanout the stage read the constraints before its SPEF, so the port budgets, which
count from the register whose clock arrives nearest the mean, took that register from unextracted
wires. Sign-off, which reads the constraints with the SPEF in, took another, and found
``scan_in[4]`` 0.86 ps short of hold at FF where the stage had read +5.9 ps. The stage now reads
the constraints after the SPEF, and again after a second extraction with the port delays taken
off first. On the same routed database it then read the miss (−0.2 ps in its view), moved two
cells of the path one flavour slower, and sign-off passed.

Fourth part: new cells for drive
================================

After the first extraction the stage lists the nets with a pin over its slew or capacitance
limit and has the resizer repair each one (``rsz::repair_net_cmd``, with the flow's fanout limit
and a 5% margin), which may buffer it or size its driver. Every other cell is locked, so
legalization moves only the new and resized cells. The nets on their pins lose their wires, the
incremental global route gives them guides, and the detailed router runs with the same settings
as the route stage. The stage counts the untouched nets whose wires the router changed (by the
length and number of entries of each wire), fails if the router leaves a marker, then places the
fill, saves ``eco_drive.odb``, extracts again and reads the constraints again before the swaps.

On closure-fanout no net was over a limit and the part did nothing.

A trial on a copy of closure-wires-hold's routed database (``build/ecodev``, 4 threads) found one
net, ``net7220``. The resizer put 2 buffers into it; legalization moved the 2 cells by at most
0.6 um, and 3 nets lost their wires. All of that took under 2 minutes. The detailed router then
worked over the whole die, not only round the 3 nets: its first pass took 35 minutes (2 h 7 min
of processor time, against 3 h 7 min for the first pass of the full route) and 23 GB, and ended
with 600 markers. The guides of the full route stay in the database, and the second attempt found
that the router rips up every regular net with guides in its first passes, which fits this cost.
The second pass, 25 minutes in and 70% through, stood at 557 markers when the trial was stopped to
free memory for the confirming run of closure-fanout. The part works up to the router, but on a
design of this size each router pass costs about half an hour on 4 threads, so it is a fallback
for a few nets, not a way to close many misses. The trial did not reach the count of changed
untouched nets or the second extraction, so neither has been seen on a real case yet.

Drive repair with the other wires held
======================================

The stage's drive repair now uses the method that routed the status-lanes ECO (record
eco-status-lanes), through procedures that both share (``flow/lib/eco_route.tcl``). The repair runs
in a session of its own (``flow/ess_slice/eco_drive.tcl``) before the swaps:

- It extracts the routed database and lists the signal nets with a pin over its slew or
  capacitance limit. With none, it writes nothing and the swaps start from the routed database as
  before.
- A net with more loads than the fanout limit keeps its loads of least setup slack at SS on its
  driver, up to one under the limit, and the rest move behind one new BUFx4. A net within the limit
  is left to the resizer (``rsz::repair_net_cmd``, hold buffers barred).
- Each new or resized cell goes on the fill span nearest its target that has no wire on M1 over the
  cell or on M2 over its pins, so no other cell moves. The nets of the change lose their wires
  first and get guides from the incremental global route.
- The detailed router routes only those nets, with every other net held as special wires with its
  shapes. The router's checker then runs over the region of the change in a session of its own, on
  the start and on each round. A marker that was not there at the start sends the nets back to the
  router, with its box added to the held net, for up to four rounds (``make eco-drive-rounds``,
  the same rule as the status-lanes ECO's).
- The swap session starts from the last round, and fails if any cell outside the change moved or
  any held wire changed.

The first draft kept the resizer for every net. On closure-wires-hold it chained two BUFx2 into
``net7220`` (44 loads) and put the critical load behind both. Routing and checks finished, but setup
fell from −44.5 to −123.3 ps before the swaps, and the swaps ended at −18.3 ps on that path, every
cell of which was already SLVT. The split by slack above replaced it.

Case: closure-wires-hold
------------------------

The routed database of closure-wires-hold (``build/ess_slice/route.odb`` of that run, whose stage
checksums match every stage input of commit d84f773) was copied to a folder of its own, and the
stage's three steps ran on it at 8 threads: ``eco_drive.tcl``, ``make eco-drive-rounds`` and
``eco.tcl``. Then ``finish.tcl`` (from the ECO stage), the GDS, and ``signoff run -D build=FOLDER
--only placement,routing,drc,lvs,equiv,slack,electrical`` ran on the result.

To confirm that the copied database is what d84f773 builds, ``make route NUM_THREADS=10`` ran
again at that commit in a clean clone with an empty build folder. Its synthesis netlist and its
floorplan, placement, clock-tree and global-route DEFs are identical to those of the copied run.
The detailed route, which took 1 h 42 min in closure-wires-hold, was stopped after 9 minutes to
leave the session time for the release, so the routed database itself was not rebuilt.

::

    eco: 1 nets over a slew or capacitance limit
    eco: net7220 keeps 23 loads, 20 move behind eco_drive_buffer1 (worst moved slack 224.8 ps)
    eco: eco_drive_buffer1 BUFx4_ASAP7_75t_L at 127.44 27.27, 2 fill cells removed, 8.628 um from its target, clear 1
    eco: 2 nets to route, check region 118.23 15.63 157.602 48.09 um
    eco: round 1 routes 2 nets, holds 51700 (132 without their non-default rule), 0 marker boxes
    eco: round 1 left Corner Spacing on M2 between net7216 net7220 at 132.6830 24.3540 um
    ...
    eco: round 2 routes 2 nets, holds 51700 (132 without their non-default rule), 6 marker boxes
    eco: 161 checker markers in eco_drive_2.odb
    eco: round 2 left no new checker marker
    eco: drive repair added 1 cells, resized 0, removed 2 fill cells
    eco: 0 held nets with changed wires, 0 other cells moved or resized
    eco: 0 nets over a slew or capacitance limit after the drive repair

The first round left 0 router markers and 6 new corner-spacing markers in the checker, which the
second round cleared. The checker finds 161 markers in the region on the start database as well,
and the same 161 after the second round. The router rounds took about 1 minute each and 12 GB at
most; the whole stage took 7 min 36 s.

.. list-table::
   :header-rows: 1

   * - closure-wires-hold routed database
     - before the stage
     - after the drive repair
     - after the stage
   * - pins over the 320 ps slew limit at SS
     - 12 on ``net7220``, worst 349.3 ps
     - none
     - none
   * - setup WNS at SS (stage's view)
     - −44.5 ps, 35 endpoints
     - −44.8 ps, 36 endpoints
     - +4.3 ps (180 cells to SLVT)
   * - hold WNS (stage's view)
     - −0.8 ps
     - −0.8 ps
     - +2.0 ps (2 launch clock buffers one flavour slower)
   * - router markers
     - 0
     - 0 in each round
     - 0
   * - cells moved outside the change, held wires changed
     -
     - 0, 0
     - 0, 0

On the final database of that case the sign-off command gave::

    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    figures: ... setup_slack_ns=0.004254 hold_slack_ns=0.002006
    SIGNOFF PARTIAL ess_slice (not signed off): 7 passed

The count of moved cells and changed held wires was seen to fail once: with one held wire's length
raised by one entry in the start state file of the same case, the swap session stopped with::

    eco: 1 held nets with changed wires, 0 other cells moved or resized
    Error: eco.tcl, 25 eco: cells or wires outside the drive repair differ from the start

Not checked or weak:

- Only one net was over a limit in this case, so the split of one net behind one buffer is all
  that ran. A net with more than twice the fanout limit would leave the new buffer's net over it;
  the stage then reports the net and sign-off judges it.
- The deck check ran on 61 of the die's 304 windows, as the command draws them, and its note does
  not say whether one of them covers the region of the change. The routing check covered the whole
  die.
- The rest of the sign-off run (power, drop, clocks, gate-level simulation and the others) was not
  run on this case, which is a trial and not a release.
- The swaps' setup result (+4.3 ps) is close to closure-wires-hold's own ECO without the drive
  repair (+4.1 ps), so the repair cost no setup here, but one case shows no trend.

