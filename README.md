# Mataro-BIN

Mataro-BIN is the bitmask binning writer of a tile-based phone GPU. For every
batch of up to 128 primitives it records, for each 32 x 32 pixel screen tile,
one bit per primitive whose bounding box touches the tile, and writes each
closed batch to memory as an offset table and one dense or run-length record
per tile, through an AXI4 write master. Four hardened slices (`mbin_slice`)
bin the tiles under one top (`mbin_top`), on ASAP7 at 1.0 GHz, with 35 SRAM
macros of the new memory release (no `fakeram_256x128`).

![Placed top](runs/mbin_top_place_small.png)

The placed top at commit 65ba26f (`runs/mbin_top_place.png`): four
slices in a 2 x 2 cluster, the intake in the centre channel, merger, AXI master,
staging macros and registers in the east strip.

## Targets and results

Each figure names the commit and the run that gave it (records in `runs/`).
Nothing is signed off yet. The slice has been routed and run through sign-off
once (`SIGNOFF OPEN`); the top has a clock tree and no routing. Placement
figures use ideal clocks, and every figure rests on the typical-only SRAM
timing views, so they are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off | slice, routed and extracted: -65.0 ps (sign-off); top after its clock tree: -31.2 ps | `runs/signoff_first.rst`; `make top-gds` (stopped in global route, `runs/top_cts.rst`) |
| hold at every corner | slack >= 0 | slice, routed: -8.0 ps at FF, -2.9 ps at TT, one shift path (sign-off); top after its clock tree: +6.0 ps at FF | `runs/signoff_first.rst` |
| clock uncertainty, port budgets, derates | locked limits | slice: sign-off's `sdc`, `constrained` and `exceptions` pass on the routed slice; top: pass in the early run | `runs/signoff_first.rst`; `make ci` |
| flush latency | <= 20 core cycles | 18 | bench run `latency`, also in `runs/signoff_first.rst` |
| merge rate, sustained workload | >= 2.0 columns a cycle | 3.576 | bench run `workload` (45b2d78) |
| merge rate, dense batches | (second review, case 4) | 2.77, 0.962 W beats a cycle | bench run `backpressure` |
| slice size | about 28,000 cells | 24,094 synthesized, 25,412 placed and routed with 2,200 taps | `runs/signoff_first.rst` |
| top's own size | about 15,000 cells | 26,619 after synthesis, 28,835 after the clock tree: open | `make top-gds` |
| slice outline and utilization | about 1.4:1 at 54% | 129.6 x 93.96 um (1.38:1), 55.6% placed, 57.3% routed | `runs/slice_route.rst`, `make check-utilization-mbin_slice` |
| top outline | about 2:1, channels <= 12 um | 408.456 x 204.120 um (2.00:1), channels 10.8 and 11.88 um | `make top` floorplan check |
| SLVT share | <= 32% of cells | slice 10.5% of logic cells on the final netlist; top 9.3% after its clock tree | `make check-slvt-mbin_slice SLVT_STAGE=final` |
| idle power | <= 15% of full load, standard cells | slice 1.0% (0.056 mW idle against 5.53 mW at full load; the top gates the slice's clock when no batch is open); top not measured | `make idle-power-mbin_slice`, `runs/signoff_first.rst` |
| static IR drop | <= 1.0% slice, 2.0% top | slice 0.35% (2.45 mV) from its M6 pins; top not measured | `runs/signoff_first.rst` |
| withdrawn macro | absent everywhere | absent from both synthesized netlists, the slice's final netlist, LEF and GDS, and the installed macro set | `scripts/check_macro_set.sh` |
| DRC, LVS, routing | clean | slice: 0 DRC violations, LVS clean, 0 router violations | `runs/signoff_first.rst` |
| testbench | passes on RTL | 12 of 12 runs, also on the slice's synthesized and final netlists; lines and branches 100% at both levels; mutants 90% and 90% (top), 90% and 85% (slice) | `runs/mutants.rst`, `runs/signoff_first.rst` |
| slice pins on the top's tracks | every pin in R0 and MX | on track; `bin_close` now has an access point at the top | `make check-pins` in `make ci` |
| scan chains | one clock each, about 300 flops at most | slice: 16 chains of 246 to 254 flops, all 4,056 flops shift (placed netlist); top: 24 own chains of 113 to 197 flops, all 4,627 shift at 65ba26f | `make scan-shift-mbin_slice`; `make scan-shift-mbin_top` at 65ba26f |

The figures above come from the commit that adds `runs/signoff_first.rst`.

## Status

The design is not signed off. The RTL is frozen at 45b2d78 (see
`doc/plan.rst`). The slice is routed and streamed, and its first sign-off run
is open on three checks. The top has its clock tree; its first global route
did not converge and was stopped (`runs/top_cts.rst`).

Closed:
- RTL of every unit at full size, with all 35 macros; the withdrawn
  `fakeram_256x128` is absent from the installed macro set and every netlist,
  LEF and GDS built.
- Bench, coverage and mutant bars at both levels; coverage runs in CI.
- Slice sign-off: 24 checks pass on the routed slice, among them DRC, LVS,
  routing, power, IR (0.35%), equivalence, gate-level simulation and crossings.
- Own scripts, each seen failing on a bad input (`make check-faults-own`,
  `make check-faults-layout`): SLVT share, utilization and outline, macro set,
  flat timing, clock tree report, idle power, scan shift, four-state reset.

Open (each with its figure in `signoff/pending`):
- Slice: setup -65.0 ps at SS, hold -8.0 ps at FF, clock slew 78 ps at TT on
  two pins, and 316 scan-enable pins over the slew limit. The post-route ECO
  stage (`flow/eco.tcl`) exists but its detailed route broke the wiring, so
  the layout has no ECO.
- Top: global route, detailed route, GDS, its abstract and pin test, and its
  sign-off run; flat timing and idle power wait for it.
- The top's own cell count is twice the plan.
- Six slice-level mutant survivors stay, each with its reason in
  `runs/mutants.rst`.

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
