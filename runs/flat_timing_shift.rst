Flat timing in shift mode, and scan enable timing
=================================================

Flat timing (``make flat-timing``, ``scripts/flat_timing.sh``) times the top
with four copies of the slice, from the final netlists and SPEFs of both
levels, in one OpenSTA session for each mode and corner. The constraints are
``constraints/mbin_top.sdc``. Shift mode holds ``scan_en`` at 1 by case
analysis and clocks ``core_clk`` at 100 MHz. Every figure below comes from
the routed levels of c1fd432, with ``FLAT_SLICE``, ``FLAT_TOP`` and
``FLAT_PLATFORM`` pointing at that build's level folders and ``THREADS=3``.

What was seen
-------------

With the scripts of bd35607, shift mode failed at SS and at FF on the same
lines:

::

   Warning: There are 41489 unconstrained endpoints.
   flat_timing: shift SS: problem, no setup path crosses a slice boundary
   flat_timing: shift SS: problem, no hold path crosses a slice boundary

The endpoints were those of the registers behind the five gates of
``u_slice_clock`` (8,644 in each slice copy, 3,489 in ``u_axi_wr`` and
2,947 in ``u_merge``, among others) and 252 output ports that they drive. ``core_clk`` did reach
their clock pins, but only its falling edge. The rising-edge flops behind a
gate therefore neither launched nor captured.

Cause
-----

The kit's ICG cells give GCLK three timing arcs from CLK. As the timer
reads them (``report_edges`` on the flush gate):

::

   CLK -> GCLK combinational
     ^ -> ^ 25.51:27.84
     v -> v 24.74:26.69
   CLK -> GCLK combinational
     Condition: !ENA*!SE
     v -> v 24.74:26.69
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 24.47:26.38

The arc without a condition is the default arc, which Liberty applies only
where no condition of the other arcs holds. With SE held at 1, the
condition ``(ENA) + (!ENA * SE)`` is true for either value of ENA, so
OpenSTA turns the default arc off and keeps the conditional one. That arc
has a falling edge only, and no other arc carries the rise. In functional
mode SE is 0, the condition reduces to ENA, which is unknown, and the
default arc stays on.

The fault is in the cell model as the timer reads it, not in the flat run.
A diagnostic session on the slice alone (its final netlist and SPEF of
c1fd432, ``constraints/mbin_slice.sdc`` in shift mode, the kit's Liberty as
installed) leaves 5,256 endpoints unconstrained in the same way. That
session is not kept as a script. Sign-off's timing constrains those
registers because it reads its own copy of the sequential libraries, in
which the falling arc has no condition. The flat script read the kit's
files directly. The slice SDC, the order of the SPEF and constraints, the
case value on SE and the clock port play no part. The same OpenSTA passes
the rising edge through the same gate once the condition is gone, so no
case of a timer fault is kept.

Fix
---

``scripts/flat_timing.tcl`` now writes a copy of the corner's three
sequential libraries under its output folder (``liberty/MODE_CORNER``),
with the condition ``(ENA) + (!ENA * SE)`` removed from the falling GCLK arc
of each ICG cell, and reads the copies instead. It fails when a library
holds an ICG cell without that condition. Each session logs:

::

   flat_timing: shift SS: test-mode condition dropped from the falling GCLK arc of 30 clock gate cells
   flat_timing: shift SS: 0 unconstrained endpoints

``constraints/mbin_top.sdc`` needs no change. The script already failed on
any warning of ``check_setup``. It now also prints the count of
unconstrained endpoints in each session and in its verdict.
``make check-faults-flat-shift`` shows it failing on
``tests/cases/flush_clock_stopped.sdc``, which stops the clock at the
flush gate (7,974 unconstrained endpoints, 3,800 register pins without a
clock).

.. list-table:: Flat timing with the scripts of bd35607 (before) and now (after), routed levels of c1fd432 (ps)
   :header-rows: 1

   * - Mode and corner
     - Unconstrained, before
     - Unconstrained, after
     - Setup WNS, before
     - Setup WNS, after
     - Hold WNS, before
     - Hold WNS, after
   * - func, SS
     - 0
     - 0
     - -16.7
     - -16.7
     - +20.5
     - +20.5
   * - func, FF
     - 0
     - 0
     - +164.2
     - +164.2
     - +7.3
     - +7.3
   * - shift, SS
     - 41,489
     - 0
     - +688.7
     - +688.7
     - +58.5
     - +20.5
   * - shift, FF
     - 41,489
     - 0
     - +788.8
     - +788.8
     - +24.7
     - +7.3

Shift mode now passes at both corners. Its worst setup path is the bound
on ``core_rst_n`` into ``axi_bready_reg``, the same in both modes. Its
worst hold is now that of functional mode (``axi_wready`` into
``axi_wdata[70]_reg``), since the registers behind the flush gate are timed. The
worst shift paths across a slice boundary are ``scan_in[30]`` into
``u_slice1`` at +8,366.6 ps (SS) for setup, and
``bin_word[38]_reg`` into ``u_slice2`` at +51.7 ps (FF) for hold. Flat
timing as a whole still fails, on the top's own functional setup miss at SS
(TNS -97.6 ps).

