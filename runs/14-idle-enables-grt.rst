=============================================
Run 14: load-on-transfer RTL to global route
=============================================

Run 14 takes the RTL of commit 7ff792b, in which the registers on the
free-running clock load only on an accepted transfer or a change of state
(for idle power), from synthesis to global route in variant run14, at
eight threads, with the flow of run 13 and the ECO's shared clock procs
(commit 784e5c5).

Synthesis and the tree
======================

Synthesis gives 83,668 cells against run 13's 83,479, with 285 clock-gate
instances against 267 in the netlist: the new enables need 18 more gates.
The tree stage aligned 1,221 clk port registers in 101 groups outside
20 ps of the clk mean, since the R-channel port registers now sit behind a
gate of their own::

    Insertion delay before balancing: clk 437.9 ps, lite_clk 221.8 ps, target 411.9 ps
    [INFO FLW-0914] port_clock_align: clk mean 437.9 ps, 1221 port registers in 101 groups outside 20 ps, 1221 to move
    [INFO FLW-0915] port_clock_align: 2 gate copies and 276 buffers added

Global route
============

Global route has no overflow (994,012 um). Hold met its 10 ps margin
after 98 buffers. Setup did not: repair stopped at -36.3 ps at SS on 29
endpoints, every one of them the enable of a copy of two clock gates::

    final |  1 |  45 |  38 |  0 |  3 | +0.0% | -36.343 | -5258.0 | -474.6 | 29 | _142918__split_3/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.

    _142918__split_3/ENA (ICGx4_ASAP7_75t_L) 1091.7 1128.7  -37.0 (VIOLATED)
    _142918_/ENA (ICGx4_ASAP7_75t_L)         1091.9 1128.5  -36.5 (VIOLATED)
    _142919__split_6/ENA (ICGx4_ASAP7_75t_L) 1102.8 1128.3  -25.5 (VIOLATED)

Gate _142918_ clocks the R skid's main entry (256 bits of
``u_fetch.beat_data``, 5 of ``u_fetch_tracker.beat`` and 4 of
``u_fetch.data_beat_slot``, 265 flops) and _142919_ its spare entry. Their
enables now contain ``in_fire``, that is the input port ``m_axi_rvalid``,
which arrives with the 400 ps external budget counted from the port
registers' mean clock arrival, while the gate copies sit high in the tree
and are clocked far earlier. Before commit 7ff792b those enables were
internal state (the main entry loaded whenever the skid was empty), which
is what kept the gate open at idle.

Next
====

The enables must come from registered state that is low at idle: the
main entry may load whenever the skid is empty while a read burst is
outstanding on the AXI read channel, which a registered count of bursts
covers, since R beats arrive only for accepted bursts. The run stops at
global route; its database is not routed.
