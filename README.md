# Mataro-BIN

Mataro-BIN is the bitmask binning writer of a tile-based phone GPU. For every
batch of up to 128 primitives it records, for each 32 x 32 pixel screen tile,
one bit per primitive whose bounding box touches the tile, and writes each
closed batch to memory as an offset table and one dense or run-length record
per tile, through an AXI4 write master. Four hardened slices (`mbin_slice`)
bin the tiles under one top (`mbin_top`), on ASAP7 at 1.0 GHz, with 35 SRAM
macros of the new memory release (no `fakeram_256x128`).

![Routed top](runs/mbin_top_final.png)

The routed top of c1fd432 (run recorded in `runs/top_closure2.rst`): four slices in a 2 x 2 cluster, the intake in the west
strip, the flush streams in the centre channel, and merger, AXI master,
staging macros and registers in the east strip.

## Targets and results

Each figure names the run that gave it (records in `runs/`). The slice is
signed off: its whole sign-off run reads `SIGNOFF PASS` at ef09e6f
(`runs/slice_signoff.rst`). The top is not: its whole run on the top built
with the flow of c1fd432 passes 28 checks and stays open on setup alone,
-16.7 ps at SS on 14 endpoints (`runs/top_closure2.rst`); its idle power,
which sign-off does not judge, misses the 15% target. Every figure
rests on the typical-only SRAM timing views, so timing figures are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off | slice: +14.1 ps (sign-off, ef09e6f); top: -16.7 ps, 14 of 9,684 endpoints (sign-off, c1fd432) | `runs/slice_signoff.rst`, `runs/top_closure2.rst` |
| hold at every corner | slack >= 0 | slice: met at SS, TT and FF, +5.9 ps worst (sign-off, ef09e6f); top: met at SS, TT and FF, +11.8 ps worst (sign-off, c1fd432) | as above |
| clock uncertainty, port budgets, derates | locked limits | slice and top: sign-off's `sdc`, `constrained` and `exceptions` pass | as above |
| flush latency | <= 20 core cycles | 18 | bench run `latency` |
| merge rate, sustained workload | >= 2.0 columns a cycle | 3.576 | bench run `workload` (45b2d78) |
| merge rate, dense batches | (second review, case 4) | 2.77, 0.962 W beats a cycle | bench run `backpressure` |
| slice size | about 28,000 cells | 24,094 synthesized, 25,412 routed with 2,236 taps | `runs/slice_eco.rst` (ef09e6f) |
| top's own size | about 15,000 cells | 26,619 after synthesis, 33,096 routed: open | `runs/top_closure2.rst` |
| slice outline and utilization | about 1.4:1 at 54% | 133.056 x 96.12 um (1.38:1), 54.3% routed | `runs/slice_signoff.rst`, own utilization check |
| top outline | about 2:1, channels <= 12 um | 417.096 x 208.44 um (2.00:1), channels 10.8 and 11.88 um | `runs/top_grt.rst` |
| SLVT share | <= 32% of cells | slice 6.2% (final netlist, ef09e6f); top 5.1% (final netlist, c1fd432) | own SLVT check |
| idle power | <= 15% of full load, standard cells | slice 0.8% (ef09e6f); top 18.0% (1.816 of 10.091 mW, c1fd432): open | `runs/slice_signoff.rst`, `runs/top_closure2.rst` |
| static IR drop | <= 1.0% slice, 2.0% top | slice 0.43% (VDD), 0.36% (VSS) (ef09e6f); top 1.65% (VDD), 1.59% (VSS) at the slices (c1fd432) | sign-off `ir`, `runs/top_ir.rst` |
| withdrawn macro | absent everywhere | absent from both levels' final netlists, the slice's LEF, both GDS and the installed macro set; 35 macros as planned (c1fd432) | `scripts/check_macro_set.sh` |
| DRC, LVS, routing | clean | slice: DRC, LVS and routing pass (sign-off, ef09e6f); top: DRC, LVS and routing pass with the final slice's GDS merged (sign-off, c1fd432) | sign-off `drc`, `lvs`, `routing` |
| testbench | passes on RTL | 12 of 12 runs, also on both levels' final netlists; lines and branches 100% at both levels; mutants 90% and 90% (top), 90% and 85% (slice) | `runs/mutants.rst` |
| slice pins on the top's tracks | every pin in R0 and MX | on track | `make check-pins` in `make ci` |
| scan chains | one clock each, about 300 flops at most | slice: 16 chains of 246 to 254 flops, all 4,056 flops shift on the final netlist (ef09e6f); top: 24 own chains, all 4,627 shift on the final netlist (c1fd432) | `scripts/scan_shift.sh` |

The slice's figures come from the levels built at ef09e6f and recorded at
ce1c5f0; the slice rebuilt by make at c1fd432 is byte-equal to it (final
netlist, DEF, GDS, timing views). The top's figures come from the top built by
`make -j2 top-gds THREADS=8` at c1fd432 in one run (`runs/top_closure2.rst`),
recorded at the commit that adds that record.

## Status

The slice is signed off (`SIGNOFF PASS`, ef09e6f, equal layout at c1fd432);
the top is not. The RTL is frozen at 45b2d78 (see `doc/plan.rst`). Both levels
are routed and streamed, and each has a whole sign-off run with its figures
recorded in `runs/signoff.csv`.

