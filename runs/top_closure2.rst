Top run at c1fd432
==================

The top built with the flow of a906073 (``runs/top_closure.rst``) passed 23
checks at sign-off and stayed open on setup (-50.0 ps, ``axi_wready`` into the
write channel), slew on two repeater inputs and static drop at the slices
(5.9% and 6.4%). This record follows the top built with the flow of c1fd432,
under ``make -j2 top-gds THREADS=8`` in one run from synthesis to the views.

What changed, and why
---------------------

- Power grid (980636d): M7 straps every 2.7 um (10.8 before), M8 and M9
  straps of 2.0 um every 7.2 um (1.6 um every 21.6 before), after trials on
  the routed top of a906073 (``runs/top_ir.rst``). The VDD bump sites moved
  onto the centres of the wider straps (``scripts/bump_sites.tcl``).
- Useful skew behind ``axi_wready`` (980636d): the registers in that input's
  fanout are clocked up to 40 ps after the mean clock arrival, in steps of one
  25 ps buffer, while their paths to registers outside that group keep 45 ps.
  The clock tree stage now runs the port-register alignment before repair
  where a level asks for it; the ECO runs it again on the routed wires.
- Placement (4c200ea): the write channel's control registers (write queue,
  beat and table counts, the staging FIFO's count and read pointer,
  ``axi_wvalid``, ``axi_wlast``) are held beside the write data band, level
  with the write channel's pins, for global placement. The placer had put
  them with the burst planner at the strip's south end, 150 um of wire from
  the ``axi_wready`` pin. On the placed top, the worst path from
  ``axi_wready`` read -1.0 ps where it read -68.6 ps (SS, ideal clocks,
  placement estimate).
- Slew (c1fd432): the top repairs slew 30% below the limit (10% before). The
  two nets that broke the limit at sign-off had been rerouted on M2 and M3 by
  the ECO, with 27% more slew than its repair had left. A first attempt with
  a longest wire of 100 um for repair_design kept the global route stage in
  slew repair for over 15 minutes, legalizing the whole top again and again;
  that run was stopped.

The slice was rebuilt from its clock tree on by the same make runs, since the
shared timing scripts changed. Its final netlist, DEF, GDS and timing views
are byte-equal to those signed off at ef09e6f (md5 compared).

Stages
------

.. list-table:: Flow's figures at SS (hold at SS / FF where given)
   :header-rows: 1

   * - Stage
     - flow of a906073
     - flow of c1fd432
     - run time (c1fd432)
   * - placement
     - -91.1 ps
     - -74.8 ps (intake paths lead)
     - 156 s
   * - clock tree, after repair
     - -87.4 ps
     - -9.9 ps (one endpoint), hold +27.8 / +20.2 ps
     - 356 s
   * - global route, before / after repair
     - -101.6 ps after repair
     - -72.7 / -5.7 ps, no overflow
     - 773 s
   * - detailed route (extracted, in the ECO)
     - -74.7 ps
     - -16.7 ps, 0 router violations
     - 1299 s
   * - ECO round 1, repaired / rerouted
     - -83.1 / -50.5 ps
     - +7.3 / -16.7 ps, hold +15.5 / +10.6 ps
     - 1412 s
   * - final
     - 33,054 cells, SLVT 6.7%
     - 33,096 cells, SLVT 5.1%, utilization 15.3%
     - 64 s

At the clock tree, the alignment delayed 54 leaf nets in its first round and
left the port registers from -12.9 to +33.7 ps off the mean (SS, flow's
estimate); in the ECO, from -6.4 to +34.6 ps before its round.

Sign-off
--------

``signoff run signoff/mbin_top.toml -j 12 --record`` on this top, before the
pending rows of the checks that now pass were removed:

.. code-block:: text

   signoff 1.6d: mbin_top (block, asap7)
   PASS  lock, size, structure, equiv, design, coverage, bench, placement, crossings, parasitics
   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row mbin_top:electrical: remove the row
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.016717 ns (at least 0), open_height_m1[4]_reg/QN to u_intake.stage1_word[14]_reg/D;
                14 of 9684 endpoints miss, by 0.09762 ns in all
   PASS  corners, gatesim, grid, power, macros, clocks, constrained, exceptions, sdc, lvs
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row mbin_top:ir: remove the row
   PASS  mutants, routing, rtl, drc, levels, goals
   N/A   rebuilt, frozen, antenna, faults, record
   SIGNOFF FAIL mbin_top (not signed off): 26 passed; failed: ir, electrical; open: slack

Items read from that run's report:

