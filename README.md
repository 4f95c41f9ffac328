# Mataro-BIN

Mataro-BIN is the bitmask binning writer of a tile-based phone GPU. For every
batch of up to 128 primitives it records, for each 32 x 32 pixel screen tile,
one bit per primitive whose bounding box touches the tile, and writes each
closed batch to memory as an offset table and one dense or run-length record
per tile, through an AXI4 write master. Four hardened slices (`mbin_slice`)
bin the tiles under one top (`mbin_top`), on ASAP7 at 1.0 GHz, with 35 SRAM
macros of the new memory release (no `fakeram_256x128`).

![Routed top](runs/mbin_top_final.png)

The routed top of release 1.2.1's release build (laid out from f56c187),
from its final stage's picture scaled to 960 pixels with ImageMagick: four
slices in a 2 x 2 cluster, the intake in the west strip, the flush streams in
the centre channel, and merger, AXI master, staging macros and registers in
the east strip.

## Release

Release 1.1.1 is the last release whose release commit's clean checkout
passed `make signoff` (record included) and `make handoff` as it stands: its
release commit is 06c804b, with the flow inputs of 5131ffb, from which its
build 4 was made. Build 4 read `SIGNOFF PASS` at both levels, in `make
signoff` and in `signoff run --release`, passed every own check and all 150
figures of `make handoff`'s model comparison (`runs/release_1_1_1.rst`).

Release 1.2.1 carries release 1.2's clock gating (the top's intake data
registers and its east strip behind two more clock gates, with every register
that still runs in idle in the west strip; the plan, Clock gating and idle
power), mends three defects at the top's ports (data bursts written 16 KB low,
flush latency of 21 cycles on screens one tile wide, and `STATUS` showing a
completion before an open or close taken an edge earlier), derates the SRAM
macros' check values by 10% at both levels, and takes out the merger's
offset select and the `pair` term of `push_b`, which chose between equal
values (f56c187; `make prove-merge-offset`) (`runs/release_1_2_1.rst`).
Release 1.2 was not built on its own: the locked bench's latency and table
runs fail on its RTL.

Release 1.2.1's release build: the slice from 4fc2d39 in a clean clone with
an empty `build/` and `THREADS=8`, and the top laid out from f56c187 with
`make top-gds THREADS=8` in a clean clone of fc3b7a5 (the slice's inputs are
the same at both commits, so its stages did not run again). The top routed
with no violation at -9.0 ps of setup at SS; the ECO's first round repaired
613 nets, routed every signal net again with no violation and ended at
+16.3 ps of setup at SS and +16.0 ps of hold at FF with no pin over a limit
(35,124 cells, 16.6% utilization, 4.8% SLVT). Results on that build:

- The slice read `SIGNOFF PASS` in `signoff run --record` (28 checks) on 4fc2d39's RTL and in `signoff run --release` (29 checks, record included) on fc3b7a5's: setup +19.7 ps, hold +6.6 ps (estimates), 37.195 mW, drop 0.48%.
- The top read `SIGNOFF PASS mbin_top: 29 passed` in `signoff run --record -j 10` on fc3b7a5, after the slice's run: setup +16.3 ps at SS, hold +16.1 ps at FF (estimates), port skew 25.7 ps, 172.97 mW, drop 1.65% (VDD) and 1.59% (VSS), mutants 26 of 30 (bar 26); its rows are in `runs/signoff.csv`. The top's `signoff run --release` has not been run.
- `make handoff` exited 0: 150 of 150 model figures, none optimistic for setup or hold, every clock-to-output table within 0.8 ps.
- Own checks (`make -k own-checks`) all passed: scan shift through all 88 chains (21,342 flops), four-state, flat timing (func +16.3 ps setup at SS, +6.6 ps hold at FF), view timing, scan enable timing (3,115.6 ps flat against 9,000 ps), utilization, idle ratio (block 2.9%, top alone 6.8%, top full load 11.046 mW), pin tests, LEF check, SLVT share (slice 5.9%, top 4.8%) and macro set.

