Slice to GDS, first pass
========================

The slice was taken from synthesis to a routed, filled and streamed layout
with the stages added in this pass: global route, detailed route, a timing
ECO on the routed database, fill and extraction, GDS and the routed slice's
views. Each run used 8 threads. Five faults of the flow showed up on the way,
and each was fixed at its cause before the next run.

Faults and fixes
----------------

``scan_en`` unbuffered. Repair skips a port under case analysis, so the
4,061 loads of ``scan_en`` had no buffer (19.6 ns of slew at SS). The flow now
reads its own variant of the SDC (``FLOW_VIEW``), with ``scan_en`` free and no
input delay, so repair buffers it and fixes hold on the shift paths. Sign-off
still holds ``scan_en`` constant in each mode. The variant still times setup
from ``scan_en`` at 1 GHz inside the slice, which is why the worst routed
endpoints before the ECO are scan-enable pins; the top's variant drops that
setup check.

Router faults at the SRAM rows. The first detailed route ended with 4
violations after 64 iterations, every one of them M4 spacing at
``rd_out[0]`` of a lo macro::

    violation type: Metal Spacing
        srcs: inst:u_buf0_bank0_hi.u_macro net:u_buf0_bank0_lo.rdata\[0\]
        bbox = (17.1280, 42.5760) - (17.1520, 42.6240) on Layer M4

The pin sits 0.048 um above the macro's lower edge, and the hi macro below
abutted it. The lo row now sits 0.96 um higher, and the next route ended with
0 violations after 6 iterations.

Rails over the macros. pdngen ran before tapcell, which cuts the rows at the
macros, so the M1 and M2 rails crossed every SRAM (and at the top every
slice), inside their obstructions. Taps now come first, in the power-grid
stage.

Overflow after repair. The full global route had no overflow, but the
incremental routes after repair left some (GRT-0115, with a hint to lower the
adjustment from 25% to 22%). The stage now routes every net again at its end,
without ``-allow_congestion``, so any overflow stops it. That last route
costs the repair some of its gain (below), which the ECO takes back.

Resizer on the routed database. Repair in the ECO stopped with RSZ-0074 on a
72-pin net, and crashed in the global router's callbacks once the route guides
were cleared. The ECO now keeps the incremental global route open around the
repair, sets dont_touch on a net that gives RSZ-0074 and runs the repair again,
and limits setup repair to sizing and Vt swaps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS (ps)
     - SS hold WNS (ps)
     - FF setup WNS (ps)
     - FF hold WNS / TNS (ps)
   * - placement (ideal clocks)
     - -12.0 / -291
     - not judged
     - not judged
     - not judged
   * - clock tree, after repair
     - -3.6 / -13.8
     - +6.2
     - +238.7
     - +5.7 / 0
   * - global route, before repair
     - -507.4 / -139,901
     - +3.9
     - -334.7
     - -9.6 / -64
   * - global route, after repair and the last full route
     - -41.0 / -2,311
     - +3.1
     - +153.4
     - -10.9 / -13
   * - detailed route, extracted
     - -75.4 / -2,905
     - +2.3
     - +162.9
     - -8.0 / -8.0

Global route before repair reads far worse than the placed estimate, at both
corners. After the tree the placement estimate gave -3.6 ps, so the global
router's wire parasitics, and not the logic, make the difference.

The worst path after global route is an input port path, ``len_ready`` into
``u_output.length_count[3]_reg``. The tree clocks that register 41 ps before
the mean arrival that the port budget counts from. The ECO stage moves such
registers towards the mean with a clock buffer; on the extracted slice the
earliest port register is 6.4 ps from the mean, so it inserted none.

Not run in this pass: the slice's sign-off run on this layout is recorded in
``runs/signoff_first.rst``.
