Setup margin at the top
=======================

The top of release 1.0.1 (56b9fb9) signs off with +0.5 ps of setup at SS,
decided by the ECO's reroute. This record starts from that build, read from
the release run's folder, and covers the top's worst paths and its clock
spread before any change, then the tops built with the changes of release
1.1.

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

Release 1.1 runs
----------------

The changes of release 1.1 went in as commits 34572b2 to c36add8. The intake
sends the open, the close and its batch flag from registers and the east
strip takes them again; the table's entry flag and the completion come back
the same way; the slice gate enables are registers beside the gates; the
core reset leaves through one register a region; the merger's receive FIFOs
land each word in a register; and the staging FIFO's read pointer has four
copies. Each top below was built by ``make top-gds`` in a clone of the named
commit, with the slice of release 1.0.1 copied in, at 8 threads (A to D) or
7 (F, G). Slack is the flow's own, at SS, with OCV and uncertainty; the
sign-off figures are given where a sign-off run was made.

.. list-table:: Setup at SS by stage, in ps
   :header-rows: 1

   * - Run
     - Commit, tree
     - Placement
     - Clock tree
     - Global route
     - Routed
     - ECO repair, then after its reroute
     - FF hold after the ECO
   * - A
     - 34572b2, builder's tree
     - -8.0
     - -6.2
     - -21.1
     - -36.5
     - +2.4, +13.2 (rejected: 8.5 ps hold, two slews); +3.6, +15.5
     - +13.1
   * - B
     - f4cd0ab, trunk
     - -16.1
     - -9.2
     - -4.4
     - -13.2
     - +30.7, +4.1
     - +20.2
   * - C
     - 1a281e2, builder's tree
     - -16.1
     - -19.8
     - -3.3
     - +4.0
     - +35.3, +19.5
     - +15.3
   * - D
     - b034979, trunk
     - -7.5
     - -1.0
     - -5.6
     - stopped
     - stopped
     - stopped
   * - F
     - c36add8, trunk
     - -9.3
     - -51.3
     - -27.1
     - -20.1
     - -25.7, -10.1 (round 1, kept); round 2 -35.9
     - -0.5 (round 1)
   * - H
     - 16348b2, builder's tree (the flow of C, the RTL of c36add8)
     - -23.5
     - -47.7
     - -27.4
     - stopped
     - stopped
     - stopped
   * - G
     - c36add8, builder's tree
     - -9.3
     - -46.8
     - -22.7 (hold -33.6)
     - -14.3 (hold -32.9)
     - repair -21.0 with 33.3 ps of hold left; its reroute was killed by the kernel when memory ran out
     - not reached

The placed top now meets its target of -50 ps in every run, against -97.7 ps
in release 1.0.1. The first placement of 34572b2 read -79.9 ps, from the
completion's register following the intake's copy into the west strip, and
the second -62.6 ps, from the table's entry flag doing the same; both are
held in the east strip since, together with the ready register and the reset
synchronizer, which the raw reset's net had drawn to the east edge. At global
route the worst paths of A were the slices' flush streams into the merger's
write select (-21.1 ps from ``u_slice2/flush_valid``), which the landing
registers of 283e5af removed; B and C then read -4.4 and -3.3 ps.

Run C's top was signed off as it stood, with ``signoff run`` on its build
(1a281e2 with ``clock_trunk 0``). It passed 28 checks, timing, clocks, DRC,
LVS and IR drop among them, and failed only the slice level, whose own run in
that build had failed the gate-level bench on the assertions fixed in
c36add8, and the record of figures. It read setup +19.5 ps and hold +15.4 ps,
port skew 29.7 ps and IR drop 1.65%.

