==========================================
Run 15: read-burst window to global route
==========================================

Run 15 takes the RTL of commit 46a8e32 from synthesis to global route in
variant run15, with the flow of run 14, at eight threads. In that RTL the
R skid's two data entries load while a registered count of outstanding
read bursts is non-zero, so that no input port reaches their clock-gate
enables (runs/14).

The tree stage aligned 865 clk port registers in 76 groups, against 1,221
in run 14. After the tree's repair, setup stood at -14.2 ps on 28
endpoints, the enables of the gate in front of the page walker's
``cur_line`` register and its copies, and hold at -17.0 ps. Global route
has no overflow (1,001,093 um), and its repair met both margins::

    final |  3 | 170 | 77 | 0 | 10 | +0.0% | 10.091 | -5270.4 | 0.0 | 0 | done_count\[31\]_reg/D
    [INFO RSZ-0032] Inserted 232 hold buffers.
    final |  0 | 232 |  0 | +0.1% | 10.007 | 0.000 | u_fetch.u_page_walker.tag[12][0]_reg/SI

Setup is +10.1 ps at SS and hold +10.0 ps, with no failing endpoint, so the
R skid's enables close. The run stopped at global route within this
session; its detailed route, the ECO, sign-off and the idle power figure
are the next steps.
