.. ------------------------------------------------------------------
.. integration.rst    notes for chip integration of kv_gather
.. ------------------------------------------------------------------

=============================
kv_gather: Integration Notes
=============================

1. Block
========

``kv_gather`` is a flat hard block on ASAP7, placed beside each tensor-engine
cluster. It connects to the NoC on its west edge, to the tensor engine on
its east edge and to the control network, clocks, resets and test on its
north edge. The south edge has no pins. The ports and registers are
specified in *kv_gather: Ports, Formats and Registers*, and the floorplan in
*kv_gather: Specification and Plan*, section 5.

Release 1.3 is laid out anew as run 25 on the outline frozen with the RTL,
a die of 250.825 by 193.932 um and a core of 246.46 by 189.54 um. Release
1.2's database is run 23's (variant ``base_port_eco``). Run 22 laid out
the RTL of release 1.2 anew from synthesis, and run 23 took that routed
database through a timing ECO of threshold-voltage swaps, the port-buffer
stage and a second timing ECO. The port-buffer stage added one
``BUFx4_ASAP7_75t_L`` at ``scan_in[3]`` and one ``BUFx8_ASAP7_75t_L`` clock
repeater before the four corner-turn flops ``slice_write[0..3]``, which lie
105 to 113 um from the tree buffer ahead of the repeater. The repeater was
added because those four clock pins read 64.5 ps of slew at TT in run 22.
Sign-off ran on the database with ``--record`` and passed 29 checks (frozen,
antenna, levels, faults and record do not apply), so release 1.2 is signed
off under ``--record``. The worst register clock-pin slew is 56.7 ps at TT,
at ``u_core_ctrl.flush_seen_reg``, against the specification's limit of
60 ps, with 0 of 19,464 pins over. The four ``slice_write`` pins behind the
repeater read 43.2 to 44.2 ps at TT, and their clock arrives 22.3 ps later
at TT than in run 22 (sign-off's arrival at ``slice_write[3]``: 297.6 ps
against 275.3). Run 24, release 1.2's release run, rebuilt the same
database in one ``make signoff`` from a clean checkout of commit e705935
(the same DEF, netlist and views) and passed sign-off under ``--release``
with 30 checks. The outline, the bump sites and their feed points in these
notes are run 25's. The other figures of the database are run 23's, and
section 2.1 says what changed against release 1.1.

2. Hand-off views
=================

``make views`` writes the views below into ``build/views`` from the routed
database of ``FLOW_VARIANT`` (``base_port_eco`` for release 1.2). Each view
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

2.1 Changes in release 1.2
--------------------------

Release 1.2 is a new layout from synthesis, not an ECO of 1.1's database.
``make views-diff`` compares the committed views, those of run 23, with
release 1.1's, which ``views/1.1`` keeps. It shows the changes below.

* The die is 250.588 by 193.749 um, 0.078 um narrower and 0.060 um lower
  than 1.1's 250.666 by 193.809 um. 917 of the 8,744 LEF lines without
  comments differ.
* Every pin keeps its edge, its layer and its place in the order of
  section 3. 571 pins moved along their edge by up to 0.096 um, and the
  pins of the east and north edges moved with those edges. The M9 supply
  straps are where 1.1 has them.
* The mean register arrival of ``clk`` is 339.7 ps at SS and 208.1 ps at
  FF (332.7 and 209.0 ps in 1.1), and that of ``lite_clk`` 344.7 and
  203.0 ps (360.3 and 211.6 ps).
* 18,996 of the 19,762 table values of the SS model and 19,284 of the FF
  model changed. The largest change is on ``m_axi_arid[2]``, whose output
  transition at the table's largest load (92.16 fF) rose from 536.9 to
  750.4 ps at SS and from 248.3 to 378.2 ps at FF. At 10 fF its
  clock-to-output at SS rose from 523.1 to 633.5 ps, which is still inside
  the AXI4 output budget.
* Pin capacitances changed by up to 23.8 fF (``m_axi_arlen[5]``, 0.2 fF
  in 1.1 and 24.1 fF now), and 200 pins changed by more than 1 fF.

Every port stays within its budget (section 4). The chip must still take
the 1.2 LEF for its pin positions and run its timing again on the 1.2
models.

3. Pins
=======

Signal pins are 240 nm deep and 24 nm (M4, M5) or 32 nm (M6, M7) wide. They
lie on M4 and M6 at the west and east edges and on M5 and M7 at the north
edge, alternating between the two layers of an edge. Buses run with bit 0 at
the south end on the west and east edges and at the east end on the north
edge. The pin groups of run 23's views are given below in order along each
edge, with positions measured from the die's south-west corner (y on the
west and east edges, x on the north edge).

