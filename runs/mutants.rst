Mutant survivors
================

Sign-off's mutation check on the RTL of commit f1ced27 (the rectangle-store fix),
with the twelve bench runs:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Lines
     - Branches
   * - ``mbin_top``
     - 27 of 30 caught (90%), one more proved equivalent
     - 18 of 20 (90%)
     - 100%
     - 100%
   * - ``mbin_slice``
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
     - 100%
     - 100%

Both levels pass the bars (85% and 70%). Every survivor stays listed here
with what was found; none has led to a change of the design.

Survivors at the top level
--------------------------

Each of the five was rerun on sign-off's mutated netlist against all twelve
runs with seeds 2, 3 and 5 and random start values (180 runs, all passing).
Sign-off's own proofs on them ran out of time, so the reasons below are
argued from the RTL, not proved.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Why no port changes
   * - 6
     - ``mbin_scheduler.sv``, bit 1 of the issuing buffer's state inverted in
       the final-pass write enable
     - A final pass in slice 0 now writes its merged word back, to the row and
       half that hold the pass's lane. The bank writer has one merge stage and
       the tiles of a pass alternate banks, so the write never meets a read of
       the same macro. The word is never read either. The buffer's next batch
       writes the lower half of every tile in its lane-0 pass and the upper
       half in its lane-2 pass before any of its passes reads that half, and
       every tile goes through the same fixed pipeline in issue order, so these
       writes land after the extra one. Stalls at the ports delay only the
       issue of tiles.
   * - 14
     - ``mbin_slice_clock.sv``, reset term of the merger and AXI gate's enable
       stuck inactive
     - Another term of the enable resets to 1 on the free-running clock, so
       the gate opens from the second edge of a reset, and a 16-cycle reset
       still gives the merger and AXI master 15 reset edges.
   * - 18
     - slice 2, buffer 0, bank 0, hi half, write data bit 61 stuck at 1
     - Bits 32 to 63 of the hi half are lane 3. Lane 3 is always a final pass (the
       128th primitive closes the batch), which writes nothing and takes lane 3
       from the column, so the bit is never read back.
   * - 94
     - ``mbin_batch_context.sv``, condition of the ready-flag update inverted
     - The ready flag (``based``) of the slot that the next batch will open in
       is now cleared in every cycle without an open instead of at the open.
       Two opens are never in consecutive cycles, so a slot's flag is clear
       when a batch opens in it, and the base sets it two cycles later as
       before. What changes is that the older of two open batches loses its
       flag two cycles after the newer one opens. The AXI master reads the
       flag only while idle. It takes the older batch in the cycle after it
       ends issuing the batch before, or two cycles after the older batch
       opens if that is later. The newer batch opens at least three cycles
       after the older one and after the batch before has completed, so the
       master has taken the older batch at least two cycles before its flag
       would read clear.
   * - 107
     - slice 1 encoder, reset of ``count_valid`` removed
     - The reset opens the encoder's clock gate and clears the stage before,
       so ``count_valid`` is cleared by the fourth slice clock edge of a
       16-cycle reset.

Three of these are masked only by a margin: the minimum reset length for 14
and 107, and two cycles of slack between the master's take and the next open
for 94. A later RTL change could make them observable. Mutant 6 is masked by
the order of the bank writer's pipeline, which no stall at the ports moves. A
reset shorter than the specified minimum, which would show 14 and 107, was not
tried.

Mutant 14 has since been proved (Mutant 14 proved, below). Run by hand with a
reset of one or two cycles, its proof passes as well, so it does not rest on
the margin after all.
Mutant 107 has been proved too (Encoder survivors proved, below). It needs a
reset of two cycles, so the margin is 14 cycles.

Stall search on mutants 6 and 94
--------------------------------

Mutants 6 and 94 were also run with stall patterns that the twelve runs lack,
on sign-off's mutated netlist, from a copy of the bench with one more test.
Each episode of that test sets a screen of 1 x 1 to 64 x 32 tiles, queues two
to seven batches back to back and drains them. The batches hold mostly 0, 1,
2, 5, 31 to 33, 63 to 65, 96, 97, 127 or 128 primitives, and close on their
last word, with a bare close word or automatically. Every close starts three
windows, each 0 to 25 cycles after the close: ``axi_awready`` low for up to 40
cycles, ``axi_wready`` low for up to 40 cycles, and the B response held back
for up to 80 cycles. Under these windows run random AW and W stalls of up to
95%, an early-beat limit of 0 to 16 beats or none, and response delays of up
to 80 cycles. Each run has 200 episodes.

.. list-table::
   :header-rows: 1

   * - RTL
     - Mutant
     - Runs (seeds)
     - Batches
     - Failing runs
   * - bd35607
     - 6
     - 150
     - 135,333
     - 0
   * - bd35607
     - 94
     - 100
     - 90,007
     - 0
   * - bd35607
     - none
     - 20
     - 17,938
     - 0
   * - bd35607 with the edits below
     - 6
     - 40
     - 36,085
     - 0
   * - bd35607 with the edits below
     - 94
     - 40
     - 36,085
     - 0

The same test catches mutant 101 (``finished`` set on the wrong condition) in
every seed tried, so the mutant selection is live. A run of the test on the
RTL itself, with the 20 seeds of the unmutated row, also watched what masks
the two mutants. In 13,444 opens the other slot still held a batch, and the
master had taken that batch at least three cycles before the open's clear of
its flag would take effect, exactly three in 517 of them. That is the two
cycles of slack argued above, reached by a one-word batch followed at once by
the next. All 586,853 reads of slice 0's batch buffers returned a word that
the same batch had written.