Runs C, F and G differ in little but the netlist's numbering, after
c36add8 changed only the assertions that synthesis leaves out, and the
enable registers' placement. F and G lost 30 to 45 ps at the clock tree and
global route against B, C and D, all on paths from ``axi_wready`` and
``prim_valid`` through their port budgets, and G's global route left a hold
miss of 33.6 ps from the east strip's reset register to ``axi_wdata[34]_reg``,
a write data register clocked late on purpose. Run H, with the flow of C and
the RTL of c36add8, fell into the same family (-47.7 ps at the clock tree,
-27.4 ps at global route) and was stopped during routing. Its worst paths
all start at ``axi_wready``: after the 550 ps input budget, ten levels of the
write queue's count logic reach ``u_axi_wr.wq_count[2]_reg`` and
``u_axi_wr.table_count[3]_reg``. These paths lie inside the east strip, from
one port, and the registers behind them are the ones that the flow already
clocks late on purpose. Taking ``axi_wready`` into a register of its own
ahead of the counts, or counting from a registered copy, is the RTL change
that they call for. The cause of the spread between runs was not traced.

Second round of release 1.1
---------------------------

Runs I to K were built the same way as F to H, at 8 threads, with the slice
of c36add8 copied in. Each change below names the run whose reports called
for it.

.. list-table:: Changes of the second round
   :header-rows: 1

   * - Commit
     - Change
     - Cause, from the reports
   * - a09ea54
     - The write data register gets a skid register, so that the queues hand
       over a beat on a registered condition and ``axi_wready`` only selects
       the output registers.
     - Run H, global route: ``axi_wready`` through the write queue's and the
       table FIFO's counts, -27.4 ps.
   * - a09ea54
     - The intake forms both outcomes of ``ready_held`` from registers, and
       ``prim_valid`` selects between them.
     - Run H, global route: ``prim_valid`` through the room sum, -17.5 ps.
   * - a09ea54
     - The merger's record order queue keeps its head and second slot in
       registers.
     - Run H, global route: 154 unit ring endpoints behind the 16-way select
       from ``order_read``, -9.7 ps.
   * - e62f958
     - The receive FIFOs keep their head words' flags in registers, the
       merger copies the batch size at start, and the done count's
       increment is a kept net.
     - Run I: the FIFOs' read pointers through the head select into
       ``units_in`` (-8.9 ps after the clock tree), the context's merge slot
       through the size select into the walk (-0.4 ps), and the completion
       through a 32-bit ripple carry into ``done_next`` (-9.4 ps at
       placement).
   * - f3a4590
     - The intake's output registers are held in the west strip with the
       intake.
     - Run J, placement: ``u_intake.batch_open_reg`` to ``close_event_reg``
       in the east strip, -26.0 ps.
   * - d514378
     - Registers that the builder hangs on a branch net of the clock tree get
       a leaf buffer of their own.
     - Run J, global route: the intake clocked 190 ps late at FF, and
       ``prim_valid`` 37.9 ps short of hold after repair (below).

.. list-table:: Setup at SS by stage, in ps, flow's own figures
   :header-rows: 1

   * - Run
     - Commit
     - Placement
     - Clock tree
     - Global route, before and after repair
     - Routed
     - ECO repair, then after its reroute
     - Hold at FF after global route
   * - H
     - 16348b2
     - -23.5
     - -47.7
     - -27.4 after repair
     - stopped
     - stopped
     - not read
   * - I
     - a09ea54
     - -9.4
     - -8.9
     - -71.5, +0.4
     - -1.7
     - +40.1, -1.0; round 2 repaired +34.8, then stopped
     - +15.4
   * - J
     - e62f958
     - -26.0
     - -0.9
     - -69.4, -14.5
     - stopped
     - stopped
     - -37.9
   * - K
     - d514378
     - -9.3
     - -1.5
     - -43.1, -0.6
     - +2.2
     - +40.1, then stopped to leave memory to the clean builds
     - +22.3
   * - clean builds 1 and 2
     - d514378
     - -9.3
     - -1.5
     - -43.1, -0.6
     - +2.2
     - round 1 +40.1, +21.6 (rejected: one slew violation); round 2 +33.4,
       +28.5 (kept)
     - +22.3
   * - clean builds 1 and 2, the top's ECO keeping the unchanged wires
     - f784095
     - -9.3
     - -1.5
     - -43.1, -0.6
     - +2.2
     - +40.1, +24.1 (one round)
     - +22.3

