.. ------------------------------------------------------------------
.. 20-functional-eco-signed-off.rst    release 1.1's database, signed off
.. ------------------------------------------------------------------

=====================================================
Run 20: functional ECO of release 1.1, route closed
=====================================================

Run 20 is ``make functional-eco`` on release 1.0's database (variant
base_eco, rebuilt by run 19 from a clean build folder; the same database
as run 18's) with the ECO stage of commit 010fa4e, then
``make functional-eco-finish`` for the fill and constraints step of the
same commit, the views of the result (``make views
FLOW_VARIANT=base_feco``), and the sign-off and own checks of
``make signoff`` (``scripts/signoff_checks.sh``) in the working build.
The patched synthesis (variant eco_synth) is that of commit bd213f5's
patches, unchanged since. It is not a release run: no clean checkout, and
the ECO's configuration ran with ``--record``, since it had no record.

Cause of run 19's violations
============================

The 1,245 violations that the router read on 1.0's untouched wires lie
between the first-metal landing of a clock net's pin via and a rail::

    violation type: Metal Spacing
        srcs: net:VSS net:clknet_0_u_assemble.u_corner_turn.array_clock
        bbox = (8.7660, 24.8490) - (8.8020, 24.8670) on Layer M1

The net carries the tree's non-default rule ``CTS_NDR_24`` (width 18 nm,
spacing 36 nm on M1 to M3; 477 nets hold such rules). Its DEF shows the
via at (8.793, 24.885) um written with ``TAPER``, that is to the default
rule, as the router writes every segment at a pin::

    NEW M1 TAPER ( 8793 24885 ) VIA12

The rail's edge is at 24.849 um and the via's landing starts at 24.867 um:
18 nm apart, the default spacing and the pin's own distance to the rail,
but half the rule's 36 nm. Release 1.0's route judged the landing by the
default rule, since it was tapered. Read back from the database, the
router judges it by the net's rule, so every tapered landing near a rail
reads as a violation.

The stage now takes the non-default rule off every net that keeps its
wires for the duration of the route, keeps a copy of each such wire
beside the block, and afterwards puts the rule back and the copy in place
of every wire whose shapes the router did not change.

Routing
=======

``eco/scripts/functional_eco.tcl`` log::

    ECO cells: 47 added, 33 removed, 0 resized, 0 moved; 78 nets to route again
    Non-default rules taken off 477 nets that keep their wires
    [INFO DRT-0199]   Number of violations = 274.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 7.       (iteration 1)
    [INFO DRT-0199]   Number of violations = 11.      (iteration 2)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 3)
    Wires put back as they were on 477 nets with a non-default rule
    Nets with new wires: 83, 5 of them untouched by the change and taken up by the router
    Router violations: 0, 0 on ECO nets or cells, 0 on untouched wires and cells
    Fill restored: 172784 of 172834 cells
    Fill placed new: 164 cells

The route converged in iteration 3. The five nets that the router took
up beside the 78 are ``_015599_``, ``_015791_``, ``_072295_``,
``net10395`` and ``net762``; ``eco/scripts/wire_diff.py`` finds them by
comparing each net's DEF text before and after the route. The stage took
930 s, 852 s of it in the detailed route at 14 threads (peak about
39 GB). The fill step, final report, GDS and corner report
(``make functional-eco-finish``) took 7 min 38 s.

The stage ran three times in this run. The first pass, without the wire
copies, filled the gaps in the routing session, and the placer, which
still held the rows as they were without fill, placed 172,845 fill cells
over the 172,784 restored ones (DPL-0005, the overlap check failed); the
fill step is now a session of its own (``eco/scripts/feco_fill.tcl``).
The second pass ended, but the DEF comparison found 482 nets changed
beside the 78: the router had written all 477 nets whose rule it had
been without again, every segment marked ``TAPER`` and the shapes the
same, and five others. The wire copies came from that. The third pass is
the one logged above. Its fill step at first wrote constraints from a
session that had not read any, so its corner report timed nothing
(infinite slack). The fill step now reads the start database's
constraints on the changed netlist and writes them beside the result,
and ``make functional-eco-finish`` ran again on the third pass's routed
database; the final database is the same file (same checksum) both times.

