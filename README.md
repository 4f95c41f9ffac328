# Mataro-BIN

Mataro-BIN is the bitmask binning writer of a tile-based phone GPU. For every
batch of up to 128 primitives it records, for each 32 x 32 pixel screen tile,
one bit per primitive whose bounding box touches the tile, and writes each
closed batch to memory as an offset table and one dense or run-length record
per tile, through an AXI4 write master. Four hardened slices (`mbin_slice`)
bin the tiles under one top (`mbin_top`), on ASAP7 at 1.0 GHz, with 35 SRAM
macros of the new memory release (no `fakeram_256x128`).

![Routed top](runs/mbin_top_final.png)

The routed top of clean build 2 of d80eb23 (release 1.1),
from its final stage's picture scaled to 960 pixels with ImageMagick: four
slices in a 2 x 2 cluster, the intake in the west strip, the flush streams in
the centre channel, and merger, AXI master, staging macros and registers in
the east strip.

## Status

Release 1.1 is commit d80eb23 and is the signed-off release. Two clean
builds of it (`make -j2 slice-gds top-gds THREADS=8` in fresh clones with
`build/` empty, side by side, then `make signoff`) read `SIGNOFF PASS` at
both levels, passed every own check and gave the same figures, and
`signoff run --release` passed at both levels on them
(`runs/release_1_1.rst`). Every figure in the targets table comes from build
1 of d80eb23 unless its row names another. The commits after d80eb23 change
documents, run records, the layout picture, the proofs and their cases, and,
in ff52062, the ECO's violation passes, which no route of d80eb23 reaches:
the ECO of ff52062 on the routed top of build 2 writes a byte-identical
`eco.odb` (run O, `runs/top_margin.rst`). Build 3, a clean build of 808ff5e
made the same way, gave the same figures at every stage of the top, read
`SIGNOFF PASS` at both levels and passed every own check. The commits after
it add proofs, checks on failing inputs and records, and run `make ci` with
`-j4`. The top's rows of
`runs/signoff.csv` were recorded on build 1 of d514378 (794573f), and both
builds of d80eb23 match them (23 of 23). Release 1.0.1 (commit 56b9fb9,
`runs/release_1_0_1.rst`) is the release before it.

- `mbin_slice`: `SIGNOFF PASS` (29 checks), setup +35.3 ps, hold +7.3 ps.
- `mbin_top`: `SIGNOFF PASS` (30 checks), setup +19.0 ps, hold +21.0 ps at
  FF (1.0.1: +0.5 ps and +20.4 ps).
- The own checks pass: scan shift through all 88 chains, four-state reset,
  flat timing in both modes, scan enable timing, utilization, idle ratio,
  SLVT share, macro set, and the pin tests and LEF check of both abstracts.
- `make handoff` builds every hand-off view from build 2; its model
  comparison is in the open items.

Release 1.1 was to give the top setup margin with its causes fixed. It met
some of its targets and missed others after three attempts (f784095,
3dcc81d and d80eb23, `runs/top_margin.rst`):

| release 1.1 target | target | d80eb23 | best attempt | what limits it |
| --- | --- | --- | --- | --- |
| setup at placement | -50 ps or better | -7.7 ps, met | | |
| setup after global route and repair | -20 ps or better | -7.8 ps, met | | |
| setup when routed, before the ECO | 0 ps or better | -5.4 ps, missed | +2.2 ps (f784095) | the high-fanout selects below |
| setup signed off, one ECO round | +20 ps or better | +19.0 ps, missed | +24.1 ps (f784095, whose RTL fails the four-state check) | the high-fanout selects below |
| given back by that round's reroute | 15 ps or less | 19.6 ps, missed | 16.0 ps (f784095) | the estimate of the nets that the ECO changes, per net |
| hold at SS and FF | +10 ps or more | +27.8 and +21.0 ps, met | | |
| intake against the east strip's clock | within about 20 ps | 6.1 ps, met | | |
| port skew | 1.0's 36.1 ps or better | 47.3 ps (FF), missed, within the 50 ps limit | 35.4 ps (f784095) | a scan-out register (`u_csr.done_count[23]_reg`) on a late leaf |
| idle ratio | 1.0's 6.3% or better | 6.5%, missed | 6.4% (f784095) | the registers added on the crossings |
| flush latency, merge rate | 1.0's 18 and 3.576 or better; at most 20 and at least 2.0 | 19 and 3.573, missed against 1.0, within the limits | 19 and 3.573 | the register on each crossing between the strips |
| outlines, IR drop, SLVT share, cells | as locked; 1.0's figures or better; within the ceilings | 417.096 x 208.44 um, 1.65%, 4.4%, 27,976 cells (ceiling 30,000), met | | |
| utilization | 1.0's figure | 16.6% against 1.0's 15.4%, missed: more cell area from the added registers, inside the check's 70% | 16.5% (f784095) | the registers on the crossings and the repair around them |

