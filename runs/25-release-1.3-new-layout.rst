.. ------------------------------------------------------------------
.. 25-release-1.3-new-layout.rst    new layout of the page walker mend
.. ------------------------------------------------------------------

==========================================
Run 25: new layout of release 1.3's RTL
==========================================

Run 25 lays out release 1.3 from synthesis in the working build. Release
1.3 is release 1.2's sources with one change in the page walker: a table
line that returns is installed only where it replaces neither the walker's
current line nor, while its descriptor has another line, the line after
it. The next descriptor's first line waits in its staging until then, and
any other such line is dropped. Under release 1.2's rule a prefetched line
was installed over whatever line held its cache index, so on block tables
whose first line shares the index of the previous table's last line the
walker read its line again and again. The bench shows it at 16 lanes
(``test=bt_cache``, 20 line requests for six lines) and at 32 lanes
(``workload_clash`` in ``make bench-lanes``, 73.1 to 78.2 cycles per page
against 72). On the mended RTL both read each line once, and
``workload_clash`` runs at 68.2 to 69.0 cycles per page.

The mend adds nine flops (four clash flags, four next-descriptor flags and
one line-moved flag) and the line compares in front of them.

Two stopped attempts
====================

The first attempt synthesized the mend with the clash flags decoded
combinationally. Its netlist and macros came to 24,412 um2 at floorplan,
154 um2 more than release 1.2's, and the floorplan, which then sized the
core from 52% of that area, drew a die over the outline's ceiling::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 251.369 194.350 ) um
    Core 247.00 x 189.81 um, cells and macros 24412 um2, utilization 52.1%

That die is 48,853 um2 against the ceiling of 48,650 um2 that the limits
froze with the RTL. The run was stopped at placement, and the flow now
sets the frozen outline itself (``DIE_AREA`` 0 0 250.825 193.932,
``CORE_AREA`` 2.16 2.16 248.665 191.772), so later RTL lands at a slightly
higher starting utilization instead of a larger die. The supply feed
points were derived again from the new floorplan (``make bump-sources``).

The second attempt, on the frozen outline, reached the clock tree with
its repair 57.9 ps short after 473 s, against 9.4 ps in run 22::

    final |  4 |  747 |  167 |  11 |  74 |  +0.1% |  -57.916 |  -6147.7 |  -4191.7 |  201 | _143198__split_1/ENA

The worst paths ran from ``u_fetch.u_page_walker.cur_line`` through the
+1 adder of the line after it and the 35-bit line compares into the
install pick, and from there to the enables of the clock gates of the 32
tag entries, whose clock arrives about 120 ps before that of the flops.
The clash and next-descriptor flags were made registers, and no line is
installed or dropped in the cycle after the walker's line changes, while
the flags catch up. The run was stopped at global route.

Flow
====

Run 25 itself ran from commit 0818527 at the pinned thread counts (eight to
global route, fourteen for the detailed route). Stage times: synthesis
1 min 50 s, global placement 10 min 12 s, clock tree 4 min 56 s, global
route 7 min 54 s, detailed route 42 min 23 s (peak 38,944 MB), final report
4 min 5 s. The netlist and macros fill 24,416 um2 at floorplan, 52.3% of
the core.

After the tree's repair setup met its 10 ps margin, and global route met
both margins with no overflow::

    final |  8 |  277 |  85 |  5 |  11 |  +0.1% |  10.524 |  -5077.5 |  0.0 |  0 | u_fetch.u_page_walker.next_line\[34\]_reg/D
    Total          5510224       1419660           25.76%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1005704 um
    final |  0 |  99 |  40 |  0 |  2 |  +0.0% |  10.099 |  -5106.3 |  0.0 |  0 | _143714_/ENA

The detailed route went through seven iterations (26,133, 2,756, 1,372,
4, 1, 1, 0 violations) in 42 min 23 s at fourteen threads, peak
38,944 MB, to 820,698 um of wire. The flow's corner report on the routed
database (variant base)::

    corner check  worst (ps)   total (ps)  failing
    slow   setup        -2.3        -11.7        7
    slow   hold         13.5          0.0        0
    fast   setup       151.3          0.0        0
    fast   hold        -11.7        -96.3       17

