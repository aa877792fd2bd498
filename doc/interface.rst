.. ------------------------------------------------------------------
.. interface.rst    ports, formats and registers of kv_gather
.. ------------------------------------------------------------------

=======================================
kv_gather: Ports, Formats and Registers
=======================================

This document gives everything that can be seen at the pins of ``kv_gather``
and in its registers. The block takes gather descriptors, walks a sequence's
block table, reads each page of FP8 or INT4 codes and its BF16 scales over an
AXI4 read manager, and presents each page as a BF16 tile of 16 tokens by 128
dimensions on a fixed-latency read port. Software configures it over AXI4-Lite.
Every figure that a testbench needs is stated here once. The internal design is
in *Specification and Plan*.


1. Ports
========

Every output is driven by a register, the valid and ready outputs through the
reset gate of section 8.2. Every input enters a register of its port directly,
through that port's skid logic, or as the load enable of an output register
(``m_axi_arready``, ``s_axil_bready``, ``s_axil_rready``). The only exception is ``scan_out``, which is the end of a scan chain. It is
tied low in the RTL, follows the last flop of its chain once the chains are
stitched, and carries no meaning outside shift mode.

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
``clk``        in    1     Core clock, 1,125 MHz (889 ps)
``rst_n``      in    1     Core reset, active low, asserts asynchronously. Also the
                           ARESETn of the AXI4 read interface
``lite_clk``   in    1     ``clk`` source divided by two. Its rising edges coincide
                           with every second rising edge of ``clk``
``lite_rst_n`` in    1     Lite reset, active low, asserts asynchronously. Also the
                           ARESETn of the AXI4-Lite interface
``scan_en``    in    1     Scan shift enable, low in functional mode
``test_mode``  in    1     Bypasses the synchronization of the functional resets,
                           low in functional mode
``scan_in``    in    8     Scan chain inputs
``scan_out``   out   8     Scan chain outputs
============== ===== ===== ==========================================================

1.2 Gather descriptors
----------------------

The descriptor port is a valid/ready channel on ``clk``. A transfer takes place
at a rising edge at which both ``desc_valid`` and ``desc_ready`` are high.
``desc_valid`` may fall without a transfer, and the offer is then not taken.

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
``desc_valid`` in    1     Descriptor offered
``desc_ready`` out   1     Descriptor can be accepted (section 8.3)
``desc_data``  in    64    Descriptor (section 2.1)
============== ===== ===== ==========================================================

1.3 AXI4 read manager
---------------------

The read manager is an AXI4 read interface on ``clk`` with 40-bit addresses,
6-bit IDs and 256-bit data. It has no write channels and no AxPROT, AxCACHE,
AxLOCK, AxQOS or AxUSER signals.

================== ===== ===== ======================================================
Port               Dir   Width Description
================== ===== ===== ======================================================
``m_axi_arvalid``  out   1     Read address valid
``m_axi_arready``  in    1     Read address ready
``m_axi_araddr``   out   40    Byte address, 32-byte aligned
``m_axi_arid``     out   6     Transaction ID (section 4.1)
``m_axi_arlen``    out   8     63 (FP8 data), 31 (INT4 data), 3 (scales), 0 (table line)
``m_axi_arsize``   out   3     Always 5 (32 bytes per beat)
``m_axi_arburst``  out   2     Always 1 (INCR)
``m_axi_rvalid``   in    1     Read data valid
``m_axi_rready``   out   1     Read data ready (section 4.3)
``m_axi_rdata``    in    256   Read data
``m_axi_rid``      in    6     ID of the beat
``m_axi_rresp``    in    2     OKAY (0). Any other value marks an error
``m_axi_rlast``    in    1     Last beat of a burst
================== ===== ===== ======================================================

1.4 Tile read port
------------------

The tile read port sits on the east edge and runs on ``clk``.

==================== ===== ===== ====================================================
Port                 Dir   Width Description
==================== ===== ===== ====================================================
``tile_ready``       out   1     A tile is presented
``tile_info``        out   36    Description of the presented tile (section 5.1)
``tile_rd_en``       in    1     Read request
``tile_rd_addr``     in    6     Word address ``a`` (dimensions 2a and 2a+1)
``tile_rd_data``     out   512   Read data (section 5.2)
``tile_release``     in    1     One-cycle release of the presented tile
==================== ===== ===== ====================================================

