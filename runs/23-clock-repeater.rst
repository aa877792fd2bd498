.. ------------------------------------------------------------------
.. 23-clock-repeater.rst    release 1.2 signed off: a clock repeater
.. ------------------------------------------------------------------

=====================================================
Run 23: a clock repeater, and release 1.2 signed off
=====================================================

Run 23 takes run 22's routed database of release 1.2 (variant base,
commit 7802671's RTL and flow) through the chain that ``make layout``
now runs after the flow: the timing ECO with its current rules (variant
base_eco), the port-buffer stage with the new clock repeaters (variant
base_port) and the timing ECO again (variant base_port_eco), then the
views and sign-off beside the own checks. It ran in the working build on
2026-12-24, stage by stage, from 01:33 to 02:43. Run 22's three later
variants were moved aside first; run 22's routed database was used as it
was (6_final.odb, md5 75ca8e04).

Cause
=====

Run 22's sign-off failed one item of its clocks check: 64.5 ps of slew at
TT on four register clock pins, against 60 ps. The sign-off layout, read
at TT with sign-off's extracted parasitics, shows why::

    NET clknet_3_0_0_clk_regs                                  x        y     slew (ps)
      clkbuf_3_0_0_clk_regs/Y                  BUFx8 SL  DRV  163.890  150.390  19.8
      u_assemble.u_control.array_write_reg/CLK                 163.404  148.770  22.0
      ... three more control flops and the load inverter near the driver
      u_assemble.u_corner_turn.slice_write[0]_reg/CLK          163.944   41.850  64.3
      u_assemble.u_corner_turn.slice_write[1]_reg/CLK          165.672   45.630  63.7
      u_assemble.u_corner_turn.slice_write[2]_reg/CLK          164.592   45.900  63.6
      u_assemble.u_corner_turn.slice_write[3]_reg/CLK          164.106   38.070  64.5

The tree builder left four of the net's eight flops 105 to 113 um from
the buffer, and the wire alone sets their slew: the pins beside the
driver read 20 to 26 ps. A faster driver had given 66.3 to 64.5 ps. Over
all clock nets of the tree, the next farthest register clock pin lies
61 um from its buffer and read 43.7 ps.

Change
======

The port-buffer stage (``make port-buffers``, flow/eco.mk) now also
sources eco/scripts/clock_repeaters.tcl inside the functional ECO
(``KVG_FECO_HOOK``): on each net of the tree driven by a buffer, the
register clock pins more than 80 um from the driver move to a
BUFx8_ASAP7_75t_L, which starts halfway between the driver and their
centroid and takes the tree net's rule and signal type. Clock gates
count as the tree's. eco/scripts/functional_eco.tcl takes a fixed start
for such cells, and legalises, routes and fills as before. Commit
42a0420.

Stages
======

Timing ECO on base (variant base_eco), 13 min, 67 threshold-voltage
swaps: 17 clock cells for 10 port registers (9 late ones given faster
cells; the head of scan chain 3, ``u_assemble.scales[95]_reg``, 59.6 ps
early, given three slower ones, to 15.4 ps early), the driver
``clkbuf_3_0_0_clk_regs`` swapped to SLVT for 70 ps or more of clock-pin
slew at SS, and 49 cells in two repair rounds (47 and 2) for 44 hold
endpoints under 4 ps at FF. Corner report::

    corner check  worst (ps)   total (ps)  failing
    slow   setup        12.7          0.0        0
    slow   hold         -5.4         -5.4        1
    fast   setup       157.7          0.0        0
    fast   hold          4.0          0.0        0

The slow hold miss is ``scan_in[3]`` to its chain head, still on the port
there; the port buffer takes it away.

Port buffers and clock repeaters (variant base_port), 14 min in all,
12 min 28 s of detailed route (two iterations, peak 38,804 MB)::

    Clock repeaters: 1, on 4 register clock pins
    ECO cell port_buffer_0 BUFx4_ASAP7_75t_L        at  134.676  129.330
    ECO cell clock_repeater_0 BUFx8_ASAP7_75t_L        at  152.982   96.930
    Nets with new wires: 4, 0 of them untouched by the change and taken up by the router
    Router violations: 0, 0 on ECO nets or cells, 0 on untouched wires and cells

