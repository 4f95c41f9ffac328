Timing models of release 1.0
============================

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
views, whose checksums the hand-off manifest records. The views stage is not
changed here, so the top's insertion delay and every miss above stand until
the views are written again.

Full table
----------

The table below is ``build/models/models_table.rst`` from the
``make check-models`` run above, as the check wrote it.

.. Generated by scripts/check_models.py from /var/cache/mataro-bin/release_build3, with the level's derates on both sides; do not edit.
.. Model and routed columns give the worst value at input slews 10 and 60 ps
.. for setup and hold, and at output loads 2 and 20 fF for clock to output,
.. and rise / fall for insertion.

==========  ======  =============================  ===================  ===============  ===============  =========  ========  ==============================================  ======
Level       Corner  Ports or clock                 Figure               Model (ps)       Routed (ps)      Diff (ps)  Tol (ps)  Largest difference at                           Result
==========  ======  =============================  ===================  ===============  ===============  =========  ========  ==============================================  ======
mbin_slice  SS      bin_* inputs                   setup                -37.5 / -37.5    -22.7 / -11.4    28.4       20        bin_x_max[2] fall at 60 ps                      FAIL
mbin_slice  SS      bin_* inputs                   hold                 152.6 / 152.6    169.4 / 157.3    21.0       20        bin_y_min[0] fall at 10 ps                      FAIL
mbin_slice  SS      len_ready, flush_ready inputs  setup                197.3 / 197.3    223.1 / 234.0    38.1       20        len_ready fall at 60 ps                         FAIL
mbin_slice  SS      len_ready, flush_ready inputs  hold                 125.5 / 125.5    146.3 / 136.3    22.6       20        flush_ready fall at 10 ps                       FAIL
mbin_slice  SS      cfg_slice inputs               setup                -24.2 / -24.2    -7.6 / 8.6       34.7       20        cfg_slice[1] rise at 60 ps                      FAIL
mbin_slice  SS      cfg_slice inputs               hold                 94.4 / 94.4      113.4 / 96.0     21.6       20        cfg_slice[1] fall at 10 ps                      FAIL
mbin_slice  SS      core_rst_n inputs              setup                -24.2 / -24.2    -7.9 / 8.3       34.4       20        core_rst_n rise at 60 ps                        FAIL
mbin_slice  SS      core_rst_n inputs              hold                 62.2 / 62.2      83.6 / 69.0      21.4       20        core_rst_n fall at 10 ps                        FAIL
mbin_slice  SS      scan_in inputs                 setup                -6.8 / -6.8      8.2 / 24.4       34.8       20        scan_in[14] rise at 60 ps                       FAIL
mbin_slice  SS      scan_in inputs                 hold                 155.1 / 155.1    172.5 / 160.3    22.3       20        scan_in[0] fall at 10 ps                        FAIL
mbin_slice  SS      scan_en inputs                 setup                1449.1 / 1449.1  1534.3 / 1550.5  101.4      20        scan_en fall at 60 ps                           FAIL
mbin_slice  SS      scan_en inputs                 hold                 89.4 / 89.4      109.6 / 92.3     21.8       20        scan_en fall at 10 ps                           FAIL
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
mbin_slice  TT      bin_* inputs                   setup                -27.3 / -27.3    -14.7 / -3.2     24.7       20        bin_y_min[0] fall at 60 ps                      FAIL
mbin_slice  TT      bin_* inputs                   hold                 112.5 / 112.5    123.8 / 113.1    14.7       20        bin_y_min[0] fall at 10 ps                      pass
mbin_slice  TT      len_ready, flush_ready inputs  setup                152.3 / 152.3    173.3 / 181.6    32.1       20        flush_ready fall at 60 ps                       FAIL
mbin_slice  TT      len_ready, flush_ready inputs  hold                 101.0 / 101.0    115.0 / 107.4    14.5       20        flush_ready fall at 10 ps                       pass
mbin_slice  TT      cfg_slice inputs               setup                -30.3 / -30.3    -17.2 / 0.7      31.3       20        cfg_slice[1] rise at 60 ps                      FAIL
mbin_slice  TT      cfg_slice inputs               hold                 80.2 / 80.2      92.9 / 76.0      14.5       20        cfg_slice[1] fall at 10 ps                      pass
mbin_slice  TT      core_rst_n inputs              setup                -32.7 / -32.7    -19.9 / -2.0     31.1       20        core_rst_n rise at 60 ps                        FAIL
mbin_slice  TT      core_rst_n inputs              hold                 58.4 / 58.4      72.7 / 56.5      14.3       20        core_rst_n fall at 10 ps                        pass
mbin_slice  TT      scan_in inputs                 setup                -15.7 / -15.7    -3.8 / 14.1      31.4       20        scan_in[14] rise at 60 ps                       FAIL
mbin_slice  TT      scan_in inputs                 hold                 112.9 / 112.9    124.4 / 113.7    14.9       20        scan_in[0] fall at 10 ps                        pass
mbin_slice  TT      scan_en inputs                 setup                1209.4 / 1209.4  1280.7 / 1298.6  89.2       20        scan_en fall at 60 ps                           FAIL
mbin_slice  TT      scan_en inputs                 hold                 77.6 / 77.6      91.1 / 74.2      14.4       20        scan_en fall at 10 ps                           pass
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
mbin_slice  FF      bin_* inputs                   setup                -22.9 / -22.9    -11.4 / -1.8     21.1       20        bin_y_min[0] fall at 60 ps                      FAIL
mbin_slice  FF      bin_* inputs                   hold                 92.5 / 92.5      100.9 / 92.2     11.3       20        bin_y_min[0] fall at 10 ps                      pass
mbin_slice  FF      len_ready, flush_ready inputs  setup                127.9 / 127.9    146.0 / 151.9    27.4       20        flush_ready fall at 60 ps                       FAIL
mbin_slice  FF      len_ready, flush_ready inputs  hold                 86.8 / 86.8      97.1 / 91.6      10.8       20        len_ready fall at 10 ps                         pass
mbin_slice  FF      cfg_slice inputs               setup                -33.7 / -33.7    -22.8 / -5.2     28.5       20        cfg_slice[1] fall at 60 ps                      FAIL
mbin_slice  FF      cfg_slice inputs               hold                 73.2 / 73.2      83.1 / 67.3      10.7       20        cfg_slice[1] fall at 10 ps                      pass
mbin_slice  FF      core_rst_n inputs              setup                -37.5 / -37.5    -26.7 / -9.2     28.3       20        core_rst_n fall at 60 ps                        FAIL
mbin_slice  FF      core_rst_n inputs              hold                 57.8 / 57.8      68.3 / 52.5      10.6       20        core_rst_n fall at 10 ps                        pass
mbin_slice  FF      scan_in inputs                 setup                -21.0 / -21.0    -11.0 / 6.5      28.6       20        scan_in[14] fall at 60 ps                       FAIL
mbin_slice  FF      scan_in inputs                 hold                 91.5 / 91.5      99.8 / 91.0      10.9       20        scan_in[0] fall at 10 ps                        pass
mbin_slice  FF      scan_en inputs                 setup                1062.7 / 1062.7  1125.4 / 1142.9  80.2       20        scan_en fall at 60 ps                           FAIL
mbin_slice  FF      scan_en inputs                 hold                 66.8 / 66.8      76.6 / 61.8      10.4       20        scan_en fall at 10 ps                           pass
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
mbin_top    SS      prim_* inputs                  setup                -24.6 / -24.6    10.6 / 26.8      53.2       20        prim_data[46] rise at 60 ps                     FAIL
mbin_top    SS      prim_* inputs                  hold                 233.1 / 233.1    268.3 / 250.9    42.2       20        prim_data[1] fall at 10 ps                      FAIL
mbin_top    SS      axi_* inputs                   setup                -78.2 / -78.2    -48.2 / -41.1    48.0       20        axi_bvalid rise at 60 ps                        FAIL
mbin_top    SS      axi_* inputs                   hold                 295.1 / 295.1    331.6 / 321.9    37.2       20        axi_bvalid fall at 10 ps                        FAIL
mbin_top    SS      csr_* inputs                   setup                127.0 / 127.0    135.5 / 151.7    26.2       20        csr_req rise at 60 ps                           FAIL
mbin_top    SS      csr_* inputs                   hold                 -45.2 / -45.2    -34.3 / -51.7    14.1       20        csr_req fall at 10 ps                           pass
mbin_top    SS      core_rst_n inputs              setup                -126.5 / -126.5  -93.9 / -83.1    43.4       20        core_rst_n rise at 60 ps                        FAIL
mbin_top    SS      core_rst_n inputs              hold                 -                -                -          -         no check                                        pass
mbin_top    SS      reg_rst_n inputs               setup                -51.0 / -51.0    -48.8 / -38.1    12.9       20        reg_rst_n rise at 60 ps                         pass
mbin_top    SS      reg_rst_n inputs               hold                 -                -                -          -         no check                                        pass
mbin_top    SS      scan_in inputs                 setup                121.5 / 121.5    129.1 / 145.3    48.5       20        scan_in[65] fall at 60 ps                       FAIL
mbin_top    SS      scan_in inputs                 hold                 299.0 / 299.0    329.1 / 316.8    57.3       20        scan_in[47] rise at 10 ps                       FAIL
mbin_top    SS      scan_en inputs                 setup                2673.7 / 2673.7  2751.3 / 2767.5  93.8       20        scan_en fall at 60 ps                           FAIL
mbin_top    SS      scan_en inputs                 hold                 239.4 / 239.4    270.6 / 253.3    33.0       20        scan_en fall at 10 ps                           FAIL
mbin_top    SS      prim_ready outputs             clock to output max  606.4 / 655.3    606.5 / 656.4    1.1        10        prim_ready rise at 20 fF                        pass
mbin_top    SS      prim_ready outputs             clock to output min  539.1 / 574.0    525.1 / 560.7    14.0       8         prim_ready rise at 2 fF                         FAIL
mbin_top    SS      axi_* outputs                  clock to output max  790.3 / 839.2    790.4 / 840.2    1.4        10        axi_wdata[69] rise at 20 fF                     pass
mbin_top    SS      axi_* outputs                  clock to output min  575.3 / 610.4    551.1 / 586.8    113.2      8         axi_awvalid rise at 2 fF                        FAIL
mbin_top    SS      csr_* outputs                  clock to output max  277.7 / 326.9    278.0 / 328.5    1.5        10        csr_rdata[12] rise at 20 fF                     pass
mbin_top    SS      csr_* outputs                  clock to output min  182.0 / 216.7    169.5 / 205.1    30.4       8         csr_ack fall at 2 fF                            FAIL
mbin_top    SS      scan_out outputs               clock to output max  954.9 / 993.2    955.1 / 994.3    18.4       10        scan_out[38] fall at 20 fF                      FAIL
mbin_top    SS      scan_out outputs               clock to output min  176.5 / 212.4    168.9 / 205.2    30.3       8         scan_out[84] rise at 2 fF                       FAIL
mbin_top    SS      core_clk                       insertion max        202.4 / 219.0    457.3 / 495.9    277.0      10        u_slice2/core_clk (4524 sinks)                  FAIL
mbin_top    SS      core_clk                       insertion min        166.1 / 177.1    354.6 / 379.7    202.6      10        u_slice1/core_clk (4524 sinks)                  FAIL
mbin_top    SS      reg_clk                        insertion max        70.5 / 76.0      70.5 / 76.0      0.0        10        u_bridge_reg.pin_wdata[10]_reg/CLK (116 sinks)  pass
mbin_top    SS      reg_clk                        insertion min        61.3 / 67.3      61.3 / 67.3      0.0        10        csr_rdata[22]_reg/CLK (116 sinks)               pass
mbin_top    TT      prim_* inputs                  setup                -64.5 / -64.5    -37.2 / -19.2    45.8       20        prim_data[46] fall at 60 ps                     FAIL
mbin_top    TT      prim_* inputs                  hold                 201.0 / 201.0    226.3 / 209.3    29.6       20        prim_data[1] fall at 10 ps                      FAIL
mbin_top    TT      axi_* inputs                   setup                -66.4 / -66.4    -41.6 / -32.5    41.9       20        axi_bvalid rise at 60 ps                        FAIL
mbin_top    TT      axi_* inputs                   hold                 227.9 / 227.9    254.3 / 246.0    26.5       20        axi_bvalid fall at 10 ps                        FAIL
mbin_top    TT      csr_* inputs                   setup                76.3 / 76.3      83.2 / 101.1     25.0       20        csr_req rise at 60 ps                           FAIL
mbin_top    TT      csr_* inputs                   hold                 -26.6 / -26.6    -19.8 / -36.8    10.6       20        csr_addr[1] rise at 60 ps                       pass
mbin_top    TT      core_rst_n inputs              setup                -90.3 / -90.3    -63.6 / -55.6    34.7       20        core_rst_n rise at 60 ps                        FAIL
mbin_top    TT      core_rst_n inputs              hold                 -                -                -          -         no check                                        pass
mbin_top    TT      reg_rst_n inputs               setup                -39.6 / -39.6    -36.9 / -28.9    10.8       20        reg_rst_n rise at 60 ps                         pass
mbin_top    TT      reg_rst_n inputs               hold                 -                -                -          -         no check                                        pass
mbin_top    TT      scan_in inputs                 setup                77.2 / 77.2      83.6 / 101.5     41.7       20        scan_in[71] fall at 60 ps                       FAIL
mbin_top    TT      scan_in inputs                 hold                 232.3 / 232.3    253.7 / 242.6    34.7       20        scan_in[47] rise at 10 ps                       FAIL
mbin_top    TT      scan_en inputs                 setup                2194.9 / 2194.9  2259.2 / 2277.0  82.1       20        scan_en fall at 60 ps                           FAIL
mbin_top    TT      scan_en inputs                 hold                 207.7 / 207.7    230.3 / 213.4    23.7       20        scan_en fall at 10 ps                           FAIL
mbin_top    TT      prim_ready outputs             clock to output max  457.7 / 489.6    457.8 / 490.7    1.1        10        prim_ready rise at 20 fF                        pass
mbin_top    TT      prim_ready outputs             clock to output min  412.1 / 436.9    401.9 / 427.3    10.3       8         prim_ready rise at 2 fF                         FAIL
mbin_top    TT      axi_* outputs                  clock to output max  586.6 / 617.8    586.7 / 618.7    1.4        10        axi_wdata[69] rise at 20 fF                     pass
mbin_top    TT      axi_* outputs                  clock to output min  429.8 / 454.7    413.2 / 438.8    84.0       8         axi_awvalid rise at 2 fF                        FAIL
mbin_top    TT      csr_* outputs                  clock to output max  190.5 / 222.5    190.7 / 223.9    1.4        10        csr_rdata[12] rise at 20 fF                     pass
mbin_top    TT      csr_* outputs                  clock to output min  129.5 / 154.1    121.7 / 147.2    20.8       8         csr_ack fall at 2 fF                            FAIL
mbin_top    TT      scan_out outputs               clock to output max  738.8 / 766.0    739.0 / 767.1    22.9       10        scan_out[45] fall at 20 fF                      FAIL
mbin_top    TT      scan_out outputs               clock to output min  126.1 / 151.2    121.2 / 146.6    20.6       8         scan_out[84] rise at 2 fF                       FAIL
mbin_top    TT      core_clk                       insertion max        166.2 / 181.0    356.4 / 381.0    200.0      10        u_slice2/core_clk (4524 sinks)                  FAIL
mbin_top    TT      core_clk                       insertion min        133.1 / 141.7    273.2 / 288.0    146.3      10        u_slice1/core_clk (4524 sinks)                  FAIL
mbin_top    TT      reg_clk                        insertion max        53.1 / 55.5      53.1 / 55.5      0.0        10        u_bridge_reg.pin_wdata[10]_reg/CLK (116 sinks)  pass
mbin_top    TT      reg_clk                        insertion min        46.1 / 48.4      46.1 / 48.5      0.0        10        csr_rdata[22]_reg/CLK (116 sinks)               pass
mbin_top    FF      prim_* inputs                  setup                -85.0 / -85.0    -62.1 / -44.6    40.4       20        prim_valid fall at 60 ps                        FAIL
mbin_top    FF      prim_* inputs                  hold                 183.6 / 183.6    203.6 / 188.9    22.7       20        prim_data[1] fall at 10 ps                      FAIL
mbin_top    FF      axi_* inputs                   setup                -49.7 / -49.7    -28.0 / -20.2    37.6       20        axi_bvalid fall at 60 ps                        FAIL
mbin_top    FF      axi_* inputs                   hold                 192.7 / 192.7    213.9 / 210.2    21.2       20        axi_wready rise at 10 ps                        FAIL
mbin_top    FF      csr_* inputs                   setup                51.0 / 51.0      56.9 / 74.4      23.4       20        csr_req fall at 60 ps                           FAIL
mbin_top    FF      csr_* inputs                   hold                 -14.2 / -14.2    -9.1 / -24.9     11.0       20        csr_addr[1] fall at 60 ps                       pass
mbin_top    FF      core_rst_n inputs              setup                -69.5 / -69.5    -46.6 / -40.9    28.6       20        core_rst_n rise at 60 ps                        FAIL
mbin_top    FF      core_rst_n inputs              hold                 -                -                -          -         no check                                        pass
mbin_top    FF      reg_rst_n inputs               setup                -33.0 / -33.0    -30.2 / -24.4    8.6        20        reg_rst_n rise at 60 ps                         pass
mbin_top    FF      reg_rst_n inputs               hold                 -                -                -          -         no check                                        pass
mbin_top    FF      scan_in inputs                 setup                52.5 / 52.5      58.2 / 75.7      37.3       20        scan_in[71] fall at 60 ps                       FAIL
mbin_top    FF      scan_in inputs                 hold                 195.2 / 195.2    212.0 / 203.1    26.2       20        scan_in[65] fall at 10 ps                       FAIL
mbin_top    FF      scan_en inputs                 setup                1908.4 / 1908.4  1964.6 / 1982.2  73.8       20        scan_en fall at 60 ps                           FAIL
mbin_top    FF      scan_en inputs                 hold                 188.1 / 188.1    206.1 / 191.3    18.6       20        scan_en fall at 10 ps                           pass
mbin_top    FF      prim_ready outputs             clock to output max  374.8 / 396.7    374.9 / 397.8    1.1        10        prim_ready rise at 20 fF                        pass
mbin_top    FF      prim_ready outputs             clock to output min  338.6 / 357.5    330.4 / 350.1    8.2        8         prim_ready rise at 2 fF                         FAIL
mbin_top    FF      axi_* outputs                  clock to output max  472.3 / 492.6    472.5 / 493.5    1.4        10        axi_wdata[69] rise at 20 fF                     pass
mbin_top    FF      axi_* outputs                  clock to output min  344.2 / 363.8    332.4 / 352.6    67.3       8         axi_awvalid rise at 2 fF                        FAIL
mbin_top    FF      csr_* outputs                  clock to output max  143.3 / 164.8    143.5 / 166.3    1.5        10        csr_rdata[12] rise at 20 fF                     pass
mbin_top    FF      csr_* outputs                  clock to output min  98.9 / 118.2     93.3 / 113.6     15.3       8         csr_ack fall at 2 fF                            FAIL
mbin_top    FF      scan_out outputs               clock to output max  614.1 / 634.5    614.3 / 635.6    26.4       10        scan_out[38] fall at 20 fF                      FAIL
mbin_top    FF      scan_out outputs               clock to output min  97.2 / 115.7     93.3 / 112.5     18.3       8         scan_out[38] fall at 20 fF                      FAIL
mbin_top    FF      core_clk                       insertion max        145.2 / 158.3    298.6 / 316.1    157.8      10        u_slice2/core_clk (4524 sinks)                  FAIL
mbin_top    FF      core_clk                       insertion min        114.1 / 121.3    225.8 / 235.7    114.4      10        u_slice1/core_clk (4524 sinks)                  FAIL
mbin_top    FF      reg_clk                        insertion max        43.5 / 44.7      43.5 / 44.7      0.0        10        u_bridge_reg.pin_wdata[10]_reg/CLK (116 sinks)  pass
mbin_top    FF      reg_clk                        insertion min        37.5 / 38.4      37.5 / 38.4      0.0        10        csr_rdata[22]_reg/CLK (116 sinks)               pass
==========  ======  =============================  ===================  ===============  ===============  =========  ========  ==============================================  ======
