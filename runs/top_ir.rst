Top power grid over the slices
==============================

Sign-off of the top built from a906073 (``runs/top_closure.rst``) read static
drop of 5.88% on VDD (41.2 mV at ``u_slice1``) and 6.41% on VSS (44.8 mV at
``u_slice3``), against the top's share of 2.0%. That run was the first to
count each slice's own power (37.2 mW a slice, 149 of the top's 172 mW).

What the solver's files showed
------------------------------

Read from ``build/signoff/mbin_top/ir/VDD.current.csv`` and
``VDD.voltage.csv`` of that run:

- Each slice is one instance with its power placed at the middle of each of
  its M6 supply pins (nodes at x = 234.576 um in ``u_slice1``, the slice's
  centre line). From there the current runs along the 0.288 um pin to the
  nearest crossing top M7 strap, 3.9 um away with M7 straps every 10.8 um:
  up to 3.0 mA in one M6 segment, about 15 mV on its own.
- The largest currents were in the M8/M9 mesh beside the bump sites: 12.7 mA
  in one 1.6 um M9 strap, 17.4 mA in one M8 segment. The straps of each rail
  ran every 21.6 um on both layers.
- Cells in the channel beside the slices read about 20 mV of drop, the slice
  nodes 41 mV.

Grid trials
-----------

Each trial rebuilt the grid with pdngen (``pdngen -ripup``, then the
candidate) on a copy of a906073's routed database in an OpenROAD session,
gave every instance the power that sign-off had used, fed the rail at the 40
bump sites of the sign-off configuration, and ran ``analyze_power_grid``.
The trial script stayed in the build folder and is not part of the flow; the
figure that counts is sign-off's on the rebuilt top. The first row repeats
sign-off's own figure (41.2 mV).

.. list-table:: Drop on VDD (VSS where given), trials on the top of a906073
   :header-rows: 1

   * - M7 straps
     - M8 and M9 straps
     - drop
   * - 0.544 um every 10.8 um (as built)
     - 1.6 um every 21.6 um (as built)
     - 41.2 mV (5.88%)
   * - 0.544 um every 2.7 um
     - 2.0 um every 7.2 um, 1.0 um apart
     - 11.6 mV (1.66%); VSS 11.2 mV (1.60%)

Earlier trials on the floorplan database, with only the slices and the
SRAMs powered (the top's standard cells draw 23 of the 172 mW), ranked the
changes; that model read 40.7 mV for the grid as built:

.. list-table:: Drop on VDD, slices and SRAMs only, floorplan database
   :header-rows: 1

   * - M7 straps
     - M8 and M9 straps
     - drop
   * - every 10.8 um
     - 1.6 um every 21.6 um
     - 40.7 mV
   * - every 5.4 um
     - 1.6 um every 21.6 um
     - 35.0 mV
   * - every 10.8 um
     - 2.0 um every 10.8 um
     - 23.1 mV
   * - every 5.4 um
     - 2.0 um every 10.8 um
     - 17.9 mV
   * - every 2.7 um
     - 2.0 um every 10.8 um
     - 15.8 mV
   * - every 5.4 um
     - 2.0 um every 7.2 um
     - 13.6 mV (VSS 12.3 mV)
   * - every 2.7 um
     - 1.6 um every 7.2 um
     - 13.1 mV
   * - every 2.7 um
     - 2.0 um every 7.2 um
     - 11.4 mV (VSS 11.1 mV)

M8 and M9 carry no signal, and the routed top of a906073 had 674 um of
signal wire on M7, so the denser straps take no routing that the top uses.
M7 widths are limited to the layer's width table (0.032 to 0.544 um), and
M8 and M9 to 2.0 um; wires over 1 um wide on M8 and M9 keep 1.0 um from
their neighbours by the spacing table, so the 2.0 um straps stand 1.0 um
apart. The bump sites keep their pitch (43.2 by 50.4 um for each rail); the
VDD sites move 0.6 um east, onto the centres of the wider straps, and
``scripts/bump_sites.tcl`` wrote them into the sign-off configuration again.

The grid of ``flow/mbin_top_pdn.tcl`` takes the last row: M7 straps every
2.7 um, M8 and M9 straps of 2.0 um every 7.2 um.