Two clean builds of d514378 (``make -j2 slice-gds top-gds THREADS=8`` from
fresh clones with an empty ``build/``) ran side by side and read the same
figures at every stage; their first ECO rounds, which route every signal net
again on 8 threads, came out alike to the tenth of a picosecond. Run K is the
same commit built with the slice of c36add8 copied in, and read the same
figures up to its ECO. The first ECO round gave back 18.5 ps in its reroute
and left one pin over the slew limit, so the ECO ran its second round, which
gave back 4.9 ps. The routed top has 35,183 cells, 24.7% LVT, 70.8% RVT and
4.5% SLVT, at 16.6% utilization.

Synthesis gave 27,595 cells on a09ea54 and 28,115 on e62f958, against 27,226
on c36add8. A first form of e62f958 that held whole head words in the receive
FIFOs gave 34,961 and was replaced before it was placed.

Sign-off of the clean builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In clean build 1 the slice read ``SIGNOFF PASS`` (29 checks, its record
passed). The top's run, made with ``--record``, passed 27 checks and failed
two on one place:

::

   FAIL  routing      5 of 7 items passed
           fail rules/Metal_Spacing/M4: 1 ... VDD and _01916_ at 326.601 97.485 um
   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (326.60, 97.49) in mbin_top
   SIGNOFF FAIL mbin_top (not signed off): 27 passed; failed: routing, drc

The wire of ``_01916_`` passes a VDD via landing under an M5 strap beside
the staging macros. The ECO's router had counted no violation after either
round. A fresh ``drt::check_drc`` on the final database marks the same place,
the only one of its 416 markers that involves a supply net. Routing that net
again in the final stage, with the other nets' non-default rules lifted, was
tried on a copy: the router's first pass over the whole top, read anew,
found 59 violations on M1 and M2 elsewhere and held at 45 from its second
pass, at 37 GB of memory, so the trial was stopped and the flow was not
changed. Clean build 2 reads the same figures as build 1 up to the final
database; its sign-off run is in ``runs/release_1_1.rst``.

.. list-table:: Sign-off figures of clean build 1, mbin_top
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Clean build 1 of d514378
   * - setup at SS
     - +0.5 ps
     - +28.8 ps
   * - hold (worst corner)
     - +20.4 ps
     - +16.1 ps (FF)
   * - synthesized cells
     - 26,594
     - 28,115
   * - cell area with taps
     - 4,714.7 um2
     - 5,083.4 um2
   * - wire length
     - 291,912 um
     - 314,286 um
   * - power (workload)
     - 171.9 mW
     - 173.0 mW

The worst setup paths after sign-off now start at ``axi_wready``: it reaches
``axi_wdata[62]_reg`` through a 130 ps hold cell, which hold repair put
there because the flow clocks the registers behind ``axi_wready`` up to 40
ps after the mean (``late_port_registers`` in ``flow/mbin_top.tcl``). With the
skid register, the paths from ``axi_wready`` no longer need that skew; taking
it out is the next change that the reports call for, and was not made.

::

   1.0385 ^ axi_wready (in)
   1.2895 v hold9203/Y (HB4xp67_ASAP7_75t_R)     130.0 ps
   1.3728 v axi_wdata[62]_reg/D
           +0.0288 slack (MET)

The clock tree's branch nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run J's global route left the intake's paths from ``prim_valid`` 37.9 ps
short of hold at FF, and its repair did not mend them. The capture registers
were clocked 452.8 ps after the edge at FF, against a mean of 288 ps:

::

   245.2 ^ clkbuf_2_1_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
   450.2 ^ clkbuf_leaf_9_core_clk_regs/Y (BUFx8_ASAP7_75t_L)   204.9 ps, of which 190 ps wire
   452.8 ^ prim_ready_reg/CLK (DFFASRHQNx1_ASAP7_75t_L)