The figures below are release 1.2.1's release build's (the slice laid out
from 4fc2d39, the top from f56c187) where the table's run names it, and
release 1.1.1's elsewhere: from build 4 where they differ from release 1.1
(`runs/release_1_1_1.rst`, first table) and from build 1 of d80eb23 where
they do not.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off | estimates, 1.2.1 release build: slice +19.7 ps, top +16.3 ps (1.1.1: +35.3 and +18.1 ps) | sign-off `slack` |
| hold at every corner | slack >= 0 | estimates, 1.2.1 release build: slice +6.6 ps, top +16.1 ps, both at FF (1.1.1: +7.3 and +20.7 ps) | sign-off `slack` |
| clock uncertainty, port budgets, derates | locked limits | sign-off's `sdc`, `constrained` and `exceptions` pass at both levels; top port skew 25.7 ps of 50 ps (1.2.1 release build; 1.1.1: 48.4 ps) | sign-off |
| flush latency | <= 20 core cycles | 19 on 1.2.1's RTL, worst over every screen that the run measures; 18 on 1 x 8, 1 x 64, 2 x 8 and 3 x 8 (1.2: 21 on 1 x 8 and 1 x 64) | bench run `latency` (sign-off `bench`) |
| merge rate, sustained workload | >= 2.0 columns a cycle | 3.573 (1.0.1: 3.576) | bench run `workload` |
| slice size | about 28,000 cells (planned 24,079, ceiling 56,000) | 24,079 synthesized | `doc/plan.rst`, Sizes |
| top's own size | about 15,000 cells (planned 26,594, ceiling 30,000) | 28,158 synthesized, 35,124 in the final top (1.2.1 release build; 1.1: 27,976 and 35,206) | `doc/plan.rst`, Sizes; `make cell-accounting` |
| slice outline and utilization | about 1.4:1 at 54% | 133.056 x 96.12 um (1.38:1), 54.6% | sign-off `goals`, `scripts/check_utilization.tcl` |
| top outline | about 2:1, channels <= 12 um | 417.096 x 208.44 um (2.00:1), 16.6% (1.0.1: 15.4%), channels 10.8 and 11.88 um | sign-off `goals`, `runs/top_grt.rst` |
| SLVT share | <= 32% of cells | top 4.8%, slice 5.9% (1.2.1 release build; 1.0.1: 6.2% and 6.1%) | `scripts/check_slvt.py` |
| idle power, standard cells, whole block | <= 15% of full load; release 1.2: block <= 4.0%, top alone <= 10%, top's full load <= 11.001 mW + 2% | 1.2.1 release build: block 2.9% (0.960 of 33.304 mW), top alone 6.8% (0.749 of 11.046 mW, +0.4% on 1.1.1's 11.001 mW), each slice 0.9 to 1.0% (1.1: 6.5%, top alone 17.8%) | `make idle-ratio`, `doc/plan.rst` |
| static IR drop | <= 1.0% slice, 2.0% top | top 1.65% worst rail, slice 0.48% (1.2.1 release build) | sign-off `ir`, `runs/top_ir.rst` |
| withdrawn macro | absent everywhere | absent from both levels' netlists, LEFs and GDS and the installed macro set; 35 macros | `scripts/check_macro_set.sh` |
| DRC, LVS, routing | clean | pass at both levels, the top with the slices' GDS merged and each shared cell streamed once | sign-off `drc`, `lvs`, `routing` |
| testbench | passes on RTL and netlists | 12 runs; lines and branches 100% at both levels; on 1.2.1's RTL (f56c187) mutants 86.7% at the top (26 of 30, bar 26) and 90% in the slice, control mutants 90% (top) and 95% (slice); top survivors 6, 11, 16, 20, 95 and 109 | sign-off `bench`, `coverage`, `mutants`; `runs/mutants.rst` |
| scan shift | every chain | 88 of 88 chains, 21,342 scan flops shifted through the top's ports (1.2.1 release build) | `make scan-shift-block`, `runs/release_1_2_1.rst` |
| flat timing | both modes, no unconstrained endpoint | estimates, 1.2.1 release build: func setup +16.3 ps at SS, hold +6.6 ps at FF (an SRAM address input in slice 0), 0 unconstrained; shift +583.3 ps at SS | `make flat-timing`, `runs/release_1_2_1.rst` |
| slices' earliest changes at the top | the top's hold with each slice read by its late and early views | estimates, 1.2.1 release build: hold +34.2 ps (SS), +22.0 ps (TT), +16.0 ps (FF); 1.1.1: +31.6 ps through a slice pin | `make view-timing`, `runs/release_1_2_1.rst` |
| scan enable | within a 100 MHz shift cycle | worst arrival 3,115.6 ps flat against 9,000 ps (1.2.1 release build) | `make scan-enable-timing`, `runs/release_1_2_1.rst` |
| four-state reset | no unknown control output | pass | `make four-state` |
| pin test and LEF check of the abstracts | on the top's tracks, every supply layer as pins | slice in R0 and MX; top in R0, MX, MY and R180 (930 and 6,324 pin placements on track); supplies on M6 (slice), M8 and M9 (top) (1.2.1 release build) | `make check-pins-top`, `make check-pins-slice-handoff`, `make check-lef` |
| timing models | within the tolerances of `doc/integration.rst`, Timing models | estimates: 150 of 150 figures (1.2.1 release build; 1.1: 120); no setup or hold value optimistic, every output's earliest and latest change within 0.8 ps | `make check-models` in `make handoff`, `runs/release_1_2_1.rst` |

