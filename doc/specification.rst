=========================
ess_slice specification
=========================

Design
======

``ess_slice`` is the transmit distribution matcher of the coherent DSP. It
takes client bits from the framer slice, cuts them into block indices of up to
112 bits and turns each index into 64 amplitude labels by enumerative sphere
shaping, so that the energy of every block stays within a configured limit.
The labels go to the FEC encoder slice. The slice also carries the
neighbour's 320-bit receive soft-decision bus through one register stage.

The block is hardened flat in ASAP7 at 1.0625 GHz with six SRAM macros. We
build it with two lanes (parameter ``LANES``, default 2). Each lane produces
one label per cycle, so the slice delivers two amplitudes per cycle
(2.125 G amplitudes/s), which is eight blocks every 256 cycles. At 112-bit
indices this consumes 3.5 client bits per cycle on average. The 256 slices of
the DSP together give 544 G amplitudes/s, which is 136 GBd on four real
dimensions.
Release 2.0 holds two implementations of the block. Revision B is a new
layout at 1.0625 GHz for 136 GBd with the error-stop database's function
(see Revision B), and the speed grade at 1.125 GHz serves 144 GBd with release 1.2's function
(see Speed grade 1.125 GHz). Both have the same ports and layout edges as
release 1.1.

The label port carries exactly two labels a cycle. A third lane would add area
without throughput, and one lane halves the throughput. The first synthesis
sets ``LANES`` nearest the planned 52,000 placed cells. If it points at three,
the label port width goes back to chip integration before the RTL changes.

The ports and registers are specified in *ess_slice interface*.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Job
   * - ``ess_slice``
     - top level, instantiates the units and macros, parameter ``LANES``
   * - ``ess_control``
     - AXI4-Lite slave on ``aclk``, registers, lattice window, reset
       stretching, status
   * - ``ess_packer``
     - cuts the 32-bit client stream into indices of the configured width
   * - ``ess_index_buffer``
     - index FIFO in the two 256x64 macros, staging register and fill
   * - ``ess_column_fetch``
     - group and step sequencer, priming, lattice reads, two column banks,
       per-lane broadcast selects
   * - ``ess_lane``
     - one lane, four interleaved blocks, four-stage loop
   * - ``ess_output_merge``
     - packs lane labels into 4-bit words
   * - ``ess_passthrough``
     - the soft-decision register stage
   * - ``ess_sram_256x128``, ``ess_sram_256x64``
     - wrappers of ``fakeram_256x128`` and ``fakeram_256x64``
   * - ``ess_clock_gate``
     - wrapper of ``ICGx1_ASAP7_75t_L`` with its test enable

Trellis and lattice
===================

Amplitudes and levels
---------------------

A label L (0 to 3) selects the amplitude 2L+1 on 8-PAM. Its energy above the
minimum is 8·d(L), with d = 0, 1, 3 and 6. We track the remaining energy
budget as a level ρ. The energy limit Emax is inclusive and must be a multiple
of 8 from 64 to 896. A block starts at ρ0 = (Emax − 64) / 8, which lies
between 0 and 104, and each step subtracts d of the chosen label.

Count format
------------

A path count is an 18-bit word with the mantissa m in bits 10:0 and the
exponent e in bits 17:11. Its value is m·2^e. The hardware accepts any m and
e, normalised or not.

Firmware builds the lattice from the last column backwards:

- T(63, ρ) = 1 for ρ ≥ 0.
- T(n, ρ) = round_down(T(n+1, ρ) + T(n+1, ρ−1) + T(n+1, ρ−3) + T(n+1, ρ−6))
  for n < 63.
- T(n, ρ) = 0 for every ρ < 0.

round_down(v) keeps v when v < 2^11. Otherwise e = bitlength(v) − 11 and the
stored value is (v >> e) << e, with m = v >> e. Rounding down keeps the mapping
from indices to label sequences one-to-one. T(n, ρ) counts the ways to finish
positions n+1 to 63 from level ρ, which gives 105 levels per column.

Column layout
-------------

Column n (0 to 63) holds T(n, ρ) for ρ = 0 to 104 in 1,890 bits, with level ρ
at column bits [18ρ +: 18]. The column is padded to 2,048 bits, which are 16
words of 128 bits. Column word j (column bits [128j +: 128]) is stored in
lattice macro j / 4 at address 4n + (j mod 4). Each macro therefore holds one
quarter of every column in four consecutive words. Word 15 and bits 1,890 to
1,919 of word 14 are unused. The macro stores them if firmware writes them,
and the engine ignores them.

Block total and valid indices
-----------------------------

The number of blocks at level ρ0 is the exact sum

   N(ρ0) = T(0, ρ0) + T(0, ρ0−1) + T(0, ρ0−3) + T(0, ρ0−6),

which is not rounded. An index i is valid when i < N(ρ0). Firmware chooses an
index width k with 2^k ≤ N(ρ0). N(104) is about 2^117, so every width from 1
to 112 is usable at Emax = 896.

The walk
--------

A block is a state (i, ρ) that starts at (index, ρ0). Step n (0 to 63) reads
three counts from column n:

- c0 = T(n, ρ), c1 = T(n, ρ−1) and c2 = T(n, ρ−3), where a level below 0
  reads as zero.
- The prefix sums are P0 = 0, P1 = c0, P2 = c0 + c1 and P3 = c0 + c1 + c2,
  formed exactly.
- The label L is the number of P1, P2, P3 that are at or below i.
- The new index is i − P_L.
- The new level is ρ − d(L). If d(L) > ρ, the level becomes 0 and the block
  is flagged in error.

After step 63 a non-zero index also flags the error. Labels are still
produced after an error by the same rules. A valid index never flags. The error
is reported as a sticky bit per lane. A lane reports a block at every step in
which d(L) > ρ, and at step 63 also when the new index is non-zero, at most
once a step.

An index at or above N(ρ0) is a firmware error, but the flag is certain only
for indices at or above the exact number of sequences within the limit. The
rounded lattice leaves some sequences without an index, and an index between
N(ρ0) and that exact number can reach one of them with a zero remainder and no
flag. Below ρ0 = 6 (Emax 104) the first label of every index at or above
N(ρ0) is 3 and exceeds the level, so there every such index is flagged. We
accept the gap, because the energy limit still holds for every block and a
full check would need a fourth count and a 112-bit compare in the lane loop.

The hardware treats any count or prefix sum at or above 2^112 as saturated,
that is, greater than every index. Because i < 2^112, this gives exactly the
unbounded comparison, so the reference model uses plain integers. The RTL and
the model agree bit for bit on every label and every error flag.

Client bit order and index packing
==================================

Client word w carries stream bits 32w to 32w+31, with bit j of the word as
stream bit 32w + j. With index width k, index x takes stream bits [xk, xk+k),
and the earliest stream bit becomes index bit 0. Bits carry across words. An
index is zero-extended to 112 bits.

At k = 112, index 0 is words 0 to 2 followed by bits 15:0 of word 3 as index
bits 111:96, and index 1 starts at bit 16 of word 3. At k = 8 one word gives
four indices, with index 0 in bits 7:0.

The packer writes every completed index into the index FIFO in stream order.
At narrow widths one client word completes several indices, and
``client_ready`` stays low until all of them are written.

Groups and steps
================

All blocks in flight move in lockstep. A group is 4 × (number of enabled
lanes) blocks, and either lane can run alone. With two lanes block b runs in
lane b mod 2, slot b / 2. With lane l alone block b runs in lane l, slot b.

Filling the staging register:

- A fill starts in the first cycle in which the staging register is free, run
  is set and at least one lane enable is set. The staging register is free when
  the engine is idle or when the running group has taken its blocks into the
  lanes.
- The fill samples the lane enables and Emax in that cycle. It then reads
  exactly 4 × (enabled lanes) FIFO entries, one a cycle as they are available,
  into staging in block order.
- While both enables are clear no fill starts and no settings are sampled.
  A fill in progress when run is cleared completes.

A group starts when run is set, staging is full, the column path is primed,
and either no group is running or the running group is in its last cycle
(step 63, cycle 3). Groups therefore follow back to back, and the label stream
has no bubble at full load.

A group has cycles t = 0 to 255 and step n = t / 4. Slot s of every lane is in
S0 in cycle 4n+s of its step, in S1 one cycle later, in S2 two and in S3 three
cycles later. The new block for slot s is loaded by S3 in cycle s−1, which is
cycles −1 to 2 relative to the group start. In back-to-back operation this is
the same S3 cycle that gives the last label of the old block in that slot.

The sampled enables and ρ0 travel with the group. The lane clock gates and
the output merge always use the settings of the group whose labels they carry.
A lane that is switched off drains its last step before its gates close. A
write of the enables therefore reaches the first group whose fill starts after
the write.

Lane loop
=========

Each block passes four register stages per step. They are named by the
register they load (``R_sel``, ``R_exp``, ``R_dec``, ``R_state``).

- S0 select. Three 105:1 selections of 18 bits from the lane's broadcast
  column, at ρ, ρ−1 and ρ−3, with zero below level 0.
- S1 expand. The mantissas are shifted to their exponents and the prefix sums
  P1 to P3 are formed, each with a saturation flag.
- S2 decide. The differences i − P1, i − P2 and i − P3 are formed in parallel.
  Their borrows are the comparisons, which give the label and pick the new
  index through a 4:1 select.
