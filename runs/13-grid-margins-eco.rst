===========================================================
Run 13: denser grid, repair margins from sign-off, the ECO
===========================================================

Run 13 takes the frozen RTL (the netlist is identical to run 12's) through
the whole flow again in the base variant, from the floorplan on with the
changes below: commit 8235292 for the grid, 294f3f6 for the margins, the
fanout bound and the slew target, 4ff2c4c for the lite_clk tree and
0f47c9c for the scan heads. Placement to global route ran at eight
threads, the detailed route at fourteen.

Flow against sign-off on run 12
===============================

The flow's own extracted report on run 12's routed database
(corner_report.tcl, read_spef for each corner, run again in a session of
its own) gives the same worst slacks as sign-off on the same database::

    corner check  worst (ps)   total (ps)  failing
    slow   setup        -5.5         -7.9        2
    slow   hold          6.6          0.0        0
    fast   setup       156.5          0.0        0
    fast   hold         -9.7       -117.5       30

    sign-off, --only slack (d6dcacc SDC): setup -5.5 ps at SS (2), hold
    -9.7 ps at FF (29), -1.4 ps at TT (2)

So the gap lies between global route and extraction, not between the
flow's timer and sign-off's. At global route run 12 stood at +0.065 ps of
setup and +5 ps of hold (margin 5). Within clk, sign-off's worst hold was
-3.5 ps on an SRAM address path, 8.5 ps below the flow's floor; the worst
of all, -9.7 ps, were clk to lite_clk paths (err_count to error_ack),
which come from the lite_clk offset below. The flow now repairs to
10 ps of setup and 10 ps of hold margin (SETUP_SLACK_MARGIN,
HOLD_SLACK_MARGIN). The ECO, which times the extracted database as
sign-off does, repairs to 1 ps and 2 ps. Hold repair runs at both
corners in every stage (CORNERS = slow fast).

Electrical
==========

Run 12's 45 slew misses at SS sat on four nets of about 100 loads that
placement buffers drove; the estimate at placement left them under
320 ps, the extraction did not (343 ps). The SDC now bounds fanout at 64
(79 of run 12's signal nets had more, none of its clock nets), and
repair_design aims 15% under the slew limit and 10% under the
capacitance limit (SLEW_MARGIN, CAP_MARGIN). scan_in[2] met a scan flop
directly because scan_restitch.tcl joined each chain's first flop to the
port's own net, behind the input buffer's back; the chain now starts at
the buffer's output.

lite_clk against clk
====================

The tree stage lengthens lite_clk at its root to clk's mean arrival on
placement parasitics. Run 12 balanced the two within a few ps there and
read lite_clk 35.4 ps late at SS once extracted (14.8 ps at FF). The
target now sits 26 ps ahead of the clk mean::

    Insertion delay before balancing: clk 438.5 ps, lite_clk 241.0 ps, target 412.5 ps
    Insertion delay after 7 delay buffers: clk 438.5 ps, lite_clk 424.4 ps

The ECO no longer takes a delay buffer out by default.

ECO
===

Run 12's ECO (make eco) spent 30 minutes in the first detailed-route
iteration over the whole die for 187 changed nets and left 1,808
violations. Its placement already moved only new and resized cells, and
only the nets whose pins changed or moved lost their wires; the router
itself has no mode that stays inside a window, and its first pass
visits every region. So the remedy is upstream: the flow's repair now
reaches the routed database with margin, the ECO repairs to the small
margins above, and when no cell or net changes it leaves the routed
wires as they stand and skips the detailed route.

Power grid
==========

Sign-off's drc check on run 12's GDS found 94 markers of M7.W.2 and 14,705
of V8.S.1-2, all in the via stacks from M6 to M9. pdn.tcl lays those stacks
at a 114 nm cut pitch with four columns (commit 3c6333b). To see the fix
with the sign-off deck before the long run, the grid was built on run 12's
tapcell database (pdngen only), streamed to GDS with the flow's own merge
step, and checked with ``signoff run --only drc`` in a variant of its own::

    fpx (3c6333b grid)         deck: ran 258 rules, drc_violations 0
                               15,060 markers in 4 rules that stock blocks break too
    fpf (grid of this run)     deck: ran 258 rules, drc_violations 0
                               23,486 markers in the same 4 rules (V2.M3, V4.M5,
                               V5.M6, V7.M8 AUX.2)

Both runs fail gds/cells, as expected of a floorplan without placed cells.
The deck ran on 104 of the die's 520 windows, as in every full run.

Static IR drop was judged on run 12's routed database with its grid
replaced (a scratch script: the VDD and VSS special wires and pins
removed, the variant's pdn.tcl, pdngen), fed at the bump points that
``make bump-sources`` generates on that grid, at sign-off's power of
109 mW (``signoff run --only ir``). The same workload, macro powers and
bumps serve every row.

=========  =====================================================  ======  ======  =====================================
Variant    Grid                                                   VDD     VSS     Worst point
=========  =====================================================  ======  ======  =====================================
run 12     M5 10.8, M8/M9 1.6 at 21.6, stacks at 78 nm            4.47%   4.72%   clock root buffers (153.5, 90.2)
ira        as run 12, stacks at 114 nm with four columns          5.01%   5.00%   the same, and a tile-buffer SRAM
irb        ira with M8/M9 at 10.8                                 3.36%   3.33%   row ends beside an SRAM, 8 um from M5
ird        irb with M5 at 5.4                                     2.94%   2.36%   tile-buffer SRAM supply pins
irf        ird with M8/M9 straps 2.0 um                           2.32%   2.01%   page-table and tile-buffer SRAMs
=========  =====================================================  ======  ======  =====================================

The via stacks of four columns cost about 0.3 points against run 12's
full-width arrays, and halving the mesh pitch took a third of the drop
away, which places most of it in M8 and M9. A mesh of 1.6 um straps at
10.8 um has a sheet resistance of 2.7 ohm per square across its
direction (0.401 ohm per square at a fill of 15%), and about 15 mA enters
at each bump. The residual worst points of irb lay at row ends beside
SRAMs, where the rails ran up to 10.8 um to the nearest M5 strap; M5 at
5.4 um halves that. A mesh pitch of 7.2 um stops pdngen with PDN-0179
("Unable to repair all channels") on the floorplan and on the routed
database; straps 2.0 um wide (the LEF's maximum) at 10.8 um build on the
floorplan, and run 13 carries that grid (irf, commit 8235292). M8 and M9
carry no signal routing, and M5 loses one track in 28 to the extra
straps.

Where the drop goes was read from sign-off's own ir/ outputs with
scripts/ir_split.py (commit ecbea6d): it takes the analyzer's resistor
network (write_pg_spice on the same database with sign-off's layer
resistances and feed points), solves it, and matches sign-off's voltage
at every cell terminal to within 0.5 uV; it then walks from the cell to
a feed point along the largest inflowing current and adds up the drop
by layer group. The table gives the worst cell of each rail in run 12
and in irf, in mV (percent of 700 mV).

===================  ===============  ===============  ===============  ===============
Layer group          run 12 VDD       run 12 VSS       irf VDD          irf VSS
===================  ===============  ===============  ===============  ===============
M1/M2 rails          8.78 (1.25)      10.08 (1.44)     0.00             0.00
M2-M5 stacks [1]     1.30 (0.19)      1.36 (0.19)      1.70 (0.24)      1.20 (0.17)
M5                   1.28 (0.18)      0.82 (0.12)      0.23 (0.03)      0.00
M5-M6 vias           0.30 (0.04)      0.27 (0.04)      0.37 (0.05)      0.32 (0.05)
M6                   1.65 (0.24)      3.18 (0.45)      4.41 (0.63)      1.71 (0.24)
M6-M9 stacks         0.12 (0.02)      0.16 (0.02)      1.25 (0.18)      1.74 (0.25)
M8                   16.31 (2.33)     13.70 (1.96)     1.66 (0.24)      0.00
M8-M9 vias           0.17 (0.02)      0.27 (0.04)      0.22 (0.03)      0.00
M9                   1.39 (0.20)      3.19 (0.46)      6.39 (0.91)      9.07 (1.30)
Total                31.31 (4.47)     33.03 (4.72)     16.24 (2.32)     14.05 (2.01)
Worst cell           clock root       clock root       page-table       tile-buffer
                     buffer           dummy load       SRAM             SRAM
===================  ===============  ===============  ===============  ===============

[1] With an SRAM as the worst cell, this group also holds its M4 pin
bars and M4-M5 vias.

On run 12 the mesh's M8 carried half the drop at the worst point and the
rails near the clock root another third: the root buffer and its dummy
load sat at a row end 8 um from the nearest M5 strap, beside an SRAM.
With the new grid the standard cells' worst drop falls below the SRAMs',
whose current (the limits' 5 mW and 3 mW on top of their Liberty power,
see the README on sign-off's power figure) enters through their own M5
straps and the M6 between them. At a median cell the drop is 5.4 mV
(0.77%) against 12.4 mV before.

Run 13 through the flow
=======================

=================  ==========================================================
Stage              Result
=================  ==========================================================
Synthesis          83,469 cells, netlist identical to run 12's
Placement          global placement 36 min at eight threads (13.5 min in
                   run 12), slowed by the grid experiments and bench runs
                   sharing the machine
Clock tree         7 lite_clk delay buffers; 1,249 port registers moved to
                   the clk mean; 393 hold buffers; 125 unloaded gate copies
                   and buffers removed
Global route       0 overflow, 1,002,252 um; setup +10.0 ps and hold
                   +10.0 ps against margins of 10 ps; 405 buffers in 119
                   nets for slew and capacitance
Detailed route     0 violations after 8 iterations (26,143, 2,635, 1,335,
                   14, 2, 2, 6, 0), 2 h 02 min at 14 threads, peak 38.9 GB,
                   818,252 um of wire
Final              90,899 cells without taps and fill, 14,275 um2, 3,083
                   hold buffers, 1,457 clock buffers, 2,284 clock gates
=================  ==========================================================

The flow's extracted report on the routed database (6_corners.rpt)::

    corner check  worst (ps)   total (ps)  failing
    slow   setup       -10.9        -25.8        4
    slow   hold         11.7          0.0        0
    fast   setup       143.2          0.0        0
    fast   hold         -5.4        -38.5       22

Sign-off's slack check on the same database read the same figures. The
worst paths of each mode and corner (sign-off's timing reports; launch
and capture clock network delays from the flow's report of the same
database)::

    func  SS setup  -10.9 ps  corner_turn.g_token[10].line[0] -> lanes g_group[2].g_lane[3] code_q[5]
                              launch 408.7, capture 351.4, skew -57.3
    func  SS hold    18.6 ps  u_buffer.capture[832] -> u_buffer.capture[904]
    func  TT setup   96.4 ps  tile_rd_addr[1] -> u_assemble.read_address[1]
    func  TT hold     6.6 ps  err_count[5] -> u_lite_regs.error_ack[5]
    func  FF setup  144.6 ps  tile_rd_addr[1] -> u_assemble.read_address[1]
                              launch 245.0, capture 199.8, skew -45.2
    func  FF hold    -5.4 ps  err_count[5] -> u_lite_regs.error_ack[5]
                              launch 161.3 (clk), capture 244.9 (lite_clk), skew +83.6
    shift SS setup 2147.4 ps  scan_lockup_0 -> corner_turn.codes_held[2560]
    shift SS hold    18.6 ps  as func
    shift TT, FF hold         as func (6.6 ps and -5.4 ps)

Setup lost 21 ps from global route to extraction on the corner-turn to
lane paths, whose capture clocks sit up to 57 ps ahead of their launch.
Hold lost 15 ps at FF on the lite_clk acknowledge registers: the clk
counters that feed them hang on an early branch of the clk tree (161 ps
at FF against a mean of 243 ps), while lite_clk is balanced to the clk
mean. The flow's 10 ps margins were not enough for either group.

=======================  ==========  ==========  ========================
Figure (sign-off)        Run 12      Run 13      Check
=======================  ==========  ==========  ========================
Setup, SS                -5.5 ps     -10.9 ps    slack
Hold, FF                 -9.7 ps     -5.4 ps     slack
Slew over 320 ps, SS     45 pins     0           electrical
Port without a buffer    scan_in[2]  none        electrical
lite_clk after clk, SS   35.4 ps     4.8 ps      make clock-insertion
lite_clk after clk, FF   14.8 ps     -1.6 ps     make clock-insertion
clk mean, SS and FF      410.5, 242.7  411.3, 243.1  make clock-insertion
=======================  ==========  ==========  ========================

ECO on run 13
=============

``make eco FLOW_OVERRIDES=NUM_CORES=6`` ran beside sign-off's full run on
the same database. Its repair on the extracted database::

    Before the ECO
    corner      setup          tns  failing       hold          tns  failing
    slow        -10.9        -25.8        4        8.8          0.0        0
    fast        145.9          0.0        0       -5.4        -38.5       22

    setup: 4 endpoints, 3 cells swapped to a faster Vt, worst +2.2 ps
    hold:  33 endpoints, 39 hold buffers (BUFx2), worst +2.1 ps
    ECO cells: 39 added, 3 resized, 0 removed; 90 nets to route again

No input port needed a buffer and repair_design found nothing. The
detailed route of the 90 nets reached 10% of its first iteration in
8 minutes at six threads, on pace for about 80 minutes for that
iteration alone, and was stopped so that sign-off could finish before
the work was handed over. The ECO database therefore does not exist yet,
and sign-off has not seen the repaired timing. The Vt swaps keep their
cells' footprints and pins, so only the hold buffers need routing.

Not run or unchecked
====================

- The ECO's detailed route, its final report, and sign-off on its
  database (above).
- Sign-off's rebuilt check errored in the full run, because make views
  was rewriting build/views beside it; ``signoff --only rebuilt`` on the
  committed views then passed 3 of 3 items.
- The flow ran with the grid experiments, benches and power runs sharing
  the machine, so its stage times are longer than run 12's (global
  placement 36 against 13.5 minutes); the results do not depend on that
  at a fixed thread count.

Sign-off on run 13
==================

``signoff run --record -j 6`` on the base variant's routed database
(commit e301890), both modes, SS, TT and FF::

    SIGNOFF FAIL kv_gather (not signed off): 23 passed; failed: ir, drc,
    clocks, electrical, rebuilt; open: slack

    ir          fail pending/*: nothing fails under the pending row kv_gather:ir
                VDD 2.33% (16.3 mV), VSS 2.02% (14.2 mV)
    drc         fail pending/*: nothing fails under the pending row kv_gather:drc
                no judged marker; 40,977 in 15 rules that stock blocks break too
    electrical  fail pending/*: nothing fails under the pending row kv_gather:electrical
    clocks      fail port_skew/func/SS/clk: 0.050897 ns (at most 0.04445),
                u_fetch.u_page_walker.tag[3][18]_reg/CLK at 0.4353, mean 0.3844
    slack       setup/func/SS -0.010861 ns (4 endpoints), hold/func/FF and
                hold/shift/FF -0.005379 ns (22)
    rebuilt     error: there is no file build/views/kv_gather.lef

The ir, drc and electrical checks now pass every item of their own; they
failed only because their pending rows stood, and the rows are removed.
The port-skew miss is new: the register sits behind the page walker's
unit gate copy 14 and a register gate (_142415_), each driving a
two-level tree of its own, eleven buffer and gate stages from the clk
port; run 12 passed this item. It stands in signoff/pending.

=========================  ====================  ====================
Check                      Run 12                Run 13
=========================  ====================  ====================
drc                        14,799 grid markers   pass
ir                         4.47% / 4.72%         2.33% / 2.02%
electrical                 45 slew, 1 port       pass
slack                      -5.5 / -9.7 ps        -10.9 / -5.4 ps
clocks                     pass                  1 port register
lite_clk after clk, SS     35.4 ps               4.8 ps
idle power                 15.5%                 15.5%
=========================  ====================  ====================

Hand-off views of run 13
========================

``make views FLOW_VARIANT=base`` wrote the views from the routed database
before the ECO (committed under views/), and ``make views-check`` passes
with no miss. Port timing against the budgets, from the models (ps)::

    interface                    side   clock    corner        worst port            used ps share ps margin ps  hold ps
    desc_*                       input  clk      kv_gather_ss  desc_valid              365.4    533.0     142.6     81.4
    desc_*                       input  clk      kv_gather_ff  desc_valid              219.3    533.0     288.7     29.5
    desc_*                       output clk      kv_gather_ss  desc_ready              395.4    533.0     112.6        -
    desc_*                       output clk      kv_gather_ff  desc_ready              207.0    533.0     301.0        -
    m_axi_*                      input  clk      kv_gather_ss  m_axi_arready           380.1    489.0      83.9     68.0
    m_axi_*                      input  clk      kv_gather_ff  m_axi_rvalid            234.6    489.0     229.4     29.1
    m_axi_*                      output clk      kv_gather_ss  m_axi_rready            336.3    489.0     127.7        -
    m_axi_*                      output clk      kv_gather_ff  m_axi_rready            178.5    489.0     285.5        -
    s_axil_* irq                 input  lite_clk kv_gather_ss  s_axil_bready           608.9    889.0     255.1     74.8
    s_axil_* irq                 input  lite_clk kv_gather_ff  s_axil_bready           312.7    889.0     551.3     33.9
    s_axil_* irq                 output lite_clk kv_gather_ss  s_axil_awready          334.2    889.0     529.8        -
    s_axil_* irq                 output lite_clk kv_gather_ff  s_axil_awready          169.9    889.0     694.1        -
    scan_in* scan_out*           input  clk      kv_gather_ss  scan_in[6]              214.7    444.5     204.8     42.8
    scan_in* scan_out*           input  clk      kv_gather_ff  scan_in[2]              143.5    444.5     276.0     22.5
    scan_in* scan_out*           input  lite_clk kv_gather_ss  scan_in[0]              162.2    444.5     257.3    106.7
    scan_in* scan_out*           input  lite_clk kv_gather_ff  scan_in[0]               77.9    444.5     341.6     45.9
    scan_in* scan_out*           output clk      kv_gather_ss  scan_out[2]             252.1    444.5     167.4        -
    scan_in* scan_out*           output clk      kv_gather_ff  scan_out[3]             187.0    444.5     232.5        -
    tile_*                       input  clk      kv_gather_ss  tile_rd_addr[1]         191.1    311.1      95.1     84.5
    tile_*                       input  clk      kv_gather_ff  tile_rd_addr[1]          99.5    311.1     186.6     37.7
    tile_*                       output clk      kv_gather_ss  tile_rd_data[503]       206.9    311.1      79.2        -
    tile_*                       output clk      kv_gather_ff  tile_ready              114.5    311.1     171.6        -

The integration notes still give run 12's table; the models' mean
register arrivals are clk 338.7 ps and lite_clk 363.4 ps at SS, 208.5 ps
and 214.8 ps at FF.
