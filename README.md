# kv_gather: paged KV-cache gather and dequantization unit

`kv_gather` fetches paged KV-cache data for one attention head over one HBM3E
pseudo-channel, dequantizes FP8 E4M3 or INT4 codes with per-token BF16 scales,
and presents the result to a tensor engine as transposed BF16 tiles of 16
tokens by 128 dimensions. It is one flat block on ASAP7 at 1,125 MHz with ten
SRAM macros and 16 lanes. The repository holds its specification, RTL,
testbench, models, constraints, flow scripts and hand-off views.

The design in `rtl/` is release 1.3: release 1.2's sources with the page
walker's block-table cache mended, so that a returned table line never
replaces a line that the walker still needs (see Release 1.3). **Release
1.3's database is run 25's base_port_eco, signed off: SIGNOFF PASS, 29
checks, under `--record`** (commit in the Releases table, record in runs/signoff.csv),
with every own check passing and signoff/pending empty. Own checks: 7 of 7
(scripts/signoff_checks.sh). No release run from a clean clone has been
made for 1.3 yet.
Releases 1.0, 1.1 and 1.2 stay signed off (see Releases).

![Routed layout, run 25](runs/images/run25_routed.png)

Run 25's GDS (base_port_eco) drawn by layer (scripts/gds_image.py). Landing
row and caches west, corner-turn and lanes in the centre, tile buffer
east. The ten SRAMs are the dark blocks, and the M8 and M9 mesh at 10.8 um
is drawn over everything.

## Targets and results

The table below still gives run 23's figures on release 1.2's database
(runs/23-clock-repeater.rst), except where a row says run 25; it has not
yet been brought up to date for release 1.3. Run 25's sign-off figures,
which are those of the delivered database, are given in section Release
1.3. Timing figures are sign-off's, on the extracted routed database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup and hold at SS, TT and FF, both modes (sign-off, extracted) | no violation | passes: setup +12.7 ps at SS (`skid_data[53]` in the descriptor queue to a clock-gate enable), +116.7 ps at TT, +157.0 ps at FF; hold +16.6 ps at SS, +12.0 ps at TT, +4.0 ps at FF (`bank_data[0][25]` to the landing buffer's SRAM write data) (estimate, typical-only SRAM model) | sign-off slack |
| Port registers against the mean clock arrival | within the specification's port skew (44.45 ps) at every corner | passes: worst clk port register 32.4 ps from the mean at SS, 22.8 ps at TT, 22.2 ps at FF; lite_clk 22.8 ps (limit 88.9 ps) | sign-off clocks |
| Clock-pin slew | at most 60 ps | passes: 56.7 ps at TT, worst of 19,464 register clock pins (`u_core_ctrl.flush_seen_reg`); the four `slice_write` flops behind the clock repeater 43.2 to 44.2 ps | sign-off clocks |
| Peak page time, scaled to 32 lanes | at most 68 cycles | 64 (128 at 16 lanes) | bench `test=peak` in sign-off |
| Sustained page time, scaled to 32 lanes | at most 72 cycles | 64 (128 at 16 lanes) | bench `test=workload` in sign-off |
| Cells | about 50,000 (estimate), ceiling 100,000 | 82,613 after synthesis (sign-off count); 89,472 with the macros, without taps and fill, after routing | sign-off size, flow report |
| Clock insertion delay (information) and lite_clk against clk | about 300 ps planned; lite_clk within 30 ps of clk | clk mean 413.2 ps at SS (305.0 to 505.8), 242.6 ps at FF; lite_clk 16.8 ps before clk at SS and 13.7 ps before it at FF, extracted | `make clock-insertion` |
| Logic checks (rtl, equiv, gatesim, crossings, structure) | pass | all pass on run 23's base_port_eco netlist | sign-off |
| Detailed route | routed, no violation | 0 violations after 7 iterations (run 22, 56 min at 14 threads); the port-buffer stage's route 0 after 2 (run 23); 804,349 um of wire (sign-off) | flow logs, sign-off routing |
| DRC (sign-off deck) | no class of error beyond a stock block's | passes: no marker in any judged rule, on the windows that the run drew | sign-off drc |
| LVS | clean | passes, 7 of 7 items | sign-off lvs |
| Static IR drop per rail | at most 3% | passes: VDD 2.95% (20.7 mV, at a clock buffer), VSS 2.04% (14.2 mV), with the bumps fed along their pads at points derived from this floorplan | sign-off ir |
| Slew, capacitance, fanout, port buffers (sign-off electrical) | Liberty limits, fanout 64, a buffer at every port | passes: worst slew 301.4 ps at SS (limit 320 ps), worst capacitance 15.2 fF at FF (limit 23.0 fF), fanout at most 64, a buffer at every port | sign-off electrical |
| Lanes | 16 to 32 | 16, nearer the estimate | runs/01 |
| Utilization at floorplan | 52% | 52.05% | `make flow-check` |
| Outline | die at most 48,650 um2 (frozen) | die 250.588 x 193.749 um, 48,551 um2 (the floorplan sizes the core from the synthesized area) | sign-off size |
| Flops behind clock gates | at least 90% | 99.0%, 19,268 of 19,463 | `make clock-gating-share` |
| SLVT share of cells | at most 28% | 3.6%, 3,230 of 89,462 | `make vt-share` |
| Idle power | at most 15% of full load | 11.9% (4.19 of 35.25 mW of standard-cell power) | `make power-loads` |
| Quarter-load power | at most 40% of full load | 36.0% (12.69 of 35.25 mW); lane inputs still in every cycle whose result is not consumed (0 of 121,769 toggles) | `make power-loads` |
| RTL line and branch coverage | at least 90% | 99.837% lines, 98.726% branches (3 of 3 items) | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 (2 of 2 items) | sign-off mutants |
| Scan shift through every chain (own check) | pattern in, pattern out | passes: eight chains of 2,432 to 2,433 flops, 19,459 scan flops, 2,689 shift cycles, no mismatch | `make scan-sim` |

