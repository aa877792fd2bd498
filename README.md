# kv_gather: paged KV-cache gather and dequantization unit

`kv_gather` fetches paged KV-cache data for one attention head over one HBM3E
pseudo-channel, dequantizes FP8 E4M3 or INT4 codes with per-token BF16 scales,
and presents the result to a tensor engine as transposed BF16 tiles of 16
tokens by 128 dimensions. It is one flat block on ASAP7 at 1,125 MHz with ten
SRAM macros. The repository holds its specification, RTL, testbench, models,
constraints and flow scripts; the flow has been taken through the clock tree
and global routing with timing met in the flow. Detailed routing of the full
design has not yet finished: with the leaner clock tree of run 11 its first
iteration takes 35 minutes at fourteen threads (90 minutes in run 10), and
the whole route about two hours (runs/11).

![Global-routed layout, run 11](runs/images/run11_global_route.png)

The picture is the global-routed database of run 11 (landing row and caches
west, corner-turn and lanes in the centre, tile buffer east; SRAMs in dark
blue, flops in green, other cells in light blue).

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that produced it. The design is not signed
off: detailed routing, the GDS and the full sign-off run are still to come.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock at SS, placed (ideal clock) | 889 ps, setup met | WNS +7.2 ps, TNS 0 | runs/04 | 93ee33f |
| Setup and hold at SS and FF after the tree, both modes | no violation | flow mode after global route, estimated parasitics: setup +0.36 ps, hold met with 5 ps margin; not yet extracted or signed off | runs/11 | 9b59513 |
| Port registers against the mean clock arrival | within 30 ps at every corner | not measured on run 11 (the flow moved 1,223 port registers onto nets of their own gated clock); run 08: 192 registers beyond 30 ps at SS, worst 36.0 ps (flow report); sign-off's clocks check not run | runs/08, runs/11 | 5b296d1, 9b59513 |
| Peak page time, scaled to 32 lanes | at most 68 cycles | 64 (128 at 16 lanes) | bench `test=peak` | 06a603a |
| Sustained page time, scaled to 32 lanes | at most 72 cycles | 64 (128 at 16 lanes) | bench `test=workload` | 06a603a |
| Cells | about 50,000 (estimate), ceiling 100,000 | 82,865 after synthesis; 89,642 without taps after global route (1,446 clock buffers, 2,515 instances named hold*, 2,918 clock gates) | runs/04, runs/11 | 93ee33f, 9b59513 |
| Clock insertion delay (information) and lite_clk against clk | about 300 ps planned; lite_clk equal to clk | clk mean 433.1 ps at SS, 258.5 ps at FF; lite_clk 21.3 ps later at SS, 4.4 ps at FF (limit 30 ps), global-route estimate | `make clock-insertion` on runs/11 | 9b59513 |
| Logic checks of the netlist (sign-off, run 10 global-route database) | pass | equiv, gatesim, crossings, size, placement, macros pass; rtl fails (registers merged and flops left unnamed by synthesis, see `signoff/pending`) | runs/10 | cdd1a92 |
| Detailed route | routed, DRC clean | not finished: first iteration 35 min at 14 threads with 24,850 violations, stopped in the second (run 10: 90 min, 32,604) | runs/11, runs/10 | 9b59513, cdd1a92 |
| Lanes | 16 to 32 | 16, nearer the estimate | runs/01 | a927b29 |
| Utilization at floorplan | 52% | 52.1% | runs/04 | 93ee33f |
| Outline | about 1.3 to 1 | core 245.92 x 189.00 um | runs/04 | 93ee33f |
| Flops behind clock gates | at least 90% | 98.5%, 19,056 of 19,350 (run 11 global-route database) | `make clock-gating-share` | 9b59513 |
| SLVT share of cells | at most 28% | 4.7%, 4,230 of 89,642 (run 11 global-route database) | `make vt-share` | 9b59513 |
| Idle power | at most 15% of full load | 16.1%, missed (run 11 global-route netlist with its clock tree, no parasitics; 8.3% on the run 04 netlist without a tree) | `make power-loads` | 9b59513 |
| Quarter-load power | at most 40% of full load | 37.1% (run 11 global-route netlist with its clock tree, no parasitics) | `make power-loads` | 9b59513 |
| Static IR drop per rail | at most 3% | not measured; feed points at 50 um bumps are in the sign-off configuration | | 46270f7 |
| RTL line and branch coverage | at least 90% | 99.7% lines, 98.4% branches, checked in CI | `signoff --only coverage` | 2522821 |
| Mutants | 85% of 30, 70% of 20 in control | passed, no survivor | `signoff --only mutants` | c19082a |

