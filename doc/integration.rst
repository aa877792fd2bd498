.. ------------------------------------------------------------------
.. integration.rst    notes for chip integration of kv_gather
.. ------------------------------------------------------------------

=============================
kv_gather: Integration Notes
=============================

1. Block
========

``kv_gather`` is a flat hard block on ASAP7, placed beside each tensor-engine
cluster. Its die is 250.666 by 193.809 um with a core of 246.294 by 189.27 um.
It connects to the NoC on its west edge, to the tensor engine on its east edge
and to the control network, clocks, resets and test on its north edge. The
south edge has no pins. The ports and registers are specified in
*kv_gather: Ports, Formats and Registers*, and the floorplan in
*kv_gather: Specification and Plan*, section 5.

Release 1.0's database is run 17's routed database after its ECO
(variant ``base_eco``), signed off (SIGNOFF PASS). Run 18, the release
run of version 1.0 (one ``make signoff`` from a clean checkout of commit
72ca535), rebuilt the same database: the same placement, route and
netlist, the same sign-off figures and the same views, which are run
16's byte for byte.

Release 1.1's database (variant ``base_feco``, run 20) is 1.0's with the
functional ECO of 1.1, which changes how the AXI4-Lite request offers
are gated while the lite reset is asserted (47 cells added and 33
removed in the top rows, no other cell moved, 116 nets routed again). It
passes sign-off under its own configuration (run 20, in the working
build) and is release 1.1: run 21, one ``make signoff`` from a clean
checkout of commit d35a0d7, rebuilt the same database (the same DEF and
netlist, GDS of the same geometry) and the same views, and passed
sign-off under the release bars. The hand-off views and the figures of
sections 4 and 5 are run 20's, and run 21's are equal; section
2.1 says what changed against 1.0. The other figures are 1.0's, and run
20 read the same where it measured them again (IR drop, power).

2. Hand-off views
=================

``make views`` writes the views below into ``build/views`` from the routed
database of ``FLOW_VARIANT`` (``base_eco`` for the ECO of run 17). Each view
comes from an OpenROAD session of its own, so the two
timing models never share a corner. The LEF and both Liberty models are
committed under ``views/`` as generated files (``make views-update``), and
sign-off holds them equal to the ones just built.

================================ ===============================================
View                             Content
================================ ===============================================
``kv_gather.gds``                Routed layout with fill
``kv_gather.lef``                Abstract with every pin, the M9 supply straps
                                 and obstructions on every layer
``kv_gather_ss.lib``             Timing model at SS, 0.63 V, 100 C
``kv_gather_ff.lib``             Timing model at FF, 0.77 V, 0 C
``kv_gather.v``                  Netlist after the final stage, with scan chains
``kv_gather_ss.spef``,           Parasitics extracted from the routed layout.
``kv_gather_ff.spef``            The kit has one set of extraction rules, so
                                 the two are equal
``kv_gather_func.sdc``,          Constraints of each mode, written by the timer
``kv_gather_shift.sdc``          with the port budgets resolved on the slow
                                 corner's tree
================================ ===============================================

The timing models are written from the functional constraints without the
ports' driving cells, so every arc counts from an ideal edge at the pin and
holds the block's own clock tree. They carry no derate. Each model's header
gives the mean clock arrival at the registers, from which the port budgets
count. ``make views-check`` reads the views as section 3 and 4 do and fails on
a pin off its planned edge or layer and on a port over its budget.

2.1 Changes in release 1.1
--------------------------

``make views-diff`` compares the committed views with release 1.0's,
which ``views/1.0`` keeps (those of commit 72ca535). On run 20's views:

* LEF: no change but the header comment. Every pin, the outline and the
  straps are where 1.0 has them.
* Mean register arrival of ``lite_clk``: 360.3 ps at SS (358.8 in 1.0) and
  211.6 ps at FF (210.6); ``clk`` is unchanged (332.7 and 209.0 ps).