1.5 AXI4-Lite subordinate and interrupt
---------------------------------------

The register interface is an AXI4-Lite subordinate on ``lite_clk`` with 12-bit
byte addresses and 32-bit data. Address bits 1:0 are ignored, so every byte
address selects the register of its word. It has no AxPROT signals.

======================================================== ===== ========================
Ports                                                    Dir   Width
======================================================== ===== ========================
``s_axil_awvalid``, ``s_axil_awaddr``                    in    1, 12
``s_axil_awready``                                       out   1
``s_axil_wvalid``, ``s_axil_wdata``, ``s_axil_wstrb``    in    1, 32, 4
``s_axil_wready``                                        out   1
``s_axil_bvalid``, ``s_axil_bresp``                      out   1, 2
``s_axil_bready``                                        in    1
``s_axil_arvalid``, ``s_axil_araddr``                    in    1, 12
``s_axil_arready``                                       out   1
``s_axil_rvalid``, ``s_axil_rdata``, ``s_axil_rresp``    out   1, 32, 2
``s_axil_rready``                                        in    1
``irq``                                                  out   1
======================================================== ===== ========================

``irq`` is a level on ``lite_clk``, high while ``(IRQ_STATUS & IRQ_ENABLE) != 0``,
one register stage after the status changes. The unit accepts AW and W in the
same or in different cycles and answers each write with one B response and each
read with one R response. One write and one read are processed at a time. A
response register loads whenever it is empty or its response is taken in the
same cycle, because ``s_axil_bready`` and ``s_axil_rready`` act on it directly.
A response is therefore never offered twice, and back-to-back transfers run at
one per ``lite_clk`` cycle.


2. Descriptors and block tables
===============================

2.1 Descriptor
--------------

A descriptor asks for the tiles of one head, K or V, over a range of tokens of
one sequence. Its fields are given below.

======= ====================================================================
Bits    Field
======= ====================================================================
34:0    Block-table pointer, byte address bits 39:5 (the table is 32-byte aligned)
50:35   First token
58:51   Token count minus one (1 to 256 tokens)
62:59   Head
63      K (0) or V (1)
======= ====================================================================

The last token is ``first + count - 1``. A descriptor whose last token is above
65,535 is rejected after its transfer. It produces no fetch and no tile, and it
counts once in ``DESC_COUNT``, once in ``DONE_COUNT`` and once in ``ERR_COUNT``
with error code 1.

A descriptor covers the pages ``i = first >> 4`` to ``last >> 4`` inclusive,
which is 1 to 17 pages. Each page gives exactly one tile, in page order. Bit
``j`` of the token mask of page ``i`` is set when token ``16i + j`` lies in
``[first, last]``. Tokens outside the range are written as +0.

2.2 Block-table entry
---------------------

Entry ``i`` of a block table is the 32-bit word at byte address
``pointer * 32 + 4 * i``, modulo 2^40. Its fields are given below.

======= ====================================================================
Bits    Field
======= ====================================================================
27:0    Block number
29:28   Reserved, ignored
30      Page format, FP8 (0) or INT4 (1)
31      Valid
======= ====================================================================

The unit reads a table as 32-byte lines of eight entries. The line of entry
``i`` is one beat at ``(pointer * 32 + 4 * i) & ~31``, read with ``arlen`` 0.
A page whose entry has bit 31 clear is not fetched. Its tile is produced with
every element +0, mask 0 and the error bit set, and error code 2 is counted.
Such a page still takes one landing slot (section 4.1).

2.3 Block-table cache
---------------------

Lines are cached. An entry whose valid bit is clear is never used from the
cache. The line is read again from memory and the page uses the entry as read,
so an entry that software appends after the line was cached is always seen. An
entry appended after a read of its line was issued, and before that line is
installed in the cache, can be seen invalid (code 2) by descriptors transferred
in that time. A flush (CTRL = 0x3) after the append makes every later
descriptor see it. A valid entry that software rewrites is seen only after ``CTRL.FLUSH``.
Descriptors transferred after the B response of the write that sets
``CTRL.FLUSH`` never use an entry read before that write. A line that is in
flight when the flush is seen is discarded on return and read again if a page
still needs it. Lines are prefetched up to two lines ahead of the current page
within its descriptor, and the first line of the next accepted descriptor when
fewer than two lines of the current one remain after the current page's line.
A prefetched line never evicts the line that the current page uses or the
next line of its descriptor, wherever the block tables lie.
No line beyond the line that
holds the last page of the descriptors already accepted is read. A core reset
also empties the cache.


