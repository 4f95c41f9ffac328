Release 1.1.1 builds
====================

Release 1.1.1 makes the timing models a parent can sign off with. It changes
no RTL. Commit 5131ffb writes each level's views as a late and an early
Liberty a corner, measures the clock-to-output tables on the routed level at
every load, keeps each setup and hold value at its worse end over 10 to 60 ps
of input transition, and times the top's resets by recovery and removal
against their clocks instead of a maximum delay that ignores clock latency.
The causes, traced on the routed databases of release 1.1, and the new views
written from those databases are in ``runs/models.rst``, "Early and late
views"; the method and tolerances are in the integration notes, Timing
models.

The reset constraints on release 1.1's layout
---------------------------------------------

Build 3 (a clean build of 808ff5e, with the layouts of d80eb23) was signed
off again with the top's constraints of 5131ffb, in a scratch checkout whose
``build/`` pointed at it (``signoff run signoff/mbin_top.toml --only
sdc,constrained,exceptions,slack`` and ``--only clocks,sdc``):

- ``constrained`` and ``exceptions`` passed with the resets timed against
  their clocks and no exception on them.
- ``sdc`` failed until ``signoff/mbin_top.toml`` gave each reset a
  ``[[timing.port]]`` budget (``core_rst_n: no [[timing.port]] gives
  input_ns``); with them it passed (21 of 21), and ``clocks`` passed (16 of
  16).
- ``slack`` failed removal at 5 of 6 endpoints, -60.6 ps at SS on
  ``core_rst_sync_n_reg/RESETN``, since build 3's flow had no removal check to
  repair. The layout of release 1.1.1 is built with these constraints, and
  its hold repair sees the removal checks: in run R below, the ECO's second
  round, whose sessions read them, repaired build 3's removal misses to a hold
  of +26.6 ps at FF.

The top's ECO rejects a round
-----------------------------

Run R ran the commands of ``make check-faults-eco-rounds-mbin_top`` by hand
on a copy of build 3's top ``eco.odb`` (case folder
``build/cases/eco_rounds_port``), with ``tests/cases/eco_port_slew_top.sdc``:
the top's constraints without clock uncertainty, so that the ECO's setup and
hold margins leave the timing alone, and with a slew limit of 2 ps on
``scan_out[40]``, which no driver meets through that port's wire. It took
1 h 13 min on 4 threads beside other runs:

.. code-block:: text

   report: ECO round 1 changed the pins or cells of 20 nets
   report: 0 router violations left after ECO round 1, detailed route 1881 s in 1 attempts
   report: eco round 1 scores -77.6 ps (setup 49.0 ps, hold -77.6 ps), 2 electrical violations
   report: ECO round 2 changed the pins or cells of 13 nets
   report: 0 router violations left after ECO round 2, detailed route 2047 s in 1 attempts
   report: eco round 2 scores 26.6 ps (setup 49.0 ps, hold 26.6 ps), 2 electrical violations
   FLOW-ERROR: each of the 2 ECO rounds left electrical violations; their databases are eco_round*.odb

Each round was rejected for the slew limit at SS and FF and no ``eco.odb``
was written, which is what the target checks. The first round was scored
36 minutes after the start. The case's constraints source
``constraints/mbin_top.sdc``, which changed to the reset constraints of
5131ffb while the run was going: the extraction of the routed input read the
old ones, and the later sessions the new ones, so round 1 scored build 3's
removal misses (-77.6 ps) and round 2 repaired them. The rounds' rejection
does not depend on it. The first top case, from the routed database with a
fanout limit of 12 (run Q, ``runs/top_margin.rst``), stays as ``make
check-faults-eco-rounds-mbin_top-fanout`` and has not been seen to pass.

CI
--

A fresh clone of 4873c9d with ``build/`` empty and an empty ``HOME`` passed
``.ci/run`` in 1,415 s, beside the clean build below and run R.
