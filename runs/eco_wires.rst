Keeping the wires of unchanged nets in the ECO
==============================================

The ECO stage repairs timing on the routed database, legalizes only the new
and resized cells, and then takes the wires off every signal net and routes
them all again. That reroute gave back 24.7 ps of the slice's repair in
release 1.0.1 and rules out a metal-only ECO. Two earlier trials that kept the
wires of the unchanged nets were stopped with 300,690 violations on the slice
and 972,003 on the top ("Slice closure at global route and in the ECO",
Runs; "Top closure after c1fd432", Causes and fixes). This record traces that
failure on copies of the routed slice of release 1.0.1 (56b9fb9), measures
an incremental route that works, traces why that route gave back more setup
than the full reroute, and tries the ECO script that keeps the wires,
``flow/eco_keep.tcl``, on a copy of the routed top. The ECO stage still runs
``flow/eco.tcl``.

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
the full reroute on this repair, from two rerouted fan-out nets. The ECO's
60 ps margin still left +10.4 ps at SS.

Cause of the larger giveback
----------------------------

The giveback comes from two touched fan-out nets whose new routes put a
critical load at the end of a resistive branch. It is not a general
lengthening of the touched nets. Read with their own SPEF in a separate
session, the same repair gives the worst setup paths below on trial 7 and on
the release's slice ECO. Eight of the nine worst endpoints of trial 7 run
through ``net1220``, and the release's worst path runs through it too.

.. list-table:: Worst setup paths at SS, trial 7 against the release's slice ECO, from ``tests/eco_wires/endpoint_slack.tcl``
   :header-rows: 1

   * - Endpoint
     - Touched net on the path
     - Release (ps)
     - Trial 7 (ps)
   * - ``flush_data[41]_reg/D``
     - ``net1220``
     - 35.3
     - 10.4
   * - ``flush_data[34]_reg/D``
     - ``net1220``
     - 40.8
     - 14.9
   * - ``flush_data[47]_reg/D``
     - ``net1220``
     - 55.8
     - 23.5
   * - ``column[30]_reg/D``
     - ``net2948``
     - 64.3
     - 33.9

The load that matters on each net sees about twice the wire delay and half
again the slew:

.. list-table:: Stage into the critical load, from the SPEF by ``tests/eco_wires/spef_net.py`` and the timing report
   :header-rows: 1

   * - Net, load
     - Release
     - Trial 7
   * - ``net1220`` (32 loads), ``wire2968/A``
     - 1,439 ohm, Elmore 9.0 ps, 26.9 ps wire delay, 87.0 ps slew
     - 2,241 ohm, Elmore 15.4 ps, 44.0 ps wire delay, 135.4 ps slew
   * - ``net2948`` (73 loads), ``clone3194/A``
     - 1,893 ohm, Elmore 4.1 ps, 27.8 ps wire delay, 114.1 ps slew
     - 1,964 ohm, Elmore 7.5 ps, 59.2 ps wire delay, 186.0 ps slew

Both nets are about as long as after the full reroute (84.7 against 82.8 um,
114.3 against 115.7 um), but their trunks climb a layer or two above their
guides. ``net1220`` leaves M4 four times for M5 and twice for M6, where its
guides stop at M4, and ``net2948`` takes 24.3 um of M4 where its guides stop
at M3. Each jog adds vias and short resistive segments ahead of a load at the
far end of the tree. The kept wires that the jogs pass were not identified.

Over all 652 touched nets, the incremental route is no worse. Their summed
worst Elmore delay is 488.1 ps against 528.9 ps, 11 nets are more than 1 ps
slower and 19 more than 1 ps faster, the wire totals 7,514 um against
7,522 um, and 255 nets against 256 of the 645 with guides use a layer above
their top guide. On the
264 of the 300 worst endpoints that do not pass ``net1220``, the median
change in slack is 0.0 ps.

These were ruled out:

- Stale guides. The incremental global route gave ``net1220`` new guides for
  its 33 pins, on M1 to M4. The detailed router left them to reach M5 and M6.
- The put-back rule. Neither net carries one, and the 29 clock nets keep their
  wires exactly.
- The timing read. The SPEF that trial 7 wrote, read in a separate session,
  gives the same +10.4 ps.