Neither mutant fails, so the test was not added to the bench, which keeps its
twelve runs. Both stay listed above.

Survivors at the slice level
----------------------------

The slice is mutated as ``u_slice0`` inside the top's testbench, so only the
top's ports are checked. The run below uses the RTL of commit d09f807 (the
last RTL change is 45b2d78, which leaves the slice as in f1ced27). Two steps
were added to ``tb/mbin_tb.sv`` within existing runs, because the bench
already has the twelve runs that sign-off allows:

* ``test=screens`` ends with two batches on a 32 x 2 screen that put four
  single-bit runs into every byte of a tile word, one byte for each column
  pair, and then three runs behind a run in the byte below. Then 24 batches
  on a 2 x 2 screen follow in which tile (0, 0) gets one to eight short runs
  at random places.
* ``test=table`` ends with six batches whose base lies up to one offset
  table below a 16 KB boundary, so that the data region's start address
  carries above bit 13. This is for coverage (see below), not for a
  mutant.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
   * - d09f807
     - 26 of 30 (86.7%), two proved equivalent, one set aside
     - 17 of 20 (85%), one set aside
   * - d09f807 with the two steps
     - 27 of 30 (90%), two proved equivalent, one set aside
     - 17 of 20 (85%), one set aside

Mutant 13 is now caught by ``test=screens``. The mutated bit is read only
when a word of four to seven runs has its fourth run end in byte 12 (bits 96
to 103) as the third or fourth end of that byte, and no tile of slice 0 had
such a word before. With the bit stuck, that run is written as length 253
instead of 1::

   CHECK FAIL cycle 75170: batch 166 (32x2 at 0x01980080, 128 primitives) data beat 12
   (units 96 to 103) at 0x019801d0: expected 01660164016201600166016401620160,
   seen fd66016401620160fd66016401620160

The other six survive. Each was also run against all twelve runs with seeds
2, 3 and 5 and random start values (216 runs, all passing).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Why no port fails
   * - 2
     - ``mbin_slice.sv:147``, ``buffer_busy[1]`` stuck at 0 in the clock
       enable of box set 1
     - Set 1 then clocks only in the cycle after a word for buffer 1 was
       waiting. A word that reaches buffer 1 after an idle cycle, while the
       buffer holds an open group, is taken one cycle later. Nothing else
       changes, and the one cycle reaches the ports as flush latency. In
       ``test=latency`` the batches binned in buffer 1 reach their first W
       beat 18 cycles after the close instead of 17. The worst case stays 18
       against the specified 20, so only a bench that held the latency to an
       exact count would fail, and the specification gives a bound, not a
       count.
   * - 9
     - ``mbin_clock_gate.sv:10``, test enable of the encoder's gate inverted
     - The encoder and output buffers run on an always-open clock. The gate
       is closed only when every valid flag and count in them is clear and no
       final tile or word is on its way in, so the extra edges keep the flags
       clear. The data registers that load on those edges are loaded again,
       together with their valid flag, before they are used.
   * - 10
     - ``u_buf0_bank0_hi`` write data bit 46 stuck at 1
     - Bit 46 of the hi half is lane 3. The top closes every batch at its
       128th primitive, so lane 3 is always taken in a final pass, which
       writes nothing and takes lane 3 from the column. The bit is written
       only in passes over lanes 0 to 2 and is never read back, as for top
       mutant 18.
   * - 104
     - ``mbin_slice.sv:436``, ``word_last`` of buffer 0's writer stuck at 0
       at the encoder's input
     - ``word_last`` reaches only the slice's ``len_last`` output, which the
       top leaves open.
   * - 105
     - named as ``u_bin_input.u_queue.reset`` stuck at 1
     - The mutated netlist forces the reset term of ``encoder_clock_on``, one
       of the loads of the slice's reset net, and not the queue's reset. The
       encoder's gate then stays open, which is mutant 9.
   * - 110
     - ``mbin_flush_output.sv:74``, ``len_last`` loaded from the length
       queue stuck at 0
     - Changes only ``len_last``, which the top leaves open.

Mutants 104 and 110 would fail a bench that reads ``len_last`` at the slice's
pins. The only bench is the top's, which can't reach inside ``dut``, so they
stay. Mutants 9 and 105 change only the encoder's clock power.

Top level and coverage on d09f807
---------------------------------

The top's mutation check with the same bench finds the same five survivors
as above (6, 14, 18, 94 and 107), with 27 of 30 (90%) over all modules, one
more proved equivalent, and 18 of 20 (90%) in control logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
   * - ``mbin_top``
     - d09f807
     - 99.8% (984 of 986)
     - 99.8% (489 of 490)
   * - ``mbin_top``
     - d09f807 with the two steps
     - 100% (986 of 986)
     - 100% (490 of 490)
   * - ``mbin_slice``
     - d09f807 with the two steps
     - 100% (333 of 333)
     - 100% (123 of 123)

The branch that was missed is the carry of the data region's start address
into ``data_upper`` (``mbin_axi_wr.sv``, line 268). The bench placed its
bases within the first 256 beats of a 16 KB block, from where no offset table
reaches the boundary. Only ``test=registers`` writes bases at random, and its
four-beat offset tables make a carry unlikely. A copy of ``mbin_axi_wr.sv``
without that carry fails the new step in ``test=table``::

   CHECK FAIL cycle 22500: AW 0x021a0840 awlen 11 is not within one region of
   64x32 at 0x021a3830, 86 primitives

All twelve runs pass at both levels with the two steps (``bench_merge_rate``
3.576, ``bench_flush_latency`` 18, ``bench_dense_merge_rate`` 2.77).

Checks after the stall search
-----------------------------