3. Memory layout and addresses
==============================

3.1 Base registers and shifts
-----------------------------

``DATA_BASE`` is 2 KB aligned and ``SCALE_BASE`` 128-byte aligned. Their low
bits are hardwired to zero, so every page burst and scale burst lies inside one
4 KB region. The shifts are ``BLOCK_SHIFT = 16 + SHIFTS[3:0]`` (16 to 31) and
``SCALE_SHIFT = 12 + SHIFTS[11:8]`` (12 to 27). With ``h`` the head and ``k``
the K or V bit, the addresses are computed modulo 2^40 as follows::

   page address  = DATA_BASE  + (block << BLOCK_SHIFT) + ({h, k} << 11)
   scale address = SCALE_BASE + (block << SCALE_SHIFT) + ({h, k} << 7)

The bursts for one page are given below.

========== ============ ======== ========= ======================================
Burst      Size         Beats    ``arlen`` ID
========== ============ ======== ========= ======================================
FP8 data   2 KB         64       63        first landing slot of the page (0-15)
INT4 data  1 KB         32       31        first landing slot of the page (0-15)
Scales     128 bytes    4        3         16 + first landing slot (16-31)
Table line 32 bytes     1        0         32-35
========== ============ ======== ========= ======================================

3.2 Page data
-------------

An FP8 page is stored token by token, four beats per token. Beat ``b = 4t + q``
holds dimensions ``32q`` to ``32q + 31`` of token ``t``, and byte ``k`` of the
beat (bits ``8k+7:8k``) is dimension ``32q + k``.

An INT4 page is stored token by token, two beats per token. Beat ``b = 2t + h``
holds dimensions ``64h`` to ``64h + 63`` of token ``t``, and nibble ``k``
(bits ``4k+3:4k``) is dimension ``64h + k``.

3.3 Scales
----------

Each token has four BF16 scales, one per group ``g`` of dimensions ``32g`` to
``32g + 31``. The scale of token ``t`` and group ``g`` is the 16-bit word at
byte offset ``(4t + g) * 2`` of the page's 128 scale bytes. Beat ``j = t >> 2``
holds it at bits ``16e+15:16e`` with ``e = 4 * (t & 3) + g``.


4. Fetch behaviour on the AXI4 read interface
=============================================

4.1 IDs
-------

The ID names the destination of a burst. IDs 0 to 15 carry the data burst of
the page whose first landing slot has that number, IDs 16 to 31 the scale burst
of the same page, and IDs 32 to 35 block-table lines. Each ID has at most one
burst outstanding, and the unit issues a burst on an ID only after the last beat
of the previous burst on that ID has been transferred.

The 16 landing slots are allocated in ring order, in page order. An FP8 page
takes two consecutive slots and uses the ID of the first, and an INT4 page
takes one. After a core reset the first page takes slot 0. An FP8 page that
starts at slot 15 takes slots 15 and 0. A page in error with code 2 or 3 takes one slot and issues no
burst, so its slot number is skipped on the AR channel. A page's slots are
freed when its last group of 32 dimensions starts to drain into the lanes.
Up to 16 pages (8 FP8 pages) are in flight. Within the AR channel, line
requests take precedence over data bursts, and data bursts over scale bursts.

4.2 Ordering
------------

The unit needs no ordering between IDs. Beats of different IDs may arrive in
any order and interleaved beat by beat. Beats of one ID arrive in address order,
as AXI4 requires. Each beat is written to its destination as it arrives, so no
burst waits for another. Pages still complete and leave as tiles in descriptor
order. The order in which AR requests of different pages are issued is free.

4.3 Read data ready
-------------------

``m_axi_rready`` is registered. It falls when the two-beat buffer behind the R
port is full. The oldest beat in that buffer is held while the landing write
buffer (four beats) or the scale staging (eight beats) has no free entry,
whatever the beat's own destination. A table line is requested only while the
staging of its ID is free, and a page's bursts only after its landing and
scale slots are allocated. A slow tile consumer
therefore holds back new AR requests but never stops the R channel. The cycles with
``m_axi_rvalid`` high and ``m_axi_rready`` low are counted in ``RSTALL_COUNT``.

