# kv_gather: paged KV-cache gather and dequantization unit

`kv_gather` fetches paged KV-cache data for one attention head over one HBM3E
pseudo-channel, dequantizes FP8 E4M3 or INT4 codes with per-token BF16 scales,
and presents the result to a tensor engine as transposed BF16 tiles of 16
tokens by 128 dimensions. It is one flat block on ASAP7 at 1,125 MHz with ten
SRAM macros. The repository holds its specification, RTL, testbench, models,
constraints and flow scripts. Run 13 took the frozen RTL from synthesis to a
routed GDS with no detailed-route violation, and its ECO (variant base_eco)
repaired timing and port skew by 46 threshold-voltage swaps, with no cell
moved and no wire changed (runs/13-eco-swaps.rst). Sign-off's complete run on
the ECO's database gives SIGNOFF PASS (28 checks, `--record` in
runs/signoff.csv; a first full run read FAIL only because the pending rows of
slack and clocks had gone stale). The design is not signed off: the
project's own idle-power check misses (15.5% of full load against 15%).

The RTL on main has moved on. Commit 7ff792b loads the registers on the
free-running clock only on an accepted transfer, for idle power, and run 14
took it to global route, where the R skid's clock-gate enables, which then
depended on `m_axi_rvalid`, missed setup by 36.3 ps (runs/14). Commit
46a8e32 opens those gates from a registered count of outstanding read
bursts instead; it has passed the bench, coverage, mutants and the model
checks, and run 15 took it to global route with setup +10.1 ps and hold
+10.0 ps at the flow's margins (runs/15); it has not been routed yet. The figures in the table
come from run 13 and its ECO, on the RTL of commit b1a9b36.

![Routed layout, run 13](runs/images/run13_routed.png)