The corner report of base_feco (flow's timer, extracted parasitics), with
base_eco's for comparison::

    corner check  base_feco  base_eco  (worst, ps)
    slow   setup        5.4       5.5
    slow   hold         5.7       5.5
    fast   setup      154.2     154.2
    fast   hold         4.1       4.1

The new cells lie in the top rows beside the lite registers (x 26 to
97 um, y 187.9 to 191.2 um), outlined in white on the first metals:

.. image:: images/run20_eco_region.png

(``scripts/gds_image.py`` on base_feco's GDS, ``--box 20,180,104,193.8
--mark 6_final.def feco_``.)

Views
=====

``make views FLOW_VARIANT=base_feco`` and ``make views-update``; the
views check passed. ``make views-diff`` against release 1.0's views
(``views/1.0``, the views of commit 72ca535)::

    LEF: 8744 and 8744 lines without comments, 0 differ
    SS header: Mean register clock arrival: clk 332.7 ps, lite_clk 358.8 ps  ->  clk 332.7 ps, lite_clk 360.3 ps
    SS: 19762 table values, 1942 changed; largest change +172.555 ps (16.228 to 188.782) at s_axil_wvalid lite_clk/setup_rising rise_constraint[0]
    FF header: Mean register clock arrival: clk 209.0 ps, lite_clk 210.6 ps  ->  clk 209.0 ps, lite_clk 211.6 ps
    FF: 19762 table values, 2127 changed; largest change +70.563 ps (-20.992 to 49.572) at s_axil_wvalid lite_clk/setup_rising rise_constraint[0]
    SS, FF: 1082 pin capacitances; largest change +1.2102 fF at scan_out[6]

The pins do not move. The largest changes are the setup and hold of
``s_axil_awvalid``, ``s_axil_wvalid`` and ``s_axil_arvalid``, whose
offers now pass the new gating cone, and ``s_axil_bready``: the worst
AXI4-Lite input at SS uses 648.9 ps of its 889 ps share (605.1 ps in
1.0), 215.1 ps of margin. *kv_gather: Integration Notes* gives the
table.

Sign-off
========

``signoff run signoff/kv_gather_eco.toml -D variant=base_feco --record
-j 8`` (ran beside the own checks)::

    PASS  frozen       7 of 7 items passed, 324 s
            note: placement: frozen.except allows 33 changes
    PASS  equiv        6 of 6 items passed, 764 s
    PASS  gatesim      24 of 24 items passed, 1257 s
    PASS  ir           2 of 2 items passed, 1335 s
    PASS  routing      6 of 6 items passed, 1358 s
    PASS  rtl          7 of 7 items passed, 1403 s
    PASS  mutants      2 of 2 items passed, 1502 s
    PASS  drc          3 of 3 items passed, 1516 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kv_gather_eco: 30 passed; not applicable: antenna, levels, faults, record

(the other 21 lines are in build/signoff/kv_gather_eco.log). The frozen
check kept ports, pins, pin order, outline, placement and clock tree, with
the 33 removed cells listed; its figures are cells_added 47,
cells_removed 33, cells_resized 0, cells_moved 0 and nets_rerouted 116 (the
78 nets whose pins changed, the 5 taken up, and the 33 removed cells'
output nets), each at its goal.

With the record committed (commit 26698d0), the ECO's configuration
then ran again on the same database with the release bars, as a clean
checkout's ``make signoff`` will run it::

    signoff run signoff/kv_gather_eco.toml --release -j 8
    PASS  frozen       7 of 7 items passed, 277 s
    PASS  drc          3 of 3 items passed, 1412 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kv_gather_eco: 31 passed; not applicable: antenna, levels, faults

Before that, as ``make signoff`` does, release 1.0's configuration on its own
database, with the release bars::

    signoff run signoff/kv_gather.toml -D variant=base_eco --release -j 8
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kv_gather: 30 passed; not applicable: frozen, antenna, levels, faults

Its rebuilt check held the committed views, by then base_feco's, to
build/views, which also held base_feco's, so in this run both
configurations read the same hand-off views. Since then 1.0's
configuration holds 1.0's own views (``views/1.0``, the files of commit
72ca535) to ``build/views-1.0``, which ``make signoff`` builds from
base_eco.

Own checks
==========

``XCHECK_TARGET=xcheck-eco scripts/signoff_checks.sh base_feco``:

========================  ==================================================
Check                     Result
========================  ==================================================
Four-state reset          passes on the patched sources (``make xcheck-eco``)
Scan shift                passes: 2,684 shift cycles, 0 mismatches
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
========================  ==================================================

Against release 1.0
===================

Sign-off's figures of run 18 (release 1.0, base_eco) and of this run
(base_feco):

=========================  ============  ============
Figure                     1.0 (run 18)  1.1 (run 20)
=========================  ============  ============
Setup slack, ns            0.005505      0.005414
Hold slack, ns             0.004122      0.004122
Cell area, um2             14,246        14,246.9
Standard cells (SLVT)      90,350 (3,324) 90,364 (3,326)
Wire length, um            818,052       819,015
Power (sign-off), mW       110.46        110.46
Synthesized cells          82,983        84,228
Timed endpoints            87,168        87,168
lite_clk after clk, SS     9.4 ps        11.0 ps
Cells added, removed       \-            47, 33
Nets rerouted              \-            116
=========================  ============  ============

