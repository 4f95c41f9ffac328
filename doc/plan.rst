Mataro-BIN design plan
======================

Mataro-BIN (``mbin_top``) is the bitmask binning writer of a geometry pipe.
For every batch of up to 128 primitives it records one bit per primitive for
each screen tile that the primitive's bounding box touches. When the batch
closes, it writes an offset table and one record per tile to memory, each
record either dense or run-length coded. Four identical hardened slices
(``mbin_slice``, instances ``u_slice0`` to ``u_slice3``) hold the tiles,
interleaved by tile coordinate, and bin and encode them. The top takes
primitives on the west edge and broadcasts them to the slices. It merges the
slices' records in raster order and writes them through an AXI4 write master
on the east edge. A register port on its own clock sits on the south edge. The
block is built on ASAP7 with ``core_clk`` at 1.0 GHz and sustains two tile
columns merged per cycle. The ports and registers are specified in the
Mataro-BIN interface specification, and this plan gives the design behind
them, its clocking, timing and floorplan.

Release 1.2 gates the top's intake data registers and its east strip's
register block, batch table, batch context and bridge behind two more clock
gates, so that the top's idle power falls (Clock gating and idle power). The
ports keep the cycle behaviour of release 1.1.1.

Release 1.1.1 changes no RTL: it writes each level's timing model as a late
and an early Liberty view and times the resets against their clocks
(Mataro-BIN integration notes, Timing models; ``runs/release_1_1_1.rst``).
Its design is that of release 1.1.

This plan describes release 1.1 (commit d80eb23), which registers every
signal between the top's strips, releases the core reset through a tree of
registers and keeps the top's clock branches on the upper layers. Two clean
builds of d80eb23 were signed off at both levels by ``make signoff``
(``runs/release_1_1.rst``); release 1.0.1 (commit 56b9fb9) was the release
before it (``runs/release_1_0_1.rst``). Figures in this plan name the run
that made them, and those from before release 1.1 are for the design of
release 1.0.

Data flow
---------

Intake and broadcast
~~~~~~~~~~~~~~~~~~~~

The intake (``mbin_intake``, west strip of the top) registers the primitive
port and decides where each word belongs. While no batch is open, every word
is held until ``CTRL.ENABLE`` is set, the next batch table entry is valid and
a context slot is free, which it is unless two batches are still open or
flushing. Every word waits for all four ``bin_ready`` before it is broadcast.
When a batch opens, the intake captures the screen size and the AXI
attributes for it, and the batch table clears the entry's valid flag two
cycles later. The intake counts primitives and closes the batch on ``close``
or after the 128th primitive.

Every signal between the intake and the east strip leaves a register and
arrives at one, with only repeaters between them. The intake sends the open
and the close of a batch, the batch's screen size and AXI attributes and its
batch flag from registers of its own. The top takes the open, the close and
the flag again in the east strip, so the batch table and the batch context
see an open or a close two cycles after the intake decides it. The completion
that frees a context slot comes back the same way. The intake therefore keeps
its own count of free context slots, taken at each open and given back two
cycles after each completion, and its own copy of the table's flag for the
next entry. After an open it waits three cycles, until that copy shows the
next entry, before it lets the next open through. The intake's copies of the
``CTRL``, ``SCREEN`` and ``AXI_ATTR`` registers, loaded from the registers and
not from the write data, trail each register write by one cycle, and the
clipping and the opening batch read only those copies. A word that the port
has taken opens its batch even if the ``CTRL.ENABLE`` copy falls in the next
cycle.

``make prove-intake-table`` proves, on the intake, the batch table and the
batch context joined by these registers, that every open reaches the table on
a valid entry and the context on a free slot, and that each context slot is
counted exactly once, as free in the intake, on its way between the strips or
allocated. The proof runs 48 cycles from reset and then proves the induction
step, which closes at eight cycles. The context's completion is left free in
it, except that it comes only for the oldest allocated slot and not in reset.
The batch table and the batch context also assert these conditions in every
bench run.

.. list-table:: Cycles added between the strips in release 1.1
   :header-rows: 1

   * - Signal
     - From
     - To
     - Added cycles
   * - open and close of a batch, with its settings
     - intake
     - batch table and batch context
     - 2
   * - completion of a batch
     - AXI master
     - the intake's count of free context slots
     - 2
   * - flag of the next table entry
     - batch table
     - the intake's copy
     - 1
   * - batch open flag
     - intake
     - ``STATUS`` bit 8
     - 2, so that it changes on the edge where the batch context takes the
       open or the close
   * - completion of a batch
     - AXI master
     - ``STATUS`` bit 9
     - 2 after the slot is freed, so that a completion reaches ``STATUS``
       three edges after its response is taken, as an open or a close does
       after its word is taken
   * - wake of the slice clocks
     - intake
     - slice clock gate enables
     - 1, counted from the word that the port accepts
   * - release of the core reset
     - synchronizer
     - every register of the core domain
     - 1
   * - lengths and data beats of the slices
     - each slice's ``len_*`` and ``flush_*`` ports
     - the merger's receive FIFOs, through a landing register each
     - 1

The words that open two batches are taken at least six cycles apart,
against two before: an open in cycle t lets the intake decide again in cycle
t + 4, and ``prim_ready`` then takes the next opening word in cycle t + 5, so
that it opens in cycle t + 6. A freed context slot reaches the intake's count
three cycles after the edge where the last write response of its batch is
taken, and ``prim_ready`` can rise for an opening word on the edge after
that. A batch holds its context slot for far longer than either, so the rate
of opens is bound by the two slots as before. The close reaches the batch
context before the closing word's first tile reaches the merger, and the
landing registers of the receive FIFOs add one cycle to the flush latency,
which comes to 19 cycles. The receive FIFOs keep a place for a word in their
landing register, so each holds three words and the landing one.

The intake clips each box to the screen and sends it in global tile
coordinates of 6 bits, with ``bin_hit`` low when nothing of the box is left.
Every word carries the screen size of its batch (``bin_width_m1``,
``bin_height_m1``). The word passes two registered broadcast stages. The first
is in the west strip, and the second is duplicated, one copy next to the
``bin_*`` pins of the west slices and one in the junction of the channels next
to those of the east slices.

Slice pipeline
~~~~~~~~~~~~~~

Each slice holds two batch buffers of 512 tiles x 128 bits. One buffer bins the
open batch while the other flushes the batch before it. A tile's word is split
into lanes of ``GROUP_WIDTH`` (G = 32) bits, and lane p holds primitives 32p to
32p + 31.

Bin FIFO
   A fall-through FIFO of eight words takes every word with ``bin_valid``
   high. Its words are converted to slice-local coordinates as they load the
   rectangle registers. ``bin_ready`` follows the rule of the slice ports
   below.

Transposer
   Two sets of G rectangle registers hold the group that is binning and the
   final group of the batch that is flushing. A pass scans the slice's tiles in
   order of scan index k, one tile a cycle, and compares the tile against the
   rectangles of its group. The result is one G-bit column, bit j for
   primitive 32p + j. A word without a primitive, or with ``bin_hit`` low,
   takes its bit index and matches no tile.

Scheduler
   A pass of the binning buffer starts once its group is complete, either with
   G primitives or with the close. In every cycle the scheduler gives the
   transposer to the final pass of the flushing buffer if the encoder can take
   a tile, and otherwise to the binning buffer's pass. A close that arrives
   while a pass over an earlier group of its batch is still running waits for
   that pass to end, because the final pass reads the lanes that it writes.

Bank writer
   Tile k is held in bank k[0] at row k[8:1], and each word spans two
   fakeram_256x64 macros. The lo macro holds bits 63:0 (lanes 0 and 1), and
   the hi macro bits 127:64 (lanes 2 and 3). The bank map page gives every
   instance. Pass p writes only the half that holds lane p. The first pass
   into a half (p = 0 into lo, p = 2 into hi) writes the column into lane p
   and zeros into the half's other lane, without a read. The other half is
   not written, so the hi macro keeps whatever it held until pass 2. The
   second pass into a half (p = 1 or 3) reads that half, merges the column
   into lane p in the next cycle and writes the half back in that same cycle.
   This is the one-cycle read-modify-write loop. Consecutive tiles of a pass
   alternate banks, so each macro reads in one cycle and writes in the next.

   The first tile of a pass falls in the bank written last when the number of
   tiles K is odd, and K = 1 makes it the same tile. The next group's words are
   loaded between two passes of one buffer, so the next pass starts at least
   two cycles after the last write and its read returns the written word.