The worst paths of each attempt run from one register through a buffer tree
of up to 61 sinks to the merger's slot selects: the receive FIFOs' read
pointers in f784095, `u_merge.order_second[0]_reg` in 3dcc81d and d80eb23.
On the worst path of d80eb23 the routed wire delay to one sink of such a
tree is 17.4 ps above the ECO's estimate, although the estimate matches the
routed wires of all the changed nets on average, so the ECO's repair cannot
hold its margin through the reroute. Copies of those registers for groups of
slots would shorten the trees; that change to the RTL was not made.

What release 1.1 changes at the top:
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
  entry and a free context slot, `make prove-rx-heads` that the receive
  FIFOs' head registers hold the entries at the read pointer, and `make
  prove-order-queue` that the merger's order queue head registers and size
  copy hold the queue's slots and the batch's size. RTL assertions check the
  table, the context, the order queue's head and the merger's size copy in
  every bench run (`make check-faults-assertions`).
- The bench passes unchanged: flush latency 19 cycles, merge rate 3.573,
  dense merge rate 2.71 (bench of the clean builds).
- Setup at SS by stage in the clean builds of d80eb23: placement -7.7 ps,
  clock tree -1.3 ps, global route -7.8 ps after repair, routed -5.4 ps,
  after the ECO's one round +19.0 ps (1.0.1: -97.7, -92.1, -36.8, -30.7 and
  +0.5 ps after two rounds). Hold after the ECO +21.0 ps at FF.
- The top's ECO keeps the wires of the nets that it does not change
  (`flow/eco_keep.tcl`, `runs/eco_wires.rst`), buffers any register more
  than 40 um from its leaf buffer, times the nets that it changes at 1.4
  times the kit's wire resistance (the routed ratio measured on f784095),
  routes again the nets within 1, 3 and then 6 um of any violation left,
  and stops on a violation left after that; the slice keeps `flow/eco.tcl`.
- No register is clocked late on purpose: behind the skid register,
  `axi_wready` reaches only load enables, and its 40 ps of useful skew had
  cost a 130 ps hold cell on the worst path and stopped the ECO's hold
  repair at +9.7 ps on 3dcc81d.
- The strips' clocks: the intake is clocked 6.1 ps before the east strip's
  mean at SS on the routed top of d80eb23 (`make clock-spread`,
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
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off | slice +35.3 ps; top +19.0 ps | sign-off `slack` |
| hold at every corner | slack >= 0 | slice +7.3 ps; top +21.0 ps (FF) | sign-off `slack` |
| clock uncertainty, port budgets, derates | locked limits | sign-off's `sdc`, `constrained` and `exceptions` pass at both levels; top port skew 47.3 ps of 50 ps (1.0.1: 36.1 ps) | sign-off |
| flush latency | <= 20 core cycles | 19 (1.0.1: 18) | bench run `latency` (sign-off `bench`) |
| merge rate, sustained workload | >= 2.0 columns a cycle | 3.573 (1.0.1: 3.576) | bench run `workload` |
| slice size | about 28,000 cells (planned 24,079, ceiling 56,000) | 24,079 synthesized | `doc/plan.rst`, Sizes |
| top's own size | about 15,000 cells (planned 26,594, ceiling 30,000) | 27,976 synthesized, 35,206 placed (1.0.1: 26,594 and 33,213) | `doc/plan.rst`, Sizes; `make cell-accounting` |
| slice outline and utilization | about 1.4:1 at 54% | 133.056 x 96.12 um (1.38:1), 54.6% | sign-off `goals`, `scripts/check_utilization.tcl` |
| top outline | about 2:1, channels <= 12 um | 417.096 x 208.44 um (2.00:1), 16.6% (1.0.1: 15.4%), channels 10.8 and 11.88 um | sign-off `goals`, `runs/top_grt.rst` |
| SLVT share | <= 32% of cells | top 4.4%, slice 6.1% of logic cells (1.0.1: 6.2% and 6.1%) | `scripts/check_slvt.py` |
| idle power, standard cells, whole block | <= 15% of full load | 6.5% (2.171 of 33.273 mW; 1.0.1: 6.3%); top alone 17.8%, each slice 1.0% | `make idle-ratio`, `doc/plan.rst` |
| static IR drop | <= 1.0% slice, 2.0% top | top 1.65% worst rail; slice 0.48% | sign-off `ir`, `runs/top_ir.rst` |
| withdrawn macro | absent everywhere | absent from both levels' netlists, LEFs and GDS and the installed macro set; 35 macros | `scripts/check_macro_set.sh` |
| DRC, LVS, routing | clean | pass at both levels, the top with the slices' GDS merged and each shared cell streamed once | sign-off `drc`, `lvs`, `routing` |
| testbench | passes on RTL and netlists | 12 runs; lines and branches 100% at both levels; mutants 90% at both levels, control mutants 90% (top) and 95% (slice); top survivors 6, 14, 18, 95 and 107 | sign-off `bench`, `coverage`, `mutants`; `runs/mutants.rst` |
| scan shift | every chain | 88 of 88 chains, 21,338 scan flops shifted through the top's ports | `make scan-shift-block`, `runs/scan.rst` |
| flat timing | both modes, no unconstrained endpoint | func setup +19.0 ps, shift +718.1 ps, hold +7.3 ps worst, 0 unconstrained | `make flat-timing`, `runs/flat_timing_shift.rst` |
| scan enable | within a 100 MHz shift cycle | worst arrival 3,351.2 ps flat against 9,000 ps | `make scan-enable-timing`, `runs/scan.rst` |
| four-state reset | no unknown control output | pass | `make four-state` |
| pin test and LEF check of the abstracts | on the top's tracks, every supply layer as pins | slice in R0 and MX; top in R0, MX, MY and R180; supplies on M6 (slice), M8 and M9 (top) | `make check-pins-top`, `make check-pins-slice-handoff`, `make check-lef` |
| timing models | within the tolerances of `doc/integration.rst`, Timing models | 120 of 150 figures; every setup, hold and insertion figure but the top's `core_rst_n` | `make check-models` in `make handoff`, `runs/models.rst` |

Open items and known weaknesses (`signoff/pending` holds one project row
for each release 1.1 target below, each with its best figure and its limit;
they are not sign-off checks, and both levels still read `SIGNOFF PASS` with
them listed):
- Release 1.1 missed five of its targets after three attempts: the routed
  setup before the ECO, the signed-off setup of +20 ps, the ECO's giveback of
  at most 15 ps, and the port skew and idle ratio of 1.0. The flush latency
  and merge rate stay one cycle and 0.003 short of 1.0's, within the limits
  of the change, and the top's utilization is 1.2 points above 1.0's in the
  same outline (table above, `runs/top_margin.rst`).
- The ECO's violation passes do not clear every violation. On the routed
  top of 3dcc81d, with the round's first detailed route cut short on
  purpose in a scratch copy (run N, `runs/top_margin.rst`), they held at the
  same 308 violations in all three passes, since the router lays the freed
  nets on the same guides again, and the ECO stopped as written. That run
  also found the passes without the round's `DRT-1231` handling, which
  ff52062 adds. The ECO of d80eb23 on the same routed top, not cut short,
  left no violation and gave back 14.6 ps (run M).
- The slice's ECO still routes every signal net again (`flow/eco.tcl`); the
  comment in that file that blames the router is wrong, and the file is left
  as signed off, since it is an input of the slice's stages.
- Rows 18 and 19 of the design review (the `STATUS` flags around a close and the
  `prim_ready` bounds) are checked by a directed port test outside the
  locked bench (`make directed`, `runs/directed.rst`), which judges only the
  `STATUS` reads that lie wholly in a window and so catches a one-cycle gap
  in some reads, not all. The proof of the merger's order queue (`make
  prove-order-queue`) times the merger, the batch context and the AXI master
  on one clock, although the merger and the master run behind the flush
  gate, and takes the free slot at each open from `make prove-intake-table`,
  which in turn leaves the completion free only for the oldest slot.
- The model comparison fails 30 of 150 figures in `make handoff` of build 2
  of d80eb23, as in 1.0.1 (`runs/models.rst`, `runs/release_1_1.rst`). Each
  output has one clock-to-output table, from its latest path, so a parent
  reads the earliest change too late, up to 108.1 ps at the top's
  `axi_awvalid` (SS) and 22.8 ps at the slice's `flush_valid`; the
  integration notes give the routed figures to check hold against. The top's
  `core_rst_n`, budgeted by a maximum delay that ignores clock latency, reads
  41.0 ps below the routed top, and the top's slice scan outputs run up to
  26.3 ps later than their tables at 20 fF (`scan_out[44]`, FF), from the
  wire behind their last buffer.
- The ECO's rejection of a round is seen on the slice only: on a routed
  slice held to a fanout limit of 12, which its clock leaf buffers break,
  the ECO rejected each of its three rounds and stopped (`make
  check-faults-eco-rounds-mbin_slice`, run P in `runs/top_margin.rst`). The
  top's case (`flow/eco_keep.tcl`, run Q) was stopped after 1 h 33 min, with
  438 router violations left by its first round's route and no round scored,
  so `make check-faults-eco-rounds-mbin_top` has not been seen to pass. Both
  take hours and are not part of `make ci`.
- The intake's screen-size copies (`open_width_m1`, `open_height_m1`) are
  placed freely. Held beside the intake (113dfe3) they gave +6.2 ps in one
  ECO round but broke the slow corner's slew limit on one wire.
- Top mutants 6, 14, 18, 95 and 107 and slice mutants 2, 9, 10 and 105
  survive in release 1.1, each with its argument in `runs/mutants.rst`; no
  legal stimulus at the ports reaches them. Mutant 95 is 1.0's mutant 94
  (the batch context's ready-flag update on the inverse of the open), and
  `make prove-context-flag` proves that a top built with it drives the AXI
  master exactly as the real top, with the flush gate modelled as a load
  enable and some of the master's counts left free; the locked bench has no
  test for it. `make prove-flush-gate-reset` proves that mutant 14 (the
  flush gate's reset term stuck) gives the merger and the AXI master the
  real outputs in every cycle out of reset, assuming that the batch
  context's merged flag holds while the master plans a batch, which is
  argued, not proved. `make prove-encoder-reset` and `make
  prove-encoder-gate` prove that top mutant 107 and slice mutants 9 and 105,
  which change the run encoder's reset or keep its clock gate open, give the
  rest of the slice and its pins the real values after every reset of 16
  cycles or more, with two facts of the RTL around the encoder read, not
  proved. Top mutants 6 and 18 and slice mutants 2 and 10 are argued, not
  proved. Slice mutant 9 is also caught by the scan shift of a netlist
  (`make scan-shift-fault-encoder-gate`, `runs/mutants.rst`).
- The top alone idles at 17.8%, from the free-running `core_clk` tree and the
  registers on it; the block figure is 6.5%.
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

The test command, run by `.ci/run`, is `make -j4 --output-sync=target ci`.
It runs the locked-limits comparison, the own checks on their failing
inputs, the proofs and the changed copies that must fail them, the bench on
changed copies that must fail an assertion, the directed port test and its
three changed copies that must fail it, sign-off's `lock`, `design`,
`bench`, `coverage` and `mutants` checks at both levels, the slice flow
through placement with its floorplan check and the abstract pin test, and
`signoff run --early` on the placed slice and the synthesized top. On a
fresh clone of 1a4fbf4 with `build/` empty and an empty `HOME`, on an
otherwise idle machine, `.ci/run` passed in 1,190 s. Beside flow runs, the
same command took 1,706 to 1,854 s at fbb79d4 and 217a5e3, and one target at a
time, without the proofs added since, 1,305 s at dbb124c.
