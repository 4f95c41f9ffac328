Hand-off views of c1fd432
=========================

Chip integration places two copies of ``mbin_top`` from this database, one in
each geometry pipe. The second copy is mirrored about the y axis (MY), so that
its AXI4 edge faces L2. ``make handoff`` writes the views that the chip needs
into ``build/handoff``. This record covers the views built from the routed
levels of c1fd432, with that commit's constraints and flow scripts:

.. code-block:: text

   make -j3 handoff HANDOFF_SOURCE=/var/cache/mataro-bin/snap_c1fd432 HANDOFF_COMMIT=c1fd432 \
     HANDOFF=build/handoff_c1fd432 THREADS=1

The run took 41 s and started no flow stage. ``build/handoff_c1fd432/MANIFEST``
gives each view's checksum, the checkout (bd35607, dirty), the databases and
every stage stamp of the run.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
     - Size (c1fd432)
   * - layout
     - ``mbin_top.gds``, ``mbin_slice.gds``
     - the flow's ``final.gds``, checked by ``scripts/handoff_gds.py``
     - 139.2 MB, 39.6 MB
   * - abstract
     - ``mbin_top.lef``, ``mbin_slice.lef``
     - ``scripts/handoff_lef.tcl`` on ``final.odb``
     - 123 kB, 34 kB
   * - timing model
     - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the flow's views stage, one session a corner on ``final.odb`` and ``final.spef``
     - 442 kB, 142 kB each
   * - netlist
     - ``mbin_top.v``, ``mbin_slice.v``
     - the flow's ``final.v``; the top instantiates ``mbin_slice`` four times
     - 34.4 MB, 5.9 MB
   * - parasitics
     - ``mbin_top.spef``, ``mbin_slice.spef``
     - the flow's ``final.spef``
     - 69.8 MB, 44.9 MB
   * - constraints
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - ``scripts/handoff_sdc.tcl``, OpenSTA's ``write_sdc``
     - 2.6 MB (top), 62 kB (slice)

The Liberty views and both layouts are the flow's own files. Their stamps
(``views.sha``, ``gds.sha``) were computed again from the snapshot's
``final.odb`` and the scripts of c1fd432, and all four match, so each was made
from the database that it is handed off with. The models differ by corner as
they should, for example the rise delay from ``core_clk`` to ``axi_awvalid`` at
the smallest load reads 751.7, 558.1 and 446.6 ps at SS, TT and FF.

Abstracts
---------

Each abstract keeps the signal pins that ``write_abstract_lef`` writes, covers
each routing layer (M1 to M6 for the slice, M1 to M7 for the top) with
obstruction slabs that leave the pins' access open, and carries the supply
straps as the VDD and VSS pin shapes. The slice's supply pins are its M6 straps.
The top's are its M9 and M8 straps: 57 and 28 for VDD, 58 and 29 for VSS.
Every coordinate lies on the kit's 0.001 um manufacturing grid, as the outline
must ("LEF/DEF as a contractual interface for chip physical implementation",
section 2.5), and the obstructions stand for the area that routing must avoid
("LEF and DEF: the process specification and the design record of physical
design", section 2.3).

The flow's top abstract (``build/mbin_top/views/mbin_top.lef``) names the
M9 straps only. Its M8 straps are in neither a pin nor an obstruction, so a
chip router would see M8 free over the whole top. ``scripts/handoff_check_lef.py``
fails on it (``VDD on M9, expected M8, M9``) and passes on the hand-off
abstract. The slice's hand-off abstract equals the flow's but for the order of
its supply shapes.

Pin test
--------

``scripts/check_abstract_pins.py`` places every signal pin at three origins on
x multiples of 0.432 um and y multiples of 2.16 um in each orientation. The
top's width, 417.096 um, is an odd multiple of 0.216 um, so the M5 pins of a
mirrored copy stay on their tracks.

.. list-table:: Hand-off abstracts of c1fd432
   :header-rows: 1

   * - Orientation
     - ``mbin_top.lef`` (527 pins)
     - ``mbin_slice.lef`` (156 pins)
   * - R0
     - pass, 1,581 placements
     - pass, 468 placements
   * - MX
     - pass
     - pass
   * - MY
     - pass
     - fail, 345 of 468 off track
   * - R180
     - pass
     - fail, 345 of 468 off track

The slice is placed in R0 and MX only (``make check-pins-slice-handoff``), and
its width of 133.056 um is an even multiple of 0.216 um, so it can't be
mirrored about y. ``make check-pins-top`` now reads the hand-off abstract.

The script's outline test compared whole nanometres with a grid of one and
could never fail. It now tests the outline as it tests pin edges, and
``tests/cases/pins_outline_off_grid.lef`` (4.9685 um wide) fails where the
previous version passed it.

Layout
------

``scripts/handoff_gds.py`` compares every cell under ``mbin_slice`` in the
top's layout with the slice's own layout. On the flow's ``final.gds`` of the top
it failed on 153 cells. Streaming the top reads the slice's layout into a
layout that already holds the kit's cells, and KLayout adds the shapes of each
standard cell used at both levels to the cell of the same name, so those 153
cells hold every shape twice. The union of shapes on each layer is the same, so
the repeats change no mask geometry. The hand-off layout drops the second copy where a cell holds
exactly twice the slice's shapes, and the check then passes: four copies of
``mbin_slice``, 299,671 shapes in 159 cells, as in the slice's own layout. The
fix belongs in ``scripts/stream_gds.sh``, after which the hand-off step changes
nothing.

Constraints
-----------

Each SDC is the level's committed SDC, read in sign-off's form (``scan_en``
held by mode) on the routed database with the SS views, its SPEF and
propagated clocks, and written by ``write_sdc``. Port delays name the register
nearest the mean clock arrival at SS as their reference pin. Each file was
then read alone by ``sta`` with the hand-off netlist, SPEF and the slice's SS
model, sourcing nothing.

.. list-table:: Read-back at SS
   :header-rows: 1

   * - SDC
     - Unconstrained endpoints, original / read back
     - Setup worst / total, original
     - Read back
   * - ``mbin_slice_func``
     - 0 / 0
     - +14.14 / 0.00 ps
     - same
   * - ``mbin_slice_shift``
     - 5,256 / 5,256
     - +8,720.38 / 0.00 ps
     - same
   * - ``mbin_top_func``
     - 0 / 0
     - -16.72 / -97.62 ps
     - same
   * - ``mbin_top_shift``
     - 6,921 / 6,921
     - +688.71 / 0.00 ps
     - same

The shift-mode endpoints are the ones that the committed constraints leave
untimed behind the clock gates with ``scan_en`` at 1. The top's -16.72 ps is
the open setup miss at sign-off (``signoff/pending``).

Checks seen failing
-------------------

``make check-faults-handoff`` runs the pin test on the off-grid outline, the
LEF check on a top abstract with supply pins on M9 alone, and the layout check
on a top whose slice copies are empty; each fails. ``make
check-faults-handoff-views`` reads the slice's SDC without its output delays
(93 endpoints beyond the original, fail) and the stamps of a run whose slice
views stamp was changed (fail).

Not checked
-----------

- DRC and LVS were not run on the hand-off top layout with the second copies
  dropped. Sign-off checked the flow's layout.
- No chip-level tool has placed or routed against the abstracts. The pin test
  assumes copies at y multiples of 2.16 um.
- The reference registers of the SDC were chosen at SS. At FF, sign-off picks
  its own, which may differ.
- The Liberty models were not compared with flat timing of the routed levels.
- ``check-pins-top`` needs the routed top and is not in ``make signoff``.