The branch net ``clknet_2_1_0_core_clk_regs`` runs from the centre channel at
x = 122 um to 14 leaf buffers in the west strip, and its global route lay
on M2 for 77.5 um along the channel (228.6 um on M1 to M3 in all, 9.7 um on
M4 and above), although the flow sets the clock layers to M4 to M7. The
global router holds a clock net to those layers only while it drives no
register. The builder had hung the enable register of slice 2's gate on
that net, so it was routed as a leaf. Each of the four tops whose clock tree
databases were read had such a net: ``clknet_2_0_0_core_clk_regs`` carried one or both gate enable
registers in runs C, H, I and J, and in J ``clknet_2_3_0_core_clk_regs``
carried a batch context register as well. This is a likely cause of the
spread between runs that were otherwise alike (C, F, G and H), which was not
traced before, since the routed wires of such a net decide the latency of a
whole strip. The global routes of C and H bear it out for that net: C, the
best of them, had 87.2 um of it on M1 to M3 and 86.6 um on M4 and above, and
H had 169.3 um on M1 to M3 and 5.7 um above.

Since d514378 the clock tree stage gives each such register a leaf buffer of
its own (``separate_branch_registers`` in ``flow/mbin_top.tcl``). On run J's
clock tree database the global route then put the same net on M4 and above
(225.1 um, against 27.4 um on M1 to M3 for pin access). Run K moved one
register, the enable register of slice 0's gate, and read +22.3 ps of hold
at FF after global route.

Clock spread of release 1.1
---------------------------

``make clock-spread`` on the routed tops, at SS with their SPEF:

.. list-table:: ``core_clk`` arrival at SS, mean and range in ps
   :header-rows: 1

   * - Run
     - West strip
     - East strip
     - Slice clock pins
   * - release 1.0.1
     - 480.2 (456.0 to 502.7)
     - 465.2 (449.6 to 500.3)
     - 227.0
   * - A, builder's tree
     - 479.3 (468.4 to 485.3)
     - 472.4 (425.2 to 508.6)
     - 231.3
   * - B, trunk
     - 492.1 (474.6 to 517.4)
     - 466.6 (451.1 to 501.8)
     - 254.0
   * - C, builder's tree
     - 464.7 (458.6 to 469.4)
     - 442.6 (418.2 to 476.3)
     - 213.3
   * - clean build 1 of d514378, builder's tree with the branch registers moved
     - 506.1 (484.9 to 521.1)
     - 483.3 (445.7 to 521.3)
     - 235.7
   * - clean build 1 of 34287b0, the same tree after the wire-keeping ECO
     - 500.0 (482.2 to 513.0)
     - 479.8 (442.6 to 519.2)
     - 235.6
   * - clean build 2 of f784095, with two registers given clock buffers
     - 500.3 (482.2 to 515.0)
     - 479.8 (442.7 to 519.2)
     - 235.6
   * - clean builds 1 and 2 of d80eb23, no register clocked late
     - 476.4 (444.4 to 492.4)
     - 482.7 (451.5 to 527.1)
     - 230.6

In the clean build of d514378 the intake is clocked 22.3 ps after the east
strip's mean (505.6 against 483.3 ps); after the wire-keeping ECO of 34287b0,
which leaves the routed clock wires in place, 19.8 ps (499.6 against 479.8
ps), and 20.0 ps in build 2 of f784095. The east strip's mean then included the 131 registers behind
``axi_wready`` that the flow clocked up to 40 ps late on purpose. In the clean builds of d80eb23, which clock no
register late, the intake (476.6 ps) is clocked 6.1 ps before the east strip's mean.

The trunk of B balanced the strips to 8 ps at the clock tree stage, on
placement wires, but the routed top reads the west strip 25.5 ps after the
east. Run C's builder tree reads 22.1 ps between them, and run A's 6.9 ps.
Neither tree keeps the strips within the 20 ps that release 1.1 asks for
after routing. Since every signal between the strips now leaves a register
and arrives at one, with a whole cycle for about 300 um of repeated wire,
the strips' offset no longer decides the top's worst paths.

Third round of release 1.1
--------------------------

Clean builds of 3dcc81d
~~~~~~~~~~~~~~~~~~~~~~~

3dcc81d carries the RTL fix of ``axi_wlast`` (0ce6816) and the flow of
f784095. Two clones with empty ``build/`` folders ran ``make -j2 slice-gds
top-gds THREADS=8`` side by side and read the same figures at every stage:

