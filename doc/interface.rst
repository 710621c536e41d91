====================
ess_slice interface
====================

The slice takes client bits from the framer slice on a 32-bit valid/ready
port, sends 2-bit amplitude labels to the FEC encoder slice two at a time on a
4-bit port, and is configured through a 32-bit AXI4-Lite slave. It also
passes the neighbour's receive soft-decision bus through one register stage.
The trellis, the count format and the walk are given in *ess_slice
specification*. Everything below assumes ``LANES`` = 2.

Ports
=====

Budgets are the external input and output delays, counted from the mean
clock arrival at the port registers. Minimum delays are zero. Inputs are
driven by ``BUFx2_ASAP7_75t_R`` (clocks by ``BUFx4_ASAP7_75t_R``) and every
output sees 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 14 7 41

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - west
     - core clock, 1.0625 GHz
   * - ``aclk``
     - in
     - 1
     -
     -
     - west
     - AXI clock, 531.25 MHz from the same divider as ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 471 ps (50%)
     - west
     - core reset, active low, synchronous
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - 941 ps (50%)
     - west
     - AXI reset, active low, synchronous
   * - ``client_data``
     - in
     - 32
     - ``clk``
     - 420 ps
     - west
     - client bits, bit 0 first
   * - ``client_valid``
     - in
     - 1
     - ``clk``
     - 420 ps
     - west
     - ``client_data`` holds a word
   * - ``client_ready``
     - out
     - 1
     - ``clk``
     - 420 ps
     - west
     - the packer takes the word at this edge (flop)
   * - ``label_data``
     - out
     - 4
     - ``clk``
     - 375 ps
     - east
     - two labels, lower block in bits 1:0 (flop)
   * - ``label_valid``
     - out
     - 1
     - ``clk``
     - 375 ps
     - east
     - ``label_data`` holds a word, no ready (flop)
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``aclk``
     - 940 ps
     - west
     - write byte address
   * - ``s_axi_awprot``
     - in
     - 3
     - ``aclk``
     - 940 ps
     - west
     - ignored
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``aclk``
     - 940 ps
     - west
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``aclk``
     - 940 ps
     - west
     - write address ready
   * - ``s_axi_wdata``
     - in
     - 32
     - ``aclk``
     - 940 ps
     - west
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``aclk``
     - 940 ps
     - west
     - ignored, every write writes the whole register
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``aclk``
     - 940 ps
     - west
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``aclk``
     - 940 ps
     - west
     - write data ready
   * - ``s_axi_bresp``
     - out
     - 2
     - ``aclk``
     - 940 ps
     - west
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``aclk``
     - 940 ps
     - west
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``aclk``
     - 940 ps
     - west
     - write response ready
   * - ``s_axi_araddr``
     - in
     - 12
     - ``aclk``
     - 940 ps
     - west
     - read byte address
   * - ``s_axi_arprot``
     - in
     - 3
     - ``aclk``
     - 940 ps
     - west
     - ignored
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``aclk``
     - 940 ps
     - west
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``aclk``
     - 940 ps
     - west
     - read address ready
   * - ``s_axi_rdata``
     - out
     - 32
     - ``aclk``
     - 940 ps
     - west
     - read data, 0 with SLVERR
   * - ``s_axi_rresp``
     - out
     - 2
     - ``aclk``
     - 940 ps
     - west
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``aclk``
     - 940 ps
     - west
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``aclk``
     - 940 ps
     - west
     - read data ready
   * - ``sd_in_data``
     - in
     - 320
     - ``clk``
     - 500 ps
     - north
     - soft decisions from the demapper
   * - ``sd_in_valid``
     - in
     - 1
     - ``clk``
     - 500 ps
     - north
     - ``sd_in_data`` holds a beat
   * - ``sd_out_data``
     - out
     - 320
     - ``clk``
     - 500 ps
     - south
     - soft decisions to the FEC decoder, one cycle later
   * - ``sd_out_valid``
     - out
     - 1
     - ``clk``
     - 500 ps
     - south
     - ``sd_in_valid`` one cycle later
   * - ``scan_en``
     - in
     - 1
     - both
     - 4 ns in shift
     - west
     - scan shift enable, low in ``func``
   * - ``scan_in``
     - in
     - 12
     - both
     - 4 ns in shift
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - both
     - 4 ns in shift
     - west
     - chain outputs, tied low in the RTL and stitched by the flow