4.4 Responses and error bursts
------------------------------

A data or scale burst is closed only at its expected last beat, which is beat
``arlen``. An ``m_axi_rlast`` on any other beat, or none on the expected last
beat, is error code 5, and the beats after an early ``m_axi_rlast`` keep being
counted into the same page. The rest of a faulty burst therefore never lands
in another page that reuses the ID. A truncated burst, one that returns fewer
than ``arlen + 1`` beats, never closes, so its page and its landing and scale
slots are held until a core reset. The outcomes of faulty returns are given
below.

=============================================== ==================================================
Return                                          Outcome
=============================================== ==================================================
Data or scale beat with a response other than 0 Page in error, error code 4
``rlast`` before the expected last beat         Page in error, error code 5. The burst stays open
                                                and its later beats count into the same page
No ``rlast`` on the expected last beat          Burst closed, page in error, error code 5
Error response and wrong ``rlast`` on one beat  Error code 4
Fewer beats than ``arlen + 1``                  Burst never closed. Page and slots held until a
                                                core reset
Table line with a response other than 0         Line not installed. The first page that uses the
                                                line after its return is in error with code 3,
                                                and later pages of the line request it again
Beat on an ID with no burst open, or on IDs 36  Accepted and discarded
to 63
``rlast`` on a table line beat                  Ignored
=============================================== ==================================================

A page completes only when both of its bursts are closed, whatever its errors.
A page in error gives a tile with every element +0, mask 0 and the error bit
set. One error is counted per page, with the code of its first fault. Page
errors (codes 2 to 5) are counted when the page is taken for assembly, in page
order, before its tile is presented.


5. Tile read port
=================

5.1 Tile information
--------------------

``tile_info`` is valid while ``tile_ready`` is high. Its fields are given below.

======= ====================================================================
Bits    Field
======= ====================================================================
15:0    Token mask, bit ``j`` for token ``j`` of the page
27:16   Page index (first token of the page >> 4)
31:28   Head
32      K (0) or V (1)
33      Error
34      Last tile of its descriptor
35      Tag, the bank pair that holds the tile. 0 for the first tile after a
        core reset, then alternating from tile to tile
======= ====================================================================

An error page has mask 0 in ``tile_info``, whatever its token range.

5.2 Tile word layout
--------------------

A tile has 64 words of 512 bits. Word ``a`` holds dimension ``2a`` in bits
255:0 and dimension ``2a + 1`` in bits 511:256. Within each half, the BF16
value of token ``t`` is at bits ``16t+15:16t``.

5.3 Read and release timing
---------------------------

The edges below are rising edges of ``clk``, numbered in the consumer's terms.

* A read sampled at edge ``k`` (``tile_rd_en`` high, ``tile_rd_addr = a``)
  drives word ``a`` on ``tile_rd_data`` from edge ``k + 4``. The consumer
  samples it at edge ``k + 5``. The data holds until the next read data arrives.
  A read can be sampled at every edge.
* A release sampled at edge ``r`` frees the presented tile. Reads sampled at
  edges up to and including ``r`` return that tile.
* ``tile_ready`` is low after edge ``r + 1`` and stays low at least through the
  cycle after edge ``r + 2``. The next tile can show ``tile_ready`` high after
  edge ``r + 3`` at the earliest, with the other tag.
* ``tile_ready`` rises at the edge at which the last word of the tile is
  written into its bank pair, or at edge ``r + 3`` if that is later.
  ``tile_info`` changes only at that edge.
* Reads and releases sampled at edge ``r + 1`` or later while no tile is
  presented are dropped and never reach a tile macro. A release sampled at the
  edge at which ``tile_ready`` rises is sampled while no tile is presented, and
  is dropped. Whether a read sampled at that edge returns a word of the new
  tile is free.

The consumer must keep one rule: after a release it neither reads nor releases
until it sees ``tile_ready`` high with the other tag. Tiles are presented in
descriptor order and, within a descriptor, in page order.

