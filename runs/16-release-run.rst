========================================================
Run 16: release run from a clean checkout (make signoff)
========================================================

Run 16 is one ``make signoff`` in a clean clone of commit 67ca062, which
holds the RTL of commit 46a8e32 (registers on the free-running clock load
only on a transfer, and the R skid's gates open from a registered count of
outstanding read bursts) and the ECO's hold margin of 4 ps. It runs
synthesis, the flow to the routed database at the pinned thread counts
(eight threads to global route, fourteen for the detailed route and the
ECO), the ECO into variant base_eco, the hand-off views, then sign-off with
``--record`` and the project's own checks (scripts/signoff_checks.sh). It
ran on a machine that had just been replaced, with nothing built before it.

Placement and the clock tree repeat run 15 exactly: the globally placed
database (sha1 93fe1f48) and the clock-tree database (sha1 ad29557c) are
the same files, and global route ends at the same figures::

    final |  3 | 170 | 77 | 0 | 10 | +0.0% | 10.091 | -5270.4 | 0.0 | 0 | done_count\[31\]_reg/D
    [INFO RSZ-0032] Inserted 232 hold buffers.
    final |  0 | 232 |  0 | +0.1% | 10.007 | 0.000 | u_fetch.u_page_walker.tag[12][0]_reg/SI

The stages took 3 minutes for synthesis, 16 for global placement, 10 for
the clock tree and 16 for global route, against 10, 22 to 25, 14 and 17.5
on the earlier machine.

The detailed route at fourteen threads ended with no violation after
seven iterations (25,248, 2,919, 1,636, 26, 2, 2, 0) in 2 h 25 min, with a
peak of 38.7 GB and 818,051 um of wire::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 29:20:27, elapsed time = 02:24:44, memory = 33539.89 (MB), peak = 38664.45 (MB)

ECO
===

The flow's extracted corner report on the routed database found setup
-16.1 ps at SS on 5 endpoints and hold -3.0 ps at FF on 8, and one port
register 49.0 ps after the clk port registers' mean at SS (limit
44.45 ps). The ECO (``make eco``, threshold-voltage swaps only, setup
margin 1 ps and hold margin 4 ps) made 22 swaps in one round and found
nothing left in the second::

    eco_swap: u_assemble.u_lanes.g_group[3].g_lane[1].u_lane.valid_q_reg/CLK from +49.0 to +24.7 ps of the clk port-register mean, 4 clock cells faster
    eco_swap: setup at slow, 5 endpoints under 1.0 ps, 0 left
    eco_swap: hold at fast, 8 endpoints under 4.0 ps, 0 left
    eco_swap: round 1, 18 swaps
    eco_swap: round 2, 0 swaps
    ECO cells: 22 threshold-voltage swaps, no cell added or moved, no net routed again

The table gives the flow's corner report before and after the ECO, in ps.

=======================  ==========  ==========
Check                    run 16      ECO
=======================  ==========  ==========
Setup at SS              -16.1 (5)   +0.2
Hold at SS               +5.8        +5.6
Setup at FF              +154.2      +154.2
Hold at FF               -3.0 (8)    +1.7
Worst port register, SS  +49.0       +29.1
=======================  ==========  ==========

The ECO's own timer read every endpoint above its margins in its second
round, while the corner report, timed in a session of its own on the
ECO's extracted database, gives +0.2 ps of setup and +1.7 ps of hold. The gap is the one
seen on run 13's ECO (its timer keeps reduced parasitic models across a
swap) and is not explained further. A second ECO with a setup margin of
4 ps was started from the same routed database and chose the same 22
swaps, so it was stopped. (Found later, in run 17's record: the ECO gave
``find_timing_paths -slack_max`` its margin in seconds where the command
takes ps, so it repaired only failing endpoints. The explanation above
is wrong.) The worst paths after the ECO::

    setup SS  u_fetch.u_page_walker.stage_line[2][15]_reg (clk, 412.2 ps) to
              u_fetch.u_page_walker.result_entry[15]_reg (clk, 347.7 ps,
              20.4 ps pessimism removed)                                  +0.2 ps
    hold FF   err_info[8]_reg (clk, 160.5 ps) to
              s_axil_rdata[8]_reg (lite_clk, 231.5 ps)                    +1.7 ps

The setup path's capture register sits 64.5 ps earlier on the clk tree
than its launch register, which costs the path most of its margin.

Sign-off
========

