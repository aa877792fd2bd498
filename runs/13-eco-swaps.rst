=======================================================
Run 13 ECO: threshold-voltage swaps on the routed block
=======================================================

The ECO repairs run 13's routed database (variant base, flow at commit
8235292) into variant base_eco. Sign-off on run 13 had found setup
-10.9 ps at SS on 4 endpoints, hold -5.4 ps at FF on 22 and one port
register 50.9 ps after the port registers' mean clock arrival at SS
(limit 44.45 ps). This record covers the two ECO forms that were run and
the one that stands (eco.tcl at commit 784e5c5, ``make eco`` with
NUM_CORES=14).

Buffers with an incremental route
=================================

The first form (``KVG_ECO_MODE=route``) inserted 46 BUFx2 hold buffers,
resized 3 cells and moved 3 port registers onto earlier clock nets, then
destroyed the wires of the 106 nets it touched and ran the detailed
router on the whole database::

    ECO cells: 46 added, 3 resized, 0 removed; 106 nets to route again
    [INFO DRT-0199]   Number of violations = 1517.
    [INFO DRT-0267] cpu time = 08:27:24, elapsed time = 00:44:14, memory = 38377.93 (MB), peak = 42145.72 (MB)
    [INFO DRT-0199]   Number of violations = 1307.
    [ERROR DRT-1231] Pin u_fetch.u_landing_buffer.entry_data\[2\]\[245\]_reg/D does not have access point

The router's first pass visits every region of the die, and took longer
than the first pass of run 13's full route (33 minutes). It left 1,517
violations, 1,301 of them metal spacing on M1 and M2. The second pass
reduced them to 1,307, and the third stopped at once on a pin without an
access point on a net the ECO had not touched. The script then removed
that net's wires and started the router again from its first pass, and
the run was stopped there after 1 hour 25 minutes of routing. An ECO that
costs as much as a full detailed route is no ECO, so this form is kept
only as a fallback.

Threshold-voltage swaps
=======================

The three Vt flavours of an ASAP7 cell have the same outline and pins; the
LEF of each pair differs only in its implant layers. A swap therefore needs
no placement or routing step and leaves the GDS's wires as they were. The
default form (``KVG_ECO_MODE=swap``, flow/scripts/eco_swap.tcl) makes three
kinds of swap on the extracted database:

- each port register more than 30 ps after its clock's port-register mean
  at SS gets the clock cells on its own branch one flavour faster, nearest
  first, at most six, none that clocks more than 64 registers;
- each setup endpoint under 1 ps at SS gets the cells of its worst path one
  flavour faster, from the launching register on, as long as the hold
  slack through the swapped cell stays at 2 ps or does not get worse;
- each hold endpoint under 2 ps at FF gets them one flavour slower under
  the same guard on setup.

The port registers are counted as sign-off counts them: 1,300 on clk,
with the ends of the scan chains (a chain's last flop drives scan_out) and
without the reset inputs, which reach the flops only through the test-mode
bypass. The tree stage aligns the port registers before the chains are
stitched again, so it leaves the chain ends out. The late register was the
last flop of chain 7::

    clk       1300 port registers, mean 406.8 ps, worst +58.8 ps at u_fetch.u_page_walker.tag[3][18]_reg/CLK
    eco_swap: u_fetch.u_landing_buffer.entry_data[0][130]_reg/CLK from +42.4 to +21.9 ps of the clk port-register mean, 4 clock cells faster
    eco_swap: u_fetch.u_page_walker.tag[3][18]_reg/CLK from +58.8 to +33.0 ps of the clk port-register mean, 6 clock cells faster

These arrivals include the SDC's 5% late derate, so they read about 5%
above sign-off's (406.8 ps against 384.4 ps for the mean).

The first swap run ended at +2.0 ps of hold by its own timer and at
-0.1 ps once the result was extracted again (err_count[6] to
error_ack[6]). The flop sits on a leaf clock net beside 30 flops swapped
from LVT to RVT, whose clock pins load the net differently, and the timer
keeps each net's reduced parasitic model after a swap. The repair now runs
in rounds with the SPEF read again before each; the second round found one
more hold endpoint and the third none::

    eco_swap: round 1, 35 swaps
    eco_swap: round 2, 1 swaps
    eco_swap: round 3, 0 swaps
    ECO cells: 46 threshold-voltage swaps, no cell added or moved, no net routed again

Of the 46 swaps, 33 are flops from LVT to RVT for hold (the clk counters
and error information that the lite_clk acknowledge registers capture) and
13 are faster: 3 corner-turn token flops for setup and 10 clock buffers and
gates for the two late port registers. The ECO took 12 minutes, its final
report and GDS 8 and the corner report 6.

Results
=======

The table gives the flow's corner report (read_spef for each corner in a
session of its own, which matched sign-off on run 13) before and after
the ECO, in ps.

=======================  ==========  ==========
Check                    run 13      ECO
=======================  ==========  ==========
Setup at SS              -10.9 (4)   +4.9
Hold at SS               +8.8        +8.7
Setup at FF              +145.9      +145.9
Hold at FF               -5.4 (22)   +0.1
Worst port register, SS  +58.8       +33.0
=======================  ==========  ==========

The worst paths after the ECO::

    setup SS  u_assemble.u_corner_turn.g_token[12].line[0]_reg to
              u_assemble.u_lanes.g_group[3].g_lane[2].u_lane.code_q[5]_reg     +4.9 ps
    hold FF   err_count[20]_reg (clk, 168.8 ps) to
              u_lite_regs.error_ack[20]_reg (lite_clk, 244.9 ps)                +0.1 ps

Sign-off
========

Sign-off ran in full on the ECO's database (``signoff run
signoff/kv_gather.toml -D variant=base_eco --record``, from a checkout of
commit b1a9b36, which holds run 13's RTL and bench, with the views written
again from this database). Every check passed on its own figures. The
verdict read FAIL only because the pending rows of slack and clocks, which
named run 13's misses, were still there::

    FAIL  slack        45 of 46 items passed, 769 s
            fail pending/*: nothing fails under the pending row kv_gather:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 2600 s
            fail pending/*: nothing fails under the pending row kv_gather:clocks: remove the row
    SIGNOFF FAIL kv_gather (not signed off): 26 passed; failed: slack, clocks

Its figures: setup +4.4 ps at SS (``m_axi_arready`` to a clock-gate
enable), hold +0.1 ps at FF (``err_count[20]`` to
``u_lite_regs.error_ack[20]``), the worst port register 27.4 ps from the
mean at SS and 26.5 ps at TT and FF (limit 44.45 ps), clock-pin slew
51.8 ps (limit 60), IR drop 2.33% on VDD and 2.02% on VSS, no DRC marker in
a judged rule, LVS and every logic check passing. The run was repeated
with the two rows removed, and its record is runs/signoff.csv::

    SIGNOFF PASS kv_gather: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The project's own checks on the same database: four-state reset
simulation, scan shift (2,683 cycles, no mismatch), clock insertion
(lite_clk 5.0 ps after clk at SS, 1.5 ps before it at FF), the views check,
98.3% of flops gated and 4.0% SLVT pass. Idle power does not: 5.17 mW
against 33.40 mW at full load, 15.5% (limit 15%), with quarter load at
37.0%. The swaps changed neither figure noticeably.

Open points
===========

- The hold margin of 2 ps left +0.1 ps once extracted again; the reduced
  models explain one endpoint, not all of the gap. The next ECO should
  repair hold to more than 2 ps.
- The route form's violations on M1 and M2 were not traced to their
  cause.