.. list-table:: Top, flow's own setup at SS in ps
   :header-rows: 1

   * - Stage
     - f784095
     - 3dcc81d, both builds
   * - placement
     - -9.3
     - -7.7
   * - clock tree
     - -1.5
     - -0.5
   * - global route, after repair
     - -0.6
     - -8.2
   * - routed
     - +2.2
     - -16.9
   * - ECO round 1, repaired
     - +40.1
     - +36.0 (hold +9.7 at FF)
   * - ECO round 1, after its reroute
     - +24.1
     - +6.4 (hold +10.2 at FF)

The ECO's reroute gave back 29.6 ps, and its detailed route held at 68
violations, 52 of them on M2 and most within 20 um of (345, 95) um in the
east strip. The three violation passes each took the wires off the 59 nets
that the report names and left the same 68. The ECO raises no error on
violations that it leaves, so both builds went on to a final database with
them, and neither was signed off.

The hold repair stopped at +9.7 ps at FF on ``axi_wdata[68]_reg/D``
(``RSZ-0064``, unable to repair all hold checks within margin): the
registers behind ``axi_wready`` are clocked up to 40 ps late on purpose, so
their hold paths need that much more delay, and the repair may not take it
from their setup. The worst setup path after the reroute runs from
``u_merge.order_second[0]_reg`` through a 61-sink net that the ECO's
buffering made, whose last wire costs 103.5 ps into ``_30689_`` against the
estimate that the repair had timed.

The ECO's estimate of the nets it changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO times each net that it changes on the kit's placement estimate and
every other net on its extracted wires. The ECO of f784095 was run again on
the routed top of clean build 1 with both sets of slacks written out (same
result, +40.1 ps repaired and +24.1 ps routed). The worst endpoints, the
data select of the merger's slots behind ``g_receive[2]``'s read pointer,
gave back 23.3 ps, of which 27.6 ps is arrival and 4 ps came back on the
capture clock. Three of the path's nets had been changed, and one of them,
an 18-sink buffer net, took 26.4 ps of wire delay once routed against 12.0
ps in the estimate.

Over all 2,052 sink pins of the 583 nets that the ECO changed, the routed
wire delay, taken as the arrival at the sink less that at the driver at SS,
was 1.44 times the estimate's, while the routed wire capacitance was 1.04
times the estimate's. The kit's estimate therefore has about the right
length and too little resistance for what the router builds on this top.

.. list-table:: Routed wire delay against the estimate, sinks of the nets changed by the ECO of f784095
   :header-rows: 1

   * - Estimated wire delay
     - Sinks
     - Routed over estimated
     - Largest excess
   * - below 2 ps
     - 1,115
     - 1.83
     - 5.9 ps
   * - 2 to 5 ps
     - 334
     - 1.55
     - 11.6 ps
   * - 5 to 10 ps
     - 345
     - 1.67
     - 12.2 ps
   * - 10 to 20 ps
     - 161
     - 1.46
     - 14.3 ps
   * - 20 ps and more
     - 97
     - 1.22
     - 82.0 ps

e9bc1c8 makes two changes, both in files that only the top's stages read.
The ECO estimates the nets that it changes at 1.4 times the kit's signal
wire resistance, and the registers behind ``axi_wready`` are no longer
clocked late (``late_port_registers`` is empty). Behind the skid register,
``axi_wready`` reaches only load enables through one gate, so its 40 ps of
useful skew buys nothing and costs hold margin.

The violations that the ECO of 3dcc81d left were taken up on a copy of
build 1's ECO database by a script that took the wires off the 59 named
nets and every net with a pin on a cell within 1 um of a violation, 1,895
nets in all, and routed again in detail. The router started that pass at
4,810 violations and reached none in its fourth iteration. d80eb23 puts
that selection into the ECO's violation passes, widening from 1 um to 3 and
6 um, and makes the ECO stop on any violation left after the third pass.
The passes, as written in ``flow/eco_keep.tcl``, run only on a route that
leaves violations, and no build has run them yet.

Clean builds of e9bc1c8 and d80eb23
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: mbin_top_final.png
   :width: 960

The routed top of clean build 2 of d80eb23, the release 1.1 layout, from its
final stage's picture scaled to 960 pixels with ImageMagick.


