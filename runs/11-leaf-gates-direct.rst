==============================================
Run 11: register gates drive their flops
==============================================

Run 10's tree holds 7,152 buffers for 19,300 flops before repair. Each of
the 1,694 gate copies got a tree of its own from the tree builder: a BUFx12
at the root and two BUFx12 branches, for an average of 14 flops within
30 um. On top of that came 1,077 dummy loads and 458 delay buffers for
balancing::

    clkbuf_0 (root of each net)      1694 BUFx12
    clkbuf_1, clkbuf_2 (branches)    3745 BUFx12, 12 BUFx8
    clkload (dummy loads)            1077
    delaybuf (latency balancing)      458 BUFx12

This run (variant leaf, from run 10's placed database, commit 9b59513 with
KVG_LEAF_DIRECT = 1) clones each
register gate over groups of at most 16 flops within 20 um and leaves
those nets to the gate alone. The tree builder gets only the 177 nets from
the clock ports down to the register gates (clock_tree_synthesis
-clk_nets; 13 nets whose names held escaped brackets were renamed first,
since the builder cannot find them)::

    [INFO FLW-0910] clock_gate_split: 256 register gates gained 2459 copies (16 20.0), 11 unit gates gained 190 (24 40.0)
    [INFO FLW-0916] clock_gate_split: trees on 177 nets (13 renamed), register gates drive their groups

Results
=======

The figures below are from the flow's reports, with parasitics estimated
from placement (clock tree) and from the global routes (the rest), both
variants at eight threads::

    Figure                                  Run 10        Run 11
    Clock buffers and dummy loads           7,371         1,446
    Clock gates                             1,749         2,918
    clk insertion at SS, min to max (ps)    425 to 643    286 to 518
    clk insertion at FF, min to max (ps)    247 to 369    167 to 322
    clk mean at SS / FF, global route       537 / 320     433 / 259
    lite_clk after clk at SS / FF (ps)      +23.7 / +7.5  +21.3 / +4.4
    lite_clk root delay buffers             11            9
    Port registers moved onto gate nets     761           1,223
    Setup after the tree's repair (ps)      -30.8         -86.5
    Hold buffers at the tree (log)          1,576         2,308
    Overflow at global route                0             0
    Wirelength at global route (um)         1,009,389     991,184
    Setup after global-route repair (ps)    +0.03         +0.36
    Hold after global-route repair          met           met
    Cells without taps                      94,499        89,642
    Standard-cell area (um2)                15,185        14,257

The register clock pins' slew at SS on placement parasitics (M5 clock
wiring) rises from 10 pins over 60 ps to 57, the worst staying at 64 ps;
none reaches 90 ps. Sign-off judges clock slew at the typical corner,
where it is lower. The setup misses after the tree are the gate-enable
paths, which now fan out to twice as many copies; repair at global route
met them.

Run 11 is the better start for routing: 4,857 cells and 928 um2 fewer,
104 ps less insertion, timing met in the flow. KVG_LEAF_DIRECT = 1 is now
the flow's setting.

Detailed route
==============

The route of this database was started at fourteen threads, as run 10's,
to compare the first iteration, and stopped at 40% of the second to free
the machine for the power runs below::

    [INFO DRT-0199]   Number of violations = 24850.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    235      0    154      0     21      0      3      0
    EOL                  0   1050      0    157      0    103      0      4      0      1      0      0
    Metal Spacing       35    549      0    849      0    251      0     53      0      4      0      1
    Recheck             41   5807      0   3615      0    955      0    160      0     18      0      2
    Short                0   1844     60    366      7    299     21     81      4     39      8      8
    eolKeepOut           0   6954      0    549      0    512      0     24      0      6      0      0
    [INFO DRT-0267] cpu time = 07:00:50, elapsed time = 00:34:50, memory = 31726.56 (MB), peak = 34363.30 (MB)

    Figure                                  Run 10        Run 11
    First iteration, elapsed                90 min        35 min
    First iteration, processor time         20.4 h        7.0 h
    Violations after it                     32,604        24,850
    Second iteration, first tenth           16 min        5 min
    Second iteration, 40%                   \-            19 min, 17,887 left

The violations on M3 to M6 fell by half to three quarters, where the clock
tree's nets run; those on M2 stayed. At this pace the whole route should
take about two hours, which a session can hold after a kept global-route
database.

Power
=====

``make power-loads`` on this database's netlist (typical corner, the
bench's own activity for each load, no parasitics)::

    load        cells_mw     pct   limit  verdict
    workload      29.156   100.0
    idle           4.683    16.1    15.0  FAIL
    quarter       10.810    37.1    40.0  PASS

The same runs on run 10's netlist give 33.09 mW at full load, idle 20.1%
and quarter load 40.6%, both over their limits, so the leaner tree saves
3.9 mW at full load and 2.0 mW at idle.

At idle the clock network draws 3.28 of the 4.68 mW. By cell, from the
idle activity in OpenSTA: the 1,300 tree buffers above the clock gates
2.90 mW, the 19,350 flops 1.15 mW and the 2,918 clock gates 0.37 mW. The
run 04 netlist without a tree gave 8.3%. The tree on the root and unit
nets is built of BUFx12 throughout; smaller buffers there are the next
step for idle power.

Not checked: a finished detailed route, extracted timing, sign-off's clocks
check.
