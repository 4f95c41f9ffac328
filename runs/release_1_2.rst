Release 1.2 builds
==================

Release 1.2 gates the top's registers by region, so that the top's idle power
falls (the plan, Clock gating and idle power). The west gate clocks the
intake's data registers and the east gate the register block, the batch table,
the batch context and the core side of the bridge. The locked bench passes
unchanged on every RTL below (flush latency 19, merge rate 3.573), and the
slice is release 1.1.1's: every top build here reads the slice of build 4 of
5131ffb, whose inputs have not changed.

Every top build ran ``make top-gds THREADS=8`` from the commit named. Idle
figures come from ``make idle-ratio`` on the routed levels, and the enable
margins from ``make report-gate-enables``.

Build A: the gates alone (98a8ab8)
----------------------------------

Placement read -6.4 ps at SS (release 1.1.1: -7.7 ps), and the tree stage
ended at -0.4 ps, but the tree clocked the registers on port paths that
``core_clk`` still reached without a gate up to 103 ps after the mean, where
sign-off allows 50 ps:

.. code-block:: text

   report: 243 port registers (0 clocked late on purpose), from -5.6 to 102.8 ps off the mean of 456.2 ps at SS
   LATE 102.8 axi_bready_reg net3303
   LATE 61.9 u_intake.pin_word[60]_reg clknet_4_3_0_core_clk_regs
   LATE 58.3 u_intake.pin_valid_reg net3295

The builder puts the free registers on a tree of their own
(``core_clk_regs``) behind a chain of seven delay buffers of 27 ps, sized to
the gated branches' insertion. That tree spanned the die for 137 registers,
and the repeaters that the builder adds to its long wires after balancing made
it 58 to 62 ps late at the pin registers. ``axi_bready_reg`` sat alone at the
east edge behind two more repeaters. The run was stopped in routing.

Two fixes followed (ea77ef5, e271e8b): the AXI port's reset flag runs on the
flush clock, since its only rise comes on the edge that releases the east
strip, and the top's tree stage takes delay buffers out of the free tree's
chain until the free port registers' median offset is within half a buffer
of the mean. Taken out right after the builder, the trim's estimate of the
parasitics stopped the stage's SRAM ``insert_buffer`` with EST-0104, so it
runs at the stage's first legalize, after the SRAM clock pins are hung.

Build B: attempt 1 (e271e8b, then ad60d72 for the ECO)
------------------------------------------------------

.. code-block:: text

   report: 68 free port registers, median 53.9 ps after the mean at SS, 7 delay buffers of 27.2 ps ahead of core_clk_regs
   report: delaybuf_18_core_clk taken out of the free tree's delay chain
   report: delaybuf_17_core_clk taken out of the free tree's delay chain
   report: free port registers from -57.4 to 20.3 ps off the mean at SS, median 12.1 ps
   report: 243 port registers (0 clocked late on purpose), from -5.6 to 34.3 ps off the mean of 454.7 ps at SS

.. list-table:: Top stages at SS (hold at FF where named)
   :header-rows: 1

   * - Stage
     - 1.1.1 (build 4)
     - Build B
   * - placement, setup
     - -7.7 ps
     - -7.3 ps
   * - clock tree, setup / hold at FF
     - -1.3 / +19.2 ps
     - +0.9 / +24.8 ps
   * - global route after repair, setup
     - -20.5 ps
     - -1.2 ps
   * - routed, setup / hold at FF
     - -21.9 / +13.7 ps
     - -4.3 / +8.7 ps
   * - ECO round 1 on its own wires, setup / hold at FF
     - +18.1 / +20.7 ps
     - +21.7 / +3.0 ps

The enables' worst paths at placement (ideal clocks) and after the tree, at SS:

.. list-table::
   :header-rows: 1

   * - Gate
     - Place
     - Placement
     - Clock tree
     - Worst path from
   * - west
     - 10.2, 78.0 um
     - +627.0 ps
     - +305.8 ps
     - ``u_intake.stage1_valid_reg``
   * - east
     - 322.0, 52.4 um
     - +459.9 ps
     - +198.5 ps
     - the east strip's reset register
   * - flush
     - 321.6, 52.9 um
     - +488.4 ps
     - +55.5 ps
     - the east strip's reset register

The first ECO round repaired hold to +16.7 ps at FF, and its reroute left
+3.0 ps on a scan path from the merger into the east strip's reset register,
which the free tree clocked 143 ps after the merger at FF through an 84 ps
buffer for far sinks. The ECO had stopped there, since both slacks were
positive. From ad60d72 the top's ECO runs its second round while the first
ends below the release's 15 ps.