- S3 state. Index, level and label are registered. The label goes to the
  merge, and the state returns to S0 for the next step. At step 0 the staging
  register supplies a new block instead.

The loop has four stages because a lane interleaves four blocks. Every stage
holds a different slot in every cycle, and a block enters S0 again exactly
four cycles after its previous visit. A fifth stage would need a fifth slot and break the
interleave, and fewer stages would not fit the logic in the period. The
3.76 ns of the loop cannot be moved between stages, so each stage must close
on its own (see Timing budgets). Long paths are fixed inside the four stages.

S2 computes the three differences in parallel on purpose. A compare followed
by a separate subtract puts two 113-bit carry chains in series, which is
about 22 logic levels and misses the period. The parallel form is about 14
levels.

Only S0 reads the column. The later stages carry the selected counts, so a
column change at the step boundary cannot reach a block in flight. The label
of slot s at step n leaves S3 in cycle 4n+s+3.

Column fetch
============

Schedule
--------

We store columns in two banks of 1,890 flops. Bank 0 (``even_column``) holds
the even columns and bank 1 (``odd_column``) the odd ones. Macro m supplies
quarter m of both banks, one 128-bit word a cycle. All four macros read the
same address 4n+q in a cycle, which loads beat q of every quarter, and bit 2
of the address (the parity of n) picks the bank. Each quarter of both banks
is placed beside its macro, and only the 1,890 used bits are stored (3,780
flops for the two banks).

A word addressed in cycle k is captured in its bank at edge k+2. Edge 4n is
the start of step n. In group cycles:

- Word q of column n is addressed in cycle 4n − 6 + q.
- It lands in bank n mod 2 at edge 4n − 4 + q.
- The lanes read bank n mod 2 from edge 4n, so they see column n during
  cycles 4n to 4n+3.
- Word 0 of column n+2 overwrites the bank at edge 4n+4. The last S0 of step
  n samples the bank at that same edge, so it still gets column n.

The lanes therefore see every column in the same cycles as with the former
next and current registers, and no column is copied. Each bank is clocked in
every other step only.

Column 63 is read in cycles 246 to 249. Column 0 of the following group is
read in cycles 250 to 253 (steps 62 and 63), and column 1 in cycles 254, 255
and cycles 0 and 1 of the new group. The macro port is then busy in every
cycle of a run of back-to-back groups, and no gap is needed between them.

Priming
-------

When no group follows, the fetch completes the reads of column 1 and stops
primed, with column 0 in bank 0 and column 1 in bank 1. A start from idle
reads bank 0 from edge 0, and the fetch resumes in group cycle 2 with column
2, word 0. A group that follows back to back finds the banks in the same
state. Column 0 of the new group lands in bank 0 at edges 252 to 255, after
bank 0 has served step 62, and column 1 lands in bank 1 at edges 0 to 3 of
the new group, after bank 1 has served step 63. A group has 64 columns, so
column n is in bank n mod 2 in every group.

The first two columns of a group from idle go as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Group cycle
     - Lanes read
     - Banks written
   * - −1
     - nothing (start decision)
     - none
   * - 0 to 3
     - bank 0, column 0
     - none
   * - 4 to 7
     - bank 1, column 1
     - bank 0, column 2, words 0 to 3 at edges 4 to 7
   * - 8 to 11
     - bank 0, column 2
     - bank 1, column 3, at edges 8 to 11

In back-to-back operation cycles 252 to 255 read bank 1 (column 63) while
bank 0 takes column 0 of the new group, and cycles 0 to 3 of the new group
read bank 0 while bank 1 takes column 1.

Priming reads columns 0 and 1 from the macros in the same order and stops.
It runs after every core reset and after every lattice write. A group cannot
start until priming has ended. A lattice access that arrives during priming
waits until priming ends. A read-back then takes the macro port for one cycle
and does not touch the column banks. A lattice write starts a new priming,
which writes column 0 into bank 0 and column 1 into bank 1 again.

Broadcast
---------

Each lane reads the banks through its own row of select gates, one AO22 per
lane and bit, which ANDs bank 0 with the lane's even enable and bank 1 with its odd
enable. The enables are flops, one pair per lane and bank word (30 a lane),
because a single flop would drive 1,890 gates.

- At group start the pair of every enabled lane is set to bank 0.
- At every later step boundary (edge 4n) the two flops of a pair swap, so the
  lane follows the parity of the step.
- At the end of the group both clear, unless a group follows, which sets
  bank 0 again.

A disabled lane holds both enables clear, so its wires stay still. The select
gates are the broadcast repeaters and sit at the source. They are on the
broadcast path but not on the loop, because the loop enters the selection
through ρ.

Index FIFO and staging
======================

The two 256x64 macros form one FIFO of 256 entries at one address.
Index bits 63:0 are in ``u_index_lo`` and bits 111:64 in ``u_index_hi``, whose
bits 63:48 are written as zero. The packer and the fill share the single
macro port. A read wins a collision, and the packer then holds its entry one
cycle and keeps ``client_ready`` low while it holds one.

The staging register holds 4 × ``LANES`` × 112 = 896 flops, which is one
group at full width. At 18.7 bits a cycle in (the packer's rate at width
112) and 3.5 bits a cycle out, the FIFO absorbs a framer burst of about
256 × 112 / 15.2 ≈ 1,900 cycles.

A flush (``CTRL`` bit 8) empties the packer, the FIFO and staging, and aborts
a fill. It is accepted only while the engine is stopped.

Output order
============

At each step the labels of a group leave in ascending block order, two to a
word, with the lower block in bits 1:0.

- With two lanes a word leaves every cycle of the group's label window. Word
  4n+s carries blocks 2s and 2s+1 at step n, so the words of a step are blocks
  (0,1), (2,3), (4,5) and (6,7).
- With one lane a word leaves every other cycle. The words of a step are
  blocks (0,1) and (2,3).

The label port has no ready signal, so a group never stalls once it has
started. ``label_data`` holds its last value while ``label_valid`` is low, so
the port does not toggle while idle.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 28 18 16 38

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_lattice_0`` to ``u_lattice_3``
     - ``fakeram_256x128``
     - 16.72 × 84.0
     - count lattice, 64 columns × 4 words each
   * - ``u_index_lo``, ``u_index_hi``
     - ``fakeram_256x64``
     - 16.72 × 42.0
     - index FIFO, 256 entries of 128 bits

The macros are single-port, with pins on their west edge on M4. Their
Liberty views are typical only (clock to output 218 ps, setup and hold
50 ps). We derate these by 10%, and every figure below that rests on them is
marked as an estimate. Inside each wrapper the macro instance is ``u_macro``.

