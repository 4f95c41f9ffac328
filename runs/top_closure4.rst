Top closure by make
===================

Until 3bf9f06 the top passed sign-off on one database only, the top of
8a3b462 taken through a later ECO script by hand (``runs/top_closure3.rst``).
Three changes make the top close in the build that make gives, at the
thread count that make pins (8).

Staging read pointer copies taken back
--------------------------------------

The staging FIFO's read pointer copies of 9e527ec moved the top's placement.
The intake's batch-open decode went to the east strip with it, and the top of
12f8b51 read -98.9 ps at global route, where the top of 8a3b462 read -24.0 ps
(``runs/release_1_0.rst``). 3bf9f06 takes the copies and their placement rule
back. Its synthesis and its placement are byte for byte those of 8a3b462
(``synth.v`` and ``place.odb`` compared by checksum in the clean run of
3bf9f06).

The ECO keeps its best round
----------------------------

Each round of the ECO routes every signal net again, so a round can end worse
than the one before it: the second round on the top of 12f8b51 rerouted to
-81.3 ps from -47.3 ps. The ECO now writes each round's routed database and
keeps the round whose worst setup or hold slack at any corner is best
(3bf9f06). On a copy of the routed top of 8a3b462 the script of 3bf9f06 at 8
threads gave the same ``eco.odb``, byte for byte, as the trial at 6 threads
that passed sign-off (+6.4 ps, ``build/explore/eco8``).

The clean run of 3bf9f06 took its top through two rounds and kept the second:

::

   report: eco round 1 repaired on the routed wires SS setup WNS 29.0 ps, TNS 0.0 ps, hold WNS 34.5 ps, TNS 0.0 ps
   report: eco round 1 routed SS setup WNS -19.6 ps, TNS -58.0 ps, hold WNS 35.2 ps, TNS 0.0 ps
   report: eco round 2 repaired on the routed wires SS setup WNS 24.2 ps, TNS 0.0 ps, hold WNS 44.5 ps, TNS 0.0 ps
   report: eco round 2 routed SS setup WNS 3.8 ps, TNS 0.0 ps, hold WNS 45.3 ps, TNS 0.0 ps
   report: eco.odb holds round 2 of 2, the best at 3.8 ps

The first round's reroute gave back 48.6 ps, against 10.3 ps on the top of
8a3b462. The slice of that run is the slice of 12f8b51 (the ECO's global route
made anew), whose views differ from those of 8a3b462, so the top's clock tree
and routes differ from 8a3b462's from the clock tree stage on.

Screen-size copies held west
----------------------------

The worst path of 3bf9f06 at global route ran from ``open_height_m1[2]_reg``
in the east strip to the intake's queue in the west, through 370 ps of
repeaters, and launched 72.6 ps late on the east strip's clock branch:

::

   Startpoint: open_height_m1[2]_reg
   Endpoint: u_intake.queue_entry[0][15]_reg
     509.9  509.9   clock network delay (propagated)
     125.7  835.9 v wire2608/Y (BUFx16f_ASAP7_75t_SL)
      99.6  935.6 v wire2607/Y (BUFx16f_ASAP7_75t_R)
     437.3 1437.3   clock network delay (propagated)
     -36.8   slack (VIOLATED)

The placement rule that 8a3b462 added to hold these registers with the intake
never matched them. The database names them with escaped brackets
(``open_height_m1\[2\]_reg``), and the pattern's alternative
``open_(width|height)_m1\[`` asked for a bracket right after ``m1``. The
intake's own registers matched the other alternative, so the group was never
empty and the placement didn't stop. 113dfe3 gives the twelve registers a
group of their own just south of the intake, with a pattern that allows the
backslash, and a group that matches nothing stops the placement:

::

   report: 253 registers matching ^u_intake[./] held in 3.2 64.2 23.2 144.2 um for global placement
   report: 12 registers matching ^open_(width|height)_m1\\?\[ held in 3.2 56.2 23.2 63.2 um for global placement

The registers' inputs now cross the top instead: the worst path at global
route runs from the reset synchronizer ``core_rst_sync_n_reg`` through its
fanout tree and a gate that stays in the east strip to
``open_width_m1[3]_reg`` (-49.9 ps). The routed top is better than that of
3bf9f06 (-16.7 ps against -30.7 ps) and closes in one ECO round.

.. list-table:: The top at SS, flow's figures (hold at SS / FF), make at 8 threads
   :header-rows: 1

   * - Stage
     - 8a3b462 (slice of 8a3b462)
     - 3bf9f06, clean run
     - 113dfe3
   * - placement
     - -97.7 ps
     - -97.7 ps
     - -146.3 ps
   * - clock tree, after repair
     - -92.1 ps
     - -92.1 ps, TNS -228.6 ps
     - -104.8 ps, TNS -770.5 ps
   * - global route, after repair
     - -24.0 ps
     - -36.8 ps, TNS -676.3 ps
     - -49.9 ps, TNS -425.0 ps
   * - routed
     - -16.4 ps, hold +20.1 / +6.6 ps
     - -30.7 ps, hold +21.6 / +19.5 ps
     - -16.7 ps, hold +33.0 / +15.4 ps
   * - ECO, last round repaired
     - +16.7 ps (round 1)
     - +24.2 ps (round 2)
     - +19.7 ps (round 1)
   * - ECO, kept round routed again
     - +6.4 ps, hold +41.5 / +21.1 ps
     - +3.8 ps, hold +45.3 / +21.5 ps
     - +6.2 ps, hold +38.8 / +21.7 ps
   * - ECO run time
     - 1,412 s (by hand)
     - 2,514 s
     - 1,404 s

The build of 113dfe3 ran in the working tree's ``build/`` (``make top-gds
THREADS=8``, 3,999 s for the top from synthesis to its views), with the slice
of the clean run of 3bf9f06, which 113dfe3 leaves unchanged.

Sign-off
--------

The clean run of 3bf9f06 signed the slice off (``SIGNOFF PASS``, 29 checks,
setup +35.3 ps, hold +7.3 ps). Its top passed every timing item at sign-off
(setup +3.8 ps at SS, hold +21.5 ps at FF, port skew 32.9 ps) and failed only
on the stale pending row for its slack:

::

   FAIL  slack        42 of 43 items passed, 230 s
           fail pending/*: nothing fails under the pending row mbin_top:slack: remove the row
   SIGNOFF FAIL mbin_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The top of 113dfe3, with the slice of that run, passed every timing item at
sign-off too (``make signoff-mbin_top`` in the working tree, setup +6.2 ps),
and failed the slew limit at SS on one pin:

::

   FAIL  electrical   11 of 13 items passed, 466 s
           fail slew/func/SS: 1 pins over; worst wire1772/A 0.3373 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst wire1772/A 0.3373 ns (at most 0.32)
   SIGNOFF FAIL mbin_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The release therefore goes back to the top flow of 3bf9f06 (9af8dfa), with an
empty pending list, and its run is in ``runs/release_1_0.rst``. The flow saw the
slew miss of 113dfe3 and went on: the final stage's report lists the same pin
(``wire1772/A``, 337.34 ps against 320 ps), but the ECO repairs slew before
its reroute only, its choice of round looks at setup and hold alone, and the
final stage does not stop on a slew miss. The wire's cause was not traced.

What was not run
----------------

- The ECO at other thread counts than 8 on the tops of 3bf9f06 and 113dfe3.
- The reroute loss of the first round on the top of 3bf9f06 (48.6 ps) was not
  traced to its nets.
