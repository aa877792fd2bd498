=================================
Run 09: first global route
=================================

The tree of run 08 (commit 5b296d1, base variant) went through global
routing with the flow's repair at twelve threads. The router's layer
adjustment is 0.25 on M2 to M7, signals are held to M2-M7 and clocks to
M4-M7. Global routing ended without overflow, with M2 and M3 the busiest
layers at 36%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              870977        315465           36.22%             0 /  0 /  0
    M3             1253201        458928           36.62%             0 /  0 /  0
    M4              956145        232917           24.36%             0 /  0 /  0
    M5             1050149        153866           14.65%             0 /  0 /  0
    M6              839801        169628           20.20%             0 /  0 /  0
    M7              883452         22956            2.60%             0 /  0 /  0
    Total          5853725       1353760           23.13%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 949885 um

Repair on the global-route parasitics then fixed 83 slew and 4 capacitance
misses (206 buffers), brought setup from the 25 gate-enable misses of run 08
to +0.25 ps (438 cells resized, 379 of them to a faster Vt, 83 buffers), and
fixed 775 hold misses with 844 more buffers::

        final |       5 |     438 |       83 |      2 |     7 |    +0.0% |    0.249 |    -5732.0 |        0.0 |      0 | u_assemble.u_lanes.g_group\[3\].g_lane\[0\].u_lane.code_q\[1\]_reg/D
    [INFO RSZ-0032] Inserted 844 hold buffers.

================================== ==============
Figure                             After repair
================================== ==============
Overflow                           0
Setup WNS at SS                    +0.25 ps
Hold, both corners, 5 ps margin    met
Cells without taps                 98,250
Hold buffers in total              7,336
Clock buffers                      6,948
Clock gates                        1,618
================================== ==============

The picture (``images/run09_global_route.png``) shows the same spread as run
04: the cells fill the west half and the band south of the tile buffer, and
the area north-east of it stays thin. The cell count stands 1,750 below the
ceiling of 100,000, so an engineering change after routing has little room;
the clock and hold buffers that the gated-tree structure needs are the place
to win it back (run 08).

Detailed routing from this database was started at twelve threads (26 GB).
Pin access and track assignment took 25 minutes, and the first iteration
had reached 80% with 24,707 violations after 50 minutes, with no further
progress reported in the next 40, when the run was stopped unfinished.

Not checked here: a finished detailed route, extracted timing, the sign-off
checks.
