Release 1.0.1
=============

Release 1.0.1 of Mataro-BIN is commit 56b9fb9. It changes the views that
the block is handed off with and the flow's guards after routing, and leaves
the RTL, the flow through routing and the constraints that the flow and
sign-off read as at 1.0:

- The views stage writes one abstract per level, with the top's M8 and M9
  straps as its supply pins. Sign-off, the LEF check, the pin tests and the
  hand-off read that file, and ``scripts/handoff_lef.tcl`` is gone.
- ``make handoff`` copies both layouts unchanged, and its manifest sets
  each layout's checksum beside the file that sign-off read.
  ``scripts/handoff_gds.py`` only checks.
- The views stage corrects three faults of OpenSTA's ``write_timing_model``
  (``runs/models.rst``). It takes each clock's insertion from its sinks, a
  slice's own tree included. It puts the derates into the setup and hold
  values. It writes the routed views with the inputs undriven at a 35 ps
  transition. The last change is in the constraints' view branch, which
  only the views stage reads.
- ``make handoff`` compares each level's models with its routed timing at
  SS, TT and FF, at two input slews and two loads.
- The ECO rejects a round that leaves a pin over its slew, capacitance or
  fanout limit at SS or FF, and the final stage stops on such a pin.
- ``make scan-shift-mbin_slice`` shifts the placed slice, and the hand-off
  SDC check reports its unconstrained endpoints in each mode.

The release run rebuilt both levels from a fresh clone of 56b9fb9 with an
empty ``build/`` folder and signed them off with one command:

::

   make -j2 signoff THREADS=8

It passed after 8,094 s (2 h 15 min; 1.0: 8,563 s). Both sign-off runs read
``SIGNOFF PASS``, and every own check that ``make signoff`` runs after them
passed:

::

   SIGNOFF PASS mbin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mbin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS
   FOUR STATE PASS
   flat_timing: PASS
   check_utilization: PASS
   idle_ratio: PASS, block idle power 6.3% of full load, at most 15%
   PIN TEST PASS: 6324 pin placements on track
   lef check: PASS, mbin_top on the grid, obstructions on M1, M2, M3, M4, M5, M6, M7, supplies on M9,M8
   check_slvt: PASS, SLVT share 6.2% within 32%
   check_macro_set: PASS
   signoff: both levels and every own check pass

On that build each level's release run read:

::

   signoff run signoff/mbin_slice.toml --release -j 4 --out build/signoff_release/mbin_slice
   SIGNOFF PASS mbin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (748 s)
   signoff run signoff/mbin_top.toml --release -j 6 --out build/signoff_release/mbin_top
   SIGNOFF PASS mbin_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults              (1,200 s)

Each compared its figures with the committed ``runs/signoff.csv``
(``record``, 22 of 22 and 24 of 24). The slice's ran once its sign-off run
had passed, the top's once its own had.

Figures
-------

The slice came out as at 1.0: its routed database and ``final.def`` are
byte for byte those of the 1.0 release build. The top's clock tree stage read
the slice's new Liberty views and placed two cells more than at 1.0, and from
there the top took another course. Its ECO closed in one round.

.. list-table:: Sign-off figures of the release run, 1.0 in brackets where they differ
   :header-rows: 1

   * - Figure
     - ``mbin_slice``
     - ``mbin_top``
   * - setup slack at SS
     - +35.3 ps
     - +0.5 ps (+3.8 ps)
   * - hold slack, worst corner
     - +7.3 ps (FF)
     - +20.4 ps (FF) (+21.5 ps)
   * - port skew
     - 21.7 ps
     - 36.1 ps of 50 ps (32.9 ps)
   * - ``core_clk`` mean arrival at the port registers, SS / TT / FF
     - 242.6 / 177.0 / 140.2 ps
     - 436.5 / 329.9 / 270.8 ps (442.4 / 335.2 / 275.6 ps)
   * - static IR drop
     - 0.48%
     - 1.65%
   * - cells, synthesized
     - 24,079
     - 26,594
   * - cells, placed and routed
     - 25,654
     - 33,213 (33,282)
   * - utilization
     - 54.6%
     - 15.4%
   * - SLVT share of logic cells
     - 6.1%
     - 6.2% (6.1%)
   * - DRC, LVS, routing
     - clean
     - clean, with the slices' GDS merged