Two clones of e9bc1c8 with empty ``build/`` folders ran ``make -j2
slice-gds top-gds THREADS=8`` side by side (4,276 s and 4,275 s, started
45 s apart). While their tops were in global route, both clones were brought
to d80eb23, whose only change, ``flow/eco_keep.tcl``, is read by the ECO
stage alone, so both builds are those of d80eb23. They read the same figures
at every stage:

.. list-table:: Top, flow's own setup at SS in ps
   :header-rows: 1

   * - Stage
     - Target
     - 9af8dfa (1.0)
     - f784095
     - 3dcc81d
     - d80eb23, both builds
   * - placement
     - -50 or better
     - -97.7
     - -9.3
     - -7.7
     - -7.7
   * - clock tree
     -
     - -92.1
     - -1.5
     - -0.5
     - -1.3
   * - global route, after repair
     - -20 or better
     - -36.8
     - -0.6
     - -8.2
     - -7.8
   * - routed, before the ECO
     - 0 or better
     - -30.7
     - +2.2
     - -16.9
     - -5.4
   * - ECO round 1, repaired
     -
     - +29.0
     - +40.1
     - +36.0
     - +38.6
   * - ECO round 1, after its reroute
     - +20 or better
     - -19.6 (+3.8 after round 2)
     - +24.1
     - +6.4, 68 violations
     - +19.0
   * - given back in the reroute
     - 15 or less
     - 48.6
     - 16.0
     - 29.6
     - 19.6
   * - hold at FF after the ECO
     - +10 or better
     - not recorded
     - +16.3
     - +10.2
     - +21.0

The ECO changed 762 nets and took the wires off 616 of them; its detailed
route left no violation, so the new passes did not run. No register is
clocked late now (``243 port registers (0 clocked late on purpose)``), and
hold after the ECO is +21.0 ps at FF and +27.8 ps at SS.

With the estimate at 1.4 times the kit's resistance, the 3,205 sink pins of
the nets that this ECO changed read 1.02 times their estimated wire delay
once routed, so the calibration holds on average. The reroute still gave
back 19.6 ps, because the repair brings many endpoints to the same margin
and the worst of them after the reroute is the one whose estimate erred
most. The worst path of both builds, at +19.0 ps, starts at
``u_merge.order_second[0]_reg``, which drives the merger's slot select
through a tree of 28, 28 and 61 sinks. The 61-sink net, changed by the ECO,
reads 59.2 ps of wire delay to ``_35179_`` against 41.8 ps in the estimate.
From ``final_paths_SS.rpt`` of build 1, the worst path after the ECO:

::

       484.4 ^ u_merge.order_second[0]_reg/CLK        clock network delay
       587.4 ^ wire2367/Y (BUFx10_ASAP7_75t_SL)       28 sinks, 34.4 fF
       659.6 ^ load_slew2355/Y (BUFx12f_ASAP7_75t_SL)
       708.8 v wire1875/Y (BUFx16f_ASAP7_75t_SL)      28 sinks, 33.4 fF
       756.6 v wire9169/Y (BUFx16f_ASAP7_75t_R)       61 sinks, 61.2 fF
       856.0 v _35179_/Y (AO21x1_ASAP7_75t_SL)        99.4 ps, most of it wire
      1393.5 v u_merge.data_slot[4][1]_reg/D
        19.0   slack (MET)

The same register's tree decided 3dcc81d, and the read pointers of the
receive FIFOs, with trees of the same kind, decided f784095. What limits the
reroute's giveback and the routed figure is these few high-fanout selects,
whose wire delay to their farthest sinks no estimate before detailed routing
gets within 15 ps. Copies of ``order_second`` for groups of slots would
shorten the trees; that is an RTL change and was not made. A trial after
run K (run L, on a branch that was not kept) gave each receive FIFO copies
of its read pointer for the data select; its global route read -3.4 ps
against run K's -0.6 ps, no gain, so copies alone do not settle the trees.

