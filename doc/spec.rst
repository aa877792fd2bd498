.. ------------------------------------------------------------------
.. spec.rst    specification and plan of kv_gather
.. ------------------------------------------------------------------

==================================
kv_gather: Specification and Plan
==================================

1. Design overview
==================

``kv_gather`` fetches paged KV-cache data for one attention head over one
HBM3E pseudo-channel, dequantizes it and presents it to the tensor engine as
BF16 tiles. A gather descriptor names a token range of one sequence, a head and
K or V. The page walker reads the sequence's block table through a small cache,
the unit fetches each page and its scales over an AXI4 read manager, and a
row of lanes turns FP8 E4M3 or INT4 codes into BF16. One page of 16 tokens by
128 dimensions becomes one tile of 64 words of 512 bits. The block is one flat
level on ASAP7, clocked at 1,125 MHz (889 ps) at the slow corner (SS, 0.63 V,
100 C).

With 32 lanes the R channel sets the rate. An FP8 page is 64 data beats and 4
scale beats, so at one 256-bit beat per cycle a page takes 68 cycles. The 32
lanes drain a page in 64 cycles and wait 4 cycles per FP8 page at peak. An INT4
page is 32 data beats and 4 scale beats, so the lanes set its rate at 64
cycles. The sustained workload must average no more than 72 cycles per page.

These goals are written for 32 lanes. The package sets 16 lanes (section 3.1),
which drain a page of either format in 128 cycles, so the lanes set the rate
and the R channel has room to spare. Page times measured at 16 lanes are
scaled by 16/32 before they are compared with the goals.

The ports, formats, registers and the outcome of every conflict at the pins are
specified in *Ports, Formats and Registers*. This document gives the design behind them.


2. Data flow
============

Descriptors enter at the west edge through a skid buffer into a queue of four.
The walker splits each descriptor into pages, looks up each page's block-table
entry and computes its data and scale addresses. Fetch issue allocates landing
and scale slots in ring order and issues one data burst and one scale burst per
page. R beats come back in any order across IDs. The fetch tracker routes each
beat by its ID, writes data beats into the landing buffer and scale beats into
the scale buffer, and marks a page complete when both of its bursts are closed
and every beat has been written into a macro. Pages leave the page queue in
order.

Assembly takes complete pages in order. For each group of 32 dimensions it
loads 16 tokens of codes into the corner-turn, drains two dimensions across 16
tokens per cycle into the lanes, and writes one tile word (512 bits) per cycle
into the free bank pair of the tile buffer. The tile read port at the east edge presents
the finished tile until the consumer releases it.


3. Units and pipeline
=====================

3.1 Units
---------

The units are listed below in data-flow order. ``LANES`` (package ``kvg_pkg``)
is the sizing parameter and takes 16 or 32, the two values in the required range
at which one cycle's results fill whole tile words. The package sets 16 after
the first synthesis (``runs/01-first-synthesis.rst``). The pass and tile-loop
timing of sections 3.3 and 4.5 is derived for 32 lanes, where it is tightest,
and each section also gives the figures at 16 lanes.

The block was estimated at about 50,000 cells. The first synthesis gave
79,442 cells at 16 lanes (section 11.2), because most of the count is
storage that the plan fixes: the corner-turn and its return entries (5,120
flops), the scale staging (2,048), the landing write buffer and read channel
(about 2,100), the block-table line staging (1,024) and the tile read
pipeline. The eight write-source select copies of
section 3.3 added about 3,400 cells (run 04). The RTL of release 1.2
synthesizes to 82,613 cells at 16 lanes (run 22's synthesis, counted by
sign-off in run 23), with every register kept as the RTL names it. Scan,
the clock tree, timing repair, the port buffer and the clock repeater bring
run 23's routed database to 89,462 standard cells without taps and fill.
Both counts are inside the ceiling of 100,000 in the specification's limits.
The plan's size is therefore corrected to the synthesized count, and the
outline of section 5.1 is sized from synthesis rather than from the
estimate.

=================== ========================== ==============================================
Unit                Module                     Function
=================== ========================== ==============================================
Descriptor queue    ``kvg_desc_queue``         Skid buffer and four entries, one per cycle
Page walker         ``kvg_page_walker``        Pages, masks, table lookups, line prefetch
Fetch issue         ``kvg_fetch_issue``        Slot allocation in ring order, AR requests
Fetch tracker       ``kvg_fetch_tracker``      ID table, beat routing, completion, errors
Landing buffer      ``kvg_landing_buffer``     Write buffer, two 256-bit banks, read channel
Scale path          ``kvg_scale_path``         Scale staging and the scale macro
Assembly control    ``kvg_assembly_control``   Page take, pass sequence, tile pair choice
Corner-turn         ``kvg_corner_turn``        Return entries and a 16 x 16 array of code pairs
Lanes               ``kvg_lane_array``         ``LANES`` lanes of three stages
Tile buffer         ``kvg_tile_buffer``        Two bank pairs, write and read multiplexing
Tile port           ``kvg_tile_port``          Four-cycle read pipeline and release handling
Core control        ``kvg_core_ctrl``          Configuration copy, flush, counters, idle
Lite registers      ``kvg_lite_regs``          AXI4-Lite, registers, interrupt
=================== ========================== ==============================================

``kvg_fetch`` holds the front end (queue to scale path) and ``kvg_assemble``
the back end (assembly control to tile port). They meet at the page queue, the
landing read channel and the scale read channel. SRAMs, clock gates, reset
synchronizers and skid buffers are used only through the ``kvg_ram_*``,
``kvg_clock_gate``, ``kvg_reset_sync`` and ``kvg_skid`` wrappers.

3.2 Fetch
---------

The walker looks up one cache line every two cycles (compare in one cycle, act
in the next), and demand lookups and prefetches share this slot. It prefetches
lines ``+1`` and ``+2`` of the current descriptor and, when fewer than two of
its lines remain, the first line of the next descriptor in the queue. A
prefetched line never replaces the walker's current line or the line after it
(section 4.4). No line beyond the one that holds the last page of the accepted
descriptors is requested. In practice at most three lines are in flight.

Fetch issue allocates one landing slot for an INT4 page, two consecutive slots
for an FP8 page, and one scale slot with the same number as the first landing
slot. A page whose entry is invalid (code 2) or whose line returned an error
(code 3) takes one slot and issues nothing, so the slots and the bank parity
stay in step with the page queue. One page at a time passes through the address
pipeline (shift, then add), which takes about four cycles per page. The AR
output register serves line requests first, then data bursts, then scale
bursts. Its load enable is ``m_axi_arready`` itself, so no request is offered
twice.

The fetch tracker keeps, for each slot, two flags per burst, a beat counter
and a count of beats taken but not yet written into a macro. That count
falls when a beat enters the macro input registers. The page waits on a
burst from the slot's allocation until its expected last beat, and the
burst is open from its AR transfer until that beat, so a beat on the ID of a
burst still waiting for the AR channel is dropped. The walker likewise holds
a table line in flight from its AR transfer, not from the cycle in which the
AR output register takes the request. A burst closes only on its
expected last beat. An ``rlast`` on any other beat, or none on the last beat,
is error code 5, and the beats that follow an early ``rlast`` keep being
counted and written into the same page. The rest of a faulty burst therefore never
reaches a later page that reuses the ID. A truncated burst never closes, and
its page and slots are held until a core reset. Beats on IDs 36 to 63, or on
an ID with no open burst, are taken and dropped. ``rlast`` is not checked on block-table line beats. A page is
complete when both of its bursts are closed and its count of pending beats is
zero, which shows two edges after the last beat enters the macro input
registers. This holds for a page in error too, so a slot is never reused while
a beat can still arrive for it (section 11.3).

