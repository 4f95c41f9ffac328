Runs
====

One row a run that decided something. Slack is at SS, 0.63 V, 100 C, with
5% OCV and 30 ps setup uncertainty, ideal clocks before the tree. Hold is not
judged before the tree. Overflow and DRC count are not measured before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - first synthesis, G = 32 and 16
     - slice
     - synthesis
     - +68 (no wires)
     - 0
     - not judged
     - not run
     - not run
     - 3,150
     - 27,014
     - slice_first_synthesis.rst
   * - first placement
     - slice
     - placement
     - -13.3
     - -545.6
     - not judged
     - not run
     - not run
     - 3,498
     - 25,541
     - slice_placement.rst
   * - placement of an intermediate slice RTL
     - slice
     - placement
     - -10.6
     - -400.9
     - not judged
     - not run
     - not run
     - 3,643
     - 26,435
     - slice_placement.rst
   * - placement at commit 75bb730 (CI, clean clone)
     - slice
     - placement
     - -11.8
     - -267.3
     - not judged
     - not run
     - not run
     - 3,562
     - 25,072
     - slice_placement.rst
   * - first placement
     - top
     - placement
     - -163.6
     - -31,385
     - not judged
     - not run
     - not run
     - 4,676
     - 31,833
     - top_placement.rst
   * - AXI burst planning from registered state
     - top
     - placement
     - -49.2
     - -75.3
     - not judged
     - not run
     - not run
     - 4,789
     - 32,536
     - top_placement.rst
   * - clock tree and global route at f1ced27's RTL
     - slice
     - global route
     - -10.8
     - -37.9
     - +6.1 SS, +6.0 FF
     - 0
     - 4 (detailed route stopped)
     - not recorded
     - 25,294
     - slice_cts_grt.rst
   * - prim_ready from its own flop, 8-beat table FIFO
     - top
     - placement
     - -4.2
     - -14.8
     - not judged
     - not run
     - not run
     - 4,132
     - 27,909
     - top_placement.rst
   * - placement at 65ba26f (scan tie-off removed)
     - slice
     - placement
     - -14.0
     - -427.4
     - not judged
     - not run
     - not run
     - 3,486
     - 24,375
     - slice_placement.rst
   * - placement at 65ba26f
     - top
     - placement
     - -4.2
     - -14.8
     - not judged
     - not run
     - not run
     - 4,130
     - 27,885
     - top_placement.rst
   * - first bench run on the integrated RTL
     - top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_bring_up.rst
   * - slice to GDS, lo macros 0.96 um higher, taps before the grid
     - slice
     - detailed route, fill, GDS
     - -75.4 (flow's variant, scan enable included)
     - -2,905
     - -8.0 at FF
     - 0
     - 0 router violations
     - 3,632
     - 25,412
     - slice_route.rst
   * - first sign-off run of the slice
     - slice
     - sign-off
     - -65.0
     - not given
     - -8.0 at FF
     - 0
     - 0 (DRC and router)
     - 3,568
     - 25,412
     - signoff_first.rst
   * - top clock tree on the routed slice's views
     - top
     - clock tree; global route stopped, not converging
     - -31.2
     - -167.4
     - +6.0 at FF
     - not converged
     - not run
     - 4,321
     - 28,835
     - top_cts.rst
   * - top global route after the channel fixes (five iterations)
     - top
     - global route trial
     - -118.7 (placement)
     - -9,510
     - not judged
     - 0
     - not run
     - 4,214
     - 27,369
     - top_grt.rst
   * - slice, ECO in the chain, outline 129.6 x 93.96 um
     - slice
     - ECO, fill, GDS
     - -15.7
     - -202.9
     - +6.0 at FF
     - 0
     - 0 router violations
     - 3,761
     - 25,328
     - slice_eco.rst
   * - slice, outline 133.056 x 96.12 um, Vt swaps after the ECO's reroute
     - slice
     - sign-off
     - +9.2 (flow); sign-off passed slack
     - 0
     - +7.3 at FF
     - 0
     - 33 open nets (lvs)
     - 3,765
     - 25,358
     - slice_eco.rst
   * - slice, two ECO rounds, database written before extraction
     - slice
     - sign-off
     - -7.8
     - -62.3
     - +7.3 at FF
     - 0
     - 0 (DRC, LVS, routing)
     - 3,704
     - 25,395
     - slice_eco.rst
   * - top, first route, GDS and sign-off
     - top
     - sign-off
     - -98.0
     - -7,616 (flow)
     - +0.8 at FF (flow)
     - 0
     - 1 router violation (M4 spacing at the staging macros)
     - 4,377
     - 28,445
     - top_route.rst
   * - slice, ECO repairing 60 ps above zero, up to three rounds (one ran)
     - slice
     - sign-off: SIGNOFF PASS
     - +14.1
     - 0
     - +5.9 (sign-off)
     - 0
     - 0 (DRC, LVS, routing)
     - 3,771
     - 25,412
     - slice_eco.rst, slice_signoff.rst
   * - top, flow of a906073 (tie split, slice gates at their pins, reset-release multicycle, one ECO round)
     - top
     - sign-off
     - -50.0
     - -2,971 (flow)
     - +18.1 (sign-off)
     - 0
     - 0 (DRC, LVS, routing)
     - 4,846
     - 33,054
     - top_closure.rst
   * - top, flow of c1fd432 (grid every 2.7 / 7.2 um, useful skew behind axi_wready, write channel registers held, slew margin 30%)
     - top
     - sign-off: SIGNOFF OPEN (28 pass, slack open)
     - -16.7
     - -97.6 (sign-off)
     - +11.8 (sign-off)
     - 0
     - 0 (DRC, LVS, routing)
     - 4,850
     - 33,096
     - top_closure2.rst, top_ir.rst
   * - top of 8a3b462 by make (intake copies held west, read pointer copies, hold repair with 30 ps of setup)
     - top
     - route; ECO stopped with GRT-0703
     - -16.4 (routed)
     - -112.0
     - +20.1 / +6.6
     - not kept
     - 0 (router)
     - not measured
     - not measured
     - top_closure3.rst
   * - top of 8a3b462, ECO script of 8b2d714 (global route anew), final stage by hand
     - top
     - sign-off: SIGNOFF PASS (29 checks)
     - +6.4
     - 0
     - +21.1 (sign-off)
     - not kept
     - 0 (DRC, LVS, routing)
     - 4,715
     - 33,230
     - top_closure3.rst
   * - release run of 12f8b51, make -j2 signoff THREADS=8 from a clean checkout
     - slice
     - sign-off and release: SIGNOFF PASS (29 checks)
     - +35.3
     - 0
     - +7.3 (sign-off)
     - 0
     - 0 (DRC, LVS, routing)
     - 3,729
     - not measured
     - release_1_0.rst
   * - release run of 12f8b51, make -j2 signoff THREADS=8 from a clean checkout
     - top
     - ECO round 2 stopped with EST-0104
     - -47.3 (ECO round 1)
     - -1,134.3
     - +20.1 / +14.6
     - 0
     - 0 (router)
     - not measured
     - not measured
     - release_1_0.rst
   * - clean run of 3bf9f06, make -j2 signoff THREADS=8
     - top
     - sign-off: every item but the stale pending row passes; own checks pass
     - +3.8 (ECO round 2)
     - 0
     - +21.5 (sign-off)
     - 0
     - 0 (DRC, LVS, routing)
     - 4,879
     - 33,282
     - top_closure4.rst
   * - top of 113dfe3 by make, THREADS=8, screen-size copies held west
     - top
     - sign-off: fails the SS slew limit on one pin
     - +6.2 (ECO round 1)
     - 0
     - +21.7 (flow, FF)
     - 0
     - 0 (DRC, LVS, routing)
     - 4,881
     - 33,273
     - top_closure4.rst
   * - release run of 9af8dfa, make -j2 signoff THREADS=8 from a clean checkout
     - slice
     - sign-off and release: SIGNOFF PASS (29 checks)
     - +35.3
     - 0
     - +7.3 (sign-off)
     - 0
     - 0 (DRC, LVS, routing)
     - 3,794
     - 25,654
     - release_1_0.rst
   * - release run of 9af8dfa, make -j2 signoff THREADS=8 from a clean checkout
     - top
     - sign-off and release: SIGNOFF PASS (30 checks); every own check passes
     - +3.8 (ECO round 2)
     - 0
     - +21.5 (sign-off)
     - 0
     - 0 (DRC, LVS, routing)
     - 4,879
     - 33,282
     - release_1_0.rst
   * - release run of 56b9fb9, make -j2 signoff THREADS=8 from a clean checkout
     - slice
     - sign-off and release: SIGNOFF PASS (29 checks)
     - +35.3
     - 0
     - +7.3 (sign-off)
     - 0
     - 0 (DRC, LVS, routing)
     - 3,794
     - 25,654
     - release_1_0_1.rst
   * - release run of 56b9fb9, make -j2 signoff THREADS=8 from a clean checkout
     - top
     - sign-off and release: SIGNOFF PASS (30 checks); every own check passes
     - +0.5 (ECO round 1)
     - 0
     - +20.4 (sign-off)
     - 0
     - 0 (DRC, LVS, routing)
     - 4,869
     - 33,213
     - release_1_0_1.rst
   * - release 1.1, run A: registered crossings and reset tree (34572b2), builder's tree
     - top
     - GDS, not signed off (RTL since changed)
     - +15.5 (ECO round 2; placement -8.0, routed -36.5)
     - 0
     - +13.1 (FF, flow)
     - 0
     - 0 (router)
     - 4,928
     - 33,580
     - top_margin.rst
   * - release 1.1, run B: landing registers and trunk (f4cd0ab)
     - top
     - sign-off: FAIL on clock slew at TT (93.4 ps at one enable register) and the record of figures
     - +4.1 (ECO round 1; routed -13.2; sign-off +5.0)
     - 0
     - +20.7 (sign-off)
     - 0
     - 0 (DRC, LVS, routing)
     - 5,076
     - 34,233
     - top_margin.rst, clock_tree.rst
   * - release 1.1, run C: builder's tree (1a281e2 with clock_trunk 0)
     - top
     - sign-off: FAIL only on the slice level (its run in that build failed) and the record of figures; 28 checks pass
     - +19.5 (ECO round 1; routed +4.0; sign-off +19.5)
     - 0
     - +15.4 (sign-off)
     - 0
     - 0 (router)
     - 5,071
     - 34,191
     - top_margin.rst
   * - release 1.1, clean builds 1 and 2 of d514378: skid and head registers, branch registers off the clock trunk
     - top
     - sign-off: FAIL on one M4 spacing between a VDD via landing and ``_01916_`` (routing and drc); 27 checks pass
     - +28.5 (ECO round 2; routed +2.2; sign-off +28.8)
     - 0
     - +16.1 (sign-off)
     - 0
     - 1 (sign-off's routing check and DRC; the router counted 0)
     - 5,083
     - 35,183
     - top_margin.rst
   * - release 1.1, clean builds 1 and 2 brought to f784095: the ECO keeps unchanged wires and buffers far clock sinks
     - top
     - sign-off: PASS (30 checks) in both builds; the four-state own check fails on ``axi_wlast``
     - +24.1 (ECO round 1 of 1; routed +2.2; sign-off +24.1)
     - 0
     - +16.3 (sign-off)
     - 0
     - 0
     - 5,074
     - 35,115
     - release_1_1.rst, top_margin.rst
   * - release 1.1, clean builds 1 and 2 of 3dcc81d: ``axi_wlast`` loaded only with a beat
     - top
     - ECO: 68 router violations left after three passes; not signed off
     - +6.4 (ECO round 1; routed -16.9)
     - 0
     - +10.2 (FF, flow)
     - 0
     - 68 (router)
     - not read
     - not read
     - top_margin.rst
   * - release 1.1, clean builds 1 and 2 of d80eb23: no late port registers, ECO estimate at 1.4 times the kit's wire resistance, wider violation passes
     - top
     - sign-off: PASS (30 checks) and every own check in both builds; ``signoff run --release`` passes
     - +19.0 (ECO round 1 of 1; routed -5.4; sign-off +19.0)
     - 0
     - +21.0 (sign-off)
     - 0
     - 0
     - 5,101
     - 35,206
     - release_1_1.rst, top_margin.rst
   * - run M: 3dcc81d rebuilt to its route, ECO of d80eb23
     - top
     - ECO
     - +15.9 (ECO round 1; routed -16.9; gave back 14.6)
     - 0
     - +9.5 (FF, flow)
     - 0
     - 0 (router)
     - not read
     - not read
     - top_margin.rst
   * - run N: run M's routed top, ECO of ff52062 with its first detailed route cut after two iterations
     - top
     - ECO: stopped, 308 router violations left after three passes
     - +30.5 (repaired, before the reroute)
     - 0
     - not read
     - 0
     - 308 (router)
     - not read
     - not read
     - top_margin.rst
   * - run O: routed top of d80eb23 build 2, ECO of ff52062
     - top
     - ECO: ``eco.odb`` byte-identical to build 2's
     - +19.0 (ECO round 1)
     - 0
     - +27.8 (SS, flow)
     - 0
     - 0 (router)
     - not read
     - not read
     - top_margin.rst
   * - build 3: clean build of 808ff5e, 8 threads
     - top
     - signed off (``SIGNOFF PASS``)
     - +19.0 (ECO round 1)
     - 0
     - +27.8 (SS), +21.0 (FF)
     - 0
     - 0 (router)
     - 5,254.7
     - not read
     - top_margin.rst
   * - run P: ECO of build 3's routed slice, fanout limit 12
     - slice
     - ECO: all three rounds rejected, 265 pins over the limit each
     - +49.7 (round 3, rejected)
     - 0
     - +7.0 (flow)
     - not read
     - 0 (router)
     - not read
     - not read
     - top_margin.rst
   * - run Q: ECO of build 3's routed top, fanout limit 12
     - top
     - ECO round 1, stopped in its first violation pass
     - not reached
     - not reached
     - not reached
     - not read
     - 438 (router, round 1)
     - not read
     - not read
     - top_margin.rst
   * - run R: ECO of build 3's top eco.odb, 2 ps slew limit on scan_out[40]
     - top
     - ECO: both rounds rejected, one pin over the limit at SS and FF each
     - +49.0 (both rounds, rejected)
     - 0
     - +26.6 (round 2, flow)
     - not read
     - 0 (router)
     - not read
     - not read
     - release_1_1_1.rst
   * - build 4: clean build of 5131ffb (release 1.1.1), THREADS=8
     - top
     - signed off after the ECO's one round
     - +18.1 (routed -21.9)
     - 0
     - +20.7 (FF)
     - 0
     - 0
     - 5,251.2
     - 35,209
     - release_1_1_1.rst
   * - release 1.2, build A: west and east gates (98a8ab8), THREADS=8
     - top
     - global route, then stopped in routing
     - -5.3 (grt)
     - -39.2
     - +22.4 (FF)
     - 0
     - not run
     - 5,162.7 (tree)
     - 34,635 (tree)
     - release_1_2.rst
   * - release 1.2, build B: free tree trimmed, AXI reset flag on the flush clock (e271e8b, ECO of ad60d72), THREADS=8
     - top
     - routed, ECO of two rounds, not signed off
     - +33.0 (routed -4.3)
     - 0
     - +22.7 (FF)
     - 0
     - 0
     - 5,264.4
     - 35,435
     - release_1_2.rst
   * - release 1.2, build C: compact free tree (756c265), THREADS=8
     - top
     - signed off but for record (29 of 30 checks); slice SIGNOFF PASS
     - +20.4 (routed -0.0)
     - 0
     - +24.8 (FF)
     - 0
     - 0
     - 5,244.1
     - 35,248
     - release_1_2.rst
   * - release 1.2.1 release build: slice (4fc2d39), THREADS=8
     - slice
     - signed off (SIGNOFF PASS, and PASS with --release)
     - +19.7 (routed -34.3)
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 3,730.3
     - 25,669
     - release_1_2_1.rst
   * - release 1.2.1 release build: top (1e2fb1a), THREADS=8
     - top
     - routed, ECO round 1 repaired +40.4 on the routed wires; not signed off
     - +2.8 routed
     - 0
     - +14.6 (FF, routed)
     - 0
     - 0
     - 5,147.1 (tree stage)
     - 34,422 (tree stage)
     - release_1_2_1.rst
   * - release 1.2.1 release build: top's ECO and final (d69af61, every net rerouted), THREADS=8
     - top
     - final; hand-off passed; sign-off run not ended (every ended check passed but gatesim, on stale pending rows)
     - +28.4 (flow; routed +2.8)
     - 0
     - +22.1 (FF, flow)
     - 0
     - 0 (router)
     - 5,238.8
     - 35,109
     - release_1_2_1.rst
   * - release 1.2.1 release build: top laid out from f56c187 (merger without its pair selects), THREADS=8
     - top
     - final after one ECO round; SIGNOFF PASS (29 checks), hand-off and own checks passed
     - +16.3 (routed -9.0)
     - 0
     - +16.0 (FF, flow; sign-off +16.1)
     - 0
     - 0 (router)
     - 5,248.2
     - 35,124
     - release_1_2_1.rst

Cell area counts standard cells with taps. Cells are placed standard cells
without taps, or mapped cells after synthesis.