The scan budgets are 40% of the 10 ns shift period. ``client_ready`` has no
budget of its own in the requirements and takes the framer's 420 ps.

Registers
=========

Registers are 32 bits wide at 12-bit byte addresses. Address bits 1:0 are
ignored. Bits outside the listed fields read 0 and are ignored on a write
that is not refused (below). An unmapped address answers SLVERR with read data 0. Domain *core* means the
register lives in the core domain and is reset by ``rst_n``. Domain *AXI*
means it lives on ``aclk`` and is reset by ``aresetn``.

.. list-table::
   :header-rows: 1
   :widths: 11 16 8 8 43 14

   * - Address
     - Name
     - Access
     - Domain
     - Fields
     - Reset value
   * - 0x000
     - ``CTRL``
     - RW
     - core
     - [0] run, [1] input_enable, [5:4] lane_enable (bit 4 is lane 0),
       [8] flush (write 1, reads 0), [9] stop_on_error (from release 1.5,
       in its ECO database only, under Engine control, reads 0 in releases
       1.1 to 1.4)
     - 0x0000_0000
   * - 0x004
     - ``ENERGY_LIMIT``
     - RW
     - core
     - [9:0] Emax, a multiple of 8 from 64 to 896
     - 0x0000_0380 (896)
   * - 0x008
     - ``INDEX_WIDTH``
     - RW
     - core
     - [6:0] index width k in bits, 1 to 112
     - 0x0000_0070 (112)
   * - 0x00C
     - ``STATUS``
     - RO
     - core
     - [0] running (a group in flight), [1] primed (clear while a group runs
       and while the column path primes, set as running falls after the last
       group), [2] input_empty (packer, FIFO and staging), [3] staging_full,
       [5:4] group_lanes (from release 1.2, reads at a group edge under
       Engine control), [24:16] FIFO level 0 to 256
     - 0x0000_0004, primed sets when priming ends
   * - 0x010
     - ``ERRORS``
     - RW1C
     - core
     - [1:0] sticky index error, bit l for lane l
     - 0x0000_0000
   * - 0x014
     - ``BLOCK_COUNT``
     - RO
     - core
     - [31:0] blocks whose last label has left since the core reset, wrapping
     - 0x0000_0000
   * - 0x018
     - ``RESET_STATUS``
     - RO
     - AXI
     - [0] core in reset, always answers OKAY
     - live
   * - 0x020
     - ``LATTICE_ADDR``
     - RW
     - AXI
     - [7:0] macro address, [9:8] lattice macro 0 to 3
     - 0x0000_0000
   * - 0x024 to 0x030
     - ``LATTICE_DATA0`` to ``LATTICE_DATA3``
     - RW
     - AXI
     - DATAw holds macro word bits [32w +: 32]
     - 0x0000_0000
   * - 0x034
     - ``LATTICE_CMD``
     - WO
     - core
     - write 1 writes DATA0 to DATA3 to (macro, address), write 2 reads
       (macro, address) into DATA0 to DATA3, reads 0
     - none

A refused write answers SLVERR and changes nothing, including the other
fields of the same register. Writes are refused in these cases:

- ``CTRL`` with flush = 1 unless the engine is stopped.
- ``ENERGY_LIMIT`` and ``INDEX_WIDTH`` unless the engine is stopped and
  ``STATUS.input_empty`` is set, unless the value is valid (Emax a multiple
  of 8 from 64 to 896, width 1 to 112), or with any bit set outside the
  field.
- ``LATTICE_CMD`` unless the engine is stopped, or with any value other than
  1 or 2.
