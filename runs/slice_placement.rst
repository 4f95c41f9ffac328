Slice placement and density map
===============================

The slice was placed on the floorplan of the plan: two 2 x 2 macro blocks at
the west and east ends with facing pin edges, the transposer, scheduler and
encoder in the middle band. The outline was derived from the synthesized area
at 54% utilization and is smaller than the plan's estimate (142 x 100.44 um)
because the synthesized area came out at 3,093 um2 against 3,800.

Lines from the flow on commit 75bb730 (``make ci`` in a clean clone,
``build/mbin_slice/place.log``)::

   report: setup WNS -11.8 ps, TNS -267.3 ps at SS
   report: 25072 standard cells (4056 scan flops, 0 other flops, 5 clock gates), 2192 taps, 8 macros
   report: Vt share LVT 18.8%, RVT 70.6%, SLVT 10.6%
   report: cell area 3562.0 um2 with taps, core 12037.2 um2, macros 5617.9 um2, utilization 55.5%
   report: density map build/mbin_slice/place_density.png, 5 um bins, average 68.5%, 95th percentile 75.3%, peak 79.8%, 0 of 239 bins above 1.2 times the average

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - WNS (ps)
     - TNS (ps)
     - Utilization
   * - first placement
     - 128.736 x 93.960
     - -13.3
     - -545.6
     - 55.7%
   * - an intermediate slice RTL
     - 132.192 x 93.960
     - -10.6
     - -400.9
     - 55.4%
   * - committed slice RTL, commit 75bb730
     - 130.464 x 93.960
     - -11.8
     - -267.3
     - 55.5%

The density map (``mbin_slice_density.png``) shows the rows between the
macro columns and the middle band near the average, with no 5 um bin above
1.2 times it (peak 79.8% against an average of 68.5%), so design review
finding 7 (a packed middle band) does not occur. The worst paths run inside
the flush encoder, from its word stage into the run-end count register
(-11.8 ps); they are left for timing repair after the clock tree.

Hold at placement is not judged: the only misses (-1.45 ns) are scan inputs
with zero input delay and ideal clocks, which hold repair after the clock tree
handles. The abstract pin test passes on the slice's LEF (936 placements of
156 pins in R0 and MX on the top's tracks).