A page carries one error, the first found. An error response takes precedence
over an ``rlast`` mismatch on the same beat. Page errors (codes 2 to 5) are
raised when assembly takes the page, at most one per cycle, so they never wait.
A rejected descriptor (code 1) waits in the descriptor skid buffer while a page
error uses the cycle.

The R port has a two-entry skid buffer. Its registered ready is
``m_axi_rready``. The oldest beat is held while the room flag of the landing
write buffer (four beats) or of the scale staging (eight beats) is low,
whatever the beat's destination. Both flags are registered and count no write
in the same cycle. Block-table lines need no flag, because a line is requested
only while the staging of its line ID is free.

3.3 Corner-turn
---------------

A page is assembled in four passes, one for each group of 32 dimensions. A pass
holds 16 tokens by 16 dimension pairs, and each drain step presents one pair of
dimensions across 16 tokens to the lanes. Lane ``l`` handles token
``l mod 16``. Lanes 0 to 15 take the even dimension and lanes 16 to 31 the odd
dimension of a step. With 16 lanes a pass drains one dimension per step, over
32 steps, and one 256-bit macro word, half a tile word, is written per cycle,
so a page takes 128 cycles.

The corner-turn is one 16 x 16 array of 16-bit cells, each holding the two
codes of one token and one dimension pair (4,096 code flops). It is filled in
place, and the axis alternates from pass to pass:

* Axis 0 holds token ``t`` in row ``t``, and step ``k`` reads column ``k``.
* Axis 1 holds token ``t`` in column ``t``, and step ``k`` reads row ``k``.

A landing read returns one token pair (tokens ``2a`` and ``2a + 1`` of the
group, 512 bits), which fills two lines of the array in one cycle. A pass is
written across the axis that the pass ahead of it is draining, so pair ``a`` of
the next pass may be written once step ``2a + 1`` has been read (step
``4a + 3`` with 16 lanes). Each token's read is a 32:1 multiplexer over its row
and its column.

Two 512-bit return entries sit in front of the array. One of them is the
register at the corner-turn's edge that the landing read path needs anyway.
A return enters an entry four edges after its read request is registered, or
five when the request waits one cycle for the read grant, and is written into
the array one edge later at the earliest. A request must therefore be
registered five or six edges before its pair is written, while the lines it
goes to are still being read, and it would otherwise have nowhere to land. A
request may take an entry that is still full when the entry's pair will be
written into the array by the fourth edge after the request, the earliest edge
at which the new return can arrive, so four pairs can be live (two in the
entries and two in flight). The array and entries hold 5,120 flops, against
about 8,700 for two banks of 4,096 and the edge register.

With 32 lanes a new pass starts every 16 cycles without a bubble for the
following reasons. With the 16 lanes of the package a pass drains in 32
cycles, and the bench shows the passes back to back at 128 cycles per page.

* With 32 lanes the pass ahead frees two lines every two steps, and the landing
  port returns one token pair every two cycles, because reads and writes
  alternate. With 16 lanes the drain frees two lines every four steps.
* Request credit lets each read be registered five or six edges before the
  edge at which its pair is written, so every return is in an entry by the
  time its lines drain.
* A filled first pass held for a release has pairs 0 and 1 of its second pass
  in the entries, and pair 2 has no credit until the drain start is known. The
  credit takes the registered release directly, in the cycle in which it loads
  the start flops, so pair 2 is registered at ``r + 1``. Its return enters an
  entry at ``r + 5`` or ``r + 6``, depending on the grant parity, and it is
  written at ``r + 7``, the first edge at which its lines are free. In the later
  parity this has no spare cycle, but no bubble arises in either parity.
* Pair 7 is written at the edge at which the last step of the pass ahead
  enters the lanes. The next pass reads its step 0 along the other axis in the
  following cycle.

The head of the page queue is checked for completion and taken when its first
pass opens. A pass opens while the pass ahead drains, so completion gates the
landing reads of the next pass and never the drain itself. The take is a
registered pulse. ``slots_free`` pulses when the page's last pass starts to
drain, because all of its landing and scale reads have returned by then. The
four scale words of a pass are read into a staging register before its first
step. An error page reads neither landing nor scale data and drains with mask
0.

The write enable, pair number, axis and drain step are kept in four copies,
one per corner-turn slice of four rows, so the enables that reach the cells and
the read multiplexers start at local flops. The write source is formed ahead
of the array from the entry being written, in eight copies, one for each group
of four dimension pairs of one token parity. Each copy serves 64 bits of the
array input and has its own entry select, token swap, format and group-half
select, 32 flops in all. They are loaded with the array write, so they follow
the pass being filled and never the pass draining. One set of four select
flops driving all 512 bits missed setup by 101.8 ps after placement
(``runs/03-placement-16-lanes.rst``). The synthesis script keeps Yosys from
merging the copies as equal registers. INT4 codes are repacked in each copy
into the low nibbles of the 16-bit cell format, and every cell then chooses
only between its row and its column input by the slice's axis.

3.4 Lanes
---------

Each lane multiplies the 4-bit significand of its code (FP8 with the hidden
bit, or the INT4 magnitude) by the 8-bit significand of the scale, then
normalizes, rounds to nearest even and applies the rules of *Ports, Formats and Registers*,
section 6. The codes enter the lane input registers. Stage 1 decodes the code
and scale and forms the product, stage 2 normalizes and forms the exponent, and
stage 3 rounds and applies the range rules, the special cases and the mask.
Stages 2 and 3 and the result register each hold one step, and the result
register is also the tile buffer's write-data register. All lanes of a pass use
the scale of their own token for that group, loaded at the first step of the
pass.

Each group of four lanes keeps its own drain, first-step, mask, INT4 and
stage-valid flags, loaded at the pass start. The lane input registers load only
during a drain, and a lane's code register only for a token inside the mask,
which holds the lane inputs still whenever a result is not consumed. Each step
carries its own flags down the lane: the token-valid bit (mask and error, since
an error page drains with mask 0) and the INT4 bit are loaded into the lane
input registers with the code, the valid bit moves through stages 2 and 3 with
the data, and the special class of the code and scale is formed in stage 1 and
moves with it. The scale register loads with the first step of a pass. The
last steps of one page and the first steps of the next can therefore be in the
lanes at once.


4. Memories and access schedule
===============================

4.1 Memories
------------

Every macro is a single-port ASAP7 fake RAM behind a wrapper. Each memory's
accesses per FP8 page are given below.

================= ======================== ============================== ========== ==========
Memory            Macros                   Organization                   Writes     Reads
================= ======================== ============================== ========== ==========
Landing buffer    4 x ``fakeram_256x128``  Two 256-bit banks, 16 slots of 64 beats   64 beats
                                           32 beats
Scale buffer      ``fakeram_256x64``       16 slots, word = 4 tokens of   16 words   16 words
                                           one group
Block-table cache ``fakeram7_256x32``      32 lines of 8 entries, tags    8 a miss   1 entry
                                           in flops
Tile buffer       4 x ``fakeram7_64x256``  Two pairs, even and odd        64 words   64 words
                                           dimensions
================= ======================== ============================== ========== ==========

4.2 Landing buffer and its bank function
----------------------------------------