- ``STATUS``, ``BLOCK_COUNT`` and ``RESET_STATUS``, which are read-only.

The engine is stopped when run is clear and no group is in flight. The core
judges this from its own state when it acts on the request, before the write
itself takes effect.

Client input
============

A word is transferred at a ``clk`` edge where ``client_valid`` and
``client_ready`` are both high. Every transferred word is packed, and no
word is lost or repeated. The packer raises ``client_ready`` only while the
core is out of reset, ``CTRL.input_enable`` is set and it has room.

Word w carries stream bits 32w to 32w+31, with word bit j as stream bit
32w + j. With width k, index x takes stream bits [xk, xk+k), the earliest
stream bit as index bit 0, and is zero-extended to 112 bits. Bits carry
across words. At k = 112, index 0 is words 0 to 2 with bits 15:0 of word 3 as
its bits 111:96. At k = 8, word 0 gives indices 0 to 3, index 0 being bits
7:0. Indices become blocks 0, 1, 2 and so on of successive groups in stream
order.

At narrow widths one word completes several indices, and ``client_ready``
stays low until all of them are in the FIFO. Clearing input_enable stops
acceptance and keeps a partial index in the packer, which completes when
input resumes.

Label output
============

Every label is the 2-bit label L of the walk, the amplitude being 2L+1. The
port has no ready, and the receiver must take a word in every cycle in which
``label_valid`` is high. ``label_data`` holds its last value while
``label_valid`` is low and carries no meaning then.

Within a group the labels leave step by step. At each step the group's
labels leave in ascending block order, two to a word, the lower block in
bits 1:0.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Enabled lanes
     - Words per group
     - Word order within step n, as {bits 3:2, bits 1:0}
   * - two
     - 256, one every cycle
     - {block 1, block 0}, {block 3, block 2}, {block 5, block 4},
       {block 7, block 6}
   * - one (either lane)
     - 128, every other cycle
     - {block 1, block 0}, {block 3, block 2}

Groups follow back to back when their indices are staged in time, so with
two lanes ``label_valid`` stays high across group boundaries at full load.
Each group uses the lane enables that its own fill sampled, so groups of
different sizes can follow each other.

AXI4-Lite
=========

The slave handles one transaction at a time. If a write (both AW and W) and
a read (AR) are waiting when the slave is free, the write goes first.
``WSTRB`` and the protection bits are ignored.

AXI-domain registers answer without involving the core. An access to a
core-domain register is passed to the core as a request, and its B or R
response waits until the core acknowledges it. The response code and read
data come from the core, which decides them when it acts. While the core is
in reset, such an access answers SLVERR with read data 0 at once.

A lattice write copies ``LATTICE_DATA0`` to ``LATTICE_DATA3`` into the
addressed word. A read-back copies the word into them, and firmware then
reads them. Column word j of column n is in macro j / 4 at address
4n + (j mod 4).

Engine control
==============

A group starts when run is set, the staging register holds its indices and
the column path is primed. The fill that stages a group samples the lane
enables and Emax in its first cycle and takes 4 × (enabled lanes) indices.
A fill opens as soon as the staging register is free while run and a lane
enable are set, even with the FIFO empty, and it then waits for indices. An
open fill counts as staged input, so ``STATUS.input_empty`` stays clear and
``ENERGY_LIMIT`` and ``INDEX_WIDTH`` writes are refused until run is cleared
and the input is flushed.

.. list-table:: Writes while the engine runs
   :header-rows: 1
   :widths: 30 70

   * - Write
     - Outcome
   * - ``CTRL`` run set
     - accepted, fills and groups may start from the next cycle
   * - ``CTRL`` run clear
     - accepted, the running group finishes and a fill in progress
       completes, no group starts after the response
   * - ``CTRL`` input_enable
     - accepted, acceptance of client words starts or stops
   * - ``CTRL`` lane_enable
     - accepted, reaches the first fill that starts after the write, every
       fill that starts after the response uses it
   * - ``CTRL`` with flush = 1
     - refused (SLVERR)
   * - ``ENERGY_LIMIT``, ``INDEX_WIDTH``
     - refused (SLVERR)
   * - ``ERRORS``
     - accepted, clears the bits written as 1
   * - ``LATTICE_CMD``
     - refused (SLVERR)
   * - ``LATTICE_ADDR``, ``LATTICE_DATA0`` to ``LATTICE_DATA3``
     - accepted, no effect on the engine

