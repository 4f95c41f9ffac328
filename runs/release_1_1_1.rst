Release 1.1.1 builds
====================

Release 1.1.1 makes the timing models a parent can sign off with. It changes
no RTL. Commit 5131ffb writes each level's views as a late and an early
Liberty a corner, measures the clock-to-output tables on the routed level at
every load, keeps each setup and hold value at its worse end over 10 to 60 ps
of input transition, and times the top's resets by recovery and removal
against their clocks instead of a maximum delay that ignores clock latency.
The causes, traced on the routed databases of release 1.1, and the new views
written from those databases are in ``runs/models.rst``, "Early and late
views"; the method and tolerances are in the integration notes, Timing
models.

Clean build of 5131ffb (build 4)
--------------------------------

A clone of 5131ffb with ``build/`` empty (a link to an empty folder under
``/var/cache``) ran ``make -j2 slice-gds top-gds THREADS=8`` in 8,671 s
beside runs R, the CI run and the checks of the new views, then ``make
signoff SIGNOFF_JOBS=6 THREADS=8`` and ``make handoff``. ``signoff run
--release`` ran beside ``make signoff`` at each level, with its own
``--out``.

The slice's inputs are those of release 1.1 apart from comments and the
views stage, and its layout gave release 1.1's figures (setup +35.3 ps, hold
+7.3 ps; the earliest changes 24.2, 16.4 and 11.7 ps before the latest at SS,
TT and FF, as on build 3). The top differs from release 1.1 in its reset
constraints and in the slice's late views, whose output pins now carry no
capacitance and whose tables are measured:

.. list-table:: Top figures that differ from release 1.1 (clean builds of d80eb23)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.1.1 (build 4)
   * - setup at SS, global route before repair
     - -69.7 ps
     - -72.3 ps
   * - setup at SS, global route after repair
     - -7.8 ps
     - -20.5 ps, worse
   * - setup at SS, routed
     - -5.4 ps
     - -21.9 ps, worse
   * - setup at SS, signed off after the ECO's one round
     - +19.0 ps
     - +18.1 ps, worse
   * - hold, signed off, SS and FF
     - +27.8 and +21.0 ps
     - +30.0 and +20.7 ps, FF worse
   * - port skew at FF (limit 50 ps)
     - 47.3 ps
     - 48.4 ps, worse
   * - placed standard cells
     - 35,206
     - 35,209

Setup at placement (-7.7 ps) and after the clock tree (-1.3 ps), IR drop
(1.65%), utilization (16.6%), the synthesized cells (27,976) and the bench
(flush latency 19, merge rate 3.573) are those of release 1.1.

The cause of the worse setup: the clock tree stage's hold repair now sees
the removal checks of ``core_rst_n`` (5,099 hold endpoints against 5,094 in
release 1.1, 18 hold buffers in both), and the design leaves that stage
slightly changed. The global route then reads -72.3 ps before repair, and
the repair ends at -20.5 ps on the same path as release 1.1's
(``u_merge.order_second[0]_reg`` to ``u_merge.units_in[12]_reg``), the buffer
tree of up to 61 sinks that limits release 1.1 (``runs/top_margin.rst``). The
routed top reads -21.9 ps, and the ECO's one round repairs it to +18.1 ps,
0.9 ps below release 1.1. Hold at FF (20.7 ps) and the port skew (48.4 ps)
move by as little either way.

The reset constraints on release 1.1's layout
---------------------------------------------

Build 3 (a clean build of 808ff5e, with the layouts of d80eb23) was signed
off again with the top's constraints of 5131ffb, in a scratch checkout whose
``build/`` pointed at it (``signoff run signoff/mbin_top.toml --only
sdc,constrained,exceptions,slack`` and ``--only clocks,sdc``):

- ``constrained`` and ``exceptions`` passed with the resets timed against
  their clocks and no exception on them.
- ``sdc`` failed until ``signoff/mbin_top.toml`` gave each reset a
  ``[[timing.port]]`` budget (``core_rst_n: no [[timing.port]] gives
  input_ns``); with them it passed (21 of 21), and ``clocks`` passed (16 of
  16).
