Mataro-BIN bank map
===================

Each slice holds two batch buffers of 512 tile words of 128 bits in eight
fakeram_256x64 macros. Batches take the buffers in turn, buffer 0 first after
reset. The tile at slice-local column ``lx`` and row ``ly`` has scan index
k = ``ly`` Ws + ``lx`` (0 to 511), and its word sits in one bank of its
buffer:

.. list-table::
   :header-rows: 1

   * - Item
     - Value for tile k
   * - bank
     - k[0]
   * - row (macro address)
     - k[8:1]
   * - lo half
     - word bits 63:0, lanes 0 and 1 (primitives 0 to 63), macro bit j is
       primitive j
   * - hi half
     - word bits 127:64, lanes 2 and 3 (primitives 64 to 127), macro bit j
       is primitive 64 + j

A pass over lane p reads and writes only the half that holds lane p. Passes 0
and 2 write their half without reading it, and the final pass reads the halves
below its lane. This is the mapping of the bank writer RTL (bank from
``tile_index[0]``, row from ``tile_index[8:1]``, lo write data from word bits
63:0), which the testbench's ``screens`` run exercises on every row of both
banks with 64 x 32 and 32 x 64 screens.

Slice macros
------------

Each macro is ``u_macro`` inside an ``mbin_sram_256x64`` wrapper, and the
names below are those of the slice's final netlist and DEF at c1fd432 (equal
to ef09e6f). Locations are the placed lower-left corners in um, from that DEF,
in the 133.056 x 96.12 um slice. MY is the DEF's FN.

.. list-table::
   :header-rows: 1

   * - Instance
     - Buffer
     - Bank (tiles)
     - Half
     - Orientation
     - Location
   * - ``u_buf0_bank0_lo.u_macro``
     - 0
     - 0 (k even)
     - lo
     - MY
     - 0.432, 43.536
   * - ``u_buf0_bank0_hi.u_macro``
     - 0
     - 0 (k even)
     - hi
     - MY
     - 0.432, 0.576
   * - ``u_buf0_bank1_lo.u_macro``
     - 0
     - 1 (k odd)
     - lo
     - R0
     - 27.216, 43.536
   * - ``u_buf0_bank1_hi.u_macro``
     - 0
     - 1 (k odd)
     - hi
     - R0
     - 27.216, 0.576
   * - ``u_buf1_bank0_lo.u_macro``
     - 1
     - 0 (k even)
     - lo
     - MY
     - 89.120, 43.536
   * - ``u_buf1_bank0_hi.u_macro``
     - 1
     - 0 (k even)
     - hi
     - MY
     - 89.120, 0.576
   * - ``u_buf1_bank1_lo.u_macro``
     - 1
     - 1 (k odd)
     - lo
     - R0
     - 115.904, 43.536
   * - ``u_buf1_bank1_hi.u_macro``
     - 1
     - 1 (k odd)
     - hi
     - R0
     - 115.904, 0.576

Buffer 0 is the west block and buffer 1 the east block. In each block bank 0
is the west column and bank 1 the east column, and their pin edges face a
10.064 um channel between them. The hi row sits at the south edge and the lo
row 0.96 um above it, so each block is 43.504 x 84.96 um. The middle band
between the blocks (x = 43.936 to 89.120 um) and the strip above them hold the
rest of the slice.

Top macros
----------

Locations are in the 417.096 x 208.44 um top, from its final DEF at c1fd432.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Rows and bits
     - Orientation
     - Location
   * - ``u_axi_wr.u_data_staging.u_staging_lo.u_macro``
     - fakeram_256x64
     - staging slot 0 to 255, beat bits 63:0
     - R0
     - 358.128, 104.688
   * - ``u_axi_wr.u_data_staging.u_staging_hi.u_macro``
     - fakeram_256x64
     - staging slot 0 to 255, beat bits 127:64
     - R0
     - 358.128, 61.728
   * - ``u_table_control.u_batch_table.u_macro``
     - fakeram7_64x28
     - entry 0 to 63, base address bits 31:4
     - R0
     - 358.128, 22.176

The staging pair stands lo over hi, 0.96 um apart, in the east strip at the
height of the centre channel, and the batch table at the south end of the
strip beside the register block.
