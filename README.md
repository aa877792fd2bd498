# kv_gather: paged KV-cache gather and dequantization unit

`kv_gather` fetches paged KV-cache data for one attention head over one HBM3E
pseudo-channel, dequantizes FP8 E4M3 or INT4 codes with per-token BF16 scales,
and presents the result to a tensor engine as transposed BF16 tiles of 16
tokens by 128 dimensions. It is one flat block on ASAP7 at 1,125 MHz with ten
SRAM macros. The repository holds its specification, RTL, testbench, models,
constraints and flow scripts. Run 12 took the full design from synthesis to
a routed GDS with no detailed-route violation, and the complete sign-off
has run on it in both modes at every corner (runs/12). The design is not
signed off: the misses stand in `signoff/pending`.

![Routed layout, run 12](runs/images/run12_routed.png)

The picture is run 12's GDS drawn by layer (scripts/gds_image.py): landing
row and caches west, corner-turn and lanes in the centre, tile buffer east;
the ten SRAMs are the dark blocks, M8 and M9 straps hatched.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that produced it. Run 12's flow is commit
bb1ba96 up to the routed database (synthesis as of 271a25d, tree stage
975a85b); the ECO on it (commit d6dcacc, variant base_eco) was stopped in its
detailed route, so it has no figures (runs/12). Commit 3c6333b changes
the grid's via stacks for the next run (checked with pdngen on the
floorplan only) and the bump feed points (checked with sign-off's ir on
run 12).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Setup and hold at SS, TT and FF, both modes (sign-off, extracted) | no violation | missed before the ECO: setup -5.5 ps at SS (2 endpoints), hold -9.7 ps at FF (29) and -1.4 ps at TT (2); the full run's recovery miss of -147 ps on the reset synchronizers was an SDC fault, gone with d6dcacc (`--only slack` on the same database); the ECO (make eco) repairs setup and hold and has not been through sign-off | runs/12 | d6dcacc |
| Port registers against the mean clock arrival | within 30 ps at every corner | sign-off clocks check passes, 16 of 16 items (routed database before the ECO) | runs/12 | bb1ba96 |
| Peak page time, scaled to 32 lanes | at most 68 cycles | 64 (128 at 16 lanes) | bench `test=peak`, sign-off record | bb1ba96 |
| Sustained page time, scaled to 32 lanes | at most 72 cycles | 64 (128 at 16 lanes) | bench `test=workload`, sign-off record | bb1ba96 |
| Cells | about 50,000 (estimate), ceiling 100,000 | 83,469 after synthesis (sign-off count); 89,248 without taps and fill after routing, before the ECO | runs/12 | bb1ba96 |
| Clock insertion delay (information) and lite_clk against clk | about 300 ps planned; lite_clk within 30 ps of clk | clk mean 410.5 ps at SS (305.5 to 492.5), 242.7 ps at FF; lite_clk 35.4 ps after clk at SS (missed) and 14.8 ps at FF, extracted | `make clock-insertion` on runs/12 | bb1ba96 |
| Logic checks (rtl, equiv, gatesim, crossings, structure) | pass | all pass on the routed database; rtl passes since synthesis keeps every register as the RTL names it | runs/12 | bb1ba96 |
| Detailed route | routed, no violation | 0 violations after 7 iterations, 1 h 40 min at 14 threads, 811,102 um of wire | runs/12 | bb1ba96 |
| DRC (sign-off deck) | no class of error beyond a stock block's | fails: 94 M7.W.2 and 14,705 V8.S.1-2 markers, all in the grid's via stacks (fixed in pdn.tcl at 3c6333b for the next run) | runs/12 | bb1ba96 |
| LVS | clean | passes, 7 of 7 items | runs/12 | bb1ba96 |
| Static IR drop per rail | at most 3% | fails: VDD 4.47%, VSS 4.72% with the bumps fed along their pads (3c6333b); 7.56% and 6.44% with one point a bump (bb1ba96) | runs/12 | 3c6333b |
| Slew, capacitance, port buffers (sign-off electrical) | Liberty limits, a buffer at every port | fails before the ECO: 45 pins over 320 ps at SS (worst 343 ps), scan_in[2] without a buffer; the ECO repairs them and has not been through sign-off | runs/12 | bb1ba96 |
| Lanes | 16 to 32 | 16, nearer the estimate | runs/01 | a927b29 |
| Utilization at floorplan | 52% | 52.0% (cells and macros 24,305 um2 in a core of 246.46 x 189.54 um) | runs/12 | bb1ba96 |
| Outline | about 1.3 to 1 | die 250.825 x 193.932 um | runs/12 | bb1ba96 |
| Flops behind clock gates | at least 90% | 98.3%, 19,085 of 19,419 (routed database) | `make clock-gating-share` | bb1ba96 |
| SLVT share of cells | at most 28% | 3.3%, 2,984 of 89,248 (routed database) | `make vt-share` | bb1ba96 |
| Idle power | at most 15% of full load | 15.5%, missed (5.19 of 33.42 mW, routed netlist with extracted parasitics) | `make power-loads` | bb1ba96 |
| Quarter-load power | at most 40% of full load | 37.0% (12.37 of 33.42 mW, routed netlist with extracted parasitics) | `make power-loads` | bb1ba96 |
| RTL line and branch coverage | at least 90% | passes in sign-off (3 of 3 items) and in CI; 99.7% lines, 98.4% branches at 2522821 | `signoff --only coverage` | bb1ba96 |
| Mutants | 85% of 30, 70% of 20 in control | passes (2 of 2 items) | `signoff --only mutants` | bb1ba96 |
| Scan shift through every chain (own check) | pattern in, pattern out | passes on the routed netlist: eight chains of 2,426 to 2,427 flops, 2,683 shift cycles, no mismatch | `make scan-sim` | bb1ba96 |