After the views were written, the top make was held while the LEF and
both Liberty files were copied into ``views/`` and committed in the clone
(commit cf88d9c), since sign-off's rebuilt check compares the committed
views with the ones just built and ``views/`` still held run 13's. Sign-off
then ran in full with ``--record`` on the ECO's database::

    PASS  slack        45 of 45 items passed, 620 s
    FAIL  electrical   17 of 19 items passed, 596 s
            fail slew/func/SS: 3 pins over; worst _111307_/A2 0.329 ns (at most 0.32), _111305_/Y 0.3256 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst _111307_/A2 0.329 ns (at most 0.32), _111305_/Y 0.3256 ns (at most 0.32)
    PASS  ir           2 of 2 items passed, 1619 s
    PASS  clocks       16 of 16 items passed, 2668 s
    PASS  drc          3 of 3 items passed, 2671 s
    SIGNOFF FAIL kv_gather (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, faults, record

Its figures (runs/signoff.csv):

=============================  ==========================================
Check                          Run 16 after its ECO
=============================  ==========================================
Setup, func                    +0.2 ps at SS, +114.9 ps at TT, +155.1 ps
                               at FF
Hold, func                     +17.2 ps at SS, +8.6 ps at TT, +1.7 ps at FF
Port registers, clk            30.2 ps at SS, 20.0 ps at TT, 21.2 ps at
                               FF from the mean (limit 44.45 ps)
Port registers, lite_clk       20.9 ps at SS (limit 88.9 ps)
Clock-pin slew                 55.9 ps (limit 60 ps)
Slew at SS                     329 ps on one net (limit 320 ps), missed
Static IR drop                 VDD 2.39% (16.7 mV), VSS 2.08% (14.6 mV)
DRC, LVS                       no marker in a judged rule, 7 of 7 items
Power (sign-off's)             110.5 mW
Cells after synthesis          82,983
=============================  ==========================================

The one miss is the net from ``_111305_``, an RVT INVx1 at (203.9, 46.4)
um, to the A2 pin of ``_111307_``, an OA21x2 at (202.8, 122.0) um: one load
at the end of 76 um of wire. The flow repairs slew at global route, on
estimated parasitics, and the ECO did not look at slew, although its own
timer reads the same 329.0 ps on the extracted database. The pins are the
same in both modes, so the two items are one fault.

The release run's ``scripts/signoff_checks.sh`` could not write its log
``build/signoff/full.log``, whose folder does not exist in a clean
checkout, so it would have counted the sign-off step as failed whatever
the verdict. The verdict above is the command's own, from the run's output
and ``build/signoff/full/report.json``. Commit c945cda makes the folder
first.

Own checks
==========

scripts/signoff_checks.sh ran every own check after sign-off on the same
database, and the run ended at 18:26, 5 h 40 min after it started::

    === power: passed
    === views: passed
    failed steps: signoff
    6 passed, 1 failed

The same checks were also run on the database from the main checkout
while sign-off ran, so that the figures were at hand, and gave the same
figures.

========================  ==================================================
Check                     Result
========================  ==================================================
Four-state reset          passes (``make xcheck``)
Scan shift                passes: eight chains of 2,427 to 2,428 flops,
                          19,422 scan flops, no mismatch
Utilization, floorplan    passes (``make flow-check``)
Clock insertion           clk 402.0 ps at SS (295.3 to 539.8), 243.0 ps at
                          FF; lite_clk 9.4 ps after clk at SS and 6.0 ps
                          before it at FF (limit 30 ps)
Power at three loads      idle 11.6%, quarter 35.7% of 35.51 mW (limits 15%
                          and 40%)
Operand isolation         0 of 121,769 lane input toggles in the 94,640
                          lane cycles whose result is not consumed
Flops behind gates        99.0%, 19,232 of 19,426 (limit 90%)
SLVT share                3.7%, 3,322 of 90,350 (limit 28%)
Views                     every pin on its edge and layer, every port
                          within its budget at SS and FF
========================  ==================================================

The standard-cell power of each load, in mW, from ``make power-loads``::

    load           clock_tree    clock_gates          flops  combinational  cells_mw     pct   limit
    workload            9.911          3.044          9.357         13.195    35.506   100.0
    idle                2.622          0.214          0.518          0.778     4.132    11.6    15.0
    quarter             4.279          0.959          3.243          4.184    12.665    35.7    40.0

Run 13 read 5.17 mW at idle (15.5%), of which the clk tree drew 3.29 mW.
With the registers on the free-running clock loading only on a transfer,
the clk tree draws 2.62 mW at idle and the flops 0.52 mW.

Slew repair after the run
=========================

The ECO now repairs slew too (commit 0eed580). Every data net whose worst
pin slew reaches 95% of the library's 320 ps at the slow corner gets its
driver one threshold-voltage flavour faster, under the same hold guard as
the setup swaps. The ECO was run again with it on run 16's routed database
(a copy of its variant base, outside the release clone, ``make eco`` at
fourteen threads)::

    slew: _111305_/Y 329.0 ps, INVx1_ASAP7_75t_L
    slew: _111467_/Y 321.3 ps, INVx1_ASAP7_75t_L
    slew: place14507/Y 310.7 ps, BUFx5_ASAP7_75t_SL
    eco_swap: slew, 308276 pins read, 3 drivers at 95% of 320 ps or more, 3 swapped
    ECO cells: 25 threshold-voltage swaps, no cell added or moved, no net routed again

Each line gives the slew before the swap and the cell after it. The setup,
hold and port-register swaps are the 22 of the release run. Sign-off's
electrical and slack checks alone on that database (``--only
electrical,slack``)::

    PASS  electrical   19 of 19 items passed, 329 s
    PASS  slack        45 of 45 items passed, 332 s

The worst slew at SS is now 300.7 ps (``_141540__split_4/SE``), and setup
(+0.2 ps at SS) and hold (+1.7 ps at FF) are unchanged. The rest of
sign-off, the views and the own checks have not run on it. A full
``make signoff`` from a clean checkout of the commit that holds the slew
repair is the next step, and release 1.0 keeps run 16's database until
then.

Open points
===========

- Setup after the ECO is +0.2 ps at SS although the ECO repaired to a
  1 ps margin. Its own timer read every endpoint above the margin after
  the swaps. The cause is not found, and the margins were not raised for
  lack of evidence that it would help (a 4 ps setup margin chose the same
  swaps).
- The IR feed points in the sign-off configuration come from run 13's
  floorplan, whose die was 0.16 by 0.12 um larger. They still lie on the
  straps, and they were not derived again.
- ``make power-checks`` takes most of the own checks' time, because its
  gate-level bench builds for 23 minutes.
