Mataro-BIN interface
====================

Mataro-BIN (``mbin_top``) takes primitive bounding boxes from geometry setup,
records for every screen tile which primitives of a batch touch it, and writes
each closed batch to memory over an AXI4 write master. A register port on its
own clock programs the screen size, the AXI attributes and a table of 64 batch
base addresses. This page gives everything that is seen at the ports and
registers. You can verify the block from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz. Clocks the primitive port, the AXI4 port and all
       internal logic.
   * - ``core_rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer on ``core_clk``. It is also the reset of the
       AXI4 interface.
   * - ``reg_clk``
     - in
     - Register port clock, 100 MHz, asynchronous to ``core_clk``. It may
       stop while no register transfer is under way (``csr_req`` and
       ``csr_ack`` low).
   * - ``reg_rst_n``
     - in
     - Register port reset, active low. Asserted asynchronously, released
       through a two-flop synchronizer on ``reg_clk``.

Each reset must be held asserted for its minimum length, with its clock
running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Reason
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - two synchronizer stages, the core reset tree's register, the slice
       clock gates opening, the retiming stage inside each slice and the
       deepest pipeline clearing (13 cycles), with margin
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - two synchronizer stages and the bridge state register

Both resets may be asserted together, in any order, or alone. What each does
alone:

* ``core_rst_n`` alone returns every register, the batch table valid flags,
  the intake, the slices, the merger and the AXI master to their reset state.
  Open and flushing batches are dropped. The AXI4 fabric port must be reset
  with it, because AXI4 has one reset for both sides of an interface, so an
  interrupted burst is never continued. A register transfer in progress is
  completed on the register port (see below). The contents of the batch table
  memory are kept, but every entry is invalid after the reset.
* ``reg_rst_n`` alone returns the register port side of the bridge to idle
  with ``csr_ack`` low. Nothing in the core domain is reset. A register
  transfer that it interrupts is either performed in full or not at all. The
  bridge takes no new request until the core side has finished any transfer
  that it had started. The requester must be reset with ``reg_rst_n``, so
  that ``csr_req`` is low while it is asserted.

No port accepts a transfer while the logic behind it is in reset:
``prim_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are low
while ``core_rst_n`` is asserted and until its synchronizer releases, and
``csr_ack`` is low while ``reg_rst_n`` is asserted. After each reset the first
access may come in the first cycle after release: a primitive word offered in
the first ``core_clk`` cycle after ``core_rst_n`` rises is taken once
``prim_ready`` rises, and a register request raised in the first ``reg_clk``
cycle after ``reg_rst_n`` rises is served.

Primitive port
--------------

Valid/ready on ``core_clk``, on the west edge. A word is transferred at a
rising edge of ``core_clk`` where ``prim_valid`` and ``prim_ready`` are both
high. ``prim_ready`` comes from a register. ``prim_data`` must be stable while
``prim_valid`` is high and ``prim_ready`` low. ``prim_valid`` may fall before
the word is taken, and the word is then not taken.

.. list-table::
   :header-rows: 1

   * - Bits of ``prim_data``
     - Field
     - Description
   * - 15:0
     - ``x_min``
     - signed tile column of the box's left edge
   * - 31:16
     - ``x_max``
     - signed tile column of the box's right edge, inclusive
   * - 46:32
     - ``y_min``
     - signed tile row of the box's top edge
   * - 61:47
     - ``y_max``
     - signed tile row of the box's bottom edge, inclusive
   * - 62
     - ``has_prim``
     - the word carries a primitive
   * - 63
     - ``close``
     - the word closes the batch

Coordinates are in tiles of 32 x 32 pixels and may lie off the screen. A word
is handled as follows:

* ``has_prim`` = 1: the primitive takes the next bit index of the open batch
  (0 for the first). If no batch is open, the word opens one. The primitive
  touches tile (x, y) when ``x_min`` <= x <= ``x_max`` and ``y_min`` <= y <=
  ``y_max``, for every tile of the screen. A box that touches no tile (off
  screen, or with ``x_min`` > ``x_max``) still takes its bit index.
* ``close`` = 1 closes the batch after the word's own primitive, if any.
* The batch also closes after its 128th primitive. The next word with
  ``has_prim`` or ``close`` set opens a new batch. A 128th primitive with
  ``close`` set closes its batch once, and no empty batch follows it.
* ``has_prim`` = 0 and ``close`` = 1 with no batch open opens and closes an
  empty batch, which is written like any other. A close right after an
  automatic close therefore gives an empty batch.
* ``has_prim`` = 0 and ``close`` = 0 is taken and ignored.

While no batch is open, every word is held (``prim_ready`` low) until the
batch table entry that the next batch takes is valid, ``CTRL.ENABLE`` is set
and fewer than two batches are open or flushing. While a batch is open and the
next open is not allowed, the block takes a word at most every other cycle.
``prim_ready`` is also low while the intake has no room for a word. It rises
for a word that opens a batch no earlier than four edges after the edge where
the last write response of the older batch is taken. The words that open two
batches are taken at least six cycles apart. A batch takes its screen size,
AXI attributes and batch table entry in the cycle that it opens.