The platform's simulation model ORs each write into the old word and starts
from X. Every FIFO entry is rewritten after 256 indices and a lattice can be
reloaded, so we use our own write-replace models of both macros in every
simulation (``tb/macros``, with the macros' module names). A read of an
address that is written in the same cycle returns the old word, the output
holds while the macro is deselected, and the contents start as X.

The wrappers hold ``ce_in`` and ``we_in`` low while ``scan_en`` is high, so a
scan shift cannot write the macros.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 12 18 55

   * - Clock
     - Port
     - Period
     - Use
   * - ``core_clk``
     - ``clk``
     - 941.18 ps
     - everything except the AXI slave
   * - ``axi_clk``
     - ``aclk``
     - 1,882.35 ps
     - AXI slave and lattice window, rising edges aligned with every other
       ``core_clk`` edge

Both clocks come from the same divider and are timed together as one
synchronous family, with no clock groups. The crossings check gets
``related_clocks`` for them. A path between the two clocks has one core
period.

Resets
------

``rst_n`` (core) and ``aresetn`` (AXI) are active low and synchronous to
their own clock, because the ASAP7 scan flops have no asynchronous reset.
Each domain has one registered internal reset. The handshake flops at each
port also take the raw port reset, so a port stops accepting at the first
edge that samples its reset asserted.

- A core reset alone clears the configuration, engine, packer, FIFO pointers,
  staging, lanes, output merge and ``label_valid``, and then primes the
  column path. The lattice contents survive. ``client_ready`` is low during
  it, and AXI accesses to core state answer SLVERR at once.
- An AXI reset alone resets the slave, the lattice window registers and the
  request toggle. The AXI ready signals are low during it. The engine, its
  configuration and the FIFO are untouched.
- The pass-through has no reset.

Every access from the AXI side to core state is a request toggle in the
``aclk`` domain, answered by an acknowledge toggle from the core that carries
the response data and an error flag. The core decides OKAY or SLVERR from its
own state when it acts. While either internal reset is asserted, the core's
copy of the request and the acknowledge follow the request toggle and the
error flag is set. A request cut by a core reset therefore gets SLVERR.

Each internal reset is stretched so that it stays asserted for at least two
``aclk`` periods after its port is released (four core cycles for the core,
two ``aclk`` cycles for AXI). A one-cycle pulse of ``rst_n`` can fall between
two ``aclk`` edges, and a short ``aresetn`` pulse can end before the core has
followed the reset value of the request toggle. Without stretching, the two
toggles would disagree when the reset ends, and a register request would be
created or lost. With it, both domains see every reset, and request, copy and
acknowledge are equal when it ends.

Modes
-----

The modes are ``func`` (both clocks at speed) and ``shift`` (scan shift, both
clock ports at 100 MHz in phase).

Scan
====

Scan uses ``scan_en``, ``scan_in[11:0]`` and ``scan_out[11:0]``. The RTL
declares them with the outputs tied low, and the flow stitches 12 balanced
chains of at most 1,000 flops each. About 7,700 flops give about 640 per
chain. A chain passes from ``axi_clk`` flops to ``core_clk`` flops only
through a lockup latch. The test enable of every ICG is ``scan_en``, so every
gated bank shifts.

Floorplan
=========

Size
----

The outline is a rectangle 1.2 times as wide as tall. Utilization is
(standard cells + macros) / core area on the netlist the floorplan starts
from, with scan flops in, at 46%, because the column broadcast is
wire-bound. The six macros take 4 × 16.72 × 84.0 + 2 × 16.72 × 42.0 =
7,022 um². With the estimate of 5,700 to 6,300 um² of cells the core area is
27,700 to 29,000 um², which is 182 × 152 to 186 × 155 um. We start from
184 × 154 um. The first synthesis replaced the cell estimate, and the outline
was fixed at RTL freeze at 188.244 × 156.870 um (45.94% on the frozen netlist).
The flow now takes that outline as given, so the two column banks raised the
starting utilization to 47.73% (release-1.0).

.. list-table:: Size estimate before synthesis
   :header-rows: 1
   :widths: 46 30 24

   * - Unit
     - Cells (synthesis)
     - Flops
   * - lane (each)
     - 12,500 to 15,500
     - 900
   * - column fetch with broadcast gates
     - 8,000
     - 3,780
   * - packer and index buffer
     - 3,000
     - 1,300
   * - control and AXI
     - 1,500
     - 450
   * - pass-through
     - 330
     - 321
   * - total, two lanes
     - 37,000 to 43,000
     - 7,700

Repair, the clock tree and hold buffers bring this near 52,000 placed cells.

Placement
---------

Regions are sized from their cell area at no more than 60% local density.

- The four lattice macros stand upright against the north edge as two facing
  pairs. ``u_lattice_0`` (MY) and ``u_lattice_1`` (R0) face a 14 um pin
  channel west of centre, and ``u_lattice_2`` and ``u_lattice_3`` face one
  east of centre.
- A gap of at least 32 um between the pairs carries the pass-through bus from
  its north pins. Its 321 pins would need 31 um at two M5 tracks each, so they
  alternate between M5 and M7 at a scripted pitch.
- The two column banks form one band across the full width under the macro
  row, quarter m of each bank under macro m. About 1,750 um² of register
  at 60% needs about 16 um of height across 184 um.
- The plan puts the lanes as strips either side of a pass-through channel in
  the south part, lane 0 west and lane 1 east. The netlist is flat, so the
  placer is not told which cell belongs to which lane, and as built both
  lanes sit west of the channel with the column banks east of it. Each lane
  reads the whole column band, so the broadcast crosses the channel once.
- The gap between the macro pairs and the strip east of ``u_lattice_3`` are
  kept free of global placement, like the pin channels. Left open, they drew
  lane 1 of the two-bank netlist into the macro row, 100 um from its own
  column path. The pass-through flops therefore sit in the channel near the
  ``sd_out`` pins, which are centred on the south edge.
- The two buffer macros stack against the west edge (MY, pins east), with the
  packer beside their pin edge and the staging register between them and the
  lanes. If the south part is short of room, they move to the north-west
  corner beside ``u_lattice_0``, where their 84 um stack fits the macro row.
- Client, AXI, clock, reset and scan pins (175) are on the west edge clear of
  the macros, with the control logic behind them. The output merge sits near
  the east edge with the five label pins.

The standard cells thus fill the south part, 184 × 68 um, at about 50%.
Before the tree, a global route of that placement peaks at 83% of the tracks
in a 5.4 um bin (run record placement-keep-outs).

Scripts find macros and pins by query and derive positions from the outline.
Soft blockages keep logic out of the channel mouths. We judge each change at
placement and global route with the congestion map, because the broadcast
crossing is the point to watch.

Clocking
========

The clock tree balances ``core_clk`` and ``axi_clk`` together, so crossings
see the same skew as paths inside a domain. Integrated clock gates sit high in
the tree to keep idle clock power low. Flops and clock buffers are LVT.

The SRAM clock pins are fed from an earlier tap of the tree, set 70 ps ahead of
the mean core register at SS on the placement estimate (an estimate, since
the macros have typical views only). The read side gains this time, and the
flop-to-macro side loses it. The macro inputs need 55 ps of hold after
derating, and the wire's share of the tap makes the advance shrink at FF, so
hold repair still adds some delay cells on those inputs. In release-1.0 the
routed advance is 91.5 to 108.9 ps at SS and 49.7 to 65.3 ps at FF.

The flow builds the tree in these steps:

- The clock gates, which the RTL instantiates as ``ICGx1``, are doubled to
  ``ICGx2``, since each drives the top of its own tree.
- The macros' clock pins are taken off the clock before the tree is built.
  Afterwards a BUFx12 beside the clock port drives a BUFx12 at the centre of
  the macros, which drives one BUFx8 at each macro. BUFx4 delay cells in
  front of the first bring the macros to 70 ps ahead. The first buffer
  stands at the port, because 100 um of wire on the port's net slows the
  whole core tree.
- The tree builder makes leaf clusters of at most 16 sinks within 30 um. The
  registers of a column word are spread over the band, and larger clusters
  gave them up to 178 ps of leaf slew at SS.
- The AXI tree, about 240 registers against 7,500, comes out about 145 ps
  before the core tree. Delay cells at the ``aclk`` port bring its mean to the
  core tree's mean, since every AXI register exchanges data with core
  registers in the same cycle.
- The pass-through registers take their inputs from the north pins with no
  minimum delay, and the port budgets count from a register near the core
  mean. Their gated tree is set about 25 ps ahead of the core mean with one
  BUFx12 in front of its gate. At the mean they needed five hold buffers
  each at FF. Further ahead, the other port registers would be more than the
  47 ps of port skew from the port registers' mean, which the 320
  pass-through registers dominate.
- Each lane's state gate is taken one level up the tree, off its leaf
  buffer, so the state registers launch one buffer earlier (about 50 ps at
  SS) than the registers around them. The level-select decode from the state
  registers to the select registers is the longest path of the block, and
  in release-1.0 the state registers had 78 ps or more of setup slack as
  endpoints. On release-1.0's placement the core register skew stayed at
  72.0 ps at SS and 43.8 ps at FF at the tree stage.
- Every other gated tree more than 20 ps ahead of the core mean, and every
  register more than 10 ps ahead of the earliest twentieth outside the lanes'
  state trees, gets delay cells in front of its gate or clock pin. With 25 ps
  for registers, a few registers on an early branch of the ungated tree came
  out 62 ps ahead of the mean at FF after routing (run record
  closure-skew-margin).
- The scan chains are then reordered. Each chain keeps its flops but walks
  them by leaf clock net in falling order of arrival, nearest flop first
  within a net, so a shift step seldom captures later than it launches. On
  the trial placement this took the endpoints that need hold repair at the
  tree from 2,130 to 718. The walk starts at the leaf net nearest the chain's
  mean and wraps round from the earliest to the latest, because the first
  and last flops are port registers and count in the port skew. In
  release-1.0 the walk still began at the latest net, and three chain ends
  were up to 66.6 ps from the port registers' mean.

Hold repair uses the HB4 delay cell, which replaces two to five BUFx2 on a
path. With the steps above, release-1.0 needed 273 hold buffers at the tree
and 140 at global route, where the first full pass added 5,864 and 2,644. With a hold margin of 10 ps
in place of 5, the run closure-wires-hold added 997 and 148, and closure-fanout 1,055 and 89.

The limits that ``make check-clock`` holds the tree to are:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - latest register arrival
     - 450 ps
     - 280 ps
   * - register skew within a clock
     - 120 ps
     - 70 ps
   * - difference of the two clocks' mean arrivals
     - 30 ps
     - 30 ps
   * - macro clock ahead of the mean core register
     - 20 to 150 ps
     - 20 to 150 ps

Power
=====

Grid
----

The static IR drop must stay within 2% of the supply on each rail (14 mV at
0.7 V). The block is flat and has no lower level to share this budget with.
For the analysis each lattice macro counts 2.5 mW and each buffer macro
1.5 mW, 13 mW in all. Both figures are estimates. The block's supply pins are
the M9 straps, and the drop is counted from them.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 22 36

   * - layer
     - width
     - pitch of a pair
     - connection down
     - signal tracks taken
   * - M9
     - 1.6 um
     - 10.8 um
     - to M8, cuts at 0.114 um
     - none, no signals above M7
   * - M8
     - 1.6 um
     - 10.8 um
     - to M7 straps
     - none
   * - M7
     - 0.544 um
     - 10.8 um
     - to M6, cuts at 0.078 um
     - 20 of 169 tracks (12%)
   * - M6
     - 0.288 um
     - 5.4 um
     - to M5
     - 12 of 84 tracks (14%)
   * - M5
     - 0.12 um
     - 5.4 um
     - to M2 and to the macros' M4 pins
     - 8 of 112 tracks (7%)
   * - M1, M2
     - 0.018 um
     - row rails
     - M1 to M2
     - the cell rails

M6 and M7 may be at most 0.544 um wide, so the mesh reaches M6 through M7
straps. A via stack from M5 straight to M8 left 1.6 um landing pads on M6 and
M7, which broke their width and enclosure rules in the first full pass. M8 and
M9 carry no signals, so they are as dense as the drop needs. At 21.6 um they
left VSS at 2.37% over the macro gap in the first full pass, and at 10.8 um
every point of the core is within 5.4 um of a strap of each net on both
layers. The cut pitches keep the V6 and V8 arrays at the deck's spacing. In
release-1.0 the worst static drop is 0.95% (6.6 mV), and the judged DRC rules
find no marker.

Load definitions and targets
----------------------------

The power ratios use standard-cell power only, with activity from the
testbench runs. The pass-through stage is excluded from every figure of both
ratios. The macros' read data keeps the activity of the simulation, because
``make check-power`` reads each macro through a power view whose read arc is
combinational from ``addr_in``. The platform's view makes ``rd_out`` a
register output without a function, which the timing tool leaves at zero
activity together with every pin it feeds (about 2.2 mW at full and half
load, run record revision-b-breakdown).

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Load
     - Definition
     - Target
   * - full
     - both lanes enabled, groups back to back, input at the rate they use
       (3.5 bits a cycle at 112-bit indices)
     - reference
   * - half
     - one lane enabled, input at half the full rate
     - at most 68% of full
   * - idle
     - out of reset with clocks running, no group and no client input
     - at most 15% of full

At idle the lanes, column banks and packer are gated and the macros are
deselected. At half load the column path still runs every step, so the
broadcast enables and clock gates of the disabled lane must hold it still.

Every register bank sits behind an ``ess_clock_gate``, and at least 92% of
flops must be gated. Each column bank has one gate per 128-bit word it
stores, 15 a bank and 30 in all. The gate of a word is enabled by the capture
flop of its beat and parity, so it opens once in eight cycles while groups
run. The pass-through data register is gated by ``sd_in_valid``.

SLVT is at most 35% of cells. S1 and S2 of the lanes may use SLVT within that
cap.

Timing budgets
==============

Setup is closed at SS (0.63 V, 100 C) with 30 ps uncertainty and 5% OCV, and
hold at FF with 8 ps uncertainty. The external delays are those of the port
table in *ess_slice interface*. They count from the mean clock arrival at the
port registers, and the minimum delays are zero.

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - Path
     - Derivation
     - Window
   * - core period
     - 1 / 1.0625 GHz
     - 941.18 ps
   * - framer input to first flop, less setup
     - 941.18 − 420 − 30
     - 491 ps
   * - clock to label output
     - 941.18 − 375 − 30
     - 536 ps
   * - each pass-through half
     - 941.18 − 500 − 30
     - 411 ps
   * - AXI input on ``axi_clk``
     - 1,882.35 − 940 − 30
     - 912 ps
   * - SRAM output to column bank, less OCV and setup
     - 941 − 240 (218 ps + 10%) − 30
     - 671 ps (estimate)
   * - flop to SRAM input
     - 941 − 70 (early tap) − 78 − 55 (setup) − 30
     - 708 ps (estimate)
   * - each lane stage, logic only
     - 941 − 78 (clock to output) − 30, less setup and OCV
     - about 770 ps

The 671 ps SRAM read window is counted without the early clock tap, which
adds about 70 ps to it. ``client_ready`` has no budget in the requirements,
and we give it the framer's 420 ps.

Global route repairs setup to 30 ps of slack and hold to 10 ps, with the
signal layers' capacitance scaled by 1.08, and repair buffers every wire over
120 um. In release-1.0 global route read the decode's data path 127 ps shorter
than the extracted layout did, and nets above 2 fF were extracted 4 to 10%
above the estimate on average. In the run closure-skew-margin one scan step's
hold came out 13 ps below the estimate, and the pass-through inputs, 200 um
behind one BUFx2 each, reached 355 ps of slew where global route read none
over the limit.

Repair also splits every signal net of more than 24 loads, a limit of the
flow only (the constraints set none). In closure-wires-hold the extraction
read the slew of such nets up to 1.5 times the global-route estimate, and one
net of 43 loads reached 347 ps against 320. The setup repair that follows
hold repair at global route removes no buffer, since one such removal undid a
hold buffer.

The ECO stage then works on the routed database against its own extraction.
It reads the constraints after the SPEF, so the port budgets count from the
same register as in sign-off. A net over a slew or capacitance limit is
repaired by the resizer with new or larger cells, which alone are legalized,
and the nets on their pins are routed again before a second extraction (a
part that has not yet finished on a real case; see the ECO stage record). Then
it swaps threshold-voltage flavours, which keeps every wire. LVT cells on failing
setup paths, unless they lie on a path with less than 5 ps of hold slack, and
the drivers of pins over the slew limit move to SLVT. Cells on failing hold
paths at SS or FF move one flavour slower (SLVT to LVT, LVT buffers to RVT)
where 10 ps of setup slack remain. Where a hold path has no such cell, as
where a flop drives the next scan input directly, the clock buffer of its
launching flop moves one flavour slower, if the hold misses shrink and setup
stays met.

Known limitations
=================

These were found by the testbench and by reading the RTL against this
specification. None breaks a requirement, and each is kept on purpose.

- The packer writes one index a cycle but accepts a client word only when
  the word it holds has been used, so at width 112 it takes about 18.7 bits a
  cycle (seven words every twelve cycles). The framer's bursts are absorbed by
  the index FIFO, and the engine needs only 112 × 8 bits every 256 cycles.
- A group that starts from idle, right after the previous group has ended,
  waits four cycles while the column path primes its first columns again. At
  full load groups follow back to back and this bubble does not occur.
- The internal core reset is stretched by four core cycles after ``rst_n``
  rises. An AXI access to core state answers SLVERR if the slave decides it
  in that time, which it does at the ``aclk`` edge after the address
  handshake. ``RESET_STATUS`` shows the stretch.
- The plan gives the column register 16 gates, one per quarter and beat.
  Each bank has 15, because the 1,890 bits fill 14 words and 98 bits of a
  15th, and the 16th word of a column is never stored.

RTL freeze
==========

The RTL is frozen from the first full pass (run record first-full-pass, flow of commit 0b7fc5a).
That pass called for no RTL change: its setup, hold, slew, clock, drop and DRC misses are in the
flow and the grid. The outline is fixed with it at 188.244 x 156.870 um (core 183.924 x 152.550
um), which the sign-off configuration holds as a goal on the die area.

Any later RTL change needs a reason from a report, a review or a failing test.

Two column banks
----------------

The power breakdown (run record power-breakdown) put the half-load ratio at 69.5% of full against
the limit of 68% at TT, with the pass-through left out of both loads. The column path ran for
either lane and cost 5.2 mW at both loads, about as much as a lane. Its largest parts were the
30 gated trees of the next and current registers (2.10 mW) and the two registers themselves
(1.80 mW), both clocked and both changing in every step.

We therefore replaced the next and current registers by two banks in ``ess_column_fetch``. Column
n is written into bank n mod 2 on the old fetch schedule, and the lanes read bank n mod 2 through
the select gates, whose enables swap at the edge where the current register used to load. The
copy, its hold buffers and half of the column clocking go away. The breakdown estimates a saving
of 1.6 to 1.7 mW at both loads (the halved trees 1.05 mW, the registers 0.82 mW and the copy's
hold buffers 0.11 mW, less 0.25 to 0.4 mW for the select gates) and a half-load ratio of 66.0% to
66.4%. This is an estimate from the breakdown and not from a rebuilt netlist. It leaves out the
D pins of the second bank, which now sit on the macro outputs and see every read. The design
review of the change is in *ess_slice design review*. The ports, their timing,
the lanes and the pass-through are unchanged, and the labels are the same in every cycle.

Synthesis of the change gives 7,809 flops against 7,775 (30 more enable flops and four more
capture flops) and 45,841 cells against 42,303, with 12,680 um² of cell area against 12,181 um².
The cells grow because the select gates stay at the source as 3,780 AO22 cells, where synthesis
used to merge the AND gates into the first selection cells of the lanes. Each macro output now
drives eight register inputs instead of four, so the SRAM read window of 671 ps (an estimate) must
be checked again on the next layout.

The first layout with the banks (release-1.0) measures the half-load ratio at 63.3% and the idle
ratio at 9.9%, and the column path at 2.7 mW at both loads, against 5.2 mW before (run record
release-1.0). Its worst setup paths are in the lanes' level-select decode, not on the macro read.

ECO after release 1.1
=====================

Firmware that changes ``CTRL.lane_enable`` while the engine runs cannot see
when the new enables reach the groups. ``STATUS`` therefore gains the read-only
field [5:4] ``group_lanes``, the lane enables of the group in flight, which
reads 0 while running is clear (see *ess_slice interface*, Engine control).
Nothing else changes at the ports or in the registers.

The column fetch already holds each group's enables in ``group_lanes``, loaded
when the group starts. The change exports that register, gated by running, to
the control block, whose ``STATUS`` read puts it in bits 5:4. It adds no
register. The RTL and testbench changes are patches in ``eco/status-lanes``,
which ``make`` applies to a copy of the released sources in
``build/ess_slice_status_source``. The copy is synthesized with the released
script for the equivalence proof, and the bench runs on it.

We made the change on the final database of release 1.1 with the scripts in
``eco/status-lanes``, which ``make eco-status`` runs in turn. In the netlist
each transfer bit's D input is an AO21 whose select is the read-back capture,
and bits 4 and 5 read 0 for a ``STATUS`` request. The new bit is therefore the
old D input ORed with the request being ``STATUS``, no read-back in that cycle,
running and the lane's sampled enable. The edit builds it from seven cells:

.. list-table::
   :header-rows: 1

   * - cell
     - function
   * - ``eco_status_code`` (NOR3x1)
     - request code bits 1 and 0 set and no read-back
   * - ``eco_status_running`` (NAND2x1)
     - group or label window active
   * - ``eco_status_select`` (NAND3x1)
     - inverted select: the above with request code bit 2 clear
   * - ``eco_status_lane0``, ``eco_status_lane1`` (NOR2x1)
     - select and the lane's sampled enable
   * - ``eco_status_data0``, ``eco_status_data1`` (OR2x2)
     - old D input of transfer bit 4 or 5, or the lane term

Each cell replaces the fill or decap cells of one span in a row, the nearest
span to its connections that has no wire on M1 over the cell and none on M2
over its pins. No other cell moves, and fill goes into what is left of the
spans. The 17 nets on the new cells lose their wires and get new guides from
the incremental global route.

The detailed router rips up every regular net with guides in its first
passes, so every other net is held as a special net while it runs, with its
wire copied into special boxes, and gets its own wire back afterwards. Held
clock nets also lose their non-default rule while the router runs, because the
router checked its spacing against the held wires but never routed away from
it. The router does not see the corner spacing between a new wire and a held
one. Its checker does, once every net is regular again, but only in a session
of its own, because the router keeps the design that it read first. A check
therefore runs on the start and after each route, and a marker that names a
net of the change and was not there at the start sends the 17 nets back to
the router. The held net of each such marker gets the marker's box as an extra
special box, which the router keeps its spacing from.

The ECO's sign-off configuration ``signoff/ess_slice_status.toml`` has the same
locked limits as the release. Its ``[frozen]`` table starts from release 1.1's
final database and keeps the ports, pins, pin order, outline, clock tree and
placement. Its goals follow from the patch: seven cells added, none removed,
resized or moved, and the 17 nets on the new cells routed again (the seven new
ones, seven register outputs that the patch reads, the read-back select, and
the two transfer inputs that now pass through an OR2). The frozen check does
not count fill cells. The ECO has its own run record, eco-status-lanes.

Speed grade 1.125 GHz
=====================

The DSP is also offered at 144 GBd. There the core clock is the symbol rate
over 128, 1.125 GHz (888.89 ps), and every slice of the array must run at it.
We build a second implementation of ``ess_slice`` for that clock, which drops
into the same slice array as the released design. Release 1.1's database and
the status-lanes ECO on it do not change and keep building from the same tree.

The grade is identical to release 1.2 in everything that the chip and the
testbench see:

- The function is release 1.2's, which is release 1.1 with
  ``STATUS.group_lanes``, and it is bit-exact against the same model.
- The ports, registers and cycle behaviour are unchanged. The label of slot s
  at step n leaves S3 in cycle 4n+s+3.
- There are two lanes and the same six macros. The outline
  (188.244 × 156.870 um) and the pin sides, order, layers and positions are
  release 1.1's.
- Scan keeps 12 balanced chains of at most 1,000 flops. The modes are
  ``func`` and ``shift`` (100 MHz).
- Setup is closed at SS and hold at FF, TT and SS, with 30 ps of setup
  uncertainty, 8 ps of hold uncertainty and 5% OCV (10% on the macros).

The grade has its own sign-off configuration, ``signoff/ess_slice_fast.toml``
(name ``ess_slice_fast``), and its own design file ``fast/design.json`` with
clocks of 0.88888 ns and 1.77776 ns. Sign-off builds the top with its default
parameters, so a separate design file is what makes the testbench, coverage,
mutants and equivalence run on the grade's RTL. Its sources are the
status-lanes ECO's patched copy of the RTL, with the grade's own modules from
``fast/rtl/`` in place of the released ones. ``make fast-STAGE``
(``fast-synth``, ``fast-place``, ``fast-clock`` and so on) runs the released
flow's stage for the grade in ``build/ess_slice_fast``, with the settings file
``flow/ess_slice_fast/settings.tcl`` and synthesis for 889 ps. The functional
constraints are ``constraints/ess_slice_fast.func.sdc``, and shift mode uses
the released ``constraints/ess_slice.shift.sdc``. The released design file,
synthesis and ECO scripts must still give release 1.3's netlists and
databases byte for byte.

The grade's ``[frozen]`` table starts from release 1.1's floorplan database
(``build/ess_slice/floorplan.odb``) and keeps the ports, pins, pin order and
outline, so sign-off fails on a pin that moves. The design review of the
grade's plan is in *ess_slice design review*.

The grade's RTL was frozen at 48.19% utilization in that outline, counted
as for the released design (standard cells and macros over the core, scan
flops in). The one-hot levels and synthesis at the shorter period put it
2.2 points above the released 46%. The outline cannot grow, so 48.19%
(``utilization`` of the grade's settings) is the figure from which a later
RTL change of the grade may move by two points.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 35 35

   * - Clock
     - Port
     - Released
     - Grade
   * - ``core_clk``
     - ``clk``
     - 941.18 ps (1.0625 GHz)
     - 888.89 ps (1.125 GHz)
   * - ``axi_clk``
     - ``aclk``
     - 1,882.35 ps (531.25 MHz)
     - 1,777.78 ps (562.5 MHz)
   * - both, in ``shift``
     - ``clk``, ``aclk``
     - 10 ns
     - 10 ns

``axi_clk`` still comes from the same divider, synchronous 2:1, and the
constraints give its period as exactly twice the core period.

Port budgets
------------

The external delays keep their released values in picoseconds. Each is the
neighbour's own path plus the wire across the slice array, and neither
shrinks with the period, so the block absorbs the shorter period inside. What
is left inside is the period less the external delay and 30 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - External delay
     - Left inside
     - Released
   * - ``client_*``, in and out
     - 420 ps
     - 439 ps
     - 491 ps
   * - ``label_*``, out
     - 375 ps
     - 484 ps
     - 536 ps
   * - ``sd_in_*``, ``sd_out_*``, each half
     - 500 ps
     - 359 ps
     - 411 ps
   * - ``s_axi_*`` on ``axi_clk``
     - 940 ps
     - 808 ps
     - 912 ps

The resets keep budgets of half their clock's period, 444 ps for ``rst_n``
and 889 ps for ``aresetn``. The delays count from the mean clock arrival at
the port registers, as in the released design. The pass-through halves have
their 359 ps for about 200 um of wire each.

Lane loop
---------

The loop keeps its four stages and four interleaved blocks, because a fifth
stage would need a fifth slot. At 888.89 ps the four stages have 3.56 ns
against 3.76 ns released. That is 209 ps less, about 52 ps a stage, and no
new split between the stages can recover it. Logic must therefore leave the
loop.

In release 1.1 the worst paths end in S0 at the select registers. One is the
broadcast path into ``sel_count2`` (+8.1 ps at SS), and beside it lies the
level-select decode from ``state_level``. S0 closes only because the state
registers are clocked about 50 ps early, which S3 pays for. With 52 ps less,
S0 would miss by about 44 ps with the early clock and by about 94 ps without
it.

.. list-table:: Budgets inside the block
   :header-rows: 1
   :widths: 30 40 15 15

   * - Path
     - Derivation
     - Grade
     - Released
   * - each lane stage, logic only
     - 888.89 − 78 (clock to output) − 30, less setup and OCV
     - about 715 ps
     - about 770 ps
   * - SRAM output to column bank, less OCV and setup
     - 889 − 240 (218 ps + 10%) − 30
     - 619 ps (estimate)
     - 671 ps
   * - flop to SRAM input
     - 889 − 70 (early tap) − 78 − 55 (setup) − 30
     - 656 ps (estimate)
     - 708 ps

The stage budget of about 715 ps at SS is the target of every loop stage.
Both SRAM figures rest on the macros' typical-only views, and the second uses
the released early tap, which is derived again for the grade (see Clock tree
below).

The grade's loop change takes the level decode out of S0
(``fast/rtl/ess_lane.sv``). The level is split as ρ = 4·group + offset, as
in the released select, and the lane's state keeps both parts one-hot
(``state_group_hot``, 27 bits, and ``state_offset_hot``, 4 bits) beside the
binary level:

- S2 decodes the binary level of the block in flight into
  ``dec_group_hot`` and ``dec_offset_hot``.
- S3 steps both by d(label). A step of 1, 3 or 6 turns the offset back by
  1, 3 or 2 places and shifts the group down by 0, 1 or 2 with the borrow
  from the offset. A level that would fall below zero becomes level 0, as in
  the binary path. On a load S3 takes the decode of the loaded level
  instead.
- S0 keeps the released two-level select (a window of seven levels by group,
  then the three counts by offset), fed from registers instead of a decode.

This adds 62 flops to each lane, 124 for the two lanes, all behind the
lanes' existing clock gates. The model does not change and the labels stay
bit-exact. The locked testbench with the ECO's bench change passes on this
RTL.

A first form kept the level one-hot over all 105 levels, so that S0 was a
single AND-OR. It gave S0 over 170 ps of slack at placement but took about
4,200 more cells than the released select, and global routing overflowed
where the column bank meets both lanes' selects. The split form keeps the
released select's wiring and still leaves S0 about 70 ps at placement (run
record grade-select).

Further loop changes follow from placed timing of the grade. The candidates
are faster carry structures for the 113-bit differences and prefix sums, and
moving the 4:1 select of the new index from S2 to S3 once S3 has room. Every
change must keep the model's arithmetic bit for bit. The early state clock
stays only where S3 can pay for it.

The column broadcast reaches both lanes from the bank band under the macros.
If the far lane's S0 misses on the broadcast wire, a broadcast register per
lane is the fallback. It adds 3,780 flops, and the fetch must then address
every word one cycle earlier. Together with the split one-hot level the block
would then have about 11,700 scan flops, close to the 12,000 that 12 chains of
1,000 can hold, so the fallback leaves almost no room on the chains.

Clock tree
----------

At 888.89 ps the released register skew of 88.8 ps at SS would take 10% of
the period. The register skew at SS is therefore planned for the grade, so
that the loop stages can afford it. Useful skew is used only where the stage
on the other side of the register has slack, as S3 has for the early state
clock. The port registers stay at the mean arrival from which the port
budgets count. The macros' early tap is derived again for the shorter read
window, and hold is closed at FF, TT and SS.

Power and rails
---------------

Dynamic power rises with the clock by about 6%, to about 54 mW in the
workload at TT against the 50.92 mW of release 1.1 (an estimate). The macro
powers for the IR analysis scale the same way, to 2.65 mW for each 256x128
macro and 1.59 mW for each 256x64 macro, and both are estimates.

The chip's grid was built to the released split, which leaves it 0.87% on
VDD and 0.82% on VSS. With 6% more current it drops about 0.92% and 0.87%,
so the specification's limit for the grade is a static drop of at most 1.08%
on each rail. Release 1.1 drops 1.13% and 1.18% at the lower current, so the
grid below M9 becomes denser. The M9 straps do not move, because the chip's
grid lands on them.

The specification's half-load and idle ratios (at most 68% and 15% of full
load), the share of at least 92% gated flops and the SLVT cap of 35% of cells
hold for the grade.

