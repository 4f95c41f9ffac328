Release 1.2.1 build
===================

Release 1.2.1 mends three defects at the ports of ``mbin_top`` and derates
the SRAM macros' check values, and it carries release 1.2's clock gating.
The slice's RTL is unchanged. The locked bench now measures narrow screens in
its latency run and writes data regions past a 16 KB boundary behind a dense
batch in its table run.

Port defects
------------

Each defect was first seen failing in the project's own tests on the RTL
before its mend (commit 4fc2d39, with the locked bench copied in), and
passes on the mended RTL (cc4cb79, 1ae7114 for a declaration order that the
synthesis elaborator needs).

Data bursts 16 KB low
~~~~~~~~~~~~~~~~~~~~~

The AXI master keeps each address's upper part beside its registered
increment. ``PLAN_CARRY`` added the carry into the upper part, while the
increment registered in that cycle still lacked it, and a data burst planned
in the first ``PLAN_RUN`` cycle that ended on a 256-byte boundary then took
the stale increment. Every later burst up to the next 16 KB boundary went out
16 KB low. ``PLAN_CARRY`` now registers the increment of the carried value,
and an RTL assertion checks that an upper part only ever takes its own
increment. The table path had the same structure but was never hit, because
its burst flag is registered. The locked bench's ``table`` run before and
after:

.. code-block:: text

   4fc2d39  [30169000] table: data region past a 16 KB boundary, behind a dense batch (96 batches done, 0 errors)
            CHECK FAIL cycle 34496: AW 0x03210300 awlen 15 is not within one region of 64x32 at 0x03213220, 128 primitives
            BENCH FAIL
   cc4cb79  BENCH PASS

Flush latency on narrow screens
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merger's length walk paired two tiles only within a row, so on a screen
one tile wide it added one length a cycle. It now takes two tiles next to each
other in raster order on every step, across row ends too, since such tiles
always lie in two different slices. A batch of T tiles takes T / 2 walk
cycles (rounded up) on every screen shape. The locked bench's ``latency``
run:

.. list-table:: Flush latency in core cycles, worst of the screen's batches
   :header-rows: 1

   * - Screen
     - 4fc2d39
     - cc4cb79
   * - 8 x 4, 9 x 3, 64 x 32
     - 19
     - 19
   * - 1 x 8
     - 21
     - 18
   * - 1 x 64
     - 21
     - 18
   * - 2 x 8
     - 18
     - 18
   * - 3 x 8
     - 19
     - 18
   * - ``FIGURE flush_latency``
     - 21 (``BENCH FAIL``)
     - 19

``make prove-flush-gate-reset`` needed the walk's four new flags in its
relation between the two domains. The walk's offset needs no select on
``pair``, since tile b's length is 0 whenever tile a stands alone; ``make
prove-merge-offset`` proves it (Mutants, below).

STATUS ahead of an open or a close
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An open or a close reaches ``STATUS`` three edges after its word is taken at
the port, and a batch's last write response freed its slot, as ``STATUS``
shows it, one edge after the response was taken, two edges sooner. A read
could then return 0x039 (neither open nor flushing) or 0x13A (open but not
flushing) with a batch in the block. ``STATUS`` bit 9 now also holds while
either of two registers behind the completion (``slot_free``, then
``status_free``) is set, so that every event reaches every ``STATUS`` field
three edges after its port edge. The intake still sees the freed slot as
before, so ``prim_ready`` keeps its port timing. ``status_free`` runs on the
east clock and opens the east gate while it changes. The directed test's new
sweep (``runs/directed.rst``) read 9 of 1,008 reads off on the RTL before the
mend and 0 after.

SRAM check values
-----------------

Both levels' constraints derated only the SRAM macros' cell delays. They now
derate the macros' setup and hold check values by 10% as well
(``set_timing_derate -cell_check``, late and early at 1.10, since OpenSTA
applies the late factor to setup checks and the early factor to hold checks).
A check of the two factors on one ``fakeram_256x64`` input in OpenSTA 3.1.0:
a hold value of 50 ps read 55.0 ps with the early factor at 1.10 and 45.0 ps
at 0.90, and the setup value read 55.0 ps with the late factor at 1.10. The
hand-off's model comparison (``scripts/check_models.tcl``) derates the check
values the same way.