The bench is unchanged by the stall search. The checks below ran on commit
bd35607 with the RTL edits then in the working tree: the slice's unused
``len_last`` path removed, and the write data select of ``mbin_axi_wr.sv``
driven from four copies of the table read pointer. Each ran as
``signoff run signoff/LEVEL.toml --only CHECK --out build/tb_mutants/NAME -j N``.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Result
     - Time
   * - ``mbin_top``
     - bench (``top_bench``, ``-j 3``)
     - 16 of 16 items pass
     - 44 s
   * - ``mbin_slice``
     - bench (``slice_bench``, ``-j 3``)
     - 15 of 15 items pass
     - 40 s
   * - ``mbin_top``
     - coverage (``top_coverage``, ``-j 4``)
     - lines 100% (984 of 984), branches 100% (490 of 490)
     - 47 s
   * - ``mbin_slice``
     - coverage (``slice_coverage``, ``-j 4``)
     - lines 100% (327 of 327), branches 100% (123 of 123)
     - 42 s
   * - ``mbin_top``
     - mutants (``top_mutants``, ``-j 4``)
     - 27 of 30 (90%) with one more proved equivalent, and 18 of 20 (90%)
       in control logic
     - 314 s

The bench figures are as before (``bench_merge_rate`` 3.576,
``bench_flush_latency`` 18, ``bench_dense_merge_rate`` 2.77). The top's
mutation check draws the same 50 mutants with the same verdicts as on bd35607
alone (306 s), so the survivors are still 6, 14, 18, 94 and 107. Only the line
numbers of 6 (``mbin_scheduler.sv`` line 229) and 107
(``mbin_run_encoder.sv`` line 143) moved. The slice's mutation check was not
rerun, and its draw will move with the removal of ``len_last``, which mutants
104 and 110 sat on.

Slice draw after the len_last removal
-------------------------------------

Removing the slice's ``len_last`` output at 8a3b462 took away the logic of
slice survivors 104 and 110 above, and it changed the slice's mutant draw. On
commit 3bf9f06 the slice's mutation check (``signoff run
signoff/mbin_slice.toml --only lock,design,bench,coverage,mutants --out
build/mut_slice/base -j 3``, 4 min) catches 27 of 30 mutants (90%, at least
85%) with two more proved equivalent and one set aside, and 19 of 20 in
control logic (95%, at least 70%) with one set aside. Four mutants survive.

Each survivor was made by hand in a copy of ``rtl/`` under
``build/mut_slice/hand/``, with one edit in ``mbin_slice.sv`` that does what
sign-off's mutated netlist does. The bench was built with sign-off's Verilator
command and run as sign-off runs it, all twelve runs with seed 1 and a start
of all ones, then with seeds 2, 3 and 5 from a start of zeros and from random
values (72 runs). Every run passes on each of the four copies, as on the
unedited copy. Only mutant 2 moves a figure.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Hand-made edit
     - ``flush_latency``
     - ``merge_rate``
     - Failing runs
   * - none
     - none
     - 18
     - 3.576
     - 0 of 84
   * - 2
     - ``set_clock_on[1]`` loses its ``buffer_busy[1]`` term
     - 18
     - 3.574
     - 0 of 84
   * - 9
     - ``u_encoder_gate`` takes ``!scan_en`` on its test enable
     - 18
     - 3.576
     - 0 of 84
   * - 10
     - ``u_buf0_bank0_hi`` writes ``buf0_wdata[1] | (64'd1 << 46)``
     - 18
     - 3.576
     - 0 of 84
   * - 105
     - ``encoder_clock_on`` loads 1 outside reset
     - 18
     - 3.576
     - 0 of 84

No legal stimulus at the top's ports shows any of the four, and the
specification supports no check that would. The bench is unchanged and all
four stay listed:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Cause of survival
     - Argument
     - Run that shows it
   * - all 2, ``mbin_slice.sv:143``, ``u_scheduler.buffer_busy[1]`` stuck
       at 0 in the enable of rectangle set 1's gate
     - Set 1 is then clocked only in the cycle after a word for buffer 1 was
       waiting. While buffer 1 holds an open batch, a word that arrives after
       a cycle without one waits one cycle longer in the bin FIFO. Boxes,
       records and their order are unchanged.
     - The delay is one cycle and can't add up, because the waiting word
       keeps the set's clock running for every word behind it. A close into
       buffer 1 that follows a cycle without a word reaches its first W beat
       18 cycles after the close instead of 17. The design itself takes 18
       for a batch whose one word opens and closes it, since the set's clock
       is stopped while its buffer is idle. The worst case therefore stays 18, and the specification
       bounds flush latency at 20 cycles and the merge rate at 2.0 without
       giving an exact count.
     - 84 hand-made runs pass. ``test=latency`` prints 18 instead of 17 for
       seven of its 15 batches and still ``FIGURE flush_latency 18``
   * - all 9, ``mbin_clock_gate.sv:10``, test enable inverted at the SE pin
       of ``u_encoder_gate``
     - With ``scan_en`` at 0 the encoder's gate stays open. Its enable
       already covers every change of a valid flag or count in the encoder
       and output buffers, and the data registers that load on the extra
       edges are loaded again with their valid flag before use, so the
       slice's pins are unchanged in every cycle.
     - In functional mode only clock power changes, and only while a batch
       bins with no final tile on its way. In idle the top's gate stops the
       whole slice clock, so the idle ratio can't see it either. In shift
       mode the gate follows ``encoder_clock_on``, which is itself on a
       chain, so the encoder's flops miss shift edges. The RTL has no scan
       flops, so no RTL bench can shift. The scan shift simulation of the
       netlist catches it (below).
     - 84 hand-made runs pass. ``scripts/scan_shift.sh`` on the slice's final
       netlist with an inverter before that SE pin fails 13 of 16 chains
   * - all 10, ``mbin_sram_256x64.sv:12``, ``u_buf0_bank0_hi`` write data
       bit 46 stuck at 1
     - Bit 46 of the hi half is bit 110 of the tile word, in lane 3. Only
       binning passes write, and they write lane 3 as zeros. The 128th
       primitive closes its batch, so lane 3 always falls in the final pass,
       which writes nothing.
     - The final pass over lane 3 reads the hi half for lane 2 and takes
       lane 3 from the column. A final pass over a lower lane clears lane 3.
       The stored bit is never used, as for top mutant 18.
     - 84 hand-made runs pass
   * - control 105, ``mbin_slice.sv:132``, named
       ``u_bin_input.u_queue.reset`` stuck at 1
     - Sign-off's mutated netlist forces one load of the retimed reset, the
       reset term of ``encoder_clock_on``'s next value, and not the queue's
       reset. The encoder's gate enable is then always 1.
     - In functional mode this is the effect of mutant 9. In shift mode the
       test pin opens the gate anyway, so the scan shift simulation can't
       see it either. Only clock power while a batch bins changes.
     - 84 hand-made runs pass

Scan shift on mutant 9
~~~~~~~~~~~~~~~~~~~~~~

The slice's final netlist in ``build/mbin_slice`` (stamp ``487d6167``, built
from the slice RTL of 8a3b462, which 3bf9f06 leaves unchanged) was copied to
``build/mut_slice/scan/final.v``. A second copy puts an ``INVx1`` between the
buffered ``scan_en`` net and the SE pin of ``u_encoder_gate.u_icg``. Both were
run through the scan shift simulation, ``scripts/scan_shift.sh --out
build/mut_slice/scan/NAME mbin_slice 0:15 NETLIST`` (20 s each). The
unedited copy passes all 16 chains with 4,042 flops. The edited copy gives::

   chain 1: length 457, FAIL, 86 of 177 bits wrong, first at cycle 459
   chain 4: FAIL, scan_out[4] never known
   SCAN SHIFT FAIL (14)
   scan shift: mbin_slice, chains 0 to 15, 4354 flops counted, 3 of 16 chains pass