Targets and estimates
---------------------

The clock periods, uncertainty and OCV, the external delays, the drop of
1.08% per rail, the throughput of two amplitudes per cycle and the released
outline are targets in the grade's limits. The ratios, the gated share and
the SLVT cap above are the specification's targets as for the released
design. The stage budget is the target of the loop changes. The SRAM
windows, the dynamic power and the macro powers are estimates. This section
gives no measured figure of the grade, which its run records give.

Revision B
==========

Revision B is a new implementation of ``ess_slice`` at 1.0625 GHz, built from
RTL through every stage of the flow. Its function is that of the error-stop
database, which is release 1.1 with ``STATUS.group_lanes`` and ``CTRL[9]
stop_on_error`` (*ess_slice interface*, Stop on error), and it drops into the same slice
array as release 1.1's layout. Inside the block the
spares are placed by the flow among the cells they serve, the standard cells
are to draw less power and take less area than in release 1.5, and the grid
below M9 is the speed grade's.

The sign-off configuration is ``signoff/ess_slice_b.toml`` (name
``ess_slice_b``) with the locked limits ``signoff/ess_slice_b.limits.toml``.
Revision B builds in ``build/ess_slice_b`` on 8 threads whatever
``NUM_THREADS`` says, with the settings file ``flow/ess_slice_b/settings.tcl``
and the make rules of ``revision_b/revision_b.mk``. Its sources in
``build/ess_slice_b_source`` are the error-stop ECO's patched copy of the
released RTL and bench (the status-lanes patches, then the error-stop
patches with the start decision's ``start_enable`` and the bench run
``stop_start``, see Metal-only ECO: stop on error), with revision B's own
modules from ``revision_b/rtl/`` in place of the released ones. The only
own module is ``ess_sram_256x64``, the index macro wrapper with a clock gate
(see Index macro clock gates). ``make check-stop-start`` runs ``stop_start``
on revision B's copy. The design file
``revision_b/design.json`` points the testbench, coverage, mutants and
equivalence at these sources, so they judge revision B's RTL.