The ECO's violation passes, exercised
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No route of d80eb23 left a violation, so the ECO's violation passes had not
run. Three runs took them up after the release. Run M built 3dcc81d again in
a clean clone (``make build/mbin_top/route.odb THREADS=8``) and ran the ECO
of d80eb23 on its routed top. The top came out as in both clean builds of
3dcc81d, -8.2 ps after global route and -16.9 ps routed. Run N ran the same
ECO on the same database from a scratch copy of ``flow/eco_keep.tcl`` whose
round stops its first detailed route after the router's second iteration, so
that violations are left for the passes. Run O ran the ECO of ff52062 on the
routed top of clean build 2 of d80eb23.

.. list-table:: ECO rounds on routed tops, setup at SS in ps
   :header-rows: 1

   * - Run
     - Routed top
     - ECO
     - Repaired
     - After the reroute
     - Given back
     - Violations left
   * - 3dcc81d, both builds
     - 3dcc81d
     - 3dcc81d
     - +36.0
     - +6.4
     - 29.6
     - 68, after three passes over the named nets
   * - M
     - 3dcc81d
     - d80eb23
     - +30.5
     - +15.9 (hold +9.5 at FF)
     - 14.6
     - none, no pass run
   * - N
     - 3dcc81d
     - d80eb23, first route cut short
     - +30.5
     - not reached
     - not reached
     - 138 after the cut route, 308 after each pass
   * - O
     - d80eb23, build 2
     - ff52062
     - +38.6
     - +19.0
     - 19.6
     - none, no pass run

On the same routed top, the ECO of d80eb23 gave back half what that of
3dcc81d gave back, and its route left no violation. Its repair changed 778
nets.

Run N first stopped in its first violation pass with ``DRT-1231`` on
``u_merge.data_slot[5][12]_reg/SI``, a pin without an access point. The
round's own detailed route took the wires off such a net and routed again,
but the passes called the router without that handling, so the ECO ended
with an error. ff52062 routes the round and each pass through one procedure
that does so. With it, run N went through all three passes and stopped as
written::

   report: 138 router violations left after ECO round 1, detailed route 484 s in 1 attempts
   report: violation pass 1, wires taken off 2837 nets at or within 1.0 um of 138 violations
   report: DRT-1231 on u_merge.data_slot\[5\][12\]_reg/SI, wires taken off net4857 and the detailed route run again
   report: 308 router violations left after violation pass 1, in 2 attempts
   report: violation pass 2, wires taken off 13966 nets at or within 3.0 um of 308 violations
   report: 308 router violations left after violation pass 2, in 1 attempts
   report: violation pass 3, wires taken off 23841 nets at or within 6.0 um of 308 violations
   report: 308 router violations left after violation pass 3, in 1 attempts
   FLOW-ERROR: ECO round 1 left 308 router violations after three passes, see build/mbin_top/eco_drc.rpt

Each pass reached its 308 violations by the router's fourth iteration and
held them to the 64th. The 308 of passes 2 and 3 are the same violations,
type, nets and box alike, although the two passes took the wires off 13,966
and 23,841 nets. Most are end-of-line keep-outs and shorts on M2 within
about 40 um of (340, 80) um, the region of the 68 that 3dcc81d left. The
router routes the freed nets again on the same guides and arrives at the
same wires, so widening the window does not help there. New guides from an
incremental global route of the freed nets were not tried. The passes
therefore clear violations only where the router finds other wires on the
old guides, as on the copy of 3dcc81d's ECO database above, and a route that
leaves violations like run N's stops the build.

Run O's ECO database is byte for byte the one that build 2 of d80eb23
wrote, so the procedure changes nothing where no pass runs, and the release
figures stand for ff52062.

A third build, and the ECO's choice of round
--------------------------------------------

Build 3 is a clean clone of 808ff5e (``make -j2 slice-gds top-gds
THREADS=8`` with ``build/`` empty, then ``make signoff``), whose flow is that
of ff52062 and whose RTL is that of d80eb23. It ran beside other jobs, so its
stage times are longer than those of the release builds, but its figures are
theirs:

.. list-table::
   :header-rows: 1

   * - Top setup at SS
     - d80eb23, builds 1 and 2
     - 808ff5e, build 3
   * - clock tree
     - -1.3 ps
     - -1.3 ps
   * - global route, after repair
     - -7.8 ps
     - -7.8 ps
   * - routed
     - -5.4 ps
     - -5.4 ps
   * - after the ECO's one round
     - +19.0 ps (hold +27.8 ps SS, +21.0 ps FF)
     - +19.0 ps (hold +27.8 ps SS, +21.0 ps FF)