Final pass
   The pass of the batch's last group p is the flush, and the group may be
   partial or empty. The finished word takes lanes below p from the macros,
   lane p from the column, and zeros above p, so a final pass with p = 0 reads
   nothing. Nothing is written back. The buffers are never cleared, and this
   rule is what keeps an older batch's bits, or the unknown contents after
   reset, out of a short batch.

Flush encoder
   The encoder forms the run-start mask of the word (bit i set where bit i is
   one and bit i - 1 is zero, with bit -1 counted as zero) and counts its ones
   (R). The record is 0 units for R = 0, R units for R up to 7 and the 8-unit
   dense word otherwise. The
   length is known at the count stage and leaves on ``len_*`` ahead of the
   data, so the merger can build offsets before the records arrive. The later
   stages extract up to seven start and length pairs and pack the units, at
   most four per ``flush_*`` transfer. The encoder takes one tile a cycle in
   at most four stages.

Merger
~~~~~~

The flush merger (``mbin_merge``, east strip) starts when it is idle and the
batch context's merge slot holds an allocated batch that is not yet merged. On
that edge it takes the slot's screen size into registers of its own, and it
walks the tiles in global raster order from the next cycle. The slot's size was
written when the batch opened and stays until the batch completes, so the copy
equals it for the whole merge. Tile (x, y) comes from slice 2 (y mod 2) +
(x mod 2), so two tiles next to each other in raster order always come from
two different slices, also where the first ends a row. The merger adds the
lengths of two such tiles a cycle to the running offset, across row ends, so a
batch of T tiles takes T / 2 cycles (rounded up) on every screen shape, one
tile wide included. It packs the offsets into 128-bit table beats
of eight entries and the records into data beats, as two streams for the AXI
master. The final offset is the data region's length and goes to
``LAST_LENGTH`` when the batch completes. The merger knows each slice's tile
count from the batch's screen size, so a slice without tiles costs nothing.

The merger decides which records to take from registers alone. Its queue of
record slices keeps the head and the second entry in registers, each receive
data FIFO keeps the last flag and unit count of its head and second word in
registers, and each receive length FIFO keeps its head and second length in
registers. Each of these registers is loaded from the entries as they stand
after the cycle's pushes, with a word pushed in that cycle taken from the push,
at the place that the cycle's pop moves it to. The pop, decided last, only
selects among them. They hold the same values as the entries whenever the queue
holds those entries, and they add no cycle.

``make prove-rx-heads`` proves this for the receive FIFOs. ``make
prove-order-queue`` proves it for the queue of record slices, together with
the size copy, on the merger joined to the batch context and the AXI master.
That proof runs 12 cycles from reset out of any start state and then proves
the induction step, which closes at two cycles. It times all three units on
one clock, although the merger and the master run on the flush clock behind
its gate and the batch context on the east clock, and it takes as given that an open comes only into a free context
slot, which ``make prove-intake-table`` proves.

AXI write master and staging
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI write master (``mbin_axi_wr``, east strip) cuts each region into
bursts of at most 16 beats that never cross a 4 KB boundary. The table starts
at the base address B and the data region at B + 16 TB. Write addresses go out
in batch order, and a batch's first burst waits until the previous batch's
last burst has been issued.

