Release 1.0 run at 12f8b51
==========================

The release run rebuilds both levels from a clean checkout and signs them
off with one command. It ran in a fresh clone of commit 12f8b51 with an empty
``build/`` folder:

::

   make -j2 signoff THREADS=8

It stopped after 7,979 s (2 h 13 min) in the top's ECO, in its second round,
so neither the sign-off runs nor the own checks that ``make signoff`` runs
after them were reached from make. 1.0 is therefore not released at 12f8b51.

::

   report: eco round 1 routed SS setup WNS -47.3 ps, TNS -1134.3 ps, hold WNS 20.1 ps, TNS 0.0 ps
   report: 0 clock buffers delay port registers
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 183 EST-0104
   mbin_top: eco failed, see build/mbin_top/eco.log
   exit 2 after 7979 s

Slice
-----

The slice was built to its GDS and views. Its ECO stopped after one round with
setup met, and the global route that the ECO now makes anew gave back 24.7 ps
(+60.0 ps repaired, +35.3 ps routed again), where the incremental one of
8a3b462 gave back 52.6 ps. On this build, by hand in the clone, a whole
sign-off run with ``--record`` and then the release run read:

::

   signoff run signoff/mbin_slice.toml --record -j 4
   SIGNOFF PASS mbin_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/mbin_slice.toml --release -j 4
   SIGNOFF PASS mbin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first release run before the record had failed only on ``record``
(setup +35.3 ps against the +7.4 ps recorded for the slice of 8a3b462). The
figures of this build are in ``runs/signoff.csv``.

Top
---

.. list-table:: The top at 12f8b51, flow's figures at SS (hold at SS / FF)
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS
     - Hold
     - Run time
   * - placement
     - -120.1 ps, -4,940.6 ps
     - not judged
     - 217 s
   * - clock tree, after repair
     - -99.2 ps, -5,951.8 ps
     - +26.1 / +25.0 ps
     - 549 s
   * - global route, after repair
     - -98.9 ps, -898.6 ps
     - +14.1 / +9.2 ps
     - 2,799 s
   * - routed
     - -51.2 ps, -785.5 ps
     - +10.6 / +7.1 ps
     - 1,095 s
   * - ECO round 1, repaired
     - -68.4 ps, -2,547.7 ps
     - +39.8 / +25.1 ps
     -
   * - ECO round 1, routed again
     - -47.3 ps, -1,134.3 ps
     - +20.1 / +14.6 ps
     -
   * - ECO round 2
     - stopped with EST-0104
     -
     -

The top of 12f8b51 is far worse than that of 8a3b462 (-16.4 ps routed) before
any ECO. Its worst paths all start in the intake and end in the east strip:
``u_intake.has_prim_reg`` reaches ``entry_ready_reg`` through the gate that
decodes the batch open and 400 um of repeaters (-98.9 ps at global route),
with the intake's registers clocked about 100 ps after the capturing ones.
The only change to the top between the two builds is the staging FIFO's read
pointer copies of 9e527ec, with their placement rule, so the batch open
decode's place and the west strip's clock branch moved with the placer's
solution. The setup repair in the first ECO round ended 21 ps below its own
best point (-47.8 ps at iteration 1,328, -68.4 ps at its end).

Second ECO round
----------------

The second round is new at 12f8b51, and it had never run with the global
route that 8b2d714 makes anew after each repair. The first command of the
round's repair stopped on the parasitics state that the round's global route,
extraction and SPEF read had left. The round now makes the placement estimate
again before it reads the new SPEF, as the stage does at its start (3c9337a).
A trial of that script on a copy of this run's routed top
(``build/explore/eco_r2``, 8 threads as make pins) repeated the first round
to the same figures and went through the second round's repair:

::

   report: eco round 1 routed SS setup WNS -47.3 ps, TNS -1134.3 ps, hold WNS 20.1 ps, TNS 0.0 ps
   report: eco round 2 repaired on the routed wires SS setup WNS -50.5 ps, TNS -1865.0 ps, hold WNS 40.4 ps, TNS 0.0 ps
   report: ECO round 2 changed the pins or cells of 485 nets

   report: 0 router violations left after ECO round 2
   report: eco round 2 routed SS setup WNS -81.3 ps, TNS -3479.4 ps, hold WNS 41.5 ps, TNS 0.0 ps

The second round ran to its end, so EST-0104 is cleared, but it cannot close
this top: its repair stops 50 ps short, as the first did, because the miss
lies in where the batch-open decode and the intake's clock branch sit, and its
reroute left -81.3 ps. The ECO keeps the last round's database, not the best
one, so this top would leave the stage worse than its first round left it.

What was not run
----------------

- The top's final stage, views and GDS, its sign-off run and its release run.
- The own checks of ``make signoff`` on this build (scan shift, four-state,
  flat timing, scan enable timing, utilization, SLVT, idle ratio, macro set,
  pin tests) and ``make handoff``.