The landing buffer alternates write cycles and read cycles. The read grant
toggles in every cycle from the first edge after reset, whether or not a read
is waiting. A write cycle writes up to two beats, the oldest beat in the
four-beat write buffer for each bank, chosen by an age matrix. A read cycle
reads one beat from each bank for assembly. The read channel
registers the macro outputs in the channel between the macros of a bank and
again at the corner-turn, so data appears three edges after a request is
accepted.

Beat ``b`` of a page goes to bank ``b[0] ^ b[2] ^ p`` for FP8 and
``b[0] ^ b[1] ^ p`` for INT4, at bank address ``((slot * 32 + b) >> 1) mod
256``, where ``p`` toggles for every allocated page. The function serves three
cases:

* Consecutive beats of one burst arrive one per cycle and are written two per
  write cycle, so beats ``2n`` and ``2n + 1`` must go to different banks. The
  ``b[0]`` term does that.
* A read cycle fetches one group of two consecutive tokens, which are FP8
  beats ``4t + q`` and ``4(t + 1) + q`` or INT4 beats ``2t + h`` and
  ``2(t + 1) + h``.
  These differ in ``b[2]`` (FP8) or ``b[1]`` (INT4), so the read pair also
  falls in different banks.
* With eight pages returned round robin beat by beat, ``b[0] ^ b[2]`` alone
  sends beats 3 and 4 of every page to bank 1, 16 beats in a row. The parity
  ``p`` alternates that bank from page to page, so the write buffer of four
  beats drains at one beat per cycle.

4.3 Scale buffer
----------------

A scale beat holds four tokens of every group. It is written as four
group-major words (address ``slot * 16 + group * 4 + quad``) from the scale
staging whenever the port is free. The scale read grant is high in every cycle
out of reset, so pass reads take priority over these writes, and a pass reads
one word per four tokens. Eight staging beats cover two
clustered scale bursts while reads hold the port.

4.4 Block-table cache
---------------------

The cache is direct mapped by line address bits 9:5, with tags (address bits
39:10) and valid bits in flops. A hit reads one entry. A miss requests the line
on one of IDs 32 to 35 when that ID's line staging is free, and the line is
then written into the macro as eight entries. A returned line is written only
where it replaces neither the walker's current line nor, while the descriptor
has another line, the line after it. A line that would replace one of them is
held in its staging if it is the next descriptor's first line, and the walker
can take entries from it there. Any other such line is dropped. A hit on an
entry whose bit 31 is clear is treated as a miss. The line is read again, and
the page takes the entry from the staging, so an entry that is still invalid
gives an error page (code 2).

A line returned with an error response stays in its staging until the walker's
current page uses it. That page is in error with code 3, the staging is freed,
and later pages of the line request it again. ``CTRL.FLUSH`` and a core reset
clear every valid bit. A flush also marks every outstanding or staged line
stale. A stale line is dropped on return and requested again if a page still
needs it. A stale line keeps its ID until it returns, so a flush while lines
are in flight is the case in which all four line IDs can be outstanding.

4.5 Tile buffer and the tile loop
---------------------------------

Tiles alternate between bank pair A and pair B. Each pair holds one tile, with
even dimensions in one macro and odd dimensions in the other. The lanes write a
pair for 64 cycles while the consumer reads the other.

At 68 cycles per page, the first step of tile ``n + 2`` must enter the lanes
136 cycles after the first step of tile ``n``, into the same pair. Tile ``n``
drains for 64 cycles and the consumer reads it for 64 cycles, which leaves 8
cycles for the rest of the loop. Whether a pair is free is not known ahead, so
the drain start is taken from the registered ``tile_release`` and copied into
the start flops of every lane group and corner-turn slice. The corner-turn
holds its filled pass until then.

The loop is divided as below, with ``e`` the edge at which the last step of
tile ``n`` enters the lane input registers and ``r`` the edge at which its
release is sampled.

=========================================================== ========== ======
Step                                                        Edges      Cycles
=========================================================== ========== ======
64 steps of tile ``n`` into the lanes                       e-63 to e  64
Lane stages 2 and 3, result register, macro write           e+1 to e+4 4
(``tile_ready`` is set at the edge of the last macro write)
Consumer sees ``tile_ready`` (first read sampled at e+6)    e+5        1
64 reads, release with the last                             e+6 to r   64
Release copied into the group and slice start flops         r+1        1
First step of tile ``n + 2`` (r+4 at the latest)            r+2
Spare                                                       r+2, r+3   2
Total                                                                  136
=========================================================== ========== ======

The two spare cycles hold when the drain starts on the release, because the
second pass of the tile follows its first without a bubble (section 3.3). The
tile port sets the tighter limit. After a release sampled at ``r`` the next
tile is presented at ``r + 3`` at the earliest. With ``d`` the number of edges
from the rise of ``tile_ready`` to the first sampled read, a consumer that
reads 64 words on consecutive edges and releases with the last one takes
``66 + d`` cycles per tile, with no spare cycle at ``d = 2``. A registered
consumer has ``d`` of at least 2, so sampling its first read two edges after
``tile_ready`` rises is a pin requirement for 68 cycles per page
(*Ports, Formats and Registers*, section 5.3), and ``d = 3`` gives 69. The ``test=peak``
consumer has ``d = 2``. No stage can be added to the loop without using the
spare cycles.

The package sets 16 lanes. A tile then drains for 128 cycles and is still read
in 64, so the loop from tile ``n`` to tile ``n + 2`` takes 128 + 72 = 200 cycles
against the 256 of two pages at 128 cycles, and the lanes set the rate at 128
cycles per FP8 page. The peak goal of 68 cycles scales to 136 at 16 lanes, so
the budget of 8 cycles per loop beyond the lane rate becomes 16.

4.6 Landing capacity
--------------------

A page holds its landing slots from its AR request until its last pass has
read them, which is the read latency plus about 132 cycles. Eight FP8 pages fit
in 16 KB, which covers 8 x 68 = 544 cycles of slot lifetime at the full FP8
rate, so the buffer covers a read latency of up to about 400 cycles (356 ns).
The workload's latency of 150 to 350 cycles stays inside it. At 16 lanes pages
leave every 128 cycles, so eight pages cover 8 x 128 = 1,024 cycles of slot
lifetime and the margin grows.


5. Floorplan
============

5.1 Outline
-----------

The outline was initially sized from the first synthesis at 16 lanes
(``runs/01-first-synthesis.rst``) so that cells and macros fill 52% of a core
1.3 times as wide as it is high. The macro areas from the LEF views are given
below.

=========================== ===== ================ ===========
Macro                       Count Size (um)        Area (um2)
=========================== ===== ================ ===========
``fakeram_256x128``         4     16.72 x 84.00    5,617.9
``fakeram7_64x256``         4     33.25 x 46.80    6,224.4
``fakeram_256x64``          1     16.72 x 42.00    702.2
``fakeram7_256x32``         1     8.36 x 42.00     351.1
Total                       10                     12,895.7
=========================== ===== ================ ===========

The standard cells take 10,995 um2, so the core needs (10,995 + 12,896) / 0.52
= 45,944 um2. At 1.3 to 1 the height is the square root of 45,944 / 1.3, about
188 um, and the width about 244 um. The flow took the same two figures
(``CORE_UTILIZATION`` 52, ``CORE_ASPECT_RATIO`` 0.7692) and snapped the result
to the site and row grid, which gave a core of 244.78 by 188.19 um. At
floorplan the netlist and macros filled 23,975 um2 of it, which is 52.0%. The
die added a margin of 2.16 um (``CORE_MARGIN``) on each side, and the grid
rounded it up to 249.15 by 192.64 um.

