==============================================================
Run 17: release run with the ECO's slew and margin repairs
==============================================================

Run 17 is one ``make signoff`` in a clean clone of main, started at
19:13 on 2026-12-21 from commit a297f86. Its RTL and flow up to the
routed database are those of run 16 (the RTL of commit 46a8e32). Four
commits were pulled into the clone while synthesis to detailed routing
ran, each ahead of the stage that reads it, so every stage ran on the
files of commit 7400ce3. None of them touches a file that synthesis, the
floorplan, placement, the clock tree or routing reads:

- 9b5941e: scripts/signoff_checks.sh runs sign-off in the background
  beside the own checks, which took 45 and 43 minutes one after the
  other on run 16;
- e37db0f: the supply feed points of sign-off's IR analysis derived again
  (``make bump-sources``) from run 16's floorplan, which is run 17's file
  for file. Every point lies 0.062 um lower, still on its strap;
- 5c632be: the ECO finds the endpoints under its margins (see below);
- 7400ce3: sign-off runs under the release bars (``--release`` with
  ``--record``), and the slew row is taken out of ``signoff/pending``.

The ECO's slew repair of commit 0eed580 is in a297f86 already.

The ECO's margins
=================

Run 16's ECO repaired to margins of 1 ps (setup) and 4 ps (hold), but
sign-off read +0.2 ps and +1.7 ps after it. The endpoints are found with
``find_timing_paths -slack_max``, which takes its value in the SDC's time
unit (ps), and the ECO gave it the margin in seconds (1e-12). Only failing
endpoints were therefore repaired, and those between 0 and the margin
were never looked at: a session that loaded run 16's routed database
the way the ECO does read ``result_entry[15]_reg/D`` at +0.20 ps before
any swap, and that is the endpoint that sign-off read after the ECO.
Commit 5c632be passes the margin in ps.

With the fix, the ECO on a copy of run 16's routed database (variant
base, outside the release clone, two threads) found six setup and
sixteen hold endpoints under the margins and made 38 swaps::

    eco_swap: slew, 308276 pins read, 3 drivers at 95% of 320 ps or more, 3 swapped
    eco_swap: setup at slow, 6 endpoints under 1.0 ps, 0 left
    eco_swap: hold at fast, 16 endpoints under 4.0 ps, 0 left
    eco_swap: round 1, 31 swaps
    eco_swap: round 2, 0 swaps
    ECO cells: 38 threshold-voltage swaps, no cell added or moved, no net routed again

Its corner report read setup +5.5 ps at SS and hold +4.1 ps at FF, and
sign-off's electrical and slack checks alone on it (``--only
electrical,slack``) passed every item but one: the pending row for the
slew miss, under which nothing failed any longer, which sign-off fails
until the row is removed (commit 7400ce3 removes it)::

    FAIL  electrical   19 of 20 items passed, 896 s
            fail pending/slew/*/SS: nothing fails under the pending row kv_gather:electrical:slew/*/SS: remove the row
    PASS  slack        45 of 45 items passed, 898 s
    figures: period_ns=0.889 setup_slack_ns=0.005505 hold_slack_ns=0.004122

The worst slew there is 300.7 ps on a clock gate's SE pin (limit 320 ps).
Its hand-off views (``make views``) equal run 16's committed ones byte
for byte, since none of the swaps lies on a path to or from a port.

Flow
====

Placement, the clock tree and the detailed route repeat run 16 exactly:
3_3_place_gp.odb (sha1 93fe1f48), 4_cts.odb (ad29557c) and 5_route.odb
(bb58d892) are the same files, and the detailed route at fourteen threads
went through the same seven iterations (25,248, 2,919, 1,636, 26, 2, 2, 0
violations) to 818,051 um of wire::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 26:54:41, elapsed time = 02:07:24, memory = 33790.20 (MB), peak = 39042.38 (MB)

Synthesis took 3 minutes, global placement 21 (with timing probes, a
sign-off IR run and the ECO trial beside it), the clock tree 12, global
route 15 and the detailed route 2 h 7 min. The top make was held for
3 minutes during synthesis by a watcher that mistook another folder's
``make views`` for the clone's; it changed no file.

ECO
===

The ECO made the same 38 swaps as the trial on run 16's database, and its
database is the same file (6_final.odb, sha1 08bc5de2)::

    eco_swap: u_assemble.u_lanes.g_group[3].g_lane[1].u_lane.valid_q_reg/CLK from +49.0 to +24.7 ps of the clk port-register mean, 4 clock cells faster
    eco_swap: slew, 308276 pins read, 3 drivers at 95% of 320 ps or more, 3 swapped
    eco_swap: setup at slow, 6 endpoints under 1.0 ps, 0 left
    eco_swap: hold at fast, 16 endpoints under 4.0 ps, 0 left
    eco_swap: round 1, 31 swaps
    eco_swap: round 2, 0 swaps
    ECO cells: 38 threshold-voltage swaps, no cell added or moved, no net routed again

The flow's corner report before and after the ECO, in ps:

=======================  ==========  ==========
Check                    run 17      ECO
=======================  ==========  ==========
Setup at SS              -16.1 (5)   +5.5
Hold at SS               +5.8        +5.5
Setup at FF              +154.2      +154.2
Hold at FF               -3.0 (8)    +4.1
Worst port register, SS  +49.0       +29.1
=======================  ==========  ==========

