Release 1.1 builds
==================

Release 1.1 is commit d80eb23. It changes the top's RTL, constraints, clock
tree stage and ECO for setup margin (``runs/top_margin.rst``). The slice's
RTL, flow and layout are those of release 1.0.1. Two clean builds of
d80eb23 signed off at both levels, passed every own check and read the same
figures, and the release runs and the hand-off were made on them (last
sections). The sections before them record the earlier builds of release
1.1 in order.

Clean builds of d514378
-----------------------

Two clones of d514378 with empty ``build/`` folders ran side by side on this
machine, each with ``make -j2 slice-gds top-gds THREADS=8`` (build 1 in
6,524 s, build 2 in 6,359 s, started 21 minutes apart). Both read the same
figures at every stage that reported them, down to the ECO's rounds:

.. list-table:: Top, flow's own setup at SS in ps, both builds
   :header-rows: 1

   * - Stage
     - Build 1
     - Build 2
   * - placement
     - -9.3
     - -9.3
   * - clock tree
     - -1.5
     - -1.5
   * - global route, after repair
     - -0.6
     - -0.6
   * - routed
     - +2.2
     - +2.2
   * - ECO round 1, repaired and after its reroute
     - +40.1, +21.6
     - +40.1, +21.6
   * - ECO round 2, repaired and after its reroute
     - +33.4, +28.5
     - +33.4, +28.5

The first ECO round left one pin over its slew limit, so the ECO kept its
second round. Both slices read ``SIGNOFF PASS`` (29 checks, record 22 of
22). Both tops failed sign-off's ``routing`` check on the same M4 spacing
between a VDD via landing and the signal net ``_01916_`` at (326.601,
97.485) um, which the ECO's router had not counted, and build 1's ``drc``
check on the same place; every other check of build 1 passed, setup +28.8 ps
and hold +16.1 ps. Build 2's top run was stopped after its ``routing``
check, once the cause was known. Build 1's top run wrote the top's rows of
``runs/signoff.csv`` (commit 794573f).

The ECO that keeps the wires
----------------------------

On run K's routed top, which is the routed database of both clean builds,
``flow/eco_keep.tcl`` ran on 4 threads. It made the same repair as the
flow's ECO (+40.1 ps at SS, 577 nets changed), took the wires off 406
changed nets and kept them on 35,260, and routed clean in one attempt (957 s
of detailed route). After its one round the top read +22.7 ps at SS, +16.4
ps of hold at FF and no electrical violation, so it gave back 17.4 ps. Since
34287b0 the top's ECO stage runs ``flow/eco_keep.tcl``; the slice's still
runs ``flow/eco.tcl``, and its stamps did not change.

Clean builds with the wire-keeping ECO (34287b0)
------------------------------------------------

Both clean builds were brought to 34287b0, and ``make slice-gds top-gds``
ran the top's ECO and everything after it again, in 971 s and 1,051 s; no
slice stage ran. Both ECOs matched the trial: +40.1 ps repaired, +22.7 ps at
SS and +16.4 ps of hold at FF after the round, no electrical violation, one
round. Build 1's ``make signoff`` read ``SIGNOFF PASS`` for the slice, and
for the top passed 29 checks, ``routing``, ``drc`` and ``record`` (23 of 23
against the rows of build 1 of d514378) among them, with setup +22.7 ps and
hold +16.4 ps. It failed one check:

::

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 61.621 ps (at most 60), u_slice_clock.g_slice_gate[2].u_gate.enable_reg/CLK; 1 of 5178 pins over

The builder had hung that enable register, which sits beside its gate in the
centre channel at x = 95.9 um, on a leaf buffer in the west strip at x =
19.4 um. The full reroute of d514378 had routed that leaf net well enough;
kept from the routing stage, its wire gave the pin 61.6 ps at TT. The flow
checks slew at SS and FF against the cells' limits, not the clock's 60 ps
at TT. Build 2's sign-off run was stopped at that point, and build 1's own
checks were stopped when the ECO was changed.

Clean builds of f784095
-----------------------

f784095 gives each register more than 40 um from its leaf buffer a clock
buffer at its pin in the ECO's round, before the repair. Both builds were
brought to it the same way, in 984 s and 905 s. Each ECO buffered slice 2's
gate enable register and ``open_seen_reg``, repaired to +40.1 ps and read
+24.1 ps at SS and +16.3 ps of hold at FF after its one round, with no
electrical violation.