The outline was frozen with the RTL from run 12, whose netlist and macros
filled 24,305 um2 at floorplan. The same rule then gave a core of 246.46 by
189.54 um at 52.0% and a die of 250.825 by 193.932 um (48,643 um2). The flow
now sets this frozen outline directly (``DIE_AREA`` and ``CORE_AREA``), so
later RTL is placed inside it and only the utilization moves with the
synthesized area. Sized by the rule, the netlist of release 1.3 would need a
die over the ceiling of 48,650 um2. The core is set 2.16 um inside each edge
of the die and snapped to the site and row grid, which gives the same
246.46 by 189.54 um (46,713 um2), from x 2.16 to 248.62 um and y 2.16 to
191.70 um. In run 25 the netlist and macros of release 1.3 fill 24,416 um2
at floorplan, which is 52.3% of the core, and the die of 48,643 um2 is inside
the ceiling. Coordinates below are from the die origin, so the core starts at
2.16 um.

5.2 Regions
-----------

Data flows from west to east. The regions are not fenced, and the placer puts
each unit near the macro pins and ports that it connects. The regions as
placed in run 25 are given below.

================= ============= ==================================================
Region            x (um)        Contents
================= ============= ==================================================
West strip        2.16 to 17.28 R and AR registers, skid buffers, descriptor queue
Landing row       17.28 to      Two banks, each two macros facing a 10.8 um
                  105.77        register channel. Cache and page walker above the
                                row
Scale buffer      105.79 to     Scale macro at the east end of the row, scale
                  122.51        staging beside it
Centre column     122.51 to     Corner-turn and lanes, 32.64 um wide, with the
                  155.14        core reset synchronizer at its east end
Tile block        155.14 to     Tile macros in two columns facing a 16.2 um
                  237.86        channel, pair A north and pair B south. Write
                                registers, read capture and pair multiplexer in
                                the channel
East strip        237.86 to     Tile port input and output registers, 10.8 um
                  248.62
================= ============= ==================================================

The corner-turn and lanes also use the areas above and below the tile columns,
each about 93 by 47 um. The AXI4-Lite interface, the configuration registers
and the ``lite_clk`` logic lie near their pins on the north edge.

5.3 Macro placement
-------------------

Every macro has its pins on one edge on M4. In R0 that edge faces west, and
mirrored (MY) it faces east, so each macro is oriented toward its logic. The
positions in run 25's database are given below (lower-left corner).

========================= ======== ======= ====== ==========
Macro                     x (um)   y (um)  Orient Pin edge
========================= ======== ======= ====== ==========
Landing bank 0, high half 17.28    54.82   MY     east
Landing bank 0, low half  44.82    54.82   R0     west
Landing bank 1, high half 61.56    54.82   MY     east
Landing bank 1, low half  89.05    54.82   R0     west
Scale buffer              105.79   75.89   MY     east
Block-table cache         44.82    144.19  MY     east
Tile pair A, even         155.14   97.20   MY     east
Tile pair A, odd          204.61   97.20   R0     west
Tile pair B, even         155.14   49.97   MY     east
Tile pair B, odd          204.61   49.97   R0     west
========================= ======== ======= ====== ==========

The landing row runs from y 54.82 to 138.82, centred on the core's height. The
two macros of a bank face each other across a 10.8 um channel that holds the
bank's 512 read-channel flops and their hold buffers, and the two banks abut
back to back. The scale buffer is centred on the row at its east end, with
its pins toward the lanes. The cache sits above bank 0 with a gap of 5.4 um
before snapping to the row grid, and its pins face the page walker. The tile
columns are centred on the core's height. The 16.2 um channel between them
holds 1,024 write and read flops, the pair multiplexer and the hold buffers
of four macros.

5.4 Keep-outs and hold strips
-----------------------------

Rows stop 1.08 um from every macro edge (``MACRO_ROWS_HALO_X`` and ``_Y``).
In front of each pin edge a placement blockage of 50% density keeps room for
five ``BUFx2`` hold buffers per input pin at the fast corner. Its width is the
buffers' area divided by the macro's height and by the density, rounded up to
whole sites and at least 1.08 um. The strips are given below.

=================== ============ ===========
Macro               Input pins   Strip (um)
=================== ============ ===========
Tile buffer         264          4.97
Landing buffer      138          1.46
Scale buffer        74           1.57
Block-table cache   42           1.08
=================== ============ ===========

The strips are removed before detailed placement, because the detailed placer
treats a partial blockage as a full keep-out.

The two asynchronous flops of the core reset synchronizer are fixed before
global placement at x 147.15 and 149.15 um, y 96.93 um, at the east end of the
centre column beside the tile block (``flow/scripts/reset_sync_place.tcl``).
Their second stage gates ``tile_ready`` on the east edge, whose port keeps
311 ps of the cycle, as well as ``desc_ready`` and the AXI4 valid and ready on
the west edge, which keep 489 ps or more. Left to the placer they sat beside
``rst_n`` at the north centre, and the path to ``tile_ready`` missed by
49.6 ps (``runs/02-first-placement.rst``). The lite synchronizer is left to
the placer.

5.5 Pins and layers
-------------------

Pins are spread evenly along their edge, alternating between the two layers
of the edge and centred on routing tracks. The pin groups are given below in
order along each edge.

===== ========== ==============================================================
Edge  Layers     Pins
===== ========== ==============================================================
West  M4, M6     From north to south: descriptors and AR beside the page walker,
                 then the R channel across the landing row
East  M4, M6     From north to south: ``tile_rd_data[511:256]``, the handshake
                 and ``tile_info``, ``tile_rd_data[255:0]``
North M5, M7     From west to east: AXI4-Lite and ``irq``, then the clocks and
                 resets on M7 within 2 um of the centre, then the test ports
===== ========== ==============================================================

Signals route on M2 to M7 and over the macros on M5 to M7. M8 and M9 carry
power only.


6. Clocking
===========

``clk`` enters at the north centre. The register tree is built on M5 wiring with
LVT buffers, and the macros' clock pins hang on the same tree. The insertion
delay was planned at about 300 ps. Port registers keep their arrival within
30 ps of the tree's mean, so no useful skew is given to them, and port budgets
count from that mean.

``lite_clk`` is ``clk``'s source divided by two and is timed as a synchronous
clock. Its tree is built to the same insertion delay as the ``clk`` tree. A
short ``lite_clk`` tree against a 300 ps ``clk`` tree would cost hold buffers on
every crossing bit at the fast corner and about 240 ps of setup in the other
direction. Each unit has an RTL clock gate (section 9.3) placed near the root of
its branch, so the gated branches are balanced by the tree like any other.

The mean ``lite_clk`` arrival must lie within 30 ps of the mean ``clk``
arrival at both corners. The insertion delays of run 23 (release 1.2),
measured with ``make clock-insertion`` on the routed database with its
extracted parasitics, are given below. They are late arrivals with the 5%
derate at the clock pins of every flop, with both clock ports driven by
``BUFx4_ASAP7_75t_L``.

======== ========== ========= ========= ============= ==============
Corner   ``clk``    ``clk``   ``clk``   ``lite_clk``  ``lite_clk``
         mean       min       max       mean          after ``clk``
======== ========== ========= ========= ============= ==============
SS       413.2 ps   305.0 ps  505.8 ps  396.4 ps      -16.8 ps
FF       242.6 ps   176.8 ps  298.8 ps  229.0 ps      -13.7 ps
======== ========== ========= ========= ============= ==============