This is the project's scan shift simulation through every chain, the check
for shift mode, in which every chain must shift. It runs on netlists and
sign-off's mutants run only on the RTL, so the mutant's verdict there is
unchanged.

``make scan-shift-fault-encoder-gate`` repeats the edit with
``tests/cases/scan_encoder_gate.py`` on the final slice netlist of a build and
must see the shift fail. On a clean build of 808ff5e at 8 threads (the slice
RTL of d80eb23), the unedited final netlist passed all 16 chains with 4,042
flops (``make scan-shift-mbin_slice SCAN_STAGE=final``, 56 s), and the target
gave the same failure as above in 29 s::

   chain 1: length 457, FAIL, 86 of 177 bits wrong, first at cycle 459
   SCAN SHIFT FAIL (14)
   scan shift: mbin_slice, chains 0 to 15, 4354 flops counted, 3 of 16 chains pass
   scan-shift-fault-encoder-gate: the scan shift failed with the encoder gate's test enable inverted

Checks after the analysis
~~~~~~~~~~~~~~~~~~~~~~~~~

The bench is unchanged, so the draw is the same. Both levels were rerun on
3bf9f06 with ``-j 3``, and the slice's rerun gives every mutant the verdict
of the first run. Its two mutants set aside are 31 (``tile_valid`` stuck at 1
in ``buffer_clock_on``) and 104 (``lane[2]`` stuck at 1 in ``read_hi``).

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Result
     - Time
   * - ``mbin_slice``
     - ``signoff run signoff/mbin_slice.toml --only
       lock,design,bench,coverage,mutants --out build/mut_slice/run -j 3``
     - SIGNOFF PARTIAL, all five checks pass. 27 of 30 (90%) with two more
       proved equivalent and one set aside, 19 of 20 (95%) in control logic
       with one set aside, lines 100% (327 of 327), branches 100% (123 of
       123)
     - 4 min
   * - ``mbin_top``
     - ``signoff run signoff/mbin_top.toml --only
       lock,design,bench,coverage,mutants --out build/mut_top/run -j 3``
     - SIGNOFF PARTIAL, all five checks pass. 27 of 30 (90%) with one more
       proved equivalent, 18 of 20 (90%) in control logic, lines 100% (984 of
       984), branches 100% (490 of 490)
     - 8 min

The top's survivors are still 6, 14, 18, 94 and 107, as analysed above. The
bench figures are as before at both levels (``bench_merge_rate`` 3.576,
``bench_flush_latency`` 18, ``bench_dense_merge_rate`` 2.77). A gate-level
power run of mutants 9 and 105 was not made.

Top level in release 1.1
------------------------

The top's sign-off runs of release 1.1 draw from the changed RTL, so the
numbers move. On f784095 (``signoff run signoff/mbin_top.toml`` in clean
build 1, ``runs/release_1_1.rst``) the top catches 27 of 30 (90%) with one
proved equivalent, and 18 of 20 (90%) in control logic. Mutants 6, 14, 18,
95 and 107 survive. Mutants 6, 14, 18 and 107 are the changes of the same
numbers above, with the same reasons, since the slices and the reset terms
they touch are those of release 1.0.1. Mutant 95 is mutant 94 of release
1.0, the condition of the ready-flag update in ``mbin_batch_context.sv``
inverted. Its reason was argued again from the RTL of release 1.1, which
added registers on the way from a completion to the next open, and is now
proved (below). No stall search was run on it.

