# kv_gather: paged KV-cache gather and dequantization unit

`kv_gather` fetches paged KV-cache data for one attention head over one HBM3E
pseudo-channel, dequantizes FP8 E4M3 or INT4 codes with per-token BF16 scales,
and presents the result to a tensor engine as transposed BF16 tiles of 16
tokens by 128 dimensions. It is one flat block on ASAP7 at 1,125 MHz with ten
SRAM macros and 16 lanes. The repository holds its specification, RTL,
testbench, models, constraints, flow scripts and hand-off views.

Run 18 is the release run of version 1.0: one `make signoff` in a clean
clone of commit 72ca535, run through at the pinned thread counts with no
step by hand. It rebuilt everything from synthesis to the ECO's GDS and
the hand-off views, ran sign-off under the release bars (`--release`:
every check, nothing open, the lock compared, the figures within the
record's tolerance) and ran the own checks beside it, and ended with exit
status 0: **SIGNOFF PASS**, 30 checks passed, and 7 of 7 own steps
passed, with setup +5.5 ps at SS, hold +4.1 ps at FF, slew 300.7 ps
against 320 ps and IR drop 2.39%. The block is signed off. Its database
has run 17's placement, route and netlist, so its figures are run 17's
record (runs/signoff.csv, commit bc8e2ba) to every digit recorded.

Release 1.1 is a functional ECO on that database (issue 18, see Release
1.1): the AXI4-Lite request offers are gated by the lite reset
synchronizer's asynchronous stage in test mode only, so that in
functional mode the asynchronous reset reaches no flop D pin or clock-gate
enable through logic. Its database (run 20, variant base_feco: 47 cells
added and 33 removed in the top rows, no other cell moved, 116 nets
routed again) is released: run 21 (runs/21-release-1.1-make-signoff.rst),
one `make signoff` in a clean clone of commit d35a0d7 with no step by
hand, rebuilt 1.0's database and the ECO's, and ended with exit status 0:
**SIGNOFF PASS** under `--release` for both configurations
(`signoff/kv_gather_eco.toml` on base_feco, 31 checks; `signoff/kv_gather.toml`
on base_eco, 30 checks) and 7 of 7 own steps passed, with setup +5.4 ps
at SS and hold +4.1 ps at FF. Its routed DEF and netlist are run 20's
byte for byte, so run 20's figures are the release's.

![Routed layout, run 17](runs/images/run17_routed.png)

The picture is run 17's signed-off GDS drawn by layer
(scripts/gds_image.py); run 18's GDS has the same geometry. Landing row
and caches west, corner-turn and lanes
in the centre, tile buffer east. The ten SRAMs are the dark blocks, and
the M8 and M9 mesh at 10.8 um is drawn over everything.
runs/images/run16_placed_units.png shows the placed cells by unit (run
17's placement is run 16's, file for file).

## Targets and results

The table gives each target of the specification against the figure of
run 18, the release run (runs/18-release-make-signoff.rst): one `make
signoff` in a clean clone of commit 72ca535 that rebuilt synthesis, the
flow, the ECO (variant base_eco) and the hand-off views, then ran sign-off
with `--release` on the ECO's database beside the own checks. Timing
figures are sign-off's, on the extracted routed database.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup and hold at SS, TT and FF, both modes (sign-off, extracted) | no violation | passes: setup +5.5 ps at SS (`probe_line[0]` to `result_entry[15]` in the page walker), +118.8 ps at TT, +161.8 ps at FF; hold +17.2 ps at SS, +9.7 ps at TT, +4.1 ps at FF (`bank_data[1][160]` to the landing buffer's SRAM); before the ECO the flow's corner report read setup -16.1 ps at SS on 5 endpoints and hold -3.0 ps at FF on 8 | run 18 (runs/18-release-make-signoff) | 72ca535 |
| Port registers against the mean clock arrival | within the specification's port skew (44.45 ps) at every corner | passes: worst clk port register 30.2 ps from the mean at SS, 20.0 ps at TT, 21.2 ps at FF; lite_clk 20.9 ps; clock-pin slew 55.9 ps (limit 60) | run 18 | 72ca535 |
| Peak page time, scaled to 32 lanes | at most 68 cycles | 64 (128 at 16 lanes) | bench `test=peak`, sign-off, run 18 | 72ca535 |
| Sustained page time, scaled to 32 lanes | at most 72 cycles | 64 (128 at 16 lanes) | bench `test=workload`, sign-off, run 18 | 72ca535 |
| Cells | about 50,000 (estimate), ceiling 100,000 | 82,983 after synthesis (sign-off count); 90,350 without taps and fill after routing | run 18 | 72ca535 |
| Clock insertion delay (information) and lite_clk against clk | about 300 ps planned; lite_clk within 30 ps of clk | clk mean 402.0 ps at SS (295.3 to 539.8), 243.0 ps at FF; lite_clk 9.4 ps after clk at SS and 6.0 ps before it at FF, extracted | `make clock-insertion` on run 18's ECO database | 72ca535 |
| Logic checks (rtl, equiv, gatesim, crossings, structure) | pass | all pass on the ECO's database | run 18 | 72ca535 |
| Detailed route | routed, no violation | 0 violations after 7 iterations, 1 h 39 min at 14 threads, 818,051 um of wire | run 18 | 72ca535 |
| DRC (sign-off deck) | no class of error beyond a stock block's | passes: no marker in any judged rule (41,550 markers in rules that stock blocks break too) | run 18 | 72ca535 |
| LVS | clean | passes, 7 of 7 items | run 18 | 72ca535 |
| Static IR drop per rail | at most 3% | passes: VDD 2.39% (16.7 mV), VSS 2.10% (14.7 mV), with the bumps fed along their pads at points derived from this floorplan | run 18 | 72ca535 |
| Slew, capacitance, fanout, port buffers (sign-off electrical) | Liberty limits, fanout 64, a buffer at every port | passes: worst slew 300.7 ps at SS on a clock gate's SE pin (limit 320 ps), worst capacitance 14.1 fF (limit 23.0 fF) | run 18 | 72ca535 |
| Lanes | 16 to 32 | 16, nearer the estimate | runs/01 | a927b29 |
| Utilization at floorplan | 52% | 52.0% (cells and macros 24,305 um2 in a core of 246.46 x 189.54 um) | runs/12 | bb1ba96 |
| Outline | die at most 48,650 um2 (frozen) | die 250.666 x 193.809 um, 48,581 um2 (the floorplan sizes the core from the synthesized area, and run 13's was 48,643 um2) | run 18 | 72ca535 |
| Flops behind clock gates | at least 90% | 99.0%, 19,232 of 19,426 | `make clock-gating-share` on run 18's ECO database | 72ca535 |
| SLVT share of cells | at most 28% | 3.7%, 3,324 of 90,350 | `make vt-share` on run 18's ECO database | 72ca535 |
| Idle power | at most 15% of full load | 11.6% (4.13 of 35.51 mW of standard-cell power); run 13 read 15.5% before the RTL of 46a8e32 | `make power-loads` on run 18's ECO database | 72ca535 |
| Quarter-load power | at most 40% of full load | 35.7% (12.67 of 35.51 mW); lane inputs still in every cycle whose result is not consumed (0 of 121,769 toggles) | `make power-loads` | 72ca535 |
| RTL line and branch coverage | at least 90% | 99.833% lines, 98.691% branches (3 of 3 items) | sign-off, run 18 | 72ca535 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 (2 of 2 items) | sign-off, run 18 | 72ca535 |
| Scan shift through every chain (own check) | pattern in, pattern out | passes: eight chains of 2,427 to 2,428 flops, 19,422 scan flops, no mismatch | `make scan-sim` on run 18's ECO database | 72ca535 |

Power figures come from the bench's three loads on the routed netlist at
the typical corner with the extracted parasitics (`make power-loads`,
scripts/power_loads.sh). The SRAM powers rest on the macros' typical-only
Liberty and are estimates. The split of each load, in mW, is given below
(run 18 after its ECO; runs 16 and 17 gave the same figures to the
digits shown).

| Load | Clock tree | Clock gates | Flops | Combinational | Standard cells | Share of full load | Limit | SRAMs, Liberty (estimate) |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| Workload | 9.91 | 3.04 | 9.36 | 13.20 | 35.51 | 100% | | 28.45 |
| Idle | 2.62 | 0.21 | 0.52 | 0.78 | 4.13 | 11.6% | 15% | 1.31 |
| Quarter | 4.28 | 0.96 | 3.24 | 4.18 | 12.67 | 35.7% | 40% | 9.85 |

From the quarter run's own activity, the lane input registers toggle 0.163
times per bit in the 28,672 lane cycles whose result is consumed (0.500 per
code bit) and never in the 94,640 lane cycles whose result is not
(0 of 121,769 toggles), so the operand isolation holds.

### Power figures

Two power figures are reported, and they count different things.
Sign-off's power check recorded 110.5 mW on run 17's ECO database
(`power_mw` in runs/signoff.csv) and the same on run 18's, while `make
power-loads` gives 35.5 mW of standard-cell power at full load. Both read the routed netlist with
the same extracted parasitics at the typical corner, at the same clock
periods, with leakage and without glitches. The project's figure is the
standard cells alone. Sign-off's is the whole block: the standard cells,
the SRAMs' power from the fakeram Liberty, and then the limits' `macro_mw`
figures (46 mW for the ten SRAMs), which sign-off adds to each macro's
Liberty power. On run 16 its standard cells come to 35.6 mW and its
macros to 74.9 mW, the sum of the two SRAM figures. The
requirements give those figures as the SRAMs' power for the IR analysis,
so sign-off's total and its IR analysis count the SRAMs twice, which makes
the IR figure conservative. Run 17's total is run 16's to the digits
recorded (110.46 mW), and its split was not computed again. On run 12 the split was traced class by class
from sign-off's per-instance table and the project's (mW, workload run).

| Class | Sign-off | `make power-loads` | Difference and cause |
|---|---:|---:|---|
| Clock tree buffers and dummy loads | 10.25 | 10.23 | activity (own seed and window) |
| Clock gates | 2.89 | 2.89 | activity |
| Flops and latches | 8.80 | 8.51 | 0.27 from sign-off's copy of the SRAM Liberty, whose read data is timed as combinational, 0.03 activity |
| Combinational | 11.74 | 11.80 | activity |
| Standard cells | 33.68 | 33.42 | as above |
| SRAMs, fakeram Liberty (estimate) | 28.85 | 28.15 (stated beside) | read-data switching under sign-off's Liberty copy |
| SRAMs, limits' figures (estimate) | 46.00 | stated separately | added by sign-off on top of the Liberty power |
| Total | 108.53 | 33.42 | |

Neither figure is edited to match the other. The SRAM figures rest on
typical-only models and are estimates.

## Status

RTL freeze is declared at commit 8bb096e, with the outline frozen in the
limits as a ceiling of 48,650 um2 (runs/rtl-freeze.rst). The RTL of commit 46a8e32 changed after
freeze for idle power, which run 13 missed (15.5% of full load), and runs
16 to 18 measure 11.6% on it. The design is signed off: run 18, one `make
signoff` from a clean checkout of commit 72ca535, reads SIGNOFF PASS under
the release bars with every own check passing (release 1.0), and run 21,
one `make signoff` from a clean checkout of commit d35a0d7, reads SIGNOFF
PASS under the release bars for 1.0's and the ECO's configurations with
every own check passing (release 1.1). `signoff/pending` is empty.

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), the
  review tables (`doc/design_review.rst`, every cover a bench case, a
  layout run or an own check) and integration notes (`doc/integration.rst`,
  port timing and clocks from the views and database of runs 16 and 17,
  which are the same views, and which run 18 wrote again byte for byte);
- the two Murphi models of the fetch tracker (`make model`);
- the reference model, the full RTL and the self-checking bench with the
  review covers, which passes under the sign-off command on the RTL and the
  netlists, with mutants and coverage in CI;
- scan: eight chains stitched by location and again in clock-group order
  after the tree, each starting behind its port's input buffer;
- the clock tree, with lite_clk within 9.4 ps of clk at SS;
- the power grid, routing, DRC, LVS and static IR drop, all passing in
  sign-off on run 18's ECO database, the IR analysis with feed points
  derived from that floorplan;
- setup, hold, slew and port skew, closed by the ECO on the routed
  database with threshold-voltage swaps alone (`make eco`), to its margins
  of 1 ps (setup) and 4 ps (hold);
- idle and quarter-load power (11.6% and 35.7% of full load, run 18);
- the hand-off views (`make views`) of run 18's ECO database, with the LEF
  and Liberty committed (now under `views/1.0`; `views/` holds 1.1's) and
  held to the rebuilt ones by sign-off;
- the project's own checks (see the table), each seen failing on a bad
  input, and the reset structure check of the synthesized netlist
  (`make reset-structure`, in CI);
- CI time: CI places its own variant (`flow/ci.mk`, FLOW_VARIANT=ci,
  global placement without the timing-driven and routability-driven
  passes) and runs every check of its flow on that placement. A clean
  clone with the change ran `.ci/run` with an empty HOME in 383 s, every
  step passing, against 938 s for a clean clone of commit 604cb95 run
  just before it on the same machine (see Use);
- one `make signoff` from a clean checkout, end to end with no step by
  hand (run 18, 3 h 50 min, release 1.0; run 21, 2 h 36 min, release 1.1
  with 1.0 rebuilt and signed off again beside it);
- release 1.1 (issue 18): the functional ECO, its review, the extended
  reset structure check, the ECO's configuration with `[frozen]` and
  goals, the views, and its release run (run 21).

Open:
- the ECO's timer reads a port register's clock arrival a few ps early
  after it swaps clock cells (+24.7 ps against +29.1 ps once extracted, on
  run 17), since it keeps the net's reduced parasitics; the figure stays
  inside the 44.45 ps limit, but the ECO does not check it on extracted
  parasitics;
- the buffer-and-route form of the ECO (`KVG_ECO_MODE=route`) costs as much
  as a full detailed route and stopped on DRT-1231; it is kept only as a
  fallback;
- the clk insertion delay is 402 ps at SS against the 300 ps planned
  (information, no limit);
- at a release, sign-off runs only the design's own bench, so `make
  signoff` does not run the ECO configuration's random-initial-value
  benches (`[[extra_bench]]`); run 21's were run beside it with `signoff
  run signoff/kv_gather_eco.toml --only coverage` and passed. No own
  step of `make signoff` runs them yet;
- 115 of the die's 520 DRC windows of 1.1's GDS were not judged by the
  sign-off run and 31 seeded drc runs (see Release 1.1);
- with every flop started at ones or at random values (Verilator
  `+verilator+rand+reset+1` and `+2`) and the assertions on, two assertions
  fail at time 0, before the reset has taken effect: `no_read_of_written_pair`
  in kvg_tile_buffer and `main_data_held` in kvg_skid. Their reset
  qualifier is itself a flop, so it is unknown until the first edge in
  reset. With the default initial values every bench run passes. The
  assertions are not changed in the frozen RTL. Release 1.1's patch 02
  fixes them, and the random-initial-value runs pass on the patched
  sources (issue 18, see Release 1.1);
- in release 1.0, the lite reset synchronizer's asynchronous stage (`reset_n_async`)
  gates the AXI4-Lite request offers, as the finding S3 intends, so through
  logic it reaches the D pins of 9 lite flops (the request skids' valid and
  ready registers) and the enables of 6 clock gates in front of 112 flops.
  A reset asserted close to a `lite_clk` edge can therefore leave those
  flops or gate latches metastable for a cycle. The timed reset clears the
  valid registers two edges later, and no check in the project judges the
  clock-gate enables in this case. This was found by tracing the
  synthesized netlist of the release run while the reset structure check
  (`make reset-structure`) was written, and that check judges only
  asynchronous pins. The frozen RTL is not changed. Release 1.1's patch
  01 removes the reach, and the extended check passes on its synthesis
  and fails on 1.0's. **Closed in release 1.1** by run 21, its release
  run (commit d35a0d7), which signed off the ECO's database under
  `--release`; 1.0 itself keeps the fault;
- a reset pulse shorter than a few clock edges reopens the output gates
  before the functional reset has cleared the registers behind them, in
  both domains (design review E1, E2). The interface now requires each
  reset pin low for four rising edges of its clock, and the synchronizer
  is not changed;
- the core's descriptor skid can take a descriptor offered at the first
  `clk` edge after `rst_n` falls, and DESC_COUNT read before the
  functional reset clears it then counts it (design review E4). Not fixed;
- the fetch tracker's `beat_outstanding` assertion reads the same
  `line_in_flight` bits that it judges, so a fault in those bits is seen
  only by `bursts_closed` (the bench fault case
  tests/cases/bench_line_burst_not_closed.patch).

## Releases

| Version | Commit | Run | Change |
|---|---|---|---|
| 1.0 | 72ca535 | 18 | first release, signed off |
| 1.1 | d35a0d7 | 21 (release run; database first built in run 20) | lite request offers gated by the asynchronous reset in test mode only, as a functional ECO on 1.0's database; assertion reset qualifiers; bench test `lite_reset_phase` |

## Release 1.1

Release 1.1 removes the reach of the lite reset synchronizer's
asynchronous stage through the AXI4-Lite request offers, as a functional
ECO on 1.0's signed-off database (issue 18). The frozen RTL, bench and
flow stay as 1.0 has them, so `make signoff-1.0` still rebuilds and signs
off 1.0 alone. `eco/` holds the change (eco/README.md):

- patch 01 gates the request offers with `reset_n_async` in test mode
  only, so that in functional mode the asynchronous reset reaches no flop
  D pin or clock-gate enable through logic. A first patch, which cleared
  the skid registers asynchronously, was withdrawn after its review
  (*kv_gather: Design Review*, section 4, F1): it moved the fault to
  ENABLE, the flush toggle and 131 more D pins;
- patch 02 starts four assertions once the functional reset has been
  sampled low, so that random initial flop values do not fire them at
  time 0;
- patch 03 adds the bench test `lite_reset_phase` (the reset at four
  phases of `lite_clk`, and with a write first offered after the fall and
  kept offered, each with three states of the B and R responses: 15
  cases), also run at the end of `test=lite_reset`.

The independent review of the second patch (section 4.2) found no
functional path from `lite_reset_n_async` to a D pin or enable, and six
cases. Two are faults of 1.0 that the patch neither causes nor removes: a
reset pulse shorter than a few clock edges reopens the output gates before
the functional reset has cleared the registers behind them (E1, E2). They
are answered by a minimum low time of four rising edges of each domain's
clock (*Ports, Formats and Registers*, section 8.2) and not by a change of
the synchronizer. E4, a descriptor taken internally after `rst_n` falls
and counted in DESC_COUNT, is open.

`make reset-structure` now follows each asynchronous reset net through
logic and through any flop it clears, against the reach table of
*Specification and Plan*, section 7.1, and runs in CI on the ECO's
synthesis, where it passes. On 1.0's synthesis it fails with the 15
expected misses, 9 D pins and 6 clock-gate enables
(`make reset-structure-base`, and the committed extract in
`make reset-structure-cases`).

`make functional-eco` (eco/README.md) takes the patched synthesis into
1.0's signed-off database by cone import, legalizes the new cells with
every other cell locked and routes the changed nets. Run 20
(runs/20-functional-eco-signed-off.rst, the stage of commit 010fa4e)
imported 47 cells for 9 register inputs and 15 clock-gate enables,
removed 33 cells of the old cones and moved no other cell, and the
import's model of the patched database equals the synthesis at all
21,811 shared endpoints. The route converged to no violation in four
iterations: 78 nets whose pins changed and 5 untouched nets that the
router took up beside them. Run 19's 1,245 violations on untouched clock
and supply wires came from the router reading the clock tree's
non-default rule on pin vias that 1.0's route had written to the default
rule (`TAPER`); the stage takes the rule off the untouched nets for the
route and puts their wires back as they were.

![ECO cells of release 1.1, run 20](runs/images/run20_eco_region.png)

The 47 new cells (white outlines) in the top rows of base_feco, x 20 to
104 um, on the first metals (scripts/gds_image.py with `--box` and
`--mark`).

Run 20's sign-off, in the working build on base_feco, with the views of
base_feco committed under `views/`:

| Check | Result |
|---|---|
| `signoff run signoff/kv_gather_eco.toml --record` | **SIGNOFF PASS**, 30 checks passed (not applicable: antenna, levels, faults, record); record rows written to runs/signoff.csv (commit 26698d0) |
| frozen, against 1.0's database | 7 of 7: ports, pins, pin order, outline, placement (the 33 removed cells listed under `except`), clock tree; cells_added 47, cells_removed 33, cells_resized 0, cells_moved 0, nets_rerouted 116 |
| goals | 8 of 8, with the ECO's bounds at those figures |
| timing | setup +5.4 ps at SS, hold +4.1 ps at FF (1.0: +5.5, +4.1) |
| equiv, rtl, gatesim, bench | pass on the patched RTL and the ECO's netlist |
| drc, lvs, routing, ir | pass; IR drop 2.39% on VDD, as in 1.0 |
| `signoff run signoff/kv_gather_eco.toml --release`, after the record | **SIGNOFF PASS**, 31 checks passed, the record matched (the same database, in the working build) |
| `signoff run signoff/kv_gather.toml --release` on base_eco | **SIGNOFF PASS**, 30 checks passed, the record of run 17 matched (release 1.0 judged again beside 1.1, with 1.1's views committed) |
| own checks on base_feco | all pass: four-state reset on the patched sources, scan shift 0 mismatches, floorplan, clock insertion (lite_clk 11.0 ps after clk at SS), power (idle 11.6%, quarter 35.7%), gating share 99.0%, SLVT 3.7%, views |

The views change at no pin; the AXI4-Lite request inputs' arcs change
most (*kv_gather: Integration Notes*, section 2.1, from `make
views-diff`). Sign-off's drc check judges a fifth of the die's 520 windows per run.
The sign-off run and 31 seeded runs of it on base_feco's GDS (`make
drc-seeds`, `make drc-windows`; seeds 1 to 29 in run 20, 30 and 31 beside
run 21, whose GDS has the same geometry), all passing, judged 405
windows; **115 were not judged**: 70 at least 90% under the SRAMs, 14
partly under them, and 31 in the die's south and north rows and its east
columns (runs/21-drc-windows.txt lists each with its box; the draw, which
favours windows with much wiring, added one or two windows a seed from
seed 18 on). The drc check has therefore not judged every window of 1.1's
GDS. Run 21's own sign-off run judged the same 104 windows as run 20's.

Run 21 is 1.1's release run (runs/21-release-1.1-make-signoff.rst):
one `make signoff` in a clean clone of commit d35a0d7, 2 h 36 min at the
pinned thread counts, exit status 0:

| Check | Result |
|---|---|
| `signoff run signoff/kv_gather_eco.toml -D variant=base_feco --release` | **SIGNOFF PASS**, 31 checks passed (not applicable: antenna, levels, faults); record matched |
| `signoff run signoff/kv_gather.toml -D variant=base_eco --release` | **SIGNOFF PASS**, 30 checks passed (not applicable: frozen, antenna, levels, faults); record matched |
| frozen, against 1.0's database | 7 of 7; cells_added 47, cells_removed 33, cells_resized 0, cells_moved 0, nets_rerouted 116, each at its goal |
| own checks on base_feco | 7 of 7 steps passed, with the figures of run 20 |
| reproducibility | base_eco's and base_feco's DEFs and netlists equal the working build's of runs 19 and 20 byte for byte, their GDS files have the same geometry (klayout LayoutDiff), and the views equal the committed ones |
| make signoff, wall clock | 2 h 36 min (release 1.0's run 18: 3 h 50 min) |

The bench passes on the patched sources under the ECO's configuration
(`signoff run signoff/kv_gather_eco.toml --only lock,design,bench`: 16 of
16 items). The random-initial-value runs are the configuration's
`[[extra_bench]]`, which sign-off runs under coverage and mutants and, by
its own rule, not at a release: run 21's `--release` did not run them.
They were run beside it on the same patched sources (`signoff run
signoff/kv_gather_eco.toml --only coverage`, SIGNOFF PARTIAL with
coverage 3 of 3), and both printed `BENCH PASS`; `make signoff` itself
does not run them.

## Release 1.0

Version 1.0 is the state of run 18, the release run: one `make signoff`
in a clean clone of commit 72ca535, at the pinned thread counts, from
01:09 to 04:59 on 2026-12-22, with no commit pulled in and no step run by
hand. Sign-off ran with `--release` on the ECO's database (variant
base_eco), with the lock linked beside the clone: SIGNOFF PASS, 30 checks
passed, the lock, the rebuilt views and the record among them. The own
checks passed beside it, and the make ended with exit status 0 (7 passed,
0 failed). The sign-off record that the release compared with is run
17's (runs/signoff.csv, commit bc8e2ba), and run 18 left it unchanged.
Its placement and clock tree are run 17's files, its routed database
gives the same DEF, and its ECO database the same netlist and GDS
geometry (runs/18-release-make-signoff.rst).

Run 17 (commit a297f86 with four commits pulled in during the run) had
built the same database, but its `make signoff` stopped the sign-off
step, since sign-off refuses `--release` with `--record`; sign-off was
run there by hand with `--record` (commit bc8e2ba) and then with
`--release` (`make release`). `make signoff` now runs `--release` when a
record is committed, and `--record` only without one or with
`SIGNOFF_MODE=record`, after which `make release` gives the release
verdict.

`make views` builds the hand-off views of the signed-off variant into
`build/views`: the GDS, the abstract LEF, SS and FF Liberty, the netlist,
SPEF for SS and FF, and the SDC of the func and shift modes. The LEF and
both Liberty files were committed under `views/` (run 16's, which runs 17
and 18 wrote again byte for byte) and held to the rebuilt ones by sign-off. The GDS, netlist and SPEF are built and never
committed. Since release 1.1 the files under `views/` are 1.1's, and
1.0's are kept under `views/1.0`, which 1.0's configuration holds to
`build/views-1.0` (`make views FLOW_VARIANT=base_eco
VIEWS_DIR=build/views-1.0`).

To rebuild and sign off release 1.0 alone: `make signoff-1.0` in a clean
checkout (its database, its views into `build/views-1.0`, sign-off under
`signoff/kv_gather.toml` with `--release`, and the own checks on
base_eco). *kv_gather: Integration Notes* gives the pins, port timing,
clocks, resets, supply and test of these views.

## Use

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog and,
for `make model` only, the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing; this is the test command, which `.ci/run` calls |
| `make bench`, `make mutants` | the bench on the RTL under `signoff`, without and with mutants |
| `make xcheck` | four-state reset simulation in Icarus, and its deliberate failure |
| `make model` | the two Murphi models of the fetch tracker |
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow/` |
| `make flow-check`, `make flow-timing` | the own floorplan and scan check, and placed timing at SS |
| `make cts`, `make global_route`, `make route`, `make final`, `make views` | the later stages and the hand-off views; each builds a missing earlier stage first |
| `make views-check`, `make views-update` | the pins and port timing of the views against the floorplan and the budgets; the generated LEF and Liberty copied into `views/` |
| `make eco FLOW_VARIANT=base ECO_VARIANT=base_eco` | repair on the routed, extracted database into a new variant, then its final report, GDS and corner report. By default (`KVG_ECO_MODE=swap`) only threshold-voltage swaps: late port registers get faster clock cells, drivers of nets at 95% of the slew limit faster cells, setup endpoints under 1 ps faster cells, hold endpoints under 4 ps slower ones, with no placement or routing step. `KVG_ECO_MODE=route` inserts buffers and routes the touched nets instead |
| `make bump-sources` | the supply feed points at the bumps, written into the sign-off configuration from the floorplan database |
| `make reset-structure` | the asynchronous pins of the ECO's synthesized netlist and every pin that an asynchronous reset net reaches through logic, against the table of *Specification and Plan*, section 7.1 (in CI, with its cases; `make reset-structure-base` shows it failing on 1.0's synthesis) |
| `make eco-sources`, `make eco-synth`, `make functional-eco`, `make xcheck-eco` | release 1.1's patched sources, their synthesis, the cone-import ECO on 1.0's database (variant base_feco) and the four-state reset check of the patched sources (eco/README.md) |
| `make functional-eco-finish`, `make frozen-except` | the ECO's fill, constraints, final report, GDS and corner report from its routed database; the `except` list of the ECO's configuration written from its reports |
| `make views-diff` | the committed views against release 1.0's, value by value |
| `make -j3 drc-seeds DRC_SEEDS="1 2 3"`, `make drc-windows` | sign-off's drc check alone on the ECO's GDS with each seed, then the list of the die's windows that the sign-off run and the seeded runs judged, and each one not judged |
| `make scan-sim`, `make power-checks` | scan shift simulation, and the gating, Vt and power checks |
| `make clock-insertion` | insertion delay of both trees and the lite_clk to clk gap, one corner per session, on the routed database with its SPEF |
| `make signoff` | from a clean checkout: the flow, the timing ECO (1.0's database), the functional ECO (1.1's), the views of 1.1's database, then sign-off of both databases under their own configurations beside every own check on 1.1's (scripts/signoff_checks.sh), failing if any fails; sign-off runs with `--release` for a configuration whose record runs/signoff.csv holds, else (or with `SIGNOFF_MODE=record`) with `--record`. The ECO configuration's record is committed (run 20), so a clean checkout runs both with `--release` |
| `make signoff-1.0` | release 1.0 alone: its database, views and sign-off, as run 18 ran them |
| `make release` | sign-off alone under the release bars (`--release`: nothing open, figures within the record's tolerance) on a built ECO database, after a new record is committed |

`signoff run signoff/kv_gather.toml -D variant=NAME -D stage=5_1_grt --only
logic,...` judges a flow variant or an earlier stage's database. The flow
runs at eight threads up to global route and the detailed route at
fourteen (`make route FLOW_OVERRIDES=NUM_CORES=14`); results repeat only at
the same thread count. The detailed route and the ECO's route peak at 38 to
42 GB, so nothing else large may run beside them on a 48 GB machine (run 12's
first ECO was killed for memory while sign-off ran).

`make ci` places its own variant (FLOW_VARIANT=ci, settings in
`flow/ci.mk`): global placement runs without its timing-driven and
routability-driven passes. The constraint, floorplan, scan, reset and
early sign-off checks of CI read that placement, and `make signoff` keeps
the signed-off base flow unchanged. On one machine, one run after the
other, a clean clone with an empty HOME ran `.ci/run` in 938 s at commit
604cb95 and in 383 s with the change, every step passing in both. Global
placement took 552 s before and 25 s after. With the change the flow
through global placement and its checks took 301 s, the function checks
beside it 179 s and the early sign-off 79 s, and a clean clone of commit
d8aa19a took 417 s. Since `make reset-structure` judges the ECO's
synthesis, CI also synthesizes the patched sources: a clean clone of
commit c6d7a22 ran `.ci/run` in 492 s (flow 418 s) while no other job
ran, a clean clone of commit 1cf1b72 in 586 s (flow 506 s) beside two
seeded drc runs of 3 jobs each, and a clean clone of commit 0cf1f0c in
561 s with no other job running. The CI placement keeps the synthesized buffers that
the timing-driven pass removes, so its cell counts and timing are not the
signed-off flow's. `build/` holds
every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the SRAM, clock-gate and reset wrappers |
| `sim/` | behavioural models of the four SRAM macros |
| `tb/` | the bench, the AXI4 read memory model, the reference model and the own benches |
| `formal/` | Murphi models of the fetch tracker |
| `flow/` | constraints, flow settings and the Tcl of each stage |
| `scripts/` | the project's own checks and CI |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, review tables and integration notes |
| `runs/` | the run table, a record of each decisive run and the layout pictures |
| `tests/cases/` | inputs written by the project for its own checks |
| `views/` | the abstract and timing models handed off (release 1.1's; release 1.0's under `views/1.0`), generated by `make views` |