The gap meets the 30 ps limit at both corners. The tree stage balances
``lite_clk`` 26 ps ahead of the ``clk`` mean on placement parasitics, because
extraction makes the long ``clk`` tree faster than the placement estimate.
Balanced without the lead, run 12's ``lite_clk`` came out 35.4 ps after
``clk`` at SS. The ``clk`` insertion delay is
longer than the 300 ps planned. It is given for information and has no
limit.


7. Reset
========

Each domain has one ``kvg_reset_sync``. Its first two flops assert
asynchronously and release on the second rising edge. The output of the
second flop gates the domain's valid and ready outputs, so they fall while the
reset pin is low. Two more flops without asynchronous clear follow, so the
functional reset asserts and releases on a timed edge and never reaches some
bits of a register bank before others. The rest of the logic uses the
functional reset synchronously, on control state only. Wide data registers
have no reset.

In test mode the functional reset follows the reset pin through a bypass, so
the tester controls it directly. The output gates take the second flop alone,
without the bypass, in both modes. In test mode the second flop still asserts
with the pin and releases on the second edge. This keeps one gate between the
flop and the wire to ``tile_ready``, whose path missed the tile port's 311 ps
by 73.8 ps with the bypass in it (``runs/03-placement-16-lanes.rst``). The
core synchronizer's asynchronous flops are fixed beside the tile block for the
same path (section 5.4). The two asynchronous flops of each domain are the
only flops outside the scan chains.

The first accepting edges, the effect of a reset of one domain alone and the
configuration copy are specified in *Ports, Formats and Registers*, section 8.

7.1 Reach of the asynchronous resets
------------------------------------

The reset pins and the outputs of each synchronizer's first two flops change
between clock edges. A flop D pin or clock-gate enable that one of them
reaches through logic can capture a value that moves at its edge, so each such
pin must be listed with its reason. No flop outside the synchronizers is
cleared or set asynchronously. With ``test_mode`` low, each reset pin reaches
only the first two flops of its own synchronizer, and ``lite_reset_n_async``
and ``core_reset_n_async`` reach only the first timed flop and the valid and
ready gates of the outputs. The gates reach ports only and are not listed.

In functional mode the AXI4-Lite request skids see the requests as they come,
also after ``lite_rst_n`` falls. The ready outputs are low from the fall, so
no request is taken at the pins. A request that a skid takes after the fall
acts at the second ``lite_clk`` edge (edge LA) at the earliest, when the
functional reset is asserted, and the reset clears it with the skids. In test
mode the skids see a request only while ``lite_reset_n_async`` is high. There
the functional reset follows the pin and is released at once, while the ready
gate opens at the second edge after the pin rises, so without the gating a
skid could take a request that the pins have not accepted.

``make reset-structure`` follows each reset pin and the outputs of each
synchronizer's first two flops forward through the combinational cells of the
synthesized netlist, with ``test_mode`` held low and the cell functions read
from the liberty files. It stops at ports and at the pins of flops, latches,
clock gates and macros. A flop outside the synchronizers that one of these
nets clears or sets changes its outputs between edges too, so the check goes
on from them, and a row for a pin reached that way names that flop's output.
The check fails on any pin it reaches that no row lists, on any asynchronous
clear or set driven from a synchronizer flop that no row lists, and on a row
that it cannot read. In test mode the bypass passes each reset pin to the
synchronous clears of the control state, which is its purpose. That reach is
reported but not judged, because the tester drives the pins at known times.

The pins that the asynchronous nets may reach are given below. Registers and
nets are named as in the synthesized netlist, where a flop's output is its
register name without ``_reg``.

======================= =============================================== ====================================
Asynchronous net        Reached pin                                     Reason
======================= =============================================== ====================================
``u_core_reset.meta_n`` ``core_reset_n_async_reg`` D                    Second flop of the core synchronizer
``core_reset_n_async``  ``u_core_reset.timed1_n_reg`` D                 First timed flop, which retimes the
                                                                        assertion for the functional reset
``u_lite_reset.meta_n`` ``lite_reset_n_async_reg`` D                    Second flop of the lite synchronizer
``lite_reset_n_async``  ``u_lite_reset.timed1_n_reg`` D                 First timed flop, which retimes the
                                                                        assertion for the functional reset
======================= =============================================== ====================================


8. Modes
========

Two modes are timed. In ``func`` both ``scan_en`` and ``test_mode`` are low. In
``shift`` both are high and both clock ports run at 200 MHz in phase. Every
clock gate takes its test enable from ``scan_en``, so every flop shifts in
``shift``.

After floorplan every flop except the asynchronous reset stages is replaced by
a scan flop (``SDFH``) of the same drive and threshold voltage. After global
placement the scan flops are stitched by location into eight chains, and again
in clock-group order after the clock tree. The netlist of run 23 has 19,459
scan flops in chains of 2,432 or 2,433, and ``make scan-sim`` shifts a
pattern through every chain in 2,689 cycles without a mismatch.
Chain 0 holds the ``lite_clk`` flops and changes to ``clk`` once, through one
``DLLx1`` lockup latch. Every other chain holds ``clk`` flops only. The four
asynchronous flops of the two reset synchronizers are in no chain.


9. Power
========

9.1 Supply and grid
-------------------

The supply is VDD and VSS. The grid as built (``flow/scripts/pdn.tcl``) is
given below.

========= ============ ========== ================================================
Layer     Width (um)   Pitch (um) Use
========= ============ ========== ================================================
M1, M2    0.018        0.54       Cell rails along the rows
M5        0.120        5.4        Straps over the core
M6        0.288        10.8       Straps over the core
M5        0.120        2.16       Straps over each macro, on its M4 supply bars
M8, M9    2.000        10.8       Mesh. The M9 straps are the block's supply pins
========= ============ ========== ================================================

Run 12 was built with an earlier grid, with M5 at a 10.8 um pitch and M8
and M9 straps of 1.6 um at 21.6 um.

The fakeram supply pins are M4 bars across the whole macro, and the denser M5
straps over each macro pick them up and meet the core grid's M6. The supply
enters at bump sites on a 50 um grid with VDD and VSS alternating. The core
holds about 5 by 4 sites, about 10 for each net. For analysis each site
feeds the M9 straps of its net under its 16 um pad, at points every 2 um along
each strap (``make bump-sources``).

9.2 Static IR drop
------------------

The limit is 3% of the supply per rail (19 mV at 0.63 V), taken as the block's
whole share because the chip supplies it from bumps directly above. The loads
are the 256x128 and 64x256 macros at 5 mW each, the 256x64 and 256x32 at 3 mW
each, which is 46 mW, and the cells from the power analysis of the workload
run. The cells were planned at about 45 mW and draw less at full load
(section 9.3). With the macros' estimated 46 mW the block draws about 81 mW,
about 129 mA at 0.63 V or about 13 mA per VDD site. The landing row draws
the largest current in one place, 20 mW or about 32 mA on 5,618 um2. By area
the block-table cache (3 mW on 351 um2, 8.5 mW per 1,000 um2) and the scale
buffer (4.3) are denser than the landing row (3.6), but their currents are
small. The grid is uniform over the core, with the denser M5 straps over
every macro.

Sign-off's ir check on the routed database of run 23, with the bumps fed
along their pads at points derived from its floorplan, is given below. The
drops in mV are of the 0.7 V at which sign-off analyses the grid. Both rails
meet the limit. The worst drop on VDD lies at a clock buffer at x 215.03,
y 48.87 um, with 0.3 mV to spare, and that on VSS at the odd macro of tile
pair A.