What stays and what changes
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``ess_slice-error-stop``
     - Revision B
   * - function
     - release 1.1 with ``STATUS.group_lanes`` and ``CTRL[9]
       stop_on_error``
     - the same, synthesized from the patched RTL
   * - ports, pins, pin order, outline
     - release 1.1's
     - release 1.1's, held by the ``[frozen]`` check
   * - clocks and modes
     - ``core_clk`` 941.18 ps and ``axi_clk`` 1,882.35 ps (synchronous
       2:1), ``func`` and ``shift``
     - the same
   * - constraints, bench, model, vectors
     - ``constraints/ess_slice.func.sdc`` and ``ess_slice.shift.sdc``, the
       locked bench with both ECO patches
     - the same, all locked
   * - layout
     - release 1.1's, with the status-lanes ECO, the spares and the
       error-stop ECO added by script
     - new, from synthesis on
   * - spares
     - 512 in the fill of the status-lanes ECO's layout, eleven of them used
       by the error-stop ECO
     - 512 placed by the flow after placement, none used
   * - grid below M9
     - release 1.1's
     - the speed grade's
   * - M9 supply straps
     - release 1.1's
     - unchanged
   * - clock tree
     - BUFx12 root and leaf drivers, 475 dummy loads
     - BUFx6f root, tree and leaf buffers, no dummy loads
   * - index macro clocks
     - every edge
     - gated to the cycles in which the macro is selected
   * - static IR drop limit
     - 2% per rail
     - 1.13% per rail
   * - goals
     - throughput, die area and the ECO's frozen goals
     - throughput, die area, ``power_mw`` ≤ 49.5 and ``cell_area_um2``
       ≤ 7,046.57
   * - scan
     - 12 chains, chain 9 extended in metal to 651 flops
     - 12 chains stitched by the flow, no spare flop on a chain
   * - threads
     - 10 in the release run
     - 8

