Timing models
=============

Each level's Liberty view is the timing model that a parent level reads: the
top reads the slice's, and the GPU reads the top's. The views stage writes
them with OpenSTA's ``write_timing_model`` from the routed and extracted
level. This record covers the first comparison of those models with the
routed levels' own timing, on the release 1.0 build (commit 9af8dfa). The
check scripts were uncommitted on top of 273d9c2.

.. code-block:: text

   make check-models MODEL_SOURCE=/var/cache/mataro-bin/release_build3
   python3 scripts/check_models.py --source /var/cache/mataro-bin/release_build3 \
     --out build/models/underated --underated
   make check-faults-models MODEL_SOURCE=/var/cache/mataro-bin/release_build3

Each run takes 40 to 45 s on four cores, one ``sta`` session at one thread for
every level, corner, side and operating point (24 sessions). The fault target
takes 22 s. The method and the tolerances are in the integration notes,
section "Timing models".

Results
-------

``make check-models`` fails with 86 of its 150 figures over tolerance.
The diagnostic run without derates fails 37:

.. code-block:: text

   models: mbin_top SS: insertion max of core_clk differs by 277.0 ps (fall), over 10 ps
   models: mbin_top SS: clock to output min of axi_* outputs (core_clk) differs by 113.2 ps at axi_awvalid rise (2 fF), over 8 ps
   models: mbin_slice SS: hold of len_ready, flush_ready inputs (core_clk) differs by 22.6 ps at flush_ready fall (10 ps), over 20 ps
   models: FAIL, 86 misses

The largest difference of each figure over the three corners:

===================  ======================  ======================  =======================  =======================
Figure               Slice, derated          Slice, no derates       Top, derated             Top, no derates
===================  ======================  ======================  =======================  =======================
setup                101.4 (``scan_en``)     17.0 (``cfg_slice``)    93.8 (``scan_en``)       40.5 (``scan_in``)
hold                 22.6 (``flush_ready``)  17.6 (``cfg_slice``)    57.3 (``scan_in``)       40.3 (``scan_in``)
clock to output max  1.9                     1.8                     26.4 (``scan_out``)      25.1 (``scan_out``)
clock to output min  22.8 (``flush_valid``)  24.0 (``flush_valid``)  113.2 (``axi_awvalid``)  119.1 (``axi_awvalid``)
insertion max        0.0                     0.0                     277.0 (``core_clk``)     277.0 (``core_clk``)
insertion min        0.0                     0.0                     202.6 (``core_clk``)     202.6 (``core_clk``)
===================  ======================  ======================  =======================  =======================

Figures are in ps. The check compares with derates on both sides, and the
run without derates separates the models' own error from the derates that
they lack.

Diagnosis
---------

The models are written without the 5% OCV and SRAM derates of the
constraints. Without derates, the slice's clock-to-output tables agree with
the routed slice within 1.8 ps and its insertion delay within 0.1 ps, and
the setup and hold values agree within 5.2 ps at a 10 ps input slew. The
top's inputs agree within 7.4 ps, apart from those that go straight to a
slice. With derates on both sides the
clock-to-output tables still agree, because a parent's derates scale a
model's delay arcs, but the setup and hold values do not, because they are
checks. The slice's setup and hold values then read up to 26 ps better than
the routed slice at SS and a 10 ps slew, the top's up to 42 ps, and the setup
from ``scan_en`` up to 85 ps.

Each output has one clock-to-output table from its latest path, and a parent
reads it for the earliest change as well. ``axi_awvalid`` changes 113 ps
sooner at SS through the short path from the AXI reset flag, and ``csr_ack``
and the top's scan outputs up to 30 ps sooner.

The top's ``max_clock_tree_path`` for ``core_clk`` is the arrival at the
latest slice clock pin, without the slice's own tree. The routed top without
derates gives the same 202.4 ps at that pin:

.. code-block:: text

   70.4  201.3 ^ u_slice_clock.g_slice_gate[2].u_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)
    1.0  202.4 ^ u_slice2/core_clk (mbin_slice)

The 1.0 views give 202.4 ps at SS and 145.2 ps at FF for the rising edge,
so the slow corner's figure lies above the fast one's there. The 208.6 and
301.3 ps that the 1.0 integration notes quoted match neither view of the
release build, and their source was not found.

The slice model puts its latest sink 254.9 ps behind that pin, so the top's
latest sink is at 457.3 ps. The minimum is the earliest slice pin
(166.1 ps) in the same way, against 354.6 ps. ``reg_clk`` reaches no slice,
and its insertion agrees within 0.1 ps.

The slice chains' scan outputs of the top (``scan_out[0]`` to
``scan_out[63]``) have 6 to 23 fF of wire behind their last buffer, and the
model gives that wire as the pin's capacitance. At 2 fF the tables agree
within 2.6 ps, but at 20 fF the routed top is up to 26 ps later. The top's
inputs that go straight to a slice (``scan_in[0]`` to ``scan_in[63]``)
differ by up to 40 ps at SS without derates, with the model's hold lower and
its setup higher. These two causes are not yet examined.

OpenSTA keeps the reduced network of an extracted net from the first load
that the net is timed with. A first version of the check set 2 fF, timed,
then set 20 fF in the same session, and ``scan_out[39]`` of the top read
827.5 ps at 20 fF, where a fresh session reads 902.8 ps. In a session that
set 20 fF and then 2 fF, ``report_net`` kept the total at the first figure.
The check now sets the slew and load once, before the first timing update,
in a session of their own.