The picture is run 13's GDS drawn by layer (scripts/gds_image.py): landing
row and caches west, corner-turn and lanes in the centre, tile buffer east;
the ten SRAMs are the dark blocks, the M8 and M9 mesh at 10.8 um drawn over
everything. The ECO's GDS has the same wires and cells. runs/images/run13_placed_units.png
shows the placed cells by unit.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that produced it. Run 13 is the latest full
run: the frozen RTL through the flow at commit 8235292 (grid, margins and
scripts; feed points from its floorplan at 3c1d235), and its final report at
e301890 (variant base). Its ECO ran with the ECO script of commit 784e5c5
(variant base_eco; the ECO reads run 13's database and no RTL), and sign-off
and the own checks ran on the ECO's database from a checkout of commit
b1a9b36, which holds run 13's RTL and bench (`--record`, runs/signoff.csv).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup and hold at SS, TT and FF, both modes (sign-off, extracted) | no violation | passes after the ECO: setup +4.4 ps at SS (`m_axi_arready` to a clock-gate enable), hold +0.1 ps at FF (`err_count[20]` to the lite_clk acknowledge register); before it, setup -10.9 ps at SS on 4 endpoints and hold -5.4 ps at FF on 22 | runs/13-eco-swaps | b1a9b36 |
| Port registers against the mean clock arrival | within the specification's port skew (44.45 ps) at every corner | passes: worst 27.4 ps at SS, 26.5 ps at TT and FF, on the last register of scan chain 7 (50.9 ps before the ECO); lite_clk 16.6 ps; clock-pin slew 51.8 ps (limit 60) | runs/13-eco-swaps | b1a9b36 |
| Peak page time, scaled to 32 lanes | at most 68 cycles | 64 (128 at 16 lanes) | bench `test=peak`, sign-off record | b1a9b36 |
| Sustained page time, scaled to 32 lanes | at most 72 cycles | 64 (128 at 16 lanes) | bench `test=workload`, sign-off record | b1a9b36 |
| Cells | about 50,000 (estimate), ceiling 100,000 | 83,469 after synthesis (sign-off count); 90,899 without taps and fill after routing | runs/13 | e301890 |
| Clock insertion delay (information) and lite_clk against clk | about 300 ps planned; lite_clk within 30 ps of clk | clk mean 411.1 ps at SS (304.9 to 518.9), 243.0 ps at FF; lite_clk 5.0 ps after clk at SS and 1.5 ps before it at FF, extracted | `make clock-insertion` on the ECO's database | b1a9b36 |
| Logic checks (rtl, equiv, gatesim, crossings, structure) | pass | all pass on the ECO's database | runs/13-eco-swaps | b1a9b36 |
| Detailed route | routed, no violation | 0 violations after 8 iterations, 2 h 02 min at 14 threads, 818,252 um of wire | runs/13 | e301890 |
| DRC (sign-off deck) | no class of error beyond a stock block's | passes on the ECO's GDS: no marker in any judged rule (40,977 markers in 15 rules that stock blocks break too, as the deck ran on 104 of 520 windows); run 12 had 94 M7.W.2 and 14,705 V8.S.1-2 markers in the grid's via stacks | runs/13-eco-swaps | b1a9b36 |
| LVS | clean | passes, 7 of 7 items, on the ECO's GDS | runs/13-eco-swaps | b1a9b36 |
| Static IR drop per rail | at most 3% | passes on the ECO's database: VDD 2.33% (16.3 mV), VSS 2.02% (14.2 mV) with the bumps fed along their pads; run 12 had 4.47% and 4.72% | runs/13-eco-swaps | b1a9b36 |
| Slew, capacitance, fanout, port buffers (sign-off electrical) | Liberty limits, fanout 64, a buffer at every port | every item passes on the ECO's database (worst slew 294 ps at SS against 320, every port buffered) | runs/13-eco-swaps | b1a9b36 |
| Lanes | 16 to 32 | 16, nearer the estimate | runs/01 | a927b29 |
| Utilization at floorplan | 52% | 52.0% (cells and macros 24,305 um2 in a core of 246.46 x 189.54 um) | runs/12 | bb1ba96 |
| Outline | die at most 48,650 um2 (frozen) | die 250.825 x 193.932 um, 48,643 um2 | runs/13 | e301890 |
| Flops behind clock gates | at least 90% | 98.3%, 19,085 of 19,419 (the ECO's database) | `make clock-gating-share` | b1a9b36 |
| SLVT share of cells | at most 28% | 4.0%, 3,611 of 90,899 (the ECO's database; 13 cells swapped to SLVT) | `make vt-share` | b1a9b36 |
| Idle power | at most 15% of full load | 15.5%, missed (5.17 of 33.40 mW of standard-cell power, the ECO's netlist with extracted parasitics); the clk tree draws 3.29 mW of it, feeding gates that stayed open because their registers reloaded at every idle edge (fixed in the RTL of 46a8e32, not yet through the flow) | `make power-loads` | b1a9b36 |
| Quarter-load power | at most 40% of full load | 37.0% (12.35 of 33.40 mW); lane inputs still in every cycle whose result is not consumed (0 toggles in 94,640 lane cycles, 0.50 per code bit per consumed cycle) | `make power-loads` | b1a9b36 |
| RTL line and branch coverage | at least 90% | passes in sign-off (3 of 3 items) and in CI; 99.83% lines, 98.61% branches on run 13's RTL (b1a9b36); 99.833% and 98.691% on the RTL of 46a8e32 | `signoff --only coverage` | b1a9b36, 46a8e32 |
| Mutants | 85% of 30, 70% of 20 in control | passes (2 of 2 items): 30 of 30 and 20 of 20 on run 13's RTL; 30 of 30 and 20 of 20 on the RTL of 46a8e32 with the bench's lines past the cache in `test=bt_cache` (29 of 30 before them) | `signoff --only mutants` | b1a9b36, 46a8e32 |
| Scan shift through every chain (own check) | pattern in, pattern out | passes on the ECO's netlist: eight chains of 2,426 to 2,427 flops, 2,683 shift cycles, no mismatch | `make scan-sim` | b1a9b36 |

Power figures come from the bench's three loads on the routed netlist at the
typical corner with the extracted parasitics (scripts/power_loads.sh); the
SRAM powers rest on the macros' typical-only Liberty and are estimates.

The own checks ran on the ECO's database with scripts/signoff_checks.sh from
the checkout of b1a9b36: four-state reset simulation, scan shift,
clock-insertion and the views check pass, and power fails on idle. Two
steps did not run there as scripted. `make flow-check` (utilization and
floorplan settings) started synthesis again in that second checkout, whose
files were newer than the results, and was stopped; it judges the placed
database, which the ECO does not change, and passed on run 13 and in CI.
`make power-checks` stops at the failing power step, so the gated share and
the SLVT share were run after it with `make clock-gating-share vt-share`.

### Power figures

Two power figures are reported, and they count different things. Sign-off's
power check recorded 108.5 mW on run 12 (108.56 mW on run 13's ECO, `power_mw` in
runs/signoff.csv), while `make power-loads` gave 33.4 mW. Both read run 12's routed netlist
with the same extracted parasitics at the typical corner, at the same clock
periods, with leakage and without glitches. The project's figure is the
standard cells alone. Sign-off's is the whole block: 33.7 mW of standard
cells, 28.8 mW of SRAM power from the fakeram Liberty, and then the limits'
`macro_mw` figures (46 mW for the ten SRAMs), which sign-off adds to each
macro's Liberty power. The requirements give those figures as the SRAMs'
power for the IR analysis, so sign-off's total and its IR analysis count
the SRAMs twice, which makes the IR figure conservative. The split below
comes from sign-off's instances.tsv and the project's per-instance table
(mW, workload run, run 12).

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

RTL freeze is declared at commit 8bb096e, with a die of 250.825 x 193.932 um
(runs/rtl-freeze.rst). The design is not signed off: the one miss stands in
`signoff/pending` with its figure.

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), the
  review tables (`doc/design_review.rst`, every cover a bench case or a
  layout run) and integration notes (`doc/integration.rst`, port timing
  from the ECO's views);
- the two Murphi models of the fetch tracker (`make model`);
- the reference model, the full RTL and the self-checking bench with the
  review covers, which passes under the sign-off command on the RTL and the
  netlists, with mutants and coverage in CI;
- scan: eight chains stitched by location and again in clock-group order
  after the tree, each starting behind its port's input buffer;
- the clock tree, with lite_clk balanced to clk on the offset that the
  extraction showed;
- the power grid, the electrical checks, routing, DRC, LVS and static IR
  drop, all passing in sign-off on the ECO's database;
- setup, hold and port skew, closed by the ECO on the routed database with
  threshold-voltage swaps alone (`make eco`, runs/13-eco-swaps.rst); the
  ECO counts the port registers as sign-off does, chain ends included;
- the hand-off views (`make views`) of the ECO's database, with the LEF and
  Liberty committed under `views/` and held to the rebuilt ones by sign-off;
- the project's own checks (see the table), each seen failing on a bad
  input.

Open:
- idle power on the routed database (15.5% of full load, limit 15%, run
  13). The cause was registers on the free-running clock that reloaded at
  every edge, so that their gates stayed open; commit 7ff792b loads them
  only on a transfer (on a synthesized netlist, the clk flops clocked at
  idle fell from 608 to 96). Run 14 took that RTL to global route, where
  the R skid's two gate enables, which then contained `m_axi_rvalid`,
  missed setup by up to 36.3 ps on 29 gate copies (runs/14). Commit 46a8e32
  opens those gates from a registered count of outstanding read bursts,
  and run 15 met timing on it at global route (runs/15); the detailed
  route, the ECO and sign-off have to run on its netlist, and its idle
  figure is measured only then;
- `make signoff` from a clean checkout has not run end to end: the flow
  (about 3.5 h to the routed database at the pinned threads) and sign-off
  (about 50 min) were run stage by stage on this machine;
- the buffer-and-route form of the ECO (`KVG_ECO_MODE=route`) costs as much
  as a full detailed route and stopped on DRT-1231; it is kept only as a
  fallback;
- the insertion delay is 411 ps at SS against the 300 ps planned
  (information, no limit);
- release 1.0 waits for a signed-off database.
- with every flop started at ones or at random values (Verilator
  `+verilator+rand+reset+1` and `+2`) and the assertions on, two assertions
  fail at time 0, before the reset has taken effect: `no_read_of_written_pair`
  in kvg_tile_buffer and `main_data_held` in kvg_skid. Their reset
  qualifier is itself a flop, so it is unknown until the first edge in
  reset. With the default initial values every bench run passes. The
  assertions have not been changed, because an RTL file change would alter
  the release build's inputs;
- the lite reset synchronizer's asynchronous stage (`reset_n_async`)
  gates the AXI4-Lite request offers, as the finding S3 intends, so through
  logic it reaches the D pins of 9 lite flops (the request skids' valid and
  ready registers) and the enables of 6 clock gates in front of 112 flops.
  A reset asserted close to a `lite_clk` edge can therefore leave those
  flops or gate latches metastable for a cycle. The timed reset clears the
  valid registers two edges later, and no check in the project judges the
  clock-gate enables in this case. This was found by tracing the
  synthesized netlist of the release run while the reset structure check
  (`make reset-structure`) was written, and that check judges only
  asynchronous pins. The RTL is not changed;
- the fetch tracker's `beat_outstanding` assertion reads the same
  `line_in_flight` bits that it judges, so a fault in those bits is seen
  only by `bursts_closed` (the bench fault case
  tests/cases/bench_line_burst_not_closed.patch);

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
| `make eco FLOW_VARIANT=base ECO_VARIANT=base_eco` | repair on the routed, extracted database into a new variant, then its final report, GDS and corner report. By default (`KVG_ECO_MODE=swap`) only threshold-voltage swaps: late port registers get faster clock cells, setup endpoints under 1 ps faster cells, hold endpoints under 4 ps slower ones, with no placement or routing step. `KVG_ECO_MODE=route` inserts buffers and routes the touched nets instead |
| `make bump-sources` | the supply feed points at the bumps, written into the sign-off configuration from the floorplan database |
| `make scan-sim`, `make power-checks` | scan shift simulation, and the gating, Vt and power checks |
| `make clock-insertion` | insertion delay of both trees and the lite_clk to clk gap, one corner per session, on the routed database with its SPEF |
| `make signoff` | from a clean checkout: the flow, the ECO, the views, then sign-off with `--record` on the ECO's database and every own check (scripts/signoff_checks.sh), failing if any fails |

`signoff run signoff/kv_gather.toml -D variant=NAME -D stage=5_1_grt --only
logic,...` judges a flow variant or an earlier stage's database. The flow
runs at eight threads up to global route and the detailed route at
fourteen (`make route FLOW_OVERRIDES=NUM_CORES=14`); results repeat only at
the same thread count. The detailed route and the ECO's route peak at 38 to
42 GB, so nothing else large may run beside them on a 48 GB machine (run 12's
first ECO was killed for memory while sign-off ran).

`make ci` took 1,878 s (31 minutes) in CI on a clean checkout at the last
landing (commit 495b908). The bench, coverage and mutants now run beside
the flow through global placement (commit 3b3a1c8), each pinned (sign-off
at four jobs, the flow at eight threads). A clean clone of commit da5c907
ran `.ci/run` in 1,962 s (33 minutes) on this machine with nothing else
running: the side checks finished well inside the flow, whose global
placement sets the time, so the 20 minutes aimed at are not reached. A
clean clone of commit 46a8e32 ran `.ci/run` in 2,169 s (36 minutes), every
step passing, while a sign-off run and a flow run shared the machine. On
the machine of the release run, a clean clone of commit 67ca062 ran `make
ci` in 1,499 s (25 minutes), every step passing, beside that run's
synthesis, placement and clock tree; global placement there took 15.7
minutes against 22 to 25 before. The flow's global placement still sets
the time. Most of it is the first timing-driven repair inside global
placement (14.4 of 22.8 minutes in a profiled run of commit 46a8e32), and
moving or dropping that repair would change the signed-off flow, so it has
not been tried. `build/` holds every result and is never committed.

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
| `views/` | the abstract and timing models handed off, generated by `make views` |
