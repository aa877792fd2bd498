====
Runs
====

Each decisive run of the flow has a record in this folder. The table lists
them in order, with the stage each reached and its figures at the slow corner
(hold at both corners). Area is the standard-cell area in um2 without macros.
A dash marks a figure that the stage does not produce or that was not reached.

==== ============== ======== ======== ======== ======== ========= ===== ======== ======== ===================
Run  Stage          Commit   WNS ps   TNS ns   Hold ps  Overflow  DRC   Cells    Area     Record
==== ============== ======== ======== ======== ======== ========= ===== ======== ======== ===================
01   synthesis      a927b29  \-       \-       \-       \-        \-    79,442   10,995   01-first-synthesis
02   global place   7a75e04  -49.6    -0.059   \-       1%        \-    88,053   12,161   02-first-placement
03   global place   6f79ba3  -101.8   -10.1    \-       \-        \-    79,442   10,995   03-placement-16-lanes
04   global place   93ee33f  +7.2     0        \-       \-        \-    82,865   11,300   04-placement-met
05   clock tree     ae3246c  -39.5    -0.109   -152.1   \-        \-    \-       \-       05-first-clock-tree
06   clock tree     ae3246c  -239.2   -162     -155.3   \-        \-    \-       \-       06-clock-gates-sized
07   clock tree     4a56161  -166.1   \-       -194.7   \-        \-    \-       \-       07-clock-tree-run04
08   clock tree     5b296d1  -49.7    -5.9     +7.8     \-        \-    97,120   \-       08-clock-gate-copies
09   global route   5b296d1  +0.25    0        +5.0     0         \-    98,250   \-       09-global-route
10   global route   cdd1a92  +0.03    0        +5.0     0         \-    94,499   15,185   10-padded-route
11   global route   9b59513  +0.36    0        +5.0     0         \-    89,642   14,257   11-leaf-gates-direct
12   routed         bb1ba96  -5.5     -0.008   -9.7     0         0     89,248   14,158   12-rtl-names-small-gates
13   routed         e301890  -10.9    -0.026   -5.4     0         0     90,899   14,275   13-grid-margins-eco
13e  ECO (Vt swaps) 784e5c5  +4.9     0        +0.1     0         0     90,899   14,275   13-eco-swaps
14   global route   7ff792b  -36.3    -0.475   +10.0    0         \-    90,564   14,251   14-idle-enables-grt
15   global route   46a8e32  +10.1    0        +10.0    0         \-    \-       \-       15-burst-window-grt
16   routed         67ca062  -16.1    -0.040   -3.0     0         0     90,350   14,246   16-release-run
16e  ECO (Vt swaps) 67ca062  +0.2     0        +1.7     0         0     90,350   14,246   16-release-run
16s  ECO, slew      0eed580  +0.2     0        +1.7     0         0     90,350   14,246   16-release-run
17t  ECO, margins   5c632be  +5.5     0        +4.1     0         0     90,350   14,246   17-release-run
17   routed         a297f86  -16.1    -0.040   -3.0     0         0     90,350   14,246   17-release-run
17e  ECO (Vt swaps) bc8e2ba  +5.5     0        +4.1     0         0     90,350   14,246   17-release-run
18   routed         72ca535  -16.1    -0.040   -3.0     0         0     90,350   14,246   18-release-make-signoff
18e  ECO (Vt swaps) 72ca535  +5.5     0        +4.1     0         0     90,350   14,246   18-release-make-signoff
19f  ECO (cones)    bd213f5  \-       \-       \-       \-        6     \-       \-       19-functional-eco
20f  ECO (cones)    010fa4e  +5.4     0        +4.1     0         0     90,364   14,247   20-functional-eco-signed-off
21   routed         d35a0d7  -16.1    -0.040   -3.0     0         0     90,350   14,246   21-release-1.1-make-signoff
21e  ECO (Vt swaps) d35a0d7  +5.5     0        +4.1     0         0     90,350   14,246   21-release-1.1-make-signoff
21f  ECO (cones)    d35a0d7  +5.4     0        +4.1     0         0     90,364   14,247   21-release-1.1-make-signoff
22   routed         7802671  +12.7    0        -2.6     0         0     89,470   14,167   22-release-1.2-new-layout
22e  ECO (Vt swaps) 7802671  +12.7    0        +4.0     0         0     89,470   14,167   22-release-1.2-new-layout
22p  port buffer    daee483  +12.7    0        +4.0     0         0     89,471   14,167   22-release-1.2-new-layout
22pe ECO (Vt swaps) 2beb6e4  +12.7    0        +4.0     0         0     89,471   14,167   22-release-1.2-new-layout
23e  ECO (Vt swaps) 42a0420  +12.7    -5.4     +4.0     0         \-    89,470   14,167   23-clock-repeater
23p  port, repeater 42a0420  +12.7    0        +4.0     0         0     89,472   14,167   23-clock-repeater
23pe ECO (Vt swaps) e705935  +12.7    0        +4.0     0         0     89,472   14,167   23-clock-repeater
24   routed         e705935  +12.7    0        -2.6     0         0     89,470   14,167   24-release-1.2-make-signoff
24pe ECO (Vt swaps) e705935  +12.7    0        +4.0     0         0     89,472   14,167   24-release-1.2-make-signoff
25   routed         0818527  -2.3     -0.012   -11.7    0         0     \-       \-       25-release-1.3-new-layout
25pe ECO (Vt swaps) 0818527  +2.3     0        +0.3     0         0     91,288   14,376   25-release-1.3-new-layout
==== ============== ======== ======== ======== ======== ========= ===== ======== ======== ===================