.. code-block:: text

   Net scan_out[39]
    Pin capacitance: 2.00
    Wire capacitance: 35.78
    Total capacitance: 37.78

Views corrected
---------------

The views stage was changed at three causes, and each change was judged by
writing the views again from the 1.0 databases into a scratch folder and
running the same comparison on them:

.. code-block:: text

   env LEVEL=mbin_slice SDC_FILE=constraints/mbin_slice.sdc VIEW_SOURCE=final VIEW_CORNER=SS \
     VIEW_DIR=build/views_check/mbin_slice openroad -threads 2 -exit flow/abstract.tcl     (and TT, FF, and the top)
   python3 scripts/check_models.py --source build/views_check/source --out build/views_check/models

#. ``write_timing_model`` picks the latest sink by a latency that counts a
   slice's own tree but writes the arrival at the slice's clock pin alone.
   The views stage now takes each clock's insertion again from its sinks
   (cfaedef).
#. ``write_timing_model`` ignores derates. The views stage now shifts each
   setup and hold value by the change that the derates make to the data
   delay and the capture clock of its port's worst path (fe0c1f8).
#. ``write_timing_model`` counts an input's driving cell into its setup and
   hold. The top's ``scan_in[0]`` to ``scan_in[63]`` carry 22 fF of wire to
   their input buffers, so the ``BUFx4_ASAP7_75t_R`` of the constraints
   added 47 ps to each. The routed views now leave every input undriven at a
   35 ps transition, midway in the range that the comparison covers
   (56b9fb9). The placed views keep the driver, so that the top's floorplan
   and placement read the slice's early view as at 1.0.

.. list-table:: Largest difference over the three corners, 1.0 databases
   :header-rows: 1

   * - Figure
     - 1.0 views
     - insertion and derates
     - inputs undriven
   * - slice setup
     - 101.4 (``scan_en``)
     - 17.9 (``cfg_slice[1]``)
     - 10.0 (``cfg_slice[0]``)
   * - slice hold
     - 22.6 (``flush_ready``)
     - 16.7 (``cfg_slice[1]``)
     - 9.1 (``cfg_slice[1]``)
   * - slice clock to output min
     - 22.8 (``flush_valid``)
     - 22.8
     - 22.8
   * - top setup
     - 93.8 (``scan_en``)
     - 43.4 (``core_rst_n``)
     - 40.2 (``core_rst_n``)
   * - top hold
     - 57.3 (``scan_in[47]``)
     - 38.3 (``scan_in[47]``)
     - 9.1 (``prim_data[44]``)
   * - top clock to output max
     - 26.4 (``scan_out[38]``)
     - 26.4
     - 26.4
   * - top clock to output min
     - 113.2 (``axi_awvalid``)
     - 113.2
     - 113.2
   * - top insertion
     - 277.0 (``core_clk``)
     - 0.0
     - 0.0
   * - figures over tolerance
     - 86 of 150
     - 34
     - 30

Figures are in ps. Three causes remain, each listed open in the README:

- Each output has one clock-to-output table, from its latest path, and a
  parent reads the same table for the earliest change (24 of the 30 misses).
  OpenSTA's Liberty model has no separate minimum table for an arc.
- The top's ``core_rst_n`` is budgeted by a maximum delay that ignores clock
  latency, and its setup value reads 29 to 40 ps below the routed top timed
  against its clock. The derate correction finds no clock latency on such a
  path. The cause was not traced further.
- The top's ``scan_out[0]`` to ``scan_out[63]`` have 6 to 23 fF of wire
  behind their last buffer, which a table over the pin's load does not
  model (up to 26.4 ps at 20 fF).

Faults
------

``make check-faults-models`` fails the check on three bad inputs: the slice
model with the setup arc of ``bin_valid`` moved 50 ps early, the same model
with the clock-to-output table of ``len_valid`` moved 50 ps late, and a build
folder without a routed slice. Each case is made at run time under
``build/models/cases`` from the real SS model.

.. code-block:: text

   models: miss: mbin_slice SS: setup of bin_* inputs (core_clk) differs by 77.8 ps at bin_valid fall (60 ps), over 20 ps
   models: miss: mbin_slice SS: clock to output max of len_* outputs (core_clk) differs by 52.4 ps at len_valid rise (2 fF), over 10 ps
   models: FAIL, mbin_slice SS routed session at 10 ps and 2 fF failed (FLOW-ERROR: .../mbin_slice/final.v not found), ...
   check-faults-models: the model check failed on each moved arc and on a missing build

The setup group of ``bin_*`` fails at SS on the real model as well (28.4 ps
at ``bin_x_max[2]``). The moved arc shows as the group's largest difference,
at ``bin_valid``. The clock-to-output group of ``len_*`` passes on the real
model (1.4 ps).

Not checked
-----------

The check holds the clock ports at a 0 ps transition, as the views leave them
undriven, so it does not cover a slow clock edge at the block. It compares
functional timing with ``scan_en`` free, as the views are written, and does
not check the models' pin capacitances, power or the hand-off copies of the
views, whose checksums the hand-off manifest records. The comparisons on the
corrected views used the 1.0 databases. The release 1.0.1 run is in
``runs/release_1_0_1.rst``.

Table of release 1.0.1
----------------------

The table below is the model comparison of the release 1.0.1 run (commit
56b9fb9), which ``make handoff`` ran in the release clone and wrote to
``build/handoff_work/handoff/models/models_table.rst``. It is copied as the
check wrote it.

.. Generated by scripts/check_models.py from /work/release_101/build, with the level's derates on both sides; do not edit.
.. Model and routed columns give the worst value at input slews 10 and 60 ps
.. for setup and hold, and at output loads 2 and 20 fF for clock to output,
.. and rise / fall for insertion.

