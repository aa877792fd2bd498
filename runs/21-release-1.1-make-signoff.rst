.. ------------------------------------------------------------------
.. 21-release-1.1-make-signoff.rst    release run of version 1.1
.. ------------------------------------------------------------------

=====================================================
Run 21: one make signoff from a clean checkout, 1.1
=====================================================

Run 21 is the release run of version 1.1: one ``make signoff`` in a clean
clone of commit d35a0d7, started at 07:57:57 on 2026-12-23 and ended at
10:33:30 (2 h 35 min) with exit status 0, at the pinned thread counts
(eight threads to global route, fourteen for the detailed route and the
functional ECO's route). No commit was pulled into the clone and no step
in it was run by hand. It rebuilt release 1.0's database (synthesis to
the timing ECO, variant base_eco), synthesized the patched copy (variant
eco_synth), ran the functional ECO and its finish (variant base_feco),
built the views of both databases, and ran sign-off under both
configurations with ``--release`` beside the own checks on base_feco
(``scripts/signoff_checks.sh``). Sign-off's lock check compared the
limits with the locked copy, as in run 18. After the run, ``git status`` in the clone showed no changed
file: the ``frozen-except`` block of ``signoff/kv_gather_eco.toml`` is
the committed one.

Release 1.0's database
======================

Stage times (from the flow's logs): synthesis 1 min 36 s, global
placement 8 min 39 s, clock tree 5 min 14 s, global route 6 min 23 s,
detailed route 40 min 18 s at fourteen threads (peak 39,056 MB; run 18
took 1 h 39 min on the same iterations), final report 4 min. The detailed
route went through run 18's seven iterations::

    [INFO DRT-0199]   Number of violations = 25248.
    [INFO DRT-0199]   Number of violations = 2919.
    [INFO DRT-0199]   Number of violations = 1636.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The synthesized netlist and the global placement (3_3_place_gp.odb) are
the working build's files of runs 19 and 20 (same checksums). The timing
ECO made run 18's 38 swaps (``eco_swap: round 1, 31 swaps`` after 3
slew, and round 2 with none), and the corner reports read as run 18's::

    base        slow setup -16.1 (5 failing), slow hold 2.0, fast setup 156.8, fast hold -3.0 (8 failing)
    base_eco    slow setup   5.5,             slow hold 5.5, fast setup 154.2, fast hold 4.1

base_eco's DEF (``write_def`` of 6_final.odb, 121,492,849 bytes) and
netlist are the working build's files of run 20 byte for byte, its SPEF
differs only in the date line, and its GDS has the same geometry (klayout
LayoutDiff finds no difference).

Functional ECO
==============

``make eco-synth`` took about 3 min, and ``make functional-eco`` (14 threads)
ended at 09:35:32, about 14.5 min after it, 13 min of it in the detailed
route (peak 39,337 MB). Its log reads run 20's lines::

    ECO cells: 47 added, 33 removed, 0 resized, 0 moved; 78 nets to route again
    Non-default rules taken off 477 nets that keep their wires
    [INFO DRT-0199]   Number of violations = 274.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    Wires put back as they were on 477 nets with a non-default rule
    Nets with new wires: 83, 5 of them untouched by the change and taken up by the router
    Router violations: 0, 0 on ECO nets or cells, 0 on untouched wires and cells
    Fill restored: 172784 of 172834 cells
    Fill placed new: 164 cells

``make functional-eco-finish`` (fill, final report, GDS, corner report)
ended at 09:40:37. The corner report of base_feco::

    corner check  worst (ps)   total (ps)  failing
    slow   setup         5.4          0.0        0
    slow   hold          5.7          0.0        0
    fast   setup       154.2          0.0        0
    fast   hold          4.1          0.0        0

base_feco's DEF (119,147,295 bytes) and netlist are run 20's files byte
for byte, its SPEF differs only in the date line, and its GDS has run
20's geometry (LayoutDiff: no difference). The database that run 20
signed off in the working build is therefore the one that this run
rebuilt from committed files.

Views
=====