* The AXI4-Lite inputs: the setup and hold arcs of ``s_axil_awvalid``,
  ``s_axil_wvalid`` and ``s_axil_arvalid`` change most, since their
  offers now pass the new gating cone. The largest is the setup of
  ``s_axil_wvalid`` at SS, 16.2 ps in 1.0 and 188.8 ps now. The worst
  AXI4-Lite input is still ``s_axil_bready``, which now uses 648.9 ps of
  its 889 ps share at SS (605.1 ps in 1.0). 103 of the lite ports have
  some arc changed.
* The ``clk`` ports change by a few ps, from wires that the router laid
  again beside the new cells: ``desc_valid``'s setup falls by 4.5 ps at
  SS, and ``m_axi_araddr[11]``'s clock-to-output by 1.7 ps.
* Pin capacitances change by at most 1.2 fF (``scan_out[6]``).

Every port stays within its budget (section 4), so a chip that meets the
1.0 views' budgets at the pins needs no change, but its timing should be
run again on the 1.1 views.

3. Pins
=======

Signal pins are 240 nm deep and 24 nm (M4, M5) or 32 nm (M6, M7) wide. They
lie on M4 and M6 at the west and east edges and on M5 and M7 at the north
edge, alternating between the two layers of an edge. Buses run with bit 0 at
the south end on the west and east edges and at the east end on the north
edge. The pin groups are given below in order along each edge, with
positions measured from the die's south-west corner (y on the west and east
edges, x on the north edge).

===== ================================================== ================== ======
Edge  Pins, in order                                     Position (um)      Pitch
                                                                            (um)
===== ================================================== ================== ======
West  ``desc_valid``, ``desc_ready``, ``desc_data``       191.57 to 160.24   0.48
West  ``m_axi_ar*`` (valid, ready, addr, id, len, size,   159.76 to 130.90   0.48
      burst)
West  ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rid``,  130.38 to 2.22     0.48
      ``m_axi_rresp``, ``m_axi_rlast``, ``m_axi_rdata``
East  ``tile_rd_data[511:256]``                          191.63 to 104.72   0.34
East  ``tile_ready``, ``tile_release``, ``tile_rd_en``,   104.41 to 89.39    0.34
      ``tile_rd_addr``, ``tile_info``
East  ``tile_rd_data[255:0]``                            89.04 to 2.17      0.34
North ``s_axil_aw*``, ``w*``, ``b*``, ``ar*``, ``r*``,    4.52 to 118.81     1.08
      ``irq``
North ``lite_rst_n``, ``lite_clk``, ``clk``, ``rst_n``,   123.86 to 126.86   1.00
      all on M7
North ``test_mode``, ``scan_en``, ``scan_in``,            132.01 to 154.64   1.33
      ``scan_out``
===== ================================================== ================== ======

The clocks and resets lie within 1.6 um of the north edge's centre at
125.33 um. The tile read port's registers sit in the east strip, so the tensor
engine's port should abut the east edge. The supply pins are the M9 straps
(section 8).

4. Port timing
==============

External delays count from the mean clock arrival at the block's port
registers, which lie within 30 ps of that mean. For an input, the figure below
is the model's setup at the pin plus the mean arrival, which is how long
before the capturing edge at the registers the data must be at the pin. For an
output, it is the model's clock-to-output at 10 fF less the mean arrival. The
internal share is the period less the external budget, and the margin is that
share less the 25 ps setup uncertainty and the figure. The hold margin of an
input is the mean arrival less the model's hold and the 10 ps hold
uncertainty, against the budgets' minimum external delay of 0. The worst port
of each interface is given below, from the views of run 20, release
1.1's database (``make views FLOW_VARIANT=base_feco``, ``make
views-check``).

=================== ====== ======== ======== ============ ============ ======== ========
Interface           Side   External Internal SS figure,   FF figure,   Hold, SS Hold, FF
                           budget   share    margin       margin
