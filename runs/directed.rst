Directed port test of STATUS, prim_ready and csr_rdata
======================================================

Two findings of the design review were left without a test, because the
bench is locked as it stood at release 1.0. Row 18 says that ``STATUS`` could
read neither open nor flushing for one cycle after a close. Row 19 says that
the interface now gives the release 1.1 bounds for ``prim_ready``. The
directed test checks both at the ports of ``mbin_top``, with the rules of the
interface (Primitive port, Registers) and the plan (Data flow, Intake and
broadcast). It also checks that ``csr_rdata`` holds from one acknowledge to
the next (interface, Register port), which the locked bench's requester does
not read.

What runs
---------

``make directed`` builds ``mbin_top`` with Verilator 5.046 (``--binary
--timing``, ``-j 2``, one thread) under its own top in ``tests/directed``. The
bench's primitive driver, AXI4 slave, register requester and scoreboard are
used unchanged, so every batch's output is also checked against the
reference model. Seed 1 runs 4,000 episodes of traffic, about 0.98 ms of
simulated time. The build takes 11 s and the run 4 s.

Each episode is one of three kinds. A burst queues 3 to 8 short batches (bare
closes, 1 to 20 primitives, or 128 primitives) with no gaps, so that opening
words wait on both bounds. A single batch of 1 to 128 primitives closes with
write responses delayed by 10 to 70 cycles, so that reads cover its close
while nothing else flushes. A pair closes one batch while the other still
flushes. Half the episodes end with the block idle. The screen size changes
every 40 episodes, with the block idle.

While the traffic runs, a second process reads ``STATUS`` back to back and
renews every batch table entry that a batch has used once 16 of them are
used. ``reg_clk`` runs at 9.990 ns, so that its phase against ``core_clk``
sweeps a whole core period every microsecond.

How reads are judged
--------------------

The ports cannot show the edge on which a read samples ``STATUS``. The test
therefore takes the span from the last ``core_clk`` edge before ``csr_req``
rises to the last edge before ``csr_ack`` rises, about 50 edges, and judges a
read only when the whole span lies where the rule holds. For each batch that
is from its close, or from eight edges after its opening word if that is
sooner, to the edge before its last write response, and the windows of
batches that meet are joined. The interface gives no delay from the port to
``STATUS``. The plan has the intake decide an open one edge after the port
and the batch context take it two cycles later, so eight edges leave a margin
over those three.

For row 19 the test keeps ``prim_ready`` after every edge. For each batch it
checks that the opening word comes at least six cycles after the previous
batch's. When the batch before that completed while two batches were open or
flushing, it also checks that ``prim_ready``, from the close of the previous
batch on, first rises four or more edges after that completion.

Results
-------

The figures come from ``make directed`` on the RTL of 3dcc81d (last changed
in 0ce6816), seed 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - batches completed, scoreboard errors
     - 7,274, 0
   * - pairs of opening words, least distance
     - 7,273, 6 cycles (272 at exactly 6)
   * - opens after a completion with two batches in flight, least distance
     - 5,096, 4 edges (3,392 at exactly 4)
   * - ``STATUS`` reads, judged
     - 4,852, 4,172
   * - judged reads whose span holds a close
     - 1,335, with the close at each of 50 positions in the span
   * - judged reads that lie after a close, before the last response
     - 1,380
   * - judged reads with bits 8 and 9 clear
     - 0

The run prints::

   directed: 0 of 7273 open pairs below 6 cycles apart
   directed: 0 of 5096 opens after a completion with prim_ready up below 4 edges
   directed: 0 of 4172 checked STATUS reads neither open nor flushing
   DIRECTED PASS

Seeds 2 to 7 on the same build (``build/directed/committed/obj/directed
+seed=N``) also passed. ``tests/directed/run.sh`` fails
on a missing tool, a build error, a crash, a time-out (300 s), a missing
final line, or a least distance or count of reads across a close that is not
above zero.

Changed copies
--------------

``make check-faults-directed`` runs the test on seven copies of the RTL under
``build/directed``, each changed by one ``sed`` expression, and passes only if
each prints ``DIRECTED FAIL`` with its own check failing (308 s in all,
the unchanged run included, on the RTL of 621366e). The three below fail the
bounds and the reads across a close; ``flushing_early`` and
``rdata_unheld`` are described in the sections below, and ``west_open`` and
``east_open``, with a top clock gate's enable tied high, fail the idle
windows.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Result
   * - ``status_early``
     - ``STATUS`` bit 8 through one register fewer, as at release 1.0
     - 23 of 4,172 judged reads neither open nor flushing, both bounds held
   * - ``slot_early``
     - the intake counts a freed context slot one cycle early
     - 3,611 of 5,359 opens with ``prim_ready`` up 3 edges after the
       completion, the other checks held
   * - ``open_early``
     - the intake waits two cycles after an open instead of three
     - 258 of 7,169 pairs of opening words 5 cycles apart, with 31
       scoreboard errors from batches opened on invalid entries and one
       judged read neither open nor flushing

