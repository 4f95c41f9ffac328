Mataro-BIN design review
========================

Rows 1 to 9 are the findings of the review of the architecture plan, made
before any design work. Rows 10 to 13 come from a second review, of the design
plan. Rows 14 to 23 come from a third review, of the plan as changed for
release 1.1, made from the requirements, the changed plan and the interface
specification alone. Rows 24 to 36 come from a fourth review, of the plan as
changed again for release 1.1 (the write data skid register and the merger's
head registers), made the same way. Rows 37 to 41 come from a fifth review, of the plan as
changed for release 1.2 (the west and east clock gates at the top), made the
same way. Each case was worked through step by
step, and the design carries the fix given.

Bench runs are those of the top-level testbench, selected with
``+test=NAME``. A bench run is counted as passed when it passes in both whole
sign-off runs of record: the top's at c1fd432, whose ``bench`` check runs the
twelve runs on the RTL and whose ``gatesim`` check runs them on the
synthesized and final netlists from four start states (record "Top run at
c1fd432"), and the slice's at ef09e6f, which does the same with the slice in
place of ``u_slice0`` (record "Slice sign-off at ef09e6f"). The RTL of both is
the frozen RTL of 45b2d78. The release run of 9af8dfa
(``runs/release_1_0.rst``) ran both sign-off runs again on the RTL of 1.0, and
every bench run passed in its ``bench`` and ``gatesim`` checks at both levels.

.. list-table::
   :header-rows: 1
   :widths: 3 30 6 24 20 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - A full batch leaves lanes 1 and 2 set in buffer 0. Two batches later a
       batch of 22 primitives, or an empty batch after an automatic close,
       uses buffer 0. Its only group is its final group, pass 0 never runs,
       and the final pass reads the stale lanes out as records. After reset
       the lanes are unknown, and so are ``axi_awlen`` and ``axi_wlast``.
     - high
     - The final pass takes lanes below p from the macros, lane p from the
       column and zeros above p. With p = 0 it reads nothing.
     - ``short_batches`` (0, 1, 31, 32, 33 and 127 primitives, each after a
       full batch in the same buffer and as the first batch after reset), the
       four-state reset simulation (``tests/four_state/run.sh``)
     - passed: ``short_batches`` at c1fd432 and ef09e6f; four-state
       simulation ``FOUR STATE PASS`` on the frozen RTL (run at bd35607)
   * - 2
     - Flush latency misses 20 cycles. Table beat 0 needs the lengths of
       tiles 0 to 6, and tile 6 is slice 0's fourth tile, three cycles after
       tile 0, which gives 21 cycles. Lengths taken from two-transfer records
       push it to 25.
     - high
     - The encoder sends each length from its count stage on ``len_*``, the
       merger adds two lengths a cycle and the bin FIFO falls through. The
       budget counts tile 6 on its own row and comes to 18 cycles.
     - ``latency`` (``FIGURE flush_latency``), held to at most 20 by the
       top's sign-off goal
     - passed: 18 cycles at c1fd432 and ef09e6f
   * - 3
     - Issuing a batch's table AW at its close deadlocks. Batch B issues its
       first table burst at its close, and batch B+1 of 22 primitives closes
       soon after and issues its own. W must follow AW order, B+1's beats need
       B's final pass to end, and B's remaining beats fill the 256-beat
       staging buffer, so the merger, the final pass and the primitive port
       stop.
     - high
     - AWs go out in batch order, and a batch's first burst follows the
       previous batch's last. Only table beat 0, a burst of one beat, is
       issued ahead of its data. A table burst waits until all its beats are
       held, and a data burst until all its units are fixed. The latency
       condition includes the previous batch's bursts having been issued.
     - ``backpressure`` (a second batch closing while the first flushes,
       dense records, with and without W stalls, under the watchdog)
     - passed at c1fd432 and ef09e6f
   * - 4
     - The slice clock gate closes with a close in flight. After a batch of
       32 primitives ``stat_idle`` is 1, and a bare close word ends the batch.
       The enable falls at c+1, the clock stops at c+2, and the close reaches
       a stopped slice at c+3 and is lost while the table AW is already out. A
       bare close into a block that is already gated never opens the gate.
     - high
     - The gate is open during reset, while a batch is open, while any word
       is valid in the intake or broadcast stages and while the slice is not
       idle, and for the cycles ``stat_idle`` takes to fall.
     - ``gating`` (a bare close into a gated block, a close after every group
       has merged), ``workload`` (the idle window shows the slice gates
       closed)
     - passed at c1fd432 and ef09e6f; the slice's idle power is 0.8% of full
       load over the idle window (ef09e6f), and the block's idle ratio is 6.3% in
       the release run of 9af8dfa
   * - 5
     - A core reset alone cuts an AXI burst. Five beats of a 16-beat burst are
       out when ``core_rst_n`` asserts. The fabric waits for eleven more,
       takes the next batch's beats for them and counts late responses
       against the new batch.
     - high
     - ``core_rst_n`` is the reset of the AXI interface, and the fabric's
       port must be reset with it, as AXI4 has one reset for both sides of an
       interface.
     - ``core_reset`` (a reset at each beat of a burst and with responses
       outstanding, the fabric model reset alongside), the integration notes
       (section Resets)
     - passed at c1fd432 and ef09e6f; the rule stands in the integration
       notes
   * - 6
     - A screen-size write lands on a flushing batch. A 64 x 32 batch flushes
       with its table bursts issued, and a write of 32 x 32 in cycle 100 ends
       the slices' final passes at k = 255 and changes the merger's walk. The
       issued bursts wait for beats that never come.
     - medium
     - The screen size is captured when a batch opens and travels with it. A
       write applies from the next batch to open.
     - ``screens`` (a write in every cycle of a flush and in the cycle before
       a batch's first primitive)
     - passed at c1fd432 and ef09e6f
   * - 7
     - The slice is denser than 54% where the cells go. In 142 x 101 um the
       halos and 6 um channel rows leave about 7,350 um2 of rows for about
       4,710 um2 of cells (64%), and the middle band alone would run near
       80%.
     - medium
     - Utilization is defined once, as cell area over core area less the
       macro footprints. The floorplan puts the bin FIFO and the encoder's
       extraction in the strips above the macro blocks and widens channels
       where the density map asks.
     - the slice placement run with its density map, the floorplan check in
       CI (``make check-floorplan-mbin_slice``), the utilization check on
       the routed slice
     - passed: no 5 um bin above 1.2 times the average at 75bb730 (record
       "Slice placement and density map"); the routed slice of ef09e6f reads
       54.3% and routes with no overflow and no DRC error
   * - 8
     - Mirrored slices put their west-edge pins off track. With a height that
       is a multiple of 0.048 um, MX maps M4 pins to 0.036 um modulo
       0.048 um, half a pitch off, and one shift can't correct M4 and M6
       together.
     - medium
     - West-edge pins on M4 only. The height is a whole number of rows and
       0.024 um over a multiple of 0.048 um (96.12 um as built), and copies
       are placed at y a multiple of 2.16 um.
     - the abstract's pin test (``make check-pins``), every pin of the
       slice's LEF in R0 and MX on the top's tracks
     - passed: the routed slice's LEF of c1fd432, 156 pins in R0 and MX on
       track, and the hand-off LEF of release 1.0, 930 placements; the top routes the two MX slices with no DRC error
   * - 9
     - The bank row was given as k[9:1]. With 512 tiles in two banks it is
       k[8:1].
     - low
     - Corrected.
     - the bank map, checked against the bank writer RTL and the slice's
       final DEF, and ``screens`` (64 x 32 and 32 x 64 use every row of both
       banks)
     - passed: ``screens`` at c1fd432 and ef09e6f
   * - 10
     - A ``SCREEN`` write reaches the slices on ``cfg_*`` after the top has
       opened a batch at the old size. The merger walks 64 x 32 while the
       slices scan 32 x 32, and it waits for lengths that never come, which
       hangs the block.
     - high
     - The size travels in band on ``bin_*`` with every word, and ``cfg_*``
       carries no size.
     - ``screens``
     - passed at c1fd432 and ef09e6f
   * - 11
     - Stale or never-written batch table entries overwrite output. After
       reset, batch 0 takes entry 0 before the driver has written it and is
       written at the macro's unknown contents. A driver that has renewed
       only some entries finds batch 64 written over batch 0's output.
     - high
     - Each entry has a valid flag, set by a ``BATCH_BASE`` write and cleared
       by reset and when a batch opens on it. ``prim_ready`` is held until
       the next entry is valid.
     - ``table``, ``core_reset``
     - passed at c1fd432 and ef09e6f
   * - 12
     - A top copy mirrored left to right puts its south-edge M5 pins half a
       pitch off track. With the width a multiple of 0.432 um, MY maps a pin
       at 0.012 + 0.048 n um to 0.036 um modulo 0.048 um.
     - medium
     - The top width is an odd multiple of 0.216 um (417.096 um as built),
       copies are placed at x a multiple of 0.432 um, and the pin test covers
       MY and R180 as well.
     - the pin test in R0, MX, MY and R180 (``make check-pins-top``), seen
       failing on a test outline of an even multiple of 0.216 um (``make
       check-faults``)
     - passed: the top's LEF of c1fd432, 527 pins in all four orientations
       on track, and the hand-off LEF of release 1.0, 6,324 placements
   * - 13
     - All data beats passing through the single-port staging buffer hold
       dense batches below 2.0 columns a cycle. A 64 x 32 batch of dense
       tiles has 2,048 data beats and 257 table beats, which leave at most
       every second cycle, so 8,192 columns take 4,610 cycles (1.78 a cycle).
     - medium
     - Data bursts are issued once their units are fixed and table bursts
       once their beats are held. Beats go straight to W through a small flop
       FIFO, and the macros take only the overflow, drained one beat a cycle
       while the merger pauses.
     - ``backpressure`` (``FIGURE dense_merge_rate``)
     - passed: 2.77 columns and 0.962 W beats a cycle at c1fd432 and ef09e6f
   * - 14
     - The intake opens a batch on an invalid table entry. The plan let two
       opens stand five cycles apart, while the intake's copy of the table's
       flag shows the next entry only four cycles after an open: after reset
       with only ``BATCH_BASE[0]`` written, two bare closes in a row would
       open batch 1 on entry 1.
     - high
     - The intake waits three cycles after each open, until its copy shows
       the next entry, and decides the next open only then, so that the
       words that open two batches are taken at least six cycles apart. The
       plan's figure of five was wrong and is corrected, and the interface
       gives the six.
     - ``make prove-intake-table`` (the intake, the table and the context
       joined by the registers between the strips), seen failing with a wait
       of two cycles (``make check-faults-own``); the batch table's
       assertion in every bench run, seen failing on an intake that ignores
       the flag (``make check-faults-assertions``)
     - passed: proof at induction length 8 with 48 cycles from reset, waits
       of 0, 1 and 2 cycles fail it; bench 16 of 16 with the assertions in
       (``signoff run --only design,bench`` on the RTL of 34572b2)
   * - 15
     - The plan put the valid flags next to the intake in one section and in
       the batch table in another. With the flags in the west strip, a
       ``BATCH_BASE`` write that meets an open could leave the flag set after
       the batch took the new base.
     - high
     - The batch table alone holds the flags, the next entry and the macro,
       so a write and an open are ordered in one place; the old sentences
       are gone.
     - ``table`` (an entry write meeting a batch opening), the proof of row 14
     - passed: ``table`` on the RTL of 34572b2
   * - 16
     - The plan opened no clock gate in reset: the flush gate only while a
       batch flushes, and the slices' own gates were not in the reset table.
     - high
     - The flush gate's enable has always held the east strip's reset (the
       RTL was not changed for this); the plan now says so, and that every
       gate is open while its region is in reset. The slices' inner gates
       were not reviewed again, since the slice is unchanged.
     - the four-state reset simulation (``make four-state``), ``core_reset``,
       ``both_resets``
     - passed: ``FOUR STATE PASS`` and both bench runs on the RTL of 34572b2
   * - 17
     - The interface's reason for the 16-cycle reset still counted 12 cycles
       and left out the reset tree's register.
     - medium
     - The reason counts 13 cycles, the tree's register included, with three
       of margin; the minimum stays at 16.
     - ``core_reset``, ``both_resets`` (resets at the minimum length)
     - passed on the RTL of 34572b2
   * - 18
     - ``STATUS`` could read neither open nor flushing for one cycle after a
       close, since bit 8 took one register in the east strip and the close
       two.
     - medium
     - Bit 8 passes two registers in the east strip, so it changes on the
       edge where the batch context takes the open or the close, as bits 5:0
       and 9 do.
     - ``make directed`` reads ``STATUS`` back to back across closes at the
       ports (``runs/directed.rst``); ``make check-faults-directed`` shows it
       failing with bit 8 one register short, as at release 1.0
     - passed on the RTL of 3dcc81d: none of 4,172 judged reads, 1,335 of
       them across a close, read neither open nor flushing
   * - 19
     - The interface's figures for ``prim_ready`` after a completion and
       after an open were those of release 1.0.
     - medium
     - The interface gives the release 1.1 figures: four edges after the last
       write response at the earliest, and six cycles between opening words.
     - the proof of row 14 shows that no open comes earlier than allowed;
       ``make directed`` checks both bounds at every open at the ports, and
       ``make check-faults-directed`` shows each bound failing on a copy
       that opens a cycle early
     - passed on the RTL of 3dcc81d: least distances 6 cycles between
       opening words (7,273 pairs) and 4 edges after a completion (5,096
       opens)
   * - 20
     - An opening word that meets a freed slot in one cycle could lose a
       slot if the intake's count applied only one of the two changes.
     - medium
     - The count takes both in one update, and the completion is the same
       one-cycle pulse that frees the context slot.
     - the proof of row 14, which checks that each slot is counted once
       (free in the intake, between the strips or allocated), seen failing
       with three slots (``make check-faults-own``); the context's assertion
       in every bench run, seen failing with three slots (``make
       check-faults-assertions``)
     - passed on the RTL of 34572b2
   * - 21
     - A copy of ``SCREEN`` that loads the write data would take a write
       that breaks the size rule. An open could meet a ``CTRL.ENABLE`` write.
     - low
     - The copies load the registers, not the write data, and a word that the
       port has taken opens its batch even if the ``ENABLE`` copy falls in
       the next cycle. The plan says both.
     - ``screens``, ``registers``
     - passed on the RTL of 34572b2
   * - 22
     - The slice clock gates open only one edge before a word's first slice
       edge.
     - low
     - None: the wake starts from the port's handshake, which leaves that
       edge, and the review found the case working.
     - ``gating``, ``workload``
     - passed on the RTL of 34572b2
   * - 23
     - The plan still described release 1.0.1 and its idle figures.
     - low
     - The plan names release 1.1; the idle ratio is measured again by the
       top's sign-off run of release 1.1.
     - ``make idle-ratio``
     - passed on the clean builds of d80eb23: 6.5% of full load, within 15%,
       and the plan names release 1.1 (1.0.1 read 6.3%)

   * - 24
     - A beat that the queues hand over while the write data register is full
       and ``axi_wready`` low could be lost, repeated or reordered, or the
       data and last flag could change while ``axi_wvalid`` is high.
     - none
     - None: the skid register fills only while the write data register is
       full and not taken, so it always holds the younger beat, and the next
       edge with ``axi_wready`` high moves it out first. The review found
       the case working.
     - ``backpressure``, ``workload``; the bench's AXI slave fails a W beat
       that changes before ``axi_wready`` and passes each beat to the
       scoreboard
     - passed on the RTL of a09ea54
   * - 25
     - The plan named no last flag in the skid register.
     - low
     - The plan says that the skid holds a beat's data and last flag.
     - ``backpressure``
     - passed on the RTL of a09ea54
   * - 26
     - "Hand a beat over whenever the skid is empty" left out that the beat
       must belong to the oldest burst whose AW is planned. Read without it,
       a table beat could leave the table FIFO before its burst is issued,
       and that burst would then never be issued.
     - medium
     - The plan states the condition. The queues hand over only beats of
       bursts in the write queue, which holds bursts whose AW is planned,
       oldest first, and the table FIFO's count of held beats is not changed
       by a pop.
     - ``backpressure``, ``table``, ``short_batches``
     - passed on the RTL of a09ea54
   * - 27
     - The plan did not say whether reset clears the skid's valid flag, or
       what ``axi_wlast`` holds while no beat is loaded.
     - low
     - Reset clears both valid flags and ``axi_wlast``, and ``axi_wlast``
       loads only with a beat; the skid's data and last registers have no
       reset.
     - ``core_reset``, ``both_resets``; the four-state reset simulation
       (``make four-state``)
     - failed on the RTL of a09ea54 to f784095: ``axi_wlast`` loaded the
       unreset last flag whenever the write data register was free, and the
       four-state run read it unknown from the first cycle after reset until
       the first beat. Passed on the RTL of the commit after f784095, which
       loads it only with a beat; that RTL has no layout yet
   * - 28
     - The plan gave ``axi_wready`` no budget after the change.
     - medium
     - The plan says where the registers behind ``axi_wready`` sit and how
       the input reaches them. The layout runs give the slack.
     - the top's runs (``runs/top_margin.rst``)
     - passed: sign-off of the clean builds of d80eb23 reads every path from
       ``axi_wready`` within its budget, with no register clocked late
   * - 29
     - A skid register left full at a close could delay table beat 0.
     - none
     - None: with ``axi_wready`` high the skid never fills, and a full one
       drains in one cycle, long before table beat 0 arrives.
     - ``latency`` (``FIGURE flush_latency``)
     - passed: 19 cycles on the RTL of a09ea54 and e62f958
   * - 30
     - The plan did not name the source of the merger's screen size. Taken
       from ``SCREEN`` or the intake's copy, a size written during a flush
       would change the merge.
     - medium
     - The merger copies the size of the batch context's merge slot, which
       was written when the batch opened and stays until it completes.
     - ``screens``; an RTL assertion checks the copy against the slot while
       the merge runs, seen failing on a merger that never takes the width
       (``make check-faults-assertions``)
     - passed on the RTL of e62f958
   * - 31
     - The plan did not define the merger's start, so a batch's first pair
       could be summed with the previous batch's width.
     - medium
     - The merger starts when idle with an unmerged batch in the merge slot,
       takes the size on that edge and walks from the next cycle.
     - ``short_batches``, ``screens``
     - passed on the RTL of e62f958
   * - 32
     - "Loaded with the entry that the pop moves there" read as if the head
       registers missed a word pushed in the same cycle, which would leave a
       stale head after a push into an empty FIFO or a push with a pop.
     - high as written
     - The plan says that the registers are loaded from the entries after
       the cycle's pushes, with a pushed word taken from the push. The RTL
       did so from a09ea54 on.
     - ``make prove-rx-heads`` proves the receive FIFOs' head registers
       equal to their entries in every cycle (induction length 2, 12 cycles
       from reset), and fails on a FIFO without the push bypass (``make
       check-faults-own``); ``make prove-order-queue`` proves the merger's
       order queue head registers and size copy on the merger joined to the
       batch context and the AXI master, and fails on a merger whose second
       register misses the cycle's pushes and on one whose assertion is
       removed (``make check-faults-order-queue``); RTL assertions check the
       order queue's and the FIFOs' heads in every bench run, seen failing on
       a head that ignores the pop (``make check-faults-assertions``)
     - passed by proof for the FIFOs and, on the RTL of d80eb23, for the
       order queue (induction length 2, 12 cycles from reset, all three units
       on one clock)
   * - 33
     - A FIFO's room taken from a count that includes the cycle's pop would
       bring the pop back into a long path.
     - low
     - None in this change: the receive FIFOs' ready is registered from the
       next count, as before.
     - ``backpressure``
     - passed on the RTL of e62f958
   * - 34
     - "Each receive FIFO keeps the last flag" was ambiguous, since the
       length FIFOs carry no last flag.
     - low
     - The plan names the data FIFOs' flags and the length FIFOs' whole
       lengths.
     - ``latency``
     - passed: 19 cycles on the RTL of e62f958
   * - 35
     - The merge rate after the changes.
     - none
     - None: the transposer, not the merger, bounds the workload's rate.
     - ``workload`` (``FIGURE merge_rate``)
     - passed: 3.573 on the RTL of e62f958
   * - 36
     - The plan's size and rate figures predate the changes.
     - low
     - The plan's figures are those of the release 1.1 build.
     - sign-off's ``size`` check and ``make cell-accounting``
     - passed: the plan gives the synthesized and routed sizes of the clean
       builds of d80eb23 (27,976 and 35,206 cells, from sign-off), and
       ``make cell-accounting CELL_COMMIT=d80eb23`` gives the table of
       units in the plan (30,586 cells with the hierarchy kept)

   * - 37
     - The plan gave the first edge that each event needs from a gate, but
       not the last edge on which a register behind a gate may still act. A
       register two stages behind the context flags would update on the third
       edge after the last completion, which the east gate no longer passes,
       and would keep a stale value through the idle period.
     - medium
     - The plan states the rule for each gate, and a check holds the RTL to
       it: the directed test runs as designed and with both new enables tied
       high, and every output after every edge must agree.
     - ``make check-gates-transparent``, seen failing with the west enable
       missing ``stage1_valid`` (``make check-faults-gates-transparent``)
     - passed on the RTL of 98a8ab8: 982,725 cycles of port trace equal,
       4,852 STATUS reads among them
   * - 38
     - "Enable timing" named no reset term in either enable, and its count of
       the east gate's terms held only if the two context flags were one. An
       east enable built from that paragraph would leave the register block
       and the batch table unreset after a core reset in idle.
     - low
     - The paragraph names every register output of both enables, the reset
       registers among them.
     - the bench runs ``core_reset``, ``reg_reset`` and ``both_resets`` (sign-off's
       ``bench`` check), the four-state reset simulation (``make four-state``)
     - passed on the RTL of 98a8ab8
   * - 39
     - The 10% and 4.0% idle targets were not derived, and an estimate from
       the plan's older figures left the top's target half a point of margin.
     - low
     - The plan derives the estimate from release 1.1.1's measured split of
       the top's idle power (tree, registers, rest) and the registers left on
       the free clock.
     - ``make idle-ratio`` on the routed levels of release 1.2
     - met on build C of 756c265: top 6.8%, block 2.9%; the release build
       is still to come
   * - 40
     - Other sections still described the ungated top of release 1.1: the
       opening, the idle ratio's cause, the note on ``make
       prove-order-queue``, and the 1.1.1 figures named no run.
     - low
     - Those sections describe release 1.2, and the 1.1.1 figures name
       build 4 of 5131ffb.
     - none, a change of the plan's text
     - fixed in the plan
   * - 41
     - "Reset of one domain" said that a primitive taken in the first cycle
       after a core reset waits in the intake. A core reset clears
       ``CTRL.ENABLE`` and the batch table's valid flags, so no opening word
       is taken until both are written again.
     - low
     - The plan says that the word is offered and waits at the port.
     - the bench runs ``core_reset`` and ``both_resets`` (sign-off's ``bench``
       check)
     - passed on the RTL of 98a8ab8

The two pin tests of rows 8 and 12 ran on the views of c1fd432, and on the
hand-off abstracts of the release run of 9af8dfa, with
``scripts/check_abstract_pins.py``, as ``make check-pins-top`` and ``make
check-pins`` run it. Row 39 is met on build C of 1.2 and is measured again on
the release build.
