# Mataro-BIN

Mataro-BIN is the bitmask binning writer of a tile-based phone GPU. For every
batch of up to 128 primitives it records, for each 32 x 32 pixel screen tile,
one bit per primitive whose bounding box touches the tile, and writes each
closed batch to memory as an offset table and one dense or run-length record
per tile, through an AXI4 write master. Four hardened slices (`mbin_slice`)
bin the tiles under one top (`mbin_top`), on ASAP7 at 1.0 GHz, with 35 SRAM
macros of the new memory release (no `fakeram_256x128`).

![Routed top](runs/mbin_top_final.png)

The routed top of clean build 2 of f784095 (release 1.1, not yet closed),
from its final stage's picture scaled to 960 pixels with ImageMagick: four
slices in a 2 x 2 cluster, the intake in the west strip, the flush streams in
the centre channel, and merger, AXI master, staging macros and registers in
the east strip.

## Status

Release 1.0.1 is commit 56b9fb9 and is the signed-off release. One `make
-j2 signoff THREADS=8` from a clean checkout of that commit, with `build/`
empty, built both levels, signed both off and passed every own check in
8,094 s (`runs/release_1_0_1.rst`). Every figure in the targets table comes
from that run unless its row names another.

The commits from 34572b2 on carry release 1.1. They change the top's RTL,
constraints and flow; the slice's RTL, flow and layout are those of 1.0.1.
Two clean builds of d514378 (`make -j2 slice-gds top-gds THREADS=8` in fresh
clones with `build/` empty, side by side) came out alike at every stage, and
were brought to f784095 by rerunning the top's ECO and what follows it, which
now keeps the wires of the nets that it does not change
(`runs/release_1_1.rst`). On f784095 both builds read `SIGNOFF PASS`
at both levels: each top passed all 30 checks (setup +24.1 ps, hold +16.3 ps,
record 23 of 23), and each slice 29 (run on 34287b0, whose slice inputs are
the same). In build 2 every own check passed but the four-state reset
simulation, which read `axi_wlast` unknown after reset; 0ce6816 fixes that in
the RTL and has not been built. Release 1.1 is therefore not closed. The
top's rows of `runs/signoff.csv` come from build 1 of d514378 (794573f), and
both tops of f784095 matched them.

The figures below are those of release 1.0.1:

- `mbin_slice`: `SIGNOFF PASS` (29 checks), setup +35.3 ps, hold +7.3 ps,
  and `signoff run --release` passes.
- `mbin_top`: `SIGNOFF PASS` (30 checks), setup +0.5 ps, hold +20.4 ps, and
  `signoff run --release` passes.
- The own checks pass: scan shift through all 88 chains, four-state reset,
  flat timing in both modes, scan enable timing, utilization, idle ratio,
  SLVT share, macro set, and the pin tests and LEF check of both abstracts.
- `make handoff` builds every hand-off view from that build, and each
  layout that it hands off is the file that sign-off read, checksum for
  checksum. Its model comparison fails 30 of 150 figures (see the open items).

Every timing figure rests on the typical-only SRAM timing views and is an
estimate. The `signoff` command installed on the machine is the project's
sign-off and a tool that the project needs (see Tools).

Done for release 1.1, not yet in a signed-off top:
- Every signal between the top's west strip, centre channel and east strip
  leaves a register and arrives at one: the intake sends the open, the
  close, the batch's settings and its batch flag from registers and the east
  strip takes them again, the table's entry flag and the completion come
  back the same way, the slice gate enables are registers beside the gates,
  and the merger's receive FIFOs land each word in a register. The intake
  keeps its own count of free context slots and waits out the round trip of
  an open. The added cycles are in `doc/plan.rst`, Intake and broadcast.
- The write data register has a skid register, so `axi_wready` reaches no
  count or pointer; the intake's ready takes `prim_valid` only at its last
  select; the merger's order queue and receive FIFOs keep their head entries'
  flags in registers, and the merger copies the batch size at start. None of
  these adds a cycle (`doc/plan.rst`, AXI write master and staging, Merger).