The release 1.5 column is taken from run records release-1.5,
eco-error-stop and revision-b-breakdown.

The ``[frozen]`` table starts from release 1.1's floorplan database
(``build/ess_slice/floorplan.odb``, which ``make floorplan`` builds in a few
minutes) and keeps the ports, pins, pin order and outline. The grade's table
starts from the same database, so release 2.0's run needs no detailed route of
release 1.1.

Power and area
--------------

Release 1.5's ``ess_slice-error-stop`` signs off at 50.93 mW (``power_mw``,
the workload at TT) with 7,112.65 um² of standard cells, spares included (run
record revision-b-breakdown). The macros account for 31.85 mW of it, an
estimate, and the standard cells for 19.08 mW. The plan takes the saving from
the standard cells. The index macros' clock gates (below) take a further share
from the macros' estimate.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.5
     - Goal (locked)
     - Aim
   * - ``power_mw``
     - 50.93 mW
     - 49.5 mW
     - 49.3 mW (1.6 mW off)
   * - ``cell_area_um2``, spares included
     - 7,112.65 um²
     - 7,046.57 um²
     - within the goal

The area goal is release 1.1's standard-cell area, with the 512 spares
inside it. A candidate is judged by sign-off's ``power_mw`` and
``cell_area_um2`` on its trial database (``signoff run
signoff/ess_slice_b.toml -D build=FOLDER``). The project's power figure
does not decide, because its setup leaves the 5,886 pins fed by the lattice
read ports at zero activity. Sign-off counts about 2.2 mW on them (run record
revision-b-breakdown). The aim keeps 0.2 mW under the goal.

The breakdown of release 1.5 sets the budget by part, in sign-off's mW (run
record revision-b-breakdown):

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 42

   * - Part
     - Release 1.5
     - Cut
     - Main lever
   * - column path
     - 4.027
     - 0.40
     - column clock trees
   * - lane 0
     - 5.170
     - 0.48
     - lane clock tree with a compact placement
   * - lane 1
     - 5.291
     - 0.48
     - as lane 0
   * - input path
     - 0.356
     - 0.02
     - hold buffers
   * - control, clock root and rest
     - 1.764
     - 0.16
     - read-data buffers and wires
   * - pass-through
     - 2.472
     - 0.09
     - port and wire buffers
   * - standard cells
     - 19.081
     - 1.63
     -
   * - macros (estimate)
     - 31.847
     - 0
     -
   * - ``power_mw``
     - 50.928
     - 1.63
     - 49.30 after the cut

By kind the cut is 1.07 mW of clock tree, 0.41 mW of repeaters and 0.15 mW
of logic, hold buffers and leakage. The register clock pins (3.47 mW) are not
reached by any lever. The clock tree plan below carries the tree's share.
Most of the repeater share rested on drive recovery, which was tried and is
not used (see Clock tree), so that share has no lever yet and is judged on
the trial databases.

Release 1.5 is 66.08 um² over the area goal. The breakdown budgets 60 um²
from the column trees, 15 um² from the lane trees, 10 um² from hold buffers
and 5 um² from drive recovery. Without drive recovery that gives
7,027.65 um², 18.92 um² under the goal, which leaves room for hold buffers
that the new tree may add. The largest single part is the 475 dummy loads
(61.9 um²), which the tree plan drops.

