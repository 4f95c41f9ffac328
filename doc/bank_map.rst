Mataro-BIN bank map
===================

Each slice keeps two batch buffers of 512 tile words of 128 bits in eight
fakeram_256x64 macros. Batches use the buffers in turn, starting with buffer 0
after reset. A tile at slice-local column ``lx`` and row ``ly`` has scan index
k = ``ly`` Ws + ``lx`` (0 to 511). Its word is held in bank k[0] at row k[8:1]
and spans two macros of that bank. The lo macro holds word bits 63:0 and the hi
macro word bits 127:64, so macro bit j is primitive j in lo and primitive
64 + j in hi.

.. list-table::
   :header-rows: 1

   * - Half
     - Word bits
     - Lanes at ``GROUP_WIDTH`` 32
     - Macro bits
   * - lo
     - 63:0
     - lane 0 (primitives 0 to 31), lane 1 (32 to 63)
     - 31:0, 63:32
   * - hi
     - 127:64
     - lane 2 (primitives 64 to 95), lane 3 (96 to 127)
     - 31:0, 63:32

At ``GROUP_WIDTH`` 16 the lo half holds lanes 0 to 3 and the hi half lanes 4
to 7, with the same instances and rows.

Slice macros
------------

Each instance is an ``mbin_sram_256x64`` wrapper, and the macro inside it is
``u_macro``. Buffer 0 is the west block and buffer 1 the east block. In each
block bank 0 is the west column (MY) and bank 1 the east column (R0), so both
pin edges face the block's channel. The lo row is the north row and the hi row
the south row. Locations are the lower-left corners in the slice, in um. The
east block sits against the east edge, so its x follows the outline
(142.992 um, estimate).

.. list-table::
   :header-rows: 1

   * - Instance
     - Buffer
     - Bank (tiles)
     - Half
     - Column, row
     - Orientation
     - Location
   * - ``u_buf0_bank0_lo``
     - 0
     - 0 (k even)
     - lo
     - west, north
     - MY
     - 0.000, 42.000
   * - ``u_buf0_bank0_hi``
     - 0
     - 0 (k even)
     - hi
     - west, south
     - MY
     - 0.000, 0.000
   * - ``u_buf0_bank1_lo``
     - 0
     - 1 (k odd)
     - lo
     - east, north
     - R0
     - 26.784, 42.000
   * - ``u_buf0_bank1_hi``
     - 0
     - 1 (k odd)
     - hi
     - east, south
     - R0
     - 26.784, 0.000
   * - ``u_buf1_bank0_lo``
     - 1
     - 0 (k even)
     - lo
     - west, north
     - MY
     - 99.488, 42.000
   * - ``u_buf1_bank0_hi``
     - 1
     - 0 (k even)
     - hi
     - west, south
     - MY
     - 99.488, 0.000
   * - ``u_buf1_bank1_lo``
     - 1
     - 1 (k odd)
     - lo
     - east, north
     - R0
     - 126.272, 42.000
   * - ``u_buf1_bank1_hi``
     - 1
     - 1 (k odd)
     - hi
     - east, south
     - R0
     - 126.272, 0.000

Note that the row is k[8:1]. The architecture plan first gave k[9:1], which
the Mataro-BIN design review corrected (row 9), since 512 tiles in two banks
need only 256 rows.

Top macros
----------

The staging pair holds up to 256 AXI beats at one row per beat. The batch
table holds one entry per row. Locations are in the top, in um.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Row
     - Bits
     - Orientation
     - Location
   * - ``u_staging_lo``
     - fakeram_256x64
     - staging slot 0 to 255
     - beat bits 63:0
     - MY
     - 362.880, 86.400
   * - ``u_staging_hi``
     - fakeram_256x64
     - staging slot 0 to 255
     - beat bits 127:64
     - R0
     - 389.664, 86.400
   * - ``u_batch_table``
     - fakeram7_64x28
     - entry 0 to 63
     - base address bits 31:4
     - R0
     - 388.800, 4.320

The staging pair faces one channel, like a slice's buffer block, and sits in
the east strip at the height of the centre channel where the flush streams
arrive. The batch table sits at the south end of the east strip, with its pins
toward the register block.