``tile_ready`` falls without a release only at a core reset, and the presented
tile is then abandoned. The consumer must be reset by ``rst_n`` together with
the core, because the port gives no other sign of the reset. After the reset
the consumer drops whatever it holds of the abandoned tile, expects tag 0 for
the next tile and starts its tile handling afresh.

With one consumer a tile takes ``66 + d`` cycles at the port, where ``d`` is
the number of edges from the rise of ``tile_ready`` to the first sampled read,
when the 64 reads are sampled on consecutive edges and the release is sampled
with the last. The peak rate of one FP8 page per 68 cycles sets a pin
requirement: the consumer samples its first read no later than the second edge
after ``tile_ready`` rises (``d = 2``, the earliest for a registered consumer),
reads on consecutive edges and releases with its last read. A consumer with
``d = 3`` gives 69 cycles per page. The unit's own share of the tile loop is
given in *Specification and Plan*, section 4.5.


6. Dequantization
=================

Every element of a tile is ``code * scale`` as defined in this section, where
``scale`` is the BF16 scale of the element's token and group. Results are
bit-exact.

6.1 Codes and scales
--------------------

The three formats are given below.

========== ========================================================================
Format     Definition
========== ========================================================================
FP8 E4M3   ``s eeee mmm``, bias 7, no infinity. ``e = 0`` is subnormal,
           ``0.mmm * 2^-6``. ``S.1111.111`` (0x7F, 0xFF) is NaN, so 0x7E is 448
INT4       Two's complement, -8 to 7. The sign is bit 3 and the magnitude ``|v|``.
           The code 0 has sign 0
BF16 scale ``s eeeeeeee mmmmmmm``. A subnormal scale (``e = 0``, ``m != 0``) is
           treated as zero with its sign
========== ========================================================================

6.2 Product and rounding
------------------------

For finite non-zero operands the exact product is rounded once to BF16, to
nearest with ties to even, with an unbounded exponent. A rounded magnitude below
2^-126 becomes a signed zero and a rounded magnitude of 2^128 or more becomes a
signed infinity. The sign of every zero and infinity is ``sign(code) XOR
sign(scale)``. No subnormal result is produced.

6.3 Special values
------------------

The special cases are applied in the order of the table. The first that matches
decides the result.

===== =================================================== =========================
Order Case                                                Result
===== =================================================== =========================
1     Token outside the range, or page in error           +0 (0x0000)
2     FP8 code NaN, or scale NaN                          0x7FC0
3     Scale infinity and code zero                        0x7FC0
4     Scale infinity and non-zero code                    Signed infinity
5     Code zero, scale zero or subnormal scale            Signed zero
6     Otherwise                                           Rounded product (6.2)
===== =================================================== =========================

For example, FP8 0x08 (2^-6) times scale 0x0080 (2^-126) rounds to 2^-132 and
gives 0x0000, and FP8 0xFE (-448) times 0x7F7F gives 0xFF80.


7. Registers
============

7.1 Register map
----------------

The registers are 32 bits wide at word offsets on ``lite_clk``. The write rules
are as follows.

* Configuration registers (RW*) accept a write only while ``CTRL.ENABLE`` is 0.
  At any other time the write changes nothing and returns SLVERR.
* CTRL, IRQ_ENABLE and IRQ_STATUS accept writes at any time with OKAY.
* A write to a read-only register (RO) is ignored and returns OKAY.
* A write to an unmapped offset is ignored and returns SLVERR, and a read of
  one returns 0 with SLVERR.
* Bytes whose ``wstrb`` bit is 0 are not written. The fields of CTRL,
  IRQ_ENABLE and IRQ_STATUS all lie in byte 0.

The counters and ERR_INFO live in the core domain. They are cleared by a core
reset and kept over a lite reset. STATUS shows core levels. All other registers
live in the lite domain, are cleared by a lite reset and are kept over a core
reset. The register map is given below.

====== =============== ====== ===========================================================
Offset Name            Access Fields (reset value 0 unless stated)
====== =============== ====== ===========================================================
0x000  ID              RO     [7:0] ``LANES`` (16), [15:8] version (1), [31:16] 0x4B47
0x004  CTRL            RW     [0] ENABLE, written by every write to byte 0.
                              [1] FLUSH, write 1 to flush, reads 0
