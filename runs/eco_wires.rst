Keeping the wires of unchanged nets in the ECO
==============================================

The ECO stage repairs timing on the routed database, legalizes only the new
and resized cells, and then takes the wires off every signal net and routes
them all again. That reroute gave back 24.7 ps of the slice's repair in
release 1.0.1 and rules out a metal-only ECO. Two earlier trials that kept the
wires of the unchanged nets were stopped with 300,690 violations on the slice
and 972,003 on the top ("Slice closure at global route and in the ECO",
Runs; "Top closure after c1fd432", Causes and fixes). This record traces that
failure on copies of the routed slice of release 1.0.1 (56b9fb9) and measures
an incremental route that works. Nothing in the flow was changed, and the top
was not run.

Cause
-----

The ECO extracts the routed wires in the same session in which it later
routes. That does no harm while every wire is taken off, but it breaks every
wire that is kept, since extraction rewrites every database wire. It keeps
the wire length and every via, but it joins each net's paths into long chains
and drops all 44,821 of the router's patches. The detailed router then reads
the kept wires as broken.

.. list-table:: Wires of the routed slice before and after ``extract_parasitics``, from the DEF written in each case
   :header-rows: 1

   * - Layer
     - Wire before (um)
     - Patches before
     - Wire after (um)
     - Patches after
   * - M2
     - 35,120.5
     - 29,316
     - 35,120.5
     - 0
   * - M3
     - 55,226.8
     - 11,030
     - 55,226.8
     - 0
   * - M4
     - 37,314.2
     - 3,629
     - 37,314.2
     - 0
   * - M5
     - 11,515.9
     - 809
     - 11,515.9
     - 0
   * - M6
     - 17,972.9
     - 37
     - 17,972.9
     - 0

The via counts (82,527 VIA12 to 1,855 VIA56) are equal, and all 26,011 routed
nets differ in their DEF text. Net ``_00012_`` went from 49 path elements to
four. With the extraction run ahead of the change (trial 2), the router's
first iteration reached 311,669 violations at 30%, close to the 300,690 of the
earlier slice trial, and 853,692 at 100%. It then reported unvisited pins on
3,914 kept nets and stopped with a segmentation fault:

::

   Completing 30% with 311669 violations.
   Completing 100% with 853692 violations.
   Error: _09398_ 33 pin not visited #guides = 185
   Error: checkConnectivity break, net _00000_

The router itself keeps wires. On a database whose nets carry wires, its first
three iterations route only the nets that have none, and the following ones
reroute the nets at a violation. Its schedule takes up every net in an area
again at iteration 17, which no trial reached. With the extraction left out
of the routing session, and the SPEF of the routed wires written by a session
of its own, the same change routed clean in 319 s (trial 1).

A second, smaller effect moves the clock trunks. Read anew with no change at
all (trial 5), the routed slice shows 66 Metal Spacing violations in the
router's first iteration, 19 on M1 and 47 on M2. Every one involves one of the
29 clock nets that carry the tree's non-default rule ``CTS_NDR_0``, and 61 of
them lie against the VDD or VSS rails. The first three iterations leave them
alone, and the fourth reroutes those clock nets and some neighbours. With the
rule taken off the kept nets for the detailed route and put back after it,
the unchanged slice read no violation and no wire moved (trial 6), so the
same wires meet the default spacing.

Method
------

Each trial reads a copy of the routed slice of release 1.0.1 under
``build/eco_wires``, makes its change, and routes incrementally:

#. ``global_route -start_incremental`` before the change.
#. The change, either ten BUFx2 buffers upsized to BUFx4 and five nets
   buffered by hand, or the ECO stage's repair (slew, setup to 60 ps, hold to
   8 ps with the hold cells freed) on the SPEF of the routed wires.
#. ``detailed_placement`` with every unchanged cell locked.
#. ``odb::dbWire_destroy`` on each net of a new, resized or moved cell and on
   each net whose pins changed.
#. ``global_route -end_incremental``, then ``detailed_route`` with 64
   iterations at most, on 8 threads.

A trial then writes its database and DEF, and extracts its wires for timing.
``tests/eco_wires/compare_wires.py`` compares each net's wire shapes with the
DEF of the routed slice, leaving out the TAPER mark that a put-back rule adds.
``tests/eco_wires/wire_totals.py`` counts wire and patches by layer.