The mutant clears ``based`` of the slot that the next batch will open in, in
every cycle without an open, instead of at the open. ``based`` feeds only
``issue_valid``, which the AXI master reads only while its plan is idle.
Three facts of the RTL then mask the mutant.

* A batch X sets its flag two cycles after its open. The slot it does not
  hold is the one the mutant clears, so its own flag is first cleared two
  cycles after the next open Y, which comes later than X's open.
* The master ends issuing the batch W before X in some cycle t and reads the
  idle plan with ``issue_slot`` on X from cycle t + 1. It takes X in cycle
  t + 1, or in the cycle after X's flag is set if that is later.
* Y opens only in a slot whose batch has completed, which ``make
  prove-intake-table`` proves. Y's slot is W's. W completes no earlier than
  cycle t + 1, since ``finished`` is a register. The completion then passes
  the top's ``slot_free`` register, the intake's ``slot_freed`` register, its
  credit count, the ``prim_ready`` register, the intake's ``open_event``
  register and the east strip's ``open_fire`` register, so Y reaches the
  batch context in cycle t + 6 at the earliest.

X's flag therefore reads clear no earlier than cycle t + 8. Where X opens
after W ends, the master takes X two cycles after X's open, and the intake's
``open_wait`` count keeps the next open at least four cycles behind X's, so
the flag reads clear at least four cycles after the take.
The master has taken X by then, and once taken, a batch is not read again
before its ``issued`` flag is set. A slot that holds no batch is cleared
early, which changes nothing, since the base sets the flag of a new batch one
cycle after its open in both designs.

The bench is locked for release 1.1, so no test was added for mutant 95.

``make prove-context-flag`` (``scripts/prove_context_flag.sh``,
``tests/formal/context_flag.sv``) proves the argument's conclusion. It joins
the real intake, batch table, batch context, flush clock gate and AXI master
as in ``mbin_top``, and drives a second context, built from the RTL with the
mutant's change by ``sed`` at run time, from the same signals. The
property-directed reachability engine of ``sby`` (``abc pdr``) proves from
reset that both contexts give the same slot pointers and flags in every
cycle and the same ``issue_valid`` in every cycle in which the master's plan
is idle, the only cycles in which the master reads it. The master, the
merger's start, the flush gate and ``STATUS`` then see the same inputs in
both tops, so every AXI output and every completion is the real top's. The
proof of the RTL of 2d880c4 (the same as d80eb23) took 97 s on one thread.

The proof times everything on ``core_clk``. Each of the 78 flops behind the
flush clock gate becomes a flop that loads only when the gate's enable was
high in the cycle before the edge, which is what the gate's latch passes.
The master's size count, burst lengths, beats left, held table beats, write
queue count and outstanding bursts, and the intake's primitive count, are
cut into free values, which only adds traces. The merger's outputs, the AXI
inputs and the memory read data are free. It assumes that a reset lasts at
least 16 cycles, as the interface requires, and that ``merge_end`` comes
only while ``merge_valid`` holds, which ``make prove-order-queue`` proves for
the merger. ``make check-faults-context-flag`` shows it failing on two
context copies whose flag does reach the master: one that sets the flag at
the open (at step 25) and one that never clears the flag of a reused slot
(at step 40 in the run of 2d880c4). Two earlier forms of the job did not finish: the gate's latch on real
clock edges (``multiclock on``) gave no result in 15 minutes, and the model
without the cut counts none in 2.

Mutant 14 proved
----------------

Mutant 14 holds the reset term of the merger and AXI gate's enable inactive
(``mbin_slice_clock.sv``, line 53). ``make prove-flush-gate-reset`` now proves
that the merger and the AXI master behind the mutated gate give the same
outputs as behind the real gate in every cycle out of reset. The proof compares
two copies of the domain with the same inputs, one behind each gate, and
passed in 103 s:

.. code-block:: text

   prove_flush_gate_reset: release check passed in 29 s
   prove_flush_gate_reset: step check passed in 66 s
   prove_flush_gate_reset: PASS on mutant_14, both domains agree on the first cycle out of every reset and stay in step until the next (release check 29 s, step check 66 s)

The proof runs on a single clock. The gate's latch passes the enable of the
cycle before each edge, so every flop behind a flush gate is given that gate's
enable as a load enable. The script finds these flops itself (255 cells behind
each gate) and fails if any flop is left on another clock.

The two copies are held to a relation. Every register that a later cycle can
read must agree. A register without a reset may differ while it holds nothing
live, for example a FIFO entry outside the occupied window, the merger's batch
registers while no batch is active, the master's plan registers before the
plan state that loads them, and the skid and write data registers while their
valid flags are low. The relation also holds the real copy's pointer layout (a
write pointer equals the read pointer plus the count, and each read pointer
copy equals its read pointer). It has 164 terms, and two bounded checks make up
the proof by induction:

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Engine
     - Time
   * - Release
     - From any state of both copies, with ``core_rst_n`` low for 16 cycles,
       the relation holds on the first cycle out of reset (cycle 19)
     - ``smtbmc yices``, depth 20
     - 29 s
   * - Step
     - From any pair of states in the relation with ``east_rst_n`` high, the
       outputs agree and the relation holds again after one edge
     - ``abc bmc3``, depth 2, one assertion a term
     - 66 s

The release check starts from any state, so it also covers a reset in
mid-traffic. A longer reset ends with the same 16 cycles from some other
state. Run by hand with ``core_rst_n`` held for one and for two cycles, the
release check passed as well, so mutant 14 does not rest on the margin of the
minimum reset length.