0x008  STATUS          RO     [0] core idle, [1] configuration copy valid, [2] tile presented
0x00C  IRQ_ENABLE      RW     [0] error, [1] descriptor done
0x010  IRQ_STATUS      RO/W1C [0] error pending, [1] done pending
0x014  ERR_INFO        RO     [3:0] code of the last error, [15:4] page index, [19:16] head,
                              [20] K or V
0x020  DATA_BASE_LO    RW*    [31:11] address bits 31:11, [10:0] read 0
0x024  DATA_BASE_HI    RW*    [7:0] address bits 39:32
0x028  SCALE_BASE_LO   RW*    [31:7] address bits 31:7, [6:0] read 0
0x02C  SCALE_BASE_HI   RW*    [7:0] address bits 39:32
0x030  SHIFTS          RW*    [3:0] BLOCK_SHIFT - 16, [11:8] SCALE_SHIFT - 12
0x040  DESC_COUNT      RO     Descriptors transferred at the port, rejected ones included
0x044  DONE_COUNT      RO     Descriptors whose last tile was released, plus rejected ones
0x048  TILE_COUNT      RO     Tiles released
0x04C  ERR_COUNT       RO     Errors counted
0x050  RSTALL_COUNT    RO     Cycles with ``m_axi_rvalid`` high and ``m_axi_rready`` low
0x054  BT_MISS_COUNT   RO     Block-table line requests (demand, prefetch and repeated)
====== =============== ====== ===========================================================

Unlisted bits read 0 and ignore writes. The counters are 32 bits and wrap.
Because a CTRL write also writes ENABLE, software flushes while enabled by
writing 0x3. STATUS[0] is high when no descriptor, page, burst or tile is held
anywhere in the unit, including a presented tile. STATUS[0] and STATUS[2] are
registered copies, one ``clk`` cycle behind the state they show.

Each counter counts its event within 16 ``clk`` cycles, with three exceptions.
A page error is counted when its page is taken for assembly (section 4.4). A
rejected descriptor is counted within 16 cycles of the walker taking every
earlier descriptor. ``BT_MISS_COUNT`` counts a line request when it is made,
which can be before its AR transfer.

``BT_MISS_COUNT`` counts each line
request on IDs 32 to 35, whether on demand, as a prefetch, or as a repeat of a
stale line, of a line that returned an error, or of a line that held an
invalid entry.

7.2 Interrupts
--------------

Error pending is high while ``ERR_COUNT`` differs from an acknowledge copy held
on the lite side, and done pending likewise with ``DONE_COUNT``. Writing 1 to an
IRQ_STATUS bit sets its copy, at the edge at which the write is performed, to
the counter value from before that edge. An event counted at that edge or later
sets the bit again. A write is performed at the first ``lite_clk`` edge after
both its AW and its W transfer have taken place, whether they came in one cycle
or in different cycles, at which the B response register is free (empty, or its
response taken in that cycle). A read is performed at the first ``lite_clk``
edge after its AR transfer at which the R response register is free, and
returns the register values from before that edge. While either
domain's functional reset is asserted the copies follow the counters, so neither
reset raises a bit or ``irq`` without a new event. Both bits read 0 while the
core functional reset is asserted. After a lite reset a bit is set only by an
event counted after the last edge of that reset.

7.3 Error codes
---------------

The error codes in ``ERR_INFO`` and ``ERR_COUNT`` are given below. ``ERR_INFO``
is a core register on ``clk``. It is loaded at the ``clk`` edge at which
``ERR_COUNT`` increments, and at most one error is counted per cycle, so it
always describes the error last counted. A read samples it at one ``lite_clk``
edge like a counter. It holds the page index, head and K or V bit of the page,
and for code 1 the head, the K or V bit and the page index ``first >> 4`` of
the rejected descriptor. A core reset clears it to 0 together with
``ERR_COUNT``, and a lite reset leaves it unchanged.

==== ============================================================================
Code Cause
==== ============================================================================
1    Descriptor range passes token 65,535, descriptor rejected
2    Block-table entry not valid
3    Error response on the block-table line of the page
4    Error response on a data or scale beat of the page
5    ``rlast`` does not match the beat count of a data or scale burst
==== ============================================================================


8. Clocks, resets and enabling
==============================

8.1 Clocks
----------

``lite_clk`` is ``clk``'s source divided by two and is timed as a synchronous
clock. Status crosses from the core to the lite side as levels and counters,
and commands cross from the lite side as levels and toggles, so no event is
ever a one-cycle pulse across the boundary.