- ir: drop 1.65% on VDD (11.5 mV at ``u_slice3``) and 1.59% on VSS (11.1 mV
  at ``u_slice1``), against 2%; the trial had read 1.66% and 1.60%.
- electrical: no pin over the slew limit; worst ``input155/Y`` 0.287 ns
  against 0.32 ns at SS.
- clocks: port skew 33.4 ps against 50 ps at SS (``axi_wdata[62]_reg`` at
  0.4749 ns, mean 0.4415 ns); 0 of 311 port registers over.
- slack: setup -16.7 ps at SS (14 endpoints), met at TT (+123.7 ps) and FF
  (+167.7 ps); hold +14.4 ps at SS and TT, +11.8 ps at FF; power 171.99 mW.

With the ``ir`` and ``electrical`` rows removed from ``signoff/pending``,
the whole run again (``signoff run signoff/mbin_top.toml -j 12 --record``,
figures in ``runs/signoff.csv``):

.. code-block:: text

   PASS  lock, size, structure, equiv, design, coverage, bench, placement, parasitics
   PASS  electrical   13 of 13 items passed
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.016717 ns (at least 0), open_height_m1[4]_reg/QN to u_intake.stage1_word[14]_reg/D;
                14 of 9684 endpoints miss, by 0.09762 ns in all
   PASS  crossings, corners, gatesim, grid, power, exceptions, constrained, clocks, sdc, lvs
   PASS  ir           2 of 2 items passed
   PASS  macros, mutants, routing, rtl, drc, levels, goals
   N/A   rebuilt, frozen, antenna, faults, record
   SIGNOFF OPEN mbin_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Own checks on this top
----------------------

- Flat timing (``make flat-timing``, both final netlists and SPEFs): func at
  SS fails setup by -16.7 ps (TNS -97.6 ps), the top's own worst path; the
  worst path across a slice boundary has +24.8 ps. Hold passes: +20.5 ps at
  SS, +7.3 ps at FF, +51.7 ps at FF across a slice boundary (-17.7 ps at SS
  on the levels of a54f3bb). Shift mode stays unconstrained at 41,489
  endpoints, as before.
- Scan shift on the final netlist (``scripts/scan_shift.sh mbin_top 64:87
  build/mbin_top/final.v``): all 4,627 scan flops on the 24 chains shift.
- SLVT share (``make check-slvt SLVT_STAGE=final``): 5.1% at the top, 6.2% at
  the slice. Utilization and outline (``scripts/check_utilization.tcl`` on
  the final database): 15.3%, 417.096 x 208.440 um, 2.00:1.
- Macro set (``make check-macro-set MACRO_STAGE=final``): 35 macros as
  planned, no ``fakeram_256x128`` in either final netlist, LEF or GDS.
- Idle power (``make idle-power-mbin_top``): standard cells 1.816 mW idle
  against 10.091 mW at full load, 18.0%, above the 15% limit. The free-running
  core_clk tree draws 0.71 mW of it, and the registers that it clocks while
  no batch is open (intake queue and pin words, batch context, CSR counters)
  most of the rest. Gating them is an RTL change, not made here.

What stays open
---------------

- Setup -16.7 ps at SS on 14 endpoints. The worst is in the intake
  (``open_height_m1[4]_reg`` to ``u_intake.stage1_word[14]_reg``), which led
  at placement too. Read from sign-off's path and the final netlist: the
  register's output first passes a hold cell (``hold8622``, HB4xp67, 129 ps at
  SS) in front of an inverter whose output feeds both a local OA21
  (``_39539_``) and the three repeaters that carry the path 250 ps west to the
  intake. Hold repair put the delay where the two branches still share a net,
  so the setup-critical branch pays for the other one's hold. The next is a register behind ``axi_wready`` that
  synthesis left unnamed (``_48043_``), whose path into the write data
  register starts with a chain of seven repair buffers, each driving 8 to 13
  loads; that register missed by 10 ps at sign-off on the top of a906073 as
  well. The ECO repaired to +7.3 ps and lost 24 ps when every signal net was
  routed again.
- The useful-skew guard leaves out paths between two registers of the
  delayed group, on the view that both move together; a launch register that
  gets one buffer more than its capture register loses that buffer's delay.
  Not seen as a cause in this run; noted as a weakness of the guard.
- Idle power 18.0% against 15% (above).
- A trial second ECO round, outside the flow (``flow/eco.tcl`` on a copy of
  this top's ECO database as its routed input, 8 threads), read -22.9 ps on
  126 endpoints at its start and stopped in its first setup repair with
  GRT-0703 (no routing segment connects to a pin position) from OpenROAD's
  incremental global route. A second round on the top of a906073 had stopped
  with signal 11 in the same router; the top keeps one round.