``make views`` wrote the LEF and both Liberty files of base_feco
identical to the committed ones under ``views/``, and those of base_eco
identical to ``views/1.0``. The views check passed::

    LEF kv_gather.lef: 250.666 x 193.809 um, 1082 pins
    Liberty kv_gather_ss.lib: kv_gather_ss, 0.63 V, 100.0 C, mean register arrival clk 332.7 ps, lite_clk 360.3 ps
    Liberty kv_gather_ff.lib: kv_gather_ff, 0.77 V, 0.0 C, mean register arrival clk 209.0 ps, lite_clk 211.6 ps
    views check: PASS (0 misses)

Sign-off
========

Sign-off ran from about 09:57 to 10:33, the ECO's configuration first
(build/signoff/kv_gather_eco.log in the clone)::

    signoff run signoff/kv_gather_eco.toml -D variant=base_feco --release -j 8
    PASS  frozen       7 of 7 items passed, 241 s
    PASS  slack        45 of 45 items passed, 266 s
    PASS  lvs          7 of 7 items passed, 358 s
    PASS  equiv        6 of 6 items passed, 894 s
    PASS  ir           2 of 2 items passed, 937 s
    PASS  gatesim      24 of 24 items passed, 1081 s
    PASS  mutants      2 of 2 items passed, 1226 s
    PASS  drc          3 of 3 items passed, 1284 s
    PASS  rtl          7 of 7 items passed, 1284 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=84228 die_area_um2=48581 core_area_um2=46616 cell_area_um2=14247 wire_length_um=8.1902e+05 power_mw=110.46 period_ns=0.889 setup_slack_ns=0.005414 hold_slack_ns=0.004122 timed_endpoints=87168 ...
    SIGNOFF PASS kv_gather_eco: 31 passed; not applicable: antenna, levels, faults

and then release 1.0's configuration on base_eco (build/signoff/kv_gather.log)::

    signoff run signoff/kv_gather.toml -D variant=base_eco --release -j 8
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=82983 die_area_um2=48581 core_area_um2=46616 cell_area_um2=14246 wire_length_um=8.1805e+05 power_mw=110.46 period_ns=0.889 setup_slack_ns=0.005505 hold_slack_ns=0.004122 timed_endpoints=87168 ...
    SIGNOFF PASS kv_gather: 30 passed; not applicable: frozen, antenna, levels, faults

The other lines of both logs are passes too (lock, rebuilt, placement,
size, structure, design, bench, grid, crossings, parasitics, electrical,
corners, coverage, power, routing, exceptions, constrained, clocks, sdc,
macros). The not applicable checks are: no antenna rules in the kit, no
hardened block among the macros, no fault listed for the run, and for
1.0's configuration nothing frozen. Both record checks matched the
committed rows of runs/signoff.csv to every digit recorded (1.0's: run
17's record; the ECO's: run 20's, commit 26698d0), and the run left the
file unchanged.

The [frozen] figures against 1.0's database (start
``build/flow/results/asap7/kv_gather/base_eco/6_final.odb``)::

    ports       0 changes      placement   0 changes (frozen.except allows 33: the 33 removed cells)
    pins        0 changes      clock_tree  0 changes
    pin_order   0 changes      listed      0 frozen.except names that match no change
    outline     0 changes
    cells_added 47 (goal at most 47)      cells_resized 0 (at most 0)
    cells_removed 33 (at most 33)         cells_moved 0 (at most 0)
    nets_rerouted 116 (at most 116)

Worst items of the ECO's slack and electrical checks::

    setup/func/SS  +0.005414 ns  u_fetch.u_page_walker.probe_line[0]_reg/QN to u_fetch.u_page_walker.result_hit_reg/D
    hold/func/SS   +0.017214 ns  u_assemble.u_buffer.g_macro[1].u_ram.u_macro/rd_out[186] to u_assemble.u_buffer.capture[442]_reg/D
    hold/func/FF   +0.004122 ns  u_fetch.u_landing_buffer.bank_data[1][160]_reg/QN to ...g_bank[1].u_high.u_macro/wd_in[32]
    slew/func/SS   0 pins over; worst _141540__split_4/SE 0.3007 ns (at most 0.32)