Assumptions
~~~~~~~~~~~

* ``core_rst_n`` is held for at least 16 ``core_clk`` cycles, and every trace
  begins with such a reset (interface specification, Clocks and resets). The
  reset synchronizer and the core reset tree are the RTL's own.
* ``scan_en`` is 0. In scan mode the gate is open whatever its enable.
* Every input of the domain is free and the same for both copies: the slices'
  length and record streams, the batch context's merge and issue signals,
  ``context_active`` and the AXI fabric. ``issue_merged`` is held to one
  rule: out of reset it never falls while the master plans a batch. The batch
  context clears a slot's merged flag only when the slot opens again, which
  needs the completion that follows the end of the plan. The relation needs
  the rule because the first data length of a merged batch is taken from the
  previous batch's count, and only the held flag keeps a burst from using it.
  Without the rule the step check fails.
* The staging macros are not modelled, and both copies read the same free
  data from them. This holds because the copies write the same beats to the
  same addresses while they agree, and the ring reads only addresses that it
  wrote after reset.
* Outputs are compared only while ``east_rst_n`` is high, the write data only
  under ``axi_wvalid`` and the merged units only under ``merge_end``.

Failing cases
~~~~~~~~~~~~~

``make check-faults-flush-gate`` runs the proof on two changed slice clocks,
and both must fail it. It passed in 119 s. The times below are from runs of
each case on its own.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Result
   * - ``flush_gate_no_reset_edge``
     - ``context_seen`` resets to 0 and the enable has no reset term, so the
       gate stays closed through reset
     - ``FAIL on flush_gate_no_reset_edge, the domains differ on the first
       cycle out of a reset of 16 cycles (1 of the assertions failed at step
       19, ...)``, 50 s
   * - ``flush_gate_no_hold``
     - the enable drops ``context_seen``, so the gate closes in the cycle
       after the last context instead of one cycle later
     - ``FAIL on flush_gate_no_hold, the domains part after one edge out of
       reset (5 of the assertions failed at step 1, ...)``, 73 s

The release check passes on ``flush_gate_no_hold``, which has the reset term,
so each case fails a different check.

Not checked
~~~~~~~~~~~

Outputs during reset are not compared. After ``core_rst_n`` falls, the mutated
domain can show its old outputs for one cycle more. ``axi_awvalid`` and
``axi_wvalid`` are masked at the ports then by ``east_rst_done``, and the
batch context and the slices, which take the other outputs, are in reset. That
their registers without a reset are written again before they are read is
argued, not proved. One job that compared the two copies' outputs from reset
with ``abc pdr``, leaving the engine to find which registers may differ, gave
no result in 600 s. The merger's and the receive FIFOs' own assertions are
left out of this proof and were not rerun here (``make prove-order-queue``,
``make prove-rx-heads``). The runs were made on a shared machine with a load
of 11 to 15.

Encoder survivors proved
------------------------

Top mutant 107 and slice mutants 9 and 105 all change the encoder domain, the
run encoder and its output buffers behind ``u_encoder_gate``. Each is now
proved unobservable at the slice's pins and at every signal that the rest of
the slice reads from the domain:

.. code-block:: text

   prove_encoder_reset: release check passed in 10 s
   prove_encoder_reset: step check passed in 22 s
   prove_encoder_reset: PASS on mutant_107, the slice reads the same from both encoders after every reset held for 16 cycles or more
   prove_encoder_gate: release check passed in 12 s
   prove_encoder_gate: step check passed in 22 s
   prove_encoder_gate: PASS on mutant_9, the slice reads the same from both encoder domains after every reset held for 16 cycles or more
   prove_encoder_gate: release check passed in 10 s
   prove_encoder_gate: step check passed in 25 s
   prove_encoder_gate: PASS on mutant_105, the slice reads the same from both encoder domains after every reset held for 16 cycles or more

``make prove-encoder-reset`` runs mutant 107 and ``make prove-encoder-gate``
runs mutants 9 and 105. You can pass a changed copy of ``mbin_run_encoder`` to
``scripts/prove_encoder_reset.sh``, or of ``mbin_clock_gate`` to
``scripts/prove_encoder_gate.sh``, and set ``RESET_CYCLES`` to try another pin
reset length.

Mutant 105 is proved with mutant 9 and not as a reset-only change. The mutated
netlist forces the reset term of ``encoder_clock_on`` active, so the enable
loads 1 on every slice edge and the gate stays open out of reset too.

How the proof is built
~~~~~~~~~~~~~~~~~~~~~~

The slice sits at index 1 behind the top's core reset tree and slice clock
gate, as ``u_slice1`` does in ``mbin_top``. A second copy of the run encoder
and the flush output takes the slice's own reset, merged word and ready pins,
and is clocked through a gate of its own:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Copy of the encoder
     - Gate of the copy
   * - 107
     - ``count_valid`` loads ``word_stage_valid`` in reset too
     - real gate on ``encoder_clock_on``
   * - 9
     - real encoder
     - gate with ``SE`` inverted, on ``encoder_clock_on``
   * - 105
     - real encoder
     - real gate on a register that loads 1 on every slice edge

The proof runs on one clock. A gate's latch passes the value of ``ENA`` or
``SE`` of the cycle before each edge, so every flop behind a gate is turned
into a flop on ``core_clk`` that loads only when that value is high, and a
flop behind the slice gate and an inner gate loads when both pass. The script
finds these flops itself (4 or 5 behind the slice gate, 80 behind each encoder
gate, 2 behind each buffer gate) and fails if any flop is left on another
clock.

