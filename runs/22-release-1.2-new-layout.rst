.. ------------------------------------------------------------------
.. 22-release-1.2-new-layout.rst    new layout of the mended RTL
.. ------------------------------------------------------------------

==============================================
Run 22: new layout of release 1.2's RTL
==============================================

Run 22 lays out the RTL of release 1.2 from synthesis, in the working
build. Release 1.2 is release 1.1's sources (rtl/ with 1.1's patches 01
and 02 taken in, tb/ with patch 03) with three repairs at the ports:

* a data, scale or table-line burst is open from its AR transfer, not
  from the slot's allocation or from the cycle in which the AR output
  register takes the request, so a beat on the ID of a burst that still
  waits for the AR channel is discarded;
* a tile read or release is judged against the presentation at its
  sampling edge, so a release sampled at the edge at which ``tile_ready``
  rises is dropped;
* DESC_COUNT counts a descriptor two edges after the skid takes it, so a
  descriptor that the skid takes after ``rst_n`` falls is cleared by the
  functional reset before it counts (design review E4).

The repairs add 37 flops (16 and 16 issued flags in the fetch tracker, 4
in the page walker, 1 in the descriptor queue). They were not taken
through a functional ECO of 1.1's database, whose cone import takes in
combinational cones between registers that both netlists hold, and not
new registers.

Flow
====

The flow ran from commit 7802671 at the pinned thread counts (eight to
global route, fourteen for the detailed route), with the flow settings of
release 1.0 unchanged. Stage times: synthesis 1 min 43 s, global placement
11 min 41 s, clock tree 5 min 14 s, global route 9 min 19 s, detailed
route 56 min 44 s (peak 38,157 MB), final report 5 min 30 s.

After the tree's repair setup stood at -9.4 ps against its 10 ps margin
(the gate enable ``_140735_/ENA``), and global route met both margins
with no overflow::

    Total          5483527       1390651           25.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 985799 um
        final |       2 |      49 |       66 |      1 |    13 |    +0.0% |   10.024 |    -5210.2 |        0.0 |      0 | _140665__split_1/ENA
        final |       0 |     196 |            0 |    +0.1% |  10.010 |   0.000 | u_fetch.u_desc_queue.u_skid.spare_data[57]_reg/D

The detailed route went through seven iterations, as release 1.0's did
(25,248, 2,919, 1,636, 26, 2, 2, 0), to 804,323 um of wire and 998,119
vias::

    [INFO DRT-0199]   Number of violations = 26221.
    [INFO DRT-0199]   Number of violations = 2732.
    [INFO DRT-0199]   Number of violations = 1450.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The flow's corner report on the routed database (variant base)::

    corner check  worst (ps)   total (ps)  failing
    slow   setup        12.7          0.0        0
    slow   hold         21.7          0.0        0
    fast   setup       164.3          0.0        0
    fast   hold         -2.6         -7.8        6

Timing ECO
==========

``make eco`` (threshold-voltage swaps, variant base_eco) made 46 swaps in
two rounds: 9 port registers from 30.0 to 35.2 ps after their clock's
mean down to 18.6 to 24.9 ps, and 40 hold endpoints under 4 ps at FF, with
no slew driver and no setup endpoint to repair::

    eco_swap: u_fetch.u_page_walker.tag[21][15]_reg/CLK from +35.2 to +23.2 ps of the clk port-register mean, 2 clock cells faster
    eco_swap: hold at fast, 40 endpoints under 4.0 ps, 0 left
    eco_swap: round 1, 44 swaps
    eco_swap: round 2, 2 swaps

    corner check  worst (ps)   total (ps)  failing
    slow   setup        12.7          0.0        0
    slow   hold         21.7          0.0        0
    fast   setup       157.7          0.0        0
    fast   hold          4.0          0.0        0

Port buffer
===========

Sign-off's electrical check on base_eco failed one item::

    FAIL  electrical   18 of 19 items passed, 338 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]

The scan stitch runs before the input ports get their buffers and joins
each chain head to its ``scan_in`` port directly. Repair had put a buffer
on the other seven port nets (long-wire buffers at placement, hold
buffers after the tree), in release 1.0 on all eight, but not on
``scan_in[3]``, whose chain head ``u_assemble.scales[95]_reg`` it left
on the port. The timing ECO in swap mode adds no cell.

The new stage ``make port-buffers`` (flow/eco.mk) puts a BUFx4 at each
input port that meets logic and takes it into base_eco through the
functional ECO's placement and incremental route, into variant
base_port. ``make layout`` and ``make signoff`` run it after the timing
ECO::

    port_buffers: 419 input ports, 1 without a buffer
    ECO cell port_buffer_0 BUFx4_ASAP7_75t_L        at  134.676  129.330
    ECO cells: 1 added, 0 removed, 0 resized, 0 moved; 2 nets to route again
    Non-default rules taken off 441 nets that keep their wires
    Nets with new wires: 2, 0 of them untouched by the change and taken up by the router
    Router violations: 0, 0 on ECO nets or cells, 0 on untouched wires and cells