``STATUS.group_lanes`` gives the lane enables of the group in flight (bit 4
is lane 0). It takes a group's enables in the cycle the group starts and keeps
them until the next group starts or the engine stops, and it reads 0 whenever
``STATUS.running`` reads 0. A group always has a lane enabled, so the field is
non-zero exactly while running is set. After a ``CTRL`` lane_enable write,
firmware sees the new enables in the field once the first group whose fill
started after the write is in flight. The field exists from release 1.2 and
reads 0 in earlier releases.

The core samples ``STATUS`` in one cycle between the read's address handshake
and its response, and firmware cannot tell which. A read that spans the start
or the end of a group can therefore return the enables of the group that
finishes or those of the group that starts, with running set, or 0 with
running clear if the span reaches a cycle with no group in flight. It never
returns the enables of any other group. A group is in flight from four cycles
before its first label word with two lanes (five with one lane) to the cycle
before its last label word.

With both lane enables clear no fill starts and no settings are sampled. A
group already staged still starts and runs with its own sampled enables. The
engine then goes idle and keeps the indices in its FIFO and packer until an
enable is set again.

A flush empties the packer, the FIFO and staging, and aborts a fill in
progress. A ``CTRL`` write that sets flush and run together is accepted when
the engine is stopped. The input is emptied first, and run then acts on the
empty input.

Stop on error
-------------

In the error-stop database (``ess_slice-error-stop``, run record *Metal-only
ECO: error-stop, start mended*) and in revision B (``ess_slice_b``, run record
*Revision B: second full run*) firmware can have the engine stop on an index
error instead of polling ``ERRORS`` while groups keep starting. While
``CTRL.stop_on_error`` is set, every cycle in which a lane reports an index
error also clears ``CTRL.run``, at the same ``clk`` edge that sets the lane's
``ERRORS`` bit. The group in flight completes and no further group starts. A
start decided in the cycle of the report is held off too, because the start
decision reads run together with the report of its own cycle. With the field
clear the slice behaves as release 1.2. The README names the release that
carries each database.

The field is a core-domain configuration bit like the other ``CTRL`` fields,
so an AXI reset alone keeps it. After a stop, ``CTRL`` reads with run clear and
stop_on_error still set, and ``STATUS.running`` falls once the group in flight
has completed. Firmware starts again with a ``CTRL`` write of run = 1, and
bits left set in ``ERRORS`` do not hold it off. To start with the stop armed,
firmware writes 0x233 in place of 0x33 in the start sequence under
Integration notes.

.. list-table:: Where a stop meets other requests
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - ``CTRL`` write applied in the same cycle as an error stop
     - run ends 0, because the stop wins. The write's other fields take the
       written values.
   * - ``CTRL`` write that sets stop_on_error and run together
     - both take effect. The new field governs errors reported from the next
       cycle on, and an error reported in the cycle the write is applied is
       judged by the old value.
   * - ``CTRL`` write with flush = 1 while the engine runs
     - refused (SLVERR), and no field changes, stop_on_error included
   * - core reset
     - clears stop_on_error together with run
   * - index error in a lane whose ``ERRORS`` bit is already set
     - stops the engine as a first error does
   * - index error found at the last step of a block
     - reported after the next group of back-to-back operation has started.
       That group runs in full, and no group after it starts. A group that
       does not follow back to back does not start.

Firmware that must discard the labels of the group that ran on after such a
stop counts them from ``BLOCK_COUNT``.

Lattice access
==============