The slacks marked as estimates rest on the typical-only timing views of the
SRAM macros, and every path through a macro is derated by 10% (integration
notes, Estimates).

## Open items

Each line names the record that holds it; `signoff/pending` holds one
project row for each of release 1.1's targets that release 1.2.1's release
build misses, with its figure, the best figure and the cause. None is a
sign-off check, and both levels read `SIGNOFF PASS` with them listed.

- Release 1.2.1's release build misses five of release 1.1's targets, which have had their three attempts (`runs/release_1_1.rst`, `runs/top_margin.rst`, `runs/release_1_2_1.rst`): setup at SS when routed, before the ECO (-9.0 ps against 0 ps), setup at sign-off (+16.3 ps against +20 ps), the setup that the ECO's reroute gives back (23.0 ps against at most 15 ps), and, within their limits, release 1.0's flush latency and merge rate (19 cycles and 3.573 against 18 and 3.576) and top utilization (16.6% against 15.4%).
- Both levels' ECOs route every signal net again in detail, which gives back more of the repair than keeping the wires of the unchanged nets (`runs/eco_wires.rst`). The top's kept-wire route (`reroute_all` 0 in `flow/eco_keep.tcl`) left violations that its passes did not clear: 308 on a route cut short on purpose (run N, `runs/top_margin.rst`) and 53 in release 1.2.1's release build (`runs/release_1_2_1.rst`).
- The top's sign-off reads one view a corner for each slice, the late one; the slices' earliest changes reach the top's hold checks only in `make view-timing` (`runs/models.rst`, "Early and late views").
- `make check-faults-eco-rounds` takes hours and is not in `make ci`; the top's case from its routed database with a fanout limit (`-fanout`) has not been seen to pass (run Q, `runs/top_margin.rst`), and neither top case has run since the top's ECO routes every signal net again.
- Rows 18 and 19 of the design review, and `csr_rdata` holding from one acknowledge to the next, are checked by a directed port test outside the locked bench, which catches a one-cycle gap in some `STATUS` reads, not all; the locked bench's requester reads `csr_rdata` only at the acknowledge (`runs/directed.rst`).
- The merger's order-queue proof times the merger, the batch context and the AXI master on one clock and takes its free slot from the intake proof (`runs/mutants.rst`).
- Top mutants 6 and 18 and slice mutants 2 and 10 survive and are argued, not proved; mutants 14, 107, 9 and 105 are proved under facts of the RTL that are read, not proved, and mutant 95 by a proof with some counts left free (`runs/mutants.rst`).
- The intake's screen-size copies are placed freely; held beside the intake they broke a slew limit (`runs/top_closure4.rst`).
- Release 1.2.1: the top's `signoff run --release` has not been run on the release build, so no commit of release 1.2.1 has yet passed `make signoff` and `make handoff` from a clean checkout as a release commit must; `make check-faults-eco-rounds` has not run on the layout of f56c187.
- Mutant 16 of release 1.2.1's draw (the flush gate's reset term, 15 in 1.2's) is proved for the merger and the AXI master; for the east gate, whose enable contains the flush gate's, it is argued (`runs/mutants.rst`, Release 1.2).
- `make prove-context-flag` takes 8 to 12 minutes (703 s on the final RTL beside a layout run) and is not in `make ci`; its bad contexts are.
- The shift-mode SDCs leave 10,048 (top, release 1.2.1 release build) and 5,240 (slice) endpoints unconstrained in plain OpenSTA with the kit's ICG model as installed (`doc/integration.rst`, Scan).
- The placed slice's netlist names its tie-low net `scan_out[0]`; the scan shift renames it in a copy (`runs/scan.rst`).

