Mataro-BIN integration notes
============================

``mbin_top`` is a hard block of 417.096 x 208.44 um on ASAP7. It holds four
hardened slices and 35 SRAM macros, routes its signals on M1 to M7, and
carries its power grid up to M9. Its supply pins are its M8 and M9 straps. The primitive
port, ``core_clk`` and ``core_rst_n`` are on the west edge, the AXI4 write
master on the east edge, and the register port, ``reg_clk``, ``reg_rst_n`` and
the scan ports on the south edge. ``make handoff`` writes its GDS, LEF,
late and early Liberty (SS, TT, FF), netlist, SPEF and SDC to ``build/handoff``.

This page describes release 1.2.1 as laid out in its release build: the
slice from 4fc2d39 and the top from f56c187 (``runs/release_1_2_1.rst``).
In that build the slice signs off with +19.7 ps of setup and +6.6 ps of hold,
and the top's sign-off reads +16.3 ps and +16.1 ps. The sections Power,
Clocks, Timing models and Scan give that build's figures where a row or
paragraph says so; elsewhere a figure comes from release 1.1.1's build 4 or
from build 1 of release 1.1 as its table or row names. Every slack on this
page rests on the typical-only SRAM timing views and is an estimate.

Placement
---------

The GPU places two copies, one in each geometry pipe. The first copy is placed
R0 and the second MY, so that both AXI4 edges face L2 between them and each
primitive port faces its own pipe's geometry setup. Both register ports stay
on the south edge. You place each copy with its lower-left corner at x a
multiple of 0.432 um and y a multiple of 2.16 um, as the floorplan script
sizes the outline for:

=====================  =============================  ===========================
Item                   Rule                           Value                  
=====================  =============================  ===========================
x step                 8 sites of 0.054 um, 9 M5      0.432 um
                       pitches of 0.048 um
y step                 8 rows of 0.27 um, 45 M4       2.16 um
                       pitches of 0.048 um
width                  odd multiple of 0.216 um       417.096 um (1,931 x 0.216)
height                 rows = 4 modulo 8              208.44 um (772 rows)
=====================  =============================  ===========================

Signal pins sit on the kit's tracks (M4 at y = 0.012 + 0.048 n, M5 at x =
0.012 + 0.048 n). Both outline sizes are 0.024 um over a multiple of
0.048 um, so a mirrored copy keeps every pin on track. The pin test
(``scripts/check_abstract_pins.py``) passes for all 527 signal pins in R0,
MX, MY and R180.

Use the abstract that ``make handoff`` writes. It is the flow's own abstract
of the routed top (``build/mbin_top/views/mbin_top.lef``), the file that the
LEF check and the pin tests read as well. It obstructs M1 to M7 outside the
pins and carries the block's M8 and M9 straps as its supply pins, so that a
chip router sees the whole grid. The pin test passes on it in release 1.2.1's
release build, 6,324 pin placements in the four orientations.

Power
-----

The supply pins are the block's vertical M9 straps, 2.0 um wide and 7.2 um
apart for each rail, from y = 2.151 to 206.289 um, and its horizontal M8
straps of the same size (28 for VDD and 29 for VSS). They and M7 straps every
2.7 um join the bumps to the slices' M6 pins and the top's rows
(``flow/mbin_top_pdn.tcl``). Sign-off feeds each rail at 40 sites on these
straps, ten columns 43.2 um apart by four rows 50.4 um apart. In a MY copy a
strap or site at x moves to 417.096 - x.

====  ===================  ===================  =====================
Rail  M9 centres, R0       M9 centres, MY       Sites (x, y), R0
====  ===================  ===================  =====================
VDD   7.16 + 7.2 n (57)    409.936 - 7.2 n      7.16 + 43.2 i,
                                                14.751 + 50.4 j
VSS   4.16 + 7.2 n (58)    412.936 - 7.2 n      4.16 + 43.2 i,
                                                39.951 + 50.4 j
====  ===================  ===================  =====================

