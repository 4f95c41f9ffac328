Top clock trunk
===============

The top's clock now runs on a trunk of its own. Five ``BUFx12`` buffers carry
``core_clk`` from its pin on the west edge east along the centre channel to the
east strip's west edge (x = 305.1 um). The four slice gates hang on the trunk
nets beside them. At the east end the trunk splits three ways: a tap for the
east strip's free registers, a tap for the flush gate, and a return of three
``BUFx12`` buffers back along the channel to the west strip. The tree builder
builds only the local trees below the taps and the flush gate, and the tree of
``reg_clk``. ``flow/clock_trunk.tcl`` finds the channel, the strips and the
gates from the slices' outlines and the cells' places, not from instance names.

The return gives the intake the same path from the pin as the east strip up to
the split, which is where the trunk's common part ends. The east strip's
gated tree (an ``ICGx1`` above five levels and 3,800 registers) and the return
are about equally long, so the two large branches need little delay to match.
Delay buffers then balance what is left, in rounds, on placement wires at SS.
A branch or slice gate that is early gets a ``BUFx4`` ahead of its tap while one
more stage keeps it within 10 ps of the latest branch. If a slice pin arrives
later than 240 ps before the top's registers, the trunk gets a buffer at the
split instead, where every top register sees it. The slices' own trees add
189 to 255 ps at SS (the routed slice's Liberty view).

Why the tree was changed
------------------------

With the builder's defaults, the routed top of release 1.0.1 clocked the
intake 15.7 ps after the east strip on average, and the east strip's registers
spread over 51 ps (Setup margin at the top, section "Clock spread at SS"). The
specification of the release asks for a designed tree, with the intake and
the east strip matched and as much of the path from the pin shared as the
floorplan allows.

How it was run
--------------

You rerun both trees with ``tests/clock_trunk/run.sh`` from the project's
root, with ``RELEASE_BUILD`` set to the release run's build folder. It copies
that run's placed top (``mbin_top/place.odb``), its SRAM views and the routed
slice's views into ``build/clock_trunk``, takes the constraints of 56b9fb9,
and runs ``tests/clock_trunk/trial.tcl`` once with ``TRIAL_TREE=stock`` (the
builder's call of ``flow/cts.tcl``) and once with ``TRIAL_TREE=trunk``
(``flow/clock_trunk.tcl``). The driver does what the clock tree stage does up
to the repair, then legalizes and writes ``paths_*.rpt`` and ``hold_*.rpt``
into ``build/clock_trunk/stock`` or ``build/clock_trunk/trunk``. Every figure
below is from that run on two threads, with placement parasitics.

The balancing rounds of the trunk read as follows (branch means at SS, before
the SRAMs and port registers are hung on the tree):

.. code-block:: text

   report: trunk of 5 buffers, split at x 305.1 um
   report: return of 3 buffers to x 13.2 um
   report: balance round 1, east 442.3, gate_0 506.9, west 539.9, slice pins 234.7 136.8 234.8 136.9 ps, stage 25.0 ps
   report: balance round 7, east 539.2, gate_0 528.0, west 533.5, slice pins 285.5 292.0 285.1 292.6 ps, stage 25.6 ps
   report: 21 delay buffers balance the tree

Clock spread at SS
------------------

Late rising arrival of ``core_clk`` after repair, grouped as in the routed
top's spread report:

.. list-table:: ``core_clk`` arrival at SS in ps, placed top of release 1.0.1
   :header-rows: 1

   * - Sinks
     - Count
     - Builder, earliest
     - Builder, mean
     - Builder, latest
     - Trunk, earliest
     - Trunk, mean
     - Trunk, latest
   * - west strip
     - 300
     - 458.0
     - 487.7
     - 505.3
     - 531.2
     - 533.5
     - 536.2
   * - of them, the intake
     - 253
     - 458.0
     - 488.1
     - 505.3
     - 531.3
     - 533.6
     - 536.2
   * - east strip
     - 4,217
     - 465.3
     - 487.1
     - 520.9
     - 521.9
     - 530.2
     - 562.4
   * - SRAM clock pins
     - 3
     - 494.3
     - 499.4
     - 503.5
     - 541.0
     - 542.6
     - 545.1
   * - slice clock pins
     - 4
     - 226.2
     - 238.5
     - 250.7
     - 285.1
     - 288.8
     - 292.6

The intake's range falls from 47 ps to 5 ps, and its mean lies 3.4 ps after
the east strip's. The east strip's latest registers include the ones behind
``axi_wready``, which the stage clocks up to 40 ps after the mean on purpose.
Both trees read almost the same means on placement wires, so the 15.7 ps of
the routed release is not seen here. The trunk adds about 45 ps of insertion
delay. The worst clock pin slew at SS falls from 50.6 to 36.9 ps.

Slack and hold repair
---------------------

.. list-table:: Slack in ps, builder's tree against the trunk
   :header-rows: 1

   * - Step
     - Tree
     - SS setup WNS / TNS
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS / TNS
   * - after the tree
     - builder
     - -161.9 / -16,441
     - -26.4
     - +124.5
     - -37.5 / -3,129
   * - after the tree
     - trunk
     - -176.3 / -18,108
     - -44.0
     - +121.9
     - -40.4 / -2,933
   * - after repair
     - builder
     - -90.6 / -211.4
     - +26.1
     - +143.7
     - +22.3 / 0
   * - after repair
     - trunk
     - -65.2 / -122.7
     - +27.6
     - +142.5
     - +19.0 / 0
   * - legalized
     - builder
     - -92.1 / -228.7
     - +26.0
     - +143.4
     - +22.3 / 0
   * - legalized
     - trunk
     - -66.9 / -138.8
     - +27.8
     - +142.3
     - +19.0 / 0

Hold repair left 4,601 hold cells with the builder's tree and 4,608 with the
trunk (counted in the database; the repair's own line, RSZ-0032, reports 13
and 10). FF hold ends 2.7 ps short of the 25 ps hold margin with the
builder's tree and 6.0 ps short with the trunk (RSZ-0064).

The worst path after repair is the same on both trees,
``u_intake.has_prim_reg`` to ``u_intake.ready_held_reg``, a path within the
intake that runs through the east strip's logic. Its clock costs 10.5 ps on the
trunk (launch 534.1, capture 473.5 with 50.1 of pessimism removed) against
34.2 ps on the builder's tree (505.3, 433.3 and 37.8).

.. list-table:: Worst setup slack at SS between the strips' registers, in ps
   :header-rows: 1

   * - Paths
     - Builder, after the tree
     - Trunk, after the tree
     - Builder, after repair
     - Trunk, after repair
   * - west to east
     - -81.8
     - -66.0
     - +12.7
     - -0.9
   * - east to west
     - -88.5
     - -109.9
     - +0.1
     - -0.3
   * - west to west
     - -141.7
     - -108.6
     - -92.1
     - -66.9

The tree step took 8 s with the builder and 46 s with the trunk and its
seven balancing rounds. A whole trial took 566 s and 495 s.

Open points
-----------

The east strip's paths into the intake lose 21 ps at the tree. Their worst
starts at the screen-size copies (``open_width_m1``, ``open_height_m1``) in the
east strip. The trunk's common part ends at the split, 245.0 ps late and
217.5 ps early, so 27.5 ps of pessimism is removed. The builder's tree shares
its root and four delay buffers up to 268.1 ps and removes 29.5 ps. After the
split each side of the trunk still carries 290 to 300 ps of its own, the
return on the west and four delay buffers before the east strip's free tap.
That is more than the builder's branches, and it is the next thing to
shorten.

The flush gate's enable is the worst endpoint after the tree (-176.3 ps,
against -161.9 with the builder), because the gate still sits five levels
above its registers. Repair closes it on both trees.

The trunk was then built into the flow (f4cd0ab), by ``flow/mbin_top.tcl``
in place of the builder's whole tree, with placement parasitics estimated
again before each later ``insert_buffer`` of the stage (EST-0104). The
routed tops of release 1.1 that use it are in ``runs/top_margin.rst``,
Release 1.1 runs. Routed, the trunk's top read the west strip 25.5 ps after
the east strip at SS, against 8 ps on placement wires at the tree stage, and
its sign-off failed on one clock pin: 93.4 ps of slew at TT at the enable
register of slice 3's gate, which the placer had put 120 um east of its gate
and the east strip's local tree reached from a high branch. b034979 holds
each enable register beside its gate and hangs it on the trunk stop there.
The top of c36add8 built with that (run F) was not signed off.
