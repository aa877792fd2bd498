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

Detailed routing was started from this database at fourteen threads.
