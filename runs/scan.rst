Scan shift through the block
============================

Mataro-BIN has 88 scan chains at the top's ports. Each slice brings its 16
chains out to the top, so ``scan_in[63:0]`` and ``scan_out[63:0]`` belong to
the slices (``u_slice0`` first, 16 chains each), and ``scan_in[87:64]`` and
``scan_out[87:64]`` to the top's own 24 chains. Every flop of a chain is an
``SDFHx1``, whose ``QN`` output inverts, so a chain with an odd number of flops
shifts its pattern out inverted. In shift mode ``scan_en`` is 1 and both clocks
run at 100 MHz.

Chains
------

The chain trace of the simulation reads these figures from the final netlists
of commit c1fd432 (run below).

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Top ports
     - Flops a chain
     - Scan flops
   * - slice, each of four copies
     - 16 on ``core_clk``
     - 0 to 15, 16 to 31, 32 to 47, 48 to 63
     - 254 (15 chains), 246 (the 16th)
     - 4,056
   * - top, own
     - 23 on ``core_clk``, 1 on ``reg_clk``
     - 64 to 87
     - 197 (chains 64 to 85), 180 (chain 86), 113 (chain 87)
     - 4,627
   * - block
     - 88
     - 0 to 87
     - 113 to 254
     - 20,851

The slice chains are non-inverting. The top's chains invert, except chain 86
with its even length. The top puts no flop between its scan ports and the
slice pins, so each top chain from 0 to 63 holds exactly one slice chain. Eight
flops of the top are not scan flops: six stages of the reset, request and
acknowledge synchronizers, and ``prim_ready_reg`` and ``axi_bready_reg``, which
have an asynchronous reset. Every flop of the slice is a scan flop.

How the check works
-------------------

You run the check on the current build with ``make scan-shift-block``, which
reads ``build/mbin_slice/final.v`` and ``build/mbin_top/final.v`` as they
stand. ``SCAN_SLICE_NETLIST`` and ``SCAN_TOP_NETLIST`` point it at other
netlists. It runs ``scripts/scan_shift.sh`` in two steps.

The chain trace walks each chain backwards from ``scan_out[i]`` through
buffers, inverters and scan flops (from ``QN`` to the next ``SI``), and into a
slice netlist wherever the chain leaves through a slice instance, until it
reaches ``scan_in[i]``. It gives each chain's flop count and inversion, and it
counts the scan flops of the whole hierarchy from the netlists, 4,627 in the
top and 4,056 in each slice copy. A chain fails the trace when it ends at a
tie cell, a logic gate, a net with two drivers or an empty box, and the trace
fails when a scan flop sits on no chain or on two.

The simulation then shifts a random pattern into every chain in Icarus
Verilog, with the ASAP7 RVT models for every threshold flavour. A chain's
length is the cycle at which its output first becomes known, since every flop
starts unknown. The pattern must come out intact or inverted, the length and
inversion must equal the trace's, and the lengths must add up to the netlist's
scan flops. The testbench holds ``scan_en`` at 1, drives ``core_clk`` and
``reg_clk`` from one 100 MHz source, changes ``scan_in`` after each falling
edge and samples ``scan_out`` 1 ns before the rising edge. It shifts for twice
the longest traced chain plus 128 cycles, so at least 382 bits of every
chain's pattern are compared at c1fd432.

Run on c1fd432
--------------

The final netlists of both routed levels of commit c1fd432 were simulated
together, the slice's netlist in each of the four slice copies:

.. code-block:: text

   make scan-shift-block \
     SCAN_SLICE_NETLIST=/var/cache/mataro-bin/snap_c1fd432/mbin_slice/final.v \
     SCAN_TOP_NETLIST=/var/cache/mataro-bin/snap_c1fd432/mbin_top/final.v

It took 151 s of wall time on one core (compile 10 s, 636 shift cycles
141 s) and 2.1 GB of memory. An earlier run of the same command took 138 s.
The machine was shared, and its load moves these times by about 10%. The
tool's closing lines:

.. code-block:: text

   scan chains: 20851 flops on chains 0 to 87, 20851 scan flops in the netlist, 0 on two chains, 0 on none
   SCAN CHAINS PASS
   scan shift: 636 cycles on chains 0 to 87
   scan shift: 20851 of 20851 scan flops on the chains
   SCAN SHIFT PASS
   scan shift: u_slice0, chains 0 to 15, 4056 flops counted, 16 of 16 chains pass
   scan shift: u_slice1, chains 16 to 31, 4056 flops counted, 16 of 16 chains pass
   scan shift: u_slice2, chains 32 to 47, 4056 flops counted, 16 of 16 chains pass
   scan shift: u_slice3, chains 48 to 63, 4056 flops counted, 16 of 16 chains pass
   scan shift: mbin_top, chains 64 to 87, 4627 flops counted, 24 of 24 chains pass