==========  ======  =============================  ===================  ===============  ===============  =========  ========  ==============================================  ======
Level       Corner  Ports or clock                 Figure               Model (ps)       Routed (ps)      Diff (ps)  Tol (ps)  Largest difference at                           Result
==========  ======  =============================  ===================  ===============  ===============  =========  ========  ==============================================  ======
mbin_slice  SS      bin_* inputs                   setup                -16.0 / -16.0    -22.7 / -11.4    7.9        20        bin_y_min[4] fall at 10 ps                      pass
mbin_slice  SS      bin_* inputs                   hold                 162.6 / 162.6    169.4 / 157.3    7.2        20        bin_y_max[4] fall at 10 ps                      pass
mbin_slice  SS      len_ready, flush_ready inputs  setup                229.6 / 229.6    223.1 / 234.0    7.7        20        flush_ready fall at 10 ps                       pass
mbin_slice  SS      len_ready, flush_ready inputs  hold                 140.4 / 140.4    146.3 / 136.3    6.9        20        flush_ready fall at 10 ps                       pass
mbin_slice  SS      cfg_slice inputs               setup                -0.1 / -0.1      -7.6 / 8.6       10.0       20        cfg_slice[0] rise at 60 ps                      pass
mbin_slice  SS      cfg_slice inputs               hold                 105.1 / 105.1    113.4 / 96.0     9.1        20        cfg_slice[1] rise at 60 ps                      pass
mbin_slice  SS      core_rst_n inputs              setup                -0.4 / -0.4      -7.9 / 8.3       10.0       20        core_rst_n rise at 60 ps                        pass
mbin_slice  SS      core_rst_n inputs              hold                 76.8 / 76.8      83.6 / 69.0      9.0        20        core_rst_n rise at 60 ps                        pass
mbin_slice  SS      scan_in inputs                 setup                15.7 / 15.7      8.2 / 24.4       10.0       20        scan_in[13] rise at 60 ps                       pass
mbin_slice  SS      scan_in inputs                 hold                 165.6 / 165.6    172.5 / 160.3    9.0        20        scan_in[2] rise at 60 ps                        pass
mbin_slice  SS      scan_en inputs                 setup                1541.8 / 1541.8  1534.3 / 1550.5  9.9        20        scan_en rise at 60 ps                           pass
mbin_slice  SS      scan_en inputs                 hold                 101.3 / 101.3    109.6 / 92.3     9.0        20        scan_en rise at 60 ps                           pass
mbin_slice  SS      bin_ready outputs              clock to output max  457.5 / 506.6    457.6 / 507.3    0.7        10        bin_ready rise at 20 fF                         pass
mbin_slice  SS      bin_ready outputs              clock to output min  409.0 / 444.0    394.1 / 429.6    14.8       8         bin_ready fall at 2 fF                          FAIL
mbin_slice  SS      len_* outputs                  clock to output max  502.3 / 551.7    502.4 / 553.1    1.4        10        len_units[2] rise at 20 fF                      pass
mbin_slice  SS      len_* outputs                  clock to output min  408.1 / 444.3    391.0 / 427.7    21.0       8         len_valid fall at 2 fF                          FAIL
mbin_slice  SS      flush_* outputs                clock to output max  526.2 / 576.3    526.4 / 577.8    1.7        10        flush_data[63] rise at 20 fF                    pass
mbin_slice  SS      flush_* outputs                clock to output min  343.6 / 378.2    324.8 / 360.1    22.8       8         flush_valid fall at 2 fF                        FAIL
mbin_slice  SS      stat_idle outputs              clock to output max  446.4 / 495.6    446.6 / 497.0    1.3        10        stat_idle rise at 20 fF                         pass
mbin_slice  SS      stat_idle outputs              clock to output min  389.9 / 425.6    379.2 / 415.7    10.8       8         stat_idle rise at 2 fF                          FAIL
mbin_slice  SS      scan_out outputs               clock to output max  487.4 / 537.6    487.6 / 538.7    1.9        10        scan_out[11] rise at 20 fF                      pass
mbin_slice  SS      scan_out outputs               clock to output min  331.4 / 367.2    315.4 / 352.2    18.2       8         scan_out[14] rise at 2 fF                       FAIL
mbin_slice  SS      core_clk                       insertion max        254.9 / 277.0    254.9 / 277.0    0.0        10        u_buf0_bank1_lo.u_macro/clk (4050 sinks)        pass
mbin_slice  SS      core_clk                       insertion min        188.5 / 202.6    188.6 / 202.6    0.0        10        set0_rects[423]_reg/CLK (4050 sinks)            pass
mbin_slice  TT      bin_* inputs                   setup                -8.2 / -8.2      -14.7 / -3.2     7.1        20        bin_width_m1[1] fall at 10 ps                   pass
mbin_slice  TT      bin_* inputs                   hold                 117.5 / 117.5    123.8 / 113.1    6.4        20        bin_x_max[5] fall at 10 ps                      pass
mbin_slice  TT      len_ready, flush_ready inputs  setup                178.5 / 178.5    173.3 / 181.6    7.0        20        flush_ready fall at 10 ps                       pass
mbin_slice  TT      len_ready, flush_ready inputs  hold                 110.3 / 110.3    115.0 / 107.4    6.3        20        flush_ready fall at 10 ps                       pass
mbin_slice  TT      cfg_slice inputs               setup                -9.0 / -9.0      -17.2 / 0.7      9.7        20        cfg_slice[1] rise at 60 ps                      pass
mbin_slice  TT      cfg_slice inputs               hold                 84.8 / 84.8      92.9 / 76.0      8.8        20        cfg_slice[0] rise at 60 ps                      pass
mbin_slice  TT      core_rst_n inputs              setup                -11.7 / -11.7    -19.9 / -2.0     9.7        20        core_rst_n rise at 60 ps                        pass
mbin_slice  TT      core_rst_n inputs              hold                 65.2 / 65.2      72.7 / 56.5      8.8        20        core_rst_n rise at 60 ps                        pass
mbin_slice  TT      scan_in inputs                 setup                4.4 / 4.4        -3.8 / 14.1      9.7        20        scan_in[7] rise at 60 ps                        pass
mbin_slice  TT      scan_in inputs                 hold                 118.1 / 118.1    124.4 / 113.7    8.8        20        scan_in[15] rise at 60 ps                       pass
mbin_slice  TT      scan_en inputs                 setup                1288.9 / 1288.9  1280.7 / 1298.6  9.8        20        scan_en rise at 60 ps                           pass
mbin_slice  TT      scan_en inputs                 hold                 83.0 / 83.0      91.1 / 74.2      8.8        20        scan_en rise at 60 ps                           pass
mbin_slice  TT      bin_ready outputs              clock to output max  334.3 / 364.5    334.4 / 365.2    0.7        10        bin_ready rise at 20 fF                         pass
mbin_slice  TT      bin_ready outputs              clock to output min  300.9 / 327.4    290.6 / 317.6    10.2       8         bin_ready fall at 2 fF                          FAIL
mbin_slice  TT      len_* outputs                  clock to output max  362.5 / 393.7    362.6 / 395.0    1.4        10        len_units[2] rise at 20 fF                      pass
mbin_slice  TT      len_* outputs                  clock to output min  295.2 / 320.6    283.5 / 309.6    14.4       8         len_valid rise at 2 fF                          FAIL
mbin_slice  TT      flush_* outputs                clock to output max  368.5 / 400.7    368.7 / 402.1    1.7        10        flush_data[58] rise at 20 fF                    pass
mbin_slice  TT      flush_* outputs                clock to output min  248.9 / 273.5    236.0 / 261.2    15.4       8         flush_valid fall at 2 fF                        FAIL
mbin_slice  TT      stat_idle outputs              clock to output max  316.0 / 348.0    316.2 / 349.2    1.2        10        stat_idle rise at 20 fF                         pass
mbin_slice  TT      stat_idle outputs              clock to output min  283.1 / 308.3    275.7 / 301.7    7.4        8         stat_idle fall at 2 fF                          pass
mbin_slice  TT      scan_out outputs               clock to output max  350.3 / 382.0    350.5 / 383.0    1.8        10        scan_out[11] rise at 20 fF                      pass
mbin_slice  TT      scan_out outputs               clock to output min  241.1 / 266.2    230.4 / 256.1    12.4       8         scan_out[14] rise at 2 fF                       FAIL
mbin_slice  TT      core_clk                       insertion max        190.2 / 200.0    190.2 / 200.0    0.0        10        u_buf0_bank1_lo.u_macro/clk (4050 sinks)        pass
mbin_slice  TT      core_clk                       insertion min        140.2 / 146.3    140.2 / 146.3    0.0        10        set0_rects[423]_reg/CLK (4050 sinks)            pass
mbin_slice  FF      bin_* inputs                   setup                -5.8 / -5.8      -11.4 / -1.8     5.8        20        bin_valid fall at 10 ps                         pass
mbin_slice  FF      bin_* inputs                   hold                 95.8 / 95.8      100.9 / 92.2     5.3        20        bin_valid fall at 10 ps                         pass
mbin_slice  FF      len_ready, flush_ready inputs  setup                149.7 / 149.7    146.0 / 151.9    5.7        20        flush_ready fall at 10 ps                       pass
mbin_slice  FF      len_ready, flush_ready inputs  hold                 93.6 / 93.6      97.1 / 91.6      5.2        20        flush_ready fall at 10 ps                       pass
mbin_slice  FF      cfg_slice inputs               setup                -14.6 / -14.6    -22.8 / -5.2     9.3        20        cfg_slice[1] fall at 60 ps                      pass
mbin_slice  FF      cfg_slice inputs               hold                 75.7 / 75.7      83.1 / 67.3      8.4        20        cfg_slice[1] fall at 60 ps                      pass
mbin_slice  FF      core_rst_n inputs              setup                -18.5 / -18.5    -26.7 / -9.2     9.3        20        core_rst_n fall at 60 ps                        pass
mbin_slice  FF      core_rst_n inputs              hold                 60.9 / 60.9      68.3 / 52.5      8.4        20        core_rst_n fall at 60 ps                        pass
mbin_slice  FF      scan_in inputs                 setup                -2.8 / -2.8      -11.0 / 6.5      9.3        20        scan_in[7] fall at 60 ps                        pass
mbin_slice  FF      scan_in inputs                 hold                 94.6 / 94.6      99.8 / 91.0      8.4        20        scan_in[8] fall at 60 ps                        pass
mbin_slice  FF      scan_en inputs                 setup                1133.6 / 1133.6  1125.4 / 1142.9  9.4        20        scan_en fall at 60 ps                           pass
mbin_slice  FF      scan_en inputs                 hold                 69.1 / 69.1      76.6 / 61.8      8.5        20        scan_en fall at 60 ps                           pass
mbin_slice  FF      bin_ready outputs              clock to output max  265.6 / 286.2    265.7 / 286.9    0.7        10        bin_ready rise at 20 fF                         pass
mbin_slice  FF      bin_ready outputs              clock to output min  236.5 / 256.9    229.2 / 250.1    7.5        8         bin_ready fall at 2 fF                          pass
mbin_slice  FF      len_* outputs                  clock to output max  281.7 / 302.6    281.8 / 303.9    1.4        10        len_units[2] rise at 20 fF                      pass
mbin_slice  FF      len_* outputs                  clock to output min  228.0 / 248.0    219.8 / 240.3    10.4       8         len_valid fall at 2 fF                          FAIL
mbin_slice  FF      flush_* outputs                clock to output max  280.9 / 302.1    281.1 / 303.5    1.7        10        flush_data[58] rise at 20 fF                    pass
mbin_slice  FF      flush_* outputs                clock to output min  193.3 / 212.0    184.6 / 203.5    10.9       8         flush_valid fall at 2 fF                        FAIL
mbin_slice  FF      stat_idle outputs              clock to output max  244.1 / 265.3    244.3 / 266.6    1.3        10        stat_idle rise at 20 fF                         pass
mbin_slice  FF      stat_idle outputs              clock to output min  219.7 / 239.6    214.5 / 235.1    5.4        8         stat_idle fall at 2 fF                          pass
mbin_slice  FF      scan_out outputs               clock to output max  278.4 / 299.7    278.5 / 300.7    1.8        10        scan_out[11] rise at 20 fF                      pass
mbin_slice  FF      scan_out outputs               clock to output min  188.6 / 207.1    180.8 / 200.2    9.2        8         scan_out[0] fall at 2 fF                        FAIL
mbin_slice  FF      core_clk                       insertion max        153.5 / 157.8    153.5 / 157.8    0.0        10        u_buf0_bank1_lo.u_macro/clk (4050 sinks)        pass
mbin_slice  FF      core_clk                       insertion min        111.8 / 114.4    111.8 / 114.4    0.0        10        set0_rects[110]_reg/CLK (4050 sinks)            pass
mbin_top    SS      prim_* inputs                  setup                -14.0 / -14.0    -21.5 / -5.3     10.0       20        prim_data[44] rise at 60 ps                     pass
mbin_top    SS      prim_* inputs                  hold                 280.1 / 280.1    288.4 / 271.0    9.1        20        prim_data[6] rise at 60 ps                      pass
mbin_top    SS      axi_* inputs                   setup                -31.2 / -31.2    -35.6 / -28.6    10.0       20        axi_bresp[1] rise at 60 ps                      pass
mbin_top    SS      axi_* inputs                   hold                 325.9 / 325.9    331.4 / 321.7    9.1        20        axi_bresp[1] rise at 60 ps                      pass
mbin_top    SS      csr_* inputs                   setup                143.7 / 143.7    136.2 / 152.4    10.0       20        csr_wdata[11] rise at 60 ps                     pass
mbin_top    SS      csr_* inputs                   hold                 -42.6 / -42.6    -34.4 / -51.7    9.1        20        csr_addr[7] rise at 60 ps                       pass
mbin_top    SS      core_rst_n inputs              setup                -161.1 / -161.1  -133.7 / -122.9  38.1       20        core_rst_n rise at 60 ps                        FAIL
mbin_top    SS      core_rst_n inputs              hold                 -                -                -          -         no check                                        pass
mbin_top    SS      reg_rst_n inputs               setup                -49.4 / -49.4    -51.1 / -40.4    9.0        20        reg_rst_n rise at 60 ps                         pass
mbin_top    SS      reg_rst_n inputs               hold                 -                -                -          -         no check                                        pass
mbin_top    SS      scan_in inputs                 setup                137.2 / 137.2    129.6 / 145.8    10.0       20        scan_in[83] rise at 60 ps                       pass
mbin_top    SS      scan_in inputs                 hold                 319.7 / 319.7    326.7 / 314.3    9.1        20        scan_in[83] rise at 60 ps                       pass
mbin_top    SS      scan_en inputs                 setup                2902.0 / 2902.0  2894.6 / 2910.7  10.0       20        scan_en rise at 60 ps                           pass
mbin_top    SS      scan_en inputs                 hold                 262.6 / 262.6    270.9 / 253.6    9.0        20        scan_en rise at 60 ps                           pass
mbin_top    SS      prim_ready outputs             clock to output max  607.3 / 656.2    607.4 / 657.3    1.1        10        prim_ready rise at 20 fF                        pass
mbin_top    SS      prim_ready outputs             clock to output min  539.9 / 574.8    525.9 / 561.5    14.1       8         prim_ready rise at 2 fF                         FAIL
mbin_top    SS      axi_* outputs                  clock to output max  788.7 / 837.6    788.9 / 838.6    1.4        10        axi_wdata[69] rise at 20 fF                     pass
mbin_top    SS      axi_* outputs                  clock to output min  567.5 / 602.7    542.7 / 578.1    119.9      8         axi_awvalid rise at 2 fF                        FAIL
mbin_top    SS      csr_* outputs                  clock to output max  273.2 / 322.3    273.4 / 323.8    1.5        10        csr_rdata[10] rise at 20 fF                     pass
mbin_top    SS      csr_* outputs                  clock to output min  181.4 / 216.1    169.0 / 204.6    30.5       8         csr_ack fall at 2 fF                            FAIL
mbin_top    SS      scan_out outputs               clock to output max  927.8 / 966.1    928.0 / 967.6    18.4       10        scan_out[45] fall at 20 fF                      FAIL
mbin_top    SS      scan_out outputs               clock to output min  176.7 / 212.7    169.1 / 205.4    30.0       8         scan_out[84] rise at 2 fF                       FAIL
mbin_top    SS      core_clk                       insertion max        456.2 / 495.7    456.2 / 495.7    0.0        10        u_slice2/core_clk (4524 sinks)                  pass
mbin_top    SS      core_clk                       insertion min        351.2 / 375.9    351.2 / 375.9    0.0        10        u_slice1/core_clk (4524 sinks)                  pass
mbin_top    SS      reg_clk                        insertion max        70.7 / 76.2      70.7 / 76.2      0.0        10        u_bridge_reg.pin_wdata[10]_reg/CLK (116 sinks)  pass
mbin_top    SS      reg_clk                        insertion min        61.6 / 67.6      61.6 / 67.6      0.0        10        csr_rdata[22]_reg/CLK (116 sinks)               pass
mbin_top    TT      prim_* inputs                  setup                -60.9 / -60.9    -69.2 / -51.2    9.8        20        prim_data[62] rise at 60 ps                     pass
mbin_top    TT      prim_* inputs                  hold                 228.6 / 228.6    236.8 / 219.8    8.8        20        prim_data[9] rise at 60 ps                      pass
mbin_top    TT      axi_* inputs                   setup                -27.6 / -27.6    -32.8 / -23.7    9.7        20        axi_bresp[1] rise at 60 ps                      pass
mbin_top    TT      axi_* inputs                   hold                 247.1 / 247.1    251.8 / 243.5    8.8        20        axi_bresp[1] rise at 60 ps                      pass
mbin_top    TT      csr_* inputs                   setup                91.9 / 91.9      83.7 / 101.6     9.8        20        csr_addr[7] rise at 60 ps                       pass
mbin_top    TT      csr_* inputs                   hold                 -27.7 / -27.7    -19.5 / -36.5    8.8        20        csr_wdata[9] rise at 60 ps                      pass
mbin_top    TT      core_rst_n inputs              setup                -119.6 / -119.6  -98.5 / -90.3    29.3       20        core_rst_n rise at 60 ps                        FAIL
mbin_top    TT      core_rst_n inputs              hold                 -                -                -          -         no check                                        pass
mbin_top    TT      reg_rst_n inputs               setup                -37.0 / -37.0    -38.4 / -30.4    6.6        20        reg_rst_n rise at 60 ps                         pass
mbin_top    TT      reg_rst_n inputs               hold                 -                -                -          -         no check                                        pass
mbin_top    TT      scan_in inputs                 setup                92.1 / 92.1      83.8 / 101.8     9.8        20        scan_in[79] rise at 60 ps                       pass
mbin_top    TT      scan_in inputs                 hold                 244.9 / 244.9    251.3 / 240.4    8.8        20        scan_in[79] rise at 60 ps                       pass
mbin_top    TT      scan_en inputs                 setup                2397.1 / 2397.1  2388.9 / 2406.7  9.8        20        scan_en rise at 60 ps                           pass
mbin_top    TT      scan_en inputs                 hold                 222.9 / 222.9    230.9 / 214.0    8.8        20        scan_en rise at 60 ps                           pass
mbin_top    TT      prim_ready outputs             clock to output max  458.9 / 490.8    459.0 / 491.9    1.1        10        prim_ready rise at 20 fF                        pass
mbin_top    TT      prim_ready outputs             clock to output min  413.2 / 437.9    402.9 / 428.3    10.4       8         prim_ready rise at 2 fF                         FAIL
mbin_top    TT      axi_* outputs                  clock to output max  586.2 / 617.3    586.3 / 618.3    1.3        10        axi_wdata[69] rise at 20 fF                     pass
mbin_top    TT      axi_* outputs                  clock to output min  423.1 / 448.0    406.7 / 432.2    90.4       8         axi_awvalid rise at 2 fF                        FAIL
mbin_top    TT      csr_* outputs                  clock to output max  187.8 / 219.8    188.0 / 221.2    1.4        10        csr_rdata[10] rise at 20 fF                     pass
mbin_top    TT      csr_* outputs                  clock to output min  129.2 / 153.8    121.4 / 146.9    20.8       8         csr_ack fall at 2 fF                            FAIL
mbin_top    TT      scan_out outputs               clock to output max  713.5 / 740.7    713.6 / 741.8    23.2       10        scan_out[42] fall at 20 fF                      FAIL
mbin_top    TT      scan_out outputs               clock to output min  126.2 / 151.3    121.3 / 146.8    20.4       8         scan_out[84] rise at 2 fF                       FAIL
mbin_top    TT      core_clk                       insertion max        355.9 / 380.4    355.9 / 380.4    0.0        10        u_slice2/core_clk (4524 sinks)                  pass
mbin_top    TT      core_clk                       insertion min        270.3 / 284.6    270.3 / 284.6    0.0        10        u_slice1/core_clk (4524 sinks)                  pass
mbin_top    TT      reg_clk                        insertion max        53.2 / 55.6      53.2 / 55.6      0.0        10        u_bridge_reg.pin_wdata[10]_reg/CLK (116 sinks)  pass
mbin_top    TT      reg_clk                        insertion min        46.4 / 48.8      46.4 / 48.8      0.0        10        csr_rdata[22]_reg/CLK (116 sinks)               pass
mbin_top    FF      prim_* inputs                  setup                -83.1 / -83.1    -91.3 / -73.8    9.3        20        prim_data[60] fall at 60 ps                     pass
mbin_top    FF      prim_* inputs                  hold                 200.7 / 200.7    208.3 / 193.6    8.4        20        prim_data[9] fall at 60 ps                      pass
mbin_top    FF      axi_* inputs                   setup                -16.4 / -16.4    -20.9 / -13.0    9.3        20        axi_bresp[1] fall at 60 ps                      pass
mbin_top    FF      axi_* inputs                   hold                 205.1 / 205.1    209.2 / 202.0    8.4        20        axi_bresp[1] fall at 60 ps                      pass
mbin_top    FF      csr_* inputs                   setup                65.5 / 65.5      57.3 / 74.9      9.4        20        csr_addr[6] fall at 60 ps                       pass
mbin_top    FF      csr_* inputs                   hold                 -16.3 / -16.3    -8.9 / -24.7     8.4        20        csr_addr[6] fall at 60 ps                       pass
mbin_top    FF      core_rst_n inputs              setup                -95.6 / -95.6    -77.6 / -71.8    23.8       20        core_rst_n rise at 60 ps                        FAIL
mbin_top    FF      core_rst_n inputs              hold                 -                -                -          -         no check                                        pass
mbin_top    FF      reg_rst_n inputs               setup                -30.5 / -30.5    -31.3 / -25.6    4.9        20        reg_rst_n rise at 60 ps                         pass
mbin_top    FF      reg_rst_n inputs               hold                 -                -                -          -         no check                                        pass
mbin_top    FF      scan_in inputs                 setup                66.5 / 66.5      58.3 / 75.8      9.3        20        scan_in[82] fall at 60 ps                       pass
mbin_top    FF      scan_in inputs                 hold                 203.9 / 203.9    209.1 / 200.2    8.4        20        scan_in[79] fall at 60 ps                       pass
mbin_top    FF      scan_en inputs                 setup                2089.9 / 2089.9  2081.7 / 2099.3  9.3        20        scan_en fall at 60 ps                           pass
mbin_top    FF      scan_en inputs                 hold                 199.1 / 199.1    206.6 / 191.8    8.5        20        scan_en fall at 60 ps                           pass
mbin_top    FF      prim_ready outputs             clock to output max  376.1 / 398.0    376.2 / 399.1    1.1        10        prim_ready rise at 20 fF                        pass
mbin_top    FF      prim_ready outputs             clock to output min  339.8 / 358.7    331.4 / 351.1    8.4        8         prim_ready rise at 2 fF                         FAIL
mbin_top    FF      axi_* outputs                  clock to output max  472.3 / 492.6    472.4 / 493.5    1.4        10        axi_wdata[69] rise at 20 fF                     pass
mbin_top    FF      axi_* outputs                  clock to output min  338.2 / 357.8    326.5 / 346.7    73.4       8         axi_awvalid rise at 2 fF                        FAIL
mbin_top    FF      csr_* outputs                  clock to output max  141.5 / 163.1    141.7 / 164.5    1.4        10        csr_rdata[10] rise at 20 fF                     pass
mbin_top    FF      csr_* outputs                  clock to output min  98.6 / 117.8     93.0 / 113.3     15.3       8         csr_ack fall at 2 fF                            FAIL
mbin_top    FF      scan_out outputs               clock to output max  590.3 / 610.7    590.5 / 617.7    26.7       10        scan_out[42] fall at 20 fF                      FAIL
mbin_top    FF      scan_out outputs               clock to output min  97.2 / 115.7     93.4 / 112.6     18.2       8         scan_out[38] fall at 20 fF                      FAIL
mbin_top    FF      core_clk                       insertion max        298.3 / 316.7    298.3 / 316.7    0.0        10        u_slice2/core_clk (4524 sinks)                  pass
mbin_top    FF      core_clk                       insertion min        223.0 / 232.5    223.0 / 232.5    0.0        10        u_slice1/core_clk (4524 sinks)                  pass
mbin_top    FF      reg_clk                        insertion max        43.6 / 44.8      43.6 / 44.8      0.0        10        u_bridge_reg.pin_wdata[10]_reg/CLK (116 sinks)  pass
mbin_top    FF      reg_clk                        insertion min        37.9 / 38.8      37.9 / 38.8      0.0        10        csr_rdata[22]_reg/CLK (116 sinks)               pass
==========  ======  =============================  ===================  ===============  ===============  =========  ========  ==============================================  ======