Both top runs read ``SIGNOFF PASS mbin_top: 30 passed``, with setup +24.1 ps,
hold +16.3 ps and ``record`` 23 of 23 against the rows of build 1 of
d514378. The slice runs of these builds are those made on 34287b0, which
read ``SIGNOFF PASS`` (29 checks) on the same slice inputs.

.. list-table:: Sign-off figures of the two builds of f784095, mbin_top
   :header-rows: 1

   * - Figure
     - Build 1
     - Build 2
   * - setup at SS
     - +24.1 ps
     - +24.1 ps
   * - hold, worst corner
     - +16.3 ps
     - +16.3 ps
   * - cell area with taps
     - 5,074.1 um2
     - 5,074.1 um2
   * - wire length
     - 314,266 um
     - 314,266 um
   * - power, workload
     - 172.97 mW
     - 172.97 mW

The two builds' sign-off figures are equal to the last digit that the report gives, IR drop and port skew included. Build 2's own checks passed
scan shift (88 chains), flat timing in both modes, scan enable timing,
utilization (top 16.5%, slice 54.6%), idle ratio (6.4%), SLVT share (top
4.4%, slice 6.1%), the macro set, the pin tests and the LEF check, with IR
drop 1.65% and port skew 35.4 ps from its sign-off run. The four-state reset
simulation failed:

::

   FOUR STATE FAIL 59000: awlen 00000000 awsize 100 awburst 01 awcache 0000 awprot 000 wlast x wstrb ffff
   FOUR STATE FAIL: 531 unknown control outputs seen

Since a09ea54 ``axi_wlast`` loads the skid's or the queue's last flag
whenever the write data register is free, and those flags have no reset, so
the output is unknown from the first cycle after reset to the first beat.
0ce6816 loads it only with a beat; ``make four-state`` and the bench pass on
that RTL, and the builds of 3dcc81d and d80eb23 below carry it. Build 1's
own checks were not run.

Clean builds of 3dcc81d
-----------------------