The repeater started at 164.733, 96.761, between the tile buffer's SRAMs
``g_macro[0]`` (above, from y = 96.96 um) and ``g_macro[2]`` (below), which
stand between the driver north of them and the four flops south of them.
Legalisation put it 11.8 um west, on the row at the stack's west edge
(runs/images/run23_clock_repeater.png, the small white box at the
macros' west edge).
Its four nets were routed again (``clknet_3_0_0_clk_regs``,
``clock_repeater_0_net``, ``port_buffer_0_net``, ``scan_in[3]``); the
441 other nets with the tree's rule kept their wires. Corner report as
base_eco's, with slow hold +16.6 ps.

Timing ECO again (variant base_port_eco): 2 late port registers given
faster clock cells, nothing else to repair::

    corner check  worst (ps)   total (ps)  failing
    slow   setup        12.7          0.0        0
    slow   hold         16.6          0.0        0
    fast   setup       157.3          0.0        0
    fast   hold          4.0          0.0        0

Views (``make views FLOW_VARIANT=base_port_eco``, 4 min 43 s): the LEF
is run 22's byte for byte; the Liberty models differ from run 22's by
up to 0.21 ps at SS and 0.13 ps at FF (6,008 and 6,011 of 19,762 table
values changed, most of all ``scan_in[3]``'s constraints; every pin
capacitance the same; scripts/views_diff.py against run 22's committed
views), and the area by 0.18 um2. ``make views-update`` copied them into
views/.

Sign-off
========

``SIGNOFF_RUN=record bash scripts/signoff_checks.sh base_port_eco``, with
the clocks row taken out of signoff/pending, from 02:22 to 02:43::

    SIGNOFF PASS kv_gather: 29 passed; not applicable: frozen, antenna, levels, faults, record

The clocks check's slew items now read::

    slew/func/TT pass 56.681 ps (at most 60), u_core_ctrl.flush_seen_reg/CLK; 0 of 19464 pins over

The four ``slice_write`` pins read 43.2 to 44.2 ps at TT on sign-off's
layout and parasitics, and the repeater's input 24.5 ps. Their clock
arrives 22.3 ps later than before at TT (sign-off's arrival at
``slice_write[3]``: 297.6 ps, against 275.3 in run 22's clocks run), and
every timing item passes. The worst clock pin is now on another net
(``clknet_3_5_0_clk_regs``, 35 um at most from its buffer).

Figures (runs/signoff.csv, written by this run): setup +12.7 ps at SS
(``skid_data[53]`` of the descriptor queue to a clock-gate enable), hold
+4.0 ps at FF (``bank_data[0][25]`` to the landing buffer's SRAM write
data; an estimate on the typical-only SRAM model), worst clk port
register 32.4 ps from the mean at SS (limit 44.45 ps), IR drop 2.95% on
VDD (20.7 mV at ``clkbuf_leaf_100_clk``) and 2.04% on VSS, 804,349 um of
wire, 110.21 mW, 99.837% of lines and 98.726% of branches, 30 of 30 and
20 of 20 mutants.

Own checks, 6 of 6 pass: four-state reset on rtl/, scan shift (eight
chains of 2,432 to 2,433 flops, 19,459 scan flops, 0 mismatches),
floorplan, clock insertion (clk mean 413.2 ps at SS, 305.0 to 505.8;
lite_clk 16.8 ps before clk at SS and 13.7 ps at FF), power (idle 11.9%,
quarter 36.0%, gating 99.0%, SLVT 3.6% of 89,462 cells) and the views
check.

Pictures: runs/images/run23_routed.png (the whole GDS, by layer) and
runs/images/run23_clock_repeater.png (x 135 to 185 um, y 25 to 165 um,
the repeater outlined), both drawn by scripts/gds_image.py from
base_port_eco's GDS.

Release run
===========

Not yet run when this record was written.
