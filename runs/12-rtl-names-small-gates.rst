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