=================== ====== ======== ======== ============ ============ ======== ========
AXI4 read manager   in     400      489      334.2, 129.8 203.8, 260.2 71.4     27.8
AXI4 read manager   out    400      489      382.1, 81.9  209.8, 254.2
Descriptors         in     356      533      393.3, 114.7 240.1, 267.9 101.5    39.2
Descriptors         out    356      533      422.0, 86.0  234.0, 274.0
Tile read port      in     577.9    311.1    171.2, 114.9 83.2, 203.0  73.1     40.7
Tile read port      out    577.9    311.1    238.3, 47.8  129.6, 156.6
AXI4-Lite, ``irq``  in     889      889      648.9, 215.1 343.6, 520.4 80.3     34.7
AXI4-Lite, ``irq``  out    889      889      343.5, 520.5 165.2, 698.8
Scan, in ``func``   in     444.5    444.5    216.4, 203.1 137.4, 282.1 34.6     25.1
Scan, in ``func``   out    444.5    444.5    241.9, 177.6 192.1, 227.4
=================== ====== ======== ======== ============ ============ ======== ========

All figures are in ps. At SS the worst ports are ``m_axi_arready``,
``m_axi_arvalid``, ``desc_valid``, ``desc_ready``, ``tile_rd_addr[0]``,
``tile_ready``, ``s_axil_bready``, ``s_axil_arready``, ``scan_in[6]``
and ``scan_out[1]``. The scan inputs captured by ``lite_clk``
(``scan_in[0]``) have 264.8 ps of margin at SS. The input setup of the AXI4-Lite port is large because
``s_axil_bready`` and ``s_axil_rready`` drive the load enables of their
response registers directly. The models carry no derate, and
sign-off times the same ports with 5% on every cell and net, so its margins are
smaller. The earliest change of an output is not in the models and is held by
sign-off against the minimum external delay of 0.

Sign-off times every port with a driver of ``BUFx4_ASAP7_75t_L`` strength and
10 fF of load. The models leave both out, so a pin's capacitance in them is
the block's own wire and cells. At SS the functional inputs present 10.7 to
17.9 fF, except ``m_axi_rvalid`` at 32.5 fF and ``m_axi_arready`` at
34.4 fF. The scan inputs present 12.1 to 30.2 fF, every one of them behind
its port's input buffer. The outputs
``m_axi_araddr[4:0]``, ``m_axi_arburst``, ``m_axi_arsize``, ``m_axi_arlen[7:6]``,
``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are constant and the inputs
``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]`` are not read, so they have
no arc.

5. Clocks
=========

The block takes two clocks, given below.

============ =========== ============================================================
Clock        Frequency   Relation
============ =========== ============================================================
``clk``      1,125 MHz   Core clock, one R beat per cycle
``lite_clk`` 562.5 MHz   Same source divided by two. Rising edges coincide with every
                         second rising edge of ``clk``
============ =========== ============================================================

Paths between the two clocks are timed as synchronous, with no synchronizer,
so the chip must deliver both from the same source with their rising edges
aligned at the block's pins. The block's two trees are built to the same
insertion delay, and any skew between the two pins adds to the gap between
them. The insertion delays of run 20 (release 1.1) are given below,
measured with ``make clock-insertion`` on the routed database with its SPEF.
They are late arrivals with the 5% derate at the clock pins of every flop,
with both clock pins driven by ``BUFx4_ASAP7_75t_L``.

====== ============================== ============================== ==============
Corner ``clk`` mean (min to max), ps  ``lite_clk`` mean (min to max) ``lite_clk``
                                      ps                             after ``clk``
====== ============================== ============================== ==============
SS     402.0 (295.3 to 539.8)         413.0 (399.2 to 433.4)         11.0 ps
FF     243.0 (177.0 to 336.1)         238.1 (227.9 to 248.6)         -5.0 ps
====== ============================== ============================== ==============

The tree stage balances ``lite_clk`` 26 ps ahead of ``clk`` on placement
parasitics, which covers the offset that extraction shows. In 1.0 the
gap was 9.4 ps at SS and -6.0 ps at FF.

The Liberty models count from an ideal edge at each clock pin and carry no
derate, so their figures are lower than those above. They give each clock
pin's insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, and the mean register arrival in their headers, as given below.

====== ====================== ====================== ============= =============
Corner ``clk`` tree, ps       ``lite_clk`` tree, ps  ``clk`` mean  ``lite_clk``
                                                     ps            mean, ps
====== ====================== ====================== ============= =============
SS     228.8 to 470.8         342.2 to 384.2         332.7         360.3
FF     144.9 to 301.5         199.4 to 223.9         209.0         211.6
====== ====================== ====================== ============= =============