The worst paths after the ECO, from the corner report::

    setup SS  u_fetch.u_page_walker.probe_line[0]_reg (clk, 390.3 ps) to
              u_fetch.u_page_walker.result_entry[15]_reg (clk, 347.7 ps,
              20.4 ps pessimism removed)                                  +5.5 ps
    hold FF   u_fetch.u_landing_buffer.bank_data[1][160]_reg (clk, 202.1 ps)
              to the landing buffer's SRAM wd_in[32] (clk, 217.9 ps,
              7.3 ps pessimism removed, 50 ps library hold)               +4.1 ps

The setup path's capture register still sits 42.6 ps earlier on the clk
tree than its launch register. The ECO's own timer read the port register
at +24.7 ps after its swaps and the extracted database +29.1 ps: the
timer keeps a net's reduced parasitics when a swap changes a clock pin's
load, as the comment in eco.tcl says, and the figure stays inside the
44.45 ps limit.

Views
=====

``make views`` wrote the LEF and both Liberty files identical to the
committed ones, so the watcher that holds the top make while the views
are built found nothing to commit and let it go on after 7 minutes.

Sign-off
========

scripts/signoff_checks.sh started sign-off with ``--release --record``,
and sign-off refused the pair at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks ran on beside it and passed, so ``make signoff`` ended with
the sign-off step as its one failure::

    === signoff: FAILED
    failed steps: signoff
    6 passed, 1 failed

Sign-off was then run in the clone on the same database with the command
that scripts/signoff_checks.sh now runs (commit 2b38cef), ``signoff run
signoff/kv_gather.toml -D variant=base_eco --record -j 8``, from 23:06 to
23:48, while the own checks were still running::

    PASS  electrical   19 of 19 items passed, 718 s
    PASS  slack        45 of 45 items passed, 722 s
    PASS  ir           2 of 2 items passed, 1581 s
    PASS  clocks       16 of 16 items passed, 1762 s
    SIGNOFF PASS kv_gather: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Lock is not applicable there because the clone has no lock beside it.
The record was committed (bc8e2ba), and ``make release`` (commit 2b38cef)
then ran sign-off under the release bars on the same database, with the
lock linked beside the clone, from 23:48 to 00:36::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kv_gather: 30 passed; not applicable: frozen, antenna, levels, faults

A ``make signoff`` of commit 2b38cef, whose runner records without the
release flag, has not run end to end; the sign-off it runs is the one run
here by hand.

Its figures (runs/signoff.csv):

=============================  ==========================================
Check                          Run 17 after its ECO
=============================  ==========================================
Setup, func                    +5.5 ps at SS, +118.8 ps at TT, +161.8 ps
                               at FF
Hold, func                     +17.2 ps at SS, +9.7 ps at TT, +4.1 ps at FF
Port registers, clk            30.2 ps at SS, 20.0 ps at TT, 21.2 ps at
                               FF from the mean (limit 44.45 ps)
Port registers, lite_clk       20.9 ps at SS (limit 88.9 ps)
Clock-pin slew                 55.9 ps (limit 60 ps)
Slew                           300.7 ps at SS, on a clock gate's SE pin
                               (limit 320 ps)
Static IR drop                 VDD 2.39% (16.7 mV), VSS 2.10% (14.7 mV)
DRC, LVS                       no marker in a judged rule (41,550 in rules
                               that stock blocks break too), 7 of 7 items
Power (sign-off's)             110.5 mW
Cells after synthesis          82,983
=============================  ==========================================

The IR figures come from the feed points derived again from this
floorplan: VDD is unchanged from run 16 and VSS is 0.02 points higher.

Own checks
==========

========================  ==================================================
Check                     Result
========================  ==================================================
Four-state reset          passes (``make xcheck``)
Scan shift                passes: eight chains of 2,427 to 2,428 flops,
                          19,422 scan flops, 2,684 shift cycles, no mismatch
Utilization, floorplan    passes (``make flow-check``)
Clock insertion           clk 402.0 ps at SS (295.3 to 539.8), 243.0 ps at
                          FF; lite_clk 9.4 ps after clk at SS and 6.0 ps
                          before it at FF (limit 30 ps)
Power at three loads      idle 11.6%, quarter 35.7% of 35.51 mW (limits 15%
                          and 40%)
Operand isolation         0 of 121,769 lane input toggles in the cycles
                          whose result is not consumed
Flops behind gates        99.0%, 19,232 of 19,426 (limit 90%)
SLVT share                3.7%, 3,324 of 90,350 (limit 28%)
Views                     every pin on its edge and layer, every port
                          within its budget at SS and FF
========================  ==================================================

The standard-cell power of each load, in mW, is run 16's to the last
digit shown, since the 38 swaps are a small share of the cells::

    load           clock_tree    clock_gates          flops  combinational  cells_mw     pct   limit
    workload            9.911          3.044          9.357         13.195    35.506   100.0
    idle                2.622          0.214          0.518          0.778     4.132    11.6    15.0
    quarter             4.279          0.959          3.243          4.184    12.665    35.7    40.0

Layout
======

.. image:: images/run17_routed.png

The picture is the ECO's GDS drawn by layer (scripts/gds_image.py), the
signed-off database.