Table beat 0 is a burst of its own, and its AW goes out at the close once the
previous batch's bursts are out. The other table beats form bursts of at most
8 beats, cut at 128-byte address boundaries and at the table's end, and each
is issued only when all its beats wait in the 8-beat table FIFO. Cutting at 8
beats lets the FIFO hold the longest table burst whole, so a burst never waits
for beats that a full FIFO holds back in the merger. A data
burst (at most 16 beats, cut at 256-byte boundaries and at the region's end)
is issued once the merger's running offset shows that all its units are fixed.
Its beats then depend only on records of tiles whose lengths have already been
taken, which the slices deliver whatever the state of the length channel, so W
never waits on data that is itself held behind W. The burst decision is made
from registered state over three cycles, which a burst of 8 or 16 beats hides.
AWs go out in the order of their bursts on W, and ``axi_wvalid`` may lead
``axi_awvalid`` as the interface allows.

The write data register has a skid register behind it, which holds a beat's
data and last flag. The queues hand over the next beat of the oldest burst
whose AW is planned, in W order, whenever the skid register is empty, which is
a registered condition. A beat handed over while the write data register is
full and not taken waits in the skid register, and the next edge with
``axi_wready`` high moves it out first. ``axi_wready`` therefore selects only
between holding and loading the write data, last and valid registers and the
skid's valid flag, and reaches no count or pointer. Reset clears both valid
flags and ``axi_wlast``. The skid adds no cycle: with the write data register
free, a beat goes straight into it as before. Under back-pressure the queues
run one beat ahead of W, so a burst's AW may be planned a cycle earlier than
before; the order of AWs and of W beats is unchanged. The write data, skid and
write queue registers sit in a band beside the staging macros, about 60 um
from the AXI pins, and ``axi_wready`` reaches them through its 550 ps input
budget with a buffer tree and one select.

Data beats go through a 4-beat flop FIFO in front of W. A beat bypasses the
staging buffer (``u_data_staging``, two macros, 256 beats) whenever the
buffer is empty, and is written to it only when the flop FIFO is full. While
the buffer holds beats, the merger pauses in each cycle in which the buffer is
read, so the buffer drains at one beat a cycle, because a single-port macro
can't write and read in one cycle. A dense batch therefore keeps W near one
beat a cycle (``dense_beat_rate`` 0.962 in the backpressure run).

The master counts the responses of each batch. A batch is complete when the
response to its last burst arrives, and that response updates ``DONE_COUNT``
and ``LAST_LENGTH``. A response other than OKAY sets ``ERROR.BRESP``, and the
batch still completes.

Registers and the bridge
~~~~~~~~~~~~~~~~~~~~~~~~

The register block (``mbin_csr``, south end of the east strip) holds the
registers listed in the interface specification. The 64-entry batch table is
kept beside it by its own control (``mbin_batch_table``, instance
``u_table_control``) in the 64x28 macro, one entry of base address bits 31:4
per row. The entries' valid flags, the next entry and the macro belong to the
batch table alone, so a register write and a batch opening on one entry are
ordered in one place. The table sends the intake the flag of its next entry
from a register. A batch opening reads its entry from the macro, and a
register access that meets it on the macro is served one cycle later.

The bridge has a register-port side on ``reg_clk`` and a core side on
``core_clk``. The register-port side captures ``csr_we``, ``csr_addr`` and
``csr_wdata`` with ``csr_req`` and holds them in a request register until the
transfer ends. The core side sees the request through a two-flop synchronizer,
performs the access, holds the read data and raises its acknowledge. The
register-port side sees that acknowledge through its own two-flop
synchronizer and raises ``csr_ack``. The return to zero runs the same way. The
settings that the intake samples when a batch opens (``CTRL``, ``SCREEN``,
``AXI_ATTR``) are copied into registers in the west strip one cycle after a
write, still before ``csr_ack`` rises, so the long path from the register
block is a full cycle.

Slice ports
-----------

Every slice port is registered next to its pin. ``GROUP_WIDTH`` (G) is 32.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - slice clock, gated at the top
   * - ``core_rst_n``
     - in
     - core reset, already synchronized at the top; retimed by one flop inside
   * - ``cfg_slice[1:0]``
     - in
     - slice index, tied at the top; bit 0 is the tile column parity, bit 1
       the tile row parity
   * - ``bin_valid``
     - in
     - a broadcast word is present; every word with ``bin_valid`` high is taken
   * - ``bin_ready``
     - out
     - registered; high when the bin FIFO has room for at least 4 words more
       than it holds, which covers the words in flight in the top's broadcast
       pipeline (at most 3 after ``bin_ready`` falls)
   * - ``bin_x_min[5:0]``, ``bin_x_max[5:0]``, ``bin_y_min[5:0]``,
       ``bin_y_max[5:0]``
     - in
     - the primitive's box clipped to the screen, in global tile coordinates
   * - ``bin_hit``
     - in
     - the clipped box is not empty
   * - ``bin_prim``
     - in
     - the word carries a primitive (``has_prim``)
   * - ``bin_close``
     - in
     - the word closes the batch (including the automatic close on the 128th
       primitive)
   * - ``bin_width_m1[5:0]``, ``bin_height_m1[5:0]``
     - in
     - the batch's screen size minus one, sent with every word; the slice
       takes it from the first word of each batch
   * - ``len_valid``, ``len_ready``
     - out, in
     - length side channel, valid/ready
   * - ``len_units[3:0]``
     - out
     - record length of the next tile in the slice's raster order, 0 to 8
   * - ``flush_valid``, ``flush_ready``
     - out, in
     - record data channel, valid/ready
   * - ``flush_data[63:0]``
     - out
     - up to four units of a record, the first in bits 15:0
   * - ``flush_units[2:0]``
     - out
     - units in the transfer, 1 to 4
   * - ``flush_last``
     - out
     - last transfer of the tile's record
   * - ``stat_idle``
     - out
     - registered; the bin FIFO, both rectangle sets, the scan, the encoder
       and both output channels are empty
   * - ``scan_en``
     - in
     - shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan chains; outputs tied low until stitching

A slice tile at local column ``lx`` = x / 2 and row ``ly`` = y / 2 has scan
index k = ``ly`` Ws + ``lx``, where Ws = (W + 1 - ``cfg_slice[0]``) / 2 and
Hs = (H + 1 - ``cfg_slice[1]``) / 2 (integer division). A slice with Ws or Hs
of 0 holds no tile, sends no length and no data, and still closes each batch.
Length and data follow the local raster order, which is the global raster
order restricted to the slice. Tiles with a length of 0 send no data
transfer. Valid/ready transfers happen at a rising edge where both are high.

The length channel carries no last-tile flag. The top walks each batch from its
own copy of the screen size and never read the slice's ``len_last`` output, so
that port and the logic behind it were removed at commit 8a3b462: the
scheduler's ``tile_last``, the ``word_last`` of both bank writers, the
encoder's last flags, one bit of the eight-entry length queue and the
``len_last`` flop. The slice now synthesizes to 24,079 cells instead of 24,094.
It was rebuilt from synthesis at 8a3b462 and signed off again (SIGNOFF PASS,
28 checks, setup +7.4 ps, hold +7.4 ps, recorded in the sign-off table of the
runs). The top was rebuilt as well, because the slice abstract changed.

Memories
--------

Every macro sits behind a wrapper (``mbin_sram_256x64``, ``mbin_sram_64x28``)
with the project's own simulation model, in which a write replaces the word.
Read data is valid only in the cycle after a read with ``ce_in`` high and is
unknown in every other cycle, so you must not use it outside that cycle. The
bank map page places every instance.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Count
     - Use
     - Power for IR
   * - ``u_buf<b>_bank<n>_<lo|hi>.u_macro`` in each slice
     - fakeram_256x64
     - 8 per slice, 32 in all
     - batch buffer b, bank n, bits 63:0 (lo) or 127:64 (hi)
     - 2.0 mW each
   * - ``u_axi_wr.u_data_staging.u_staging_lo.u_macro`` and
       ``u_axi_wr.u_data_staging.u_staging_hi.u_macro`` in the top
     - fakeram_256x64
     - 2
     - staging buffer, bits 63:0 and 127:64 of a beat
     - 2.0 mW each
   * - ``u_table_control.u_batch_table.u_macro`` in the top
     - fakeram7_64x28
     - 1
     - batch table, base address bits 31:4
     - 0.6 mW

The block holds 35 macros. Each has a read latency of one cycle.

Memory release
--------------

The foundry has withdrawn the 256x128 single-port macro (fakeram_256x128) for
yield. The set-up script removes it from the installed macro set when the
build area is made, and synthesis fails if any netlist names it. Each slice is
rebanked onto eight 256x64 macros. A 128-bit word now spans a lo and a hi
macro of one bank, and the bank writer adds the half select to the one-cycle
loop. The read latency stays at one cycle, so the pipeline, the flush latency
and the merge rate are unchanged. The release is accepted when the macro-set
check passes and the testbench's ``merge_rate`` and ``flush_latency`` figures
meet their limits.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Pin
     - Clocks
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - west edge
     - everything except the register-port side of the bridge
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - 100 MHz
     - south edge
     - the register-port side of the bridge

In ``shift`` mode ``scan_en`` is 1. ``core_clk`` also clocks geometry setup and
enters next to the primitive port. The top's clock tree reaches the four
slice clock pins early by the slices' own insertion delay, so the registers on
both sides of a slice port see one balanced clock. Each slice clock passes a
top-level gate placed next to the slice's clock pin.

The top's tree is the tree builder's, with sink clustering. A trunk of the
top's own (``flow/clock_trunk.tcl``, ``set clock_trunk 1`` in
``flow/mbin_top.tcl``) runs BUFx12 stops about 100 um apart from the clock
pin east along the centre channel, hangs the slice gates and the registers in
the channel on the stops beside them, and splits at the east end into a tap
for the east strip's free registers, a tap for the flush gate and a return
along the channel to the west strip, so that both strips share the whole
trunk. Delay buffers then balance the branches on placement wires. Its
routed tops read the strips 25.5 ps apart, against 22.1 ps with the
builder's tree, and closed with less setup, so the flow leaves it off
(``runs/top_margin.rst``, ``runs/clock_tree.rst``).

Each reset is asserted asynchronously and released through a two-flop
synchronizer (``mbin_reset_sync``) in its own domain. Everything else uses a
synchronous reset, because ASAP7's scan flops have none. The core reset's
synchronizer feeds one register for each region (``mbin_reset_tree``): the
west strip, the slices with their clock gate enables, and the east strip.
Every region therefore enters and leaves reset on the same edge, one cycle
after the synchronizer, and ``make prove-reset-tree`` proves it. The slices
take their region's reset and retime it by one flop. Data registers
carry no reset where a reset valid flag guards them, and the request holding
registers of the bridge have none so that a reset can't change a request that
the other side may still perform.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

You must hold a reset, with its clock running, until every state that it
clears has seen it. The interface specification sets 16 ``core_clk`` cycles for
``core_rst_n`` and 4 ``reg_clk`` cycles for ``reg_rst_n``. They are derived as
follows.

.. list-table::
   :header-rows: 1

   * - ``core_rst_n`` needs
     - Cycles
   * - the core side's request synchronizer shows the present level of
       ``csr_req`` before the core side leaves reset (two stages)
     - 2
   * - the region reset registers
     - 1
   * - the gate enable registers open every slice clock gate
     - 1
   * - the retiming flop inside each slice
     - 1
   * - the deepest chain of data registers without a reset that feeds a
       control output refills from reset values (at most 8 stages, a rule for
       the RTL)
     - 8
   * - total
     - 13
   * - margin
     - 3
   * - minimum
     - 16

.. list-table::
   :header-rows: 1

   * - ``reg_rst_n`` needs
     - Cycles
   * - the register-port side's acknowledge synchronizer shows the present
       level of the core side's acknowledge (two stages)
     - 2
   * - the bridge state register
     - 1
   * - margin
     - 1
   * - minimum
     - 4

The synchronizer rows guard against a stale level. If the core side left
reset while its synchronizer still showed a request that had already ended, it
would raise a spurious acknowledge, and the register-port side could take it
for the acknowledge of its next request.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A ``core_rst_n`` alone returns the core domain to its reset state. Open and
flushing batches are dropped, the batch table's valid flags are cleared and
its memory keeps its contents. The AXI4 fabric port must be reset with it, as
the integration notes require. The core side of the bridge returns to idle
with its acknowledge low. If the register-port side still holds a request,
the core side sees it after the release and performs it, possibly a second
time. This is harmless because every register write is idempotent, and the
transfer completes on the register port.

