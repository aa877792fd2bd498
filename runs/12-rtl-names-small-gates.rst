==================================================
Run 12: registers as the RTL has them, fewer gates
==================================================

Run 12 starts again from synthesis (commit 271a25d for synthesis, with the
clock-gate changes below in the tree stage) and goes through the whole
flow in the base variant: placement at three threads, the detailed route
at fourteen.

Synthesis
=========

Sign-off's rtl check pairs every flop of the netlist with a register of
the RTL. On run 10's netlist it left 4,142 registers unproved. The
points file of a scratch synthesis with every flop kept named the causes:
the issue queue's register second_entry had been taken into the queue's
read port, the 16 pending counters of the fetch tracker had become two
32-bit memory words, and the page walker's state registers had been
re-encoded by Yosys's state-machine pass (result_id came out with four
bits for two). synth.tcl now maps the arrays to flops right after proc
(memory_collect, memory_map, as the check's own reading of the RTL does),
keeps every flop, and passes -nofsm::

    signoff --only rtl -D stage=1_synth, scratch synthesis with flops kept
        fail registers: 400 of 19331 registers' next states differ
    the same with the arrays mapped first
        fail registers: 10 of 19435 (page walker result_id, stage_state)
    the same with -nofsm (run 12's synthesis)
        rtl: 6 of 7 items passed; the failing item was the pending row
        kv_gather:rtl, under which nothing failed any more

The netlist holds 19,419 flops (run 11: 19,350) and 83,479 cells after
synthesis.

Clock gates
===========

At idle the clock network drew 3.3 of run 11's 4.7 mW of standard-cell
power. Every ICG's clock pin is 2.27 fF at any drive strength, a flop's
0.49 fF, and the ICGs hang on the tree that never stops. Run 11's tree
stage had cut groups down to a flop or two wherever a gate's registers
lay more than 20 um apart: 208 gate copies drove one flop and 427 drove
two, and 59 drove nothing at all once the port registers had been moved
to their clock's mean arrival (port_clock_align.tcl).

Two changes in the tree stage:

- clock_gate_split.tcl: after halving, a group of fewer than a quarter of
  the most pins (four for register gates) joins the nearest group of the
  same gate, as long as the two hold at most one and a half times the
  most pins (24) within twice the span (40 um). On run 11's placed
  database this gave 2,162 register-gate groups in place of 2,715, with
  five groups under four flops left.
- post_cts.tcl: gate copies and clock buffers left without a load are
  removed after the port registers move.

The flow's log lines::

    [INFO FLW-0910] clock_gate_split: 256 register gates gained 1905 copies (16 20.0), 11 unit gates gained 173 (24 40.0)
    [INFO FLW-0916] clock_gate_split: trees on 219 nets (10 renamed), register gates drive their groups
    Insertion delay after 9 delay buffers: clk 436.2 ps, lite_clk 448.4 ps
    [INFO FLW-0914] port_clock_align: clk mean 436.2 ps, 1243 port registers in 108 groups outside 20 ps, 1243 to move
    [INFO FLW-0915] port_clock_align: 3 gate copies and 272 buffers added
    [INFO FLW-0917] post_cts: 103 gate copies and clock buffers without a load removed

Results to global route
=======================

From the flow's reports and logs, parasitics estimated from placement
(tree) and from the global routes (the rest)::

    Figure                                  Run 11        Run 12
    Flops                                   19,350        19,419
    Clock gates                             2,918         2,318
    Clock buffers and dummy loads           1,446         1,461
    Buffers on the ungated clk tree         225           203
    clk insertion at SS, min to max (ps)    286 to 518    298 to 519
    clk port-register mean SS (ps)          443.4         440.2
    lite_clk port-register mean SS (ps)     444.9         453.0
    Port registers beyond 30 ps (flow)      0             0
    Hold buffers at the tree (report)       2,308         2,188
    Overflow at global route                0             0
    Wirelength at global route (um)         991,184       994,405
    Setup after global-route repair (ps)    +0.36         +0.065
    Hold after global-route repair (ps)     met           +5.03 (margin 5)
    Cells without taps                      89,642        89,248
    Standard-cell area (um2)                14,257        14,158

The cell and gate counts are from an odb count of 5_1_grt.odb; the
clock figures from 4_clock_trees.rpt and the CTS log.

Logic checks at global route
============================

``signoff run signoff/kv_gather.toml -D stage=5_1_grt --only
logic,gatesim,size,placement,macros -j 1`` on run 12's global-route
database::

    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  crossings    4 of 4 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 1103 s
    PASS  macros       19 of 19 items passed, 1307 s
    PASS  gatesim      22 of 22 items passed, 1654 s
    PASS  rtl          7 of 7 items passed, 1666 s

The rtl check passes on the netlist after scan, the tree and repair, so
the pending row kv_gather:rtl is gone.

Detailed route
==============

``make route FLOW_OVERRIDES=NUM_CORES=14`` from the global-route
database, nothing else running after the first half hour. The router's
lines (5_2_route.log)::

    iteration 0   24,630 violations   31 min 29 s   6 h 44 min of processor time
    iteration 1    2,311              about 41 min
    iteration 2    1,055
    iteration 3       11
    iterations 4 to 6: 1, 1, 0
    Total wire length = 811102 um.
    Total number of vias = 986657.
    [INFO DRT-0267] cpu time = 21:16:49, elapsed time = 01:39:47, memory = 32817.29 (MB), peak = 38367.52 (MB)

Run 11's route, started on the same machine at twelve threads before run
12 was ready, had reached 6,486 violations at 80% of its second
iteration when it was stopped to give run 12 the cores.

Final stage
===========

``make final`` wrote 6_final.odb, .v, .def and .spef and then ended with
a segmentation fault in the project's POST_FINAL_REPORT hook, after the
supply analysis and the cell report. The GDS was then made with the
stage's own target (do-gds, 21 s). The hook's commands ran through in a
fresh session on the same database, so the corner report now runs as a
step of its own after the GDS (corner_report.tcl from flow.mk and
eco.mk).

The stock report's cell table (6_report.log)::

    Macro                                    10   12895.68
    Fill cell                            171941   17973.45
    Tap cell                               6848     199.69
    Clock buffer                           1020     236.43
    Timing Repair Buffer                   8219     823.65
    Clock gate cell                        2318     709.73
    Sequential cell                       19420    7078.52
    Multi-Input combinational cell        47398    4789.60

Its own supply analysis (one source per strap end, not the bump sources
that sign-off uses) gave a worst drop of 18.5 mV, 2.94%.

Timing from a fresh session on 6_final.odb with the SPEF read for each
corner: setup -5.5 ps at the slow corner on 2 endpoints, hold -9.7 ps at
the fast corner on 30 endpoints. These went to the ECO below.

Own checks on the routed database
=================================

From 6_final.odb and 6_final.spef::

    make clock-insertion
      slow clk      mean 410.5  min 305.5  max 492.5  flops 19119
      slow lite_clk mean 445.9  min 427.1  max 469.0  flops   300
      slow gap      lite_clk +35.4 from clk, limit 30 ps     FAIL
      fast clk      mean 242.7  min 176.3  max 299.5
      fast lite_clk mean 257.5  min 245.3  max 271.0
      fast gap      lite_clk +14.8 from clk, limit 30 ps     PASS
    make clock-gating-share
      19085 of 19419 flip-flops behind a clock gate, 98.3% (limit 90.0%)  PASS
    make vt-share
      2984 of 89248 standard cells are SLVT, 3.3% (limit 28.0%)           PASS
    make scan-sim
      scan flops 19415, chained 19415, synchronizer flops 4 (eight chains of 2,426 to 2,427)
    make power-loads (typical corner, extracted parasitics)
      load        cells_mw     pct   limit  verdict
      workload      33.421   100.0
      idle           5.192    15.5    15.0  FAIL
      quarter       12.374    37.0    40.0  PASS

The same power runs on the global-route netlist without parasitics gave
27.68 mW, idle 15.5% and quarter 36.8%; run 11's netlist gave idle 16.1%.
At idle (global-route netlist, OpenSTA per instance): tree buffers 2.59 mW
(2.22 of it in the 227 buffers of the ungated clk tree), flops 1.21, clock
gates 0.28, other logic 0.20, the macros 1.31. The ungated tree drives 451
clock gates (2.27 fF of clock pin each) and 241 flops.

Sign-off on the routed database
===============================

``signoff run signoff/kv_gather.toml --record -j 8`` on 6_final.odb and
6_final.gds of the base variant (both modes, SS, TT and FF), with the
bump feed points then in the configuration (one point a bump)::

    PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
          structure, crossings, placement, macros, grid, routing, power, lvs,
          corners, parasitics, clocks, sdc, constrained, exceptions, goals
    N/A   frozen, antenna (the kit has no antenna rules), rebuilt, levels,
          faults, record (figures written to runs/signoff.csv)
    FAIL  electrical   8 of 13 items passed
        slew/func/SS: 45 pins over; worst _115375_/B 0.3427 ns (at most 0.32)
        slew/func/FF: 25 pins over; worst _115502_/C 0.3263 ns (at most 0.32)
        port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]
    FAIL  slack        39 of 45 items passed
        recovery/func/SS: -0.14728 ns, lite_rst_n to u_lite_reset.meta_n_reg/RESETN; 4 of 4 endpoints miss
        setup/func/SS: -0.005467 ns; 2 of 42875 endpoints miss
        hold/func/FF: -0.009688 ns, err_count[17]_reg/QN to u_lite_regs.error_ack[17]_reg/D; 29 endpoints miss
        hold/func/TT: -0.001393 ns; 2 endpoints miss (shift mode the same)
    FAIL  ir           0 of 2 items passed
        drop/VSS: 6.4429 % (at most 3), 45.1 mV at clkload47 (153.576, 90.18)
        drop/VDD: 7.5573 % (at most 3), 52.9 mV at clkbuf_2_2_0_clk_regs (153.522, 89.91)
    FAIL  drc          3 of 5 items passed
        rule/M7.W.2: 94 of 'Max. horizontal width of M7 : 640nm'
        rule/V8.S.1-2: 14705 of 'Min. spacing between V8 : 57.nm'
        note: the deck ran on 104 of the die's 520 windows
    SIGNOFF FAIL kv_gather (not signed off): 24 passed; failed: ir, drc, slack, electrical

What each miss was, read from the reports, and what was done:

- recovery: the reset ports took their input delay from the register
  reference pin (at_mean_arrival), so the launch came at the clock's mean
  arrival (446 ps for lite_clk at SS) while the half-cycle bound
  (set_max_delay -ignore_clock_latency) removed the latency only at the
  capture end; the path itself is 168 ps. The SDC now gives the reset
  ports a plain clock (commit d6dcacc).
- slew: four nets of about 100 loads behind placement buffers (BUFx5,
  BUFx10) exceed 320 ps on the extracted wires. The ECO runs repair_design.
- port buffer: the scan stitching had joined a chain head to scan_in[2]
  itself. The ECO puts a buffer at every input port that meets logic.
- setup and hold: 2 setup endpoints at SS and 29 hold endpoints at FF,
  repaired by the ECO.
- drc: both rules are in the power grid's via stacks from M6 to M9, laid
  with a cut pitch of 78 nm (V8 needs 97) over the whole 1.6 um M9 strap
  (M7 landings may be 640 nm wide). pdn.tcl now uses 114 nm and four
  columns (commit 3c6333b); on the floorplan's grid the stack's M7 landing
  is then 630 nm. The grid is laid at the floorplan, so this needs the
  flow again from there. A rebuild of the grid on the routed database
  (pdngen -ripup, then pdn.tcl) stopped with PDN-0179 and was dropped.
- ir: each bump fed its strap through a single 1.6 um square. The feed
  points now run every 2 um along the strap under the 16 um pad (commit
  3c6333b); ``signoff --only ir`` on the same database then read VDD 4.47%
  (31.3 mV) and VSS 4.72% (33.0 mV), both still over 3%, worst at the die's
  centre beside the clock root. Straps of 2.0 um (the layers' widest) on
  the same centre lines stopped pdngen on the floorplan with PDN-0179; a
  denser M8 and M9 mesh is the next step.

ECO on the routed database
==========================

``make eco`` (commit d6dcacc) on run 12's 6_final.odb into variant
base_eco. Its repair, from 6_eco.log::

    Before the ECO
    corner      setup          tns  failing       hold          tns  failing
    slow         -5.5         -7.9        2       10.6          0.0        0
    fast        151.1          0.0        0       -9.7       -116.3       29
    ECO lite_clk: delay buffer lite_clk_delay_8 taken out, 1 loads onto lite_clk
    ECO port buffer eco_port_buffer_0 on scan_in[2], ahead of 3 pins
    [INFO RSZ-0034] Found 4 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0046] Found 90 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 87 hold buffers.
    ECO cells: 92 added, 2 resized, 1 removed; 187 nets to route again

The first run at eight threads was killed for memory (31.5 GB) while the
full sign-off ran beside it. The second, alone at fourteen threads,
peaked at 41.8 GB; its detailed route works over the whole die, and its
first iteration took 30 minutes and left 1,808 violations::

    [INFO DRT-0199]   Number of violations = 1808.
    [INFO DRT-0267] cpu time = 06:29:57, elapsed time = 00:29:54, memory = 38101.94 (MB), peak = 41839.98 (MB)

It was stopped at 30% of the second iteration (1,714 violations) so that
CI could be run on a clean checkout before the landing. No ECO database,
so no ECO figure, exists. Since the grid has to be laid again from the
floorplan (DRC above), the next run repeats the ECO on its own routed
database.

With the SDC of commit d6dcacc, ``signoff run signoff/kv_gather.toml
--only slack -j 4`` on the same routed database::

    OPEN  slack        40 of 45 items passed, 611 s
        fail setup/func/SS: -0.005467 ns; 2 of 42875 endpoints miss
        fail hold/func/TT: -0.001393 ns; 2 of 42875 endpoints miss
        fail hold/func/FF: -0.009688 ns; 29 of 42875 endpoints miss
        (shift mode the same for hold)

The recovery miss on the reset synchronizers is gone; setup and hold are
what the ECO repairs.
