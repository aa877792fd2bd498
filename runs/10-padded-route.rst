=======================================================
Run 10: one site of cell padding, global route
=======================================================

Run 09's detailed route stalled in its first iteration (24,707 violations
at 80% after 50 minutes, nothing more in the next 40). Its global route had
no overflow and only 23% average use, so the cause lies below the global
router's view, in pin access between cells that abut with their M1 pins.
This run starts again from synthesis (commit cdd1a92, base
variant, eight threads up to global route) with two changes:

- one site of padding on each side of every cell in global and detailed
  placement (CELL_PAD_IN_SITES_GLOBAL_PLACEMENT and _DETAIL_PLACEMENT = 1,
  also before the detailed placement inside the clock-gate split);
- global-route layer adjustments of 0.50 on M2, 0.40 on M3 and 0.20 on M4 to
  M7 in place of 0.25 everywhere, so that M2, where the cells' pins are
  reached, keeps more room for the detailed router.

The HB delay cells are free for hold repair (commit 34031a0), for the first
time on a full run.

Placement
=========

Global placement took 13 minutes. The padding spreads the cells: setup at
the slow corner on placement parasitics with an ideal clock fell from
+7.2 ps (run 04) to -117.9 ps, on the corner-turn lines that fan out to the
lane groups through placement buffers (87 loads, 243 ps on one BUFx10)::

    u_assemble.u_lanes.g_group[3].g_lane[0].u_lane.code_q[6]_reg/D (SDFHx1_ASAP7_75t_L)  834.1  952.1 -117.9 (VIOLATED)

Clock tree
==========

The tree stage took 16 minutes. 256 register gates gained 1,356 copies and
11 unit gates 126 (run 08: 1,219 and 124). TritonCTS balanced the gated
branches with 450 delay buffers on clk and 8 on lite_clk. lite_clk needed
11 root delay buffers to reach clk's mean (548.2 ps against 546.0 ps at
SS). 761 clk port registers in 120 groups lay outside 20 ps of the mean and
moved onto nets of their own gated clock (209 buffers, no gate copy).

Repair after the tree, setup then hold (flow report, estimated parasitics)::

        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -785.142 |   -38147.8 |  -305982.2 |   2586 | u_assemble.u_corner_turn.u_gate.u_icg/ENA
     final |      14 |     794 |      121 |     14 |    20 |    +0.1% |  -30.794 |    -5775.0 |     -184.9 |     15 | _141440__split_9/ENA
     final |      14 |    1576 |            0 |    +1.0% |   4.948 |   0.000 | u_assemble.u_port.read_request_reg/D
    [INFO RSZ-0032] Inserted 1576 hold buffers.

The repair log counts 1,576 hold buffers with the HB cells, against 6,492
in run 08. The database after the stage holds 2,705 instances named hold*
(2,826 cells more than before repair); the log's count and the instances
were not reconciled.
The clk tree at SS spans 425.1 to 642.8 ps (rise), at FF 246.8 to 368.5 ps.

Global route
============

No overflow; M2 and M3 at 47% and 46% of their adjusted capacity::

    M2              577703        270703           46.86%             0 /  0 /  0
    M3              957024        435535           45.51%             0 /  0 /  0
    M4              961447        314800           32.74%             0 /  0 /  0
    M5             1058463        199598           18.86%             0 /  0 /  0
    M6              961190        200012           20.81%             0 /  0 /  0
    M7             1016626         28774            2.83%             0 /  0 /  0
    Total          5532453       1449422           26.20%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1009389 um

Repair on the global-route parasitics (the stage took 20 minutes)::

        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -127.944 |    -8338.6 |   -12072.7 |    771 | u_fetch.u_scale_path.ram_write_data\[60\]_reg/D
     final |       3 |     360 |       35 |      4 |     5 |    +0.0% |    0.028 |    -5805.9 |        0.0 |      0 | ...
     final |       0 |     142 |            0 |    +0.0% |   5.043 |   0.000 | u_assemble.u_corner_turn.codes_held[684]_reg/SI
    [INFO RSZ-0032] Inserted 142 hold buffers.

================================== ==============
Figure                             After repair
================================== ==============
Overflow                           0
Setup WNS at SS                    +0.03 ps
Hold, both corners, 5 ps margin    met
Cells without taps                 94,499
Instances named hold*              2,846
Clock buffers and delay buffers    7,371
Clock gates                        1,749
Standard-cell area                 15,185 um2
Wirelength                         1,009,389 um
================================== ==============

Cell figures were counted on 5_1_grt.odb by an OpenROAD script that walks
the instances (taps, fill and decap left out). The picture
(``images/run10_global_route.png``) shows the cells spread over the whole
core, where run 09 left the north-east thin.