Screen and tiles
----------------

The screen is W x H tiles, 1 <= W <= 64 and 1 <= H <= 64, with
ceil(W/2) x ceil(H/2) <= 512. The tiles are numbered in raster order, tile t
= y W + x. Tile (x, y) is held by slice 2 (y mod 2) + (x mod 2), so each slice
holds at most 512 tiles.

Output format
-------------

Each batch is written at its base address B, the batch table entry's value
times 16. It consists of the offset table and the data region, both in 16-bit
units, with unit u at byte address (region start + 2u), little-endian.
Addresses wrap modulo 2^32.

Offset table
   T = W x H + 1 entries starting at B. Entry t (0 <= t <= W x H) is the
   offset of tile t's record from the start of the data region, in units, so
   entry 0 is 0 and entry W x H is the data region's length. The table is
   padded with zero entries to a whole number of 16-byte beats, TB =
   ceil(T / 8) beats.

Data region
   Starts at B + 16 TB. Tile t's record takes units entry(t) to
   entry(t+1) - 1. The region is padded with zero units to a whole number of
   beats. A batch whose records are all empty writes no data beat.

A tile's word holds one bit per primitive of the batch, bit i set when
primitive i touches the tile. Let R be the number of runs of consecutive ones
in the word. The record is:

.. list-table::
   :header-rows: 1

   * - Condition
     - Length (units)
     - Contents
   * - R = 0
     - 0
     - nothing
   * - 1 <= R <= 7
     - R
     - one unit per run, in increasing bit order: bits 7:0 the first bit index
       of the run, bits 15:8 the run's length (1 to 128)
   * - R >= 8
     - 8
     - the dense word, unit j holding bits 16j + 15 to 16j

The largest batch (2,048 dense tiles) has 16,384 data units and fits the
16-bit offsets.

AXI4 write master
-----------------

On ``core_clk``, east edge. The block only writes. It uses one ID (no ID
ports), so responses return in order.

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``axi_awsize``
     - 4 (16 bytes)
   * - ``axi_awburst``
     - 1 (INCR)
   * - ``axi_awlen``
     - 0 to 15
   * - ``axi_awcache``, ``axi_awprot``
     - from ``AXI_ATTR``, as captured when the batch opened
   * - ``axi_wstrb``
     - all ones
   * - ``axi_bready``
     - high whenever the block is out of reset

Rules that hold for every batch:

* Every beat of the offset table and of the data region is written exactly
  once, with the contents given above. Nothing else is written.
* Each burst lies within one region of one batch and never crosses a 4 KB
  boundary.
* Write addresses go out in batch order: a batch's first burst is issued only
  after the previous batch's last burst. W beats follow the order of their
  addresses, and ``axi_wlast`` marks each burst's last beat. Within a batch
  the order of bursts is free, but the batch's first W beat carries table
  beat 0.
* ``axi_wvalid`` may rise before or after the matching ``axi_awvalid``.
* A batch is complete when the response to its last burst arrives. A
  response other than OKAY sets ``ERROR.BRESP`` and the batch still
  completes.

Flush latency is counted in ``core_clk`` cycles from the edge where the word
that closes a batch is taken to the edge where the batch's first W beat is
taken. It is at most 20 cycles when the batch's earlier groups of 32
primitives have been merged, every write address and data beat of the
previous batch has been taken, and the slave holds ``axi_awready`` and
``axi_wready`` high. A close that arrives while a pass over an earlier group
is still running waits for that pass to end.

Register port
-------------

Four-phase request/acknowledge on ``reg_clk``, south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``csr_req``
     - in
     - request
   * - ``csr_we``
     - in
     - 1 for a write
   * - ``csr_addr[7:0]``
     - in
     - register address
   * - ``csr_wdata[31:0]``
     - in
     - write data
   * - ``csr_ack``
     - out
     - acknowledge
   * - ``csr_rdata[31:0]``
     - out
     - read data, valid while ``csr_ack`` is high and held until the next
       acknowledge

The requester sets ``csr_we``, ``csr_addr`` and ``csr_wdata`` and raises
``csr_req``. It holds them stable until ``csr_ack`` rises, then lowers
``csr_req``. The block lowers ``csr_ack`` after ``csr_req`` falls, and the
next request may be raised once ``csr_ack`` is low. A write is in effect in
the core domain before ``csr_ack`` rises. A read returns the value that the
register held at one ``core_clk`` edge between ``csr_req`` rising and
``csr_ack`` rising. ``csr_rdata`` changes only at the ``reg_clk`` edge at
which ``csr_ack`` rises, or at an edge while ``reg_rst_n`` is asserted, so it
holds its value from one acknowledge to the next, also while ``csr_ack`` is
low. While a write is acknowledged its value is not defined.