Page times come from the bench on the RTL. Power figures come from the
global-route netlist of run 11 at the typical corner, with the clock tree
but without parasitics, so they are estimates and will move. The SRAM
powers rest on the macros' typical-only Liberty.

## Status

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), the review
  tables of both design reviews (`doc/design_review.rst`) and integration notes;
- the two Murphi models of the fetch tracker (`make model`);
- the reference model, the full RTL and the self-checking bench, which passes
  all eleven runs under the sign-off command, with mutants;
- constraints for the functional and shift modes, synthesis with clock gating,
  scan replacement and stitching of eight chains, the floorplan designed from
  the data flow, the power grid and placement, with placed setup met at SS;
- the project's own checks: floorplan and scan settings, four-state reset
  simulation in Icarus, scan shift through every chain, clock-gated share,
  SLVT share and power at three loads, each seen failing on a bad input;
- the clock tree (runs/08, runs/10, runs/11): every register gate is cloned
  over groups of at most 16 flops within 20 um and drives them itself, the
  tree builder works only on the nets above the register gates, the port
  registers are moved to their clock's mean arrival, and the scan chains
  are stitched again in clock-group order; hold repair uses the HB delay
  cells;
- global routing of the full rebuild with one site of cell padding (runs/10,
  runs/11): no overflow, setup and hold met in the flow, 89,642 cells
  without taps;
- the own check of insertion delay and of lite_clk against clk
  (`make clock-insertion`), seen failing on a lengthened lite_clk tree.

Open:
- detailed routing: run 10's first iteration took 90 minutes at fourteen
  threads and left 32,604 violations (runs/10); run 11's took 35 minutes
  and left 24,850, and its route was stopped in the second iteration by
  this landing (runs/11). The route has to start early in a session, from a
  kept global-route database;
- fill, the GDS, the hand-off views and the full sign-off in both modes;
- the rtl check: synthesis has to keep every flop and its name before the
  check can pair the netlist with the RTL (runs/10); no functional
  difference has been shown, and the bench passes on the netlist;
- the insertion delay: 433 ps at SS against the 300 ps planned;
- power with parasitics for the three loads, static IR drop with the bump
  sources, and RTL freeze.

The open items of the sign-off stand in `signoff/pending` as they are found.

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
| `make eco FLOW_VARIANT=base ECO_VARIANT=base_eco` | timing repair on the routed database into a new variant, then its final report and GDS |
| `make bump-sources` | the supply feed points at the bumps, written into the sign-off configuration from the floorplan database |
| `make scan-sim`, `make power-checks` | scan shift simulation, and the gating, Vt and power checks |
| `make clock-insertion` | insertion delay of both trees and the lite_clk to clk gap, one corner per session, on the routed database with its SPEF |
| `make signoff` | the full sign-off run |

`signoff run signoff/kv_gather.toml -D variant=NAME -D stage=5_1_grt --only
logic,...` judges a flow variant or an earlier stage's database. The flow
runs at eight threads up to global route and the detailed route at
fourteen (`make route FLOW_OVERRIDES=NUM_CORES=14`); results repeat only at
the same thread count.

`make ci` took 33 minutes on a clean checkout at commit 82b5cbb: the bench
with mutants, the own checks, the flow through global placement (about 20
minutes) and the early sign-off run on the placed database. That is over the
20 minutes aimed at, mostly in global placement. `build/` holds every result and is never committed.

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