Power figures come from the bench's three loads on the routed netlist at
the typical corner with the extracted parasitics (`make power-loads`,
scripts/power_loads.sh). The SRAM powers rest on the macros' typical-only
Liberty and are estimates. The split of each load, in mW, is given below.

| Load | Clock tree | Clock gates | Flops | Combinational | Standard cells | Share of full load | Limit | SRAMs, Liberty (estimate) |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| Workload | 9.85 | 2.99 | 9.43 | 12.99 | 35.25 | 100% | | 28.45 |
| Idle | 2.61 | 0.22 | 0.53 | 0.83 | 4.19 | 11.9% | 15% | 1.31 |
| Quarter | 4.29 | 0.95 | 3.27 | 4.17 | 12.69 | 36.0% | 40% | 9.85 |

### Power figures

Two power figures are reported, and they count different things.
Sign-off's power check records 110.2 mW on run 23's database (`power_mw`
in runs/signoff.csv), while `make power-loads` gives 35.2 mW of
standard-cell power at full load. Both read the routed netlist with the
same extracted parasitics at the typical corner, at the same clock
periods, with leakage and without glitches. The project's figure is the
standard cells alone. Sign-off's is the whole block: the standard cells,
the SRAMs' power from the fakeram Liberty, and then the limits' `macro_mw`
figures (46 mW for the ten SRAMs), which sign-off adds to each macro's
Liberty power. The requirements give those figures as the SRAMs' power
for the IR analysis, so sign-off's total and its IR analysis count the
SRAMs twice, which makes the IR figure conservative. The split was traced
class by class from sign-off's per-instance table and the project's on
run 12's database (mW, workload run), given below; it was not traced
again on run 22's.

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
limits as a ceiling of 48,650 um2 (runs/rtl-freeze.rst). The RTL changed
after freeze for idle power (commit 46a8e32, release 1.0), for the lite
reset's reach (release 1.1) and for the three port repairs of release 1.2
(commit 7802671). Release 1.2's database (run 23's base_port_eco) is
signed off: SIGNOFF PASS under `--record` (run 23, commit e705935) and
under `--release` in its release run (run 24), nothing in
`signoff/pending`. Releases 1.0 (run 18) and 1.1 (run 21) are signed off.

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), the
  review tables (`doc/design_review.rst`, every cover a bench case, a
  layout run or an own check) and integration notes (`doc/integration.rst`,
  from run 22's views and database);
- the two Murphi models of the fetch tracker (`make model`);
- the reference model, the full RTL and the self-checking bench, which
  passes under the sign-off command on the RTL and the netlists;
- CI judges the delivered sources: `make ci` runs the bench, coverage and
  mutants of `signoff/kv_gather.toml` on `rtl/` with its random-initial-value
  benches (`[[extra_bench]]`, `+verilator+rand+reset+2`, tests `idle` and
  `lite_reset_phase`), the four-state reset check on `rtl/` and the reset
  structure check on CI's own synthesis of it;
- the three port faults repaired in release 1.2, each with a bench case that fails on
  the previous RTL (`make bench-faults`, tests/cases/bench_*.patch);
- scan: eight chains stitched by location and again in clock-group order
  after the tree, each behind a buffer at its port;
- the power grid, routing, DRC, LVS and static IR drop, setup, hold, data
  slew, clock-pin slew and port skew, all passing in sign-off on run 23's
  base_port_eco;
- idle and quarter-load power;
- the hand-off views (`make views`) of base_port_eco, with the LEF and Liberty
  committed under `views/` and held to the rebuilt ones by sign-off;
  release 1.0's and 1.1's views are kept under `views/1.0` and `views/1.1`;
- the project's own checks (see the table), each seen failing on a bad
  input.

Open:
- the clock-pin slew at TT is 56.7 ps against 60 ps (run 23), on
  `clknet_3_5_0_clk_regs`, whose flops lie within 35 um of their buffer,
  out of the clock repeaters' reach (80 um);
- sign-off's drc check judges about a fifth of the die's 520 windows per
  run. On run 23's GDS (release 1.2's, whose layout run 24 rebuilt) the
  sign-off run and seeded runs 1 to 10 (`make -j5 drc-seeds DRC_SEEDS=...`, five seeds
  at a time), all passing, judged 366 windows; 154 were not judged
  (runs/23-drc-windows.txt lists each with its box);