The chip's tree must treat the two pins as one group and deliver their rising
edges together. The ``clk`` pin presents 23.0 fF and the ``lite_clk`` pin
10.9 fF. In scan shift both clock ports run at 200 MHz in phase.

6. Resets
=========

``rst_n`` resets the core domain and is also the ARESETn of the AXI4 read
interface, so the NoC port must drop outstanding reads with it. The tile
consumer must be reset by ``rst_n`` as well (section 7). ``lite_rst_n`` resets
the configuration registers and is the ARESETn of the AXI4-Lite interface, so
the control network's manager port must be reset with it. Both assert
asynchronously and release on the second rising edge of their own clock, and
either can be asserted alone. Every valid and ready output of a domain is low
while its reset pin is low. Edge C1 is the first rising edge of ``clk`` at which
``rst_n`` is sampled high, and L1 the first rising edge of ``lite_clk`` at
which ``lite_rst_n`` is sampled high. The first edge at which each port can
transfer is given below.

======================== ============================== ==============================
Port                     First high                     First transfer
======================== ============================== ==============================
``desc_ready``           after C5, if ``CTRL.ENABLE``   C6
                         is 1
``m_axi_rready``         after C5                       C6
``m_axi_arvalid``        after C6                       C7
``tile_ready``           when a tile is produced
AXI4-Lite AW, W and AR   after L5                       L6
======================== ============================== ==============================

The outcome of a reset of one domain alone is given in *kv_gather: Ports,
Formats and Registers*, section 8.5. The reset inputs are timed in ``func``
to reach their synchronizers within half a ``clk`` period (444.5 ps) from the
pin.

7. Tile read port
=================

The tile read port runs on ``clk`` at the east edge. A read sampled at edge
``k`` (``tile_rd_en`` high, ``tile_rd_addr = a``) drives word ``a`` on
``tile_rd_data`` from edge ``k + 4``, and the consumer samples it at edge
``k + 5``. The data holds until the next read data arrives, and a read can be
sampled at every edge. A tile is presented while ``tile_ready`` is high, with
``tile_info`` valid and unchanged. The rules at the pins are given below.

=================================================== ==================================================
Event                                               Rule
=================================================== ==================================================
Release sampled at edge ``r``                       Frees the presented tile. Reads sampled up to and
                                                    including ``r`` return that tile
``tile_ready`` after a release                      Low after edge ``r + 1`` and through the cycle
                                                    after ``r + 2``. High again after ``r + 3`` at
                                                    the earliest, with the other tag
Consumer after a release                            Neither reads nor releases until ``tile_ready`` is
                                                    high with the other tag
Read or release while no tile is presented          Dropped, never reaches a macro
``tile_ready`` falls without a release              Only at a core reset. The tile is abandoned and
                                                    the next tile has tag 0
=================================================== ==================================================

To hold 68 cycles per page at 32 lanes the consumer samples its first read
no later than the second edge after ``tile_ready`` rises, reads on
consecutive edges and releases with its last read. One edge more gives 69
cycles per page. This build has 16 lanes and takes 128 cycles to drain a
tile, so a later first read costs no rate as long as the consumer finishes
each tile within that time.

8. Power
========