## Use

```
make slice             # slice: synthesis, floorplan, power grid, placement, early abstract
make slice-gds         # slice: clock tree, routes, fill, GDS and the routed views
make top               # top through placement, reading the slice's early abstract
make top-gds           # top: clock tree to GDS, reading the routed slice's views
make signoff           # sign-off runs of the slice, then the top, then every own check
make handoff           # GDS, LEF, late and early Liberty, netlists, SPEF and SDC in build/handoff, then the model comparison
make function          # sign-off's lock, design and bench checks at both levels
make ci                # what CI runs (.ci/run)
```

`build/` holds every result and is rebuilt from the committed files; stages
rerun when the content of their inputs changes, and `THREADS` (default 4)
pins each tool's thread count. The integration notes (`doc/integration.rst`)
tell a parent how to place, power, clock and time the block, and `runs/`
holds the run records, `runs/runs.rst` first.

The test command, run by `.ci/run`, is `make -j4 --output-sync=target ci`:
the locked-limits comparison, the own checks on their failing inputs, the
proofs (all but `make prove-context-flag`) and the changed copies that must
fail them, the bench on changed copies that must fail an assertion, the
directed port test with its idle windows, its check of `csr_rdata` between
acknowledges and its comparison against the new
clock gates held open, sign-off's `lock`, `design`, `bench`, `coverage` and
`mutants` checks at both levels, the slice flow through placement with its
checks, and `signoff run --early` on the placed slice and the synthesized
top. A fresh clone of fc3b7a5 with `build/` empty and an empty `HOME` passed
`.ci/run` in 1,818 s beside the top's layout run; one of 1a4fbf4 took
1,190 s on an otherwise idle machine.

## Tools

The flow uses the tools installed on the chip-design machine: Yosys (with
`read_slang`), OpenROAD and its `sta`, Verilator, Icarus Verilog, KLayout and
Python 3, with the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. The
`signoff` command installed on the machine is the project's sign-off and is
required: `make function`, `make early`, `make signoff` and CI call it.

The own checks cover what sign-off does not measure: `make scan-shift-block`,
`four-state`, `flat-timing`, `view-timing`, `scan-enable-timing`,
`check-utilization`, `check-slvt`, `check-macro-set`, `idle-ratio`,
`check-pins-top`, `check-lef` and `cell-accounting`. `make signoff` runs them
after both sign-off runs, and `make handoff` runs `check-models`. Each is
seen failing on a bad input (`make check-faults*`).