======== ================== ========
Rail     Worst drop         Limit
======== ================== ========
VDD      2.95% (20.7 mV)    3%
VSS      2.04% (14.2 mV)    3%
======== ================== ========

Run 12, with the earlier grid of section 9.1, read 4.47% on VDD and 4.72% on
VSS, with the worst drop beside the clock root at the die's centre.

9.3 Clock gating and operand isolation
--------------------------------------

Clock gating has two levels. A ``kvg_clock_gate`` switches each unit by its
busy state, and below it synthesis gates every register bank that has an
enable. At least 90% of flops sit behind a gate, and in the database of run 23
19,268 of 19,463 do (99.0%, ``make clock-gating-share``). The RTL gates, their
enables and the flops that they switch are given below.

=========================== ======================================== ==================================
Gate                        Enable                                   Flops switched
=========================== ======================================== ==================================
Page walker                 Busy, or a flush, or reset               All of the walker
Fetch tracker               Busy, or a slot allocation, or reset     Per-slot state and pending counts
Landing buffer              Busy, or a beat offered, or a read       Write buffer, macro inputs, read
                            accepted, or reset                       channel and the macros' clock
Scale path                  Busy, or a beat offered, or a read       Staging, macro inputs, read
                            accepted, or reset                       channel and the macro's clock
Corner-turn                 Any token pair requested and not yet     Return entries and the code array
                            written into the array
Group of four lanes         The group's drain flag or any of its     The four lanes' data registers
                            stage-valid flags
Tile buffer                 A write, a read issue or read stages 1   Read stages and the macros' clock
                            and 2
Core control bank           Reset, a configuration load or any       Configuration copy, ERR_INFO and
                            counted event                            the counters
=========================== ======================================== ==================================

The state that opens a gate, or that must move while a gate is closed, stays
on the free-running clock. That covers the landing and scale grant flops, the R
and descriptor skid buffers, the tracker's burst count, the descriptor queue,
fetch issue, the assembly sequencer, the corner-turn's slice copies of write
enable, pair, axis and drain step, every lane group's drain, first-step, mask,
INT4 and stage-valid flags, the tile buffer's write registers and the tile
port. The drain reads the code array through multiplexers, so it needs no
clock on the array, and a pass drains correctly while the corner-turn gate is
closed. Where a register on the free-running clock has an enable, it is
written only when a transfer is accepted or its state moves, so that the
synthesis gate in front of it is closed at idle. A data register that is read
only with its valid flag keeps its last value. Synthesis does not gate a
register whose reset overrides its enable, so such a register takes its reset
under the enable.

The R skid buffer's data entries are the exception, because an enable taken
from ``m_axi_rvalid`` cannot meet setup at their gate. The gate's copies sit
high in the tree and are clocked well before the port registers whose mean
arrival the 400 ps input budget is counted from, and run 14 missed setup on
them by 36.3 ps. The entries therefore load in every cycle in which they are
empty or moving while a read burst is outstanding, whether or not a beat is
accepted, and an entry that took no beat is never read. The fetch tracker
counts bursts from their AR handshake until it, or the walker for a table
line, closes each one at its expected last beat, and registers whether the
count is above zero. At most 36 bursts are outstanding (16 data, 16 scale and
4 lines), so the count has six bits. The count and its flag have no enable,
because one would put ``m_axi_arready`` on a gate. At idle the count is zero
and the skid's gate is closed. A beat accepted while no burst is outstanding
has no burst open on its ID, and the skid drops it (*Ports, Formats and
Registers*, section 4.4). Two RTL assertions in the tracker check that every beat on an
ID whose burst is open arrives while the count is above zero, and that the
count is zero whenever nothing is open.

The lite domain has no clock gate. The operand isolation of the lanes
(section 3.4) is measured by the quarter-load run. Idle power must be at most
15% and quarter-load power at most 40% of the workload figure.

The standard-cell power of the three loads on the routed netlist of run 23,
at the typical corner with extracted parasitics (``make power-loads``), is
given below.

============ ============== ============= ========== ========
Load         Standard cells Share of full Limit      Result
                            load
============ ============== ============= ========== ========
Workload     35.25 mW       100%
Idle         4.19 mW        11.9%         15%        Met
Quarter      12.69 mW       36.0%         40%        Met
============ ============== ============= ========== ========

