Top closure after c1fd432
=========================

The top of c1fd432 stayed open at sign-off on setup alone, -16.7 ps at SS on
14 endpoints (``runs/top_closure2.rst``). Its worst paths had three causes,
and the ECO that should have closed them gave back 24 ps in its reroute. This
record follows the changes made at each cause, the top built from them at
8a3b462 in the working tree, and the ECO trials on that routed top. The run
that rebuilds both levels from a clean checkout at the release commit is
recorded in ``runs/release_1_0.rst``.

Causes and fixes
----------------

Intake paths from the batch context. ``open_height_m1[4]_reg`` and its
neighbours are the intake's copies of the screen size. They also feed the
batch context in the east strip, which drew them east, so their paths to the
intake's first broadcast stage crossed back west through 250 ps of wire and
three repeaters. They are now held with the intake's registers in the west
strip (``flow/mbin_top.tcl``, 8a3b462). The batch context takes them once a
batch, over a whole cycle.

Hold repair on a shared net. The 129 ps hold cell ``hold8622`` came from the
ECO's hold repair on the routed wires, which ran with no setup margin
(``hold8622`` is absent from the top's clock tree, global route and route
databases of c1fd432). It sat where the setup-critical branch to the intake
still shared its net with a local branch that needed hold. Hold repair now
leaves 30 ps of setup on every path it delays at the top
(``hold_setup_margin``), more than the 24 ps that the ECO's reroute gave back.
The slice keeps its margin of 0.

The write data select behind ``axi_wready``. ``_48043_`` was no register of
the RTL. Yosys had merged the table beat FIFO's read pointer into the read
port of that memory, and memory mapping gave it back as an unnamed copy of
``u_axi_wr.table_read[2]`` that selected all 128 write data bits through seven
repair buffers. The top now synthesizes with ``-nordff``, so registers stay
as written, and ``u_axi_wr`` holds four copies of the read pointer, one for
each 32 bits of write data, which synthesis keeps apart (``(* keep *)`` and
the ``setattr`` step in ``flow/synth.tcl``). They are held in the write data
band. The routed top of 8a3b462 then showed the same pattern one FIFO
earlier: the staging FIFO's read pointer ``fifo_read[0]`` selected all 128
bits through seven buffers (-16.4 ps). The staging FIFO got the same four
copies at 9e527ec.

::

   Startpoint: u_axi_wr.u_data_staging.fifo_read[0]_reg
   Endpoint: axi_wdata[87]_reg
       33   31.5   95.4   47.4  713.9 v _44180_/Y (INVx4_ASAP7_75t_R)
       30   27.9   36.1   66.4  780.3 v load_slew1697/Y (BUFx16f_ASAP7_75t_R)
       ...  six more load_slew buffers of 23 to 41 loads each
                                -16.4   slack (VIOLATED)

The ECO. Two findings decided its script.

- The detailed router routes every net again in a session that reads a routed
  database. A trial on the routed top of c1fd432 that kept the wires of the
  unchanged nets (``build/explore/eco_incr``) reached 972,003 violations at the
  end of the first iteration, after 9 minutes, and was stopped. The ECO
  therefore keeps taking the wires off every signal net and routing them again
  inside the guides, as the route stage did.
- The incremental global route around the repair stopped the repair's first
  move with ``[ERROR GRT-0703] No segment was found in the routing that
  connects to the pin position`` on the routed top of 8a3b462, in its first
  round, as it had in a second round on the top of c1fd432. It starts from the
  guides saved at the global route stage. Since every signal net is routed
  again anyway, the ECO now runs no incremental global route and makes the
  global route anew after the repair and legalization (8b2d714). With that, a
  second round can run, and the top now allows two (12f8b51).

Stages
------