- ``slack`` failed removal at 5 of 6 endpoints, -60.6 ps at SS on
  ``core_rst_sync_n_reg/RESETN``, since build 3's flow had no removal check to
  repair. The layout of release 1.1.1 is built with these constraints, and
  its hold repair sees the removal checks: in run R below, the ECO's second
  round, whose sessions read them, repaired build 3's removal misses to a hold
  of +26.6 ps at FF.

The top's ECO rejects a round
-----------------------------

Run R ran the commands of ``make check-faults-eco-rounds-mbin_top`` by hand
on a copy of build 3's top ``eco.odb`` (case folder
``build/cases/eco_rounds_port``), with ``tests/cases/eco_port_slew_top.sdc``:
the top's constraints without clock uncertainty, so that the ECO's setup and
hold margins leave the timing alone, and with a slew limit of 2 ps on
``scan_out[40]``, which no driver meets through that port's wire. It took
1 h 13 min on 4 threads beside other runs:

.. code-block:: text

   report: ECO round 1 changed the pins or cells of 20 nets
   report: 0 router violations left after ECO round 1, detailed route 1881 s in 1 attempts
   report: eco round 1 scores -77.6 ps (setup 49.0 ps, hold -77.6 ps), 2 electrical violations
   report: ECO round 2 changed the pins or cells of 13 nets
   report: 0 router violations left after ECO round 2, detailed route 2047 s in 1 attempts
   report: eco round 2 scores 26.6 ps (setup 49.0 ps, hold 26.6 ps), 2 electrical violations
   FLOW-ERROR: each of the 2 ECO rounds left electrical violations; their databases are eco_round*.odb

Each round was rejected for the slew limit at SS and FF and no ``eco.odb``
was written, which is what the target checks. The first round was scored
36 minutes after the start. The case's constraints source
``constraints/mbin_top.sdc``, which changed to the reset constraints of
5131ffb while the run was going: the extraction of the routed input read the
old ones, and the later sessions the new ones, so round 1 scored build 3's
removal misses (-77.6 ps) and round 2 repaired them. The rounds' rejection
does not depend on it. The first top case, from the routed database with a
fanout limit of 12 (run Q, ``runs/top_margin.rst``), stays as ``make
check-faults-eco-rounds-mbin_top-fanout`` and has not been seen to pass.

CI
--

A fresh clone of 4873c9d with ``build/`` empty and an empty ``HOME`` passed
``.ci/run`` in 1,415 s, beside the clean build below and run R.

Model comparison before
-----------------------

The table below is the model comparison of release 1.1's views, run by the
check of d826054 (``scripts/check_models.py``, one tolerance a figure on
either side) on build 3, whose views are those of release 1.1 figure for
figure. It fails 30 of its 150 figures, as build 2 of d80eb23 did in
``make handoff`` (``runs/release_1_1.rst``). It is copied as the check wrote
it.

.. Generated by scripts/check_models.py of d826054 from build 3 (/var/cache/mataro-bin/s14_build), with the level's derates on both sides; do not edit.
.. Model and routed columns give the worst value at input slews 10 and 60 ps
.. for setup and hold, and at output loads 2 and 20 fF for clock to output,
.. and rise / fall for insertion.