Hand-off SDC read-back
----------------------

The read-back of each hand-off SDC (``scripts/handoff_sdc_check.tcl``, run by
``make handoff``) reads the kit's Liberty as installed, as an integrator
would. It compared the unconstrained endpoints with those of the original
constraints on the same files, so the top's shift SDC passed with 6,923 of
them and the slice's with 5,240, and neither count said whether the SDC would
constrain those registers under a clock gate model that passes the rising
edge.

The make rule now runs the check twice for each level and mode. The second
session (``ICG_CONDITION=dropped``) writes the same copies of the three SS
sequential libraries as flat timing, without the condition on the falling
GCLK arc, and fails if any endpoint is left unconstrained. Both sessions end
with the count in their verdict:

::

   sdc check: PASS mbin_top shift, 6923 endpoints unconstrained with the kit's Liberty as installed
   sdc check: PASS mbin_top shift, 0 endpoints unconstrained with the ICG test-mode condition dropped

.. list-table:: Unconstrained endpoints of the hand-off SDCs at SS, release build of 9af8dfa
   :header-rows: 1

   * - Level and mode
     - Kit's Liberty
     - Condition dropped
     - Setup WNS, both readings (ps)
   * - top, func
     - 0
     - 0
     - +3.78
   * - top, shift
     - 6,923
     - 0
     - +696.69
   * - slice, func
     - 0
     - 0
     - +35.30
   * - slice, shift
     - 5,240
     - 0
     - +8,707.81

The figures come from ``make`` on the four SDC views with
``HANDOFF_SOURCE=/var/cache/mataro-bin/release_build3 HANDOFF_COMMIT=9af8dfa
HANDOFF=build/small/handoff HANDOFF_WORK=build/small/handoff_work THREADS=2``
(178 s for all four, eight check sessions of 8 to 14 s). The written SDCs
equal those of the release's own hand-off below their title line, though the
top's two timing derates of the 64x28 SRAM come out in another order. The top
is read with the slice's Liberty view, so its counts leave out the slices'
own registers.

``make check-faults-handoff-views`` still fails the slice's functional SDC
without its output delays (92 endpoints beyond the original). It now also
reads the slice's shift SDC without the output delays of the 88 ports behind
clock gates. The first reading passes, since those ports were already
unconstrained there, and the second fails:

::

   sdc check: PASS mbin_slice shift, 5240 endpoints unconstrained with the kit's Liberty as installed
   sdc check: FAIL, 88 endpoints unconstrained with the ICG test-mode condition dropped, first {flush_data[0]} {flush_data[10]} {flush_data[11]} {flush_data[12]} {flush_data[13]}

Scan enable timing
------------------

Sign-off holds ``scan_en`` constant in both modes, and the flow drops setup
from it, so its paths to the scan flops' SE pins and the clock gates' test
enables were never timed. ``make scan-enable-timing``
(``scripts/scan_enable_timing.tcl``) times them at SS on the slice alone,
the top alone (slice by its Liberty view) and flat. It reads the shift
mode's constraints in the flow's variant, where ``scan_en`` is free with an
input delay of 1,000 ps, removes the setup exception from ``scan_en``, and
launches ``scan_en`` once more from a virtual clock at 0 ps. The worst
arrival at any enable pin must fit in one shift cycle less that input
delay, 9,000 ps. The figure leaves out the pin's setup time (62.7 ps at
the worst flop) and the skew between the capturing register and the mean
clock arrival that the input delay counts from.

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

The worst flat path leaves the top's ``scan_en`` port through two hold
buffers (106.3 and 118.2 ps), reaches ``u_slice2`` after 1,320 ps, and then
runs through the slice's own hold buffer and thirteen more buffers. Every enable pin at every level is reached from ``scan_en``, and
none is tied. ``make check-faults-flat-shift`` also shows the script
failing with the shift cycle set to 2 ns:

::

   scan_enable_timing: mbin_slice: FAIL, worst arrival 1502.7 ps exceeds the budget of 1000.0 ps by 502.7 ps

Not checked
-----------

- The bad input for flat timing stops a clock by constraint. It does not
  restore the kit's condition, since the script reads only its own copies.
- ``scan_en`` is timed for setup at SS only. Its hold at FF and its arrival
  at the slices' ``scan_en`` pins in the top alone are not reported.
- The hand-off read-back judges unconstrained endpoints and setup at SS. It
  reports no hold figure and reads no FF corner, in either reading.
- The run times were 262 s for ``make flat-timing`` (four sessions), 56 s
  for ``make scan-enable-timing`` and 65 to 75 s for
  ``make check-faults-flat-shift``.