The macros are not in these figures. At full load they are estimated at the
46 mW of section 9.2. Every macro power is an estimate, because the SRAM Liberty
models exist only at the typical corner. At idle the ungated ``clk`` tree
draws 2.61 mW of the cells' 4.19 mW. Run 13, whose registers on the
free-running clock reloaded at every edge (the skid buffers' main entries
and the page queue's head entries), kept their gates open and read 5.17 mW
at idle, 15.5% of its full load. Those registers now load only on an
accepted transfer or a change of state, as described above.


10. Timing plan
===============

10.1 Register budget
--------------------

The budget of a register-to-register path at the slow corner is derived below.

================================================== =========
Item                                               ps
================================================== =========
Clock period                                       889
Setup uncertainty                                  -25
Scan flop clock-to-output and setup (SS, LVT)      about -110
Derate of 5% on data and unshared clock            about -50
Logic and wire                                     about 700
================================================== =========

At 15 to 25 ps per ASAP7 gate this is 28 to 47 gate delays. Wire takes a
large share at this node, so the RTL is written for about 20 to 25 levels of
simple logic, fewer where a net fans out to hundreds of flops. Such enables are
registered and replicated.

10.2 Port budgets
-----------------

External delays count from the mean clock arrival at the port registers. The
internal share of each port is given below.

==================== ========== ========= ================
Interface            External   Internal  Clock
==================== ========== ========= ================
AXI4 read manager    400 ps     489 ps    ``clk``
Descriptors          356 ps     533 ps    ``clk``
Tile read port       578 ps     311 ps    ``clk``
AXI4-Lite, ``irq``   889 ps     889 ps    ``lite_clk``
==================== ========== ========= ================

Every port has one register next to its pin, so the internal share holds only
the pad wire, one flop and the uncertainty.

10.3 Known risks
----------------

1. The scale broadcast, the pass stall and the clock-gate and isolation enables
   reach all lanes and the corner-turn. Completion is checked when a page's
   first pass opens, one pass ahead of its drain, and gates only the landing
   reads. The drain start comes from the registered release, copied into the
   start flops of every lane group and corner-turn slice (sections 3.3 and
   4.5).
2. Landing reads fan 512 bits from four macros. Read data is registered in the
   macro channels and again at the corner-turn's edge.
3. The tile read port has 311 ps on each side of its registers. The input and
   output registers sit in the east strip and the macros at the east edge. Of
   the four cycles from sampled request to data, one is spare for the distance
   from the channel to the strip. The reset gate of ``tile_ready`` comes from
   the core reset synchronizer, which is therefore fixed beside the tile block
   (section 5.4).
4. The lanes have a 4 by 8 bit significand multiply. Three stages leave room
   for normalization and rounding.
5. The corner-turn's write-source selects reach all 512 bits of the array
   input. They are copied eight times (section 3.3).

10.4 Threshold voltage
----------------------

Flops, clock buffers and logic are LVT. SLVT is used only by timing repair and
is held to 28% of cells. The database of run 23 has 3,230 SLVT cells of
89,462 (3.6%, ``make vt-share``).


11. Verification
================

11.1 Testbench
--------------

The specification and a SystemVerilog reference model (``tb/kvg_ref_model.sv``)
come first. The self-checking testbench is written from *Ports, Formats and Registers* by
someone other than the RTL's author, and the model gives its expected tiles.
The memory model returns beats out of order across IDs. The runs are given
below.

================== ==============================================================
Run                Cases
================== ==============================================================
``workload``       Mixed FP8 and INT4, latency 150 to 350 cycles, reordered returns
                   with stretches interleaved beat by beat across eight pages and
                   clustered scale bursts. Reports ``sustained_page_cycles``,
                   ``lanes`` and ``rstall_cycles`` (``RSTALL_COUNT``)
``peak``           FP8, fixed latency, warm cache, consumer reading from the
                   second edge after ``tile_ready`` and releasing with its last
                   read. Reports ``peak_page_cycles``
``idle``           Register reset values, base bits that read 0, byte strobes,
                   read-only and unmapped offsets, writes streamed with W ahead
                   of, with and behind AW, reads queued behind a held response,
                   then enabled with no descriptors for 3,000 cycles
``idle_wake``      An idle stretch of 300 to 500 cycles after reset and another
                   after a drained workload, each followed by a descriptor, an
                   AXI4-Lite read and an AXI4-Lite write on random cycles. Each
                   must transfer at the first edge at which it is offered, as
                   must the first R beat
``quarter``        One-page descriptors at a quarter of the peak page rate
``special``        Every special code and scale value of the dequantization
                   rules, pages at tokens 65,280 to 65,535, addresses that wrap
                   at 2^40, and every base bit set with the smallest shifts,
                   with at least 16 bursts ending on a 4 KB boundary
``errors``         Error codes 1 to 5 with ``ERR_INFO`` after each and no fetch
                   for a rejected descriptor, error beats on consecutive cycles
                   and in every landing slot, an error on the first beat of a
                   burst whose rest comes 1,200 cycles later, an early ``rlast``
                   with the ID reused at once, a W1C with an event between its
                   AW and W, and a last tile released at the edge at which a
                   rejected descriptor transfers and up to two edges either side
``core_reset``     Core reset in mid-traffic with a descriptor held on the port,
                   counters read during the reset, transfer at C6 and port
                   accesses from C1 that must be dropped, ``rst_n`` falling one
                   to three cycles after a release and with a tile half read,
                   and a truncated burst that holds its page until the reset
``lite_reset``     Lite reset in mid-traffic with ``desc_valid`` held, transfer at
                   L6, configuration writes while enabled, re-enable with a new
                   base while descriptors are queued and a tile is held, and a
                   lite reset while idle after one flush, after which the cached
                   lines still hit
``backpressure``   ``m_axi_arready`` with gaps, held low and held high,
                   ``s_axil_bready`` and ``s_axil_rready`` held low and toggled,
                   gaps in R data, a slow consumer reading in random order
``release``        Consumer that reads and releases in the two cycles after each
                   release, reads and releases with no tile presented before the
                   first tile and after the last, STATUS with a tile held
``bt_cache``       Entries appended between descriptors, a valid entry rewritten
                   with and without a flush, flushes with one and three lines in
                   flight, four table lines returned back to back, prefetch of
                   lines +1 and +2 and its stop at the last accepted page, error
                   lines ahead of the walker and after a flush, and 180 lines of
                   block tables new to the cache, three in flight at once, in
                   batches that each drain from about 30 open bursts. Then three
                   descriptors on consecutive edges whose tables' second lines
                   share the cache index of the next table's first line, at a
                   fixed latency of 200 cycles, in which each of the six lines
                   must be requested exactly once (``BT_MISS_COUNT``)
================== ==============================================================

One more run, ``workload_clash``, is built at 32 lanes by ``make bench-lanes``
and is not among sign-off's runs. It keeps the workload's latency, interleave
and clustered scale bursts, and places each descriptor's table at random with
its first line at the cache index of the previous table's last line and another
tag. Three fixed draws (24 descriptors of 8 pages, and two of 12 descriptors of
16 pages) must each average at most 72 cycles per page from page 4 on.

Every run checks each tile word against the model, ``tile_info``, the
``tile_ready`` turnaround, the registers after each phase, one burst per ID,
burst alignment, no burst across a 4 KB boundary, no table line outside the
accepted descriptors and one response per AXI4-Lite request. The bench reads
``lanes`` from the ID register. Whenever a valid is low, the payload behind it
is driven with random values (``desc_data``, the R payload, the AXI4-Lite
addresses, data and strobes), and so is ``tile_rd_addr`` while ``tile_rd_en``
is low. Five conditions are checked by RTL assertions rather than by the bench: no
read of the pair being written and no write to the presented pair in
``kvg_tile_buffer``; in ``kvg_skid``, that an edge with no output transfer
leaves both data entries as they were while no input is accepted (for the R
skid, while no read burst is outstanding); and in ``kvg_fetch_tracker``, that
a beat on an open ID arrives only while a burst is outstanding and that the
burst count is zero once nothing is open. Mutant runs ignore assertions, so
a fault that only an assertion sees survives there. In the idle stretches of ``idle`` and
``idle_wake`` no input is valid, so nothing is accepted. There the bench
checks that ``desc_ready``, ``m_axi_rready`` and the AXI4-Lite ready outputs
stay high. Four table lines outstanding at once
are reached only when a flush leaves stale lines in flight. Power for the three
loads comes from the activity of ``workload``, ``idle`` and ``quarter`` on the
final netlist.
Mutants run from the first landing whose testbench passes and coverage from RTL
freeze.

11.2 Results
------------

The bench figures below come from the testbench on the RTL of release 1.2
with 16 lanes, as run by sign-off in run 23. The page times are scaled by
16/32 before they are compared with the goals, which are written for 32
lanes.

========================== ====== ============ ============ ===================
Figure                     Goal   At 16 lanes  Scaled       Run
========================== ====== ============ ============ ===================
``peak_page_cycles``       68     128          64           ``test=peak``
``sustained_page_cycles``  72     128          64           ``test=workload``
``rstall_cycles``                 64                        ``test=workload``
``lanes``                         16                        ID register
========================== ====== ============ ============ ===================

In the same run, code coverage is 99.8% of lines (1,226 of 1,228) and 98.7%
of branches (620 of 628), and the bench catches 30 of 30 drawn mutants and
20 of 20 in control logic.

The first synthesis is given below (``runs/01-first-synthesis.rst``). Cell
area is the standard-cell area without the macros.

======== ======== ======== ========== ============ ==============
LANES    Commit   Cells    Flip-flops Clock gates  Cell area um2
======== ======== ======== ========== ============ ==============
32       7a75e04  88,464   20,810     305          12,170
16       a927b29  79,442   19,318     267          10,995
======== ======== ======== ========== ============ ==============

The placement runs are given below. Both were timed at the slow corner after
global placement, with ideal clocks and placement parasitics, before any
repair.

=========================== ========================= =========================
Figure                      Run 02 (32 lanes)         Run 03 (16 lanes)
=========================== ========================= =========================
RTL commit                  7a75e04                   6f79ba3
Core                        250.24 x 192.24 um        244.78 x 188.19 um
Utilization at floorplan    52.1%                     52.0%
Global placement            1,109 s                   839 s
WNS at SS                   -49.6 ps                  -101.8 ps
TNS at SS                   -0.059 ns                 -10.1 ns
Worst path                  Core reset synchronizer   Corner-turn write-entry
                            to ``tile_ready``         select, 334 endpoints
=========================== ========================= =========================

Run 02 led to the fixed placement of the core reset synchronizer, which run 03
includes. Run 03 led to the select copies of section 3.3 and to the output
gate of section 7, which it does not include. Its one other failing endpoint
is ``tile_ready`` at -73.8 ps. The floorplan check (``scripts/check_floorplan.py``)
passes on the placed database of run 03. ``make ci`` took 1,525 s (25
minutes) on a clean checkout at commit 0382bf6, against the 20 minutes aimed
at.

Run 04 placed the RTL with the select copies and the new output gate (commit
93ee33f) and met setup at SS after global placement, with a WNS of +7.2 ps
and 34.5 ps of slack on ``tile_ready``. The floorplan check passes on its
database.

Run 22 laid out the RTL of release 1.2 from synthesis. Run 23 took its
routed database through a timing ECO of threshold-voltage swaps, the
port-buffer stage and a second timing ECO. The port-buffer stage added one
``BUFx4`` at ``scan_in[3]`` and one ``BUFx8`` clock repeater before the four
corner-turn flops ``slice_write[0..3]``, which lie 105 to 113 um from the
tree buffer ahead of it, ``clkbuf_3_0_0_clk_regs``, on the far side of the
tile buffer's SRAM stack. Release 1.2's database is run 23's (variant
``base_port_eco``). Sign-off ran on it with ``--record`` in both modes at
SS, TT and FF with extracted parasitics and passed 29 checks; frozen,
antenna, levels, faults and record do not apply. Run 24, one ``make
signoff`` in a clean checkout of commit e705935, rebuilt the same database
(the same DEF, netlist and views) and passed sign-off under ``--release``
with 30 checks, the record among them, so release 1.2 is signed off.
Releases 1.0, 1.1 and 1.2 are recorded in *Run 18: one make signoff from a
clean checkout, 1.0*, *Run 21: one make signoff from a clean checkout, 1.1*
and *Run 24: one make signoff from a clean checkout, 1.2*. The results of run 23 are given below,
and the cell counts, the clock insertion delay, the static IR drop and the
power at the three loads are given in sections 3.1, 6, 9.2 and 9.3.