The two domains are held to a relation. Their valid flags, queue pointers and
counts, ``second_half`` and the length and flush pin registers agree. Data
registers agree only under their valid flag, queue entries only from the read
pointer up to the count, and the pin units, last flag and data only under
their valid. The relation also holds the real queues' pointer layout (the write
pointer equals the read pointer plus the count). Three checks make up the
proof by induction:

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Engine
     - Time
   * - Stage comparison
     - From any equal data registers, both encoders compute the same stage
       outputs (chunk sums, length, run places, record)
     - ``yosys sat``, after the copy's data registers are tied to the real
       ones and equal logic is merged
     - 7 s
   * - Release
     - From any state of both domains, with ``core_rst_n`` low for 16 cycles,
       the relation, the gate invariant below and the read signals hold on the
       first cycle out of the slice's own reset (cycle 20)
     - ``smtbmc --presat yices``, depth 25
     - 10 to 12 s
   * - Step
     - From any state out of the slice's reset that meets the relation and
       the gate invariant, the read signals agree and both hold after one
       edge. From any state in reset with equal pins and the gate invariant,
       both hold after one edge.
     - ``smtbmc --presat yices``, depth 2
     - 22 to 25 s

From reading the RTL to the result, the script took 52 s for mutant 107
and 1 min 46 s for mutants 9 and 105 together.
The release check cuts both encoders' data registers into free values, since
every valid flag is clear where it checks. The step check cuts the stage
outputs into free values bound only by the stage comparison (equal registers
give equal outputs), so the solver never compares two copies of the 128-bit
popcount and prefix logic. A longer reset ends with the same 16 cycles from
some other state, and a reset in mid-traffic is one more start state.

Gate invariant
~~~~~~~~~~~~~~

The open gate of mutants 9 and 105 gives the copy edges that the real domain
does not see. The step check proves these harmless with one invariant of the
real slice: while ``encoder_clock_on`` is low, the stage valid flags, ``len_valid``
and ``flush_valid`` are clear, both queue counts are zero and neither bank
writer shows a word. An extra edge then loads only data registers whose valid
flag stays clear, so they are loaded again with their flag before any use. For
mutant 105 the stuck enable must also have loaded its 1.

This set is the smallest found. The step check on mutant 9 was run ten more
times by hand, each time without one part: each of the eight idle terms, the
whole invariant and the pointer layout. Every run failed at the first step
(about 25 s each).

Reset margin
~~~~~~~~~~~~

Mutant 107 rests on the minimum reset length. With ``RESET_CYCLES=2`` its proof
still passes (51 s), and with one cycle the release check fails, because the
copy's encoder then sees a single edge in reset and keeps a stale
``count_valid``. The 16 cycles of the specification leave a margin of 14.
Mutant 9 also passed with a pin reset of one cycle, as both domains see at
least one common edge in reset.

Assumptions
~~~~~~~~~~~

* ``core_rst_n`` is held low for at least 16 ``core_clk`` cycles
  (interface specification, Clocks and resets), and every trace begins with
  such a reset. The reset synchronizer, the region reset registers, the slice
  gate's enable and the slice's retiming flop are the RTL's own.
* ``scan_en`` is 0 at the slice gate and at every gate in the slice.
* ``slice_wake``, the other slices' idle flags, ``cfg_slice``, the bin port,
  ``len_ready`` and ``flush_ready`` are free. The scheduler's tile flags and
  buffer flags, the bin input's word flag and both bank writers' words are cut
  into free values in every cycle. The bank writers' ``merge_valid`` and
  ``merge_final`` stay, because the gate invariant needs them.
* The rest of the slice reads ``record_drop``, ``length_done``,
  ``record_done``, ``encoder_busy`` and ``output_busy`` only out of the
  slice's reset, since the scheduler's credits, ``encoder_clock_on`` and
  ``stat_idle`` are cleared by it. The merger takes units, last flag and data
  only with their valid. Both are read from the RTL, not proved.
* For mutant 9 and for a changed gate, the copy's gate takes the real
  ``encoder_clock_on``. A changed slice computes it from its own domain's busy
  flags, which agree with the real ones out of reset, and reset forces it to 1.

Failing cases
~~~~~~~~~~~~~

``make check-faults-encoder-proofs`` runs the proofs on three bad inputs, all
of which fail (1 min 36 s in all):

.. code-block:: text

   prove_encoder_reset: FAIL on encoder_reset_stale_count, the domains differ at step 20 of the release check (trace in build/encoder_proof/reset/encoder_reset_stale_count/encoder_release/engine_0)
   prove_encoder_reset: FAIL on mutant_107_reset_1, the domains differ at step 5 of the release check (trace in build/encoder_proof/reset/mutant_107_reset_1/encoder_release/engine_0)
   prove_encoder_gate: FAIL on encoder_gate_late_enable, the domains differ at step 1 of the step check (trace in build/encoder_proof/gate/encoder_gate_late_enable/encoder_step/engine_0)

``encoder_reset_stale_count`` holds ``count_valid`` through reset, so the
stale flag is still set when the slice's reset falls at cycle 20.
``mutant_107_reset_1`` is mutant 107 with a pin reset of one cycle.
``encoder_gate_late_enable`` registers the gate's enable once more. Its
counterexample takes the last flush beat in a cycle where the real gate passes
the edge and the late gate does not, so the copy shows the beat twice. The
stage comparison alone failed, by hand, on an encoder that takes its length
from the end counts. It compares from any register values, so it also rejects
changes that agree only on the values that the pipeline can hold.

Not checked
~~~~~~~~~~~

* Sign-off's mutated netlists were not run. The proofs use RTL copies with
  the same change, and mutant 105 is modelled by the register described above.
