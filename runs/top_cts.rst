Top clock tree
==============

The top's clock tree was first built in a scratch folder with the slice's
placed views, then by ``make top-gds`` with the routed slice's views. Three
faults of the flow showed up, and each was fixed before the run that counts.

The placed slice's view gave the slice a ``max_clock_tree_path`` of 5,644 ps,
because its clock net has no tree yet. The tree builder balances a hardened
block's pin against that figure, so it added 585 delay buffers and clocked the
top's registers about 7.3 ns late (setup -6,884 ps after the tree). The top's
tree now reads only the routed slice's views, whose clock tree path is 264 ps
at SS (``make`` takes the top's tree stage from ``build/mbin_slice/views``).

The batch table's SRAM sits on ``core_clk`` itself, behind wire buffers that
placement put on the clock port's net. The search for a register leaf stopped
at the first of them and found none. It now walks through every buffer and
keeps only leaves that clock registers, so an SRAM never joins a slice's
branch.

Global route stopped on ``No access point for u_slice0/bin_close`` (DRT-0073)
for the two slices in the west column. ``bin_close`` is the topmost west pin,
and above it lies the abstract's widest obstruction slab, which needs the
wide-metal spacing of 0.072 um on M4 where the cutout gave 0.024. The abstract
now clears every pin by three times the layer's minimum spacing, and pin
access passes on all four slices.

Figures of ``make top-gds`` at its tree stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS (ps)
     - SS hold WNS (ps)
     - FF setup WNS (ps)
     - FF hold WNS / TNS (ps)
   * - placement (ideal clocks)
     - -4.7 / -16.5
     - not judged
     - not judged
     - not judged
   * - clock tree, before repair
     - -188.5 / -11,561
     - -52.6
     - +99.3
     - -56.4 / -3,006
   * - clock tree, after repair
     - -31.2 / -167.4
     - +7.4
     - +110.6
     - +6.0 / 0

The registers arrive between 265 ps (the slice pins, early by the slices' own
insertion) and 628 ps at SS; the mean is 544.8 ps. The worst paths run from
``axi_wready`` into the AXI master's beat counters. The port budget counts from
the mean arrival, and the tree clocks those counters about 70 ps earlier, so
the path loses that much of its 550 ps budget. The ECO stage's port-register
step is meant for this, and has not run on the top.

The first global route of the top did not converge. The router ran its 50
extra iterations to remove overflow, then started again with the clock nets'
non-default rules disabled (``GRT-0273 Disabled NDR (to reduce congestion) for
net: flush_clk``), and the run was stopped after about 70 minutes, in the
second round. Its capacity table shows the 25% adjustments on M2 to M7 and
about 28 to 33% fewer resources after blockages. The top is 14% utilized, so
the overflow is local. Not yet examined: the congestion map. The places to
look first are the slices' west pin edges, 156 pins on M4 at 0.192 um pitch
facing 10.8 um channels, and the east strip around the staging SRAMs.
