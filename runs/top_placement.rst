Top placement and the AXI master's long paths
=============================================

The first placement of the top missed the period by 163.6 ps. Every setup
miss lay inside the AXI write master: the outstanding-burst counters through
a carry chain of about 38 levels, the data address adder, the last-beat flag
and the AW output registers. The burst issue decision was computed in one
cycle from the merger's live offset, a 28-bit address sum and the counters.

The fix plans each burst over three cycles from registered state: addresses
are held as an upper part with its increment precomputed plus a beat index,
the base sums are split over two planning cycles, and a burst is planned only
into an empty AW register. The completed-batch counter keeps its next value in
a register. Table bursts are cut at 8 beats so the 16-beat table FIFO never
fills and stalls the merger, which had cost dense beat rate.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells after placement
     - Dense beat rate
   * - first placement
     - -163.6
     - -31,385
     - 31,833
     - 0.957
   * - burst planning from registered state
     - -22.9
     - -89.0
     - 31,449
     - 0.891
   * - table bursts of 8 beats, live offset for data bursts
     - -17.0
     - -121.7
     - 31,216
     - 0.962
   * - separate reset flops for the handshake outputs, counter precompute
     - -49.2
     - -75.3
     - 32,536
     - 0.962

Lines from the flow (``build/mbin_top/place.log``, last run)::

   report: setup WNS -49.2 ps, TNS -75.3 ps at SS
   report: 32536 standard cells (5591 scan flops, 8 other flops, 5 clock gates), 6535 taps, 7 macros
   report: Vt share LVT 20.9%, RVT 71.4%, SLVT 7.8%

The last run is within the 50 ps allowance, but its worst path is new:
``prim_ready`` from its flop to the pin (-49.2 ps), through the gate that
holds it low in reset and about 71 fF of wire, which repair did not buffer in
this run. The next fix is a flop that drives the pin alone. The merger's
record-packing ring follows at -3 ps.

A last round drove ``prim_ready`` from a flop of its own, cleared
asynchronously by ``core_rst_n`` and loaded with the next ready value, and cut
the table FIFO from 16 to 8 beats, since table bursts hold at most 8. The top
then synthesizes to 26,626 cells (from 31,382) and places at -4.2 ps, TNS
-14.8 ps, with the worst path in the merger's receive FIFO read pointer into
its unit count. The workload ends 32 ns later (merge_rate 3.576).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Synthesized cells
     - Placed cells
   * - before
     - -49.2
     - -75.3
     - 31,382
     - 32,536
   * - ``prim_ready`` from its own flop
     - -5.6
     - -113.5
     - 31,368
     - 32,509
   * - table FIFO of 8 beats
     - -4.2
     - -14.8
     - 26,626
     - 27,909

The top's own cell count is still almost twice the plan's 15,000; the merger's
four receive FIFOs are the next reduction.
