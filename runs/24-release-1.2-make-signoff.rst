.. ------------------------------------------------------------------
.. 24-release-1.2-make-signoff.rst    release run of version 1.2
.. ------------------------------------------------------------------

=====================================================
Run 24: one make signoff from a clean checkout, 1.2
=====================================================

Run 24 is the release run of version 1.2: one ``make signoff`` in a clean
clone of commit e705935, started at 02:43:37 on 2026-12-24 and ended at
05:30:17 (2 h 47 min) with exit status 0, at the pinned thread counts
(eight threads to global route, fourteen for the detailed route and the
port-buffer stage's route). No commit was pulled into the clone and no
step in it was run by hand. It rebuilt synthesis, the floorplan,
placement, the clock tree, global and detailed routing, the timing ECO
(variant base_eco), the port buffers and clock repeaters (variant
base_port), the timing ECO again (variant base_port_eco) and the hand-off
views, and then ran sign-off beside the own checks
(``scripts/signoff_checks.sh``). With run 23's record committed in
runs/signoff.csv, sign-off ran with ``--release``. Sign-off's lock check
compared the limits with the locked copy, as in runs 18 and 21. After the run, ``git status`` in the clone
showed no changed file.

Commit e705935 holds run 23's record and views. The commits after it
change documents and comments only.

Repeat of runs 22 and 23
========================

After the run, each database was compared with the working build's of
runs 22 and 23 by ``cmp``:

- synthesis (``1_2_yosys.v``), global placement (``3_3_place_gp.odb``) and
  the clock tree (``4_cts.odb``) are run 22's files byte for byte, and so
  is the routed database (``6_final.odb``);
- the routed DEF and netlist of every variant (base, base_eco, base_port,
  base_port_eco) are run 22's and run 23's byte for byte;
- the SPEF files differ only in their ``*DATE`` line. The GDS files have
  the same size (136,013,340 bytes for base_port_eco) and differ in 1,314
  bytes; the first differing offsets read are the date fields of the
  library and structure headers. The GDS geometry was not compared;
- the views (LEF and both Liberty models) are run 23's, and so the
  committed ones, byte for byte.

The detailed route went through the same seven iterations as run 22's
(26,221, 2,732, 1,450, 32, 4, 4, 0 violations). The port-buffer stage
again added one port buffer and one clock repeater on four register clock
pins, with 0 router violations.

Stage times (from the flow's logs): synthesis 1 min 30 s, global
placement 9 min 42 s, clock tree 5 min 25 s, global route 8 min 14 s,
detailed route 50 min 21 s (peak 39,063 MB), final report 4 min 42 s.
From the files' times: the timing ECO with its report and GDS about
14 min, the port-buffer stage about 24 min (its route peak 39,226 MB),
the timing ECO again about 12 min, the views about 5 min, and sign-off
beside the own checks about 27 min.

Sign-off
========

``signoff run signoff/kv_gather.toml -D variant=base_port_eco --release -j 8``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  clocks       16 of 16 items passed, 944 s
    PASS  drc          3 of 3 items passed, 1478 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kv_gather: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal run 23's record: setup +12.7 ps at SS, hold +4.0 ps at
FF (an estimate on the typical-only SRAM model), 82,613 cells after
synthesis, cell area 14,167 um2, 804,349 um of wire, 110.21 mW, IR drop
2.95% on VDD.

Own checks
==========

7 of 7 passed (``failed steps: none``): four-state reset on rtl/ (with
its deliberate failure seen), scan shift (19,459 scan flops, 2,689 shift
cycles, 0 mismatches), floorplan, clock insertion (clk mean 413.2 ps at
SS, 242.6 ps at FF; lite_clk 16.8 ps before clk at SS and 13.7 ps at FF),
power (idle 11.9%, quarter 36.0%, gating 19,268 of 19,463 flops, SLVT
3,230 of 89,462 cells), the views check and sign-off.