Detailed routing
================

Detailed routing started from this database at fourteen threads (37 GB at
its peak). Pin access and track assignment took 7 minutes, where run 09's
took 25, and the first iteration kept a steady pace, where run 09's stalled
at 80%. It ended after 90 minutes (20 hours of processor time) with 32,604
violations, most of them on M2 and M3::

    [INFO DRT-0199]   Number of violations = 32604.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    457      0    574      0     47      0     26      0
    EOL                  0   1122      0    210      0    232      0     32      0      7      0      2
    Metal Spacing       36    704      0   2266      0   1329      0    494      0     52      0      4
    Recheck             31   6099      0   3761      0   1202      0    298      0     33      0      1
    Short                0   2075     71    479     25    766     71    370     20    150     10     10
    eolKeepOut           0   7338      0    764      0   1198      0    204      0     30      0      4
    [INFO DRT-0267] cpu time = 20:23:07, elapsed time = 01:30:29, memory = 33656.93 (MB), peak = 36669.81 (MB)

The second iteration needed 16 minutes for its first tenth. At that pace the
route would not have ended within this session, so it was stopped there;
no routed database exists yet.

Where the time goes
-------------------

Two windows of the database, 30 x 110 um each, were routed alone with their
own nets (pins outside the window dropped, six threads, three iterations at
most): A over the channel between the tile-buffer macros, whose
fakeram7_64x256 pins stand on every M4 track of the facing edges, and B in
the centre column of corner-turn and lane logic. Neither is far from the
other per pin, so the channel is no hot spot, and the whole core routes at
about the same cost::

    Window  Cells   Pins    First iteration          Violations  Second iteration
    A        4,890  14,674  37 cpu-min (2.5 per 1k)  1,134       265 after 10 min, not finished
    B       12,208  40,819  73 cpu-min (1.8 per 1k)  2,635       257 after 139 cpu-min

In window B the second iteration cost twice the first and left a tenth of
the violations. Legalising window B again with two sites of padding before
its route (B2) changed neither the first iteration's violations (2,672) nor
its cost (87 cpu-min), although the cells could spread into the emptied
surroundings. Scaled to the whole core, the first two iterations alone come
to about 60 hours of processor time, four to five hours at fourteen
threads.

A map of cell counts in 30 x 30 um bins shows the logic areas evenly at
about 3,000 cells and 500 um2 of cells a bin (55% of the area, 66% with the
padding). Routing cost therefore follows from the cell count and the
density, and more padding does not lower it. What can lower it is fewer
cells: the clock tree holds 7,152 buffers for 19,300 flops (run 11), and a
route that starts at the beginning of a session.

Sign-off checks on this database
================================

``signoff run --only logic,gatesim,size,placement,macros,grid -D
stage=5_1_grt`` on the global-route database (its netlist differs from the
final one only by fill and antenna cells)::

    PASS  placement, size, crossings, macros, equiv, gatesim (22 of 22)
    FAIL  structure    14 constant outputs not listed under [[allow]]
    FAIL  grid         6560 supply pins are on no net of their kind
    FAIL  rtl          3 of 653 outputs, 4142 of 19288 registers' next states and
                       19 of 1734 macro inputs differ from the RTL

The constant outputs are the AXI fields that the interface fixes; they are
now listed with that reason. The supply pins are those of cells that
repair added after the power grid; the flow's final stage connects them
(global_connect before 6_final.odb is written), so grid is judged on the
final database. The rtl failure is the same on the synthesised netlist
(1_synth.odb: 3 outputs, 4,130 registers, 12 macro inputs), so it comes
from synthesis, not from the flow's edits; equiv proves the final netlist
equal to the synthesised one. Synthesis merges equal registers (202 of
the RTL's have no partner, among them m_axi_arlen bits 1, 3 and 4, which
equal bits 0 and 2 for every burst length that the design issues, and one
landing bank's address copy). With every flop kept (a keep attribute on
all flip-flops in a scratch copy of the synthesis script, 83,723 cells
against 82,865), outputs and macro inputs match and 400 registers remain
unproved; these follow 106 RTL registers whose flops synthesis left with
generated names (u_fetch.u_fetch_issue.second_entry, the fetch tracker's
pending counts, whose 16 four-bit entries come out as
pending[0..1][0..31]), which the check cannot pair. Listing the 208
unpaired RTL registers under [[retimed]] left the failures as they were
(4,116 registers), so the entry was not kept. Neither run was given a
random-simulation verdict in its report, and the bench passes on the
netlist (gatesim), so no functional difference has been shown; the RTL
needs no change from this run, and synthesis must keep flops and their
names before the check can pass.