- While the engine is not stopped, a ``LATTICE_CMD`` write answers SLVERR and
  changes nothing.
- While the column path is priming, a ``LATTICE_CMD`` write waits without a
  response until priming ends, and then acts.
- A lattice write starts priming again when it completes, and no group can
  start until that priming ends.
- A read-back uses the macro port for one cycle and does not change the
  column registers.

Conflicts
=========

These are the places where two requests can meet on one address or
resource, with the outcome. Where the order is free, both outcomes are
correct and the testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - FIFO read by a fill and packer write in the same cycle
     - the read wins, the packer holds its entry one cycle and keeps
       ``client_ready`` low while it holds one
   * - AXI write and read waiting together
     - the write goes first
   * - new index error and an ``ERRORS`` clear of the same bit in one cycle
     - the bit stays set
   * - ``BLOCK_COUNT`` or ``STATUS`` read as a group completes
     - order free, the read returns the value before or after the group
   * - ``CTRL`` write of run clear as a staged group is due to start
     - order free, the group either starts and completes or does not start
   * - ``CTRL`` lane_enable write as a fill starts
     - order free for that fill, every later fill uses the new value
   * - ``ENERGY_LIMIT`` or ``INDEX_WIDTH`` write as a client word arrives
       with input_enable set
     - order free. The write is refused, or it is accepted and the word is
       packed under the new width. Firmware clears input_enable first to
       avoid this.
   * - flush as a client word arrives with input_enable set
     - order free, the word is discarded or starts the new stream
   * - lattice access while the engine is not stopped
     - SLVERR, nothing changes
   * - lattice access and priming
     - the access waits until priming ends
   * - group start and priming
     - the group waits until priming ends

The stop on error of the error-stop database and revision B adds the cases
under Engine control, Stop on error.

Resets
======

Each reset is synchronous and active low. Inside the slice it is registered
and stretched so that it stays asserted for at least two ``aclk`` periods
after the port is released (four core cycles for ``rst_n``, two ``aclk``
cycles for ``aresetn``). A reset pulse of one cycle therefore has the same
effect as a longer one, and it neither creates nor loses a register request.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - Core reset alone (``rst_n``)
     - AXI reset alone (``aresetn``)
   * - clears
     - ``CTRL``, ``ENERGY_LIMIT``, ``INDEX_WIDTH``, ``ERRORS``,
       ``BLOCK_COUNT``, engine, packer, FIFO pointers, staging, lanes and
       output merge, then primes the column path
     - AXI slave, ``LATTICE_ADDR``, ``LATTICE_DATA0`` to ``LATTICE_DATA3``,
       request toggle
   * - survives
     - lattice contents, AXI-domain registers
     - lattice contents, core configuration, engine, FIFO, ``ERRORS``,
       ``BLOCK_COUNT``
   * - client port
     - ``client_ready`` low
     - unaffected
   * - label port
     - one more word can leave at the first edge that samples ``rst_n`` low,
       ``label_valid`` is low from the next edge whatever the pulse length,
       and a group in progress is cut
     - unaffected
   * - AXI port
     - core registers answer SLVERR at once, AXI registers answer normally,
       ``RESET_STATUS`` reads 1
     - ready and valid outputs low
   * - pass-through
     - unaffected
     - unaffected

A register request that is outstanding when a core reset begins answers
SLVERR, unless the core had already carried it out, in which case it keeps its
OKAY. A lattice write that answers SLVERR was not written, because the macro
write is dropped when the reset rises in the cycle before the macro edge. A request outstanding when an AXI reset begins gets
no response. The core either performs it in full or drops it, and a lattice
word is never partly written.

The ports accept nothing while the logic behind them is in reset. The first
access after each reset ends is accepted normally:

- After an AXI reset, the ready signals rise once the stretched reset ends,
  and an access presented in the first cycle after ``aresetn`` rises waits
  for them and completes with its normal response.