==========  ======  =============================  ===================  ===============  ===============  =========  ========  ================================================================  ======
Level       Corner  Ports or clock                 Figure               Model (ps)       Routed (ps)      Diff (ps)  Tol (ps)  Largest difference at                                             Result
==========  ======  =============================  ===================  ===============  ===============  =========  ========  ================================================================  ======
mbin_slice  SS      bin_* inputs                   setup                -16.0 / -16.0    -22.7 / -11.4    7.9        20        bin_y_min[4] fall at 10 ps                                        pass
mbin_slice  SS      bin_* inputs                   hold                 162.6 / 162.6    169.4 / 157.3    7.2        20        bin_y_max[4] fall at 10 ps                                        pass
mbin_slice  SS      len_ready, flush_ready inputs  setup                229.6 / 229.6    223.1 / 234.0    7.7        20        flush_ready fall at 10 ps                                         pass
mbin_slice  SS      len_ready, flush_ready inputs  hold                 140.4 / 140.4    146.3 / 136.3    6.9        20        flush_ready fall at 10 ps                                         pass
mbin_slice  SS      cfg_slice inputs               setup                -0.1 / -0.1      -7.6 / 8.6       10.0       20        cfg_slice[0] rise at 60 ps                                        pass
mbin_slice  SS      cfg_slice inputs               hold                 105.1 / 105.1    113.4 / 96.0     9.1        20        cfg_slice[1] rise at 60 ps                                        pass
mbin_slice  SS      core_rst_n inputs              setup                -0.4 / -0.4      -7.9 / 8.3       10.0       20        core_rst_n rise at 60 ps                                          pass
mbin_slice  SS      core_rst_n inputs              hold                 76.8 / 76.8      83.6 / 69.0      9.0        20        core_rst_n rise at 60 ps                                          pass
mbin_slice  SS      scan_in inputs                 setup                15.7 / 15.7      8.2 / 24.4       10.0       20        scan_in[13] rise at 60 ps                                         pass
mbin_slice  SS      scan_in inputs                 hold                 165.6 / 165.6    172.5 / 160.3    9.0        20        scan_in[2] rise at 60 ps                                          pass
mbin_slice  SS      scan_en inputs                 setup                1541.8 / 1541.8  1534.3 / 1550.5  9.9        20        scan_en rise at 60 ps                                             pass
mbin_slice  SS      scan_en inputs                 hold                 101.3 / 101.3    109.6 / 92.3     9.0        20        scan_en rise at 60 ps                                             pass
mbin_slice  SS      bin_ready outputs              clock to output max  457.5 / 506.6    457.6 / 507.3    0.7        10        bin_ready rise at 20 fF                                           pass
mbin_slice  SS      bin_ready outputs              clock to output min  409.0 / 444.0    394.1 / 429.6    14.8       8         bin_ready fall at 2 fF                                            FAIL
mbin_slice  SS      len_* outputs                  clock to output max  502.3 / 551.7    502.4 / 553.1    1.4        10        len_units[2] rise at 20 fF                                        pass
mbin_slice  SS      len_* outputs                  clock to output min  408.1 / 444.3    391.0 / 427.7    21.0       8         len_valid fall at 2 fF                                            FAIL
mbin_slice  SS      flush_* outputs                clock to output max  526.2 / 576.3    526.4 / 577.8    1.7        10        flush_data[63] rise at 20 fF                                      pass
mbin_slice  SS      flush_* outputs                clock to output min  343.6 / 378.2    324.8 / 360.1    22.8       8         flush_valid fall at 2 fF                                          FAIL
mbin_slice  SS      stat_idle outputs              clock to output max  446.4 / 495.6    446.6 / 497.0    1.3        10        stat_idle rise at 20 fF                                           pass
mbin_slice  SS      stat_idle outputs              clock to output min  389.9 / 425.6    379.2 / 415.7    10.8       8         stat_idle rise at 2 fF                                            FAIL
mbin_slice  SS      scan_out outputs               clock to output max  487.4 / 537.6    487.6 / 538.7    1.9        10        scan_out[11] rise at 20 fF                                        pass
mbin_slice  SS      scan_out outputs               clock to output min  331.4 / 367.2    315.4 / 352.2    18.2       8         scan_out[14] rise at 2 fF                                         FAIL
mbin_slice  SS      core_clk                       insertion max        254.9 / 277.0    254.9 / 277.0    0.0        10        u_buf0_bank1_lo.u_macro/clk (4050 sinks)                          pass
mbin_slice  SS      core_clk                       insertion min        188.5 / 202.6    188.6 / 202.6    0.0        10        set0_rects[423]_reg/CLK (4050 sinks)                              pass
mbin_slice  TT      bin_* inputs                   setup                -8.2 / -8.2      -14.7 / -3.2     7.1        20        bin_width_m1[1] fall at 10 ps                                     pass
mbin_slice  TT      bin_* inputs                   hold                 117.5 / 117.5    123.8 / 113.1    6.4        20        bin_x_max[5] fall at 10 ps                                        pass
mbin_slice  TT      len_ready, flush_ready inputs  setup                178.5 / 178.5    173.3 / 181.6    7.0        20        flush_ready fall at 10 ps                                         pass
mbin_slice  TT      len_ready, flush_ready inputs  hold                 110.3 / 110.3    115.0 / 107.4    6.3        20        flush_ready fall at 10 ps                                         pass
mbin_slice  TT      cfg_slice inputs               setup                -9.0 / -9.0      -17.2 / 0.7      9.7        20        cfg_slice[1] rise at 60 ps                                        pass
mbin_slice  TT      cfg_slice inputs               hold                 84.8 / 84.8      92.9 / 76.0      8.8        20        cfg_slice[0] rise at 60 ps                                        pass
mbin_slice  TT      core_rst_n inputs              setup                -11.7 / -11.7    -19.9 / -2.0     9.7        20        core_rst_n rise at 60 ps                                          pass
mbin_slice  TT      core_rst_n inputs              hold                 65.2 / 65.2      72.7 / 56.5      8.8        20        core_rst_n rise at 60 ps                                          pass
mbin_slice  TT      scan_in inputs                 setup                4.4 / 4.4        -3.8 / 14.1      9.7        20        scan_in[7] rise at 60 ps                                          pass
mbin_slice  TT      scan_in inputs                 hold                 118.1 / 118.1    124.4 / 113.7    8.8        20        scan_in[15] rise at 60 ps                                         pass
mbin_slice  TT      scan_en inputs                 setup                1288.9 / 1288.9  1280.7 / 1298.6  9.8        20        scan_en rise at 60 ps                                             pass
mbin_slice  TT      scan_en inputs                 hold                 83.0 / 83.0      91.1 / 74.2      8.8        20        scan_en rise at 60 ps                                             pass
mbin_slice  TT      bin_ready outputs              clock to output max  334.3 / 364.5    334.4 / 365.2    0.7        10        bin_ready rise at 20 fF                                           pass
mbin_slice  TT      bin_ready outputs              clock to output min  300.9 / 327.4    290.6 / 317.6    10.2       8         bin_ready fall at 2 fF                                            FAIL
mbin_slice  TT      len_* outputs                  clock to output max  362.5 / 393.7    362.6 / 395.0    1.4        10        len_units[2] rise at 20 fF                                        pass
mbin_slice  TT      len_* outputs                  clock to output min  295.2 / 320.6    283.5 / 309.6    14.4       8         len_valid rise at 2 fF                                            FAIL
mbin_slice  TT      flush_* outputs                clock to output max  368.5 / 400.7    368.7 / 402.1    1.7        10        flush_data[58] rise at 20 fF                                      pass
mbin_slice  TT      flush_* outputs                clock to output min  248.9 / 273.5    236.0 / 261.2    15.4       8         flush_valid fall at 2 fF                                          FAIL
mbin_slice  TT      stat_idle outputs              clock to output max  316.0 / 348.0    316.2 / 349.2    1.2        10        stat_idle rise at 20 fF                                           pass
mbin_slice  TT      stat_idle outputs              clock to output min  283.1 / 308.3    275.7 / 301.7    7.4        8         stat_idle fall at 2 fF                                            pass
mbin_slice  TT      scan_out outputs               clock to output max  350.3 / 382.0    350.5 / 383.0    1.8        10        scan_out[11] rise at 20 fF                                        pass
mbin_slice  TT      scan_out outputs               clock to output min  241.1 / 266.2    230.4 / 256.1    12.4       8         scan_out[14] rise at 2 fF                                         FAIL
mbin_slice  TT      core_clk                       insertion max        190.2 / 200.0    190.2 / 200.0    0.0        10        u_buf0_bank1_lo.u_macro/clk (4050 sinks)                          pass
mbin_slice  TT      core_clk                       insertion min        140.2 / 146.3    140.2 / 146.3    0.0        10        set0_rects[423]_reg/CLK (4050 sinks)                              pass
mbin_slice  FF      bin_* inputs                   setup                -5.8 / -5.8      -11.4 / -1.8     5.8        20        bin_valid fall at 10 ps                                           pass
mbin_slice  FF      bin_* inputs                   hold                 95.8 / 95.8      100.9 / 92.2     5.3        20        bin_valid fall at 10 ps                                           pass
mbin_slice  FF      len_ready, flush_ready inputs  setup                149.7 / 149.7    146.0 / 151.9    5.7        20        flush_ready fall at 10 ps                                         pass
mbin_slice  FF      len_ready, flush_ready inputs  hold                 93.6 / 93.6      97.1 / 91.6      5.2        20        flush_ready fall at 10 ps                                         pass
mbin_slice  FF      cfg_slice inputs               setup                -14.6 / -14.6    -22.8 / -5.2     9.3        20        cfg_slice[1] fall at 60 ps                                        pass
mbin_slice  FF      cfg_slice inputs               hold                 75.7 / 75.7      83.1 / 67.3      8.4        20        cfg_slice[1] fall at 60 ps                                        pass
mbin_slice  FF      core_rst_n inputs              setup                -18.5 / -18.5    -26.7 / -9.2     9.3        20        core_rst_n fall at 60 ps                                          pass
mbin_slice  FF      core_rst_n inputs              hold                 60.9 / 60.9      68.3 / 52.5      8.4        20        core_rst_n fall at 60 ps                                          pass
mbin_slice  FF      scan_in inputs                 setup                -2.8 / -2.8      -11.0 / 6.5      9.3        20        scan_in[7] fall at 60 ps                                          pass
mbin_slice  FF      scan_in inputs                 hold                 94.6 / 94.6      99.8 / 91.0      8.4        20        scan_in[8] fall at 60 ps                                          pass
mbin_slice  FF      scan_en inputs                 setup                1133.6 / 1133.6  1125.4 / 1142.9  9.4        20        scan_en fall at 60 ps                                             pass
mbin_slice  FF      scan_en inputs                 hold                 69.1 / 69.1      76.6 / 61.8      8.5        20        scan_en fall at 60 ps                                             pass
mbin_slice  FF      bin_ready outputs              clock to output max  265.6 / 286.2    265.7 / 286.9    0.7        10        bin_ready rise at 20 fF                                           pass
mbin_slice  FF      bin_ready outputs              clock to output min  236.5 / 256.9    229.2 / 250.1    7.5        8         bin_ready fall at 2 fF                                            pass
mbin_slice  FF      len_* outputs                  clock to output max  281.7 / 302.6    281.8 / 303.9    1.4        10        len_units[2] rise at 20 fF                                        pass
mbin_slice  FF      len_* outputs                  clock to output min  228.0 / 248.0    219.8 / 240.3    10.4       8         len_valid fall at 2 fF                                            FAIL
mbin_slice  FF      flush_* outputs                clock to output max  280.9 / 302.1    281.1 / 303.5    1.7        10        flush_data[58] rise at 20 fF                                      pass
mbin_slice  FF      flush_* outputs                clock to output min  193.3 / 212.0    184.6 / 203.5    10.9       8         flush_valid fall at 2 fF                                          FAIL
mbin_slice  FF      stat_idle outputs              clock to output max  244.1 / 265.3    244.3 / 266.6    1.3        10        stat_idle rise at 20 fF                                           pass
mbin_slice  FF      stat_idle outputs              clock to output min  219.7 / 239.6    214.5 / 235.1    5.4        8         stat_idle fall at 2 fF                                            pass
mbin_slice  FF      scan_out outputs               clock to output max  278.4 / 299.7    278.5 / 300.7    1.8        10        scan_out[11] rise at 20 fF                                        pass
mbin_slice  FF      scan_out outputs               clock to output min  188.6 / 207.1    180.8 / 200.2    9.2        8         scan_out[0] fall at 2 fF                                          FAIL
mbin_slice  FF      core_clk                       insertion max        153.5 / 157.8    153.5 / 157.8    0.0        10        u_buf0_bank1_lo.u_macro/clk (4050 sinks)                          pass
mbin_slice  FF      core_clk                       insertion min        111.8 / 114.4    111.8 / 114.4    0.0        10        set0_rects[110]_reg/CLK (4050 sinks)                              pass
mbin_top    SS      prim_* inputs                  setup                -30.1 / -30.1    -37.6 / -21.4    10.0       20        prim_data[55] rise at 60 ps                                       pass
mbin_top    SS      prim_* inputs                  hold                 288.7 / 288.7    297.0 / 279.6    9.1        20        prim_data[55] rise at 60 ps                                       pass
mbin_top    SS      axi_* inputs                   setup                -90.1 / -90.1    -94.7 / -87.3    10.0       20        axi_bresp[1] rise at 60 ps                                        pass
mbin_top    SS      axi_* inputs                   hold                 348.8 / 348.8    354.5 / 344.5    9.1        20        axi_bresp[1] rise at 60 ps                                        pass
mbin_top    SS      csr_* inputs                   setup                140.7 / 140.7    133.2 / 149.3    10.0       20        csr_wdata[4] rise at 60 ps                                        pass
mbin_top    SS      csr_* inputs                   hold                 -39.2 / -39.2    -30.9 / -48.3    9.1        20        csr_addr[7] rise at 60 ps                                         pass
mbin_top    SS      core_rst_n inputs              setup                -172.7 / -172.7  -142.5 / -131.7  41.0       20        core_rst_n rise at 60 ps                                          FAIL
mbin_top    SS      core_rst_n inputs              hold                 -                -                -          -         no check                                                          pass
mbin_top    SS      reg_rst_n inputs               setup                -52.7 / -52.7    -54.3 / -43.6    9.1        20        reg_rst_n rise at 60 ps                                           pass
mbin_top    SS      reg_rst_n inputs               hold                 -                -                -          -         no check                                                          pass
mbin_top    SS      scan_in inputs                 setup                118.2 / 118.2    110.7 / 126.9    10.0       20        scan_in[75] rise at 60 ps                                         pass
mbin_top    SS      scan_in inputs                 hold                 332.2 / 332.2    339.3 / 326.9    9.1        20        scan_in[69] rise at 60 ps                                         pass
mbin_top    SS      scan_en inputs                 setup                3018.2 / 3018.2  3010.7 / 3026.8  10.0       20        scan_en rise at 60 ps                                             pass
mbin_top    SS      scan_en inputs                 hold                 218.2 / 218.2    226.5 / 209.2    9.0        20        scan_en rise at 60 ps                                             pass
mbin_top    SS      prim_ready outputs             clock to output max  606.7 / 655.6    606.8 / 656.7    1.1        10        prim_ready rise at 20 fF                                          pass
mbin_top    SS      prim_ready outputs             clock to output min  540.9 / 575.6    525.2 / 560.7    15.8       8         prim_ready rise at 2 fF                                           FAIL
mbin_top    SS      axi_* outputs                  clock to output max  813.9 / 862.8    814.1 / 863.8    1.4        10        axi_bready rise at 20 fF                                          pass
mbin_top    SS      axi_* outputs                  clock to output min  568.5 / 603.5    543.5 / 579.2    108.1      8         axi_awvalid rise at 2 fF                                          FAIL
mbin_top    SS      csr_* outputs                  clock to output max  268.7 / 317.9    268.8 / 319.0    1.5        10        csr_rdata[9] rise at 20 fF                                        pass
mbin_top    SS      csr_* outputs                  clock to output min  189.8 / 224.4    176.2 / 211.7    39.6       8         csr_ack fall at 2 fF                                              FAIL
mbin_top    SS      scan_out outputs               clock to output max  945.3 / 993.3    945.9 / 1000.7   17.8       10        scan_out[44] fall at 20 fF                                        FAIL
mbin_top    SS      scan_out outputs               clock to output min  189.4 / 224.7    181.3 / 217.3    28.9       8         scan_out[79] rise at 2 fF                                         FAIL
mbin_top    SS      core_clk                       insertion max        497.2 / 547.2    497.2 / 547.2    0.0        10        u_table_control.u_batch_table.u_macro/clk (5069 sinks)            pass
mbin_top    SS      core_clk                       insertion min        372.4 / 402.0    372.4 / 402.0    0.0        10        u_slice_clock.g_slice_gate[0].u_gate.enable_reg/CLK (5069 sinks)  pass
mbin_top    SS      reg_clk                        insertion max        70.5 / 75.9      70.5 / 75.9      0.0        10        hold_wdata[19]_reg/CLK (116 sinks)                                pass
mbin_top    SS      reg_clk                        insertion min        61.6 / 67.6      61.6 / 67.6      0.0        10        hold_wdata[4]_reg/CLK (116 sinks)                                 pass
mbin_top    TT      prim_* inputs                  setup                -67.7 / -67.7    -75.9 / -58.0    9.8        20        prim_data[43] rise at 60 ps                                       pass
mbin_top    TT      prim_* inputs                  hold                 241.8 / 241.8    249.9 / 233.0    8.8        20        prim_data[43] rise at 60 ps                                       pass
mbin_top    TT      axi_* inputs                   setup                -86.7 / -86.7    -90.0 / -84.6    9.7        20        axi_bresp[1] rise at 60 ps                                        pass
mbin_top    TT      axi_* inputs                   hold                 272.9 / 272.9    277.8 / 269.2    8.8        20        axi_bresp[0] rise at 60 ps                                        pass
mbin_top    TT      csr_* inputs                   setup                89.8 / 89.8      81.6 / 99.5      9.7        20        csr_wdata[5] rise at 60 ps                                        pass
mbin_top    TT      csr_* inputs                   hold                 -25.5 / -25.5    -17.4 / -34.3    8.8        20        csr_wdata[8] rise at 60 ps                                        pass
mbin_top    TT      core_rst_n inputs              setup                -130.6 / -130.6  -106.9 / -98.8   31.8       20        core_rst_n rise at 60 ps                                          FAIL
mbin_top    TT      core_rst_n inputs              hold                 -                -                -          -         no check                                                          pass
mbin_top    TT      reg_rst_n inputs               setup                -39.9 / -39.9    -41.3 / -33.3    6.7        20        reg_rst_n rise at 60 ps                                           pass
mbin_top    TT      reg_rst_n inputs               hold                 -                -                -          -         no check                                                          pass
mbin_top    TT      scan_in inputs                 setup                77.7 / 77.7      69.5 / 87.4      9.8        20        scan_in[78] rise at 60 ps                                         pass
mbin_top    TT      scan_in inputs                 hold                 258.1 / 258.1    266.2 / 249.2    8.9        20        scan_in[79] rise at 60 ps                                         pass
mbin_top    TT      scan_en inputs                 setup                2459.7 / 2459.7  2451.5 / 2469.4  9.8        20        scan_en rise at 60 ps                                             pass
mbin_top    TT      scan_en inputs                 hold                 202.3 / 202.3    210.3 / 193.4    8.8        20        scan_en rise at 60 ps                                             pass
mbin_top    TT      prim_ready outputs             clock to output max  458.9 / 490.8    459.0 / 491.8    1.0        10        prim_ready rise at 20 fF                                          pass
mbin_top    TT      prim_ready outputs             clock to output min  413.2 / 437.9    401.3 / 426.7    11.9       8         prim_ready rise at 2 fF                                           FAIL
mbin_top    TT      axi_* outputs                  clock to output max  605.5 / 637.3    605.6 / 638.2    1.3        10        axi_wdata[69] rise at 20 fF                                       pass
mbin_top    TT      axi_* outputs                  clock to output min  425.6 / 450.5    408.7 / 434.2    82.0       8         axi_awvalid rise at 2 fF                                          FAIL
mbin_top    TT      csr_* outputs                  clock to output max  185.5 / 217.5    185.6 / 218.5    1.4        10        csr_rdata[7] rise at 20 fF                                        pass
mbin_top    TT      csr_* outputs                  clock to output min  135.2 / 159.8    125.8 / 151.9    26.8       8         csr_ack fall at 2 fF                                              FAIL
mbin_top    TT      scan_out outputs               clock to output max  717.8 / 745.0    718.0 / 746.3    22.7       10        scan_out[44] fall at 20 fF                                        FAIL
mbin_top    TT      scan_out outputs               clock to output min  135.2 / 160.3    129.9 / 155.6    19.7       8         scan_out[79] fall at 2 fF                                         FAIL
mbin_top    TT      core_clk                       insertion max        394.5 / 427.4    394.5 / 427.4    0.0        10        u_table_control.u_batch_table.u_macro/clk (5069 sinks)            pass
mbin_top    TT      core_clk                       insertion min        284.8 / 305.1    284.8 / 305.1    0.0        10        u_slice_clock.g_slice_gate[0].u_gate.enable_reg/CLK (5069 sinks)  pass
mbin_top    TT      reg_clk                        insertion max        53.4 / 56.1      53.4 / 56.1      0.0        10        csr_rdata[1]_reg/CLK (116 sinks)                                  pass
mbin_top    TT      reg_clk                        insertion min        46.5 / 48.9      46.5 / 48.9      0.0        10        hold_wdata[4]_reg/CLK (116 sinks)                                 pass
mbin_top    FF      prim_* inputs                  setup                -83.1 / -83.1    -91.3 / -73.8    9.3        20        prim_data[61] fall at 60 ps                                       pass
mbin_top    FF      prim_* inputs                  hold                 216.5 / 216.5    223.9 / 208.1    8.4        20        prim_data[43] fall at 60 ps                                       pass
mbin_top    FF      axi_* inputs                   setup                -77.3 / -77.3    -80.8 / -73.8    9.3        20        axi_bresp[1] fall at 60 ps                                        pass
mbin_top    FF      axi_* inputs                   hold                 228.3 / 228.3    232.4 / 225.1    8.4        20        axi_bresp[1] fall at 60 ps                                        pass
mbin_top    FF      csr_* inputs                   setup                64.1 / 64.1      55.9 / 73.4      9.3        20        csr_wdata[1] fall at 60 ps                                        pass
mbin_top    FF      csr_* inputs                   hold                 -14.7 / -14.7    -7.3 / -23.1     8.4        20        csr_addr[5] fall at 60 ps                                         pass
mbin_top    FF      core_rst_n inputs              setup                -109.0 / -109.0  -88.8 / -83.0    26.0       20        core_rst_n rise at 60 ps                                          FAIL
mbin_top    FF      core_rst_n inputs              hold                 -                -                -          -         no check                                                          pass
mbin_top    FF      reg_rst_n inputs               setup                -33.1 / -33.1    -33.7 / -28.1    5.0        20        reg_rst_n rise at 60 ps                                           pass
mbin_top    FF      reg_rst_n inputs               hold                 -                -                -          -         no check                                                          pass
mbin_top    FF      scan_in inputs                 setup                55.6 / 55.6      47.4 / 64.9      9.3        20        scan_in[86] fall at 60 ps                                         pass
mbin_top    FF      scan_in inputs                 hold                 220.9 / 220.9    228.4 / 212.5    8.4        20        scan_in[79] fall at 60 ps                                         pass
mbin_top    FF      scan_en inputs                 setup                2122.2 / 2122.2  2114.0 / 2131.5  9.3        20        scan_en fall at 60 ps                                             pass
mbin_top    FF      scan_en inputs                 hold                 193.4 / 193.4    200.9 / 186.1    8.5        20        scan_en fall at 60 ps                                             pass
mbin_top    FF      prim_ready outputs             clock to output max  376.8 / 398.6    376.9 / 399.7    1.1        10        prim_ready rise at 20 fF                                          pass
mbin_top    FF      prim_ready outputs             clock to output min  340.4 / 359.3    330.8 / 350.4    9.7        8         prim_ready rise at 2 fF                                           FAIL
mbin_top    FF      axi_* outputs                  clock to output max  488.9 / 509.2    489.1 / 510.1    1.3        10        axi_wdata[69] rise at 20 fF                                       pass
mbin_top    FF      axi_* outputs                  clock to output min  342.4 / 361.9    329.8 / 350.1    67.1       8         axi_awvalid rise at 2 fF                                          FAIL
mbin_top    FF      csr_* outputs                  clock to output max  140.8 / 162.3    140.9 / 163.3    1.4        10        csr_rdata[3] rise at 20 fF                                        pass
mbin_top    FF      csr_* outputs                  clock to output min  103.1 / 122.5    96.3 / 117.0     19.5       8         csr_ack fall at 2 fF                                              FAIL
mbin_top    FF      scan_out outputs               clock to output max  596.6 / 617.0    596.8 / 622.8    26.3       10        scan_out[44] fall at 20 fF                                        FAIL
mbin_top    FF      scan_out outputs               clock to output min  104.4 / 123.2    100.5 / 120.0    17.4       8         scan_out[32] fall at 20 fF                                        FAIL
mbin_top    FF      core_clk                       insertion max        337.1 / 361.3    337.1 / 361.3    0.0        10        u_table_control.u_batch_table.u_macro/clk (5069 sinks)            pass
mbin_top    FF      core_clk                       insertion min        236.4 / 248.0    236.3 / 248.0    0.0        10        u_slice_clock.g_slice_gate[0].u_gate.enable_reg/CLK (5069 sinks)  pass
mbin_top    FF      reg_clk                        insertion max        44.3 / 45.6      44.2 / 45.6      0.0        10        csr_rdata[1]_reg/CLK (116 sinks)                                  pass
mbin_top    FF      reg_clk                        insertion min        38.0 / 38.9      38.0 / 38.9      0.0        10        hold_wdata[4]_reg/CLK (116 sinks)                                 pass
==========  ======  =============================  ===================  ===============  ===============  =========  ========  ================================================================  ======
