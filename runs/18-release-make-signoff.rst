=====================================================
Run 18: one make signoff from a clean checkout, 1.0
=====================================================

Run 18 is one ``make signoff`` in a clean clone of commit 72ca535, started
at 01:09 on 2026-12-22 and ended at 04:59 with exit status 0, at the
pinned thread counts (eight threads to global route, fourteen for the
detailed route). No commit was pulled into the clone, and no step in it
was run by hand; the DEF comparison below read its routed database from a
folder outside it. It rebuilt synthesis, the floorplan, placement, the clock
tree, global and detailed routing, the ECO (variant base_eco), fill, the
GDS and the hand-off views, and then ran sign-off beside the project's
own checks (scripts/signoff_checks.sh).

Commit 72ca535 differs from run 17's inputs only in the sign-off runner:
with a record committed in runs/signoff.csv, scripts/signoff_checks.sh
runs sign-off with ``--release`` (every check, nothing open, the figures
within the record's tolerance, the lock compared), and with ``--record``
only when there is no record or ``SIGNOFF_MODE=record`` is given. Run 17's
``make signoff`` had stopped its sign-off step on the refused
``--release --record`` pair, and its sign-off was run by hand.

Sign-off's lock check compared the limits with the locked copy, as in
run 17's ``make release``.

Flow
====

Synthesis took 4 minutes, global placement 18.5, the clock tree 10,
global route 12.5 and the detailed route 1 h 39 min at fourteen threads
(2 h 7 min in run 17, which shared the machine), through the same seven
iterations (25,248, 2,919, 1,636, 26, 2, 2, 0 violations) to 818,051 um
of wire and 1,007,062 vias::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 21:26:30, elapsed time = 01:38:58, memory = 33665.63 (MB), peak = 38782.02 (MB)

3_3_place_gp.odb (sha1 93fe1f48) and 4_cts.odb (ad29557c) are run 17's
files. The global-route and routed databases differ from run 17's as
files (5_route.odb 49e264ba against bb58d892), as run 16's and 17's
global-route databases did, but their logs are the same line for line
apart from times and paths, and the DEF that ``write_def`` gives of the
two routed databases is the same byte for byte (126,600,105 bytes).
The flow's corner report on the routed database is run 17's::

    corner check  worst (ps)   total (ps)  failing
    slow   setup       -16.1        -39.7        5
    slow   hold          2.0          0.0        0
    fast   setup       156.8          0.0        0
    fast   hold         -3.0         -8.7        8

ECO
===

The ECO made run 17's 38 swaps::

    eco_swap: u_assemble.u_lanes.g_group[3].g_lane[1].u_lane.valid_q_reg/CLK from +49.0 to +24.7 ps of the clk port-register mean, 4 clock cells faster
    eco_swap: slew, 308276 pins read, 3 drivers at 95% of 320 ps or more, 3 swapped
    eco_swap: setup at slow, 6 endpoints under 1.0 ps, 0 left
    eco_swap: hold at fast, 16 endpoints under 4.0 ps, 0 left
    eco_swap: round 1, 31 swaps
    eco_swap: round 2, 0 swaps
    ECO cells: 38 threshold-voltage swaps, no cell added or moved, no net routed again

and its corner report reads setup +5.5 ps and hold +5.5 ps at SS, setup
+154.2 ps and hold +4.1 ps at FF, as in run 17. Its netlist (6_final.v)
is run 17's file; its SPEF differs only in the date line, and its GDS
has the same geometry (klayout's LayoutDiff finds no difference).

Views
=====

``make views`` wrote the LEF and both Liberty files identical to the
committed ones, and the views check passed::

    Liberty kv_gather_ss.lib: kv_gather_ss, 0.63 V, 100.0 C, mean register arrival clk 332.7 ps, lite_clk 358.8 ps
    Liberty kv_gather_ff.lib: kv_gather_ff, 0.77 V, 0.0 C, mean register arrival clk 209.0 ps, lite_clk 210.6 ps
    views check: PASS (0 misses)

Sign-off
========

Sign-off ran with ``--release`` from 04:21 to 04:59, beside the own
checks (build/signoff/full.log in the clone)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  electrical   19 of 19 items passed, 566 s
    PASS  slack        45 of 45 items passed, 571 s
    PASS  ir           2 of 2 items passed, 1278 s
    PASS  gatesim      24 of 24 items passed, 1592 s
    PASS  routing      6 of 6 items passed, 2128 s
    PASS  mutants      2 of 2 items passed, 2299 s
    PASS  drc          3 of 3 items passed, 2317 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=82983 die_area_um2=48581 cell_area_um2=14246 wire_length_um=8.1805e+05 power_mw=110.46 period_ns=0.889 setup_slack_ns=0.005505 hold_slack_ns=0.004122 ...
    SIGNOFF PASS kv_gather: 30 passed; not applicable: frozen, antenna, levels, faults

Every one of the 30 checks passed (the other 20 lines are in the same
log). The four not applicable are: nothing frozen in the configuration,
no antenna rules in the kit, no hardened block among the macros and no
fault listed for the run. The record check compares the figures with
runs/signoff.csv (run 17's record, commit bc8e2ba), which this run leaves
unchanged. The figures are run 17's to every digit recorded.

Own checks
==========

The make ended::

    === signoff: passed
    failed steps: none
    7 passed, 0 failed

========================  ==================================================
Check                     Result
========================  ==================================================
Four-state reset          passes (``make xcheck``)
Scan shift                passes: eight chains of 2,427 to 2,428 flops,
                          19,422 scan flops, 2,684 shift cycles, 0
                          mismatches
Utilization, floorplan    passes (``make flow-check``)
Clock insertion           clk 402.0 ps at SS (295.3 to 539.8), 243.0 ps at
                          FF; lite_clk 9.4 ps after clk at SS and 6.0 ps
                          before it at FF (limit 30 ps)
Power at three loads      idle 11.6%, quarter 35.7% of 35.51 mW (limits 15%
                          and 40%)
Operand isolation         0 of 121,769 lane input register toggles in the
                          cycles whose result is not consumed
Flops behind gates        99.0%, 19,232 of 19,426 (limit 90%)
SLVT share                3.7%, 3,324 of 90,350 (limit 28%)
Views                     every pin on its edge and layer, every port
                          within its budget at SS and FF
Sign-off                  SIGNOFF PASS under ``--release``, 30 checks
========================  ==================================================

Standard-cell power, in mW, from ``make power-checks``::

    load           clock_tree    clock_gates          flops  combinational  cells_mw     pct   limit
    workload            9.911          3.044          9.357         13.195    35.506   100.0
    idle                2.622          0.214          0.518          0.778     4.132    11.6    15.0
    quarter             4.279          0.959          3.243          4.184    12.665    35.7    40.0

Layout
======

The signed-off GDS has run 17's geometry, so runs/images/run17_routed.png
is its picture, and no new picture was drawn.