The drop is measured with ideal supplies at those sites, so your bumps or grid
must reach every site. The specification's 3% per rail is shared between the
levels, since their drops add. The drops rest on the specification's power
counts of 2.0 mW for each 256x64 and 0.6 mW for the 64x28.

=========  =======  ================================  ================================
Level      Share    VDD                               VSS
=========  =======  ================================  ================================
slice      1.0%     0.46% (3.2 mV)                    0.48% (3.4 mV)
top        2.0%     1.65% (11.5 mV at ``u_slice3``)   1.59% (11.1 mV at ``u_slice1``)
sum        3.0%     2.11%                             2.07%
=========  =======  ================================  ================================

The table's figures come from release 1.2.1's release build: the top's
sign-off on the layout of f56c187 and the slice's release sign-off on
fc3b7a5. Sign-off's power check reads 172.97 mW for one copy over the
workload window at TT, 37.2 mW of it in each slice, about 247 mA at 0.7 V.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``reg_clk`` at 100 MHz, asynchronous to it.
In scan shift both run at 100 MHz. The port budgets below count from the mean
clock arrival at the block's port registers, so your tree must clock the
neighbouring flops (geometry setup and the L2 fabric port, and the register
master) that much after the block's clock pin.

=========================================  =========  =========  =========
``core_clk`` from its pin                  SS         TT         FF
=========================================  =========  =========  =========
port registers, mean (sign-off)            454.0 ps   340.6 ps   277.3 ps
port registers, port skew (sign-off)       25.7 ps    18.6 ps    14.5 ps
all top sinks, mean / latest               485 / 537  not run    296 / 327
slice clock pins, earliest                 245 ps     not run    154 ps
slice port registers, from the slice pin   243 ps     177 ps     141 ps
slice sinks, from the pin, mean / latest   262 / 296  not run    151 / 172
=========================================  =========  =========  =========

``reg_clk`` reaches its 73 port registers at 80.8 ps (SS), 59.0 ps (TT) and
47.1 ps (FF) on average, within 2.1 ps, in the top's sign-off on the layout
of f56c187.

The first two rows come from the top's sign-off on the layout of f56c187
(287 port registers; port skew is the largest distance from the mean, whose
limit is 50 ps), where ``axi_awaddr[27]_reg`` is the farthest at every
corner. The other rows come from release 1.2.1's release build: the slice's
port registers from the slice's sign-off, and the rest from
``scripts/report_clock_tree.tcl`` on each level's final database and SPEF at
SS and FF (the top's sinks count each slice's clock pin, not the slice's own
sinks), and the slice pins' earliest arrival at SS from ``make
clock-spread`` (244.9 ps; at FF, 154 ps in the layout of d69af61, not run
since). The tree reaches the slice pins early by the slices' own insertion
delay, so the slices' registers line up with the top's. In that build it
holds 443 buffers and inverters and 7 clock gates on ``core_clk`` and 17
buffers on ``reg_clk``, which reaches all 116 of its sinks by 89.4 ps at SS.

The top's Liberty views give this insertion delay as ``min_clock_tree_path``
and ``max_clock_tree_path`` of ``core_clk``, counted to the slices' latest
and earliest registers without derates: 386.0 to 465.4 ps at SS (rising
edge), 297.2 to 357.1 ps at TT and 244.9 to 295.1 ps at FF in release 1.2.1's
release build (release 1.1: 372.4 to 497.2 ps at SS). If your clock
tree tool balances the block from its Liberty, it reads these figures.
OpenSTA's ``write_timing_model`` writes only the arrival at the latest slice
clock pin, so the views stage takes each clock's insertion again from its
sinks, with a slice's own tree added.

Timing models
-------------