Early and late views (release 1.1.1)
------------------------------------

Release 1.1's hand-off failed 30 of the 150 figures (``runs/release_1_1.rst``).
This section traces each cause on the routed databases of build 3 (a clean
build of 808ff5e, whose layouts are those of d80eb23) and records the views
that the flow of 5131ffb writes from the same databases.

Traces
~~~~~~

Each output's earliest and latest change were reported in one ``sta``
session a level at SS, clocks propagated from a 0 ps edge, no derates, 2 fF
on every output (``report_checks -path_delay min`` and ``max`` to the port):

.. list-table::
   :header-rows: 1

   * - Output
     - Earliest change
     - Latest change
     - Cause
   * - slice ``flush_valid``
     - 381.9 ps (fall), ``flush_valid_reg``
     - 405 ps (fall, the model's table)
     - one register, an inverter and the output buffer; every pin reads its
       lower capacitance in the minimum analysis
   * - top ``prim_ready``
     - 561.1 ps (rise), ``prim_ready_reg``
     - 577.9 ps (rise), the same register
     - as for ``flush_valid``
   * - top ``scan_out[84]``
     - 625.7 ps (rise)
     - 649.0 ps (rise), the same register
     - as for ``flush_valid``
   * - top ``axi_awvalid``
     - 661.4 ps (rise), ``axi_awvalid_reg_reg``
     - 775.3 ps (rise), ``axi_bready_reg``
     - the AND of the port register with the reset flag register
   * - top ``csr_ack``
     - 187.9 ps (rise), ``csr_ack_reg_reg``
     - 225.8 ps (rise), ``reg_rst_sync_n_reg``
     - the AND of the port register with the synchronized reset

The kit's Liberty gives each input pin a capacitance range, for example
``rise_capacitance_range (0.361469, 0.464794)`` on the first cell of the
SIMPLE LVT library at SS, and OpenSTA's minimum-delay analysis reads its
lower end. On ``flush_valid``'s path the clock root net reads 8.0 fF in the
minimum path and 8.6 fF in the maximum one, and a first-level clock buffer's
net 12.3 and 14.7 fF, so the same path is about 6% faster for the earliest
change, 12 ps of it in the slice's clock tree. A design that drives every
output from one register through buffers would keep that difference, so the
earliest change is carried by a view of its own and the RTL is unchanged.

OpenSTA's ``write_timing_model`` (``search/MakeTimingModel.cc`` of OpenSTA)
builds each output's table from the latest path alone and from the driver's
own table over load, without the wire between the driver and the pin. A
parent adds the model pin's capacitance to its load (``report_net`` on a
wrapper read 2.484 fF for 2 fF on ``flush_valid``, whose pin carries
0.484 fF), which covers the wire's capacitance but not its resistance.