A ``reg_rst_n`` alone returns the register-port side to idle with ``csr_ack``
and its request low. The core side sees the request fall and lowers its
acknowledge. A request that the core side had already seen is performed in
full with the held address and data, and one that it had not seen is never
performed. The register-port side takes no new request while the synchronized
acknowledge is still high.

The slices leave reset one cycle after the top. They hold ``bin_ready`` low in
reset, and the intake broadcasts nothing until all four are high, so a
primitive offered in the first cycle after the release waits at the port. A
core reset also clears ``CTRL.ENABLE`` and the batch table's valid flags, so
``prim_ready`` stays low until both have been written again.
``prim_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low
while the core domain is in reset, and ``csr_ack`` is low while the
register-port side is in reset.

Clock gating and idle power
---------------------------

Idle means clocks running and no batch open. Release 1.2 gates the top's
registers by region, so that in idle only the ``core_clk`` tree up to the
gates and a small set of registers that must watch the ports and the east
strip stay clocked. Release 1.2 aims at 10% of the top's own full load for the
top alone and 4.0% for the block.

On the routed levels of release 1.1.1 (build 4 of 5131ffb, ``make
idle-ratio``) the top drew 1.951 mW in idle against 11.001 mW at full load
(17.7%), and the block 6.5%. Of the top's idle power, 0.906 mW was the clock
tree, 0.983 mW the registers and 0.062 mW the rest. The registers drew about
1.26 uW each, and about 780 of them were clocked without a gate. Release 1.2
leaves about 150 registers on the free clock, which gives about 0.19 mW, and
stops the leaf buffers of the gated branches, about two thirds of the tree's
idle power. The estimate for the top in idle is therefore 0.5 to 0.6 mW, 5%
of full load, and the block 2.2%, both with room below the targets. Build C
of release 1.2 measured 6.8% and 2.9% (Idle ratio of the block, below).

Every gate is an ``mbin_clock_gate`` cell in ``mbin_slice_clock``. Its test
pin takes ``scan_en``, so every gate is open in ``shift`` mode. Every gate is
open while its region is in reset, so each region's registers see their reset
with the clock running. Each enable is formed from registers only, either
directly or through a few gates, and the gate's latch holds it through the
high phase. An enable that is high in a cycle passes the edge that ends that
cycle, which is the edge on which the registers behind the gate act on it.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Enable
   * - ``u_slice_clock/g_slice_gate[i]``
     - slice ``u_slice<i>``
     - the register ``slice_enable[i]``, loaded with the intake's
       ``slice_wake`` or a low ``stat_idle[i]``, and set in reset
   * - ``u_slice_clock/u_flush_gate``
     - the merger, the AXI master, the staging macros and the AXI port's
       reset flag (``east_rst_done``), whose only rise comes on the edge
       that releases the east strip
     - reset of the east strip, a context slot allocated, or
       ``context_seen`` (the same a cycle before)
   * - ``u_slice_clock/u_west_gate`` (new in 1.2)
     - the intake's data registers: the queue entries, the broadcast words
       of both stages, the batch's screen size and the open's settings
     - reset of the west strip, ``pin_valid``, a word in the intake queue,
       or ``stage1_valid``
   * - ``u_slice_clock/u_east_gate`` (new in 1.2)
     - the register block, the batch table with its macro, the batch
       context, the core side of the bridge except its request
       synchronizer, the east strip's crossing registers, the flush gate's
       context copy (``context_seen``) and the east strip's reset register
     - the flush gate's enable, the reset synchronizer's output low, a
       crossing register or its source differing (``crossing_wake``), or
       the bridge busy (its synchronized request high, or its state not
       idle)

The east gate's enable contains the flush gate's, so the east strip's
registers see every edge on which the merger or the AXI master can raise a
completion, an error or a merged flag. Because the east gate also follows
the context flags, it runs for the whole of every batch.

First edges
~~~~~~~~~~~

Each case below gives the first edge that a gated register needs and the
register that opens its gate for it. No case waits for a gate, so every port
keeps the cycle behaviour of release 1.1.1.

.. list-table::
   :header-rows: 1

   * - Case
     - First edge that needs a gated clock
     - Opened by
   * - first primitive after idle, accepted on edge 0
     - edge 1: the word enters the queue or stage 1, and an open loads the
       batch's size and settings
     - ``pin_valid``, set on edge 0 (west gate). The word and
       ``pin_valid`` are on the free clock, so edge 0 needs no gate.
   * - the open reaches the east strip
     - edge 3: the batch context allocates a slot, the table's macro reads
       the entry
     - ``open_event``, set on edge 1, passes edge 2, on which the crossing
       register ``open_fire`` is set, and ``open_fire`` passes edge 3 (east
       gate)
   * - the word reaches the slices
     - edge 3 or later: the slice input register
     - ``slice_enable``, set on edge 1 from ``slice_wake``, which the
       accept sets on edge 0, as in release 1.1
   * - a bare close (a word with only the close flag)
     - as for a primitive: the close is a word through the same queue and
       stages, and an open with a close allocates a slot as any open does
     - the same registers
   * - register-port access while idle
     - the edge after the synchronized request rises: the bridge samples the
       held request and leaves its idle state
     - the synchronized request (east gate). It stays open until the bridge
       is idle and the request has fallen, which covers the register block's
       access, the batch table's macro and the acknowledge.
   * - read of a core-side register while idle
     - as above. The value is read from registers behind the east gate,
       which hold their state while the gate is closed.
     - the same
   * - ``core_rst_n`` asserted
     - every edge while the region is in reset
     - the region reset registers, which take the synchronizer's
       asynchronously cleared output on the next edge. Each gate's enable
       contains its region's reset, so the gate passes every edge up to and
       including the one on which the region leaves reset.
   * - ``reg_rst_n`` asserted alone
     - the core side sees the request fall and lowers its acknowledge
     - the bridge's state is not idle while its acknowledge is high, so the
       east gate stays open until the acknowledge has fallen
   * - both resets together
     - as for ``core_rst_n``
     - the same
   * - ``shift`` mode
     - every edge
     - ``scan_en`` on every gate's test pin
   * - ``func`` capture after shift (``scan_en`` low)
     - the capture edge
     - the gates follow their enables, which the shifted state sets.
       Registers behind a closed gate keep their shifted value, as a
       test pattern generator expects of a gated flop.

Every register behind a gate must also reach its resting value on an edge that
the gate passes, since the gate closes as soon as its enable falls. Behind the
west gate, every register acts no later than the edge on which its word enters
stage 2, which ``stage1_valid`` passes. Behind the east gate, every register
acts on a completion, an error or a merged flag no later than the edge after
the batch context frees its last slot, which ``context_seen`` passes, and on a
register access before the bridge returns to idle. ``make
check-gates-transparent`` holds the RTL to these rules. It runs the directed
test twice, once as designed and once with both enables tied high, and
compares every output after every edge.

The intake's settings copies take the register block's settings every
cycle on the free clock. A register write while idle therefore reaches them
one cycle after it lands, as in release 1.1.1, and an open always loads the
settings of the last completed write.

Enable timing
~~~~~~~~~~~~~

Each enable is timed as a clock gating check at its gate. The gates are
ahead of their branch's insertion delay, so an enable has less than a period
from its registers. The west gate's enable leaves the west strip's reset
register, ``pin_valid``, the two bits of the queue count and
``stage1_valid``. The east gate's enable leaves the east strip's reset
register and the reset synchronizer, the two allocated flags of the batch
context, ``context_seen``, the crossing registers with their sources in the
west strip (``open_event``, ``close_event``, the batch flag) and the
completion, the second stage of the bridge's request synchronizer and the two
bits of the bridge's state. The sources in the west strip reach the east gate
through about 300 um of repeated wire. Both gates are placed by the global
placer between their enable registers and their registers. The gates' positions and the enables' margins
at placement are in ``runs/release_1_2.rst``.

Still clocked in idle
~~~~~~~~~~~~~~~~~~~~~

