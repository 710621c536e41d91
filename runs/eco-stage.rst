=========
ECO stage
=========

The ECO stage (``make eco``) repairs the routed database on its own extracted parasitics. The
first two attempts resized and buffered cells and rerouted the nets they touched, and neither
finished. The third swaps threshold-voltage flavours only, which keeps every wire, and the final
stage takes its database from it by default. A fourth part, ahead of the swaps, buffers the nets
that are over a slew or capacitance limit and routes them again.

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

