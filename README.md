# Mataro-BIN

Mataro-BIN is the bitmask binning writer of a tile-based phone GPU. For every
batch of up to 128 primitives it records, for each 32 x 32 pixel screen tile,
one bit per primitive whose bounding box touches the tile, and writes each
closed batch to memory as an offset table and one dense or run-length record
per tile, through an AXI4 write master. Four hardened slices (`mbin_slice`)
bin the tiles under one top (`mbin_top`), on ASAP7 at 1.0 GHz, with 35 SRAM
macros of the new memory release (no `fakeram_256x128`).

![Routed top](runs/mbin_top_final.png)

The routed top that passes sign-off (the top of 8a3b462 with the ECO script
of 8b2d714, `runs/top_closure3.rst`): four slices in a 2 x 2 cluster, the
intake in the west strip, the flush streams in the centre channel, and
merger, AXI master, staging macros and registers in the east strip.

## Status

Release 1.0 is not made. Its run, `make -j2 signoff THREADS=8` from a clean
checkout of 12f8b51, stopped in the top's ECO (`runs/release_1_0.rst`).

- The slice is signed off. The slice built by that run at 12f8b51 reads
  `SIGNOFF PASS` in a whole sign-off run and in the release run (29 checks,
  setup +35.3 ps, hold +7.3 ps).
- The top is signed off on one database only: the top built by make at
  8a3b462 through routing, then taken through the ECO script of 8b2d714, the
  final stage, the views and the GDS by hand. Its whole sign-off run reads
  `SIGNOFF PASS` (29 checks, setup +6.4 ps, hold +21.1 ps). Make does not
  rebuild that database at any commit, so the design is not signed off: the
  top that make builds at 12f8b51 reads -47.3 ps after the ECO's first round,
  and the second round stopped with EST-0104.
- Own checks on the signed-off top's database and the RTL of 12f8b51 are
  listed in the table below; `runs/release_1_0.rst` says what the release run
  did not reach.

Closed since c1fd432:
- The causes of the top's -16.7 ps at c1fd432: the intake's screen-size
  copies are held with the intake, hold repair leaves 30 ps of setup on the
  paths it delays, and the write data selects of both FIFOs have one read
  pointer copy for each 32 bits (`runs/top_closure3.rst`).
- The ECO's stop in the incremental global route (GRT-0703): the ECO makes
  the global route anew after its repair, and its reroute gives back 10 to
  25 ps where it gave back 24 to 53 ps.
- The slice's unused `len_last` output and the logic behind it are removed
  (`doc/plan.rst`).
- The block's idle ratio is measured as the specification defines it, on one
  gate-level run of the whole block (`make idle-ratio`).
- Scan shift through all 88 chains of the block, scan enable timing against
  the shift cycle, and flat timing in shift mode with no unconstrained
  endpoint. The earlier claim that OpenSTA passes no edge through a clock
  gate held in test mode was wrong: the kit's ICG model turns its rising arc
  off when SE is 1, and the flat run reads copies of the cell models without
  that condition, as sign-off does.
- Hand-off views (`make handoff`), the pin test of the top's abstract in R0,
  MX, MY and R180, integration notes (`doc/integration.rst`), the one-page
  bank map and the design review table.
- The top's GDS held each standard cell and via that both levels use twice;
  the stream now clears them in the slice's GDS before merging.

Every timing figure rests on the typical-only SRAM timing views and is an
estimate. The `signoff` command installed on the machine is the project's
sign-off and a tool that the project needs (see Tools).

## Targets and results