===== ================================================== ================== ======
Edge  Pins, in order                                     Position (um)      Pitch
                                                                            (um)
===== ================================================== ================== ======
West  ``desc_valid``, ``desc_ready``, ``desc_data``       191.50 to 160.19   0.48
West  ``m_axi_ar*`` (valid, ready, addr, id, len, size,   159.70 to 130.83   0.48
      burst)
West  ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rid``,  130.33 to 2.22     0.48
      ``m_axi_rresp``, ``m_axi_rlast``, ``m_axi_rdata``
East  ``tile_rd_data[511:256]``                          191.58 to 104.72   0.34
East  ``tile_ready``, ``tile_release``, ``tile_rd_en``,   104.36 to 89.39    0.34
      ``tile_rd_addr``, ``tile_info``
East  ``tile_rd_data[255:0]``                            89.04 to 2.17      0.34
North ``s_axil_aw*``, ``w*``, ``b*``, ``ar*``, ``r*``,    4.52 to 118.76     1.08
      ``irq``
North ``lite_rst_n``, ``lite_clk``, ``clk``, ``rst_n``,   123.79 to 126.80   1.00
      all on M7
North ``test_mode``, ``scan_en``, ``scan_in``,            131.96 to 154.64   1.33
      ``scan_out``
===== ================================================== ================== ======

The clocks and resets lie within 1.6 um of the north edge's centre at
125.29 um. The tile read port's registers sit in the east strip, so the tensor
engine's port should abut the east edge. The supply pins are the M9 straps
(section 8).

4. Port timing
==============

External delays count from the mean clock arrival at the block's port
registers. The flow places them within 30 ps of that mean at the slow corner,
and sign-off measures at most 32.4 ps at SS in run 23 (``tile_info[35]``),
within the specification's limit of 44.45 ps. For an input, the figure below
is the model's setup at the pin plus the mean arrival, which is how long
before the capturing edge at the registers the data must be at the pin. For an
output, it is the model's clock-to-output at 10 fF less the mean arrival. The
internal share is the period less the external budget, and the margin is that
share less the 25 ps setup uncertainty and the figure. The hold margin of an
input is the mean arrival less the model's hold and the 10 ps hold
uncertainty, against the budgets' minimum external delay of 0. The worst port
of each interface is given below, from the views of run 23, release
1.2's database (``make views FLOW_VARIANT=base_port_eco``, ``make
views-check``).

=================== ====== ======== ======== ============ ============ ======== ========
Interface           Side   External Internal SS figure,   FF figure,   Hold, SS Hold, FF
                           budget   share    margin       margin
=================== ====== ======== ======== ============ ============ ======== ========
AXI4 read manager   in     400      489      333.7, 130.3 182.8, 281.2 62.0     29.4
AXI4 read manager   out    400      489      342.7, 121.3 187.7, 276.3
Descriptors         in     356      533      373.2, 134.8 224.9, 283.1 78.8     25.6
Descriptors         out    356      533      387.7, 120.3 214.9, 293.1
Tile read port      in     577.9    311.1    158.2, 127.9 88.1, 198.1  79.9     41.7
Tile read port      out    577.9    311.1    215.0, 71.1  114.1, 172.0
AXI4-Lite, ``irq``  in     889      889      655.2, 208.8 320.5, 543.5 75.7     32.1
AXI4-Lite, ``irq``  out    889      889      266.4, 597.6 141.0, 723.0
Scan, in ``func``   in     444.5    444.5    215.8, 203.7 132.2, 287.3 44.0     25.8
Scan, in ``func``   out    444.5    444.5    215.0, 204.5 161.0, 258.5
=================== ====== ======== ======== ============ ============ ======== ========

All figures are in ps. At SS the worst ports are ``m_axi_rid[3]``,
``m_axi_rready``, ``desc_valid``, ``desc_ready``, ``tile_rd_addr[1]``,
``tile_info[35]``, ``s_axil_bready``, ``s_axil_rdata[30]``, ``scan_in[6]``
and ``scan_out[3]``. The scan input captured by ``lite_clk``
(``scan_in[0]``) has 252.4 ps of margin at SS. The input setup of the
AXI4-Lite port is large because ``s_axil_bready`` and ``s_axil_rready``
drive the load enables of their response registers directly. The models carry no derate, and
sign-off times the same ports with 5% on every cell and net, so its margins are
smaller. The earliest change of an output is not in the models and is held by
sign-off against the minimum external delay of 0.