8.2 Reset synchronizers
-----------------------

Each domain has one synchronizer with two flops that assert asynchronously and
two timed flops after them. The output of the second flop gates every valid and
ready output of the domain, so these outputs fall as soon as the reset pin
falls. The output of the fourth flop is the functional reset of the domain. It
asserts at the second rising edge of the domain's clock after the pin falls, and
the logic first sees it released at edge C5 (L5) of section 8.3. With
``test_mode`` high the functional reset follows the reset pin. The output gate
takes the second flop in test mode too, so the valid and ready outputs still
fall with the pin, and the gate opens at the second rising edge after the pin
rises.
Each reset pin must be held low for at least four rising edges of its
domain's clock. The output gate opens at the second edge after the pin
rises, whether or not the functional reset has cleared the registers behind
it, so a shorter pulse, or one whose assertion the first timed flop takes an
edge late, can show stale valid or ready outputs for a cycle. A transfer
taken at the pins then is lost, and ``irq`` can be high with IRQ_ENABLE at 0.

The managers and the descriptor source on each interface must change their
valid outputs only after rising edges of their clock, also when their reset
asserts. A valid that falls between edges reaches the request registers and
the enables of the clock gates in front of their data.

The outputs that are low while each reset pin is low are given below.

============== ====================================================================
Reset pin low  Outputs held low
============== ====================================================================
``rst_n``      ``desc_ready``, ``m_axi_arvalid``, ``m_axi_rready``, ``tile_ready``
``lite_rst_n`` ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
               ``s_axil_bvalid``, ``s_axil_rvalid``, ``irq``
============== ====================================================================

8.3 First accepting edges
-------------------------

Edge C1 is the first rising edge of ``clk`` at which ``rst_n`` is sampled high,
and edge L1 the first rising edge of ``lite_clk`` at which ``lite_rst_n`` is
sampled high. The first edges at which each port can transfer are given below.

======================== ============================ ==============================
Port                     First high                   First transfer
======================== ============================ ==============================
``desc_ready``           after C5, if ENABLE is 1     C6
``m_axi_rready``         after C5                     C6
``m_axi_arvalid``        after C6                     C7
``tile_ready``           when a tile is produced
AXI4-Lite AW, W and AR   after L5                     L6
======================== ============================ ==============================

With ``test_mode`` high the functional reset follows the pin, and the first
AXI4-Lite transfer is at L3, when the output gate has opened.

The core takes its configuration copy at C5 when ``CTRL.ENABLE`` is 1, so
``desc_ready`` first rises after C5 when the lite side is out of reset and
enabled at that edge.

While the unit is idle, ``desc_ready`` (with a valid configuration copy),
``m_axi_rready`` and the AXI4-Lite ready outputs stay high. A transfer offered
after an idle stretch of any length is therefore taken at the first edge at
which it is offered. On the R channel that is the first beat after the AR
handshake of its burst. A beat offered while no read burst is outstanding is
also taken, and is discarded (section 4.4).

8.4 Configuration copy
----------------------

The core runs every descriptor with its own copy of ``DATA_BASE``,
``SCALE_BASE`` and ``SHIFTS``. It marks the copy invalid whenever it samples
ENABLE at 0, and it takes ENABLE as 0 while the lite functional reset is
asserted. It takes a new copy when it samples ENABLE at 1 while it is idle,
which means no descriptor in the queue or walker, no page in the page queue and
both tile buffer pairs free, including no tile presented. ``desc_ready`` is high
only while the copy is valid. After ENABLE is cleared and set again, no
descriptor is accepted until all earlier work has drained and every presented
tile has been released. Descriptors accepted after that use the new
configuration.

A write that clears ENABLE, performed at ``lite_clk`` edge E, is taken by the
core from E, as edge LA is for a lite reset. ``desc_ready`` is low after
``clk`` edge E + 1, and a descriptor transferred at E + 1 or earlier runs with
the copy.

8.5 Reset of one domain alone
-----------------------------