.. list-table:: Flow's figures at SS (hold at SS / FF where given)
   :header-rows: 1

   * - Stage
     - c1fd432
     - 8a3b462 (working tree)
   * - placement
     - -74.8 ps
     - -97.7 ps, TNS -2,998 ps
   * - clock tree, after repair
     - -9.9 ps
     - -92.1 ps, TNS -229.5 ps, hold +26.0 / +22.3 ps
   * - global route, after repair
     - -5.7 ps
     - -24.0 ps, TNS -218.1 ps, hold +26.2 / +6.7 ps
   * - routed
     - -16.7 ps
     - -16.4 ps, TNS -112.0 ps, hold +20.1 / +6.6 ps
   * - ECO, repaired on the routed wires
     - +7.3 ps
     - stopped with GRT-0703 (8a3b462's ECO script)
   * - ECO, routed again
     - -16.7 ps
     - not reached

The placed and clock-tree figures of 8a3b462 are worse than those of c1fd432.
Their worst paths run from ``batch_open_reg`` in the intake to a gate that
decodes the batch open (``_27225_``, from ``batch_open``, ``close_flag``,
``has_prim`` and ``pin_valid``) and that the placer put in the east strip
beside most of its loads, and back west to the intake's screen-size registers.
The clock tree stage's repair and the global route stage's repair bring this
down to -24.0 ps, led by the reset synchronizer's fanout into the intake.

ECO trial on the routed top of 8a3b462
---------------------------------------

The ECO script of 8b2d714 ran on a copy of the routed top of 8a3b462
(``build/explore/eco_fresh``, 6 threads, one round):

::

   report: routed SS setup WNS -16.4 ps, TNS -112.0 ps, hold WNS 20.1 ps, TNS 0.0 ps
   report: eco round 1 repaired on the routed wires SS setup WNS 16.7 ps, TNS 0.0 ps, hold WNS 35.1 ps, TNS 0.0 ps
   report: ECO round 1 changed the pins or cells of 1194 nets
   report: 0 router violations left after ECO round 1
   report: eco round 1 routed SS setup WNS 6.4 ps, TNS 0.0 ps, hold WNS 41.5 ps, TNS 0.0 ps
   report: eco round 1 routed FF setup WNS 156.1 ps, TNS 0.0 ps, hold WNS 21.1 ps, TNS 0.0 ps

.. list-table:: ECO on the top, flow's figures at SS
   :header-rows: 1

   * - Figure
     - c1fd432
     - 8a3b462, ECO of 8b2d714
   * - routed, before the ECO
     - -16.7 ps
     - -16.4 ps
   * - repaired on the routed wires
     - +7.3 ps
     - +16.7 ps
   * - routed again
     - -16.7 ps
     - +6.4 ps
   * - given back by the reroute
     - 24.0 ps
     - 10.3 ps
   * - hold at SS / FF after the ECO
     - +15.5 / +10.6 ps
     - +41.5 / +21.1 ps
   * - hold buffers inserted by the ECO
     - (hold8622 among them)
     - 1

The repair still stops short of its 40 ps margin (``RSZ-0062``), so the second
round that 12f8b51 allows is there for a reroute that gives back more than
the repair reached. The trial was not taken through the final stage or
sign-off, and the staging FIFO's copies are not in it.

The top of 8a3b462 with that ECO at sign-off
--------------------------------------------

The trial's ECO database went on through the final stage, the three timing
views and the GDS with the scripts of 8a3b462, run by hand in a worktree of
8a3b462 whose ``build/`` held the levels built there (the slice signed off at
8a3b462, the top's stages to routing). Its whole sign-off run, with the stale
``mbin_top:slack`` row taken out of that worktree's pending list and the
figures recorded (``--record``), reads:

::

   PASS  slack        42 of 42 items passed, 221 s
   PASS  ir           2 of 2 items passed, 552 s
   PASS  routing      6 of 6 items passed, 710 s
   SIGNOFF PASS mbin_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top at sign-off
   :header-rows: 1

   * - Figure
     - c1fd432
     - 8a3b462 with the ECO of 8b2d714
   * - verdict
     - OPEN, 28 checks pass
     - PASS, 29 checks pass
   * - setup at SS
     - -16.7 ps
     - +6.4 ps
   * - hold, worst corner
     - +11.8 ps
     - +21.1 ps
   * - static drop, worst rail
     - 1.65%
     - 1.65%
   * - port skew
     - 33.4 ps
     - 35.9 ps
   * - placed cells
     - 33,096
     - 33,230
   * - power
     - 171.99 mW
     - 171.93 mW

Worst setup paths of that run's final stage (flow's report at SS):

::

   u_intake.has_prim_reg  u_intake.ready_held_reg        +6.4 ps
   axi_wready (port)      write channel registers       +13.6 ps
   u_merge.order_read[0]  u_merge.data_slot[8][6]       +15.4 ps

This database is not what ``make`` gives at any commit. Its ECO ran with 6
threads where make pins 8, it lacks the staging FIFO's copies of 9e527ec, and
its final stage, views and GDS were run by hand, so the hand-off's stamp check
fails on it (``make handoff HANDOFF_SOURCE=... HANDOFF_COMMIT=8a3b462``:
``stamps: FAIL, .../mbin_top/synth.sha missing``); every view but the manifest
was written. The design is signed off only when one ``make signoff`` from a
clean checkout passes, which the run at 12f8b51 did not
(``runs/release_1_0.rst``).

Own checks on that database
---------------------------

The project's own checks ran on the same two databases (the slice signed off
at 8a3b462 and the top above), with the scripts of 12f8b51 pointed at them
(``SCAN_*_NETLIST``, ``FLAT_*``, ``IDLE_*`` overrides, outputs in
``build/own_8a3``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through the block (``make scan-shift-block``)
     - PASS, 88 of 88 chains, 20,793 of 20,793 scan flops (4,042 in each
       slice, 4,625 in the top), 238 s
   * - flat timing (``make flat-timing``)
     - PASS, 0 unconstrained endpoints in both modes; func setup +6.4 ps at
       SS, +154.1 ps at FF, hold +23.6 / +7.4 ps; shift setup +688.2 ps, hold
       +23.6 / +7.4 ps
   * - scan enable timing (``make scan-enable-timing``)
     - PASS, worst arrival 1,622.2 ps (slice), 1,994.3 ps (top), 3,131.1 ps
       (flat) against 9,000 ps
   * - idle ratio of the block (``make idle-ratio``)
     - PASS, 6.3% (2.031 of 32.265 mW); top alone 18.1%, each slice 1.0%
   * - SLVT share (``scripts/check_slvt.py``)
     - PASS, top 6.1%, slice 6.1% of logic cells
   * - utilization and outline (``scripts/check_utilization.tcl``)
     - PASS, top 15.4% at 2.00:1, slice 54.6% at 1.38:1
   * - macro set (``scripts/check_macro_set.sh``)
     - PASS, 35 macros, no ``fakeram_256x128`` in netlists, LEFs or GDS
   * - four-state reset (``make four-state``, RTL of 12f8b51)
     - PASS
   * - pin test of the hand-off abstracts
     - PASS, top in R0, MX, MY and R180 (6,324 placements), slice in R0 and
       MX (930 placements)

Not done
--------

- The gate that decodes the batch open is shared by the intake and the east
  strip. It is left to the clock tree stage's repair, which clones or buffers
  it; no placement rule holds it.
- The reset synchronizer's output register reaches every control register
  through a chain of repeaters and leads the global route stage's paths
  (-24.0 ps); it is not held anywhere.
- Each ECO round now runs a whole global route in place of the incremental
  one; its run time was not measured apart from the stage.