The detailed router does not see timing, so which load ends up behind the
detours is chance. The full reroute had the same freedom and happened to route
these two nets well. No router setting fixes that. What the keep-wires route
does change is the cost of a second round. Each round routes only the nets that
its repair changes, so a later round repairs the giveback on the new wires and
leaves the rest of the route alone, where a full reroute moves every net
again. On the top, the ECO allows two rounds.

The ECO script that keeps the wires
-----------------------------------

``flow/eco_keep.tcl`` reads the same ``route.odb``, runs the same port
register alignment and repairs, scores each round the same way, rejects a
round with electrical violations, and writes ``eco.odb``, ``eco_before.spef``
and ``eco_after.spef`` as ``flow/eco.tcl`` does. To use it, run it in place of
``flow/eco.tcl`` in the ECO stage's rule. It differs in these ways:

- Each extraction and each round runs in a session of its own, started from
  the same script. No session both extracts and routes, and each round's
  incremental global route starts from the guides of the database written
  before it. The driving session copies each step's report lines into its log.
- Each round starts ``global_route -start_incremental`` before the repair,
  takes the wires off the changed nets only, and routes them with
  ``-end_incremental`` and ``detailed_route``, the non-default rules lifted
  off the kept nets.
- A setup repair that stops with GRT-0703 runs again without buffer removal.
- The detailed route takes the wires off a kept net whose pin has no access
  point (DRT-1231) and runs again, three times at most.
- A round stops with an error when a signal net of two or more pins is left
  without a wire.

The comment in ``flow/eco.tcl`` that blames the router for the 300,690
violations of the earlier trial is wrong. The router routes only the nets that
carry no wire, and then those at a violation. The earlier trial extracted in
the session before it routed, and that extraction had rewritten every kept
wire and dropped the router's patches, so every kept net read as broken.

Three things turned up while the script was made.

#. Started before the repair, the incremental global route stopped the
   top's first setup move, a buffer removal, with
   ``[ERROR GRT-0703] No segment was found in the routing that connects to the
   pin position``, as it merged the two nets' routes. The slice's repair
   removes no buffer this way and did not stop.
#. Started after the repair, the incremental global route does not reroute a
   net when a pin is only disconnected and connected again, since its pins do
   not change. On the slice, the 90 new nets got no guides and no wires, the
   router still reported 0 violations, and extraction read each of them as
   its pin capacitance. The round read +14.4 ps at SS and -7.1 ps of hold at
   FF, into ``u_bin_input.in_word[21]_reg`` through ``wire3177``, whose
   output net read 0.6 fF against 13.2 fF when routed. The check on unwired
   nets was added after this. It counts 90 nets on that database and none on
   the routed slice or top of release 1.0.1.
#. With one pin taken off each changed net before the incremental global
   route started, so that every changed net was rerouted, the slice's
   detailed route stopped in its third iteration with DRT-1231 on
   ``set1_rects\[476\]_reg/D``, as trial 8 had. The top then stopped the same
   way with the global route started before the repair (next section).

On the slice, the script in its first form reproduced trial 7 exactly: the
same 652 changed nets, 1,517, 81, 23, 1, 1 and 0 violations, 441 s of
detailed route on 4 threads, +10.4 ps at SS and +7.1 ps of hold at FF. The
final form was not run on the slice.

The top of release 1.0.1
------------------------

``flow/eco_keep.tcl`` ran on a copy of the routed top of release 1.0.1 with
the release's platform and slice views, 4 threads, and the flow and
constraints of 274249f. It routed the change beside the kept wires but did not
route clean. It stopped once with DRT-1231 in the third iteration, on
``u_axi_wr.u_data_staging.fifo_entry\[2\]\[0\]_reg/SE`` of the kept net
``net2851``, took that net's wires off and routed again. The second detailed
route then held at 202 violations from its fourth iteration to its 64th. Of
these, 179 lie between x = 300 and 350 um, at the staging macros, and 137 are
on M2:

::

   violation type: Lef58EolKeepOut     93
   violation type: Short               44
   violation type: Metal Spacing       20
   violation type: Lef58SpacingEndOfLine 17
   violation type: Lef58CutSpacingTable  16
   violation type: Recheck             12

The repair's first setup move, a buffer removal, stopped with GRT-0703 as
described above, and the repair ran again without buffer removal.

