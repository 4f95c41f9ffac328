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

Each figure names the commit and the run that gave it (records in `runs/`). Nothing is signed off yet: placement figures
use ideal clocks and no extracted parasitics, and rest on the typical-only
SRAM timing views, so they are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off | placement, ideal clocks: slice -14.0 ps, top -4.2 ps; slice after clock tree and global route: -10.8 ps | `make slice top` on 65ba26f; `runs/slice_cts_grt.rst` (f1ced27's RTL) |
| hold at SS and FF | slack >= 0 | slice after global route: +6.1 ps SS, +6.0 ps FF; top not measured | `runs/slice_cts_grt.rst` |
| clock uncertainty, port budgets, derates | locked limits | SDC passes sign-off's `sdc`, `constrained` and `exceptions` checks in the early runs of both levels | `make ci` on 75bb730 |
| flush latency | <= 20 core cycles | 18 | bench run `latency` (f1ced27) |
| merge rate, sustained workload | >= 2.0 columns a cycle | 3.576 | bench run `workload` (45b2d78) |
| merge rate, dense batches | (second review, case 4) | 2.77, 0.962 W beats a cycle | bench run `backpressure` (f1ced27) |
| slice size | about 28,000 cells | 24,375 placed cells and 2,192 taps | `make slice` on 65ba26f |
| top's own size | about 15,000 cells | 26,626 after synthesis, 27,885 placed: open | `make top` on 65ba26f, `runs/top_placement.rst` |
| slice outline and utilization | about 1.4:1 at 54% | 128.736 x 93.960 um (1.37:1), 55.7% | `make slice` on 65ba26f |
| top outline | about 2:1, channels <= 12 um | 408.456 x 204.120 um (2.00:1), channels 10.8 and 11.88 um | floorplan check, 75bb730 |
| SLVT share | <= 32% of cells | slice 9.8%, top 8.5% after placement | `make slice top` on 65ba26f |
| idle power | <= 15% of full load | not measured | |
| static IR drop | <= 1.0% slice, 2.0% top | not measured | |
| withdrawn macro | absent everywhere | absent from both synthesized netlists and the installed macro set | `scripts/check_macro_set.sh` in `make ci` |
| testbench | passes on RTL | 12 of 12 runs; lines and branches 100% at both levels; mutants 90% and 90% (top), 90% and 85% (slice) | `runs/mutants.rst` (RTL of d09f807 with the bench of the next commit) |
| slice pins on the top's tracks | every pin in R0 and MX | 156 pins, 936 placements on track | `make check-pins` in `make ci` (75bb730) |
| scan chains | one clock each, about 300 flops at most | slice: 16 chains of 246 to 254 flops, all 4,056 shift; top: 24 own chains of 113 to 197 flops, all 4,627 shift | `make scan-shift-mbin_slice scan-shift-mbin_top` on 65ba26f |

## Status

The design is not signed off. This is the trial netlist: specification,
reference model, full RTL and testbench, constraints by mode, and both levels
placed at 1.0 GHz.

Closed:
- RTL of every unit at full size, with all 35 macros; the withdrawn
  `fakeram_256x128` is removed from the installed macro set and checked
  absent from every netlist.
- The twelve bench runs pass on the RTL and on the netlist that the mutation
  check reads; coverage and mutant bars are met at both levels.
- Both levels placed within 50 ps of the period at the slow corner (slice
  -14.0 ps, top -4.2 ps).
- The slice's clock tree and global route: no overflow, -10.8 ps setup, hold
  met at SS and FF. Detailed routing was stopped with 4 violations left.
- The scan shift simulation passes through every chain of each level's own
  flops (the slices' chains are not simulated through the top).
- The four-state reset simulation (`tests/four_state/run.sh`) passes and fails
  without reset.

Open (each with its figure in `signoff/pending`):
- Detailed routing, GDS, extraction and every sign-off check that needs them,
  at both levels; the top's clock tree. The slice's `scan_en` needs a buffer
  tree.
- The top's own cell count is twice the plan.
- Idle power, IR drop, the scan shift simulation, flat timing, the top's
  abstract and its pin test in MY and R180.
- Six slice-level mutant survivors stay, each with its reason in
  `runs/mutants.rst`; two of them change only `len_last`, which the top leaves
  unconnected, so only a slice-level bench could catch them.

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
`make function`, `make early` and CI call it.

## Use

```
make slice             # slice: synthesis, floorplan, power grid, placement, abstract
make cts grt route     # slice: clock tree, global route, detailed route
make top               # top through placement, reading the slice's abstract
make function          # sign-off's lock, design and bench checks at both levels
make ci                # what CI runs (.ci/run)
```

`build/` holds every result and is rebuilt from the committed files. Stages
rerun when the content of their inputs changes. `THREADS` (default 4) pins the
thread count of each tool run.

The test command, run by `.ci/run`, is `make ci`. It runs the locked-limits
comparison, the own checks on their failing inputs, sign-off's `lock`,
`design` and `bench` checks at both levels, the slice flow through
placement with its floorplan check and the abstract pin test, and
`signoff run --early` on the placed slice and the synthesized top.
