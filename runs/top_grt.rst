Top global route: the centre channel
=====================================

The first global route of the top (``make top-gds`` on commit 47fe6a8,
``runs/top_cts.rst``) did not converge and was stopped. This record reads its
congestion and follows the floorplan changes that the reading called for.
Each trial below is a global route of five rip-up iterations
(``global_route -allow_congestion -congestion_iterations 5``) on a scratch
copy of the database named in its row, with the congestion report's gcells
summed by position.

The cause
---------

The clock-tree database of 47fe6a8 gave a total overflow of 36,019 after five
iterations (M2 22,244, M3 8,876, M4 4,412, M5 149, M6 330, M7 8), against a
usage of 12% over the whole top. 20,839 of it lay in gcells of zero capacity
over the east column of slices (x 160 to 300 um), where the slices' abstracts
block M1 to M6 and only the upright M7 is free, and the rest in the east half of
the centre channel. The router was running nets straight across the slices
because the channel could not hold them.

Counting the nets whose pins lie on both sides of x = 260 um, in the east half
of the channel, gave 712 against roughly 740 horizontal tracks on M2, M4 and M6
through the channel and the two die margins after the 25% adjustments:

- 391 nets between top cells only: the global placer had put about 3,900 of the
  top's cells in the channels (2,032 in the east half of the centre channel,
  1,543 in the vertical one), and the intake's registers in the east strip;
- 128 ``flush_data`` nets of slices 1 and 3;
- 94 nets of the slices' scan chains, whose top ports sat on the south edge
  under the east strip;
- the bin words of all four slices, driven from the east strip.

The fixes
---------

In ``flow/mbin_top_floorplan.tcl`` and ``flow/mbin_top.tcl``:

1. Each slice's 32 scan ports sit on the south edge under its column, below the
   slice's own scan pins, so those nets leave the channel upright on M7.
2. A soft placement blockage over the centre channel keeps logic out of it while
   repair buffers still legalize there.
3. The intake's 253 registers are held in the west strip, beside the west
   slices' bin pins and the primitive port, for the global placer, and the 96
   registers of the four receive length FIFOs in the east strip beside the
   merger. With the channel blocked and nothing held, the placer put the
   intake east and the length FIFOs of slices 0 and 2 in the west strip, 300 um
   from the merger: -537 ps at placement.
4. The vertical channel has no rows beside the slices. With a soft blockage
   there, repair buffers at mid-height left 14 nets that could only run
   straight across slice 1, and the router found no way round them (3,192
   overflow, all of it in zero-capacity gcells). A hard placement blockage
   instead failed the legalizer's row check on the end caps (DPL-0033), so the
   rows are cut before the taps, and the legalizer may move a cell up to 65 um.
5. M4 and M5 keep 85% of their tracks and M6 and M7 90% at the top (25% stays
   on M2 and M3 for pin access).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial (placed database)
     - Overflow after 5 iterations
     - Of it over the slices
     - Setup WNS at placement, SS (ps)
   * - clock tree of 47fe6a8, none of the fixes
     - 36,019
     - 20,839
     - -4.7 (placement of 47fe6a8)
   * - fixes 1 and 2
     - 1,154
     - 536
     - -537.4
   * - fixes 1, 2, 3, 5, soft blockage in the vertical channel
     - 3,192
     - 3,192
     - -206.2
   * - fixes 1 to 5
     - 0
     - 0
     - -118.7
   * - fixes 1, 2, 4, 5, intake free
     - 64
     - 0
     - -152.5

The fourth row is the floorplan that ``make top`` now builds. Its worst paths
at placement run from ``axi_wready`` (550 ps input delay) into the AXI write
data registers, through chains of load-slew buffers that the placement repair
strings along the enable, and from the register clock's CSR into the
reg_clk-side access registers. Placement slack uses ideal clocks and is
judged again after the clock tree.