The block uses VDD and VSS only. Its supply pins are the M9 straps of its mesh,
2.0 um wide at a pitch of 10.8 um (run 16's views). The VDD straps run from
y 2.15 to 191.44 um and the VSS straps from y 2.15 to 192.16 um. VDD has 22
straps centred at x 11.16 to 237.96 um and VSS 23 at x 7.56 to 245.16 um.
M8 and M9 carry power only. The supply is taken at 20 bump sites, 5 by 4 on a
50 um grid centred in the die (x 25.33 to 225.33 um, y 21.905 to
171.905 um), with VDD on the south-west site and the two nets alternating.
Each bump has a 16 um pad and feeds the M9 strap of its net under the pad
every 2 um along it. With the M8 and M9 straps at a 10.8 um pitch (run 13
on), every pad covers at least one strap of its net, and most cover two,
so no bump has to move. ``scripts/bump_sources.tcl`` derives the feed
points from the floorplan database, and sign-off's IR analysis takes them
as its sources. The feed points in the sign-off configuration are derived
from the floorplan of runs 16 and 17 (die 250.666 by 193.809 um): 126
points on VDD and 144 on VSS from 20 bumps, none moved or dropped.

The static IR drop is analysed with the macro powers below and the cells'
power from sign-off's own analysis.

=========================== ===== ============
Macro                       Count Power (mW)
=========================== ===== ============
``fakeram_256x128``         4     5 each
``fakeram7_64x256``         4     5 each
``fakeram_256x64``          1     3
``fakeram7_256x32``         1     3
Total                       10    46
=========================== ===== ============

On run 17 after its ECO the worst drop is 2.39% (16.7 mV) on VDD and
2.10% (14.7 mV) on VSS, both at clock buffers (at 163.7, 48.9 um and
190.0, 86.4 um), against a limit of 3% (21 mV at the 0.7 V that sign-off
analyses). Run 13 read 2.33% and 2.02%, at SRAM supply pins. Run 12, with a mesh of half the density, read
4.47% and 4.72%. Sign-off adds the macro powers above to each SRAM's own
Liberty power, so the SRAMs' current in the analysis is about 1.6 times
the figures in the table, and the drop is a conservative estimate. The
limit is the block's whole share, taken with the chip feeding the straps
from bumps directly above them. A chip grid between the bumps and the
straps adds its drop to the block's, so the chip's bumps must sit on the
sites above and connect straight down to the M9 straps. Standard-cell
power on run 17 after its ECO is 35.51 mW at full load, 4.13 mW idle and
12.67 mW at a quarter load, at the typical corner.

9. Test
=======

The block has eight scan chains of 2,427 to 2,428 flops (19,422 scan flops
in run 16), from ``scan_in[k]`` to ``scan_out[k]``. Chain 0 holds the
``lite_clk`` flops and changes to ``clk`` once through one lockup latch, so
``scan_in[0]`` is captured by ``lite_clk`` and every ``scan_out`` is launched
by ``clk``. The four flops of the two reset synchronizers are in no chain. The
netlist is the reference for the order of each chain. The test controls are
given below.

============= ======= ======= ========================================================
Port          func    shift   Function
============= ======= ======= ========================================================
``scan_en``   0       1       Scan shift enable, also the test enable of every clock
                              gate
``test_mode`` 0       1       Functional resets follow ``rst_n`` and ``lite_rst_n``
                              directly, past their synchronizers
``clk``,      as in   200 MHz Both clock ports in phase
``lite_clk``  sec. 5
============= ======= ======= ========================================================

In ``shift`` every port has 2.0 ns outside on each side. In ``func`` the scan
ports are timed on ``clk`` with half the period on each side (section 4).

10. Estimates
=============

The four SRAM macros have a typical Liberty view only, which timing reads at
both corners. The 10% derate applies to the macros' delay arcs, as the 5%
does to the cells, and their setup and hold checks are the typical model's,
unscaled. Every figure that rests on the view is an estimate. That covers the timing of every path into and out of a
macro (the landing, scale and block-table reads and the tile buffer's writes
and reads) and the macros' clock-pin loads in the insertion delays of
section 5. Every port is registered next to its pin, so no port arc of
section 4 passes through a macro. The IR drop of section 8 takes the macro
powers as assumed figures, not from the models.

11. Integrator's obligations
============================

The block relies on the rules below.

* The tile consumer keeps the rules of section 7 and shares the core reset
  ``rst_n``. After a core reset it drops whatever it holds of the abandoned
  tile and expects tag 0 for the next tile.
* Software sets ``DATA_BASE`` 2 KB aligned and ``SCALE_BASE`` 128-byte
  aligned. The low bits read 0, so a misaligned value is silently rounded down.
* Software sets ``CTRL.FLUSH`` after it rewrites a valid block-table entry
  that the unit may hold, writing 0x3 to CTRL so that ENABLE stays set, and
  reprograms the bases and shifts only with ``CTRL.ENABLE`` low.
* The NoC returns at most one burst per ID at a time, in AXI4 order within an
  ID. The unit never issues a burst across a 4 KB boundary.
* ``test_mode`` and ``scan_en`` are held low in functional operation.