Run these from the repository's root with ``LEVEL=mbin_slice`` and
``SDC_FILE=constraints/mbin_slice.sdc`` in the environment, after copying
``route.odb`` of the release's slice build to ``build/eco_wires``:

::

   OPENROAD="openroad -no_init -no_splash -exit"
   TRIAL_DIR=build/eco_wires INPUT_DB=build/eco_wires/route.odb $OPENROAD -threads 1 tests/eco_wires/timing.tcl
   mv build/eco_wires/timing.spef build/eco_wires/route.spef
   TRIAL_DIR=build/eco_wires/extract INPUT_DB=build/eco_wires/route.odb $OPENROAD -threads 8 tests/eco_wires/extract_wires.tcl
   python3 tests/eco_wires/wire_totals.py build/eco_wires/extract/routed.def build/eco_wires/extract/extracted.def
   TRIAL_DIR=build/eco_wires/t7 EDIT=repair SPEF_IN=build/eco_wires/route.spef CLEAR_NDR=1 \
     $OPENROAD -threads 8 tests/eco_wires/trial.tcl
   python3 tests/eco_wires/compare_wires.py build/eco_wires/extract/routed.def build/eco_wires/t7/trial.def \
     build/eco_wires/t7/touched_nets.txt

The timing run and the extraction take about a minute each. Trial 7 takes
about six minutes, of which the detailed route is 280 s. The other trials
differ in their settings. ``EDIT=hand`` gives the hand change, and
``RESIZE_COUNT=0 BUFFER_COUNT=0`` with it gives no change. ``TIMING=0`` skips
the timing and ``END_ITER`` caps the router's iterations. Trial 2 leaves out
``SPEF_IN``, so that it extracts in the session as the ECO stage does.
Trial 8 sets ``GRT_MODE=full``, which replaces the incremental global route
with a full one after the change.

Trials
------

.. list-table:: Incremental routes of the routed slice of release 1.0.1, 8 threads
   :header-rows: 1

   * - Trial
     - Change
     - Nets touched
     - Router violations by iteration
     - Detailed route
     - Kept nets whose wires changed
     - SS setup / FF hold after
   * - 1
     - 10 resized, 5 buffered, 6 cells moved
     - 30
     - 110, 72, 67, 3, 0
     - 319 s
     - 58 of 25,986 (29 clock nets)
     - -22.2 / +3.4 ps
   * - 2
     - as trial 1, extracted in the session
     - 30
     - 853,692, then stopped
     - segmentation fault at the end of the first iteration, 153 s
     - not measured
     - not measured
   * - 3
     - ECO repair, 90 added, 177 resized, 21 moved
     - 652
     - 1,569, 147, 89, 5, 1, 1, 0
     - 419 s
     - 72 of 25,449 (29 clock nets)
     - +10.5 / +7.1 ps
   * - 4
     - none
     - 0
     - 66, 66, 66, 7, 4, 0
     - 396 s
     - 47 of 26,011 (28 clock nets)
     - not measured
   * - 5
     - none, one iteration, for the violation report
     - 0
     - 66
     - 1 iteration
     - not measured
     - not measured
   * - 6
     - none, rules off the kept nets
     - 0
     - 0
     - 140 s
     - 0 of 26,011
     - not measured
   * - 7
     - ECO repair as trial 3, rules off the kept nets
     - 652
     - 1,517, 81, 23, 1, 1, 0
     - 280 s
     - 13 of 25,449 (no clock net)
     - +10.4 / +7.1 ps
   * - 8
     - ECO repair as trial 7, full global route
     - 652
     - 1,554, 93, then stopped with DRT-1231
     - stopped in the third iteration
     - not measured
     - not measured
   * - release 1.0.1 ECO
     - the same repair, every wire taken off
     - 652
     - 9,879, 1,640, 1,104, 48, 8, 8, 0
     - 821 s
     - all
     - +35.3 / +7.3 ps

A first run of trial 1, with the buffers placed by the resizer's
``insert_buffer`` and no timing, routed clean in 351 s (173, 72, 67, 3 and 0
violations) and changed the wires of 57 kept nets.