- Registers that the clock tree builder hangs on a branch net get a leaf
  buffer of their own, so that the global router keeps the branches on M4
  and above. A branch routed on M2 had clocked the intake 190 ps late at FF.
- The core reset leaves through one register for each region
  (`mbin_reset_tree`); `make prove-reset-tree` proves the same-edge release,
  and the multicycle path to the slice gates and its proof are gone.
- `make prove-intake-table` proves that every open reaches a valid table
  entry and a free context slot, and `make prove-rx-heads` that the receive
  FIFOs' head registers hold the entries at the read pointer. RTL assertions
  check the table, the context, the order queue's head and the merger's size
  copy in every bench run (`make check-faults-assertions`).
- The bench passes unchanged: flush latency 19 cycles, merge rate 3.573,
  dense merge rate 2.71 (bench of the clean builds).
- Setup at SS by stage in the clean builds: placement -9.3 ps, clock tree
  -1.5 ps, global route -0.6 ps after repair, routed +2.2 ps, after the ECO's
  one round +24.1 ps (1.0.1: -97.7, -92.1, -36.8, -30.7 and +0.5 ps after two
  rounds). Hold after the ECO +16.3 ps at FF.
- The top's ECO keeps the wires of the nets that it does not change
  (`flow/eco_keep.tcl`, `runs/eco_wires.rst`) and buffers any register more
  than 40 um from its leaf buffer; the slice keeps `flow/eco.tcl`.
- The strips' clocks: the intake is clocked 20.0 ps after the east strip's
  mean at SS on the routed top of f784095 (`make clock-spread`,
  `runs/top_margin.rst`).
- A trunk clock tree along the centre channel (`flow/clock_trunk.tcl`,
  `runs/clock_tree.rst`), switched by `clock_trunk` in `flow/mbin_top.tcl`,
  is off: its routed tops balanced the strips no better than the builder's.
- The design review has rows 14 to 36 from two reviews of the changed plan.

Closed since release 1.0 (9af8dfa):
- One abstract per level, written by the views stage with the top's M8 and
  M9 straps as supply pins, is what sign-off, the LEF check, the pin tests
  and the hand-off read (`make check-lef`).
- `make handoff` copies both layouts unchanged, and `scripts/handoff_gds.py`
  only checks.
- The top's Liberty views give the clock insertion of its registers inside
  the slices (354.6 to 457.3 ps at SS), not the slice clock pins' arrival
  (202.4 ps), and the models' setup and hold values carry the derates and no
  input driver (`runs/models.rst`).
- The ECO rejects a round that leaves a pin over its slew, capacitance or
  fanout limit, and the final stage stops on such a pin (`make
  check-faults-electrical`).
- `make scan-shift-mbin_slice` shifts all 16 chains of the placed slice, and
  the hand-off SDC check reports its unconstrained endpoints in each mode.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off | slice +35.3 ps; top +0.5 ps | sign-off `slack` |
