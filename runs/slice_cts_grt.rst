Slice clock tree and global route
=================================

The slice was taken from placement through the clock tree and global route at
commit f1ced27's RTL (the rectangle-store fix), with 8 threads. The tree runs
through the five clock gates. The eight SRAM clock pins are taken off before
the tree is built and each gets a BUFx8 at its pin, fed from the nearest leaf
of its own gated tree, so the SRAMs sit at the flops' depth. Connected straight
to a leaf, the SRAMs had about 180 ps of clock slew and a 137 ps spread at SS;
with the buffers the spread is 72 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS (ps)
     - SS hold WNS (ps)
     - FF setup WNS (ps)
     - FF hold WNS / TNS (ps)
   * - placement
     - -14.0 / -427.4
     - not judged
     - not judged
     - not judged
   * - clock tree, before repair
     - -39.9 / -2,171
     - -50.0
     - +249.0
     - -31.4 / -733
   * - clock tree, after repair
     - -1.4 / -1.4
     - +6.2
     - +259.2
     - +6.0 / 0
   * - global route, before repair
     - -175.8 / -3,634
     - -48.9
     - +254.8
     - -57.3 / -1,276
   * - global route, after repair
     - -10.8 / -37.9
     - +6.1
     - +258.8
     - +6.0 / 0

Clock latency at SS is 236.9 to 309.2 ps (skew 72.3 ps with the SRAMs), at FF
134.0 to 176.3 ps. Repair added 41 setup and 320 hold buffers after the tree,
and 75 design, 27 setup and 195 hold buffers after global route; utilization
rose from 55.7% to 57.5%. Global route has no overflow (usage M2 54%, M3 47%,
M4 42%, M5 17%, M6 34%), but needed all 50 extra rip-up iterations, and one
gcell near the north pins ends at 21 against a capacity of 20. The worst paths
after global route are inside the encoder, from its word stage to the run
counts (-10.8 ps).

Detailed routing was stopped after 37 minutes to end the session between
runs, with 4 violations left at its 27th iteration; no routed database exists.

Found and not fixed yet: ``scan_en`` drives 4,061 pins unbuffered (19.6 ns
slew at SS against 320 ps), because repair skips a port under case analysis;
the place stage needs a buffer tree on it. Shift-mode timing, antennas, DRC and
fill were not run.
