Mataro-BIN integration notes
============================

``mbin_top`` is a hard block of 417.096 x 208.44 um on ASAP7. It holds four
hardened slices and 35 SRAM macros, routes its signals on M1 to M7, and
carries its power grid up to M9. Its supply pins are its M8 and M9 straps. The primitive
port, ``core_clk`` and ``core_rst_n`` are on the west edge, the AXI4 write
master on the east edge, and the register port, ``reg_clk``, ``reg_rst_n`` and
the scan ports on the south edge. ``make handoff`` writes its GDS, LEF,
Liberty (SS, TT, FF), netlist, SPEF and SDC to ``build/handoff``.

This page describes release 1.1, commit d80eb23, which ``make signoff``
signed off at both levels in two clean builds (``runs/release_1_1.rst``): the
top with +19.0 ps of setup and +21.0 ps of hold, the slice with +35.3 ps and
+7.3 ps. A figure comes from build 1 of that release unless its table or row
names another build. Every slack on this page rests on the typical-only SRAM
timing views and is an estimate.

Placement
---------

The GPU places two copies, one in each geometry pipe. The first copy is placed
R0 and the second MY, so that both AXI4 edges face L2 between them and each
primitive port faces its own pipe's geometry setup. Both register ports stay
on the south edge. You place each copy with its lower-left corner at x a
multiple of 0.432 um and y a multiple of 2.16 um, as the floorplan script
sizes the outline for:

=====================  =============================  ===========================
Item                   Rule                           Value as built (1.0)   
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
chip router sees the whole grid. The pin test passes on it in the release
1.0.1 run, 6,324 pin placements in the four orientations.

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
slice      1.0%     0.43% (3.0 mV), sign-off ef09e6f  0.36% (2.5 mV), sign-off ef09e6f
top        2.0%     1.65% (11.5 mV at ``u_slice3``)   1.59% (11.1 mV at ``u_slice1``)
sum        3.0%     2.08%                             1.95%
=========  =======  ================================  ================================

