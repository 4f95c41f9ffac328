First sign-off run of the slice
===============================

``signoff run signoff/mbin_slice.toml -j 6 --record`` on the routed, filled
and streamed slice (``make slice-gds``, flow of the commit that adds this
record, RTL of 45b2d78). The run took about 8 minutes. Its last line::

    SIGNOFF OPEN mbin_slice (not signed off): 24 passed; open: slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check that reads the layout passed: placement, macros, grid, routing
(0 router violations, 207,901 um of signal wire), LVS, DRC (0 violations,
16,315 markers of rules that stock blocks also break), power, IR, parasitics,
corners, and the logic checks on the final netlist (gatesim, equiv, rtl,
structure, crossings). Three checks stay open, each with its row in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Tool's line
     - Cause
   * - slack
     - ``setup/func/SS | -0.064983 ns, tile_buffer_reg/QN to u_buf1_bank0_lo.u_macro/ce_in; 25 of 8703 endpoints miss``;
       ``hold/func/FF | -0.008021 ns, set1_rects[561]_reg/QN to set1_rects[633]_reg/SI``
     - The routed slice has no ECO: global route's last full route and the
       detailed route cost about 70 ps against the repaired estimate, and the
       ECO stage broke the wiring (see ``runs/slice_route.rst``).
   * - clocks
     - ``slew/func/TT | 78.278 ps (at most 60), set1_rects[633]_reg/CLK; 2 of 4056 pins over``
     - Two flops on one leaf, the same leaf as the hold miss.
   * - electrical
     - ``slew/func/SS | 316 pins over; worst set0_rects[310]_reg/SE 0.6213 ns (at most 0.32)``
     - Far branches of the ``scan_en`` tree, weakened between the repair at
       global route and the last full route.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup and hold slack
     - -65.0 ps (SS), -8.0 ps (FF)
   * - clock latency and skew at SS
     - 258.6 ps mean arrival, 43.3 ps skew, port skew 32.2 ps
   * - power on the workload window
     - 37.08 mW, of which macros 31.55 mW and standard cells 5.53 mW
   * - static IR drop from the M6 pins
     - 0.35% (2.45 mV), against the slice's share of 1.0%
   * - cells and area
     - 25,412 placed cells, 3,568 um2 without taps, die 129.6 x 93.96 um

Own scripts on the same layout: SLVT share 10.5% of logic cells
(``make check-slvt-mbin_slice SLVT_STAGE=final``), utilization 57.3% and outline
1.38:1 (``make check-utilization-mbin_slice``), macro set as planned in the
final netlist, the routed LEF and the GDS (``scripts/check_macro_set.sh``),
clock tree on the tree stage's database 161.3 ps mean insertion and 24.0 ps
skew at FF (``make report-clock-tree-mbin_slice``), idle power 1.0% of full
load for the standard cells (0.056 mW in the bench's idle window against
5.53 mW, ``make idle-power-mbin_slice``; the top gates the slice's clock while
no batch is open), and the scan shift through all 16 chains of the placed
netlist (``make scan-shift-mbin_slice``). Not run on it: flat timing, which
needs the routed top.
