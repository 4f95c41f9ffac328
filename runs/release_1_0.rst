Release 1.0
===========

Release 1.0 of Mataro-BIN is commit 9af8dfa. The release run rebuilt both
levels from a fresh clone of that commit with an empty ``build/`` folder and
signed them off with one command:

::

   make -j2 signoff THREADS=8

It passed after 8,563 s (2 h 23 min). Both sign-off runs read ``SIGNOFF
PASS``, and every own check that ``make signoff`` runs after them passed:

::

   SIGNOFF PASS mbin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS
   FOUR STATE PASS
   flat_timing: PASS
   check_utilization: PASS
   idle_ratio: PASS, block idle power 6.3% of full load, at most 15%
   PIN TEST PASS: 6324 pin placements on track
   check_slvt: PASS, SLVT share 6.1% within 32%
   check_macro_set: PASS
   signoff: both levels and every own check pass

Then, on that build, each level's release run read:

::

   signoff run signoff/mbin_slice.toml --release -j 4 --out build/signoff_release/mbin_slice
   SIGNOFF PASS mbin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/mbin_top.toml --release -j 6 --out build/signoff_release/mbin_top
   SIGNOFF PASS mbin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's release run started once the slice's views were written, and it
compared its figures with the committed ``runs/signoff.csv`` (``record``, 22
of 22). The top's ran after the top's sign-off run (``record``, 24 of 24).

Figures
-------

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Figure
     - ``mbin_slice``
     - ``mbin_top``
   * - setup slack at SS
     - +35.3 ps
     - +3.8 ps
   * - hold slack, worst corner
     - +7.3 ps (FF)
     - +21.5 ps (FF)
   * - port skew
     - 21.7 ps
     - 32.9 ps of 50 ps
   * - static IR drop
     - 0.48%
     - 1.65%
   * - cells, synthesized
     - 24,079
     - 26,594
   * - cells, placed and routed
     - 25,654
     - 33,282
   * - utilization
     - 54.6%
     - 15.4%
   * - DRC, LVS, routing
     - clean
     - clean, with the slices' GDS merged

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make scan-shift-block``)
     - 88 of 88 chains, 20,793 of 20,793 scan flops (4,042 in each slice,
       4,625 in the top)
   * - four-state reset (``make four-state``)
     - pass
   * - flat timing (``make flat-timing``), setup / hold
     - func SS +3.8 / +24.2 ps, func FF +164.3 / +7.3 ps, shift SS
       +696.7 / +24.2 ps, shift FF +796.0 / +7.3 ps, 0 unconstrained
       endpoints in each
   * - scan enable against a 9,000 ps budget (``make scan-enable-timing``)
     - slice 1,652.8 ps, top 2,016.0 ps, flat 3,195.6 ps
   * - utilization (``scripts/check_utilization.tcl``)
     - slice 54.6% at 1.38:1, top 15.4% at 2.00:1
   * - idle ratio (``make idle-ratio``)
     - block 6.3% (2.034 of 32.283 mW); top 18.2%, each slice 1.0%
   * - SLVT share (``scripts/check_slvt.py``)
     - 6.1% of the top's logic cells; 6.1% of the slice's
   * - macro set (``scripts/check_macro_set.sh``)
     - 35 macros as planned, ``fakeram_256x128`` absent
   * - pin tests of the hand-off abstracts
     - slice in R0 and MX, 930 placements; top in R0, MX, MY and R180, 6,324
       placements

The top's setup slack comes from the second of its two ECO rounds, which the
ECO kept as its best (``runs/top_closure4.rst``).

Hand-off
--------

``make handoff`` ran in the same clone after the release run, from the
committed files and that build, in 110 s. It wrote the 18 views to
``build/handoff`` and a manifest that names 9af8dfa:

::

   manifest: build/handoff/MANIFEST, 18 views from build at 9af8dfa
   sdc check: PASS mbin_top func
   sdc check: PASS mbin_top shift

The top's shift-mode SDC leaves 6,923 endpoints unconstrained in plain
OpenSTA, as the original constraints do, because of the kit's ICG model
(``runs/handoff.rst``).

Earlier runs
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
   * - 12f8b51
     - stopped in the top's second ECO round with EST-0104 after 7,979 s
   * - 3bf9f06
     - slice ``SIGNOFF PASS``; top ``SIGNOFF FAIL`` on its stale pending row
       alone, with every timing item met (setup +3.8 ps, hold +21.5 ps), and
       every own check passed (8,648 s)
   * - 56e9c62
     - stopped by hand after the slice's routing, once the top of 113dfe3,
       whose flow 56e9c62 carries, had failed sign-off's slew limit on one
       wire in a build of its own (``runs/top_closure4.rst``)

9af8dfa differs from 3bf9f06 in the pending list, in documents and records,
and in ``flow/mbin_top.tcl``, where the intake group's pattern lost the
alternative that never matched (it holds the same 253 registers) and comments
changed. The run of 3bf9f06 built the same synthesis, placement, clock tree and
routed database (``route.odb`` of both levels equal by checksum) and read the
same flow figures in every ECO round. The top's ECO databases of the two runs
differ in the detailed routes of a few nets (2,586 of about 1.6 million lines
of ``final.def``), so the router at 8 threads does not repeat exactly, and
the release run's own figures are the ones given here.

Run of 12f8b51
~~~~~~~~~~~~~~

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
^^^^^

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
^^^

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
^^^^^^^^^^^^^^^^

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
^^^^^^^^^^^^^^^^

- The top's final stage, views and GDS, its sign-off run and its release run.
- The own checks of ``make signoff`` on this build (scan shift, four-state,
  flat timing, scan enable timing, utilization, SLVT, idle ratio, macro set,
  pin tests) and ``make handoff``.