With ``core_clk`` at 1.0 GHz, ``csr_ack`` rises 5 or 6 ``reg_clk`` cycles
after the edge that launches ``csr_req`` high, depending on the phase of
``core_clk``, and falls 2 cycles after the edge that launches it low. A
requester that samples ``csr_ack`` on ``reg_clk`` sees it high 6 or 7 cycles
after raising ``csr_req`` and low 3 cycles after lowering it, so a transfer
takes 9 or 10 ``reg_clk`` cycles.

A transfer that meets a core reset completes on the register port. Its write
may be in effect after the reset or not, and a read returns undefined data.
All registers are such that performing a write twice has the effect of
performing it once.

Registers
---------

Addresses are register numbers. Reads of unlisted addresses return 0 and
writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D42_0100
     - block identifier and version
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: the intake opens batches only while set
   * - 0x02
     - ``SCREEN``
     - RW
     - 0x0000_1F3F
     - bits 5:0 W - 1, bits 13:8 H - 1
   * - 0x03
     - ``AXI_ATTR``
     - RW
     - 0x0000_0002
     - bits 3:0 ``awcache``, bits 6:4 ``awprot``
   * - 0x04
     - ``DONE_COUNT``
     - RO
     - 0
     - batches completed, modulo 2^32
   * - 0x05
     - ``LAST_LENGTH``
     - RO
     - 0
     - bits 15:0 data region length in units of the last completed batch
   * - 0x06
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 ``BRESP``: a write response was not OKAY; bit 1 ``SCREEN``: a
       ``SCREEN`` write broke the size rule and was ignored
   * - 0x07
     - ``TABLE_VALID_LO``
     - RO
     - 0
     - valid flags of batch table entries 31 to 0
   * - 0x08
     - ``TABLE_VALID_HI``
     - RO
     - 0
     - valid flags of batch table entries 63 to 32
   * - 0x09
     - ``STATUS``
     - RO
     - 0
     - bits 5:0 the entry the next batch takes, bit 8 a batch is open, bit 9
       a batch is flushing or has writes outstanding
   * - 0x40 to 0x7F
     - ``BATCH_BASE[0..63]``
     - RW
     - unknown, invalid
     - bits 27:0 base address bits 31:4

Bits outside the listed fields read as 0, and writes to them are ignored.

``STATUS`` follows the ports three ``core_clk`` edges behind. Each field
changes on the third edge after the edge where the event that changes it is
taken at a port: the word that opens or closes a batch, or a batch's last
write response. A read therefore returns a state that held at the ports.

``CTRL``, ``SCREEN`` and ``AXI_ATTR`` are read by the intake in the cycle that
a batch opens. A write takes effect from the next batch to open, so a batch
that is open or flushing never sees it.

A ``SCREEN`` write with ceil(W/2) x ceil(H/2) > 512 is ignored and sets
``ERROR.SCREEN``.

Batch table
-----------

Batch n after reset takes entry n mod 64. Each entry has a valid flag, cleared
by ``core_rst_n``, set by a write of ``BATCH_BASE[i]``, and cleared when a
batch opens on the entry. A batch opens only on a valid entry, so the driver
renews an entry before the block reuses it and no batch is ever written at a
stale or unknown address. ``STATUS`` gives the next entry, and the valid
flags show which entries are still waiting to be used.

A write of ``BATCH_BASE[i]`` can meet a batch opening on entry i. The order is
free, with one of two outcomes: the write comes first, so the batch takes the
new base and the flag ends clear; or the batch opens first with the old base
and the write then sets the flag again for the next use of the entry. A read
of ``BATCH_BASE[i]`` returns the last value written to it, whatever batches
do.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a ``SCREEN``, ``AXI_ATTR`` or ``CTRL`` write while a batch is open or
       flushing
     - that batch keeps the values that it opened with; the write applies from
       the next batch to open
   * - a ``SCREEN`` write in the cycle that a batch opens
     - the order is free: the batch takes either the old or the new size, in
       every unit alike
   * - a register access and a batch opening on the batch table memory
     - the open is served first and the register access one cycle later;
       outcomes as in Batch table
   * - two primitives of one group touching the same tile, or a pass over a
       single tile followed by the next pass on the same tile
     - each primitive's bit is set; the result equals the one without the
       meeting
   * - a close right after an automatic close (128th primitive)
     - an empty batch, written in full
   * - a close while the previous batch is still flushing
     - the new batch is written after the previous one, and its latency
       counts from its close as above
   * - a write of 1 to an ``ERROR`` bit and the event that sets that bit
     - the order is free, and the bit ends clear only if the write is
       performed after the event. In one core cycle the event wins.

Scan port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - shift enable; 0 in functional mode
   * - ``scan_in[87:0]``
     - in
     - chain inputs: 64 chains of the slices (16 each, slice 0 first), then 24
       of the top (23 on ``core_clk``, the last on ``reg_clk``)
   * - ``scan_out[87:0]``
     - out
     - chain outputs, in the same order

Scan shift runs both clocks at 100 MHz with ``scan_en`` = 1. Each chain is
clocked by one clock. The chain outputs are tied low until the chains are
stitched in the layout.