Closed:
- The slice: whole sign-off `SIGNOFF PASS` (27 checks) at ef09e6f, with its
  ECO repairing 60 ps above zero before the reroute (`runs/slice_eco.rst`,
  `runs/slice_signoff.rst`); own checks on its final netlist pass (scan shift,
  SLVT, utilization, idle power).
- The top's static drop: 1.65% and 1.59% against 2% with M7 straps every
  2.7 um and M8/M9 straps of 2.0 um every 7.2 um (`runs/top_ir.rst`,
  `runs/top_closure2.rst`).
- The top's slew (no pin over, worst 0.287 ns), port skew (33.4 ps against
  50 ps), routing, DRC, LVS, crossings, equivalence and gate-level simulation
  at sign-off (c1fd432).
- The top's reset crossing: the two port registers that the raw reset clears
  are a crossing of their own (`crossings` passes on the routed top).
- Flat timing hold across the hierarchy: +20.5 ps at SS and +7.3 ps at FF on
  the levels of c1fd432; the top's scan chains shift all 4,627 flops on its
  final netlist.
- RTL of every unit at full size, with all 35 macros; the withdrawn
  `fakeram_256x128` is absent from the installed macro set and every netlist,
  LEF and GDS built.
- Bench, coverage and mutant bars at both levels; coverage runs in CI.
- The top's global route: the first one did not converge; the floorplan now
  keeps logic out of the centre channel and routes with no overflow
  (`runs/top_grt.rst`).
- The slice's clock slew, scan-enable slew and hold misses of the first routed
  slice (`runs/slice_eco.rst`), and its utilization (54.3% against 54%).
- Own scripts, each seen failing on a bad input (`make check-faults-own`,
  `make check-faults-layout`): SLVT share, utilization and outline, macro set,
  flat timing, clock tree report, idle power, scan shift, four-state reset, and the reset-release proof behind the top's one multicycle path (`make prove-release`).

Open (each with its figure in `signoff/pending`):
- Top (c1fd432): setup -16.7 ps at SS on 14 endpoints, in the intake
  (`open_height_m1[4]_reg` to `u_intake.stage1_word[14]_reg`, behind a 129 ps
  hold cell that hold repair put on a net shared with a local branch) and from a
  register behind `axi_wready` through a chain of seven repair buffers into
  the write data register; the ECO repairs to +7.3 ps and its reroute of
  every signal net gives 24 ps back. Flat timing reads the same -16.7 ps.
- Top idle power 18.0% of full load against 15%: the free-running core_clk
  tree and the registers it clocks while no batch is open; gating them is an
  RTL change not yet made.
- The top's own cell count is twice the plan.
- The slices' scan chains are not simulated through the top; flat timing's
  shift mode stays unconstrained behind the clock gates (OpenSTA).
- Six slice-level mutant survivors stay, each with its reason in
  `runs/mutants.rst`.
- A second ECO round of the top stopped with signal 11 in OpenROAD's
  incremental global route on the top of a906073, so the top runs one round.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/slice`, `rtl/top` | the RTL, one module per file |
| `rtl/lib` | wrappers of the SRAM macros, the clock gate and the synchronizers |
| `rtl/macros` | simulation models of the two SRAM macros (not synthesized) |
| `model/` | reference model of the block, used by the testbench |
| `tb/` | self-checking top-level testbench, twelve runs |
| `tests/four_state` | four-state reset simulation in Icarus |
| `tests/cases` | inputs that the project's own checks are shown failing on |
| `constraints/` | SDC of each level, both modes (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | set-up of the installed macro set and the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items (`pending`) |
| `doc/` | specification (`plan.rst`), interface, design review table, bank map |
| `runs/` | the run table, run records, layout pictures |

## Tools

The flow uses the tools installed on the chip-design machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3,
with the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. The `signoff`
command installed on the machine is the project's sign-off and is required:
`make function`, `make early`, `make signoff` and CI call it. The idle-power
figure uses sign-off's own power check over the bench's idle window
(`make idle-power`, `-D power_window=idle`), and `scripts/idle_power.py`
compares its standard-cell power with the whole run's.

The own checks (`make check-slvt`, `check-utilization`, `check-macro-set`,
`flat-timing`, `report-clock-tree`, `idle-power`, `scan-shift-*`) cover the
targets that sign-off does not measure. Flat timing in shift mode is known to
fail in OpenSTA, which passes no clock edge through a clock gate whose test
enable is held at 1, so the registers behind the gates are unconstrained there.

## Use

```
make slice             # slice: synthesis, floorplan, power grid, placement, early abstract
make slice-gds         # slice: clock tree, routes, fill, GDS and the routed views
make top               # top through placement, reading the slice's early abstract
make top-gds           # top: clock tree to GDS, reading the routed slice's views
make signoff           # sign-off runs of the slice, then the top
make handoff           # GDS, LEF, Liberty, netlists, SPEF and SDC in build/handoff
make function          # sign-off's lock, design and bench checks at both levels
make ci                # what CI runs (.ci/run)
```

`build/` holds every result and is rebuilt from the committed files. Stages
rerun when the content of their inputs changes. `THREADS` (default 4) pins the
thread count of each tool run.

The test command, run by `.ci/run`, is `make ci`. It runs the locked-limits
comparison, the own checks on their failing inputs, sign-off's `lock`,
`design`, `bench`, `coverage` and `mutants` checks at both levels, the slice flow through
placement with its floorplan check and the abstract pin test, and
`signoff run --early` on the placed slice and the synthesized top.