At a release, sign-off runs only the design's own bench: the
configuration's ``[[extra_bench]]`` (the bench with random initial flop
values, ``+verilator+rand+reset+2``, tests ``idle`` and
``lite_reset_phase``) did not run in this run; its mutant runs used
``+verilator+rand+reset+1``. It was run after the release run on the same
patched sources (``build/eco/src``, the same files as the clone's) with
``signoff run signoff/kv_gather_eco.toml --only coverage -j 4``
(SIGNOFF PARTIAL, coverage 3 of 3): both random-initial-value runs
printed ``BENCH PASS``.

Own checks
==========

The make ended::

    === signoff: passed
    failed steps: none
    7 passed, 0 failed

========================  ==================================================
Check                     Result
========================  ==================================================
Four-state reset          passes on the patched sources (``make
                          xcheck-eco``: XCHECK PASS)
Scan shift                passes: eight chains of 2,427 to 2,428 flops,
                          19,422 scan flops, 2,684 shift cycles, 0
                          mismatches
Utilization, floorplan    passes (``make flow-check``)
Clock insertion           clk 402.0 ps at SS (295.3 to 539.8), 243.0 ps at
                          FF; lite_clk 11.0 ps after clk at SS and 5.0 ps
                          before it at FF (limit 30 ps)
Power at three loads      idle 11.6%, quarter 35.7% of 35.51 mW (limits 15%
                          and 40%)
Operand isolation         0 of 121,769 lane input register toggles in the
                          cycles whose result is not consumed
Flops behind gates        99.0%, 19,232 of 19,426 (limit 90%)
SLVT share                3.7%, 3,326 of 90,364 (limit 28%)
Views                     every pin on its edge and layer, every port
                          within its budget at SS and FF
Sign-off                  SIGNOFF PASS under ``--release`` for both
                          configurations
========================  ==================================================

Standard-cell power, in mW, from ``make power-checks``::

    load           clock_tree    clock_gates          flops  combinational  cells_mw     pct   limit
    workload            9.913          3.044          9.357         13.196    35.510   100.0
    idle                2.623          0.214          0.519          0.779     4.135    11.6    15.0
    quarter             4.281          0.959          3.243          4.185    12.668    35.7    40.0

Against release 1.0
===================

Sign-off's figures of run 18 (release 1.0, base_eco) and of this run
(release 1.1, base_feco):

==============================  ==============  ==============
Figure                          1.0 (run 18)    1.1 (run 21)
==============================  ==============  ==============
Setup slack at SS, ns           0.005505        0.005414
Hold slack at FF, ns            0.004122        0.004122
Worst slew at SS, ns            0.3007          0.3007
Cell area, um2                  14,246          14,247
Standard cells (SLVT)           90,350 (3,324)  90,364 (3,326)
Wire length, um                 818,050         819,020
Power (sign-off), mW            110.46          110.46
Synthesized cells               82,983          84,228
Timed endpoints                 87,168          87,168
lite_clk after clk at SS, ps    9.4             11.0
Idle, quarter power share       11.6%, 35.7%    11.6%, 35.7%
Cells added, removed            \-              47, 33
Cells resized, moved            \-              0, 0
Nets rerouted                   \-              116
Make signoff, wall clock        3 h 50 min      2 h 36 min
==============================  ==============  ==============

The synthesized cell count is that of each configuration's synthesis:
1.0's RTL, and the patched copy for 1.1. The wire lengths are sign-off's
figures as printed (8.1805e+05 and 8.1902e+05 um). Run 21's make also
rebuilt 1.0 and signed it off again (the second figures line above, equal
to run 18's).

DRC windows
===========

The release run's drc check judged 104 of the 520 windows, the same 104
as run 20's sign-off run (``scripts/drc_windows.py`` on both runs'
clips). Since base_feco's GDS here has run 20's geometry, the seeded runs
on run 20's GDS count for it: seeds 1 to 29 (run 20) and seeds 30 and 31
(run in the working build beside this run's flow), all passing, judged
405 of the 520 windows. **115 windows were not judged**: 70 at least 90%
under the SRAMs, 14 partly under them (55% to 84%), and the same 31
under no macro at the die's south, north and east edges as after run 20.
runs/21-drc-windows.txt (generated by ``make drc-windows``) lists each.

Layout
======

The signed-off GDS has run 20's geometry, so runs/images/run20_eco_region.png
and runs/images/run17_routed.png stand for it, and no new picture was
drawn.