.. list-table:: The top's setup slack at SS through the stages
   :header-rows: 1

   * - Stage
     - 1.0 (9af8dfa)
     - 1.0.1 (56b9fb9)
   * - placement
     - -97.7 ps
     - -97.7 ps
   * - clock tree
     - -92.1 ps
     - -92.1 ps
   * - global route, after repair
     - -36.8 ps
     - -56.9 ps
   * - routed
     - -30.7 ps
     - -21.1 ps
   * - ECO round 1, repaired / after its reroute
     - +29.0 / -19.6 ps
     - +20.5 / +0.5 ps, kept
   * - ECO round 2, repaired / after its reroute
     - +24.2 / +3.8 ps, kept
     - not run

The global route's worst path is the synchronized core reset into
``u_intake.enable_copy_reg``, one of the crossings that release 1.1 is to
remove. The top closes by half a picosecond, and only the ECO's reroute
decides that, so this margin is the same open item as at 1.0.

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make scan-shift-block``)
     - 88 of 88 chains, 20,793 of 20,793 scan flops
   * - four-state reset (``make four-state``)
     - pass
   * - flat timing (``make flat-timing``), setup / hold
     - func SS +0.5 / +24.2 ps, func FF +159.0 / +7.3 ps, shift SS
       +737.9 / +24.2 ps, shift FF +827.5 / +7.3 ps, 0 unconstrained
       endpoints in each (1.0: func SS +3.8, func FF +164.3, shift SS +696.7,
       shift FF +796.0)
   * - scan enable against a 9,000 ps budget (``make scan-enable-timing``)
     - slice 1,652.8 ps, top 2,069.6 ps, flat 3,239.7 ps (1.0: top 2,016.0,
       flat 3,195.6)
   * - utilization (``scripts/check_utilization.tcl``)
     - slice 54.6% at 1.38:1, top 15.4% at 2.00:1
   * - idle ratio (``make idle-ratio``)
     - block 6.3% (2.030 of 32.269 mW; 1.0: 2.034 of 32.283); top 18.1%
       (18.2%), each slice 1.0%
   * - SLVT share (``scripts/check_slvt.py``)
     - 6.2% of the top's logic cells, 6.1% of the slice's
   * - macro set (``scripts/check_macro_set.sh``)
     - 35 macros as planned, ``fakeram_256x128`` absent
   * - pin tests of the abstracts
     - slice in R0 and MX, 930 placements; top in R0, MX, MY and R180, 6,324
       placements
   * - LEF check of the abstracts (``make check-lef``)
     - slice: supplies on M6, 18 shapes each; top: supplies on M8 and M9, 85
       shapes for VDD and 87 for VSS

Electrical guard
----------------

Each level's ECO counted the pins over a limit after its reroute, and the
final stage counted them again:

::

   report: eco round 1 routed SS electrical violations, slew 0, capacitance 0, fanout 0
   report: eco round 1 routed FF electrical violations, slew 0, capacitance 0, fanout 0
   report: eco round 1 scores 0.5 ps (setup 0.5 ps, hold 20.4 ps), 0 electrical violations
   report: no electrical violation at any corner

``make check-faults-electrical`` then ran the final stage on a copy of the
routed slice with ``tests/cases/electrical_tight_slew.sdc``, which sets a
slew limit of 150 ps, and the stage stopped:

::

   report: final SS electrical violations, slew 4967, capacitance 0, fanout 0
   report: final FF electrical violations, slew 1908, capacitance 0, fanout 0
   FLOW-ERROR: 6875 electrical violations on the final database
   check-faults-electrical: the final stage stopped on the tightened slew limit