``core_rst_n``'s setup value came from a maximum delay that ignores clock
latency. With the reset timed against ``core_clk`` instead, a first version
of the new views still read it 47.2 ps optimistic for setup and 24.1 ps for
hold at SS: the derate correction's pattern wanted a rise and a fall
constraint in each arc, and a reset's arcs carry a rise constraint alone, so
they were neither corrected nor merged over the input transitions. The
pattern now reads either.

Views of 5131ffb on build 3's databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views stage of 5131ffb (``flow/abstract.tcl`` with ``VIEW_DIR`` set,
then ``flow/view_tables.py``) wrote both levels' views again from build 3's
``final.odb``, ``final.v`` and ``final.spef``, and ``scripts/check_models.py``
compared them with the tolerances of the integration notes:

.. code-block:: text

   view_tables: mbin_slice SS: 92 output arcs at 7 loads written to both views; the earliest change lies up to 24.2 ps before the latest
   view_tables: mbin_slice TT: ... up to 16.4 ps before the latest
   view_tables: mbin_slice FF: ... up to 11.7 ps before the latest
   view_tables: mbin_top SS: 293 output arcs at 7 loads written to both views; the earliest change lies up to 113.9 ps before the latest
   view_tables: mbin_top TT: ... up to 86.5 ps before the latest
   view_tables: mbin_top FF: ... up to 70.7 ps before the latest
   models: PASS, 150 figures within tolerance