The idle ratio of build B's first ECO round (``make idle-ratio``, 702 s):

.. code-block:: text

   idle_ratio: top            1.515     11.891    12.7%
   idle_ratio: block          1.730     34.166     5.1%
   idle_ratio: top in the idle window by kind (mW): clock 1.204, register 0.203, logic 0.108
   idle_ratio: top in the workload window by kind (mW): clock 4.935, register 6.164, logic 0.792

The registers' idle power fell from 0.983 to 0.203 mW as planned, but the
clock's rose from 0.906 to 1.204 mW, and the top's full load rose 8.1% (from
11.001 mW), against at most 2%. Of the top's clock power in idle, the free
tree's own buffers drew 410 uW, the repeaters on its long wires 365 uW, the
buffers that the ECO and the port alignment hang on its far sinks 275 uW and
the delay chains 141 uW. 123 of the free tree's 137 registers sit in the west
strip, but 14 (the crossing registers, the flush gate's context copy, the
slice gates' enable registers, two reset registers and the bridge's request
synchronizer) sat in the centre and east, so the builder spread the tree over
the die with 42 buffers in the centre.

Build B's second ECO round, run after the first under ad60d72, repaired on
round 1's own wires and left setup at +33.0 ps at SS and hold at +22.7 ps at
FF, both above the release's 15 ps. The final stage gave 35,435 standard
cells, 5,264.4 um2 with taps (16.7% utilization). Build B was not signed
off: its RTL is that of attempt 1, which build C replaces.

Build C: attempt 2, a compact free tree (756c265)
-------------------------------------------------

Build C moves the 14 free registers out of the centre and east. The crossing
registers, the flush gate's context copy and the east strip's reset register
run on the east clock, whose enable now covers every edge on which each of
them changes: their sources in the west strip differing from them, the
completion, and the reset synchronizer's output. The slice gates' enable
registers, the reset registers of the west strip and the slices, and the
bridge's request synchronizer are held in the west strip for global
placement. The locked bench, the directed test with its comparison against
the gates held open, the four-state reset simulation and every proof of
``make ci`` pass on its RTL, and sign-off's mutation check reads 27 of 30 (the
same five survivors).

The free tree now holds 130 registers, all in the west strip, on 25 buffers
there (build B: 137 registers on 53 buffers, 42 of them in the centre). The
builder's delay chain ahead of it grew to 15 buffers of 24.7 ps, and the trim
took one out:

.. code-block:: text

   report: 68 free port registers, median 32.6 ps after the mean at SS, 15 delay buffers of 24.7 ps ahead of core_clk_regs
   report: free port registers from 8.7 to 14.9 ps off the mean at SS, median 11.2 ps
   report: 243 port registers (0 clocked late on purpose), from -4.6 to 24.3 ps off the mean of 464.5 ps at SS

.. list-table:: Top stages at SS (hold at FF where named)
   :header-rows: 1

   * - Stage
     - 1.1.1 (build 4)
     - Build B
     - Build C
   * - placement, setup
     - -7.7 ps
     - -7.3 ps
     - -11.5 ps
   * - clock tree, setup / hold at FF
     - -1.3 / +19.2 ps
     - +0.9 / +24.8 ps
     - -0.2 / +24.9 ps
   * - global route after repair, setup
     - -20.5 ps
     - -1.2 ps
     - -8.3 ps
   * - routed, setup / hold at FF
     - -21.9 / +13.7 ps
     - -4.3 / +8.7 ps
     - -0.0 / +20.8 ps

The east gate's enable now reaches back to the west strip. Its worst path
starts at the bridge's request synchronizer, held there: +228.7 ps at
placement and +40.9 ps after the tree at SS (placement wires). The west
gate's reads +606.8 and +303.0 ps, the flush gate's +374.9 and +44.2 ps, and
the slice gates' at least +314.2 ps after the tree.

The ECO's first round repaired to +20.1 ps of setup at SS and its reroute
ended at +20.4 ps, with hold at +24.9 ps at FF, so the ECO stopped after one
round. The final stage gave 35,248 standard cells, 5,244.1 um2 with taps
(16.6% utilization, as in 1.1.1) and an SLVT share of 4.7%.

The idle ratio of build C (``make idle-ratio``, 820 s):