The table's figures come from the top's sign-off at c1fd432 (records "Top
run at c1fd432" and "Top power grid over the slices") and the slice's at
ef09e6f. In the release 1.1 build, sign-off reads 1.65% on the top's worst
rail and 0.48% on the slice's, inside both shares. Sign-off's power check
reads 172.9 mW for one copy over the workload window, 37.2 mW of it in each
slice, about 247 mA at 0.7 V.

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
port registers, mean (sign-off)            441.5 ps   334.1 ps   274.5 ps
port registers, spread (sign-off)          33.4 ps    32.3 ps    33.4 ps
all top sinks, mean / latest               471 / 508  not run    292 / 328
slice clock pins, earliest                 213 ps     not run    136 ps
slice port registers, from the slice pin   249 ps     181 ps     144 ps
slice sinks, from the pin, mean / latest   284 / 316  not run    161 / 180
=========================================  =========  =========  =========

``reg_clk`` reaches its 72 port registers at 79.5 ps (SS), 58.2 ps (TT) and
46.6 ps (FF) on average, within 3.4 ps, and all 116 of its sinks by 90.4 ps at
SS.

The sign-off rows come from the top's sign-off at c1fd432 and the slice's at
ef09e6f. In the release 1.1 build, sign-off reads the mean at 450.8 ps (SS),
346.4 ps (TT) and 287.3 ps (FF), and a port skew of 47.3 ps (FF), from
``u_csr.done_count[23]_reg``, which drives ``scan_out[77]`` (1.0.1: 36.1
ps). The top's other rows come from ``scripts/report_clock_tree.tcl`` on
the top's final database and SPEF of c1fd432 at SS and FF. The last row is
that script's report on the slice's clock tree database at c1fd432 with wires
estimated from placement, so it is an estimate. The tree reaches the
slice pins early by the slices' own insertion delay, so the slices' registers
line up with the top's. It holds 427 buffers and 5 clock gates on
``core_clk`` and 17 buffers on ``reg_clk``.

The top's Liberty views give this insertion delay as ``min_clock_tree_path``
and ``max_clock_tree_path`` of ``core_clk``, counted to the slices' latest
and earliest registers without derates: 372.4 to 497.2 ps at SS (rising
edge), 284.8 to 394.5 ps at TT and 236.4 to 337.1 ps at FF in the release 1.1
build (1.0.1: 354.6 to 457.3 ps at SS). If your clock
tree tool balances the block from its Liberty, it reads these figures.
OpenSTA's ``write_timing_model`` wrote only the arrival at the latest slice
clock pin (202.4 ps at SS) until release 1.0.1, and the views stage now takes
each clock's insertion again from its sinks, with a slice's own tree added.

Timing models
-------------

The Liberty view of each level is a timing model that OpenSTA writes from the
routed and extracted level, one corner a session. Each input has a setup and
a hold value against its clock, each output a clock-to-output table over
load, and each clock port its earliest and latest insertion delay
(``min_clock_tree_path`` and ``max_clock_tree_path``). ``make check-models``
times every model beside its routed level at SS, TT and FF and compares them
port group by port group. Set ``MODEL_SOURCE`` to check another build.

Both sides get the same constraints. Each clock is on its port with a 0 ps
transition, as the views leave the clock ports undriven, and is propagated.
Inputs and outputs have delays of 0, there is no uncertainty, and the level's
5% OCV and SRAM derates apply. In the top, the raw resets have no removal
check, as in its constraints. On the model side the derates reach the
clock-to-output tables but not the setup and hold values, as in the session
of a parent level that reads the model. Every input is driven with a
transition of 10 ps and of 60 ps and every output loaded with 2 fF and 20 fF,
around the ``BUFx4_ASAP7_75t_R`` driver and 5 fF load of the constraints.
Setup is the period less the setup slack, hold the negative hold slack, and
clock to output the arrival at the port. The routed insertion delay is the
earliest and latest clock arrival over the level's sinks, clock gates left
out. A sink that is a macro with its own clock tree (a slice in the top) adds
that tree to the arrival at its clock pin. Insertion is compared without
derates, because a clock tree tool reads the clock tree paths as nominal
delays.

The views stage writes each model so that it reads like the routed level
under your derates. The setup and hold values carry the derates of the paths
behind them, since your derates scale a model's delay arcs but not its
checks, and they are written with the inputs undriven at a 35 ps transition,
since your cells drive the pins. The clock tree paths are taken from the
sinks, a slice's own tree included, without derates.

A figure fails when the model and the routed level differ by more than its
tolerance at any port of the group:

===================  =========  ==============================================
Figure               Tolerance  Reason
===================  =========  ==============================================
setup                20 ps      The model gives one value, written at a 35 ps
                                input transition, so it cannot follow the
                                input slew. From 10 to 60 ps the routed
                                figure moves by up to 19 ps.
hold                 20 ps      As for setup, up to 17 ps.
clock to output max  10 ps      The table follows the load, so only its
                                interpolation and the output wire remain.
clock to output min  8 ps       The hold uncertainty of ``core_clk``. A model
                                that puts the earliest output change later by
                                more is optimistic for hold at your flop.
insertion max        10 ps      A third of the setup uncertainty of
                                ``core_clk``, for a tree balanced to it.
insertion min        10 ps      As for insertion max.
===================  =========  ==============================================

In the release 1.1 build (``make handoff`` on build 2 of d80eb23,
``runs/release_1_1.rst``) the check fails 30 of its 150 figures, as in
release 1.0.1. Every setup and hold value of both levels
lies within 10 ps of the routed level, but for the top's ``core_rst_n``, and
the insertion delays agree within 0.1 ps. The largest difference of each
figure over the three corners is:

===================  ==============================  ==============================
Figure               Slice                           Top
===================  ==============================  ==============================
setup                10.0 ps, passes                 41.0 ps, ``core_rst_n``, SS
hold                 9.1 ps, passes                  9.1 ps, passes
clock to output max  1.9 ps, passes                  26.3 ps, ``scan_out[44]``, FF
clock to output min  22.8 ps, ``flush_valid``, SS    108.1 ps, ``axi_awvalid``, SS
insertion max        0.0 ps, passes                  0.0 ps, passes
insertion min        0.0 ps, passes                  0.0 ps, passes
===================  ==============================  ==============================

Each output has one clock-to-output table, written from its latest path, and
your tool reads the same table for the earliest change. OpenSTA's models have
no separate table for the earliest change. Check hold at your receiving flops
against the routed figures below, at 2 fF, instead of the tables:

=====  ==================  ===========  ===========
Level  Outputs             SS           FF
=====  ==================  ===========  ===========
top    ``prim_ready``      525.2 ps     330.8 ps
top    ``axi_*``           543.5 ps     329.8 ps
top    ``csr_*``           176.2 ps     96.3 ps
top    ``scan_out``        181.3 ps     100.5 ps
slice  ``bin_ready``       394.1 ps     229.2 ps
slice  ``len_*``           391.0 ps     219.8 ps
slice  ``flush_*``         324.8 ps     184.6 ps
slice  ``stat_idle``       379.2 ps     214.5 ps
slice  ``scan_out``        315.4 ps     180.8 ps
=====  ==================  ===========  ===========

These are the earliest changes in each group after the clock edge at the
block's pin, with derates, at 2 fF. ``csr_*`` counts from ``reg_clk``.

The top's ``core_rst_n`` is budgeted by a maximum delay that ignores clock
latency, and its setup value reads up to 41 ps below the routed top timed
against ``core_clk`` at SS and a 60 ps input transition. Keep to the
constraints' budget for it, which is the maximum delay. The slice chains'
scan outputs of the top (``scan_out[0]`` to ``scan_out[63]``) have 6 to
23 fF of wire behind their last buffer, which a table over the pin's load
does not model. At 20 fF their routed delay is up to 26 ps longer than their
tables in the release 1.1 build (27 ps in 1.0.1), and at 2 fF they agreed
within 3 ps in 1.0.1, which was not read again pin by pin for release 1.1.
They matter in scan shift only,
at 100 MHz.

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
and ``csr_ack`` as soon as ``reg_rst_n`` is. The constraints bound the
assertion path of ``core_rst_n`` to 1.0 ns and of ``reg_rst_n`` to 10 ns. The
release needs no timing to the clock.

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

==========================  ============  =============  =========  ====================
Chains                      Clock         Flops a chain  Inverting  Scan shift run
==========================  ============  =============  =========  ====================
16 s to 16 s + 14, slice s  ``core_clk``  253            yes        block final, 1.0.1
16 s + 15, slice s          ``core_clk``  247            yes        block final, 1.0.1
64 to 85                    ``core_clk``  197            yes        block final, 1.0.1
86                          ``core_clk``  178            no         block final, 1.0.1
87                          ``reg_clk``   113            yes        block final, 1.0.1
==========================  ============  =============  =========  ====================

The figures come from ``make scan-shift-block`` in the release run, which
shifted all 20,793 scan flops through the top's ports, with the four slices'
final netlists in place: 4,042 in each slice and 4,625 in the top.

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
gate. In the top that leaves 6,923 endpoints unconstrained: the scan and data
inputs of the gated registers (3,781 and 2,735), 148 SRAM inputs, 8 slice
pins and 251 output ports. The slice alone leaves 5,240. In functional mode SE
is 0, the default arc stays on and no endpoint is unconstrained.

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
top    shift  6,923                   0
slice  func   0                       0
slice  shift  5,240                   0
=====  =====  ======================  ===========================

The hand-off check (``scripts/handoff_sdc_check.tcl``, run by ``make
handoff`` for each level and mode) reads each SDC back in OpenSTA at SS in
both ways, reports both counts and fails if the copy leaves any endpoint
unconstrained. The table comes from that check on the release 1.0 build, with
``HANDOFF_COMMIT=9af8dfa``, and the release 1.0.1 run read the same counts. The top was read with the slice's Liberty view, so
its counts do not include the slices' own registers.

Register programming
--------------------

After both resets are released, you program the block in this order:

#. ``SCREEN`` and ``AXI_ATTR``, if their reset values do not fit.
#. ``BATCH_BASE[0]`` and as many further entries as you have batches ready.
   Each write sets the entry's valid flag.
#. ``CTRL.ENABLE`` = 1.

Batch n after reset takes entry n mod 64. A word that would open a batch is
held (``prim_ready`` low) until ``CTRL.ENABLE`` is set and the next entry is
valid. The flag clears when a batch opens on the entry, so you renew each
entry before the block comes back to it (``STATUS`` gives the next entry, and
``TABLE_VALID_LO`` and ``TABLE_VALID_HI`` the flags). A ``core_rst_n`` clears
every flag, so you write the entries again after it. ``SCREEN``, ``AXI_ATTR``
and ``CTRL`` apply from the next batch to open. A register transfer takes
about 2 ``core_clk`` cycles plus 4 ``reg_clk`` cycles.

Idle power
----------

The specification allows the block's standard-cell power with clocks running
and no batch open of at most 15% of its power at full load. The block reads
6.3% (2.030 of 32.269 mW, ``make idle-ratio`` in the release run), each
slice with its own activity from the same gate-level run of the whole block.

==========  ========  =========  =======
Part        Idle mW   Full mW    Ratio
==========  ========  =========  =======
top         1.816     10.008     18.1%
each slice  0.054     5.52-5.61  1.0%
block       2.030     32.269     6.3%
==========  ========  =========  =======

The slices draw almost nothing in idle, since the top's gates stop their
clocks. Most of the top's idle power is the free-running ``core_clk`` tree
(0.828 mW) and the registers that it clocks while no batch is open
(0.930 mW), such as the intake's queue and pin words, the batch context and
the register block's counters.

Estimates
---------

The SRAM macros have typical-only timing views, so every path that touches a
macro is derated by 10% and its slack is an estimate. This covers the slack
of both levels (top +0.5 ps at SS, slice +35.3 ps at SS), the slice's timing
model that the top reads, the top's Liberty view, and the macros' minimum
period (0.843 ns). The clock arrivals, pin positions, scan chains and the
drop above do not rest on those views. The drop and the power rest on the
specification's macro power counts instead.
