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

Placed netlists
---------------

``make scan-shift-mbin_slice`` and ``make scan-shift-mbin_top`` shift each
level's own chains. They read the placed netlist, or the final one with
``SCAN_STAGE=final``, of the run that ``SCAN_SOURCE`` names (``build`` by
default). On the slice's placed netlist the script failed chain 0, on the
release build of 9af8dfa as on c1fd432:

.. code-block:: text

   scan chains: chain 0: FAIL, net scan_out[0] in mbin_slice has more than one driver after 0 flops (no flops)
   chain 0: length 253, FAIL, 186 of 381 bits wrong, first at cycle 254
   scan shift: mbin_slice, chains 1 to 15, 3789 flops counted, 15 of 15 chains pass

The placed database is correct, but Verilog reads its netlist differently. The
RTL ties ``scan_out`` low until the chains are stitched, and when the flow
removes the synthesis buffers, the tie-low net takes the port's name
``scan_out[0]``. It still feeds six flops, so stitching leaves it in place and
puts the port on chain 0's output net ``\scan_out[0]138``. OpenROAD writes the
port as ``assign scan_out[0] = \scan_out[0]138 ;`` and the tie as
``TIELOx1_ASAP7_75t_L _43053_ (.L(scan_out[0]))``, so a Verilog reader sees
the tie drive the port against the chain. The final stage renames the net to
``scan_out_0__internal`` before it writes ``final.v``.

``scripts/scan_shift.sh`` now does the same before the trace and the
simulation. Where a port is assigned from another net and a net of the port's
name is still connected, it renames that net in a copy of the netlist
(``named.v`` in the output folder) and says so:

.. code-block:: text

   scan shift: net scan_out[0] in mbin_slice is not on its port, which is assigned from \scan_out[0]138; renamed scan_out_0__internal
   scan chains: chain 0: 253 flops, inverting (253 in mbin_slice)
   SCAN SHIFT PASS
   scan shift: mbin_slice, chains 0 to 15, 4042 flops counted, 16 of 16 chains pass

The copy differs from the placed netlist only in that name. A tie that drives
the port net itself is still a second driver and fails, as the failure case
below shows. The runs below read the release build of 9af8dfa
(``SCAN_SOURCE=/var/cache/mataro-bin/release_build3``), one core each.

.. list-table:: Own chains of each level, release build of 9af8dfa
   :header-rows: 1

   * - Netlist
     - Script
     - Nets renamed
     - Chains passed
     - Flops shifted
     - Wall time
   * - slice, placed
     - before (273d9c2)
     - none
     - 15 of 16
     - 3,789 of 4,042
     - 21 s
   * - slice, placed
     - now
     - 1
     - 16 of 16
     - 4,042
     - 29 s
   * - slice, final
     - now
     - 0
     - 16 of 16
     - 4,042
     - 24 s
   * - top, placed
     - now
     - 0
     - 24 of 24
     - 4,625
     - 23 s
   * - top, final
     - now
     - 0
     - 24 of 24
     - 4,625
     - 28 s
   * - block, final
     - now
     - 0
     - 88 of 88
     - 20,793
     - 204 s

The times are those of ``make scan-shift-mbin_slice`` and ``make
scan-shift-mbin_top`` with ``SCAN_OUT=build/small/scan_make``. The first row
ran the script of 273d9c2 alone, and the last ran the script as
``make scan-shift-block`` does, with ``--out build/small/scan_block``, in
2.1 GB. The renaming took under a second on the top's final netlist. The
block's simulation took 192 s against 141 s at c1fd432, on a shared machine,
and the difference was not examined further. The top's runs used the slice's
placed netlist for the empty slice boxes. The script of 273d9c2 was not run on
the other netlists.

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

``make scan-shift-fault`` must fail twice on the slice's placed netlist. It
first ties the input of slice chain 3 low, and then drops the line
``assign scan_out[0] = ...``, which leaves the tie-low cell as the port's only
driver, so no net is renamed. On the release build of 9af8dfa (43 s) each
case fails on its own chain and no other:

.. code-block:: text

   chain 3: length 253, FAIL, 197 of 381 bits wrong, first at cycle 255
   scan shift: 0 nets renamed
   scan chains: chain 0: FAIL, scan path driven by TIELOx1_ASAP7_75t_L _43053_.L in mbin_slice after 0 flops (no flops)
   chain 0: length 0, FAIL, 319 of 634 bits wrong, first at cycle 1
   scan-shift-fault: the scan shift failed on the cut chain and on the tied port, and on no other chain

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
- The renaming of a net that carries a port's name (see "Placed netlists")
  reads the netlist as OpenROAD writes it. A hand-written netlist in which a
  port is assigned from one net and also driven under its own name would be
  shifted as if the second driver were a separate net.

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

