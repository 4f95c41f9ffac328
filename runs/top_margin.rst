Setup margin at the top
=======================

The top of release 1.0.1 (56b9fb9) signs off with +0.5 ps of setup at SS,
decided by the ECO's reroute. This record starts from that build, read from
the release run's folder, and covers the top's worst paths and its clock
spread before any change. No change has been made yet.

Worst paths of release 1.0.1
----------------------------

Each stage's report of the release run (``place_paths.rpt``,
``grt_paths_SS.rpt``, ``final_paths_SS.rpt`` in ``build/mbin_top``) names
the same crossings between the strips that the earlier tops showed:

.. list-table:: Worst setup paths at SS
   :header-rows: 1

   * - Stage
     - Start
     - End
     - Slack
   * - placement
     - ``batch_open_reg``
     - ``u_intake.batch_width_m1[1]_reg``
     - -97.7 ps
   * - global route, after repair
     - ``core_rst_sync_n_reg``
     - ``u_intake.enable_copy_reg``
     - -56.9 ps
   * - global route, after repair
     - ``u_merge.order_read[0]_reg``
     - ``u_merge.data_slot[8][13]_reg``
     - -7.7 ps
   * - signed off
     - ``u_axi_wr.u_data_staging.fifo_read[0]_reg``
     - ``axi_wdata[94]_reg``
     - +0.5 ps
   * - signed off
     - ``open_width_m1[3]_reg``
     - ``u_intake.stage1_word[32]_reg``
     - +2.1 ps
   * - signed off
     - ``core_rst_sync_n_reg``
     - ``u_intake.enable_copy_reg``
     - +7.6 ps

At placement the batch-open flag in the east strip launches the intake's
capture of the screen size in the west strip. At global route the
synchronized core reset reaches the intake through its fanout tree. After
the ECO the write data select behind ``axi_wready``, the screen-size copies
and the reset are within 8 ps of failing.

Clock spread at SS
------------------

``make clock-spread SPREAD_SOURCE=<release build>`` (``scripts/clock_spread.tcl``)
timed the routed top of the release run at SS with its SPEF and the sign-off
view of the constraints, derates included, and grouped the ``core_clk`` sinks
by place. The strips lie
west and east of the slices, which span x = 24.2 to 301.1 um.

.. list-table:: ``core_clk`` arrival at SS, release 1.0.1
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest
     - Mean
     - Latest
   * - west strip
     - 300
     - 456.0 ps
     - 480.2 ps
     - 502.7 ps
   * - of them, the intake
     - 253
     - 456.0 ps
     - 480.9 ps
     - 502.7 ps
   * - east strip
     - 4,217
     - 449.6 ps
     - 465.2 ps
     - 500.3 ps
   * - SRAM clock pins, east strip
     - 3
     - 478.3 ps
     - 479.5 ps
     - 480.5 ps
   * - slice clock pins
     - 4
     - 208.9 ps
     - 227.0 ps
     - 245.1 ps

The slices' registers sit about 240 ps behind their clock pins (the slice
model's tree), so they line up with the strips. On average the intake is
clocked 15.7 ps after the east strip, and any two sinks of the strips lie
within 53 ps of each other. The tree was built by the clock tree stage's
defaults, with no trunk of its own.

Not yet run
-----------

Every change that release 1.1 calls for: the registered crossings, the reset
distribution, the designed clock tree and the ECO that keeps the wires of
the nets it does not change.