* The pins are not compared during the first reset after power-up.
* The step check's counterexamples start from any state in the relation. The
  start state of the late-gate case was not checked for reachability.
* A single ``abc pdr`` job on mutant 107, with most of the slice in the model
  and the relation left to the engine, gave no result in 600 s.

Release 1.2
-----------

Sign-off's mutation check on the top's RTL of e271e8b (the west and east
clock gates, the AXI port's reset flag on the flush clock), with the bench's
runs, ran in ``make function-mbin_top`` (505 s): 27 of 30 caught (90%), one
more proved equivalent, and 18 of 20 control mutants (90%). Lines and
branches stay at 100%. The gating change moved the draw by one place after
mutant 6, so the survivors are the same five changes under new numbers:

.. list-table::
   :header-rows: 1

   * - 1.2
     - 1.1.1
     - Change
     - Status
   * - 6
     - 6
     - slice 0 scheduler, bit 1 of the issuing buffer's state inverted
     - argued, as above
   * - 15
     - 14
     - reset term of ``flush_enable`` stuck inactive
     - proved for the merger and the AXI master (``make
       prove-flush-gate-reset``); argued for the east gate
   * - 19
     - 18
     - slice 2, buffer 0, bank 0, hi half, write data bit 61 stuck at 1
     - argued, as above
   * - 95
     - 95
     - batch context, ready flag's condition inverted
     - proved (``make prove-context-flag``, now with the table and the
       contexts on the east gate and the intake's data registers on the west
       gate)
   * - 107
     - 107
     - slice 1 encoder, reset of ``count_valid`` removed
     - proved (``make prove-encoder-reset``)

In release 1.2 the east gate's enable contains ``flush_enable``, so mutant 15
also takes the reset term out of the east gate. The east strip's registers
then see reset from its second edge, when ``context_seen``, which resets to 1
on the free clock, opens both gates, the same margin as for the merger. That
part is argued from the RTL, not proved: the proof's model holds the merger
and the AXI master, not the register block, the table or the contexts. The
bench's reset runs pass on the mutated netlist, as sign-off's check shows.

Release 1.2.1
-------------

Sign-off's mutation check on the top's RTL with the three port mends (commit
cc4cb79 and its declaration fix 1ae7114: the data address increment in
``PLAN_CARRY``, the merger's walk across row ends and the completion's delay
to ``STATUS``), with the locked bench's twelve runs, ran in
``signoff run signoff/mbin_top.toml --only lock,design,bench,coverage,mutants``
(663 s): 25 of 30 caught (83.3%, bar 26 of 30), one more proved equivalent,
and 18 of 20 control mutants (90%). Lines and branches stay at 100%. The
draw follows each expression's text, and the mends changed two expressions,
which drew two new survivors:

.. list-table::
   :header-rows: 1

   * - 1.2.1
     - 1.2
     - Change
     - Status
   * - 6
     - 6
     - slice 0 scheduler, bit 1 of the issuing buffer's state inverted
     - argued, as above
   * - 11
     - new
     - ``open_seen != open_status`` stuck at 1 in ``crossing_wake``
     - the east gate then passes every edge, which changes idle power and no
       port; the directed test's idle windows fail on it (``make
       check-faults-directed``, east enable tied high)
   * - 13
     - new
     - the condition of the merger's offset select
       (``pair ? entry_b : entry_a``) stuck at 1
     - proved equivalent (``make prove-merge-offset``, 62 to 82 s): ``len_b``
       is 0 whenever ``pair`` is low, so ``entry_b`` equals ``entry_a``
   * - 16
     - 15
     - reset term of ``flush_enable`` stuck inactive
     - proved for the merger and the AXI master (``make
       prove-flush-gate-reset``); argued for the east gate
   * - 20
     - 19
     - slice 2, buffer 0, bank 0, hi half, write data bit 61 stuck at 1
     - argued, as above
   * - 95
     - 95
     - batch context, ready flag's condition inverted
     - proved (``make prove-context-flag``)
   * - 109
     - 107
     - slice 1 encoder, reset of ``count_valid`` removed
     - proved (``make prove-encoder-reset``)

Sign-off's own equivalence step left mutants 11 and 13 undecided in its time
limit, so they count as survivors. The whole draw misses the bar by one
mutant. No port test can catch either new survivor, and the bench stays as
locked, so ``signoff/pending`` lists ``mbin_top:mutants:all``. A second run
with ``patience = 9`` gave the same verdicts (706 s). RTL assertions in
``mbin_slice_clock`` that each gate is open while its registers' reset is
asserted (1ae7114) changed no verdict, since the check mutates the RTL as
Yosys reads it, without assertions. They restate the enables, and their
register broke the encoder proofs' counts, so they were taken out again
(1e2fb1a).


The merger's offset select and the ``pair`` term of ``push_b`` chose between
equal values whenever ``pair`` is low, so their cells served no function, and
f56c187 takes both out (``offset <= entry_b``; ``make prove-merge-offset`` now
proves the merger's outputs equal those of a merger with both selects, 56 s).
The same run on f56c187 (``--out build/signoff/mut39``, 588 s for the
mutants, beside the top's layout run) caught 26 of 30 (86.7%, bar 85%), one
more proved equivalent (1, as before), and 18 of 20 control mutants (90%);
bench and coverage passed with the same figures (merge rate 3.573, dense
merge rate 2.71, flush latency 19). Draw 13 moved to bit 1 of ``table_fill``'s
start value, which the run ``test=bresp_error`` catches. The survivors are 6,
11, 16 and 20 and the control survivors 95 and 109, as in the table. The
check failed only on its pending row, under which nothing failed any more;
the row is removed.
