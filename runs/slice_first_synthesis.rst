Slice first synthesis and the group width
=========================================

The slice was synthesized at both group widths that the architecture accepts,
with the SRAMs as black boxes and cells mapped at the slow corner. The count
decides ``GROUP_WIDTH``, which must bring the slice nearest 28,000 cells.

.. list-table::
   :header-rows: 1

   * - GROUP_WIDTH
     - Mapped cells (8 macros, 5 clock gates)
     - Flops
     - Standard-cell area
     - Pre-layout worst slack at SS
   * - 32
     - 27,014
     - 4,050
     - about 3,150 um2
     - +68 ps
   * - 16
     - 22,420
     - 3,237
     - about 2,590 um2
     - +45 ps

``GROUP_WIDTH`` stays at 32. It is nearer 28,000 cells, and at 16 every tile
needs eight passes a batch, which bounds the sustained merge rate at 2.0
before the final passes and the AXI traffic are counted, so it could not meet
the specification's 2.0. The flow's own synthesis of the committed RTL
(``make slice``) gives 24,794 cells including the macros (``synth_stat.txt``).
The two counts come from different synthesis scripts, the first a scratch
mapping with every flop on one cell.

What was not run: a placement at 16.