The synthesized cell count is that of each configuration's synthesis:
1.0's RTL, and the patched copy for 1.1.

DRC windows
===========

Sign-off's drc check ran the deck on 104 of the die's 520 windows of
about 10 um in the sign-off run. ``make drc-seed-N`` runs the check alone
on base_feco's GDS with ``--seed N`` (3 jobs each), and ``make
drc-windows`` (``scripts/drc_windows.py``) finds each judged window from
the clips that each run leaves (26 columns of 9.641 um, 20 rows of
9.690 um). Every run passed (no marker in a judged rule)::

    build/signoff/kv_gather_eco: 104 windows, 104 not judged before, 104 of 520 so far
    build/signoff/drc_seed1: 104 windows, 65 not judged before, 169 of 520 so far
    build/signoff/drc_seed2: 104 windows, 53 not judged before, 222 of 520 so far
    build/signoff/drc_seed3: 104 windows, 41 not judged before, 263 of 520 so far
    build/signoff/drc_seed4: 104 windows, 25 not judged before, 288 of 520 so far
    build/signoff/drc_seed5: 104 windows, 20 not judged before, 308 of 520 so far
    build/signoff/drc_seed6: 104 windows, 22 not judged before, 330 of 520 so far
    build/signoff/drc_seed7: 104 windows, 10 not judged before, 340 of 520 so far
    build/signoff/drc_seed8: 104 windows, 13 not judged before, 353 of 520 so far
    build/signoff/drc_seed9: 104 windows, 6 not judged before, 359 of 520 so far
    build/signoff/drc_seed10: 104 windows, 8 not judged before, 367 of 520 so far
    build/signoff/drc_seed11: 104 windows, 4 not judged before, 371 of 520 so far
    build/signoff/drc_seed12: 104 windows, 4 not judged before, 375 of 520 so far
    build/signoff/drc_seed13: 104 windows, 2 not judged before, 377 of 520 so far
    build/signoff/drc_seed14: 104 windows, 3 not judged before, 380 of 520 so far
    build/signoff/drc_seed15: 104 windows, 2 not judged before, 382 of 520 so far
    build/signoff/drc_seed16: 104 windows, 2 not judged before, 384 of 520 so far
    build/signoff/drc_seed17: 104 windows, 4 not judged before, 388 of 520 so far
    build/signoff/drc_seed18: 104 windows, 1 not judged before, 389 of 520 so far
    build/signoff/drc_seed19: 104 windows, 2 not judged before, 391 of 520 so far
    build/signoff/drc_seed20: 104 windows, 1 not judged before, 392 of 520 so far
    build/signoff/drc_seed21: 104 windows, 1 not judged before, 393 of 520 so far
    build/signoff/drc_seed22: 104 windows, 1 not judged before, 394 of 520 so far
    build/signoff/drc_seed23: 104 windows, 1 not judged before, 395 of 520 so far
    build/signoff/drc_seed24: 104 windows, 1 not judged before, 396 of 520 so far
    build/signoff/drc_seed25: 104 windows, 0 not judged before, 396 of 520 so far
    build/signoff/drc_seed26: 104 windows, 1 not judged before, 397 of 520 so far
    build/signoff/drc_seed27: 104 windows, 3 not judged before, 400 of 520 so far
    build/signoff/drc_seed28: 104 windows, 1 not judged before, 401 of 520 so far
    build/signoff/drc_seed29: 104 windows, 1 not judged before, 402 of 520 so far
    windows judged: 402 of 520 (26 columns of 9.641 um, 20 rows of 9.690 um); not judged: 118

The sign-off run and the 29 seeded runs (seeds 1 to 29), 30 runs of 104
windows each, judged 402 of the 520 windows at least once. Each new seed
added fewer: 65 for seed 1, 25 for seed 4, about 1 from seed 18 on, none
for seed 25. The draw favours windows with much wiring, and **118
windows were not judged**, listed with their boxes in
runs/20-drc-windows.txt (the whole output of ``make drc-windows``):

* 71 lie at least 90% under the SRAM macros, which have no layout in
  the kit (black boxes taken as their LEF pins);
* 16 lie partly under them (55% to 84%);
* 31 lie under no macro: in the south row (row 0: columns 0 to 2 and 21
  to 25), the north row (row 19: columns 18 to 25), row 18 (columns 20,
  23 and 24), and the east columns 21 to 24 in rows 1 to 3 and 15 to 17.
  The draw, weighted by wiring, reached none of them in 30 runs; their
  wiring was not measured.

So the drc check has not judged every window of release 1.1's GDS. No
judged window of any run had a marker in a rule that stock blocks do not
break. Each seeded run took 18 to 22 min at 3 jobs, two to five side by side.