Power figures come from the bench's three loads on the routed netlist at the
typical corner with the extracted parasitics (scripts/power_loads.sh); the
SRAM powers rest on the macros' typical-only Liberty.

## Status

RTL freeze is declared at commit 8bb096e, the RTL of run 12, with a die of
250.825 x 193.932 um and 89,248 cells (runs/rtl-freeze.rst). From here
an RTL change needs a reason from a report, a review or a failing test.

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), the review
  tables of both design reviews (`doc/design_review.rst`) and integration notes;
- the two Murphi models of the fetch tracker (`make model`);
- the reference model, the full RTL and the self-checking bench, which passes
  under the sign-off command on the RTL and the routed netlist, with mutants
  and coverage in CI;
- synthesis that keeps every register as the RTL names it, so that sign-off's
  rtl check pairs them all (runs/12);
- scan: eight chains stitched by location and again in clock-group order
  after the tree, shifted through on the routed netlist (`make scan-sim`);
- the clock tree: register gates cloned over compact groups that they drive
  directly, small groups merged, unloaded copies removed, the port registers
  moved to their clock's mean arrival (sign-off's clocks check passes), the
  lite_clk tree lengthened to clk's insertion delay;
- routing: no overflow at global route, no violation after detailed route
  (1 h 40 min at 14 threads), fill, GDS, LVS clean;
- the full sign-off run in both modes at every corner on the routed database
  (runs/12), with its figures recorded in runs/signoff.csv;
- the project's own checks: floorplan and scan settings, four-state reset
  simulation in Icarus, scan shift through every chain, clock-gated share,
  SLVT share, insertion delay and lite_clk against clk, and power at three
  loads, each seen failing on a bad input.

Open (the misses stand in `signoff/pending` with their figures):
- DRC: the grid's via stacks from M6 to M9 break two rules (M7 width, V8
  spacing); pdn.tcl is fixed, and the flow has to run again from the
  floorplan (about 3.5 hours to a routed database at the settings of run 12);
- static IR drop: 4.5% and 4.7% against 3%, worst at the die's centre; the
  M8 and M9 mesh has to carry more metal (2.0 um straps stopped pdngen);
- the ECO on run 12 (make eco): hold and setup repair, slew repair, a buffer
  at scan_in[2] and one lite_clk delay buffer out; its repair ran (87 hold
  buffers, 4 slew buffers), and it was stopped in its detailed route, so
  its figures and its sign-off are still to come;
- idle power 15.5% against 15%: the ungated clk tree above the 451 gates on
  it and the flops that no gate stops draw most of it; unit-level gating of
  the fetch unit and the descriptor queue at idle is the next step;
- lite_clk 35.4 ps after clk at SS on the extracted tree (limit 30), which
  the ECO addresses;
- insertion delay 410 ps at SS against the 300 ps planned (information);
- the hand-off views, which make views writes from run 12's routed database
  in 12 minutes (the LEF and Liberty under `views/` are those files) and
  which are to be written again from the signed-off database.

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
| `make eco FLOW_VARIANT=base ECO_VARIANT=base_eco` | repair on the routed database into a new variant (buffers at bare input ports, slew, setup, hold, and KVG_ECO_LITE_DELAY_REMOVE lite_clk delay buffers out, 1 by default), then its final report, GDS and corner report |
| `make bump-sources` | the supply feed points at the bumps, written into the sign-off configuration from the floorplan database |
| `make scan-sim`, `make power-checks` | scan shift simulation, and the gating, Vt and power checks |
| `make clock-insertion` | insertion delay of both trees and the lite_clk to clk gap, one corner per session, on the routed database with its SPEF |
| `make signoff` | the full sign-off run |

`signoff run signoff/kv_gather.toml -D variant=NAME -D stage=5_1_grt --only
logic,...` judges a flow variant or an earlier stage's database. The flow
runs at eight threads up to global route and the detailed route at
fourteen (`make route FLOW_OVERRIDES=NUM_CORES=14`); results repeat only at
the same thread count. The detailed route and the ECO's route peak at 38 to
42 GB, so nothing else large may run beside them on a 48 GB machine (run 12's
first ECO was killed for memory while sign-off ran).

`make ci` took 1,525 s (25 minutes) in CI on a clean checkout at the last
landing (commit 0382bf6): the bench with coverage and mutants, the own
checks, the flow through global placement and the early sign-off run on the
placed database. `build/` holds every result and is never committed.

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