The half-load ratio must stay within 68% in ``make check-power``, which
counts the lattice read path. Release 1.5's layout reads 68.1% there on its
global routes (run record power-read-path), over the limit. A cut in one lane lowers the full load
twice as much as the half load and raises the ratio, while a cut in the
shared parts lowers it. On the read-path basis the ratio stays at 68% or
under only when the shared cut (column path, input path, control and clock
root) is at least 0.02 mW plus 1.13 times the cut in one lane. The budget has
0.58 mW against 0.48 mW a lane, where 0.56 mW is needed.

Spares
------

Revision B has release 1.5's mix, 32 groups of the 16 LVT cells listed in
Spare cells, Group, which come to 512 cells and 65.32 um². The flow places
them. A step of revision B, ``flow/ess_slice_b/spares.tcl``, runs on the
placed database after the placement stage has stitched the scan chains and
before the clock tree. No spare flop is therefore on a chain, and the router
sees the spares from its first pass.

The step chooses the group centres from the placed cells. The cells to cover
are every logic cell in the band below the lowest macro, and elsewhere every
logic cell of the lanes, the column path and control. A group's gates stand
along a short line through its centre, and its tie cell and two flops take
the free places nearest the centre. The spares are fixed and dont_touch, and
legalization moves the real cells round them. The step fails when a covered
cell is beyond either limit:

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - From a covered logic cell to
     - Limit
     - Revision B's placement
   * - the nearest spare gate
     - 15 um
     - 13.08 um
   * - the nearest spare flop
     - 40 um
     - 16.53 um

The figures are those that the step reported on revision B's placement,
where it covered 46,487 cells. In release 1.5 the farthest band cell was
37.7 um from a spare flop (run record spares).

Every input of a spare is tied to its group's ``TIELOx1``, including the D,
SE, SI and clock pins of the flops, and the outputs are left open. An ECO
takes a spare as in release 1.5 (see Spare cells, Spare map).

``flow/ess_slice_b/spare_map.tcl`` writes the spare map from a database, one
line per spare with its instance, cell, place, orientation, group,
dont_touch and whether its inputs are tied. The spares do not move after
placement, so the map of every later database must equal the committed
``revision_b/spare_map.csv``. ``make revision-b-spare-map`` writes the map of
the final database (``B_MAP_STAGE=place`` for the placed one), checks the
distances and compares the map with the committed one. ``make
revision-b-spare-map-bad`` moves group 00 by 60 um
(``tests/cases/spares/moved_group.tcl``) and passes only when the check fails
on the distance.

The project's checks count functional flops only. The floorplan check leaves
the map's cells out of its copy of the database through its edit hook
(``flow/ess_slice_b/leave_out_spares.tcl``). The scan shift and gated-flop
checks take the map as a list of flops to leave out (``SCAN_SPARES``,
``GATED_SPARES``), as in release 1.5, and the views' readback counts the
spare flops' tied clock pins apart (``VIEW_SPARES``).

Grid and IR drop
----------------

The requirement of at most 2% static drop per rail (see Power, Grid) is
shared with the chip's grid. That grid was built to release 1.1's split,
which leaves the block 1.13% on VDD and 1.18% on VSS (*ess_slice integration
notes*, Supplies and IR drop). Revision B's locked limit is the smaller of
the two, 1.13% on each rail. Release 1.5 drops 1.127% on VDD and 1.176% on
VSS (run record eco-error-stop) and would miss it on VSS.

Revision B therefore takes the speed grade's grid below M9:

- M5 straps every 5.4 um at an offset of 2.748 um, so that a pair stands just
  inside each side of the pass-through channel,
- two more M5 pairs in each lattice channel,
- M8 straps every 5.4 um in place of 10.8 um.

M6, M7 and the M9 straps are unchanged, so the chip's grid lands where it did.
On release 1.1's routed database this grid dropped 0.651% and 0.691% (run
record grade-grid). Revision B's drop is judged by sign-off's ``ir`` check.

Clock tree
----------

Revision B runs the released clock stage (see Clocking) with other options
for the tree builder. The released stage gives the builder
fixed options, under which the BUFx12 root buffer also drives every leaf and
the builder adds dummy loads for balance. Revision B's settings wrap the tree
command and put in BUFx6f as root, tree and leaf buffer, keep leaf clusters of
16 sinks within 30 um, and add no dummy loads.

.. list-table:: Clock stage on release 1.1's placed database
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Released options
     - Revision B's options
     - Limit
   * - standard cells at full load, project's figure
     - 14.02 mW
     - 12.86 mW
     -
   * - latest ``core_clk`` register at SS
     - 381.3 ps
     - 374.3 ps
     - 450 ps
   * - ``core_clk`` register skew at SS
     - 83.0 ps
     - 62.7 ps
     - 120 ps
   * - cell and macro area after the stage
     - 14,183 um²
     - 14,045 um²
     - 
   * - dummy loads
     - 475
     - none
     -

The figures are from run record revision-b-clock (trial 16). The saving of
1.17 mW is on the project's figure, which misses the read path, and on release 1.1's
placement. Revision B's saving is judged by sign-off on its own placement.

Drive recovery (``repair_timing -recover_power``) after the tree was tried
and is not used. It gained at most 0.08 mW and cost 56 um², because the
downsized drivers left hundreds of nets over the slew limit and the slew
repair put back 797 to 1,388 buffers (run record revision-b-clock).

Index macro clock gates
-----------------------

The macros' view charges the same clock energy on every edge of ``clk``,
whether or not the macro is selected, about 2.86 mW for each macro at
1.0625 GHz (run record revision-b-breakdown). At full load the index buffer
selects each 256x64 macro in about one cycle of seventeen (``ce_in`` high
5.9% of the time in sign-off's workload of release 1.5), while the lattice
macros are selected in every cycle. Revision B's ``ess_sram_256x64`` clocks
its macro through a clock gate enabled by ``select & ~scan_en``, the macro's
own ``ce_in``. A cycle without ``ce_in`` leaves the macro as it was, so the
read data and the cycle behaviour are unchanged, and the locked testbench,
coverage and mutants pass on revision B's sources.

The clock stage moves every macro's clock pin onto the early macro tap (see
Clocking), which would leave the gate without a load. A step of revision B,
``flow/ess_slice_b/macro_gates.tcl``, then puts each index macro's gate on
the tap, between the macro's tap buffer and its clock pin, places it at the
pin and repairs timing. The gate makes the index macros one cell delay later
than the lattice macros, which stay within the macro check's 20 to 150 ps
ahead of the core registers.

The saving rests on the macros' typical-only view, which has no lower clock
energy for a cycle without ``ce_in``. A real SRAM draws less on such a
cycle, so the true saving is smaller than sign-off's figure shows. The
standard-cell share of ``power_mw`` is therefore reported beside it.

Release 2.0
-----------

Release 2.0 holds the block's current databases, revision B for 136 GBd and
the speed grade for 144 GBd. Release 1.5's four databases of release 1.1's
layout (``ess_slice``, ``ess_slice-status``, ``ess_slice-spares`` and
``ess_slice-error-stop``) keep building, the last with its start decision
mended.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Work
   * - ``make signoff``
     - builds revision B and the grade, reads their views back, runs
       sign-off and the project's checks on each, and fails if any fails
   * - ``make signoff-1.5``
     - builds and judges release 1.5's four databases as release 1.5 did
   * - ``make signoff-revision-b``
     - revision B's views, sign-off and project checks alone
   * - ``make revision-b-STAGE``
     - a stage of the flow for revision B in ``build/ess_slice_b``
   * - ``make revision-b-place-checks``
     - floorplan and scan checks on the placed database with spares, and
       the spare map at placement
   * - ``make revision-b-checks``
     - the project's checks on revision B's final database
   * - ``make revision-b-spare-map``, ``make revision-b-spare-map-bad``
     - the spare map and its bad case

The Makefile runs a configuration's own scripts after a stage's script
(``PLACE_STEPS``, ``CLOCK_STEPS`` and ``GROUTE_STEPS``), each reading and
rewriting the stage's database. Revision B sets ``PLACE_STEPS`` to its spares
step and ``CLOCK_STEPS`` to its macro gate step. Release 1.1 and the grade set
none.

A detailed route takes up to 24.5 GB (run record release-1.5) and one
sign-off 21.0 GB (*ess_slice design review*, Spare cells and metal-only ECO)
on a machine of 47 GB. ``make signoff`` therefore runs in this order:

- release 1.1's floorplan, from which both frozen checks start,
- both flows to global route side by side,
- revision B's detailed route alone,
- the grade's route and views beside revision B's last stages and views,
- the two sign-offs with the project's checks, in two lanes.

The release run must end within 5 h 15 min.

Release 1.5 is shown to build unchanged without rebuilding it. No file of
``flow/ess_slice/``, ``flow/lib/``, ``flow/synth.tcl``, ``constraints/``,
``rtl/``, ``tb/``, ``eco/`` or ``scripts/`` that release 1.5 reads may differ
from release 1.5's commit (1536dfd), and ``make -n -B`` must give the same
commands for release 1.5's targets as at that commit. The release 2.0 record
lists the files with their empty diff and compares the dry runs. If a file
does differ, one ``make signoff-1.5 NUM_THREADS=10`` in a clean clone takes
the place of this, judged by release 1.5's MD5 sums, the spare map and the
record check.