| hold at every corner | slack >= 0 | slice +7.3 ps; top +20.4 ps | sign-off `slack` |
| clock uncertainty, port budgets, derates | locked limits | sign-off's `sdc`, `constrained` and `exceptions` pass at both levels; top port skew 36.1 ps of 50 ps | sign-off |
| flush latency | <= 20 core cycles | 18 | bench run `latency` (sign-off `bench`) |
| merge rate, sustained workload | >= 2.0 columns a cycle | 3.576 | bench run `workload` |
| slice size | about 28,000 cells (planned 24,079, ceiling 56,000) | 24,079 synthesized | `doc/plan.rst`, Sizes |
| top's own size | about 15,000 cells (planned 26,594, ceiling 30,000) | 26,594 synthesized, 33,213 placed | `doc/plan.rst`, Sizes; `make cell-accounting` |
| slice outline and utilization | about 1.4:1 at 54% | 133.056 x 96.12 um (1.38:1), 54.6% | sign-off `goals`, `scripts/check_utilization.tcl` |
| top outline | about 2:1, channels <= 12 um | 417.096 x 208.44 um (2.00:1), 15.4%, channels 10.8 and 11.88 um | sign-off `goals`, `runs/top_grt.rst` |
| SLVT share | <= 32% of cells | top 6.2%, slice 6.1% of logic cells | `scripts/check_slvt.py` |
| idle power, standard cells, whole block | <= 15% of full load | 6.3% (2.030 of 32.269 mW); top alone 18.1%, each slice 1.0% | `make idle-ratio`, `doc/plan.rst` |
| static IR drop | <= 1.0% slice, 2.0% top | top 1.65% worst rail; slice 0.48% | sign-off `ir`, `runs/top_ir.rst` |
| withdrawn macro | absent everywhere | absent from both levels' netlists, LEFs and GDS and the installed macro set; 35 macros | `scripts/check_macro_set.sh` |
| DRC, LVS, routing | clean | pass at both levels, the top with the slices' GDS merged and each shared cell streamed once | sign-off `drc`, `lvs`, `routing` |
| testbench | passes on RTL and netlists | 12 runs; lines and branches 100% at both levels; mutants 90% at both levels, control mutants 90% (top) and 95% (slice) | sign-off `bench`, `coverage`, `mutants`; `runs/mutants.rst` |
| scan shift | every chain | 88 of 88 chains, 20,793 scan flops shifted through the top's ports | `make scan-shift-block`, `runs/scan.rst` |
| flat timing | both modes, no unconstrained endpoint | func setup +0.5 ps, shift +737.9 ps, hold +7.3 ps worst, 0 unconstrained | `make flat-timing`, `runs/flat_timing_shift.rst` |
| scan enable | within a 100 MHz shift cycle | worst arrival 3,239.7 ps flat against 9,000 ps | `make scan-enable-timing`, `runs/scan.rst` |
| four-state reset | no unknown control output | pass | `make four-state` |
| pin test and LEF check of the abstracts | on the top's tracks, every supply layer as pins | slice in R0 and MX; top in R0, MX, MY and R180; supplies on M6 (slice), M8 and M9 (top) | `make check-pins-top`, `make check-pins-slice-handoff`, `make check-lef` |
| timing models | within the tolerances of `doc/integration.rst`, Timing models | 120 of 150 figures; every setup, hold and insertion figure but the top's `core_rst_n` | `make check-models` in `make handoff`, `runs/models.rst` |

Open items and known weaknesses (`signoff/pending` is empty):
- The four-state reset simulation fails on the layouts of f784095:
  `axi_wlast` loads the unreset last flag whenever the write data register
  is free (since a09ea54), so it is unknown from reset to the first W beat.
  0ce6816 loads it only with a beat; `make four-state` and the bench pass on
  that RTL, but no layout of it has been built or signed off.
- Release 1.1's targets not met: the ECO's round gives back 16.0 ps in its
  route (target at most 15 ps); the full reroute of d514378 gave back 18.5 ps
  and left one pin over its slew limit and, after a second round, one M4
  spacing that its router did not count (`runs/top_margin.rst`).
- The registers behind `axi_wready` are still clocked up to 40 ps late on
  purpose, which put a 130 ps hold cell on the worst setup path of d514378;
  with the skid register that skew is no longer needed.
- The slice's ECO still routes every signal net again (`flow/eco.tcl`); the
  comment in that file that blames the router is wrong, and the file is left
  as signed off, since it is an input of the slice's stages. The wire-keeping
  ECO's pass that routes the nets at violations again has not run, since no
  route has left a violation.
