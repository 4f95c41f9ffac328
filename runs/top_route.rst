Top: first route, GDS and sign-off run
======================================

The top with the floorplan of ``runs/top_grt.rst``, from placement to GDS and
through a whole sign-off run. The slice views that the top read are those of
the slice run with Vt swaps after its reroute (``runs/slice_eco.rst``, third
row); the slice's LEF abstract is byte-identical to the one of the slice in
this commit, and its timing views differ in the slice's internal paths only.
Threads were pinned at 8 for the tree, route and ECO stages.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - Notes
   * - placement (ideal clocks)
     - -98.3 / -6,889
     - not judged
     - not judged
     - 27,381 cells; ``make top``, 153 s
   * - clock tree, before repair
     - -382.2 / -35,119
     - -77.4
     - -78.9
     - mean register arrival 714.3 ps at SS, 441.7 ps at FF; 367 s
   * - clock tree, after repair
     - -131.1 / -13,373
     - +6.9
     - +6.0
     -
   * - global route, first full route
     - -155.6 / -28,809
     - -6.3
     - +1.0
     - overflow 0
   * - global route, after repair and the final full route
     - -166.5 / -16,035
     - +8.0
     - +5.8
     - overflow 0; 28,445 cells
   * - detailed route
     - -98.0 / -7,616
     - +6.9
     - +0.8
     - 1,158 s; 1 router violation left
   * - sign-off
     - -98.0 (243 of 9,684 endpoints)
     - met
     - met
     - on the routed database, see below

Global route
------------

The first ``make top-gds`` of this floorplan stopped in its global-route stage
with ``GRT-0228 Horizontal edge usage exceeds the maximum allowed. (579, 177)
usage=65535 limit=3300``, in the first iteration of ``repair_timing``: the
stage ran timing repair inside an incremental routing session, and the usage
had wrapped below zero. The stage now repairs timing outside that session, as
it did before this commit. Run again on the same clock-tree database, it
routed with no overflow.

The router's one violation
--------------------------

``Metal Spacing`` on M4 between ``u_staging_hi.u_macro`` and the net
``u_staging_lo.rdata[0]`` at (358.128, 104.208) um: the two staging macros
are abutted, lo over hi, and a wire into the lo macro's lowest pin
(``rd_out[0]``, 0.048 um above its edge) comes too close to the hi macro. This
is the fault that the slice's buffer macros had before their rows were set
0.96 um apart (``doc/plan.rst``, Slice); the top's staging macros need the same
gap. Not yet changed.

ECO
---

The ECO stage found the port registers up to 67.4 ps before the clock's mean
arrival at SS, and delayed them with 29 clock buffers in three rounds, to
15.4 ps before it. The repair that followed ended at -176.2 ps: the AXI
registers that capture ``axi_wready`` also launch the AXI outputs, and the
delay moved their misses from the input paths to the output paths. Its first
reroute read -138.9 ps (one router violation), the second round's -145.1 ps
(two). The stage then stopped with a Tcl error (``ambiguous command name
"s"``) before writing its database: ``flow/eco.tcl`` was edited while the
stage ran, and the OpenROAD shell reads its script as it goes. The top's
final, GDS and views were therefore made from the routed database, copied as
``eco.odb``, with the commands of the Makefile's stages run by hand while the
slice's ``make`` held the slice's targets. ``make top-gds`` rebuilds the top
from its global route with this commit's scripts.

Sign-off (``signoff run signoff/mbin_top.toml -j 8 --record``)
--------------------------------------------------------------

``SIGNOFF FAIL``: 6 checks pass and 16 fail only because their pending rows
named a top that did not exist yet (rows since removed); open are slack
(-98.0 ps at SS, 243 endpoints, worst core_rst_sync_n_reg to the slice clock
gate of slice 3), clocks (port skew 67.4 ps, 71 of 314 port registers),
electrical (41 pins, reg_rst_sync_n_reg/SETN at 4.39 ns), crossings
(prim_ready_reg taken as the first stage of core_rst_n's synchronizer), ir
(3.49% VDD, 3.25% VSS at the batch table SRAM), routing (the M4 fault above),
drc and levels. Power 23.26 mW. The drc faults (M2.S.6 93, M3.S.6 689,
V1.M2.EN.2 7,423, V1.S.3 2) all lay inside the slice GDS that the top merged,
the slice run whose ECO had dropped the router's patches. With the final
slice's GDS merged, ``signoff run signoff/mbin_top.toml --only
drc,lvs,routing,levels --out build/signoff/mbin_top.layout`` passed drc and
lvs, left routing open on the M4 fault and levels open on the slice's verdict.

Flat timing (``scripts/flat_timing.sh`` on both final netlists and SPEFs):
func SS setup -132.3 ps, hold -17.7 ps; func FF setup +67.8 ps, hold -4.6 ps.

Not done: the top's ECO to its end, the staging macros' gap, the reg_rst_n
slew, the IR drop at the batch table, idle power.