Every register that stays on the free clock is held in the west strip, next
to the ``core_clk`` pin, so that the free registers' tree stays there. In
build B, 14 of its 137 registers sat in the centre and east, and the tree
that reached them spanned the die and drew 1.2 mW in idle
(``runs/release_1_2.rst``).

.. list-table::
   :header-rows: 1

   * - Registers
     - Why they stay on the free clock
   * - ``core_clk`` tree up to the gates, with the port repeaters and the
       delay buffers that give the slices their early clock
     - they feed the gates
   * - the pin register (``pin_word``, ``pin_valid``), ``ready_held`` and
       ``prim_ready``
     - a word can be accepted on any edge, and ``prim_valid`` can't reach a
       gate's enable: the gate would capture a port path more than 30 ps
       ahead of the mean clock, which sign-off's port skew check rejects
   * - the intake's control: batch flag and count, queue pointers and count,
       stage valid flags, free slot count, open wait, copies of the table's
       flag, the freed slot and the slices' ready, hold-off and wake
     - they decide ``prim_ready`` and the slice wake in idle, and the
       east strip can free a slot on any edge
   * - the intake's settings copies
     - they follow register writes, which come on any edge
   * - the intake's registers on the crossings to the east strip
     - they carry the intake's events, and they open the east gate
   * - the reset synchronizer and the reset registers of the west strip and
       the slices, the bridge's request synchronizer, and the slice gates'
       enable registers
     - they watch the resets and the register port, and open the gates
   * - the register-port side of the bridge, on ``reg_clk``
     - it serves the register port

Idle ratio of the block
~~~~~~~~~~~~~~~~~~~~~~~

The limit applies to the whole block, since the SoC's standby budget counts
the block and not its levels. The ratio is::

   R = (P_top,idle + sum over i of P_slice_i,idle)
       / (P_top,full + sum over i of P_slice_i,full)

Each P is the standard-cell power (internal, switching and leakage) of the
top's own cells or of slice copy ``u_slice<i>``, at the typical corner with the
extracted parasitics of both levels. Macros are left out. Both windows come
from one run of the testbench's ``workload`` test. Full load is the window from
``workload_start_ns`` to ``workload_end_ns``, from the first primitive
accepted to the last B response. Idle is the window from ``idle_start_ns`` to
``idle_end_ns``, the 2 us that start 200 ns after that response.

Each slice copy takes its own activity from that run. The copies hold
different tiles, so their load depends on where the primitives fall, and each
copy's clock gate closes on its own ``stat_idle``. A slice bench run, or one
copy counted four times, would bring traffic and windows that the top never
saw. The levels' own ratios can't be added either, because their full-load
powers differ, so only the sums above are divided.