Two clones of 3dcc81d, which carries 0ce6816, with empty ``build/`` folders
ran ``make -j2 slice-gds top-gds THREADS=8`` side by side (5,844 s and 6,506
s; build 2's routing was held for 14 minutes while memory was short). Both
read the same figures at every stage. Each top's ECO left 68 router
violations after its three violation passes and still wrote its final
database, at +6.4 ps of setup and +10.2 ps of hold at FF by the flow's
timing. Neither build was signed off (``runs/top_margin.rst``, Third round
of release 1.1).

Clean builds of d80eb23
-----------------------

Two clones of e9bc1c8 with empty ``build/`` folders started ``make -j2
slice-gds top-gds THREADS=8`` 45 s apart. While their tops were in global
route, both clones were brought to d80eb23, which changes only
``flow/eco_keep.tcl``, a file that the top's ECO stage alone reads, so both
are builds of d80eb23. They finished in 4,276 s and 4,275 s. The slices and
the tops read the same figures at every stage; the tops' ECO ran one round,
repaired to +38.6 ps and read +19.0 ps at SS and +21.0 ps of hold at FF
after its reroute, with no router violation and no electrical violation.

``make signoff SIGNOFF_JOBS=6 THREADS=8`` then ran in each clone (1,923 s
and 1,907 s, side by side) and ended with
``signoff: both levels and every own check pass`` in both:

::

   SIGNOFF PASS mbin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS
   FOUR STATE PASS
   flat_timing: PASS
   scan_enable_timing: flat: PASS, worst arrival 3351.2 ps against 9000.0 ps, margin 5648.8 ps
   check_utilization: PASS
   idle_ratio: PASS, block idle power 6.5% of full load, at most 15%
   PIN TEST PASS: 6324 pin placements on track
   PIN TEST PASS: 930 pin placements on track
   check_slvt: PASS, SLVT share 6.1% within 32%
   check_slvt: PASS, SLVT share 4.4% within 32%
   check_macro_set: PASS
   signoff: both levels and every own check pass

Of the 112 figures of the top's report and the 104 of the slice's, the two
builds differ in one each, the bench's RTL simulation time. The top's
``record`` check passed 23 of 23 against the rows of build 1 of d514378 in
``runs/signoff.csv``, and the slice's 22 of 22.

.. list-table:: Sign-off figures of both builds of d80eb23
   :header-rows: 1

   * - Figure
     - mbin_top
     - mbin_slice
   * - setup at SS
     - +19.0 ps
     - +35.3 ps
   * - hold, worst corner
     - +21.0 ps (FF)
     - +7.3 ps
   * - synthesized cells
     - 27,976
     - 24,079
   * - placed cells
     - 35,206
     - 25,654
   * - cell area with taps
     - 5,101.4 um2
     - 3,728.9 um2
   * - wire length
     - 314,702 um
     - 157,550 um
   * - power, workload
     - 172.94 mW
     - 37.20 mW
   * - static IR drop
     - 1.65%
     - 0.48%
   * - port skew of ``core_clk``, worst corner
     - 47.3 ps (FF)
     - 21.7 ps
   * - flush latency, merge rate
     - 19 cycles, 3.573
     - 19 cycles, 3.573

The own checks read scan shift through all 88 chains (21,338 scan flops of
the top and its slices), flat timing in both modes (function setup +19.0 ps
and hold +7.3 ps worst), utilization 16.6% (top) and 54.6% (slice), idle
ratio 6.5% of the block's full load (top alone 17.8%), SLVT share 4.4% (top)
and 6.1% (slice), 35 macros. ``make clock-spread`` reads the intake 6.1 ps
before the east strip's mean at SS (476.6 against 482.7 ps).

Release runs and hand-off
-------------------------

Each level's release run was made on a signed-off clean build of d80eb23:

::

   signoff run signoff/mbin_slice.toml --release -j 6 --out build/signoff_release/mbin_slice    (build 2)
   SIGNOFF PASS mbin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (361 s)
   signoff run signoff/mbin_top.toml --release -j 6 --out build/signoff_release/mbin_top        (build 1)
   SIGNOFF PASS mbin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults    (982 s)

``make handoff`` on build 2 (146 s) wrote every view to ``build/handoff``.
Its manifest names d80eb23 with a clean tree, gives each layout the checksum
of the file that sign-off read, and finds every stage stamp of both levels
equal to that checkout's scripts and constraints, which also shows that the
builds are those of d80eb23. The model comparison that ends the target
fails 30 of its 150 figures, as in release 1.0.1, so ``make handoff`` exits
with an error after writing the views. The misses are the same kinds as
before: 24 earliest-change tables, the top's ``core_rst_n`` setup (41.0 ps
at SS, against 38.1 ps), and the top's ``scan_out`` tables at 20 fF (26.3 ps
at FF). The figures are in ``doc/integration.rst``, Timing models.

Missed targets on the pending list
----------------------------------

The targets that release 1.1 missed after its three attempts each have a row
in ``signoff/pending``, with the figure of d80eb23, the best attempt and what
limits it. The rows are the project's own, under the key ``release-1.1``,
and name no sign-off check. With them listed, ``signoff run
signoff/mbin_slice.toml`` and then ``signoff run signoff/mbin_top.toml`` were
run again on build 2 of d80eb23, each with its own ``--out``:

::

   SIGNOFF PASS mbin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release run of the top on the same build, ``signoff run
signoff/mbin_top.toml --release`` with all rows listed, read ``SIGNOFF PASS
mbin_top: 30 passed``, and that of the slice, ``signoff run
signoff/mbin_slice.toml --release``, read ``SIGNOFF PASS mbin_slice: 29
passed``.


Release summary, as the README gave it
--------------------------------------

Until release 1.1.1 the README held this summary of release 1.1 (README of
d826054). It is kept here unchanged, apart from its markup.