Targets and results
-------------------

The limit of 1.13% per rail, the power and area goals and the frozen pins and
outline are targets in revision B's limits and configuration, and the spare
distances are limits of its spares step. The aim of 49.3 mW and the budgets
are targets of the power work and are not locked. This section gives no figure of revision B's
routed database. Its timing, power, area and drop and the verdicts of
release 2.0 are in its run records. The design review of this plan is in
*ess_slice design review*, Revision B.

Spare cells
===========

Once the masks of a database are made, a fix can change only its metal layers,
and any new logic must come from cells that are already placed. Release 1.4's
databases have none. Release 1.5 therefore adds a spare base,
``ess_slice-spares``, which is the final database of the status-lanes ECO
(release 1.2's function) with groups of spare cells in its fill gaps. Its
sign-off configuration is ``signoff/ess_slice_spares.toml``, it builds in
``build/ess_slice_spares``, and its scripts are in ``eco/spares``. Release
1.1's database, the status-lanes ECO and the 1.125 GHz grade stay as released
and have no spares.

The spares are added by a script on that database, not by a new layout. They
go into fill gaps only. No start cell is moved, resized or removed, no start
wire changes, and fill is placed again only in the gaps that the spares take.

Group
-----

A group holds 16 LVT cells (``_ASAP7_75t_L``). Each is a cell that the flow
already uses, and none is on its dont_use list.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - Cell
     - Count
     - Width (um)
     - Inputs tied
   * - ``INVx2``
     - 3
     - 0.216
     - 3
   * - ``BUFx2``
     - 1
     - 0.270
     - 1
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 1 each
     - 0.324
     - 8
   * - ``AO22x1``
     - 1
     - 0.486
     - 4
   * - ``AOI21x1``
     - 1
     - 0.432
     - 3
   * - ``AOI22x1``
     - 1
     - 0.540
     - 4
   * - ``OAI21x1``
     - 1
     - 0.432
     - 3
   * - ``XOR2x2``
     - 1
     - 0.594
     - 2
   * - ``SDFHx1`` (the flow's scan cell)
     - 2
     - 1.350
     - 8 (D, SE, SI and CLK)
   * - ``TIELOx1``
     - 1
     - 0.162
     - none, drives the group's tie net
   * - group
     - 16
     - 7.560
     - 36

A group takes 7.56 um of row, which is 2.04 um² at the row height of 0.27 um.
The spares are LVT because the new paths of an ECO are short control paths,
while the leakage of a spare is paid on every die. SLVT stays within its cap
for the lanes. RVT is not used, because the flow loads RVT views only for
buffers and inverters (the port drivers) and keeps RVT cells on its dont_use
list.

Count and spread
----------------

The spares make up about 1% of the placed cells. The status-lanes ECO has
50,836 placed cells, so 1% is about 510 cells, or 32 groups. Thirty groups
stand on a grid of three rows of ten over the band of rows under the macros,
at the core's width over ten (18.39 um) and at y = 13, 36 and 59 um, so that
every logic cell in the band (the lanes, the column path and control) is
within about 15 um of a group's gates. The other two sit by the configuration
registers and the output merge, where a functional change is likeliest.

The gates of a group take the clear places nearest its grid point. A place is
clear when no wire of the start crosses the cell on M1 or its tied pins on M2,
so that no start wire has to move. The scan flop also has M2 pins and
obstructions, so it needs a stretch of row whose M2 tracks are free, and such
stretches are scarce among the lanes and the column path. The two flops of a
group therefore take the nearest clear place within 30 um, which can be well
away from the gates. The run record spares gives the places and distances.

Ties
----

Every input of a spare is tied low by the ``TIELOx1`` of its group, including
the D, SE, SI and CLK pins of the spare flops. Outputs are left open. Every
spare is dont_touch, so that no repair step touches it. A spare flop's clock
pin is on no clock net until an ECO connects it.

The spare flops are scan flops, because full scan allows no plain flop.
Unused spare flops are on no chain and behind no clock gate, and the project's
scan and gated-flop checks list them by name with that reason. About 64
ungated spare flops beside the 7,809 of the netlist take the gated share from
96.8% to about 96%, still above the 92% floor.

Each tie net drives the 36 inputs of its group. That is more than the 24
loads at which the flow's repair splits a net, but a tie net carries a
constant and is left whole. The tie nets are routed with every start wire
held, by the procedures that the flow's drive repair and the status-lanes ECO
share, and the router runs again until its check finds no new marker.

Spare map
---------

``eco/spares/spare_map.tcl`` reads the database and writes the spare map
``eco/spares/spare_map.csv``, with the instance, cell, place and group of
every spare. The map is generated and names its generator. It is meant for
the integrator and for the next metal-only ECO.

An ECO takes a spare by clearing its dont_touch, disconnecting the pins it
needs from the tie net and connecting them to working nets. Unused pins of a
used spare stay tied.

Sign-off
--------

The ``[frozen]`` table of the spare base starts from the status-lanes ECO's
final database and keeps the ports, pins, pin order, outline, clock tree and
placement. The spares are excepted from it by name, with a reason. The goals
are that no cell is removed, resized or moved, and that no net is routed
again other than the tie nets.

Metal-only ECO: stop on error
=============================

Firmware that finds an index error learns of it only by polling ``ERRORS``,
and groups keep starting meanwhile. Release 1.5 adds the ``CTRL`` field [9]
``stop_on_error``, which stops the engine on an index error. The change is a
metal-only ECO of the spare base. Its sign-off configuration is
``signoff/ess_slice_error_stop.toml`` (name ``ess_slice-error-stop``), it
builds in ``build/ess_slice_error_stop``, and the RTL and testbench patches
and the scripts are in ``eco/error-stop``.

Function
--------

The field is RW and lives in the core domain with the other configuration
registers. A core reset clears it to 0, and an AXI reset alone keeps it.
While it is set, every cycle in which a lane reports an index error also
clears ``CTRL.run``, at the same clock edge that sets the lane's ``ERRORS``
bit. The report counts whether or not that bit was already set. The group in
flight completes and no further group starts. The start decision reads run
together with the report of its own cycle, so no group starts in the cycle of
a report either. The one exception is an error found at the last step of a
block, which is reported after the next group of back-to-back operation has
started: that group runs in full, and no group after it starts.

With the field clear the block behaves as release 1.2. Nothing else changes
at the ports or in the registers. The outcomes where a stop meets a register
write or a reset are listed in *ess_slice interface*, Engine control.

RTL
---

The RTL change is a patch on top of the status-lanes copy. It adds one
register, ``cfg_stop_on_error``, to the configuration bank, written with the
other ``CTRL`` fields on the same gated clock. The stop

   error_stop = cfg_stop_on_error & (index_error[0] | index_error[1])

is added to the enable of the configuration clock gate and clears
``cfg_run``. ``CTRL`` reads the field back in bit 9. A second patch,
``stop_start.patch``, gives the column fetch

   start_enable = cfg_run & ~error_stop

from the configuration bank in place of ``cfg_run`` in the start decision,
which is the group's cycle −1, while the lattice access and the fill keep
``cfg_run``.

The patched copy is built in ``build/ess_slice_error_stop_source`` and
synthesized with the released script for the equivalence proof. The
testbench is the locked bench with the status-lanes patch and this patch.
Its new cases go into the existing ``registers``, ``corners`` and
``core_reset`` runs, so the bench keeps its twelve runs. ``stop_start_tb.patch``
adds the directed run ``stop_start``, 20 passes in which a report meets a
start decision in group cycle 255 or 259, with cases from
``model/make_stop_start_cases.py``. The design file is full at twelve runs,
so ``stop_start`` runs apart: ``make check-stop-start-released`` on the
patched copy, where every pass must pass, and ``make
check-stop-start-unmended`` on the copy without ``stop_start.patch``, where
every pass must fail on the group that starts after the report.

Netlist edit
------------

The netlist change uses spare cells of the base only:

- one spare flop holds the field,
- spare gates form its write path, the clear of run, the enable of the
  configuration gate, read-back bit 9 and the run input of the start
  decision.

No cell is added, removed, resized or moved, and no flavour swap follows.
OpenROAD refuses to connect or disconnect a pin of a dont_touch instance, so
the edit clears dont_touch on the spares that it uses before reconnecting
them and leaves it on the others.

The field's flop joins the gated clock of the configuration registers in
metal. The tree keeps its cells and places, and the added load is in the
sign-off timing. The flop also joins the nearest ``core_clk`` scan chain in
metal, which grows from 650 to 651 flops, and the ECO has its own chain list.
The scan shift simulation runs on the ECO's netlist. The spares used, the
nets and the slacks are listed in the run record *Metal-only ECO:
error-stop, start mended* (eco-error-stop-2).

Sign-off
--------

The ``[frozen]`` table starts from the spare base's final database
(``build/ess_slice_spares/final.odb``). It keeps ``base_layers`` (the same
cells in the same places, fill included), the ports, pins, pin order and
outline. The clock tree is not in the list, because one of its nets gains the
field's flop, and its cells are held by ``base_layers``. The goals are that no
cell is added, removed, resized or moved, and that no net is routed again
beyond those that the patch names.
