Mataro-BIN design plan
======================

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
   * - ``len_last``
     - out
     - the slice's last tile of the batch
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