A core reset alone abandons every descriptor, fetch and tile, empties the
block-table cache and clears the counters and ERR_INFO. ``tile_ready`` falls
with the reset pin, and the tag of the first tile after the reset is 0. The
tile consumer is reset with ``rst_n`` (section 5.3). The interconnect drops
outstanding reads with it, because ``rst_n`` is the read interface's ARESETn.
The lite registers keep their values. The copy is retaken at C5 if ENABLE is
1.

A lite reset alone clears every lite register, so ENABLE, the bases, the shifts,
and IRQ_ENABLE become 0, and the acknowledge copies take the counters' values.
The core completes every descriptor it has already accepted with its copy.
The lite functional reset asserts at the second ``lite_clk`` edge after
``lite_rst_n`` falls (edge LA), and the lite registers are cleared at the edge
after LA. The core takes ENABLE as 0 from edge LA, so ``desc_ready`` is low
after the next ``clk`` edge. A descriptor transferred at that edge or earlier
runs with the copy, and none is transferred later until ENABLE is set again.

AW, W and AR are not taken at the pins from the moment ``lite_rst_n`` falls.
Writes are performed in order, at most one per edge. The next write whose AW
and W transfers have both taken place before the fall is performed at the next
``lite_clk`` edge if the B response register is free there (section 7.2).
While ``lite_rst_n`` is low, a response that waits in the register is taken at
an edge at which ``s_axil_bready`` is high, although ``s_axil_bvalid`` is low
at the pin. A write performed at that edge takes effect as in normal
operation. A CTRL write that sets ENABLE is seen by the core at the ``clk``
edges before LA, and one with FLUSH flushes the block-table cache. Any other
write has no effect, including one offered after the fall and kept offered up
to LA. No B or R response is given for a transfer taken before the fall,
because ``s_axil_bvalid`` and ``s_axil_rvalid`` are held low until the
registers are cleared. The AXI4-Lite manager is reset by the same signal, as
its ARESETn, and so expects no response.

A lite reset causes no flush, although it clears the toggle that carries
``CTRL.FLUSH``. The core's receiver follows the toggle without acting on it
while either functional reset is asserted and for one cycle after, so the
block-table cache and ``BT_MISS_COUNT`` are not affected by the reset.


9. Requests that meet
=====================

The outcome wherever two requests meet on one address or resource is given
below.

=========================================================== ==========================================================
Requests that meet                                          Outcome
=========================================================== ==========================================================
Tile read and ``tile_release`` sampled at the same edge     The read returns the released tile
Tile read or release sampled after a release, no tile shown Dropped, no macro access
Release while no tile is presented                          Dropped
Configuration write while ENABLE is 1                       No change, SLVERR
Configuration write while ENABLE is 0, descriptor offered   No descriptor is accepted while ENABLE is 0, except one
                                                            caught in the cycle ENABLE falls, which uses the copy
ENABLE set while the core is busy                           Copy and ``desc_ready`` wait until the core is idle
Descriptor offered in the cycle ENABLE falls                Accepted if ``desc_ready`` was high, runs with the copy
Lite reset while descriptors run                            They complete with the copy. No new descriptor
Lite reset after the AW and W of a write                    Performed at the next ``lite_clk`` edge with no response
                                                            if it is the next write and the B register is free
                                                            there, else no effect
AXI4-Lite request offered after ``lite_rst_n`` falls        Not taken at the pins, no effect
``CTRL.FLUSH`` and a table lookup                           Lookups for descriptors sent after the B response see the
                                                            flush. Earlier pages keep the entries they read
``CTRL.FLUSH`` and a table line in flight                   Line discarded on return, read again if still needed
Software rewrites a valid entry without a flush             The cached value may be used (software must flush)
R beats of different IDs                                    Order free, beats may interleave
Two bursts on one ID                                        Never issued. The slot is held until both bursts close
AXI4-Lite read and write of one register at the same edge   The read returns the value before the write
IRQ_STATUS W1C performed at the edge of a counter increment The increment keeps the bit pending
Core reset during an AXI4-Lite read of a counter            A counter or ERR_INFO read performed at the second ``clk``
                                                            edge after the functional reset asserts, or later, reads
                                                            0. One performed earlier returns the value before the
                                                            reset. No ``irq`` without an event
Page error and rejected descriptor in the same cycle        Page error counted first, rejection in a later cycle
Descriptor done and another rejected in the same cycle      ``DONE_COUNT`` increases by 2
=========================================================== ==========================================================