Run 19f's DRC figure is the detailed router's count of violations on ECO
nets after its second iteration. The router read 1,245 more on wires that
the ECO did not touch, and its database was not written. Run 20f is the same stage with the
clock tree's non-default rules taken off the untouched nets for the route;
its figures are sign-off's on the ECO's database (variant base_feco), and
its DRC column is the router's count.

Run 21 is the release run of version 1.1: one ``make signoff`` in a clean
clone of commit d35a0d7, run through with no step by hand. It rebuilt
release 1.0's database (row 21, the flow's corner report on the routed
database; row 21e, sign-off's figures on the timing ECO's) and the
functional ECO (row 21f, sign-off's figures on base_feco), and sign-off
passed under ``--release`` for both configurations. The routed DEFs and
netlists of base_eco and base_feco are those of the working build of
runs 19 and 20 byte for byte, and their GDS files have the same geometry.

Run 22 lays out release 1.2's RTL from synthesis in the working build.
Rows 22 and 22e give the flow's corner reports on the routed database and
on the timing ECO's. Row 22p gives sign-off's figures on the port-buffer
stage's database (variant base_port), where sign-off failed its clocks
check (an early port register and four clock pins over 60 ps at TT), and
row 22pe sign-off's figures on the timing ECO run again on it (variant
base_port_eco), the database of release 1.2. Their DRC column is the
router's count after the port-buffer stage's incremental route.

Run 23 takes run 22's routed database (row 22) through the later stages
of ``make layout`` with the committed rules, in the working build. Rows
23e and 23p give the flow's corner reports on the timing ECO's database
and on the port-buffer stage's (port buffer and clock repeater); row 23e's
TNS column holds its one slow-corner hold miss (-5.4 ps, ``scan_in[3]``
to its chain head, before the port buffer), since its hold column is the
fast corner's. Row 23pe gives sign-off's figures on the timing ECO run
again (variant base_port_eco), which passed sign-off in full under
``--record``; its commit holds the record. The DRC column of rows 23p and
23pe is the router's count after the incremental route.

Run 24 is the release run of version 1.2: one ``make signoff`` in a clean
clone of commit e705935, run through without a pulled commit or a step by
hand, whose sign-off ran with ``--release`` and passed. Its routed
database is run 22's file, and the DEF and netlist of every later variant
are run 23's. Row 24 gives the flow's corner report on the routed
database and row 24pe sign-off's figures on base_port_eco.

Runs 05 and 06 start from the run 03 database and runs 07 to 09 from run
04's; run 10 starts again from synthesis, and run 11 from run 10's
placed database; run 12 starts again from synthesis. The clock-tree figures of runs 05 to 07 are before repair, run 05's when
hold repair was stopped; runs 08 and 09 are after repair. Cell counts from
run 08 on leave out the taps.

Run 12's figures are sign-off's on the routed database (setup at SS, hold
at FF, extracted); its DRC column is the detailed router's count, while
sign-off's deck found 14,799 markers in the power grid's via stacks
(runs/12). The earlier rows' timing is the flow's own.

Run 13 starts again from synthesis (netlist identical to run 12's); its
figures are sign-off's on the routed database before the ECO. Row 13e is
the ECO on that database (variant base_eco, threshold-voltage swaps only,
so cells, area and wires are run 13's); its timing is sign-off's on the
ECO's database. Runs 14 and 15 take the RTL of commits 7ff792b and
46a8e32 to global route, and their timing is the flow's own (run 15's cells
and area were not counted).

Run 16 is the release run, one ``make signoff`` in a clean clone of commit
67ca062 (the RTL of 46a8e32). Its placement and clock tree are run 15's,
file for file. Row 16 gives the flow's extracted corner report on the
routed database, and row 16e sign-off's figures on the ECO's database.
Row 16s is the ECO with its slew repair, run again on run 16's routed
database after the release run. Its timing is sign-off's slack check
alone, and its electrical check passes where row 16e's missed on slew.

Run 17 is the next release run, one ``make signoff`` in a clean clone
started from commit a297f86, with the commits up to 7400ce3 pulled in
ahead of the stages that read them (none before the ECO). Its placement,
clock tree and route are run 16's, file for file. Row 17t is the ECO with
its margin fix, tried on run 16's routed database before the release run
reached its ECO, and row 17e, sign-off's figures on the release run's ECO
database, which is the same file as row 17t's. Row 17 gives the flow's
corner report on the routed database, and row 17e's commit is the one
that holds its sign-off record.

Run 18 is the release run of version 1.0: one ``make signoff`` in a clean
clone of commit 72ca535, run through without a pulled commit or a step by
hand, whose sign-off ran with ``--release`` and passed. Its placement and
clock tree are run 17's files, its routed database gives the same DEF as
run 17's, and its ECO database the same netlist and GDS geometry. Row 18 gives the flow's corner report
on the routed database and row 18e sign-off's figures on the ECO's.

runs/signoff.csv is written by ``signoff run signoff/kv_gather.toml
--record`` (the full run on row 23pe's database); it is not edited by
hand. Its ``kv_gather_eco`` rows are release 1.1's (row 20f), whose
configuration runs at commit a8d9962.

Placement by unit
=================

The picture below is run 16's globally placed database (3_3_place_gp.odb)
with the ten SRAM macros outlined and the standard cells coloured by unit,
from the fetch front end at the west edge through the landing row and the
lanes to the tile block at the east edge. It is a generated file, drawn by
``scripts/layout_image.py --units`` from the boxes that
scripts/layout_image.tcl reads from the database, and it sorts registers by
name and gives every other cell the unit most common among its neighbours on
shared nets.

.. image:: images/run16_placed_units.png