.. list-table:: Result by chain group, final netlists of c1fd432
   :header-rows: 1

   * - Group
     - Top chains
     - Chains passed
     - Flops shifted
     - Length and inversion equal to the netlist
   * - ``u_slice0``
     - 0 to 15
     - 16 of 16
     - 4,056
     - yes
   * - ``u_slice1``
     - 16 to 31
     - 16 of 16
     - 4,056
     - yes
   * - ``u_slice2``
     - 32 to 47
     - 16 of 16
     - 4,056
     - yes
   * - ``u_slice3``
     - 48 to 63
     - 16 of 16
     - 4,056
     - yes
   * - top, own
     - 64 to 87
     - 24 of 24
     - 4,627
     - yes

Each level's own chains also pass alone with the same script on the same
netlists: the slice in 18 s (``scripts/scan_shift.sh mbin_slice 0:15`` on its
final netlist) and the top with empty slice boxes in 21 s
(``scripts/scan_shift.sh mbin_top 64:87`` on its final netlist, with
``--slice-ports`` on the slice's placed netlist).

Run time
--------

The script used to shift for the level's scan flop count plus 128 cycles
(4,184 for the slice). For the block that would be 20,979 cycles, 70 to 80
minutes at the 4.5 to 4.9 cycles a second that the block simulates at. That
figure is worked out from the runs below, not run. The cycle count now follows
the longest chain of the trace instead, so Icarus and the stock cell models
stay. The conversion also drops the fill, tap and decap instances, which have
no pins: 770,988 in the top's final netlist and 71,440 in the slice's.

.. list-table:: Block at c1fd432, one core, single runs
   :header-rows: 1

   * - Conversion
     - Cycles
     - Wall time
     - Memory
   * - fill, tap and decap kept
     - 636
     - 157 s
     - 3.9 GB
   * - fill, tap and decap dropped
     - 636
     - 138 s
     - 2.1 GB

Failure case
------------

``make scan-shift-block-fault`` must fail. It builds a copy of the slice named
``mbin_slice_cut`` in which the 128th flop of slice chain 5 has its ``SI`` tied
low, and makes ``u_slice2`` an instance of it, leaving the other three copies
intact. On c1fd432 (142 s) both steps report top chain 37 and no other:

.. code-block:: text

   scan chains: chain 37: FAIL, u_slice2: scan path tied to 1'b0 in mbin_slice_cut after 127 flops (127 in u_slice2)
   chain 37: length 127, FAIL, 247 of 509 bits wrong, first at cycle 128
   SCAN SHIFT FAIL (2)
   scan shift: u_slice2, chains 32 to 47, 3929 flops counted, 15 of 16 chains pass

What is not covered
-------------------

- Capture is not simulated. ``scan_en`` stays at 1, so no functional path,
  capture cycle or change of ``scan_en`` is exercised.
- The simulation has no delays. Shift timing at 100 MHz, hold on the shift
  paths included, is left to static timing in shift mode. Each flop model
  carries a 20 ps output delay only so that flops on gated branches of a
  clock sample before their neighbours change.
- Both clocks come from one source, so the chain on ``reg_clk`` (chain 87)
  shifts in phase with the others. A tester's phase between the two clocks is
  not modelled.
- The SRAM macros and the top's eight flops without scan are not on any
  chain and are not tested by the shift.
- ``make scan-shift-mbin_slice`` reads the placed netlist. The slice's placed
  netlist of c1fd432 fails chain 0 there, because the tie-low net carries the
  name ``scan_out[0]`` and fights the port until the final stage renames it.
  The trace reports ``net scan_out[0] in mbin_slice has more than one driver``.
  Only the final netlists were simulated for this record.

Scan enable timing
------------------

``make scan-enable-timing`` times ``scan_en`` into every scan flop's SE pin
and every clock gate's test enable at SS, against one shift cycle less the
input delay that the shift constraints give ``scan_en`` (9,000 ps). Neither
sign-off mode times it, since both hold ``scan_en`` constant. The method and
the worst path are in ``runs/flat_timing_shift.rst``.

.. list-table:: Arrival of scan_en at SS, routed levels of c1fd432 (ps)
   :header-rows: 1

   * - Level
     - Enable pins
     - Worst arrival
     - Worst at a clock gate
     - Margin to 9,000 ps
   * - slice
     - 4,056 flops, 5 gates
     - 1,502.7 (``set1_rects[1]_reg``)
     - 914.1 (``u_set0_gate``)
     - 7,497.3
   * - top alone
     - 4,627 flops, 5 gates
     - 1,838.3 (``u_merge``, receive FIFO 2)
     - 1,341.3 (``g_slice_gate[2]``)
     - 7,161.7
   * - flat
     - 20,851 flops, 25 gates
     - 2,861.4 (``u_slice2/set1_rects[1]_reg``)
     - 2,272.9 (``u_slice2/u_set0_gate``)
     - 6,138.6