``make signoff`` read ``SIGNOFF PASS`` at both levels (slice 29 checks, top
30), and every own check passed with the figures of the release builds (flat
timing +19.0 ps setup at SS and +7.3 ps hold at FF, all 88 chains shifted,
idle ratio 6.5%, SLVT 4.4% and 6.1%), in 76 minutes.

The ECO scores each round on its own extracted wires and rejects one that
leaves a pin over a slew, capacitance or fanout limit; with every round
rejected it stops without ``eco.odb``. No routed database of the project had
broken a limit there, so ``make check-faults-eco-rounds`` runs the ECO of
each level on a copy of build 3's ``route.odb`` with its level's SDC and
``set_max_fanout 12`` on the design (``tests/cases/eco_tight_fanout_*.sdc``).
The clock tree's leaf buffers drive up to 16 registers and no repair of the
ECO rebuffers a clock net, so every round must keep pins over that limit.

Run P, the slice (``flow/eco.tcl``, three rounds, 4 threads, 2 h 9 min
beside build 3's top and its sign-off). The routed slice had 461 fanout
violations. Round 1's repair split the data nets among them (it changed the
pins or cells of 2,677 nets), and every round then kept 265 pins over the
limit at each corner: the 252 clock buffer outputs and 13 data nets that the
repair left. Each round was rejected and the ECO stopped::

   report: eco round 1 scores -7.9 ps (setup -7.9 ps, hold 5.0 ps), 530 electrical violations
   report: eco round 2 scores 6.8 ps (setup 41.9 ps, hold 6.8 ps), 530 electrical violations
   report: eco round 3 scores 7.0 ps (setup 49.7 ps, hold 7.0 ps), 530 electrical violations
   FLOW-ERROR: each of the 3 ECO rounds left electrical violations; their databases are eco_round*.odb
   check-faults-eco-rounds: the ECO of mbin_slice rejected each of its 3 rounds and stopped

The split of the 265 pins was read from ``report_check_types -max_fanout
-violators`` at SS on round 3's database. Why the repair left the 13 data
nets was not traced.

Run Q, the top (``flow/eco_keep.tcl``, two rounds, 8 threads), did not
finish. The routed top of build 3 had 835 fanout pins over the limit at each
corner. Round 1's repair changed 3,453 nets, and its detailed route left 438
router violations after 3,131 s in two attempts, mostly end-of-line keep-outs
(150), shorts (133) and spacing (62)::

   report: 438 router violations left after ECO round 1, detailed route 3131 s in 2 attempts
   report: violation pass 1, wires taken off 9826 nets at or within 1.0 um of 438 violations

The run was stopped there, 1 h 33 min in, for want of time. Round 1 had not
reached its electrical score, so the top's rejection of a round is still not
seen, and a route that the violation passes can't clear would stop the ECO
on its router violations first, which ``make
check-faults-eco-rounds-mbin_top`` counts as a failure of the check.

Not done
--------

* The targets that release 1.1 missed in all three attempts are the routed
  setup before the ECO, the signed-off +20 ps, the ECO's giveback of 15 ps,
  and the port skew and idle ratio of 1.0 (d80eb23: -5.4 ps, +19.0 ps,
  19.6 ps, 47.3 ps and 6.5%). The first three rest on the merger's
  high-fanout selects, whose RTL was not changed again.
* Port skew grew from 35.4 ps (f784095) to 47.3 ps at FF, within sign-off's
  50 ps. Its worst register, ``u_csr.done_count[23]_reg``, drives a scan
  output; the flow's port register alignment leaves out the scan ports and
  only delays early registers, so it neither counts nor moves that one.
* The ECO's violation passes have run only on run N's route, cut short on
  purpose, where they held at 308 violations and the ECO stopped. They route
  the freed nets again on the old guides, and no pass with new guides was
  tried.
* The final stage's trial that routed one net again on the full-reroute
  database found 59 other violations when the router read the routed top
  anew; that was not traced.