Release 1.1 is commit d80eb23 and is the signed-off release. Two clean
builds of it (``make -j2 slice-gds top-gds THREADS=8`` in fresh clones with
``build/`` empty, side by side, then ``make signoff``) read ``SIGNOFF PASS`` at
both levels, passed every own check and gave the same figures, and
``signoff run --release`` passed at both levels on them
(``runs/release_1_1.rst``). Every figure in the targets table comes from build
1 of d80eb23 unless its row names another. The commits after d80eb23 change
documents, run records, the layout picture, the proofs and their cases, and,
in ff52062, the ECO's violation passes, which no route of d80eb23 reaches:
the ECO of ff52062 on the routed top of build 2 writes a byte-identical
``eco.odb`` (run O, ``runs/top_margin.rst``). Build 3, a clean build of 808ff5e
made the same way, gave the same figures at every stage of the top, read
``SIGNOFF PASS`` at both levels and passed every own check. The commits after
it add proofs, checks on failing inputs and records, and run ``make ci`` with
``-j4``. The top's rows of
``runs/signoff.csv`` were recorded on build 1 of d514378 (794573f), and both
builds of d80eb23 match them (23 of 23). Release 1.0.1 (commit 56b9fb9,
``runs/release_1_0_1.rst``) is the release before it.

- ``mbin_slice``: ``SIGNOFF PASS`` (29 checks), setup +35.3 ps, hold +7.3 ps.
- ``mbin_top``: ``SIGNOFF PASS`` (30 checks), setup +19.0 ps, hold +21.0 ps at
  FF (1.0.1: +0.5 ps and +20.4 ps).
- The own checks pass: scan shift through all 88 chains, four-state reset,
  flat timing in both modes, scan enable timing, utilization, idle ratio,
  SLVT share, macro set, and the pin tests and LEF check of both abstracts.
- ``make handoff`` builds every hand-off view from build 2; its model
  comparison is in the open items.

Release 1.1 was to give the top setup margin with its causes fixed. It met
some of its targets and missed others after three attempts (f784095,
3dcc81d and d80eb23, ``runs/top_margin.rst``):

.. code-block:: text

   | release 1.1 target | target | d80eb23 | best attempt | what limits it |
   | --- | --- | --- | --- | --- |
   | setup at placement | -50 ps or better | -7.7 ps, met | | |
   | setup after global route and repair | -20 ps or better | -7.8 ps, met | | |
   | setup when routed, before the ECO | 0 ps or better | -5.4 ps, missed | +2.2 ps (f784095) | the high-fanout selects below |
   | setup signed off, one ECO round | +20 ps or better | +19.0 ps, missed | +24.1 ps (f784095, whose RTL fails the four-state check) | the high-fanout selects below |
   | given back by that round's reroute | 15 ps or less | 19.6 ps, missed | 16.0 ps (f784095) | the estimate of the nets that the ECO changes, per net |
   | hold at SS and FF | +10 ps or more | +27.8 and +21.0 ps, met | | |
   | intake against the east strip's clock | within about 20 ps | 6.1 ps, met | | |
   | port skew | 1.0's 36.1 ps or better | 47.3 ps (FF), missed, within the 50 ps limit | 35.4 ps (f784095) | a scan-out register (`u_csr.done_count[23]_reg`) on a late leaf |
   | idle ratio | 1.0's 6.3% or better | 6.5%, missed | 6.4% (f784095) | the registers added on the crossings |
   | flush latency, merge rate | 1.0's 18 and 3.576 or better; at most 20 and at least 2.0 | 19 and 3.573, missed against 1.0, within the limits | 19 and 3.573 | the register on each crossing between the strips |
   | outlines, IR drop, SLVT share, cells | as locked; 1.0's figures or better; within the ceilings | 417.096 x 208.44 um, 1.65%, 4.4%, 27,976 cells (ceiling 30,000), met | | |
   | utilization | 1.0's figure | 16.6% against 1.0's 15.4%, missed: more cell area from the added registers, inside the check's 70% | 16.5% (f784095) | the registers on the crossings and the repair around them |


The worst paths of each attempt run from one register through a buffer tree
of up to 61 sinks to the merger's slot selects: the receive FIFOs' read
pointers in f784095, ``u_merge.order_second[0]_reg`` in 3dcc81d and d80eb23.
On the worst path of d80eb23 the routed wire delay to one sink of such a
tree is 17.4 ps above the ECO's estimate, although the estimate matches the
routed wires of all the changed nets on average, so the ECO's repair cannot
hold its margin through the reroute. Copies of those registers for groups of
slots would shorten the trees; that change to the RTL was not made.