Sign-off times every port with a driver of ``BUFx4_ASAP7_75t_L`` strength and
10 fF of load. The models leave both out, so a pin's capacitance in them is
the block's own wire and cells. In run 23's SS model the functional inputs
present 10.7 to 17.8 fF, except ``m_axi_arready`` at 30.9 fF and
``m_axi_rvalid`` at 39.3 fF. The scan inputs present 13.4 to 22.1 fF, every
one of them behind its port's input buffer. The outputs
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
them. The insertion delays of run 23 (release 1.2) are given below,
measured with ``make clock-insertion`` on the routed database with its SPEF.
They are late arrivals with the 5% derate at the clock pins of every flop,
with both clock pins driven by ``BUFx4_ASAP7_75t_L``.

====== ============================== ============================== ==============
Corner ``clk`` mean (min to max), ps  ``lite_clk`` mean (min to max) ``lite_clk``
                                      ps                             after ``clk``
====== ============================== ============================== ==============
SS     413.2 (305.0 to 505.8)         396.4 (382.8 to 421.9)         -16.8 ps
FF     242.6 (176.8 to 298.8)         229.0 (220.9 to 244.1)         -13.7 ps
====== ============================== ============================== ==============

The tree stage balances ``lite_clk`` 26 ps ahead of ``clk`` on placement
parasitics, because extraction makes the long ``clk`` tree faster than the
placement estimate. After extraction ``lite_clk`` leads by 16.8 ps at SS and
13.7 ps at FF, inside the 30 ps that the specification allows.

The Liberty models count from an ideal edge at each clock pin and carry no
derate, so their figures are lower than those above. They give each clock
pin's insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, and the mean register arrival in their headers, as given below.

====== ====================== ====================== ============= =============
Corner ``clk`` tree, ps       ``lite_clk`` tree, ps  ``clk`` mean  ``lite_clk``
                                                     ps            mean, ps
====== ====================== ====================== ============= =============
SS     235.1 to 434.9         326.6 to 373.4         339.7         344.7
FF     144.6 to 265.4         193.0 to 219.7         208.1         203.0
====== ====================== ====================== ============= =============

The chip's tree must treat the two pins as one group and deliver their rising
edges together. At SS the ``clk`` pin presents 23.5 fF and the ``lite_clk``
pin 10.8 fF. In scan shift both clock ports run at 200 MHz in phase.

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
2.0 um wide at a pitch of 10.8 um (run 23's views). The VDD straps run from
y 2.15 to 191.44 um and the VSS straps from y 2.15 to 192.16 um. VDD has 22
straps centred at x 11.16 to 237.96 um and VSS 23 at x 7.56 to 245.16 um.
M8 and M9 carry power only. The supply is taken at 20 bump sites, 5 by 4 on a
50 um grid centred in the die (x 25.41 to 225.41 um, y 21.966 to
171.966 um), with VDD on the south-west site and the two nets alternating.
Each bump has a 16 um pad and feeds the M9 strap of its net under the pad
every 2 um along it. With the M8 and M9 straps at a 10.8 um pitch, every
pad covers at least one strap of its net, and most cover two,
so no bump has to move. ``scripts/bump_sources.tcl`` derives the feed
points from the floorplan database, and sign-off's IR analysis takes them
as its sources. The feed points in the sign-off configuration are derived
from the floorplan of run 25 (die 250.825 by 193.932 um). They are 126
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

On run 23 the worst drop is 2.95% (20.7 mV) on VDD, at a clock buffer at
215.03, 48.87 um, and 2.04% (14.2 mV) on VSS, at the odd macro of tile
pair A, against a limit of 3% (21 mV at the 0.7 V that sign-off analyses).
VDD is therefore within 0.3 mV of the limit. Run 12, with a mesh of half the
density, read 4.47% and 4.72%. Sign-off adds the macro powers above to each
SRAM's own Liberty power, so the SRAMs' current in the analysis is about 1.6
times the figures in the table, and the drop is a conservative estimate. The
limit is the block's whole share, taken with the chip feeding the straps
from bumps directly above them. A chip grid between the bumps and the
straps adds its drop to the block's, so the chip's bumps must sit on the
sites above and connect straight down to the M9 straps. Standard-cell
power on run 23 is 35.25 mW at full load, 4.19 mW idle and 12.69 mW at a
quarter load, at the typical corner.

9. Test
=======

The block has eight scan chains of 2,432 to 2,433 flops (19,459 scan flops
in run 23), from ``scan_in[k]`` to ``scan_out[k]``. Chain 0 holds the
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