Each level has two Liberty views a corner, written from the routed and
extracted level: a late view, ``LEVEL_CORNER.lib``, and an early view,
``LEVEL_CORNER_early.lib``. Read both. In OpenSTA that is ``read_liberty -max``
with the late view and ``read_liberty -min`` with the early one; in another
timer, its setting for a late and an early library of one corner. The late
view gives each output's latest change and the early view its earliest. Both
give the same setup and hold values and clock tree paths. Read alone, the
late view is the views of release 1.1 and earlier: right for setup, and
optimistic for hold at your flops by up to 117.6 ps at SS in release 1.2.1's
release build (114.8 ps at SS in release 1.1.1, on the top's ``axi_awvalid``).

Each input has a setup and a hold value against its clock, each output a
clock-to-output table over load in each view, and each clock port its
earliest and latest insertion delay (``min_clock_tree_path`` and
``max_clock_tree_path``). Drive each input with a transition of 10 to 60 ps,
the range that the values cover, and count the output tables' index as your
whole load on the pin: the output pins carry no capacitance of their own.

How the views are written, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views stage writes a model with OpenSTA's ``write_timing_model`` at each
end of the input transition range, with every input undriven, and keeps the
larger of the two for each setup and hold value, so that the value errs on
the safe side over the range: the routed figure moves by up to 19 ps between
10 and 60 ps. Each value carries the change that the derates make to the
data delay and the capture clock of its port's worst path, since your
derates scale a model's delay arcs but not its checks. The clock tree paths
are taken from the sinks, a slice's own tree included, without derates.

``flow/view_tables.py`` then times the routed and extracted level at each load
of the output tables (1.44 to 92.16 fF), in one ``sta`` session a load, with
the clocks propagated from a 0 ps edge and no derates, and writes each
output's latest change and transition into the late view and its earliest
into the early view. This replaces the tables of ``write_timing_model``, for
two causes, each traced on the routed levels of release 1.1
(``runs/models.rst``):

- The earliest change. ``write_timing_model`` writes one table an output,
  from its latest path, and a parent read it for the earliest change too.
  On an output that leaves one register through buffers, the earliest change
  still comes sooner, because the kit's Liberty gives each input pin a
  capacitance range and a minimum-delay analysis reads its lower end: the
  slice's ``flush_valid`` changes 24.2 ps sooner than its latest change at
  SS, the top's ``prim_ready`` 17 ps and ``scan_out[84]`` 23 ps, all along one
  path. The top's ``axi_awvalid``, ``axi_wvalid`` and ``csr_ack`` are also the
  AND of a port register with a reset flag register, and ``axi_awvalid``
  changes last from the flag (``axi_bready_reg``, 775 ps at SS) and first from
  its own register (661 ps). Driving every output from one register with
  buffers alone would remove the second cause but not the first, so the fix
  is in the views, and the design is unchanged.
- The wire behind the driver. A table built from the driver's own table over
  load leaves out the resistance of the wire between the driver and the pin:
  the top's slice scan outputs have 6 to 23 fF of wire behind their last
  buffer and ran up to 26.3 ps later than their tables at 20 fF. The measured
  tables count that wire, so a parent's load is the table's index.

The top's sign-off reads one view a corner for each slice, the late one, so
it times the slices' outputs at their latest change for hold too. ``make
view-timing`` times the routed top with each slice read by its late and
early views, at every corner in both modes, and shows the slices' earliest
changes reaching the top's hold checks.

The resets are timed against their clocks (Resets, below), so the views give
``core_rst_n`` and ``reg_rst_n`` a setup and a hold value, which are their
recovery and removal.

Comparison with the routed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-models`` times every model beside its routed level at SS, TT and
FF and compares them port group by port group. Set ``MODEL_SOURCE`` to check
another build. Both sides get the same constraints. Each clock is on its
port with a 0 ps transition, as the views leave the clock ports undriven, and
is propagated. Inputs and outputs have delays of 0, there is no uncertainty,
and the level's 5% OCV and SRAM derates apply. On the model side the late
view is read with ``-max`` and the early view with ``-min``, and the derates
reach the clock-to-output tables but not the setup and hold values, as in
the session of a parent level that reads the model. On the routed side of the
top each slice is read in the same way. Every input is driven with a
transition of 10 ps and of 60 ps and every output loaded with 2 fF and 20 fF,
around the ``BUFx4_ASAP7_75t_R`` driver and 5 fF load of the constraints.
Setup is the period less the setup slack, hold the negative hold slack, and
clock to output the arrival at the port. The routed insertion delay is the
earliest and latest clock arrival over the level's sinks, clock gates left
out. A sink that is a macro with its own clock tree (a slice in the top) adds
that tree to the arrival at its clock pin. Insertion is compared without
derates, because a clock tree tool reads the clock tree paths as nominal
delays.

A model is optimistic where your check reads more margin than the routed
level has: a lower setup or hold value, an earlier latest change or a later
earliest change. A figure fails when the model errs by more than its
tolerance on either side at any port of the group:

===================  ==========  ===========  ==================================
Figure               Optimistic  Pessimistic  Reason
===================  ==========  ===========  ==================================
setup                5 ps        25 ps        One value covers 10 to 60 ps at
                                              the pin, where the routed figure
                                              moves by up to 19 ps, so the
                                              value is the larger end and errs
                                              on the safe side by up to that
                                              spread. Optimism is held to 5 ps,
                                              the error left in the derate
                                              correction and the interpolation.
hold                 5 ps        25 ps        As for setup.
clock to output max  5 ps        10 ps        The tables are measured at their
                                              loads, so only the interpolation
                                              between loads and the derates
                                              remain. An earlier latest change
                                              is setup margin that you read and
                                              do not have, so the optimistic
                                              side is held as for setup.
clock to output min  5 ps        10 ps        As for clock to output max. A
                                              later earliest change is hold
                                              margin that you read and do not
                                              have, inside the 8 ps hold
                                              uncertainty of ``core_clk``.
insertion max        10 ps       10 ps        A third of the setup uncertainty
                                              of ``core_clk``, for a tree
                                              balanced to it; neither side is
                                              safe.
insertion min        10 ps       10 ps        As for insertion max.
===================  ==========  ===========  ==================================

In release 1.2.1's release build (``runs/release_1_2_1.rst``) the views
pass every figure: no setup or hold value is optimistic, the largest
pessimism is 19.2 ps (the slice's setup of ``core_rst_n`` at SS), and every
clock-to-output table lies within 0.8 ps of the routed level on either side,
the earliest change included, as in build 4 of release 1.1.1. The views
of release 1.1 failed 30 of the 150 figures.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, so you need not synchronize it. You must hold
it asserted with its clock running for its minimum length.

==============  =======  ===================  ============================================
Reset           Edge     Minimum assertion    Clears
==============  =======  ===================  ============================================
``core_rst_n``  west     16 ``core_clk``      the core domain, the slices, the AXI4
                         cycles               master and the batch table's valid flags
``reg_rst_n``   south    4 ``reg_clk``        the register port side of the bridge
                         cycles
==============  =======  ===================  ============================================

``core_rst_n`` is also the reset of the AXI4 interface. You must reset the
fabric's port of this link with it whenever it is asserted, alone or with
``reg_rst_n``, because AXI4 has one reset for both sides of an interface and
a burst cut by the reset is never continued. ``prim_ready``, ``axi_awvalid``,
``axi_wvalid`` and ``axi_bready`` fall as soon as ``core_rst_n`` is asserted,
and ``csr_ack`` as soon as ``reg_rst_n`` is.

The assertion needs no timing. The release passes a synchronizer, but the
constraints still time it against its clock, with recovery and removal at
the synchronizer and at the port registers that the raw reset clears, so
that the views can carry it: each reset has a setup and a hold value against
its clock, as any input. Drive each reset from a register on its own clock,
within the budget of 450 ps after the mean clock arrival for ``core_rst_n``
(as the primitive port) and 4.0 ns for ``reg_rst_n`` (as the register port),
at a minimum of 0, and check it as any other input.

Ports
-----

Every port is registered next to its pin. Positions are pin centres along the
edge in the R0 copy, and in the MY copy west and east swap and a south pin at
x moves to 417.096 - x. The budget is the external delay, inputs and outputs
alike, with a minimum of 0.

=====================================  ======  =====  ================  ============  =========
Ports                                  Edge    Layer  Position (um)     Clock         Budget
=====================================  ======  =====  ================  ============  =========
``core_clk``, ``core_rst_n``           west    M4     y 97.692, 97.884  \-            \-
``prim_*`` (valid, 64 data, ready)     west    M4     y 98.076 to       ``core_clk``  0.450 ns
                                                      110.556
``axi_*`` (AW, W and B channels)       east    M4     y 84.540 to       ``core_clk``  0.550 ns
                                                      123.708
``reg_clk``, ``reg_rst_n``, ``csr_*``  south   M5     x 345.900 to      ``reg_clk``   4.0 ns
                                                      360.492
``scan_en``, ``scan_*[87:64]``         south   M5     x 360.684 to      chain clock   10% of
                                                      369.900                         period
``scan_*`` of slices 0 and 2           south   M5     x 89.484 to       ``core_clk``  10% of
                                                      101.580                         period
``scan_*`` of slices 1 and 3           south   M5     x 233.340 to      ``core_clk``  10% of
                                                      245.436                         period
=====================================  ======  =====  ================  ============  =========

The constraints drive every input from a ``BUFx4_ASAP7_75t_R`` and load every
output with 5 fF, so you must drive and load the pins no worse. The AXI4
master uses one ID, writes only, and holds ``axi_awsize`` at 4,
``axi_awburst`` at 1, ``axi_wstrb`` at all ones and ``axi_awaddr[3:0]`` and
``axi_awlen[7:4]`` at 0.

Scan
----

The block has 88 chains, each on one clock. Chains 0 to 63 run through the
slices (16 a slice, slice 0 first) and chains 64 to 87 through the top. You
shift with ``scan_en`` at 1 and both clocks at 100 MHz. The clock gates take
``scan_en`` on their test pins, so every gated branch shifts. A full load
takes 253 shift cycles (2.53 us).

==========================  ============  =============  =========  ============================
Chains                      Clock         Flops a chain  Inverting  Scan shift run
==========================  ============  =============  =========  ============================
16 s to 16 s + 14, slice s  ``core_clk``  253            yes        block final, 1.2.1 release
16 s + 15, slice s          ``core_clk``  247            yes        block final, 1.2.1 release
64 to 85                    ``core_clk``  221            yes        block final, 1.2.1 release
86                          ``core_clk``  199            yes        block final, 1.2.1 release
87                          ``reg_clk``   113            yes        block final, 1.2.1 release
==========================  ============  =============  =========  ============================

The figures come from ``make scan-shift-block`` in the release build of
release 1.2.1 (the top laid out from f56c187, ``runs/release_1_2_1.rst``),
which shifted all 21,342 scan flops through the top's ports, with the four
slices' final netlists in place: 4,042 in each slice and 5,174 in the top.
Whether a chain inverts depends on how many of its flops the stitching enters
through the inverting output, so it can change from one build to the next,
and the scan shift reads it from the netlist.

Shift-mode constraints and the kit's clock gate model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift-mode SDC (``mbin_top_shift.sdc``, ``mbin_slice_shift.sdc``) clocks
``core_clk`` and ``reg_clk`` at 100 MHz and holds ``scan_en`` at 1 by case
analysis. Every clock gate takes ``scan_en`` on its SE pin, so in shift mode
each gate passes the clock whatever its enable.

If you time shift mode with the kit's Liberty as installed, OpenSTA leaves the
registers behind the clock gates untimed, for setup and hold alike. The kit's
ICG cells give GCLK a rising edge only in their arc without a condition. Their
falling arc carries the condition ``(ENA) + (!ENA * SE)``, which is true with
SE at 1, so the timer turns the default arc off and no rising edge passes the
gate. In the top of release 1.2.1's release build (``make handoff``'s SDC
read-back) that leaves 10,048 endpoints unconstrained: the scan and data
inputs of the gated registers (4,912 and 4,529), 184 SRAM inputs, 164 slice
pins, 258 output ports and one clock gate's enable. The slice alone leaves 5,240.
In functional mode SE is 0, the default arc stays on and no endpoint is
unconstrained.

The constraints are not the cause. The project's flat timing reads a copy of
the kit's sequential libraries in which that condition is removed from the
falling GCLK arc of each ICG cell, and sign-off times those registers in
shift mode as well. Time shift mode with such a copy, or with a clock gate model
of your own that passes the rising edge with SE at 1. If you keep the kit's
files, compare your timer's count with the table below to be sure that it
skipped only the gated registers and what they drive.

=====  =====  ======================  ===========================
Level  Mode   Kit's Liberty           Test-mode condition dropped
=====  =====  ======================  ===========================
top    func   0                       0
top    shift  10,048                  0
slice  func   0                       0
slice  shift  5,240                   0
=====  =====  ======================  ===========================

The hand-off check (``scripts/handoff_sdc_check.tcl``, run by ``make
handoff`` for each level and mode) reads each SDC back in OpenSTA at SS in
both ways, reports both counts and fails if the copy leaves any endpoint
unconstrained. Every row of the table comes from that check in ``make
handoff`` on release 1.2.1's release build. The top was read with the slice's
Liberty view, so
its counts do not include the slices' own registers.

Register programming
--------------------

After both resets are released, you program the block in this order:

#. ``SCREEN`` and ``AXI_ATTR``, if their reset values do not fit.
#. ``BATCH_BASE[0]`` and as many further entries as you have batches ready.
   Each write sets the entry's valid flag.
#. ``CTRL.ENABLE`` = 1.

Batch n after reset takes entry n mod 64. While no batch is open, every word
is held (``prim_ready`` low) until ``CTRL.ENABLE`` is set and the next entry is
valid. The flag clears when a batch opens on the entry, so you renew each
entry before the block comes back to it (``STATUS`` gives the next entry, and
``TABLE_VALID_LO`` and ``TABLE_VALID_HI`` the flags). A ``core_rst_n`` clears
every flag, so you write the entries again after it. ``SCREEN``, ``AXI_ATTR``
and ``CTRL`` apply from the next batch to open. A requester that samples
``csr_ack`` on ``reg_clk`` sees it rise 6 or 7 ``reg_clk`` cycles after raising
``csr_req`` and fall 3 cycles after lowering it, so a register transfer takes 9
or 10 ``reg_clk`` cycles.

Idle power
----------

The specification allows the block's standard-cell power with clocks running
and no batch open of at most 15% of its power at full load. In release 1.2.1's
release build (the slice laid out from 4fc2d39, the top from f56c187), ``make
idle-ratio`` reads the block at 2.9% (0.960 of 33.304 mW), each slice with its
own activity from the same gate-level run of the whole block
(``runs/release_1_2_1.rst``, Hand-off and own checks).

==========  ========  =========  ========
Part        Idle mW   Full mW    Ratio
==========  ========  =========  ========
top         0.749     11.046     6.8%
each slice  0.053     5.52-5.60  0.9-1.0%
block       0.960     33.304     2.9%
==========  ========  =========  ========

The slices draw almost nothing in idle, since the top's gates stop their
clocks. What still draws the top's idle power is the ``core_clk`` tree up to
the clock gates and the registers that stay on the free clock, all held in
the west strip; the plan lists them with their reasons (Clock gating and idle
power, Still clocked in idle).

Estimates
---------

The SRAM macros have typical-only timing views, so every path that touches a
macro is derated by 10% and its slack is an estimate. This covers the slack
of both levels (top +16.3 ps at SS, slice +19.7 ps at SS), the slice's timing
model that the top reads, the top's Liberty view, and the macros' minimum
period (0.843 ns). The clock arrivals, pin positions, scan chains and the
drop above do not rest on those views. The drop and the power rest on the
specification's macro power counts instead.