The ``open_early`` copy is built without the RTL's assertions, because the
batch table's assertion stops the run at its first open on an invalid entry
(row 14), before the bounds are checked. On ``status_early`` seeds 2 to 7 gave
12 to 16 failing reads each.

STATUS around a last write response
-----------------------------------

A batch's last write response freed its context slot two edges sooner, as
seen by ``STATUS``, than an open or a close taken at the primitive port, so a
read could return neither open nor flushing (0x039) or open but not flushing
(0x13A) with a batch in the block. Since commit cc4cb79 ``STATUS`` bit 9 stays
set for two more edges after the slot is freed, and every event reaches
``STATUS`` three edges after its port edge.

After the random traffic the test sweeps this case on a 2 x 3 screen. A
first batch of 3 primitives closes and writes all its bursts, and the AXI
slave holds its last response. At port edge t the test takes a bare close
(an empty batch), a word that only opens a batch, or the close of a batch
opened earlier with 2 primitives. The held response is taken at each edge
from t - 2 to t + 3, and for each pair a ``STATUS`` read starts at each of 56
offsets, from 4 edges before t to 2 edges past the longest read seen in the
traffic, so that the sampling edge meets every edge from before t to after
t + 3. Each read, bits 9, 8 and 5:0, must equal a state that held at the
ports at some edge of its span. The test also checks that each case was
placed as planned.

.. list-table::
   :header-rows: 1

   * - RTL
     - Reads around a last response that match no port state
   * - committed
     - 0 of 1,008
   * - ``flushing_early`` (``status_flushing`` without the two delay
       registers, the RTL before cc4cb79)
     - 9 of 1,008, for all three words, with the response at t or t + 1, for
       example ``STATUS`` 0x028 between states 0x228 and 0x229

The random traffic's own check found nothing on ``flushing_early`` (0 of
4,378 reads), so the sweep is what shows this defect. ``make
check-faults-directed`` runs the ``flushing_early`` copy and requires the
failure above.

csr_rdata between acknowledges
------------------------------

The interface (Register port) has ``csr_rdata`` change only at the
``reg_clk`` edge at which ``csr_ack`` rises, or at an edge while
``reg_rst_n`` is asserted. The test reads ``csr_rdata`` and ``csr_ack`` 1 ns
after every ``reg_clk`` edge, as the requester does, and counts each change of
``csr_rdata`` at any other edge as a failure. It also fails if no change at a
rising ``csr_ack`` is seen. The traffic's back-to-back ``STATUS`` reads
change the read value from one read to the next, and the table and screen
writes come between them.

The check follows a changed bridge in which the register side's read data
register loads at every ``reg_clk`` edge except the one at which the
acknowledge rises (``rdata_unheld``: the condition of that load in
``mbin_csr_bridge_reg.sv`` inverted). That register then loads the core
side's read data at the edge before the acknowledge. That data holds still
from before the second ``reg_clk`` edge ahead of the acknowledge until the
core side serves the next request, so every read returns the same value as
in the committed design while ``csr_ack`` is high. It differs only while ``csr_ack`` is low, where ``csr_rdata`` follows
the core side's read data ahead of the acknowledge. In this test every
other check, the register requester's own and the scoreboard pass on it.

``make directed`` and ``make check-faults-directed`` with this check, on the
RTL of 621366e (last changed in f56c187), seed 1:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reg_clk`` edges read
     - changes at a rising ``csr_ack``
     - changes at other edges
   * - committed
     - 129,954
     - 4,539
     - 0
   * - ``rdata_unheld``
     - 129,954
     - 0
     - 4,539, with 0 scoreboard errors and every other check of the test
       passing

``make check-faults-directed`` runs the ``rdata_unheld`` copy and requires
this failure.

What is not covered
-------------------

* A read samples one edge of its span, so the one-cycle gap of row 18 is
  caught only by the reads that happen to sample it. On ``status_early`` that
  was 23 of the 1,335 reads across a close.
* The first eight edges after an opening word are not judged, nor any read
  whose span leaves a window. A batch that closes within eight edges of its
  opening word is judged from its close only.
* ``STATUS`` bits 5:0, resets in mid-traffic, AW and W stalls and error
  responses are not part of this test. The bench covers them.
* ``SCREEN`` is written only with the block idle. An empty batch that opens
  during the write may take either size, and the bench's scoreboard then
  settles it on the smaller table once those beats are written, and fails
  the rest of the larger one (seen in an early run of this test, batch 459).
* ``csr_rdata`` is checked while no reset is asserted, apart from the
  release at the start: resets of ``reg_rst_n`` in mid-traffic are in the
  bench, whose requester reads ``csr_rdata`` only at the acknowledge.
* The test runs on the RTL only, with one seed, in ``make directed`` and
  ``make ci``.