The routed slice itself reads -22.6 ps at SS and +3.2 ps of hold at FF with
the same timing script. The repair in trials 3, 7 and 8 reached +60.0 ps and
+8.0 ps on the routed wires, as the release's ECO did. No trial showed
GRT-0703, and only trial 8 showed DRT-1231. The incremental global route took
under two seconds. It rerouted 19 nets in trial 1 and 222 of the 652 touched
nets in trials 3 and 7, and the others kept their stored guides. With the
global route made anew for every net in trial 8, the router stopped on a net
that the change had not touched, as ``signoff help closing`` describes for
ASAP7:

::

   [ERROR DRT-1231] Pin set1_rects\[476\]_reg/D does not have access point

The pin's net ``_05368_`` kept its wires, and its flop neither moved nor
changed. The notes' workaround, taking that net's wires off too and routing
again, was not tried.

In trial 7, the first iteration's violations are mostly shorts and
end-of-line keep-outs on M2 and M3:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     49      0     14      0     20      0
   EOL                  0     38      0     30      0      5      0      0      0      0
   Metal Spacing        2     55      0     51      0      5      0      0      0      0
   Recheck              0     64      0     51      0     12      0     11      0      5
   Short                0    265     13    220      3     78      0      8      3     28
   eolKeepOut           0    342      0    126      0     19      0      0      0      0

In trials 1, 3 and 4, the third iteration still showed 19 Metal Spacing
violations on M1 and 47 on M2, the 66 of the unchanged slice.

Timing
------

Trial 7 kept the wires of 25,436 of the 25,449 kept nets exactly, but the
incremental routes gave back more setup than the full reroute, 49.6 ps in
trial 7 against 24.7 ps. In trial 3, the worst eight paths all run from
``_43052_`` through the flush data fan-out tree. On each, the stage into
``wire2968`` took 93.7 ps against 69.0 ps after the full reroute, and the
other stages and the clock arrivals together differ by 0.1 ps:

::

   incremental (trial 3)
        2    6.5   26.3   93.7  757.2 v wire2968/Y (BUFx24_ASAP7_75t_SL)
                                  10.5   slack (MET)
   full reroute (release 1.0.1)
        2    6.4   22.0   69.0  729.7 v wire2968/Y (BUFx24_ASAP7_75t_SL)
                                  35.3   slack (MET)

Its input net, ``net1220``, is one of the touched nets. The repair split its
64 loads to 32. Routed beside the kept wires, it is 84.7 um long with 33.3 um
on M3, 8 VIA45 and 4 VIA56. After the full reroute it is 82.8 um with 26.7 um
on M3, 2 VIA45 and no VIA56.

Conclusion
----------

OpenROAD routes an ECO on the routed slice while keeping the wires of the
unchanged nets, with the recipe above and two conditions.

- Read the routed wires' SPEF written by another session, and run no
  extraction in the session before its detailed route. Extract after the
  database is written.
- Take the non-default rules off the kept nets for the detailed route and put
  them back after it, or the router reroutes the clock trunks.

Keep the global route incremental around the change. A global route made anew
stopped the detailed route with DRT-1231 on an untouched net.

With the recipe and both conditions, the ECO's own repair routed clean in
280 s against 821 s, and
changed the wires of 13 kept nets. Its timing came out 25 ps worse than with
the full reroute on this repair, from one rerouted fan-out net. The ECO's
60 ps margin still left +10.4 ps at SS.

Not checked
-----------

- No trial ran on the top, and no trial's database went through sign-off or a
  GDS. The put-back rule leaves the clock nets' wires marked TAPER in the DEF,
  and how sign-off reads that was not checked.
- Why the kept clock wires break their rule when read anew was not traced
  into the router, and the released slice, whose clock nets the ECO routed
  again, was not read this way.
- The top's trial is taken to share the cause, since its ECO also extracts
  in the session, but it was not run again.
- Trial 2 stopped before the router wrote its report, so its violations are
  known by count only.
- Trial 1's hand buffers left one pin over its slew limit at SS. That change
  only exercises the router.
- The repair ran without port register alignment, which added no clock buffer
  on the release's slice.
- Why ``net1220`` takes M3 and climbs to M6 in the incremental route was not
  traced, and no second round was tried.