What release 1.1 changes at the top:
- Every signal between the top's west strip, centre channel and east strip
  leaves a register and arrives at one: the intake sends the open, the
  close, the batch's settings and its batch flag from registers and the east
  strip takes them again, the table's entry flag and the completion come
  back the same way, the slice gate enables are registers beside the gates,
  and the merger's receive FIFOs land each word in a register. The intake
  keeps its own count of free context slots and waits out the round trip of
  an open. The added cycles are in ``doc/plan.rst``, Intake and broadcast.
- The write data register has a skid register, so ``axi_wready`` reaches no
  count or pointer; the intake's ready takes ``prim_valid`` only at its last
  select; the merger's order queue and receive FIFOs keep their head entries'
  flags in registers, and the merger copies the batch size at start. None of
  these adds a cycle (``doc/plan.rst``, AXI write master and staging, Merger).
- Registers that the clock tree builder hangs on a branch net get a leaf
  buffer of their own, so that the global router keeps the branches on M4
  and above. A branch routed on M2 had clocked the intake 190 ps late at FF.
- The core reset leaves through one register for each region
  (``mbin_reset_tree``); ``make prove-reset-tree`` proves the same-edge release,
  and the multicycle path to the slice gates and its proof are gone.
- ``make prove-intake-table`` proves that every open reaches a valid table
  entry and a free context slot, ``make prove-rx-heads`` that the receive
  FIFOs' head registers hold the entries at the read pointer, and ``make
  prove-order-queue`` that the merger's order queue head registers and size
  copy hold the queue's slots and the batch's size. RTL assertions check the
  table, the context, the order queue's head and the merger's size copy in
  every bench run (``make check-faults-assertions``).
- The bench passes unchanged: flush latency 19 cycles, merge rate 3.573,
  dense merge rate 2.71 (bench of the clean builds).
- Setup at SS by stage in the clean builds of d80eb23: placement -7.7 ps,
  clock tree -1.3 ps, global route -7.8 ps after repair, routed -5.4 ps,
  after the ECO's one round +19.0 ps (1.0.1: -97.7, -92.1, -36.8, -30.7 and
  +0.5 ps after two rounds). Hold after the ECO +21.0 ps at FF.
- The top's ECO keeps the wires of the nets that it does not change
  (``flow/eco_keep.tcl``, ``runs/eco_wires.rst``), buffers any register more
  than 40 um from its leaf buffer, times the nets that it changes at 1.4
  times the kit's wire resistance (the routed ratio measured on f784095),
  routes again the nets within 1, 3 and then 6 um of any violation left,
  and stops on a violation left after that; the slice keeps ``flow/eco.tcl``.
- No register is clocked late on purpose: behind the skid register,
  ``axi_wready`` reaches only load enables, and its 40 ps of useful skew had
  cost a 130 ps hold cell on the worst path and stopped the ECO's hold
  repair at +9.7 ps on 3dcc81d.
- The strips' clocks: the intake is clocked 6.1 ps before the east strip's
  mean at SS on the routed top of d80eb23 (``make clock-spread``,
  ``runs/top_margin.rst``).
- A trunk clock tree along the centre channel (``flow/clock_trunk.tcl``,
  ``runs/clock_tree.rst``), switched by ``clock_trunk`` in ``flow/mbin_top.tcl``,
  is off: its routed tops balanced the strips no better than the builder's.
- The design review has rows 14 to 36 from two reviews of the changed plan.

Closed since release 1.0 (9af8dfa):
- One abstract per level, written by the views stage with the top's M8 and
  M9 straps as supply pins, is what sign-off, the LEF check, the pin tests
  and the hand-off read (``make check-lef``).
- ``make handoff`` copies both layouts unchanged, and ``scripts/handoff_gds.py``
  only checks.
- The top's Liberty views give the clock insertion of its registers inside
  the slices (354.6 to 457.3 ps at SS), not the slice clock pins' arrival
  (202.4 ps), and the models' setup and hold values carry the derates and no
  input driver (``runs/models.rst``).
- The ECO rejects a round that leaves a pin over its slew, capacitance or
  fanout limit, and the final stage stops on such a pin (``make
  check-faults-electrical``).
- ``make scan-shift-mbin_slice`` shifts all 16 chains of the placed slice, and
  the hand-off SDC check reports its unconstrained endpoints in each mode.