"Top (8a3b462)" is the signed-off top database named above; "slice
(12f8b51)" is the slice of the release run. Records are in `runs/`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off | slice (12f8b51) +35.3 ps; top (8a3b462) +6.4 ps; top built by make at 12f8b51 -47.3 ps (flow, after one ECO round) | sign-off `slack`; `runs/release_1_0.rst`, `runs/top_closure3.rst` |
| hold at every corner | slack >= 0 | slice (12f8b51) +7.3 ps; top (8a3b462) +21.1 ps | sign-off `slack` |
| clock uncertainty, port budgets, derates | locked limits | sign-off's `sdc`, `constrained` and `exceptions` pass at both levels; port skew 35.9 ps of 50 ps (top, 8a3b462) | sign-off |
| flush latency | <= 20 core cycles | 18 | bench run `latency` (sign-off `bench`, both runs above) |
| merge rate, sustained workload | >= 2.0 columns a cycle | 3.576 | bench run `workload` |
| slice size | about 28,000 cells (planned 24,079, ceiling 56,000) | 24,079 synthesized (12f8b51) | `doc/plan.rst`, Sizes |
| top's own size | about 15,000 cells (planned 26,594, ceiling 30,000) | 26,594 synthesized, 33,230 placed (8a3b462); 26,617 synthesized at 12f8b51 | `doc/plan.rst`, Sizes; `make cell-accounting` |
| slice outline and utilization | about 1.4:1 at 54% | 133.056 x 96.12 um (1.38:1), 54.6% (8a3b462) | sign-off `goals`, `scripts/check_utilization.tcl` |
| top outline | about 2:1, channels <= 12 um | 417.096 x 208.44 um (2.00:1), channels 10.8 and 11.88 um | sign-off `goals`, `runs/top_grt.rst` |
| SLVT share | <= 32% of cells | top 6.1%, slice 6.1% of logic cells (8a3b462) | `scripts/check_slvt.py`, `runs/top_closure3.rst` |
| idle power, standard cells, whole block | <= 15% of full load | 6.3% (2.031 of 32.265 mW); top alone 18.1%, each slice 1.0% (8a3b462) | `make idle-ratio`, `doc/plan.rst` |
| static IR drop | <= 1.0% slice, 2.0% top | top 1.65% worst rail (8a3b462); slice passes (12f8b51) | sign-off `ir`, `runs/top_ir.rst` |
| withdrawn macro | absent everywhere | absent from both levels' netlists, LEFs and GDS and the installed macro set; 35 macros (8a3b462) | `scripts/check_macro_set.sh` |
| DRC, LVS, routing | clean | pass at both levels, the top with the slices' GDS merged and each shared cell streamed once (8a3b462, 12f8b51) | sign-off `drc`, `lvs`, `routing` |
| testbench | passes on RTL and netlists | 12 runs; lines and branches 100% at both levels; mutants 90% at both levels, control mutants 90% (top) and 95% (slice) (CI at 3c9337a) | sign-off `bench`, `coverage`, `mutants`; `runs/mutants.rst` |
| scan shift | every chain | 88 of 88 chains, 20,793 scan flops shifted through the top's ports (8a3b462) | `make scan-shift-block`, `runs/scan.rst` |
| flat timing | both modes, no unconstrained endpoint | pass: func setup +6.4 ps, shift +688.2 ps, hold +7.4 ps worst, 0 unconstrained (8a3b462) | `make flat-timing`, `runs/flat_timing_shift.rst` |
| scan enable | within a 100 MHz shift cycle | worst arrival 3,131 ps flat against 9,000 ps (8a3b462) | `make scan-enable-timing`, `runs/scan.rst` |
| four-state reset | no unknown control output | pass (12f8b51 RTL) | `make four-state` |
| pin test of the abstracts | on the top's tracks | slice in R0 and MX; top in R0, MX, MY and R180 (hand-off of 8a3b462) | `make check-pins`, `make check-pins-top`, `runs/handoff.rst` |

Open items, each with its figure in `signoff/pending`:
- The top's setup in the build that make gives: -47.3 ps at 12f8b51, from
  the intake's batch-open decode into the east strip; the ECO's second round
  stopped with EST-0104, and its fix is not yet proved by a whole round.
- Release 1.0: `make signoff` from a clean checkout has not passed.
- Top mutants 6 and 94 survive; no legal stall pattern reaches them
  (`runs/mutants.rst`). The slice's new draw after the `len_last` removal
  leaves four survivors that have no new test yet.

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
`make function`, `make early`, `make signoff` and CI call it. Each level's
own idle ratio also comes from sign-off's power check over the bench's idle
window (`make idle-power`); the block's ratio comes from `make idle-ratio`.

The own checks cover the targets that sign-off does not measure: `make
scan-shift-block`, `four-state`, `flat-timing`, `scan-enable-timing`,
`check-utilization`, `check-slvt`, `check-macro-set`, `idle-ratio`,
`check-pins-top` and `cell-accounting`. `make signoff` runs them after both
sign-off runs. Each is seen failing on a bad input (`make check-faults*`).

## Use

```
make slice             # slice: synthesis, floorplan, power grid, placement, early abstract
make slice-gds         # slice: clock tree, routes, fill, GDS and the routed views
make top               # top through placement, reading the slice's early abstract
make top-gds           # top: clock tree to GDS, reading the routed slice's views
make signoff           # sign-off runs of the slice, then the top, then every own check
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