The stage took 25 min, 16 min of it in the detailed route (two
iterations, 15 and 0 violations; peak 39,653 MB). Its corner report reads
as base_eco's.

Sign-off of base_port
=====================

``SIGNOFF_RUN=record bash scripts/signoff_checks.sh base_port`` passed
every check but one::

    FAIL  clocks       12 of 16 items passed, 1104 s
            fail port_skew/func/SS/clk: 0.060907 ns (at most 0.04445), u_assemble.scales[95]_reg/CLK at 0.3234, mean 0.3844; 2 of 1343 port registers over
            fail slew/func/TT: 66.308 ps (at most 60), u_assemble.u_corner_turn.slice_write[3]_reg/CLK; 4 of 19464 pins over
            fail port_skew/func/TT/clk: 0.045205 ns (at most 0.04445), u_assemble.scales[95]_reg/CLK at 0.2384, mean 0.2836; 2 of 1343 port registers over
    SIGNOFF FAIL kv_gather (not signed off): 28 passed; failed: clocks

Both are of the new placement, not of the port buffer. The timing ECO's
own count had the same 1,343 port registers and the same worst, 59.6 ps
early at ``u_assemble.scales[95]_reg`` (the head of chain 3, which the
scan stitch joined to ``scan_in[3]`` after the tree), but it moved only
late registers. The four clock pins over 60 ps at TT are the flops of
``clknet_3_0_0_clk_regs``, a BUFx8 tree buffer with eight flops and a load
inverter; they read 73.5 ps at the slow corner, and the slowest clock pin
that sign-off passed at TT read 67.1 ps there. The ECO does not load TT.

The timing ECO now also swaps the clock cells on the branch of an early
port register one flavour slower, as it swaps those of a late one faster,
and gives the driver of each clock net with a register pin at 70 ps or
more at the slow corner one flavour faster (``eco_swap_clock_slew``).
``make layout`` runs it again after the port buffers, into variant
base_port_eco, the database that is signed off. The own checks of that
run passed on base_port (four-state reset, scan shift, floorplan, clock
insertion, power, views).

A first attempt at this sign-off, on base_eco, stopped its own checks'
timing sessions with ``kv_gather.sdc: unknown mode record``:
``SIGNOFF_MODE``, which scripts/signoff_checks.sh read as the choice
between ``--record`` and ``--release``, is the variable from which the
constraints take the timing mode. The script now reads ``SIGNOFF_RUN``.

Second timing ECO
=================

``make eco FLOW_VARIANT=base_port ECO_VARIANT=base_port_eco`` made 9
swaps in two rounds::

    clk       1343 port registers, mean 404.6 ps, worst -59.0 ps at u_assemble.scales[95]_reg/CLK
    eco_swap: u_assemble.scales[95]_reg/CLK from -59.0 to -14.8 ps of the clk port-register mean, 3 clock cells slower
      clock slew: clknet_3_0_0_clk_regs, driver clkbuf_3_0_0_clk_regs now BUFx8_ASAP7_75t_SL
    eco_swap: clock-pin slew, 19463 pins read, 1 nets at 70 ps or more at the slow corner, 1 drivers swapped
    eco_swap: hold at fast, 4 endpoints under 4.0 ps, 0 left
    ECO cells: 9 threshold-voltage swaps, no cell added or moved, no net routed again
    corner      setup          tns  failing       hold          tns  failing
    slow         12.7          0.0        0       16.8          0.0        0
    fast        157.7          0.0        0        4.0          0.0        0
    clk       1343 port registers, mean 404.5 ps, worst +30.0 ps at u_fetch.beat_data[168]_reg/CLK

Two late port registers got one faster clock cell each, the three clock
cells above ``u_assemble.scales[95]_reg`` (its clock gate and two tree
buffers, each clocking at most 65 pins) one slower flavour each and the
clock buffer of the four slow pins a faster one. The repair round then
made three swaps for the four hold endpoints that these moved under 4 ps
at FF.

Run 22's base_eco was made by the timing ECO before these two rules. A
rebuild from the committed files runs them in both ECO stages, so its
base_eco, and from there its later databases, can differ from run 22's.

Sign-off of base_port_eco
=========================

