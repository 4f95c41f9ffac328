Release 1.1 builds
==================

Release 1.1 changes the top's RTL, constraints, clock tree stage and ECO for
setup margin (``runs/top_margin.rst``). The slice's RTL, flow and layout are
those of release 1.0.1.

Clean builds of d514378
-----------------------

Two clones of d514378 with empty ``build/`` folders ran side by side on this
machine, each with ``make -j2 slice-gds top-gds THREADS=8`` (build 1 in
6,524 s, build 2 in 6,359 s, started 21 minutes apart). Both read the same
figures at every stage that reported them, down to the ECO's rounds:

.. list-table:: Top, flow's own setup at SS in ps, both builds
   :header-rows: 1

   * - Stage
     - Build 1
     - Build 2
   * - placement
     - -9.3
     - -9.3
   * - clock tree
     - -1.5
     - -1.5
   * - global route, after repair
     - -0.6
     - -0.6
   * - routed
     - +2.2
     - +2.2
   * - ECO round 1, repaired and after its reroute
     - +40.1, +21.6
     - +40.1, +21.6
   * - ECO round 2, repaired and after its reroute
     - +33.4, +28.5
     - +33.4, +28.5

The first ECO round left one pin over its slew limit, so the ECO kept its
second round. Both slices read ``SIGNOFF PASS`` (29 checks, record 22 of
22). Both tops failed sign-off's ``routing`` check on the same M4 spacing
between a VDD via landing and the signal net ``_01916_`` at (326.601,
97.485) um, which the ECO's router had not counted, and build 1's ``drc``
check on the same place; every other check of build 1 passed, setup +28.8 ps
and hold +16.1 ps. Build 2's top run was stopped after its ``routing``
check, once the cause was known. Build 1's top run wrote the top's rows of
``runs/signoff.csv`` (commit 794573f).

The ECO that keeps the wires
----------------------------

On run K's routed top, which is the routed database of both clean builds,
``flow/eco_keep.tcl`` ran on 4 threads. It made the same repair as the
flow's ECO (+40.1 ps at SS, 577 nets changed), took the wires off 406
changed nets and kept them on 35,260, and routed clean in one attempt (957 s
of detailed route). After its one round the top read +22.7 ps at SS, +16.4
ps of hold at FF and no electrical violation, so it gave back 17.4 ps. Since
34287b0 the top's ECO stage runs ``flow/eco_keep.tcl``; the slice's still
runs ``flow/eco.tcl``, and its stamps did not change.

Clean builds with the wire-keeping ECO (34287b0)
------------------------------------------------

Both clean builds were brought to 34287b0, and ``make slice-gds top-gds``
ran the top's ECO and everything after it again, in 971 s and 1,051 s; no
slice stage ran. Both ECOs matched the trial: +40.1 ps repaired, +22.7 ps at
SS and +16.4 ps of hold at FF after the round, no electrical violation, one
round. Build 1's ``make signoff`` read ``SIGNOFF PASS`` for the slice, and
for the top passed 29 checks, ``routing``, ``drc`` and ``record`` (23 of 23
against the rows of build 1 of d514378) among them, with setup +22.7 ps and
hold +16.4 ps. It failed one check:

::

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 61.621 ps (at most 60), u_slice_clock.g_slice_gate[2].u_gate.enable_reg/CLK; 1 of 5178 pins over

The builder had hung that enable register, which sits beside its gate in the
centre channel at x = 95.9 um, on a leaf buffer in the west strip at x =
19.4 um. The full reroute of d514378 had routed that leaf net well enough;
kept from the routing stage, its wire gave the pin 61.6 ps at TT. The flow
checks slew at SS and FF against the cells' limits, not the clock's 60 ps
at TT. Build 2's sign-off run was stopped at that point, and build 1's own
checks were stopped when the ECO was changed.

Clean builds of f784095
-----------------------

f784095 gives each register more than 40 um from its leaf buffer a clock
buffer at its pin in the ECO's round, before the repair. Both builds were
brought to it the same way, in 984 s and 905 s. Each ECO buffered slice 2's
gate enable register and ``open_seen_reg``, repaired to +40.1 ps and read
+24.1 ps at SS and +16.3 ps of hold at FF after its one round, with no
electrical violation.

Both top runs read ``SIGNOFF PASS mbin_top: 30 passed``, with setup +24.1 ps,
hold +16.3 ps and ``record`` 23 of 23 against the rows of build 1 of
d514378. The slice runs of these builds are those made on 34287b0, which
read ``SIGNOFF PASS`` (29 checks) on the same slice inputs.

.. list-table:: Sign-off figures of the two builds of f784095, mbin_top
   :header-rows: 1

   * - Figure
     - Build 1
     - Build 2
   * - setup at SS
     - +24.1 ps
     - +24.1 ps
   * - hold, worst corner
     - +16.3 ps
     - +16.3 ps
   * - cell area with taps
     - 5,074.1 um2
     - 5,074.1 um2
   * - wire length
     - 314,266 um
     - 314,266 um
   * - power, workload
     - 172.97 mW
     - 172.97 mW

The two builds' sign-off figures are equal to the last digit that the report gives, IR drop and port skew included. Build 2's own checks passed
scan shift (88 chains), flat timing in both modes, scan enable timing,
utilization (top 16.5%, slice 54.6%), idle ratio (6.4%), SLVT share (top
4.4%, slice 6.1%), the macro set, the pin tests and the LEF check, with IR
drop 1.65% and port skew 35.4 ps from its sign-off run. The four-state reset
simulation failed:

::

   FOUR STATE FAIL 59000: awlen 00000000 awsize 100 awburst 01 awcache 0000 awprot 000 wlast x wstrb ffff
   FOUR STATE FAIL: 531 unknown control outputs seen

Since a09ea54 ``axi_wlast`` loads the skid's or the queue's last flag
whenever the write data register is free, and those flags have no reset, so
the output is unknown from the first cycle after reset to the first beat.
0ce6816 loads it only with a beat; ``make four-state`` and the bench pass on
that RTL. It has not been built, so release 1.1 is not closed. Build 1's own
checks were not run.