- After a core reset, the slave decides an access to a core register at the
  ``aclk`` edge after its address handshake (for a write, the later of AW and
  W), or later if it is still busy with another transaction. The access
  answers SLVERR at once if the internal reset is still asserted at that edge
  and is carried out normally otherwise, even when its handshake fell inside
  the stretch. ``RESET_STATUS`` reads 0 from the end of the internal reset. A
  ``LATTICE_CMD`` carried out then waits for the priming that follows the
  reset.
- After a core reset, ``client_ready`` stays low until firmware sets
  ``CTRL.input_enable``, and the first word offered then is accepted
  normally.

Pass-through
============

``sd_out_data`` and ``sd_out_valid`` are ``sd_in_data`` and
``sd_in_valid`` delayed by exactly one ``clk`` cycle. The data register loads
only in cycles where ``sd_in_valid`` is high and otherwise holds. The valid
flop samples ``sd_in_valid`` at every edge. Neither has a reset, and neither
reset of the slice affects them. After power-up ``sd_out_valid`` is unknown
until the first ``clk`` edge. The flops are on the scan chains, so the
outputs change during scan shift.

Integration notes
=================

- The FEC encoder slice must share ``rst_n``. A core reset cuts the group
  in progress and leaves a partial group on the label port, and the encoder
  must restart its block framing with it.
- ``aclk`` must be the divided clock from the same divider as ``clk``, with
  every rising edge aligned with a rising edge of ``clk``. The two clocks are
  timed as one synchronous family and no synchronizer is placed between
  them.
- The receiver of the label port must accept a word every cycle, because the
  slice cannot stall a group.

Firmware configures and starts the slice in this order:

1. Release ``rst_n`` and ``aresetn`` and wait until ``RESET_STATUS`` reads 0.
2. Write ``INDEX_WIDTH`` and ``ENERGY_LIMIT``. Firmware chooses a width k with
   2^k at most the block total of the chosen Emax.
3. Load the lattice. For each column n and word j from 0 to 14, write
   ``LATTICE_ADDR`` with macro j / 4 and address 4n + (j mod 4), write
   ``LATTICE_DATA0`` to ``LATTICE_DATA3``, and write 1 to ``LATTICE_CMD``.
   A read-back (2) can check any word.
4. Write ``CTRL`` with the lane enables, input_enable and run set (0x33 for
   both lanes).
5. Watch ``ERRORS`` and ``BLOCK_COUNT``.

To change the width or the energy limit, firmware clears run and
input_enable, waits until ``STATUS.running`` reads 0, writes ``CTRL`` with
flush, writes the new values and starts again. Queued client bits are lost
by the flush. A lattice reload follows the same stop, and the next group
waits for the priming that each lattice write starts.

Speed grade 1.125 GHz
=====================

The speed grade for 144 GBd (see *ess_slice specification*, Speed grade
1.125 GHz) is identical to release 1.2 at the ports and in every cycle. Every
port and its width, edge and meaning, the reset behaviour, the register map
with ``STATUS.group_lanes``, and the cycle timing of fills, groups, labels
and the pass-through are as specified above. The grade runs the same
testbench as release 1.2.

For an integrator the clocks differ, and with them the two reset budgets,
which stay at half a period:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.2
     - Speed grade
   * - ``clk``
     - 1.0625 GHz (941.18 ps)
     - 1.125 GHz (888.89 ps)
   * - ``aclk``
     - 531.25 MHz (1,882.35 ps)
     - 562.5 MHz (1,777.78 ps)
   * - ``rst_n`` budget
     - 471 ps (50%)
     - 444 ps (50%)
   * - ``aresetn`` budget
     - 941 ps (50%)
     - 889 ps (50%)

``aclk`` is still the divided clock from the same divider as ``clk``,
synchronous 2:1, with every rising edge aligned with a rising edge of
``clk``. Every other external delay is the same in picoseconds as in the port
table (420, 375, 500 and 940 ps), so the neighbours keep their budgets and
the slice absorbs the shorter period inside. Scan shift stays at 100 MHz with
4 ns budgets.