You measure it with ``make idle-ratio``. The RTL testbench run gives the window
markers. A gate-level run of the whole block (Verilator, the final netlists of
both levels, cell models made from the kit's Liberty) then dumps one activity
file per window and must print the same markers. OpenSTA reads the top's final
netlist over four copies of the slice's, both SPEFs and each window's
activity, and sums the power of every standard cell. The check fails when a
slice copy is missing, when less than 95% of the cell pins of the top or of a
copy take their activity from the simulation, and when R is above 15%. No
clock is defined in that session, because OpenSTA would give every clock pin
the full clock rate and ignore the gates. OpenSTA keeps no activity on a
macro's outputs, so the cell pins that macros drive (0.5% of the top's and
0.4% of a slice's) count without one.

.. list-table::
   :header-rows: 1

   * - Standard cells
     - Idle (mW)
     - Full load (mW)
     - Ratio
   * - top
     - 0.751
     - 11.056
     - 6.8%
   * - ``u_slice0``
     - 0.054
     - 5.534
     - 1.0%
   * - ``u_slice1``
     - 0.054
     - 5.527
     - 1.0%
   * - ``u_slice2``
     - 0.054
     - 5.608
     - 1.0%
   * - ``u_slice3``
     - 0.054
     - 5.605
     - 1.0%
   * - block
     - 0.965
     - 33.331
     - 2.9%

These figures are from ``make idle-ratio`` on the routed levels of release
1.2's build C (756c265, ``runs/release_1_2.rst``). Of the top's 0.751 mW in
idle, 0.508 mW is the clock tree up to the gates and the free registers' tree,
0.194 mW the registers still clocked and 0.048 mW the rest. Release 1.1.1's
top drew 1.951 mW in idle (17.7%) and 11.001 mW at full load, and its block
6.5%. The top's full load is 0.5% above release 1.1.1's.

Throughput and latency
----------------------

The sustained workload uses a screen of 64 x 32 tiles and at least four
back-to-back batches of 128 primitives, with ``prim_valid`` always high. The
boxes have random positions and a width and height of 1 to 4 tiles, and some
lie partly off the screen. The AXI slave never stalls. The merge rate is::

   merge_rate = (sum over batches of W * H * ceil(P / 32))
                / (core cycles from the first primitive accepted
                   to the last B response)

where P is the batch's primitive count. It counts tile columns of 32
primitives merged per core cycle for the whole block and must be at least 2.0.
The batches are followed by an idle window of at least 2 us, with the clocks
running and no batch open. You run it as the testbench's ``workload`` test,
which prints ``FIGURE merge_rate``.

On this screen each slice holds 512 tiles, and a batch takes four passes of 512
cycles on each slice's transposer, which gives 8,192 columns in 2,048 cycles,
a bound of 4.0. Group loads that can't overlap a pass cost up to 32 cycles for
each of the three binning passes, so about 3.7 is expected (estimate). The
merger's 1,024 cycles a batch (two tiles a cycle) and the AXI traffic of about
360 beats a batch stay below the transposer's time.

Flush latency is counted as the interface specification defines it. The
latency run uses screens of 8 x 4, 9 x 3 and 64 x 32 tiles and the narrow
screens 1 x 8, 1 x 64, 2 x 8 and 3 x 8, with 8-unit records on tiles 0 to 6 in
raster order, and prints the worst case as ``FIGURE flush_latency``, which must
be at most 20 cycles. You run it as the testbench's ``latency`` test.

Timing plan
-----------

Setup is closed at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF. The
uncertainty on ``core_clk`` is 30 ps for setup and 8 ps for hold, and on
``reg_clk`` 300 ps and 8 ps. The SRAM models are typical-only, so every macro
timing figure carries a 10% derate, and figures that rest on them are
estimates until a corner model exists.

Read-modify-write loop
~~~~~~~~~~~~~~~~~~~~~~

The loop runs from the macro's read data through the half and bank select and
the lane merge to the same macro's write data.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 1.000
   * - setup uncertainty
     - -0.030
   * - macro clock to ``rd_out``, 0.227 plus 10%
     - -0.250
   * - macro ``wd_in`` setup, 0.050 plus 10%
     - -0.055
   * - left for logic and wire
     - 0.665
   * - half and bank select (two levels), lane merge (two levels), write data
       buffer, about 40 um of wire, with 5% OCV (estimate)
     - 0.250
   * - margin (estimate)
     - 0.415

The kit's model gives 0.218 ns from clock to ``rd_out`` at every load and an
output transition of up to 0.227 ns. The budget uses the larger figure. The
loop logic sits in the buffer's channel, between the pin edges of its four
macros. The address, ``ce_in`` and ``we_in`` come from flops in the channel and
need hold buffers against the macro's 0.050 ns hold.

Other core paths
~~~~~~~~~~~~~~~~

The transposer compares each of the 32 rectangles of a set with the tile's
local column and row (four 6-bit compares and an AND) and registers the
column in one cycle. The tile's column and row counters fan out to 128
comparators, and synthesis may replicate them. The broadcast's first stage in
the west strip drives the second stage for the east slices about 160 um away,
with repeaters in the centre channel, in one cycle. Repeated wire is planned
at about 0.12 ns per 100 um at SS (estimate).

Flush latency
~~~~~~~~~~~~~

The first W beat of a batch is table beat 0. Its entries 0 to 7 need the
lengths of tiles 0 to 6. On a screen at least eight tiles wide, and on one
tile wide, tiles 0, 2, 4 and 6 are the first four tiles of slice 0, so the
wait for tile 6 has its own row. Other widths put fewer of them on one slice.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - intake register and two broadcast stages
     - 3
   * - slice input register and fall-through FIFO
     - 1
   * - scheduler and compare of tile 0
     - 2
   * - read and merge
     - 2
   * - count stage and length output register
     - 2
   * - three more tiles of slice 0, up to tile 6
     - 3
   * - landing register, top input register and offset sums, two lengths a
       cycle
     - 4
   * - table beat 0 and W output register
     - 2
   * - total (limit 20)
     - 19

The AW of table beat 0 is issued at the close, so it never delays the beat.

Ports
~~~~~

Every port of the top is registered next to its pin. Only ``axi_awvalid``,
``axi_wvalid`` and ``csr_ack`` pass one AND gate after their registers, with
the reset flag of their domain (see the design choices), and ``axi_awsize``,
``axi_awburst`` and ``axi_wstrb`` are constants. The external delay of each
group applies to inputs and outputs alike, with a minimum of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Left inside the block
   * - ``prim_*``
     - ``core_clk``
     - 0.450 ns
     - 1.000 - 0.450 - 0.030 = 0.520 ns
   * - ``axi_*``
     - ``core_clk``
     - 0.550 ns
     - 1.000 - 0.550 - 0.030 = 0.420 ns
   * - ``csr_*``
     - ``reg_clk``
     - 4.0 ns
     - 10.0 - 4.0 - 0.3 = 5.7 ns
   * - ``scan_in[86:0]``, ``scan_out[86:0]`` in ``shift``
     - ``core_clk``
     - 1.0 ns
     - 10.0 - 1.0 - 0.03 = 8.97 ns
   * - ``scan_in[87]``, ``scan_out[87]`` in ``shift``
     - ``reg_clk``
     - 1.0 ns
     - 10.0 - 1.0 - 0.3 = 8.7 ns

The scan ports take a tenth of their clock's period on the tester side. In
``func`` the ``core_clk`` chains' ports therefore take 0.100 ns.

Each slice port is registered on both sides, so a path from a top register to
a slice register, or back, spends one period on wire, clock skew and the two
registers. The longest runs are the west slices' ``len_*`` and ``flush_*``
signals, about 200 um to the merger, and the readies that return on them, and
the budget allows 250 um. The slice's own constraints give the top 0.600 ns of
the period as the input and output delay on every slice port (minimum 0).

.. list-table::
   :header-rows: 1

   * - Share of a slice port path
     - ns
   * - top register clock to output or setup
     - 0.060
   * - 250 um of repeated wire (estimate)
     - 0.300
   * - residual skew between the top and the slice
     - 0.080
   * - top reserve
     - 0.160
   * - top side, the slice's input and output delay
     - 0.600
   * - uncertainty
     - 0.030
   * - slice side, pin to port register and setup, or clock to pin
     - 0.370

The top is timed flat with each slice's timing model, so the whole path is
checked once the slices are built.

Clock crossings and exceptions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` and ``reg_clk`` are asynchronous, and only the bridge crosses
between them, through ``mbin_sync`` on the request and the acknowledge. The
request's address, data and direction are stable from before the request is
synchronized, and the core side's read data is stable while its acknowledge is
high. Every register-to-register path between the two clocks is therefore
bounded by one core period as a datapath-only maximum delay, in both
directions.

The top's constraints hold these exceptions and no other. Each one carries its
reason beside it in the constraints.

.. list-table::
   :header-rows: 1

   * - Exception
     - Paths
     - Reason
   * - maximum delay 1.0 ns, datapath only, no hold check
     - every register-to-register path from ``reg_clk`` to ``core_clk``: the
       request into its synchronizer and the held address, write flag and
       data
     - the held values are stable from before the request is synchronized,
       and ``reg_clk`` clocks only the register-port side of the bridge
   * - maximum delay 1.0 ns, datapath only, no hold check
     - every register-to-register path from ``core_clk`` to ``reg_clk``: the
       acknowledge into its synchronizer and the read data into the register
       that drives ``csr_rdata``
     - the read data is held while the acknowledge is high
   * - setup false path, in the flow's variant only
     - from ``scan_en``
     - sign-off holds ``scan_en`` constant in both modes, and it only changes
       between shift and capture. The flow leaves it free, so that repair
       buffers its fanout and fixes hold on the shift paths

Since release 1.1.1 the resets carry no exception. Each is an input timed
against its own clock, 450 ps (``core_rst_n``) and 4.0 ns (``reg_rst_n``)
after the mean clock arrival at most and 0 at least, by recovery and removal
at its synchronizer and at the port registers that it clears, so that the
block's timing model carries it as setup and hold (Mataro-BIN integration
notes, Resets and Timing models). Until then each was bound by a maximum
delay of one period that ignored clock latency, with no removal check, which
no model could carry.

``scan_en`` is held by case analysis at 0 in ``func`` and at 1 in ``shift``,
so that each mode times only its own path through the scan multiplexers and
clock gates. It is left free in the flow and while the flow writes the Liberty
view, which then keeps the arcs of both modes. The slice's constraints hold
the same case analysis and the same setup false path from ``scan_en`` in the
flow's variant, and no other exception.

SLVT cells may make up at most 32% of the cells of each level. The share is
counted on the placed and on the routed design.

Sizes
-----

The specification estimated each slice at about 28,000 cells and the top's own
logic at about 15,000. The planned sizes now follow the synthesized netlists of
commit 8a3b462 (``make synth`` and ``make top``, Yosys through
``flow/synth.tcl``), and the routed sizes are those of c1fd432. Each level's
``cells`` setting in its sign-off limits is a ceiling at twice the
specification's estimate, because synthesis settings alone move the count by
about half.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Planned (synthesized at 8a3b462)
     - Routed (c1fd432)
     - Ceiling (``cells``)
   * - slice, ``GROUP_WIDTH`` 32
     - 28,000
     - 24,100 (24,079)
     - 25,412
     - 56,000
   * - top, own cells
     - 15,000
     - 26,600 (26,594)
     - 33,096
     - 30,000

Release 1.1 adds registers at the top: the crossings between the strips, the
write data skid register and the merger's head registers. Its synthesized top
has 27,976 cells and its routed top 35,206 (clean builds of d80eb23, sign-off's
``size`` check and ``placed_cells``); the slice is unchanged.

The slice lands close to its estimate. The top is nearly twice its estimate
because about 3,400 bits of queues and packing registers are built from flops,
each with its write enable and read multiplexer: the merger's four receive data
FIFOs (4 x 4 x 68 bits), the AXI master's table beat FIFO (8 x 128 bits), the
staging flop FIFO in front of W (4 x 128 bits), the merger's table and data
slots (2 x 16 x 16 bits) and the intake's queue. The AXI master, the receive
data FIFOs and the staging FIFO alone hold about 19,600 of the top's cells
(d80eb23, table below). The
routed top of c1fd432 carries another 6,500 repair buffers, clock buffers and
hold cells.

The top's cells are counted by unit in a synthesis that keeps the hierarchy.
``make cell-accounting`` runs the synthesis steps of ``flow/synth.tcl`` without
the flatten step (``scripts/synth_units.tcl``), reads each instance's flops,
clock gates and other cells back from the netlist and sums them by unit. It
fails when the synthesis fails, when a unit names an instance that the top
doesn't hold, and when the netlist's counts don't add up to the synthesis
statistics. It then runs the flow's flat synthesis of the same sources for
comparison. The table below was generated by
``make cell-accounting CELL_COMMIT=d80eb23``, the RTL of release 1.1. It
gives 30,586 cells against 27,976 of the flat synthesis of d80eb23, because
the flat synthesis optimizes across the unit boundaries. Other cells are
logic, buffers and the five clock gates. A unit's count can move by a few
percent when only another unit changes. Run on 3bf9f06, before release 1.1,
the same target gave 27,434 cells against a flat 26,594.

.. Generated by make cell-accounting (scripts/synth_units.tcl), commit d80eb23

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Flops
     - Other cells
     - Total
   * - AXI write master, table beat FIFO and burst control
     - ``mbin_axi_wr``
     - 1,628
     - 6,286
     - 7,914
   * - receive data FIFOs, four
     - ``mbin_rx_fifo``
     - 1,432
     - 6,456
     - 7,888
   * - merger, offsets and beat packing
     - ``mbin_merge``
     - 621
     - 4,506
     - 5,127
   * - staging flop FIFO and staging macro control
     - ``mbin_staging``
     - 551
     - 3,206
     - 3,757
   * - intake and broadcast
     - ``mbin_intake``
     - 346
     - 1,364
     - 1,710
   * - receive length FIFOs, four
     - ``mbin_rx_fifo``
     - 152
     - 988
     - 1,140
   * - registers
     - ``mbin_csr``
     - 138
     - 834
     - 972
   * - batch context
     - ``mbin_batch_context``
     - 140
     - 633
     - 773
   * - batch table control
     - ``mbin_batch_table``
     - 74
     - 538
     - 612
   * - bridge, register-port side with its synchronizer
     - ``mbin_csr_bridge_reg``
     - 122
     - 260
     - 382
   * - bridge, core side with its synchronizer
     - ``mbin_csr_bridge_core``
     - 48
     - 155
     - 203
   * - top level, slice clock gates, reset tree and synchronizer
     - ``mbin_reset_sync``, ``mbin_reset_tree``, ``mbin_slice_clock``, ``mbin_top``
     - 18
     - 90
     - 108
   * - total
     -
     - 5,270
     - 25,316
     - 30,586

Every cell of the flow's flat netlist of c1fd432 lies in the input cone of a
top output, a macro or a slice input, so no cell is left without a load path.
Note that this doesn't find logic that has a load but no effect on the
outputs.

Floorplan
---------

Utilization, here and in every check of the project, is placed standard-cell
area, taps included and fill and decap excluded, over core area less the
macros' footprints. The core fills the die at both levels. Macros are placed
FIXED.

Slice
~~~~~

The outline is sized from the synthesized area at the target utilization. The
planning estimate was 28,000 cells at 0.136 um2, 3,808 um2, growing by 24% to
about 4,722 um2 with repair buffers, scan flops and taps, which gave an outline
of 142.992 x 100.44 um.

The outline now follows the frozen netlist and the routed slice's growth. At
c1fd432 it synthesized to 24,094 cells and 3,085.8 um2. Placement first
measured a growth of 14.1%, which gave 129.6 x 93.96 um; routed with its clock
tree, hold buffers and ECO, that slice reached 3,760.7 um2 (a growth of
21.9%) and 59.3%. The sizing now uses a factor of 1.25: the routed growth and the 1.6 points that the
core's inset takes. At 54% this needs 12,761 um2 of core with the eight macros
(5,617.9 um2, 16.72 x 42 um each). At about 1.4:1 the height is 356 rows
(96.12 um) and the width 308 x 0.432 um, so the outline is 133.056 x 96.12 um
(1.38:1). Global route reads 54.1% (``make slice-gds`` at the commit that
records this). The slice of 8a3b462 synthesizes to 24,079 cells and
3,081.0 um2, and the same sizing gives the same outline (``make slice`` at
8a3b462, floorplan log).

Buffer 0 is a 2 x 2 block of macros at the west edge and buffer 1 the same at
the east edge. In each block bank 0 is the west column (MY) and bank 1 the east
column (R0), so both pin edges open into one channel of 10.064 um. The east
column sits 26.784 um (62 x 0.432) east of the west column. The hi row sits at
the south edge and the lo row 0.96 um above it, so the blocks are 84.96 um
tall. The gap keeps a wire into the lo macro's lowest pin (``rd_out[0]``, 0.048 um
above its edge) at M4 spacing from the hi macro, which it broke when the rows
abutted. Every macro has a 2 um halo where it faces rows.

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Contents
     - Cells (um2)
     - Density
   * - two channels, 10.064 x 85.0 um each, 2 um halos included
     - 1,710
     - loop logic, macro input registers, hold buffers
     - 653
     - 38%
   * - middle band, 45.184 um wide, full core height
     - 4,294
     - transposer, scheduler, bank writer control, encoder count stage, clock
       gates
     - 2,672
     - 62%
   * - north strip over buffer 0, 43.504 x 10.044 um
     - 437
     - slice input registers and bin FIFO
     - 236
     - 54%
   * - north strip over buffer 1
     - 437
     - encoder extraction and packing, ``len_*`` and ``flush_*`` registers
     - 234
     - 54%
   * - total
     - 6,878
     -
     - 3,795
     - 55%

The table gives the outline of 133.056 x 96.12 um as built. Cells are the
standard cells of the routed slice of 8a3b462 (``make slice-gds``), taps
included and fill and decap excluded, counted in the region that holds each
cell's centre. The channels carry less than the average because their halos
take 4 um of each channel's width. The middle band carries the most, near the
62% that the first outline planned for it.

``bin_*`` pins are on the west edge at its north end, on M4 only. All other
signal pins are on the north edge on M5, every fourth track, in one group of
about 22 um centred over the middle band. From west to east they are
``cfg_slice``, the ``len_*`` and ``flush_*`` groups, ``core_clk``,
``core_rst_n``, ``stat_idle``, ``scan_en``, ``scan_in`` and ``scan_out``. The
slice routes on M1 to M6 and has its supply pins on M6.

Top
~~~

The slices form a 2 x 2 cluster, the north row placed MX so that all four
north edges face the horizontal centre channel. The centre channel is
11.88 um tall, the largest height up to 12 um that keeps the north row at y a
multiple of 2.16 um, since 96.12 um is 44.5 x 2.16 um. The vertical channel
is 10.8 um (25 x 0.432 um), and its junction with the centre channel holds the
east slices' second broadcast stage. The cluster is 276.912 x 204.12 um. A
west strip of 22.032 um holds the intake, and an east strip of 113.832 um holds
the merger, the AXI master, the staging macros and the register block. The top
is 417.096 x 208.44 um (1,931 x 0.216 um by 772 rows), which gives 2.00:1.
These are the figures of the floorplan that ``make top`` builds from the slice
of 8a3b462, and the routed top of c1fd432 has the same ones.

.. list-table::
   :header-rows: 1

   * - Instance
     - Location (um)
     - Orientation
     - Contents
   * - ``u_slice0``
     - 24.192, 2.160
     - R0
     - tiles with x even, y even
   * - ``u_slice1``
     - 168.048, 2.160
     - R0
     - tiles with x odd, y even
   * - ``u_slice2``
     - 24.192, 110.160
     - MX
     - tiles with x even, y odd
   * - ``u_slice3``
     - 168.048, 110.160
     - MX
     - tiles with x odd, y odd
   * - ``u_axi_wr.u_data_staging.u_staging_lo.u_macro``
     - 358.128, 104.688
     - R0
     - staging buffer, bits 63:0
   * - ``u_axi_wr.u_data_staging.u_staging_hi.u_macro``
     - 358.128, 61.728
     - R0
     - staging buffer, bits 127:64
   * - ``u_table_control.u_batch_table.u_macro``
     - 358.128, 22.176
     - R0
     - batch table

The staging macros stand lo over hi in the middle of the east strip, 0.96 um
apart about the die's mid-height as the slice's buffer macros are, with their
pins facing west toward the merger. The AXI write data registers are held in a
band beside those pins. The batch table stands below them at the south end,
beside the register block. The top's own cells, 4,696.7 um2 on the routed top
of c1fd432, fill about 15% of the 31,606 um2 of core outside the slices and
macros. The flow places no decap or spare cells. The final stage fills every
row gap with plain filler cells of the neighbouring Vt, because decap cells
placed after routing can break spacing to the signal wires, so the sparse
east strip holds filler only.

The centre channel carries every slice's flush side (77 wires a slice) and the
broadcast from the west strip to the junction. The busiest cut, just west of
the east strip, carries about 310 wires against about 430 horizontal tracks
on M4 and M6 (estimate). The top routes on M1 to M7 and only on M7 over the
slices. M8 and M9 carry power.

The primitive port, ``core_clk`` and ``core_rst_n`` are on the west edge and
the AXI4 ports on the east edge, each group centred on the die's height at the
centre channel, on M4. The south edge has its pins on M5. The 32 scan ports of
each slice sit under the slice's column, below its own scan pins, so that the
two slices of a column share a group of 64. The register port, ``reg_clk``,
``reg_rst_n``, ``scan_en`` and the top's own chains (``scan_in[87:64]``,
``scan_out[87:64]``) sit under the east strip.

The first global route of the top did not converge, and the reading of its
congestion changed the plan in five ways (run record *Top global route: the
centre channel*):

- Each slice's 32 scan ports sit on the south edge under its column, below the
  slice's own scan pins, so that scan wires leave the centre channel upright on
  M7 over the slices rather than along it.
- A soft placement blockage keeps the placer's logic out of the centre channel;
  repair buffers and repeaters still legalize there.
- The vertical channel has no rows beside the slices, so that no repair buffer
  sits where its only way east or west is straight across a slice.
- The intake's registers are held in the west strip, and the receive length
  FIFOs' and the AXI write data registers in the east strip, while the global
  placer runs; the logic between them follows.
- M4 and M5 keep 85% of their tracks in global routing and M6 and M7 90%.

Pin rules
~~~~~~~~~

M4 tracks lie at y = 0.012 + 0.048 n and M5 tracks at x = 0.012 + 0.048 n. MX
maps a pin at y to H - y and MY maps a pin at x to W - x, so a mirrored copy
keeps its pins on track only when that size is 0.024 um more than a multiple
of 0.048 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value
   * - slice height
     - whole 0.27 um rows, 0.024 um over a multiple of 0.048 um
     - 96.12 um, 356 rows
   * - slice width
     - multiple of 0.432 um (8 sites, 9 M5 pitches)
     - 133.056 um
   * - slice placement
     - x a multiple of 0.432 um, y a multiple of 2.16 um (8 rows, 45 M4
       pitches), R0 or MX
     - see the table above
   * - slice pins
     - west edge M4, north edge M5
     -
   * - top height
     - as the slice height
     - 208.44 um, 772 rows
   * - top width
     - odd multiple of 0.216 um, so MY copies keep the south-edge M5 pins on
       track
     - 417.096 um (1,931 x 0.216 um)
   * - top copies
     - x a multiple of 0.432 um, y a multiple of 2.16 um
     -
   * - top pins
     - west and east edges M4, south edge M5
     -

When you change an outline, keep these rules. The abstract's pin test checks
every pin of the top in R0, MX, MY and R180, and every pin of the slice in R0
and MX, against the top's tracks.

Power grid and IR drop
----------------------

The static drop limit of 3% per rail is split between the levels, since their
drops add. The slice gets 1.0%, measured from its M6 supply pins, and the top
2.0%, measured from the bump sites on M9 to the slice pins and to its own
cells. Each 256x64 counts 2.0 mW and the 64x28 0.6 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Standard cells (estimate)
     - Total (estimate)
   * - slice
     - 16.0 mW
     - 14 mW
     - 30 mW
   * - top, own
     - 4.6 mW
     - 7 mW
     - 11.6 mW
   * - block
     - 68.6 mW
     - 63 mW
     - 131.6 mW

The slice grid has M1 and M2 rails on the rows, M5 straps 0.12 um wide and M6
straps 0.288 um wide every 5.4 um, and M5 straps every 2.7 um over the macros
to cross their M4 supply bars. The M6 straps are the slice's supply pins.

The top has the same rails and M5 and M6 straps on its own rows. M7 straps
0.544 um wide every 2.7 um run over the whole core, on the slice pins and on
the top's own M6 straps, and an M8 and M9 mesh of 2.0 um straps every 7.2 um
feeds them from the M9 supply pins. The staging macros get M5 straps every
2.7 um, and the batch table M5 straps every 1.08 um and M6 straps every
1.35 um of its own. With M7 straps every 10.8 um and M8 and M9 straps of
1.6 um every 21.6 um, sign-off of the top of a906073 read 5.9% on VDD and 6.4%
on VSS at the slices' M6 pins (run record *Top power grid over the slices*).
The grid as built reads 1.65% on VDD and 1.59% on VSS on the routed top of
c1fd432 (run record *Top run at c1fd432*).

A hand estimate of the slice at 3 uA/um2 (30 mW over its area at 0.7 V) gives
about 1.3 mV from an M6 pin to a cell: 0.1 mV on the rails, 0.3 mV in the via
stack up to M5, 0.2 mV on M5, 0.4 mV in the vias from M5 to M6 and 0.2 mV on
M6 between the top's M7 straps. That is about 0.2% against the 1.0% share
(estimate). The slice's pins cover its whole area, so most of the drop belongs
to the top's longer path from the bumps, which carries the whole block's
190 mA (estimate).

Scan
----

Scan flops replace every flop except the synchronizers' first stages, the
reset synchronizers and the two port flops that ``core_rst_n`` clears
asynchronously, ``prim_ready_reg`` and ``axi_bready_reg``. Those two keep
``prim_ready`` low and AXI4's ``awvalid``, ``wvalid`` and ``bready`` out of the
fabric from the moment reset is asserted, and ASAP7 has no scan flop with an
asynchronous reset. A chain holds flops of one clock and at most about 300
flops, and it is stitched by location after global placement. The clock gates
take ``scan_en`` on their test pins, so a chain can pass through gated
branches of its clock.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops (estimate)
     - Chains
     - Flops a chain (estimate)
   * - slice
     - 3,800
     - 16 on ``core_clk``
     - 240
   * - top, own
     - 5,460 (first synthesis)
     - 23 on ``core_clk``, 1 on ``reg_clk``
     - 230 and 120

The slice chains are brought to the top's ports, so the top has 88 chains
(``scan_in[87:0]``, ``scan_out[87:0]``) in the order given by the interface
specification. A scan shift simulation runs through every chain.

Design choices
--------------

Some parts of the RTL differ from what a first reading of the function would
suggest.

* The scan needs neither a forward register nor a stall. A buffer's next pass
  starts at least two cycles after its previous pass's last tile, because a
  group word is loaded in between, so a read never meets the write of the same
  macro. The forward select stays out of the one-cycle loop. If group loading
  is ever overlapped with a running pass, a one-cycle stall is needed; the
  slice's own scratch bench checks for a macro read and written in one cycle.
* The screen size travels in band on ``bin_*`` with every broadcast word, and
  the ``cfg_*`` ports carry no size. A slice can't take a size meant for a
  different batch.
* Each batch table entry has a valid flag, and ``prim_ready`` is held until
  the next entry is valid. No batch is written at a stale or unknown address.
  A word that may open a batch is taken only when the open is allowed, and the
  batch opens in the next cycle.
* Table beat 0 is a burst of its own, so its AW can go out at the close and
  the latency budget holds.
* Data bursts are issued once their units are fixed, not once their beats are
  held, and the staging macros take only the beats that the flop FIFO can't.
  Dense batches keep nearly the full W rate.
* ``prim_ready`` comes from a flop of its own that ``core_rst_n`` clears
  asynchronously. ``axi_bready`` comes from a reset flag (``east_rst_done``)
  that ``core_rst_n`` clears asynchronously and that follows the synchronized
  reset, and ``axi_awvalid`` and ``axi_wvalid`` are the AND of their own
  registers with that flag. These outputs are therefore low from the moment
  reset is asserted, without the synchronizer's long reset net in the output
  paths. The two flops with an asynchronous clear are not scan flops.
  ``csr_ack`` is the AND of its register with the synchronized
  ``reg_rst_n`` in the same way.

RTL freeze
----------

The RTL was frozen at commit 45b2d78. The bench, coverage and mutant figures
in the run record *Mutant survivors* are taken on it, and CI runs coverage
from the freeze on. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and its commit names that reason. Commit 8a3b462 changed the RTL
after the freeze for two such reasons: it removed the slice's unused
``len_last`` output (see the slice ports), and it copied the table beat FIFO's
read pointer once for each 32 bits of write data, after the single pointer
missed setup at SS on the routed top of c1fd432.