.. list-table:: ECO on the routed top of release 1.0.1
   :header-rows: 1

   * - Step
     - Full reroute (release, ``flow/eco.tcl``, 8 threads)
     - Kept wires (``flow/eco_keep.tcl``, 4 threads)
   * - Routed, SS setup
     - -21.1 ps
     - -21.1 ps
   * - Setup repair
     - 76 buffers added, 3 removed, 338 resized
     - 14 buffers added, none removed, 120 resized
   * - Repaired on the routed wires, SS setup / SS hold / FF hold
     - +20.5 / +37.2 / +22.4 ps
     - +27.8 / +35.3 / +22.4 ps
   * - Nets changed / wires taken off
     - 1,194 / 33,748
     - 1,144 / 959
   * - Router violations by iteration
     - 9,179, 1,105, 735, 16, 4, 4, 0
     - 5,347, 228, then DRT-1231; again 5,579, 430, 332, 202, and 202 to the end
   * - Detailed route
     - 1,010 s
     - 2,068 s in two attempts
   * - Whole stage, peak memory
     - 1,292 s, 19.3 GB
     - 2,323 s, 18.5 GB
   * - Kept nets whose wires changed
     - all
     - 102 of 32,792 (2 clock nets, ``net2851``)
   * - Routed again, SS setup / SS hold / FF hold
     - +0.5 / +39.2 / +20.4 ps
     - +18.1 / +39.7 / +21.0 ps
   * - Electrical violations after
     - 0
     - 0

The kept-wire route gave back 9.7 ps of its repair, against 20.0 ps for the
full reroute, and ended 17.6 ps better at SS. That figure is of no use until
the route is clean, since a database with 202 router violations fails sign-off.
The ECO stage keeps ``flow/eco.tcl``.

The figures come from the logs under ``build/eco_keep/run/build/top``. To
run it again, set ``RELEASE`` to the build folder of release 1.0.1 and work on
copies under ``build/eco_keep``:

::

   mkdir -p build/eco_keep/run/build/top
   git archive HEAD flow constraints | tar -x -C build/eco_keep/run
   cp $RELEASE/mbin_top/route.odb build/eco_keep/run/build/top/
   ln -s $RELEASE/platform build/eco_keep/run/build/platform
   cd build/eco_keep/run
   env LEVEL=mbin_top SDC_FILE=constraints/mbin_top.sdc SIGNOFF_MODE=func \
     SLICE_VIEWS=$RELEASE/mbin_slice/views BUILD_DIR=build/top \
     openroad -no_init -no_splash -threads 4 -exit flow/eco_keep.tcl

The run takes about 39 minutes. The kept nets were compared with
``tests/eco_wires/write_def.tcl`` and ``tests/eco_wires/compare_wires.py`` on
the DEF of ``route.odb`` and of ``eco.odb``. The giveback tables come from
``tests/eco_wires/endpoint_slack.tcl``, ``tests/eco_wires/net_report.tcl``,
``tests/eco_wires/spef_net.py`` and ``tests/eco_wires/spef_compare.py`` on
trial 7 and on the release's slice ECO, each read with its own SPEF.

Next steps, in order: trace the 202 violations at the staging macros (kept
wires that the router will not take up, or the put-back rule), and decide
whether a round with router violations left should be rejected as one with
electrical violations is.

Not checked
-----------

- No trial's database went through sign-off or a GDS, and the figures above
  are the flow's own timing on extracted wires. The put-back rule leaves the
  clock nets' wires marked TAPER in the DEF, and how sign-off reads that was
  not checked.
- Why the kept clock wires break their rule when read anew, and why the
  router finds no access point on a kept net's pin (DRT-1231), were not traced
  into the router.
- Trial 2 stopped before the router wrote its report, so its violations are
  known by count only.
- Trial 1's hand buffers left one pin over its slew limit at SS. That change
  only exercises the router.
- No second round with kept wires was run to the end. The check on unwired
  nets, the retry after DRT-1231 and the fallback after GRT-0703 were seen on
  the runs named above only, and no test case in the repository makes them
  fail.
- ``flow/eco_keep.tcl`` in its final form ran on the top only. Whether the
  slice's incremental global route, started before the repair, reproduces
  trial 7 with the driving session was not rerun.