Release build
-------------

The build ran in a clean clone with ``build/`` pointing at an empty folder,
``make -j2 slice-gds THREADS=8`` from 4fc2d39 and then, after the top's RTL
mends were committed, ``make build/mbin_top/place.odb`` and ``make top-gds``
with ``THREADS=8`` from 1e2fb1a. The slice's inputs (its RTL, its constraints
and the flow) are the same at both commits, so the slice's stages did not run
again. The top's ECO, final and views stages then ran again from d69af61,
whose only flow change is the top's ECO script (below), with ``make top-gds
THREADS=8``. Other commits after 1e2fb1a change tests, scripts outside the
flow, the ECO stage's time limit, records and documents only.

The top was then laid out once more from f56c187, whose merger has no
``pair`` selects (Mutants, below), with ``make top-gds THREADS=8`` in a clean
clone of fc3b7a5 whose build folder started as a copy of the release build's.
The slice's inputs did not change, so only the top's stages ran, from
synthesis on (28,158 synthesized cells). This layout is the release build of
the top as it stands; d69af61's figures are kept in the tables as the
earlier layout's.

.. list-table:: Stage slacks at SS (hold at FF where named)
   :header-rows: 1

   * - Stage
     - Slice
     - Top, d69af61
     - Top, f56c187
   * - placement
     - -14.1 ps
     - -5.9 ps (28,907 cells)
     - -5.8 ps (28,969 cells)
   * - clock tree, after repair
     - 0.0 ps, hold +8.0 ps at FF
     - -0.7 ps, hold +21.0 ps at FF
     - -1.3 ps, hold +25.0 ps at FF
   * - global route, after repair
     - -3.4 ps, hold +6.1 ps at FF
     - -2.3 ps, hold +24.4 ps at FF
     - -5.1 ps, hold +24.6 ps at FF
   * - routed
     - -34.3 ps, hold +2.7 ps at FF
     - +2.8 ps, hold +14.6 ps at FF
     - -9.0 ps, hold +13.1 ps at FF
   * - ECO round 1, repaired on the routed wires
     - +60.1 ps, hold +8.0 ps at FF
     - +40.4 ps, hold +25.0 ps at FF
     - +39.3 ps, hold +25.0 ps at FF
   * - ECO round 1, rerouted (d69af61's ECO)
     - 
     - +34.8 ps, hold +22.4 ps at FF, one pin over its slew limit
     - +16.3 ps, hold +16.0 ps at FF
   * - ECO round 2, repaired on the routed wires
     - 
     - +40.2 ps, hold +25.0 ps at FF
     - not run
   * - ECO round 2, rerouted
     - 
     - +28.4 ps, hold +22.1 ps at FF
     - not run
   * - final
     - +19.7 ps, hold +6.6 ps at FF (25,669 cells)
     - +28.4 ps, hold +22.1 ps at FF (35,109 cells)
     - +16.3 ps, hold +16.0 ps at FF (35,124 cells)

The slice's route took 2,786 s and the top's 3,958 s (d69af61) and 4,218 s
(f56c187), each beside other runs.

The top's ECO as committed at 1e2fb1a routed only the nets that its repair
changed, beside the kept wires of the rest. Its round repaired 529 nets and
took the wires off 397 of them. Its detailed route stopped on DRT-1231 (a pin
without an access point, on the kept net of
``u_merge.g_receive[2].u_data_fifo.entry[3][55]_reg/SI``), took the wires off
that net as the script does and ran again, and held 53 router violations from
its sixth iteration to its 64th. A second run of the stage, on an otherwise
idle machine, repeated it exactly (the
same stop, 53 violations after 4,341 s in two attempts), and its first
violation pass, which took the wires off 1,523 nets at or within 1 um of the
violations, held the same 53 to its 64th iteration:

.. code-block:: text

   report: DRT-1231 on u_merge.g_receive\[2\].u_data_fifo.entry\[3\]\[55\]_reg/SI, wires taken off net4490 and the detailed route run again
   report: 53 router violations left after ECO round 1, detailed route 4341 s in 2 attempts
   report: violation pass 1, wires taken off 1523 nets at or within 1.0 um of 53 violations
   report: 53 router violations left after violation pass 1, in 1 attempts
   report: violation pass 2, wires taken off 5937 nets at or within 3.0 um of 53 violations

The 53 that the first pass left (its report) were 23 cut spacing faults, 17
of them on V5 along three nets in the centre channel (``net8850`` and
``net8859``, both new nets of the repair, and ``net130``), 12 shorts on M2
and M3, 9 metal spacing faults on M3, 8 end-of-line faults on M2 and one cut
short on V2. The second pass was stopped: in run N the
wider passes had held the same violations on 13,966 and 23,841 freed nets
(``runs/top_margin.rst``), and the stage's three-hour limit would have ended
it. d69af61 makes the round route every signal net again in detail after
its incremental global route, as the route stage and the slice's ECO do, and
the stage ran again from the routed top with it. Its round 1 repaired the
same 529 nets to the same slacks, took the wires off all 35,671 signal nets
and routed them in detail with no violation left (3,838 s, one attempt, no
DRT-1231):

.. code-block:: text

   report: wires taken off the other 35274 signal nets as well, every signal net routed again in detail
   report: 0 router violations left after ECO round 1, detailed route 3838 s in 1 attempts
   report: eco round 1 routed SS setup WNS 34.8 ps, TNS 0.0 ps, hold WNS 47.4 ps, TNS 0.0 ps
   report: eco round 1 routed FF setup WNS 189.3 ps, TNS 0.0 ps, hold WNS 22.4 ps, TNS 0.0 ps
   report: eco round 1 routed SS electrical violations, slew 1, capacitance 0, fanout 0
   report: eco round 1 scores 22.4 ps (setup 34.8 ps, hold 22.4 ps), 1 electrical violations

The reroute gave back 5.6 ps of setup at SS and 2.6 ps of hold at FF. The one
pin over its limit is ``output424/A``, the input of an output port's buffer,
at 330.0 ps against 320.0 ps at SS (``report_check_types -max_slew`` on the
round's database and SPEF). A round that leaves a pin over its limit is not
taken, so the ECO ran its second round from round 1's routed database. That
round changed the pins or cells of 72 nets, routed every signal net
again with no violation left, and ended at +28.4 ps of setup at SS and
+22.1 ps of hold at FF with no pin over a limit; eco.odb holds it. The stage
took 8,025 s, the final stage 167 s:

.. code-block:: text

   report: eco round 2 scores 22.1 ps (setup 28.4 ps, hold 22.1 ps), 0 electrical violations
   report: eco.odb holds round 2 of 2, the best at 22.1 ps
   report: 35109 standard cells (5174 scan flops, 8 other flops, 7 clock gates), 5258 taps, 7 macros
   report: Vt share LVT 24.5%, RVT 71.0%, SLVT 4.5%
   report: cell area 5238.8 um2 with taps, core 84255.8 um2, macros 52649.6 um2, utilization 16.6%

The layout of f56c187 routed with no violation (4,218 s) at -9.0 ps of setup
at SS and +13.1 ps of hold at FF, with two pins over their slew limits at SS
and one at FF. The ECO's round 1 changed the pins or cells of 613 nets,
repaired to +39.3 ps on the routed wires, took the wires off every signal
net and routed them again with no violation (4,162 s), and ended at +16.3 ps
of setup at SS and +16.0 ps of hold at FF with no pin over a limit, so the
stage took that round and ran no second one (4,419 s). The reroute gave back
23.0 ps of setup at SS:

.. code-block:: text

   report: ECO round 1 changed the pins or cells of 613 nets
   report: eco round 1 routed SS setup WNS 16.3 ps, TNS 0.0 ps, hold WNS 34.4 ps, TNS 0.0 ps
   report: eco round 1 routed FF setup WNS 211.9 ps, TNS 0.0 ps, hold WNS 16.0 ps, TNS 0.0 ps
   report: eco round 1 scores 16.0 ps (setup 16.3 ps, hold 16.0 ps), 0 electrical violations
   report: eco.odb holds round 1 of 1, the best at 16.0 ps
   report: 35124 standard cells (5174 scan flops, 8 other flops, 7 clock gates), 5258 taps, 7 macros
   report: Vt share LVT 24.7%, RVT 70.5%, SLVT 4.8%
   report: cell area 5248.2 um2 with taps, core 84255.8 um2, macros 52649.6 um2, utilization 16.6%

Where the 23.0 ps went: the routed top's worst path at SS before the ECO and
after it is the same path, read in OpenROAD's timer at SS with the flow's
libraries and constraints, once on ``route.odb`` with the ECO's extraction
of it and once on ``final.odb`` with ``final.spef``. It runs from
``u_merge.g_receive[1].u_data_fifo.read_ptr[1]_reg`` through five buffers
and an inverter, which drive 9 to 36 sinks each, and 12 gates to
``u_merge.data_slot[8][12]_reg``: -9.0 ps before the ECO and +16.3 ps
after it. The repair changed one cell on it, ``wire1818`` (``BUFx16f`` from
RVT to SLVT, 93.5 to 72.8 ps), which also made the next gate 6.1 ps faster.
Every other stage, clock arrivals included, reads within 1.4 ps in both
(1.5 ps slower in sum), the stage that drives ``wire1818``'s input net
within 0.1 ps. The repair put every path at +39.3 ps or more, with
``wire1818``'s two nets (``net1795``, 35 pins, and ``net1794``, 37 pins)
among the 613 changed nets whose wires it estimates rather than reads. So at
least 21.5 ps of the 23.0 ps lie in the repair's estimate of those two nets,
not in wires that the reroute moved; the repair's own figure for this path
was not printed.

.. image:: mbin_top_final.png
   :width: 960

The routed top of f56c187's layout, from its final stage's picture scaled to
960 pixels with ImageMagick.

Sign-off
--------

On the RTL of 4fc2d39, the slice's ``signoff run signoff/mbin_slice.toml
--record`` read ``SIGNOFF PASS`` with 28 checks (setup +19.7 ps, hold +6.6 ps, 37.195 mW), and its
``signoff run --release`` read ``SIGNOFF PASS`` with 29, ``record`` included.
The slice's paths through its SRAM macros now carry the check derate, and
its slack stayed positive, so the slice needed no repair beyond its flow.

The slice's sign-off reads every RTL file, the top's among them, so the
top's ``levels`` check (below) found the slice's release report older than
``rtl/top/mbin_merge.sv`` once f56c187 had changed it. The slice's
``signoff run --release -j 8`` then ran again on fc3b7a5, over the same
slice layout (16 minutes): ``SIGNOFF PASS mbin_slice: 29 passed`` (setup
+19.7 ps at SS, hold +6.6 ps at FF, port skew 21.3 ps at SS, 37.195 mW, drop
0.46% on VDD and 0.48% on VSS, ``record`` passed). It wrote its report to
the slice's default folder, and the earlier release run's folder, whose
report predates f56c187, was moved out of the build folder so that the
top's ``levels`` reads the new one.

The top's ``signoff run signoff/mbin_top.toml --record -j 8`` on the layout
of d69af61 read ``SIGNOFF FAIL mbin_top (not signed off): 27 passed; failed:
gatesim; open: mutants``: ``gatesim`` failed only its two pending rows,
under which nothing failed any more (both removed), and ``mutants`` read 25
of 30. Setup +28.4 ps at SS, hold +22.1 ps at FF, port skew 25.8 ps at SS,
172.955 mW, drop 1.65% (VDD) and 1.59% (VSS).

On the layout of f56c187, the same command in the clean clone at fc3b7a5
read ``SIGNOFF FAIL mbin_top (not signed off): 28 passed; failed: levels``.
``levels`` failed only because the slice's release report predates the
merger change (above); ``mutants`` passed at 26 of 30, ``gatesim`` passed
all 24 items, and ``drc``, ``lvs``, ``routing``, ``ir`` and every timing
check passed: setup +16.3 ps at SS, hold +16.1 ps at FF, 172.97 mW. Its
``--record`` rows were written over by the next run's. A second top run
started beside the slice's release run was stopped after a few minutes,
since the slice's run empties the folder whose power figures the top's
``power`` check reads. Once the slice's release run had passed its
``power`` and ``ir`` checks, the top's run went again as ``signoff run
signoff/mbin_top.toml --record -j 10`` (36 minutes) and read ``SIGNOFF PASS
mbin_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record``: setup +16.3 ps at SS
(``u_merge.g_receive[1].u_data_fifo.read_ptr[1]_reg`` to
``u_merge.data_slot[8][12]_reg``), hold +16.1 ps at FF (``axi_wready`` to
``axi_wvalid_reg_reg``), port skew 25.7 ps at SS, 18.6 ps at TT and 14.5 ps
at FF (287 port registers, mean 454.0, 340.6 and 277.3 ps), 172.97 mW at TT,
drop 1.65% on VDD (11.5 mV at ``u_slice3``) and 1.59% on VSS (11.1 mV at
``u_slice1``), mutants 26 of 30, ``levels`` passed on the slice's new
report. ``--record`` wrote the top's rows into ``runs/signoff.csv``
(synthesized cells 28,158, cell area 5,094.9 um2, wire length 317,710 um).
The top's ``signoff run --release`` has not been run.

Paths that start or end at an SRAM macro, from ``make flat-timing`` (both
levels' final netlists and SPEF, flat, one ``sta`` session a corner) on the
layout of f56c187, with the check derate:

.. list-table:: Worst slack of the paths to and from the 35 SRAM macros, func mode
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - setup, into a macro
     - +48.5 ps (``u_merge.data_half_reg`` to ``u_axi_wr.u_data_staging.u_staging_lo`` ``wd_in[55]``)
     - +399.4 ps (``u_slice3/tile_buffer_reg`` to ``u_buf0_bank1_lo`` ``ce_in``)
   * - setup, out of a macro
     - +297.0 ps (``u_slice3/u_buf1_bank0_hi`` ``rd_out[10]`` to ``u_encoder.word_stage[74]_reg``)
     - +532.1 ps (the same path in ``u_slice1``)
   * - hold, into a macro
     - +70.9 ps (``u_slice3/column[25]_reg`` to ``u_buf0_bank0_hi`` ``wd_in[57]``)
     - +6.6 ps (``u_slice0/u_writer0.merge_row[6]_reg`` to ``u_buf0_bank0_lo`` ``addr_in[6]``)
   * - hold, out of a macro
     - +192.5 ps (``u_axi_wr.u_data_staging.u_staging_hi`` ``rd_out[25]`` to ``fifo_entry[2][89]_reg``)
     - +172.4 ps (``u_slice0/u_buf0_bank1_lo`` ``rd_out[24]`` to ``u_buf0_bank0_lo`` ``wd_in[24]``)

The whole flat design reads +16.3 ps of setup and +24.0 ps of hold at SS,
+207.9 ps and +6.6 ps at FF, with no unconstrained endpoint; its worst hold
path at FF is the macro path above. On the layout of d69af61 the setup path
into a macro at SS read +131.9 ps (a slice's ``tile_buffer_reg`` to
``ce_in``); the staging macro's write data now binds there.

Hand-off and own checks
-----------------------

On the layout of f56c187, ``make handoff`` exited 0: 24 views, both SDC
read-backs passed (the top's shift SDC leaves 10,048 endpoints unconstrained
with the kit's ICG model and none with its test-mode condition dropped), and
the model comparison passed all 150 figures at SS, TT and FF. No setup or
hold value is optimistic; the largest pessimism is 19.2 ps (the slice's
``core_rst_n`` setup at SS, rising, at 10 ps), and every clock-to-output
table lies within 0.8 ps of the routed level, the earliest change included.

``make -k -j3 own-checks THREADS=2`` on that layout exited 0:

- ``scan-shift-block``: all 88 chains (21,342 scan flops: 4,042 in each slice, 5,174 in the top), 543 s.
- ``four-state``: pass.
- ``flat-timing``: as above; shift +583.3 ps of setup at SS.
- ``view-timing`` (the routed top with each slice read by its late and early views): func hold +34.2 ps at SS, +22.0 ps at TT, +16.0 ps at FF, setup +16.3 ps at SS, no unconstrained endpoint.
- ``scan-enable-timing``: worst arrival 1,610.0 ps in the slice, 2,068.4 ps in the top and 3,115.6 ps flat, against 9,000 ps.
- ``check-utilization``, ``check-pins-top`` (6,324 pin placements on track in R0, MX, MY and R180), ``check-pins-slice-handoff`` (930 in R0 and MX) and ``check-lef`` (supplies on M6 in the slice, M8 and M9 in the top): pass.
- ``idle-ratio``: the whole block 0.960 of 33.304 mW in idle (2.9%), the top alone 0.749 of 11.046 mW (6.8%), each slice 0.053 of 5.52 to 5.60 mW (0.9 to 1.0%), 1,952 s. Release 1.2's targets (block at most 4.0%, top alone at most 10%, the top's full load at most 2% over release 1.1.1's 11.001 mW) are met: the top's full load is 0.4% over.
- ``check-slvt`` (slice 5.9%, top 4.8%) and ``check-macro-set``: pass.

``scripts/report_clock_tree.tcl`` on the top's final database and SPEF:
``core_clk`` reaches 5,073 sinks through 443 buffers and inverters and 7
clock gates, mean and latest 485.1 and 537.1 ps at SS, 295.6 and 327.4 ps at
FF; ``reg_clk`` reaches 116 sinks through 17 buffers by 89.4 ps at SS.
``make clock-spread`` reads the slice clock pins from 244.9 to 254.1 ps at
SS.

Mutants
-------

Sign-off's mutation check on the RTL with the three port mends (1e2fb1a)
caught 25 of the 30 mutants that it drew from the top (bar 26) and 18 of 20
control mutants. The mends changed the text of two expressions, and the draw
there gave two survivors that no port test can catch: a term of the east
gate's wake stuck at 1, which only adds idle edges, and the condition of the
merger's offset select stuck at 1. That select, and the ``pair`` term of
``push_b``, chose between equal values whenever ``pair`` is low, so their
cells served no function; f56c187 takes both out, and ``make
prove-merge-offset`` proves that the merger's outputs are those of a merger
with both selects. On f56c187 the same check caught 26 of 30 (86.7%) and 18
of 20 control mutants, with the bench's figures unchanged, and its pending
row ``mbin_top:mutants:all`` is removed (``runs/mutants.rst``, Release
1.2.1). The bench is locked and stays as it is.

Checks on the RTL
-----------------

These passed on the final RTL (1e2fb1a) or on commits whose RTL is the same
in the files they read: sign-off's ``lock``, ``design``, ``bench`` (twelve
runs, merge rate 3.573, dense merge rate 2.71, flush latency 19) and
``coverage`` (lines and branches 100%); ``make four-state``; ``make
prove-order-queue``, ``prove-rx-heads``, ``prove-intake-table``,
``prove-reset-tree``, ``prove-flush-gate-reset`` (release check 44 s, step
84 s), ``prove-encoder-reset``, ``prove-encoder-gate``,
``prove-merge-offset`` and ``prove-context-flag`` (703 s); ``make
directed``, ``check-faults-directed`` and ``check-gates-transparent``; and
``.ci/run`` on a fresh clone of 6f23633 (2,022 s).