=============================== ======================================== =========================
Figure                          Run 23 (``base_port_eco``)               Goal
=============================== ======================================== =========================
Setup                           +12.7 ps at SS (descriptor skid          no violation
                                ``skid_data[53]`` to a clock-gate
                                enable), +116.7 ps at TT, +157.0 ps at
                                FF
Hold                            +16.6 ps at SS, +12.0 ps at TT, +4.0 ps  no violation
                                at FF (estimate, typical-only SRAM
                                model), landing row ``bank_data`` to its
                                SRAM's write data
Port registers against the      32.4 ps at SS, 22.8 ps at TT, 22.2 ps    at most 44.45 ps
mean clock arrival              at FF, 22.8 ps on ``lite_clk`` at SS     (``lite_clk`` 88.9 ps)
Clock-pin slew                  56.7 ps at TT                            at most 60 ps
                                (``u_core_ctrl.flush_seen_reg``), 0 of
                                19,464 pins over
Electrical                      Pass: slew 301.4 ps at SS, capacitance   at most 320 ps, fanout
                                15.2 fF at FF, fanout 64. Port buffers   64, every port buffered
                                pass
Detailed route                  0 violations: run 22's route after 7     no violation
                                iterations, the port-buffer stage's
                                incremental route after 2
Wire length                     804,349 um
DRC, sign-off deck              No marker in any judged rule             none beyond a stock block's
LVS                             Passes, 7 of 7 items                     clean
Logic checks                    Pass (rtl, equiv, gatesim, crossings,    pass
                                structure)
=============================== ======================================== =========================

Before the ECOs, run 22's flow corner report on the routed database met
setup (+12.7 ps at SS) and read hold -2.6 ps at FF on 6 endpoints. The
first timing ECO of run 23 made 67 swaps: 17 clock cells for 10 port
registers (among them the head of scan chain 3, from 59.6 ps before the mean
clock arrival of the port registers to 15.4 ps before it), a faster flavour
for ``clkbuf_3_0_0_clk_regs``, and 49 cells that restored the 4 ps hold
margin of 44 endpoints at FF. The second made 2, for two late port
registers. The clock repeater was added because the four ``slice_write``
clock pins read 64.5 ps at TT in run 22. Behind it they read 43.2 to
44.2 ps at TT, and their clock arrives 22.3 ps later at TT than in run 22
(sign-off's arrival at ``slice_write[3]``: 297.6 ps against 275.3). The
deck ran on 104 of the die's 520 windows and found 41,314 markers in 14
rules that stock blocks break too.

11.3 Model checking of the fetch tracker
----------------------------------------

The fetch tracker's protocol is model-checked in Murphi (``formal/``,
``make model``) before its RTL. Both models run at the smallest size at which
requests collide: two landing slots of one page each, data and scale bursts on
four IDs, bursts of two beats. The results are given below.

===================================== ========= ============ ==========
Model                                 States    Time         Result
===================================== ========= ============ ==========
``fetch_tracker_messages.m``          43,024    1 s          No error
``fetch_tracker_pipeline.m``          149,896   about 110 s  No error
===================================== ========= ============ ==========

The times are with four threads. Most of the pipeline model's time goes to the
liveness check.

The message model has AR issue per ID, R beats from any open ID in any order,
error responses on any beat, in-order take and release by assembly, the ring of
slots with invalid-entry pages, and one block-table line with software rewrites
and flushes. An R beat that the tracker's state does not expect is an error. It
checks ownership (a beat lands only in the slot of the page that issued the
burst), data (each beat is written once, with the right beat number), order
(pages are taken and freed in order, a page without error completes only after
every beat is written), that a cache hit never returns a line older than the
last flush, and, as liveness, that the ring can always drain and a waiting walker
is always served.

The pipeline model runs one rule per clock edge with the R skid buffer, the ID
table (open flag and beat counter per ID), the completion counters, the write
buffer of four beats, scale staging, the macro input registers, the read and
write alternation, the registered page queue head and the AR register. It
checks that each beat lands once at bank ``b[0] ^ p`` and the slot's address,
that reads return the owning page's beats, that a page shows complete only
after every data and scale beat is in a macro, that the registered head matches
the page that assembly takes, that slots free in order, and that the pipeline
can always drain.

The models leave out FP8 pages of two slots and the ring wrap of such a page,
the ``b[1]`` and ``b[2]`` terms of the bank function (bursts have two beats),
four line IDs and prefetch, appended entries, rlast faults, resets and the
assembly lookahead to the next page. At this size the four-beat write buffer
can hold every data beat in flight, so its full stall is not reached. The
scale staging (cut to two beats) does fill and stall. The testbench covers
what the models leave out.

Three rules were decided while writing the models, and the RTL follows them:

* A page with an error response completes only when both of its bursts are
  closed. With the page completed at its first error, the message model found a
  page whose scale burst returned an error on its first beat, was taken and
  freed, and whose second beat then arrived for a free slot, and a new page
  would reuse the slot and its ID. The ``errors`` run has this case for a
  data and a scale burst.
* A page is complete only when its beats are written into the macros, not when
  they enter the write buffer. Counting at the buffer gave a take before the
  data was written in the pipeline model.
* The registered page queue outputs are computed from the queue after the take
  at the same edge, and completion is read from the counters before the edge,
  so a page shows complete one cycle after its last write.

With the stale mark of a flushed line request removed, the message model finds
the stale-line case of section 4.4 in seven steps. It passes with the mark.