.. code-block:: text

   idle_ratio: top            0.751     11.056     6.8%
   idle_ratio: block          0.965     33.331     2.9%
   idle_ratio: top in the idle window by kind (mW): clock 0.508, register 0.194, logic 0.048
   idle_ratio: top in the workload window by kind (mW): clock 4.162, register 6.163, logic 0.732

.. list-table:: The top's standard-cell power (mW), release 1.1.1 (build 4) against builds B and C
   :header-rows: 1

   * - Window and kind
     - 1.1.1
     - Build B
     - Build C
   * - idle, clock tree
     - 0.906
     - 1.204
     - 0.508
   * - idle, registers
     - 0.983
     - 0.203
     - 0.194
   * - idle, the rest
     - 0.062
     - 0.108
     - 0.048
   * - idle, top
     - 1.951 (17.7%)
     - 1.515 (12.7%)
     - 0.751 (6.8%)
   * - full load, top
     - 11.001
     - 11.891
     - 11.056
   * - block ratio
     - 6.5%
     - 5.1%
     - 2.9%

Both idle targets are met (top at most 10%, block at most 4.0%), and the
top's full load is 0.5% above release 1.1.1's (at most 2%). The clock tree
still draws 0.508 mW in idle: the root, the delay chain of 14 buffers that
brings the free registers to the gated registers' mean, and the free tree of
25 buffers in the west strip.

These own checks passed on build C: ``make check-utilization`` (top 16.6%, slice
54.6%), ``make check-slvt SLVT_STAGE=final`` (top 4.7%, slice 6.1%), ``make
check-macro-set MACRO_STAGE=final``, ``make scan-shift-block`` (88 of 88
chains, 21,337 scan flops: 4,042 in each slice and 5,169 in the top, whose
chains 64 to 85 hold 220 flops, chain 86 216 and chain 87 113), ``make
flat-timing`` (func setup +20.4 ps at SS, hold +7.3 ps at FF inside the
slice, shift setup +553.4 ps, 0 unconstrained endpoints) and ``make
scan-enable-timing`` (worst arrival 3,075.9 ps against 9,000 ps).
``make four-state`` passed on the RTL. ``make view-timing`` and ``make
handoff`` were not run on build C.

Sign-off of build C
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mbin_top.toml --record`` on build C (a first run
without ``--record`` was stopped for it) passed 28 checks and failed one:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL mbin_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` asks for a sign-off run of the slice on the same GDS in the same
build folder, and build C's folder held none: its slice was built again from
the same inputs (the same netlist as build 4's, a GDS that differs in its
stream), but not signed off there. The slice's run on that folder was started
afterwards; its result is below. The top's figures: setup +20.4 ps at SS,
hold +24.8 ps at FF, port skew 26.4 ps (1.1.1: 48.4 ps), clock skew 35.1 ps,
mutants and ``drc`` passed. Its ``--record`` wrote the top's rows of ``runs/signoff.csv`` (cell area
5,090.77 um2, 28,075 synthesized cells, wire length 317,395 um), but its power
figure, 24.2 mW where 1.1.1 read 172.9 mW, left out the four slices: the top
counts each slice with the power of the slice's own run, and that run did not
exist yet in the folder (4 x 37.2 mW = 148.8 mW, the whole difference in its
macro figure of 13.1 mW against 161.9 mW). Those rows were therefore not
kept; ``runs/signoff.csv`` still holds release 1.1.1's.

The slice's run on build C's folder (``signoff run signoff/mbin_slice.toml``)
read ``SIGNOFF PASS`` with 29 checks and release 1.1.1's figures (setup +35.3
ps, hold +7.3 ps), and the top's ``levels`` check then passed on its own
(``--only levels``). ``make view-timing`` on build C passed: with each slice
read by its late and early views, the whole top's hold is +38.6, +31.5 and
+24.6 ps at SS, TT and FF, and setup +20.4 ps at SS.

A full ``signoff run signoff/mbin_top.toml`` on build C after the slice's
run then passed 29 checks, ``levels`` among them, and failed only
``record``, on the power figure that the ``--record`` run had written:

.. code-block:: text

   FAIL  record       22 of 23 items passed, 0 s
   SIGNOFF FAIL mbin_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

It read 173.0 mW (macros and slices 161.9 mW, standard cells as above), the
same setup, hold and port skew. ``runs/signoff.csv`` holds release 1.1.1's
rows again, against which the figures that the gating changes (cell area,
synthesized cells, wire length, slack) are compared anew, so the top's rows
must be written again by ``signoff run --record`` on a folder that holds the
slice's run, and committed, before the release build.

