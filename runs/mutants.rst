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
     - Slice 0 writes its merged word back during the final pass. The write
       never meets a read of the same macro, and every later read of the
       buffer follows that batch's own lane-0 or lane-2 write of the half,
       with lanes at or above the pass masked, so no extra bit reaches
       ``axi_wdata``.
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
     - The AXI master has always taken the waiting batch at least two cycles
       before the flag would be cleared wrongly.
   * - 107
     - slice 1 encoder, reset of ``count_valid`` removed
     - The reset opens the encoder's clock gate and clears the stage before,
       so ``count_valid`` is cleared by the fourth slice clock edge of a
       16-cycle reset.

Three of these are masked only by a margin (the minimum reset length for 14
and 107, pipeline timing for 6 and 94), so a later RTL change could make them
observable. A reset shorter than the specified minimum, which would show 14
and 107, was not tried.

Survivors at the slice level
----------------------------

Listed by sign-off and not yet analysed:

* 2: ``mbin_slice.sv:147``, ``buffer_busy[1]`` stuck at 0 in a box-set clock
  gate enable.
* 9: ``mbin_clock_gate.sv:10``, the test enable of the encoder's gate inverted
  (shows only with ``scan_en``, which the bench holds at 0).
* 10: ``u_buf0_bank0_hi`` write data bit 46 stuck at 1. Bit 46 of the hi
  half is lane 3, which is never read back, as for mutant 18 above.
* 13: ``mbin_run_encoder.sv:190``, bit 1 of a run-end rank stuck at 0.
* 104: ``mbin_slice.sv:436``, ``word_last`` of buffer 0's writer stuck at 0.
* 105: ``mbin_slice.sv:136``, ``u_bin_input.u_queue.reset`` stuck at 1.
* 110: ``mbin_flush_output.sv:74``, a ``len_last`` value stuck at 0
  (``len_last`` is not read by the top).