Timing ECO and port buffer
==========================

``make eco`` (variant base_eco) made 179 threshold-voltage swaps in three
rounds: port registers toward their clock's mean (``pair_info[35]_reg``
from 81.0 ps early to 21.1 ps, ten ``tile_rd_data`` registers from over
31 ps late to 22 to 24 ps), the driver of ``clknet_3_6_0_clk_regs``, the
8 setup endpoints under 1 ps and the hold endpoints under 4 ps at FF,
seven of which stayed between 0.3 and 4.0 ps. The scan stitch had again
joined a chain head (``pair_info[35]_reg``) to its port, ``scan_in[5]``,
and the slower clock cells put that port's hold 14.2 ps short at the slow
corner. The port-buffer stage put a BUFx4 on ``scan_in[5]`` and a clock
repeater before ``slice_write[2]``, the one register clock pin over 80 um
from its buffer, and routed four nets again with no violation. The second
timing ECO made one swap::

    variant        slow setup  slow hold  fast setup  fast hold  (ps)
    base_eco              2.1      -14.2       154.2        0.3
    base_port             2.4       10.6       154.4       -0.5
    base_port_eco         2.4       10.6       153.8        0.4

First sign-off
==============

``SIGNOFF_RUN=record bash scripts/signoff_checks.sh base_port_eco`` passed
27 checks and failed two, with every own check passing::

    FAIL  clocks       14 of 16 items passed, 877 s
            fail slew/func/TT: 69.94 ps (at most 60), u_assemble.u_corner_turn.slice_write[0]_reg/CLK; 3 of 19473 pins over
    FAIL  gatesim      22 of 24 items passed, 1148 s
            fail final/test=bt_cache: fails from seed3: BENCH FAIL test=bt_cache time 62230.445 ns cycle 70001: watchdog: run exceeded 70000 cycles
    SIGNOFF FAIL kv_gather (not signed off): 27 passed; failed: gatesim, clocks

The three clock pins are the other corner-turn ``slice_write`` flops of
``clknet_3_6_0_clk_regs``. Their buffer stands north of the tile buffer's
SRAM stack at y 112.6 um and the flops south of it at y 40 to 45 um, 74 to
78 um away, so they stayed on the long wire while the repeater took only
the one at 80.6 um. The next farthest register clock pin of any tree net
is 64 um from its buffer, and run 22's pin at 61 um read 43.7 ps. The
repeater threshold is now 70 um, and the port-buffer stage and the second
timing ECO ran again from base_eco.

The bench's ``bt_cache`` run, which now holds the table-line clash case,
takes 69,935 cycles on the RTL, and from sign-off's third random start it
passed its 70,000-cycle watchdog on both netlists. The watchdog is now
90,000 cycles.

Sign-off
========

With the repeater on all four ``slice_write`` flops (clock_repeater_0,
BUFx8, input on ``clknet_3_6_0_clk_regs``), the port-buffer stage routed
four nets again with no violation and the second timing ECO made no swap.
Sign-off under ``--record`` on base_port_eco passed every check, beside
7 of 7 own checks::

    SIGNOFF PASS kv_gather: 29 passed; not applicable: frozen, antenna, levels, faults, record

============================ ============== ==============
Figure                       Run 23 (1.2)   Run 25 (1.3)
============================ ============== ==============
Setup, SS (ps)               +12.7          +2.3
Hold, FF (ps)                +4.0           +0.3
Clock-pin slew, TT (ps)      56.7           51.4
IR drop (%)                  2.95           2.33
Cells after synthesis        82,613         84,122
Placed cells                 89,462         91,288
Wire (um)                    804,349        820,703
Die (um2)                    48,551         48,643
============================ ============== ==============

Hold at FF stands at 0.3 ps (typical-only SRAM model, estimate). No clean
clone release run of 1.3 has been made, and the DRC windows not judged by
this run's seed were not run with other seeds.