.. list-table:: Largest error of each figure over the three corners, ps
   :header-rows: 1

   * - Figure
     - Slice, optimistic / pessimistic
     - Top, optimistic / pessimistic
   * - setup
     - 0.0 / 19.1 (``cfg_slice[1]``, SS)
     - 0.0 / 19.2 (``prim_data[30]``, SS)
   * - hold
     - 0.0 / 17.4 (``cfg_slice[1]``, SS)
     - 0.0 / 17.4 (``prim_data[44]``, SS)
   * - clock to output max
     - 0.1 / 0.7
     - 0.5 / 0.5 (``scan_out[5]``, 20 fF)
   * - clock to output min
     - 0.7 / 0.1
     - 0.4 / 0.5 (``scan_out[21]``, 20 fF)
   * - insertion max and min
     - 0.0
     - 0.0

The top's reset figures were compared with the reset constraints of 5131ffb,
which build 3's layout was not built with. ``make check-faults-models`` on
these views failed on each of its three moved arcs, the setup of ``bin_valid``
50 ps early (optimistic by 50.0 ps), the late table of ``len_valid`` 50 ps
late (pessimistic by 52.5 ps) and the early table of ``flush_valid`` 50 ps
late (optimistic by 47.5 ps), and on a build without a routed slice.

The slice's earliest changes at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off reads one view a corner for each slice. ``make
view-timing`` (``scripts/flat_timing.sh --slice-views``) times the routed top
with each slice read by its late view for the latest change and its early
view for the earliest. On build 3's top with these slice views and the
constraints of d80eb23 (which build 3 was built with):

.. list-table:: Top hold, ps
   :header-rows: 1

   * - Corner
     - Whole top, early slice views
     - Through a slice pin, early views
     - Through a slice pin, late view alone
   * - SS
     - 27.8
     - 81.7
     - 100.5
   * - TT
     - 25.5
     - 56.2
     - not run
   * - FF
     - 21.0
     - 37.4
     - 46.5

The worst hold path through a slice pin is ``u_slice1/flush_data[30]`` to
``u_merge.g_receive[1].u_data_fifo.land_data[30]_reg/D`` at both corners.
The slice's earliest changes take 9.1 ps (FF) and 18.8 ps (SS) of the hold
margin that the late view alone shows there, which the top's sign-off does
not see, and leave 37.4 ps. The whole top's hold is that of sign-off at every
corner in both modes (shift mode: 27.8, 25.5 and 21.0 ps), since its worst
path does not cross a slice pin. ``make
check-faults-view-timing`` fails the run without the slice's early view and
with the early table of ``flush_data[30]`` moved 100 ps early (hold -57.6 ps
at FF).