``make views FLOW_VARIANT=base_port_eco`` and ``make views-update`` wrote
the views, and ``SIGNOFF_RUN=record bash scripts/signoff_checks.sh
base_port_eco`` ran sign-off with ``--record`` beside the own checks::

    FAIL  clocks       14 of 16 items passed, 1007 s
            fail slew/func/TT: 64.533 ps (at most 60), u_assemble.u_corner_turn.slice_write[3]_reg/CLK; 4 of 19464 pins over
            fail slew/shift/TT: 64.533 ps (at most 60), u_assemble.u_corner_turn.slice_write[3]_reg/CLK; 4 of 19464 pins over
    PASS  ir           2 of 2 items passed, 1352 s
    PASS  mutants      2 of 2 items passed, 1553 s
    PASS  drc          3 of 3 items passed, 1560 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=82613 die_area_um2=48551 core_area_um2=46606 cell_area_um2=14167 wire_length_um=8.0433e+05 power_mw=110.21 period_ns=0.889 setup_slack_ns=0.012667 hold_slack_ns=0.004042 timed_endpoints=87254 ...
    SIGNOFF FAIL kv_gather (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The port registers now pass at every corner (worst 32.4 ps from the mean
at SS, ``tile_info[35]_reg``). The faster clock buffer took the four
``slice_write`` clock pins from 66.3 to 64.5 ps at TT, not under 60 ps.
That is the one failing item, and it stands in signoff/pending. The other
checks pass (lock, rebuilt, size, placement, structure, design, crossings,
grid, bench, coverage, lvs, parasitics, electrical, slack, corners, equiv,
exceptions, constrained, sdc, power, routing, macros, rtl, gatesim, ir,
mutants, drc, goals). Worst items::

    setup/func/SS  +0.012667 ns  u_fetch.u_desc_queue.skid_data[53]_reg/QN to _140633__split_2/ENA
    hold/func/SS   +0.016827 ns  u_assemble.u_corner_turn.codes_held[3975]_reg/QN to ...codes_held[3310]_reg/SI
    hold/func/FF   +0.004042 ns  u_fetch.u_landing_buffer.bank_data[0][25]_reg/QN to ...g_bank[0].u_low.u_macro/wd_in[25]
    drop/VDD       2.9514 % (at most 3), 20.7 mV at clkbuf_leaf_100_clk (215.028, 48.87)
    drop/VSS       2.0357 % (at most 3), 14.2 mV at u_assemble.u_buffer.g_macro[1].u_ram.u_macro (221.015, 120.048)
    slew/func/SS   0 pins over; worst _111109_/A2 0.3014 ns (at most 0.32)

The hold figure at FF ends at an SRAM's write data and rests on the
macro's typical-only model, so it is an estimate.

========================  ==================================================
Own check                 Result
========================  ==================================================
Four-state reset          passes on rtl/ (``make xcheck``: XCHECK PASS, and
                          the unreset-valid fault fails as expected)
Scan shift                passes: eight chains of 2,432 to 2,433 flops,
                          19,459 scan flops, 2,689 shift cycles, 0
                          mismatches
Utilization, floorplan    passes (``make flow-check``), 52.05% at the
                          floorplan
Clock insertion           clk 413.2 ps at SS (305.0 to 505.8), 242.6 ps at
                          FF; lite_clk 16.7 ps before clk at SS and 13.7 ps
                          before it at FF (limit 30 ps)
Power at three loads      idle 11.9%, quarter 36.0% of 35.24 mW (limits 15%
                          and 40%); 0 of 121,769 lane input register
                          toggles in cycles whose result is not consumed
Flops behind gates        99.0%, 19,268 of 19,463 (limit 90%)
SLVT share                3.6%, 3,230 of 89,461 (limit 28%)
Views                     every pin on its edge and layer, every port
                          within its budget at SS and FF
========================  ==================================================

Before and after
================

The table compares release 1.1's database (run 21, base_feco) with run
22's base_port_eco, both from sign-off. Two of 1.1's figures were not
recorded and are 1.0's (run 18), marked so.

==========================  ================  ================
Figure                      1.1 (run 21)      1.2 (run 22)
==========================  ================  ================
Setup at SS                 +5.4 ps           +12.7 ps
Hold at FF                  +4.1 ps           +4.0 ps
Worst clk port register     30.2 ps (1.0)     32.4 ps
Clock-pin slew at TT        55.9 ps (1.0)     64.5 ps (fails)
IR drop, VDD                2.39%             2.95%
Cells after synthesis       84,228            82,613
Die                         48,581 um2        48,551 um2
Wire                        819,015 um        804,326 um
Sign-off power              110.46 mW         110.21 mW
==========================  ================  ================

Not run
=======

No release run (one ``make signoff`` in a clean clone under
``--release``) was made of release 1.2. Seeded drc runs 1 to 3 on its GDS
passed and, with the sign-off run, judged 261 of the die's 520 windows;
259 were not judged (runs/22-drc-windows.txt).
The sign-off verdict with signoff/pending in place was checked with
``signoff run signoff/kv_gather.toml --only clocks`` (see the README).
The clock-slew miss was not repaired: the fix needs a stronger or second
driver on the clock net with an incremental route, which did not fit in
this session after the sign-off run.