- the static IR drop on VDD is 2.95% against 3% (runs 22 and 23, at a clock
  buffer); 1.0's database read 2.39%;
- the ECO's timer reads a port register's clock arrival a few ps early
  after it swaps clock cells, since it keeps the net's reduced parasitics;
  the ECO does not check the figure on extracted parasitics, and sign-off
  does;
- the buffer-and-route form of the timing ECO (`KVG_ECO_MODE=route`) costs
  as much as a full detailed route and stopped on DRT-1231; it is kept only
  as a fallback;
- the clk insertion delay is 413.2 ps at SS against the 300 ps
  planned (information, no limit);
- a reset pulse shorter than a few clock edges reopens the output gates
  before the functional reset has cleared the registers behind them, in
  both domains (design review E1, E2). The interface requires each reset
  pin low for four rising edges of its clock, and the synchronizer is not
  changed;
- the scan stitch joins each chain head to its port before the input ports
  get buffers, so whether a port meets its chain head directly depends on
  later repair; the port-buffer stage catches it after the timing ECO;
- the tree builder can cluster flops on the far side of an SRAM stack from
  their buffer (run 22: four flops 105 to 113 um away, south of the tile
  buffer's macros); the clock repeaters mend it after routing, and the
  tree's clustering is not changed.

## Releases

| Version | Commit | Run | Change |
|---|---|---|---|
| 1.0 | 72ca535 | 18 (release run) | first release, signed off |
| 1.1 | d35a0d7 | 21 (release run; database first built in run 20) | lite request offers gated by the asynchronous reset in test mode only, as a functional ECO on 1.0's database; assertion reset qualifiers; bench test `lite_reset_phase` |
| 1.2 | e705935 | 24 (release run; database first built in runs 22 and 23) | new layout: bursts and table lines open at their AR transfer; tile reads and releases judged at their sampling edge; DESC_COUNT through a core reset; buffer at every input port; clock repeater for flops far from their tree buffer |
| 1.3 | this landing's commit | 25 (database and record in the working build; no release run from a clean clone yet) | new layout: a returned table line replaces neither the walker's current line nor the next line of its descriptor; the flow sets the frozen outline |

Releases 1.0 and 1.1 are rebuilt at commit a8d9962, where `rtl/` and `tb/`
are 1.0's and the Makefile includes the functional ECO of 1.1 (`make
signoff-1.0` for 1.0 alone, `make signoff` for both). Their records are
runs/18-release-make-signoff.rst and runs/21-release-1.1-make-signoff.rst,
their views `views/1.0` and `views/1.1`, and 1.1's ECO and its
configuration stay in `eco/` (eco/README.md). Release 1.2 is rebuilt by
`make signoff` at commit e705935 (its release run, run 24), and its views
are kept under `views/1.2`. Release 1.3's flow is release 1.2's with the
die set to the frozen outline, and it runs the same timing ECO and
port-buffer stage, so no script or patch of release 1.2's layout left the
build.

## Release 1.3

Release 1.3 mends one fault in the page walker, against the page-rate
goals of *Specification and Plan*, section 1, which hold wherever the block
tables lie:

| Fault | Rule | Repair | Bench case, failing on 1.2's RTL |
|---|---|---|---|
| A returned table line was installed over whatever line held its cache index, the walker's current line and the next line of its descriptor among them. The walker then read its line again, which replaced the prefetched line in turn, until it left the line. On tables whose first line shares the index of the previous table's last line, the sustained page time at 32 lanes rose over 72 cycles | *Specification and Plan* sections 1 and 11.1 (the workload), 3.2 and 4.4 (the prefetch and the cache); *Ports, Formats and Registers* 2.3 | a returned line is installed only where it replaces neither of those lines; the next descriptor's first line waits in its staging, where the walker can take its entries, and any other such line is dropped | `test=bt_cache` (three descriptors on six lines that share indices, each line requested once; 20 requests on 1.2's RTL), `workload_clash` at 32 lanes (`make bench-lanes`: 68.2 to 69.0 cycles per page, 73.1 to 78.2 on 1.2's RTL), `bench_line_install_over_walker.patch` |

The mend adds nine flops (registered clash and next-descriptor flags for
the four line stagings, and a flag that holds installs for the cycle after
the walker's line changes) and about 158 um2. It was laid out anew from
synthesis (run 25). On the first attempt the floorplan, which then sized
the core from 52% of the synthesized area, drew a die of 48,853 um2 over
the frozen ceiling of 48,650 um2, so the flow now sets the outline frozen
with the RTL (250.825 by 193.932 um) and the starting utilization is
52.3%. On the second, the combinational line compares put the tag clock
gates' enables 57.9 ps short after the clock tree, so the flags were
registered (runs/25-release-1.3-new-layout.rst).

Run 25's sign-off on base_port_eco (`SIGNOFF_RUN=record bash
scripts/signoff_checks.sh base_port_eco`): SIGNOFF PASS, 29 checks
passed (not applicable: frozen, antenna, levels, faults, record), own
checks 7 of 7. Setup +2.3 ps at SS, +104.9 ps at TT, +153.4 ps at FF;
hold +10.6 ps at SS, +11.1 ps at TT, +0.3 ps at FF (estimate,
typical-only SRAM model); worst register clock-pin slew 51.4 ps at TT;
IR drop 2.33% (16.3 mV); 84,122 cells after synthesis, 91,288 placed;
820,703 um of wire; lines 99.839%, branches 98.730%, mutants 30 of 30
and 20 of 20.

## Release 1.2

Release 1.2 repairs three faults at the ports, each against a
rule of *Ports, Formats and Registers*:

| Fault | Rule | Repair | Bench case, failing on 1.1's RTL |
|---|---|---|---|
| A stray R beat on a slot's data or scale ID, after the slot was allocated and before its AR transfer, was taken into the page; one on a table-line ID while that line's request waited in the AR output register was taken as the line, and the ID later carried a second burst | sections 4.1, 4.4 and 8.3 | the fetch tracker counts a slot's burst as issued from its AR transfer, and the page walker holds a line in flight from its AR transfer; the assertion `beat_outstanding` reads the same | `test=errors` (eight strays), `bench_slot_burst_open_at_allocation.patch`, `bench_line_burst_open_at_request.patch` |
| A release sampled at the edge at which `tile_ready` rises freed the tile just presented | sections 1.4, 5.3 and 9 | the tile port registers a read or release only while a tile is presented, and judges it again when it is issued | `test=release` (a release held through every rise), `bench_release_before_presentation.patch` |
| DESC_COUNT counted a descriptor that the skid took after `rst_n` fell, while `desc_ready` was low at the pin | sections 7.1, 8.2 and 9 | DESC_COUNT counts two edges after the skid's take, so the functional reset clears it first, with no asynchronous path into the count | `test=core_reset` (eight phases of the fall), `bench_desc_count_at_skid_take.patch` |

The repairs add 37 flops. They were laid out anew from synthesis (run 22)
rather than by an ECO of 1.1's database, whose cone import takes in no new
register. The flow is release 1.0's, with two additions found on the new
placement: the port-buffer stage (`make port-buffers`), since `scan_in[3]`
met its chain head directly, with clock repeaters for register clock pins
over 80 um from their tree buffer, since four corner-turn flops had 64.5
ps of slew at TT on the wire alone (runs/22 and runs/23), and two rules in
the timing ECO, for an early port register and for a slow clock driver.

Run 23's sign-off on base_port_eco passed under `--record` (29 checks,
commit e705935), and run 24, one `make signoff` in a clean clone of
e705935, passed under `--release` (30 checks) beside 7 of 7 own checks
(runs/23-clock-repeater.rst, runs/24-release-1.2-make-signoff.rst).

## Use

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog and,
for `make model` only, the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing; this is the test command, which `.ci/run` calls |
| `make bench`, `make mutants` | the bench on the RTL under `signoff`, without and with mutants |
| `make bench-faults` | the bench on deliberately broken copies of the RTL and bench, each of which must fail its run |
| `make bench-lanes` | run `workload_clash` of the bench on a 32-lane copy of the RTL (block tables that share cache indices, at most 72 cycles per page), then on a copy with the page walker's former install rule, where it must fail (in CI) |
| `make xcheck` | four-state reset simulation in Icarus, and its deliberate failure |
| `make model` | the two Murphi models of the fetch tracker |
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow/` |
| `make flow-check`, `make flow-timing` | the own floorplan and scan check, and placed timing at SS |
| `make cts`, `make global_route`, `make route`, `make final`, `make views` | the later stages and the hand-off views; each builds a missing earlier stage first |
| `make views-check`, `make views-update` | the pins and port timing of the views against the floorplan and the budgets; the generated LEF and Liberty copied into `views/` |
| `make eco FLOW_VARIANT=base ECO_VARIANT=base_eco` | repair on the routed, extracted database into a new variant, then its final report, GDS and corner report. By default (`KVG_ECO_MODE=swap`) only threshold-voltage swaps: late port registers get faster clock cells, drivers of nets at 95% of the slew limit faster cells, setup endpoints under 1 ps faster cells, hold endpoints under 4 ps slower ones, with no placement or routing step. `KVG_ECO_MODE=route` inserts buffers and routes the touched nets instead |
| `make port-buffers ECO_VARIANT=base_eco` | a buffer at each input port that meets logic and a repeater before the register clock pins of a tree net that lie over 70 um from its buffer, placed with every other cell locked and routed incrementally into variant base_port, then fill, final report, GDS and corner report |
| `make layout` | the flow, the timing ECO and the port-buffer stage; the ECO stages are skipped where their database exists, and the flow's stages from global route on run again each time |
| `make bump-sources` | the supply feed points at the bumps, written into the sign-off configuration from the floorplan database |
| `make reset-structure` | the asynchronous pins of the variant's synthesized netlist and every pin that an asynchronous reset net reaches through logic, against the table of *Specification and Plan*, section 7.1 (in CI, with its cases) |
| `make views-diff` | the committed views against release 1.1's (`VIEWS_BEFORE=views/1.0` for 1.0's), value by value |
| `make -j3 drc-seeds DRC_SEEDS="1 2 3"`, `make drc-windows` | sign-off's drc check alone on the signed-off GDS with each seed, then the list of the die's windows that the sign-off run and the seeded runs judged, and each one not judged |
| `make scan-sim`, `make power-checks` | scan shift simulation, and the gating, Vt and power checks |
| `make clock-insertion` | insertion delay of both trees and the lite_clk to clk gap, one corner per session, on the routed database with its SPEF |
| `make signoff` | from a clean checkout: `make layout`, the views of base_port, then sign-off beside every own check (scripts/signoff_checks.sh), failing if any fails; sign-off runs with `--release` when runs/signoff.csv holds the configuration's record, else (or with `SIGNOFF_RUN=record`) with `--record` |
| `make release` | sign-off alone under the release bars (`--release`: nothing open, figures within the record's tolerance) on a built database, after a new record is committed |

`signoff run signoff/kv_gather.toml -D variant=NAME -D stage=5_1_grt --only
logic,...` judges a flow variant or an earlier stage's database. The flow
runs at eight threads up to global route and the detailed routes at
fourteen (`ROUTE_CORES`); results repeat only at the same thread count.
The detailed route and the port-buffer stage's route peak at 38 to 40 GB,
so nothing else large may run beside them on a 48 GB machine.

`make ci` places its own variant (FLOW_VARIANT=ci, settings in
`flow/ci.mk`): global placement runs without its timing-driven and
routability-driven passes. The constraint, floorplan, scan, reset and
early sign-off checks of CI read that placement, and `make signoff` keeps
the signed-off base flow unchanged. The CI placement keeps the
synthesized buffers that the timing-driven pass removes, so its cell
counts and timing are not the signed-off flow's. A clean clone of commit 9bea1ae ran `.ci/run` with an empty HOME in 424 s, every step passing (flow 324 s, function checks beside it 238 s, early sign-off 99 s). `build/`
holds every result and is never committed.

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
| `views/` | the abstract and timing models handed off (release 1.2's; 1.0's and 1.1's under `views/1.0` and `views/1.1`), generated by `make views` |
| `eco/` | release 1.1's functional ECO, which runs at commit a8d9962, and the scripts of it that the port-buffer stage uses (eco/README.md) |
