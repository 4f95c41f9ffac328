Testbench bring-up on the first RTL
===================================

The first run of the twelve bench runs on the integrated RTL passed five
(workload, short_batches, backpressure, bresp_error, gating) and failed seven.
The tool's lines::

   fail run/test=table: BENCH FAIL, after: [229000] table: batches wait for invalid entries
   CHECK FAIL cycle 490: batch 2 opened on invalid table entry 2
   CHECK FAIL cycle 16790: batch 0 opened while CTRL.ENABLE is clear
   CHECK FAIL cycle 8180: AW 0x01780ca0 of batch 30: awcache 10 awprot 2, expected AXI_ATTR 0x55

Cause: the intake took every word into a two-entry FIFO while ``prim_ready``
showed only FIFO room, and opened the batch when the word reached the FIFO's
head. A word that opens a batch was therefore taken while ``CTRL.ENABLE`` was
clear or the table entry invalid, and the batch captured ``AXI_ATTR`` later
than the word was taken. Fix: the word sits in the pin register and the batch
opens in the next cycle, clearing the entry's flag and capturing the settings;
``prim_ready`` for a word that may open a batch rises only when the open is
allowed.

The latency run's failure (``53 primitive words still queued after 1000
cycles``) was a bench time-out shorter than three 512-cycle passes; the bench
was corrected.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the fix
   * - runs passing
     - 5 of 12
     - 12 of 12
   * - merge_rate
     - 3.593
     - 3.58
   * - dense_merge_rate
     - 2.758
     - 2.758
   * - flush_latency (cycles)
     - not reached
     - 18

Sign-off's mutation check then failed before drawing a mutant: the bench's
workload run fails on the RTL as Yosys reads it (every offset table entry
0x0008), while it passes under Verilator on the sources.