The database of 113dfe3, whose top ended its ECO with one pin over the slow
corner's slew limit, no longer exists, so the stop was shown on the
tightened limit only. The ECO's rejection of a round was not seen on a bad
input: no round of either level left a pin over its limit.

Hand-off
--------

``make -j3 handoff THREADS=4`` ran in the same clone after the release runs,
in 115 s. It wrote the 18 views and the manifest, then ran the model
comparison, which failed, so the target exits 2:

::

   lef check: PASS, mbin_slice on the grid, obstructions on M1, M2, M3, M4, M5, M6, supplies on M6
   lef check: PASS, mbin_top on the grid, obstructions on M1, M2, M3, M4, M5, M6, M7, supplies on M9,M8
   gds check: PASS, mbin_top holds 4 copies of the layout in build/mbin_slice/final.gds
   sdc check: PASS mbin_top shift, 6923 endpoints unconstrained with the kit's Liberty as installed
   sdc check: PASS mbin_top shift, 0 endpoints unconstrained with the ICG test-mode condition dropped
   manifest: build/handoff/MANIFEST, 18 views from build at 56b9fb9
   models: FAIL, 30 misses

Each layout in the hand-off is the file that sign-off read:

::

   file             sha256                                                            sign-off's file     sha256
   mbin_top.gds     beba463e339553cfeef6daa4ed0224f9b0ce2c5078d40c27a45fbf42248d4ce5  mbin_top/final.gds  beba463e...4ce5
   mbin_slice.gds   afab24dac5a1ca2673ae9c731df411827a142be202509ad695dfb00253da7e71  mbin_slice/final.gds afab24da...7e71

The streaming stage has written each cell that both levels use once since
8a3b462: on the 1.0 build, the hand-off's former rewrite of the top's layout
dropped the second copy of 0 cells. The hand-off had nothing left to fix, and
now copies the file.

The unconstrained endpoints of the hand-off SDCs in plain OpenSTA are 0 in
functional mode at both levels, 6,923 (top) and 5,240 (slice) in shift mode
with the kit's Liberty as installed, and 0 with the ICG test-mode condition
dropped.

Timing models
-------------

The comparison of the release's models with the routed levels failed 30 of
its 150 figures. Every setup and hold value of the slice and of the top lies
within 10 ps of the routed level, but for the top's ``core_rst_n``, and the
insertion delays agree within 0.1 ps:

.. list-table:: Largest difference over SS, TT and FF (tolerance)
   :header-rows: 1

   * - Figure
     - ``mbin_slice``
     - ``mbin_top``
   * - setup (20 ps)
     - 10.0 ps, ``cfg_slice[0]``, pass
     - 38.1 ps, ``core_rst_n`` at a 60 ps slew, fail; the rest 10.0 ps
   * - hold (20 ps)
     - 9.1 ps, pass
     - 9.1 ps, pass
   * - clock to output max (10 ps)
     - 1.9 ps, pass
     - 26.7 ps, ``scan_out[42]`` at 20 fF, fail
   * - clock to output min (8 ps)
     - 22.8 ps, ``flush_valid``, fail
     - 119.9 ps, ``axi_awvalid``, fail
   * - insertion, max and min (10 ps)
     - 0.0 ps, pass
     - 0.0 ps, pass

24 of the 30 misses are the minimum clock-to-output: each output has one
table, from its latest path. The causes of the other six are in
``runs/models.rst``, and the whole table of this run is there too.
``make check-faults-models`` failed the check on a setup arc moved 50 ps
(55.6 ps at ``bin_valid``), on a clock-to-output table moved 50 ps (52.4 ps
at ``len_valid``) and on a build without a routed slice.

CI
--

``.ci/run`` passed at 56b9fb9 in a clean clone with an empty ``HOME`` in
971 s, beside the release run.

Not run
-------

- A second clean build of 56b9fb9. The router at 8 threads does not repeat
  exactly, so the top's figures above are this run's alone.
- The ECO's rejection of a round on a database that breaks a limit.
- ``signoff run --release`` on the hand-off copies, which are the files
  that sign-off read, checksum for checksum.