- Rows 23, 28 and 36 of the design review wait for a signed-off top of
  release 1.1. Rows 18 and 19 (the `STATUS` flags around a close and the
  `prim_ready` bounds) are checked by a directed port test outside the
  locked bench (`make directed`, `runs/directed.rst`), which judges only the
  `STATUS` reads that lie wholly in a window and so catches a one-cycle gap
  in some reads, not all. The merger's order-queue head and size copy are
  checked by bench assertions only, not proven.
- The model comparison fails 30 of 150 figures (`runs/models.rst`). Each
  output has one clock-to-output table, from its latest path, so a parent
  reads the earliest change too late, up to 119.9 ps at the top's
  `axi_awvalid` (SS) and 22.8 ps at the slice's `flush_valid`; the
  integration notes give the routed figures to check hold against. The top's
  `core_rst_n`, budgeted by a maximum delay that ignores clock latency, reads
  38.1 ps below the routed top, and the top's `scan_out[0]` to `[63]` run up
  to 26.7 ps later than their tables at 20 fF, from the wire behind their
  last buffer.
- The ECO's rejection of a round was not seen on a database that breaks a
  limit; the final stage's stop was shown on a tightened slew limit.
- The intake's screen-size copies (`open_width_m1`, `open_height_m1`) are
  placed freely. Held beside the intake (113dfe3) they gave +6.2 ps in one
  ECO round but broke the slow corner's slew limit on one wire.
- Top mutants 6, 14, 18, 94 and 107 and slice mutants 2, 9, 10 and 105
  survive, each with its argument in `runs/mutants.rst`; no legal stimulus
  at the ports reaches them. Slice mutant 9 is caught by the scan shift of a
  netlist, which no make target repeats. On the RTL of f4cd0ab the top's draw
  leaves 6, 14, 18, 95 and 107. Mutant 95 is 1.0's mutant 94 (the batch
  context's ready-flag update on the inverse of the open); its reason is
  argued again from the release 1.1 RTL in `runs/mutants.rst`, not proved,
  and the locked bench has no test for it.
- The top alone idles at 18.1%, from the free-running `core_clk` tree and the
  registers on it; the block figure is 6.3%.
- Read with the kit's Liberty as installed, the shift-mode SDCs leave 6,923
  (top) and 5,240 (slice) endpoints unconstrained in plain OpenSTA, because
  of the kit's ICG model; with the test-mode condition dropped they leave
  none (`doc/integration.rst`, Scan).
- The placed slice's netlist still names its tie-low net `scan_out[0]`; the
  scan shift renames it in a copy (`runs/scan.rst`).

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
`check-pins-top`, `check-lef` and `cell-accounting`. `make signoff` runs
them after both sign-off runs, and `make handoff` runs `check-models`. Each
is seen failing on a bad input (`make check-faults*`).

## Use

```
make slice             # slice: synthesis, floorplan, power grid, placement, early abstract
make slice-gds         # slice: clock tree, routes, fill, GDS and the routed views
make top               # top through placement, reading the slice's early abstract
make top-gds           # top: clock tree to GDS, reading the routed slice's views
make signoff           # sign-off runs of the slice, then the top, then every own check
make handoff           # GDS, LEF, Liberty, netlists, SPEF and SDC in build/handoff, then the model comparison
make function          # sign-off's lock, design and bench checks at both levels
make ci                # what CI runs (.ci/run)
```

`build/` holds every result and is rebuilt from the committed files. Stages
rerun when the content of their inputs changes. `THREADS` (default 4) pins the
thread count of each tool run.

The test command, run by `.ci/run`, is `make ci`. It runs the locked-limits
comparison, the own checks on their failing inputs, the proofs, the
bench on changed copies that must fail an assertion, the directed port test
and its three changed copies that must fail it, sign-off's `lock`,
`design`, `bench`, `coverage` and `mutants` checks at both levels, the slice flow through
placement with its floorplan check and the abstract pin test, and
`signoff run --early` on the placed slice and the synthesized top.
