.. ------------------------------------------------------------------
.. design_review.rst    review findings on the plan and their cover
.. ------------------------------------------------------------------

=========================
kv_gather: Design Review
=========================

1. Scope
========

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second reading of
the plan added four cases (S1 to S4) that held. Every fix is now in
*Specification and Plan* and *Ports, Formats and Registers*, and no requirement was eased. Changes to
the architecture get the same review. The in-place corner-turn with an
alternating axis, the division of the tile loop, the error handling and the
counters were changed after the first review. A second review was held on these
changed parts by reviewers who had no part in them (section 3).

2. Findings
===========

The findings are listed below with the run that covers each. Runs named
``test=`` are testbench runs. A cover that does not exist yet is marked as not
yet covered or not yet run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - With registered ports, ``tile_ready`` still shows a released tile for two
       cycles. A read then returns the old tile or hits a pair being written,
       and a second release frees an unread tile.
     - Serious
     - ``tile_ready`` low for at least two cycles after a release, an alternating
       tag in ``tile_info``, reads and releases with no tile presented dropped
       before the macros.
     - ``test=release`` (reads and a release in the two cycles after each
       release, reads with no tile presented). The single-port check is an
       assertion in ``kvg_tile_buffer``, not a bench check
   * - R2
     - A tile pair is freed about 132 cycles after its drain starts, too late for
       a 16-cycle lookahead, giving about 75 cycles per page.
     - Serious
     - Lookahead covers completion only. Drain start and lane enables come from
       the registered release, replicated. The 8-cycle loop is divided in the
       specification.
     - ``test=peak`` (68 cycles per page at 32 lanes). No failing path from
       the replicated enables in placed timing before repair
       (``runs/03-placement-16-lanes.rst``). Sign-off's setup and hold pass
       at every corner on run 13 after its ECO (``runs/13-eco-swaps.rst``)
   * - R3
     - A registered ``m_axi_arready`` offers an accepted AR again, so one ID gets
       two bursts. The same duplicates AXI4-Lite responses.
     - Serious
     - ``m_axi_arready``, ``s_axil_bready`` and ``s_axil_rready`` load their
       output registers directly.
     - ``test=backpressure`` (ready inputs held low, toggled and held high).
       One burst per ID and one response per request checked in every run
   * - R4
     - R back-pressure ignored the scale and line destinations. Back-to-back
       scale bursts overflow a one-burst stage, a whole-burst stage deadlocks on
       interleaved beats, and four lines return with no staging.
     - Serious
     - ``m_axi_rready`` accounts for every destination, beats are handled as
       they arrive, eight scale staging beats, a line requested only with free
       staging.
     - ``test=workload`` (clustered scale bursts, 64 R stall cycles at 16
       lanes),
       ``test=bt_cache`` (four lines back to back, reached only after a flush
       leaves stale lines outstanding), ``make model``
   * - R5
     - With bank ``b[0]^b[2]``, eight pages returned round robin send 16 beats
       in a row to one bank, about 74 cycles per page.
     - Serious
     - A parity bit that toggles per allocated page is added to the bank
       function.
     - ``test=workload`` (eight pages interleaved beat by beat)
   * - R6
     - Toggles across separately reset domains raise status and ``irq`` for
       abandoned work, and two toggles in consecutive ``clk`` cycles are lost.
     - Serious
     - Status and events are levels or counters read across. Lite commands are
       toggles whose receiver follows the source during either reset and one
       cycle after.
     - ``test=core_reset`` and ``test=lite_reset`` (``irq`` and IRQ_STATUS
       checked), ``test=errors`` (error beats on consecutive cycles)
   * - R7
     - A lite reset clears the configuration while ``desc_ready`` is still high,
       so a descriptor runs with base 0. A 40-bit base written while enabled can
       be torn.
     - Serious
     - The core keeps its own copy. Configuration writes are accepted only with
       ENABLE low and return SLVERR otherwise.
     - ``test=lite_reset`` (``desc_valid`` held, writes while enabled)
   * - R8
     - Cached lines never invalidate, so an appended page reads as invalid or a
       reused table gathers another sequence's data.
     - Serious
     - An invalid entry never hits, ``CTRL.FLUSH`` and core reset clear the
       cache, prefetch stops at the last accepted page.
     - ``test=bt_cache``, with a descriptor whose last page is the last
       entry of a line held on that line, and one whose last page is the
       first entry of the next line. Every run checks that no table line is
       requested unless it holds a page of an accepted descriptor, and that
       check fails on a copy that counts lines from the page after the last
       (``make bench-faults``)
   * - R9
     - A synchronous reset synchronizer keeps ``m_axi_arvalid`` and the AXI4-Lite
       valids high for three edges after the reset pin falls, and the first
       accepting edge was wrong.
     - Serious
     - Synchronizers assert asynchronously, valid and ready outputs are gated by
       them, and the first accepting edges are specified.
     - ``test=core_reset``, ``test=lite_reset`` (outputs low in reset,
       transfer at C6 and L6). Every run transfers AR, AW and W at L6.
       ``test=core_reset`` also offers an R beat with no burst open at C6,
       and tile reads and releases from C1, which must all be dropped
   * - m1
     - A range past token 65,535 cannot be described in ``tile_info`` and wraps
       the page counter.
     - Minor
     - Such a descriptor is rejected with error code 1, no fetch and no tile.
     - ``test=errors``
   * - m2
     - At 24 lanes a cycle fills one and a half tile words, and the tile macros
       have no bit mask.
     - Minor
     - ``LANES`` takes 16 or 32.
     - ``LANES`` set to 16 from the first synthesis
       (``runs/01-first-synthesis.rst``). ``test=workload`` reports ``lanes``
       (16) from the ID register
   * - m3
     - Cache, landing row and scale buffer stacked vertically need 168 um of a
       176 um core.
     - Minor
     - The scale buffer sits at the east end of the landing row.
     - The own floorplan check (``scripts/check_floorplan.py``) passes on the
       placed database (``runs/03-placement-16-lanes.rst``)
   * - m4
     - A model of two pages on two IDs cannot hold a page's data and scale
       bursts at once.
     - Minor
     - Models use two pages on four IDs with two-beat bursts.
     - ``make model``
   * - m5
     - The budget assumed 60 ps of flop overhead, and the SS LVT scan flop
       needs about 110 ps.
     - Minor
     - The register budget is 700 ps.
     - Placed timing at SS before repair. WNS was -49.6 ps at 32 lanes
       (``runs/02-first-placement.rst``) and -101.8 ps at 16 lanes
       (``runs/03-placement-16-lanes.rst``). With the core reset
       synchronizer beside the tile block, the corner-turn select copies and
       the output gate on the synchronizer's second stage it is +7.2 ps
       (``runs/04-placement-met.rst``). On run 13 after its ECO, sign-off's
       setup passes at SS with +4.4 ps (``runs/13-eco-swaps.rst``)
   * - m6
     - A short ``lite_clk`` tree against a 300 ps ``clk`` tree costs about 1,300
       hold buffers and 240 ps of setup.
     - Minor
     - The ``lite_clk`` tree is built to the ``clk`` tree's insertion delay.
     - ``runs/05-first-clock-tree.rst``: the ``lite_clk`` tree was raised
       from 296 to 632 ps with 13 buffers against a ``clk`` mean of 630 ps.
       The ``clk`` tree itself is twice the planned depth. On run 13 the
       balanced trees cost 3,083 hold buffers in the routed database, and
       ``lite_clk`` lies 5.0 ps after ``clk`` at SS and 1.5 ps before it at
       FF after the ECO (``runs/13-grid-margins-eco.rst``,
       ``runs/13-eco-swaps.rst``)
   * - S1
     - ENABLE is cleared, a new base written and ENABLE set again while earlier
       descriptors are queued. The busy core keeps its old copy and accepts new
       descriptors that fetch from the old base.
     - Serious
     - The copy is cleared when the core samples ENABLE low and retaken only
       when the core is idle, with every tile released. ``desc_ready`` needs a
       valid copy.
     - ``test=lite_reset`` (re-enable with a new base while work is queued)
   * - S2
     - A table line read before software rewrites an entry and flushes returns
       after the flush and is installed, so a later page uses the old block.
     - Serious
     - A flush marks every outstanding and staged line stale. A stale line is
       dropped on return and requested again if needed.
     - ``test=bt_cache``, ``make model``
   * - S3
     - The asynchronous assertion of the lite reset reaches some configuration
       bits before a clock edge and misses ENABLE, so the core copies a partly
       cleared base.
     - Serious
     - Two timed flops follow the asynchronous stages, and functional logic uses
       only their output. The asynchronous output gates valid and ready only.
     - ``make reset-structure``, run in CI on the synthesized netlist. The
       only flops with an asynchronous pin that is not tied off are the
       first two stages of each reset synchronizer, two per reset port in a
       chain, cleared from ``rst_n`` or ``lite_rst_n`` through buffers and
       inverters only. The check rejects a configuration bit cleared from
       the lite synchronizer's asynchronous stage
       (``make reset-structure-cases``). Since release 1.1 the check also
       follows each asynchronous net through logic and through any flop it
       clears, against the table of *Specification and Plan*, section 7.1.
       Release 1.0's netlist fails it (the request offers, section 4) and
       the ECO's passes. ``test=lite_reset`` checks the outcome only, and
       RTL simulation cannot show a partly cleared register
   * - S4
     - With no alignment rule on the bases, a 64-beat page burst can cross a
       4 KB boundary, which AXI4 forbids.
     - Serious
     - ``DATA_BASE`` is 2 KB and ``SCALE_BASE`` 128-byte aligned with low bits
       hardwired to 0, and the shifts are at least 16 and 12.
     - ``test=idle`` (low base bits read 0). Every run checks burst alignment
       (1 KB for data, 128 bytes for scales) and that no burst crosses a 4 KB
       boundary. That check fails on a copy that starts data bursts 1 KB into
       their page (``make bench-faults``). ``test=special`` writes every
       base bit with the smallest shifts and needs at least 16 bursts that
       end on a boundary


3. Second review
================

The second review covered *Specification and Plan*, sections 3.3, 3.4 and 4.5, and the
error, reset and register rules of *Ports, Formats and Registers*. Its findings are listed
below with the state of the RTL and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The consumer is not told of a core reset. After a release just before the
       reset it waits for the other tag while the unit shows tag 0, and both
       hang. A tile half read before the reset is completed with words of the
       next tile.
     - Serious
     - ``tile_ready`` falls without a release only at a core reset, which
       abandons the tile. The consumer is reset by ``rst_n`` and restarts its
       tile handling, and the tag starts at 0.
     - ``test=core_reset`` (consumer on ``rst_n``, tag 0 after the reset).
       ``rst_n`` falling in the first, second and third cycle after a
       sampled release, and with 32 words of a tile read, each followed by
       tag 0 and correct tiles
   * - S2
     - A burst closed at an early ``rlast`` leaves its later beats on the ID.
       When the slot is reused at once they fill the next page, which can
       complete with no error.
     - Serious
     - A burst closes only at its expected last beat. An ``rlast`` on any other
       beat, or none on the last, is code 5 and the beats count into the same
       page. A truncated burst holds its page and slots until a core reset.
     - ``test=errors`` (early ``rlast`` with the rest of the burst following,
       and with the rest 1,000 cycles later while the ring fills, so that
       the ID is reused as soon as the burst closes). ``test=core_reset``
       (a data burst cut off after 20 beats holds its page and every later
       tile until the reset)
   * - M1
     - A drain started by a release could find pair 2 of the second pass late
       in one grant parity, and the credit was stated as four edges.
     - Minor
     - The request credit takes the registered release in the cycle it loads
       the start flops, so pair 2 is on time in both parities. The figures are
       stated as five or six edges from request to array write.
     - ``test=workload``, ``test=release`` and ``test=backpressure`` (passes
       16 cycles apart after every release-started drain, both parities)
   * - M2
     - The 68-cycle peak needs a consumer that samples its first read two
       edges after ``tile_ready`` rises. One more edge gives 69.
     - Minor
     - Stated as a pin requirement of the tile port (``d = 2``, and 69 cycles
       per page at ``d = 3``).
     - ``test=peak`` (consumer at ``d = 2``, 68 cycles per page at 32 lanes)
   * - M3
     - The clock-gate table left out the start and drain state, so as written
       the lanes could never start and a lone last pass would drain with a
       frozen step.
     - Minor
     - The table gives each gate with the flops it switches. The start, drain,
       step and stage flags stay on the free-running clock, and the drain reads
       the array without a clock.
     - ``test=quarter`` (single pages with the gates closed between them),
       ``test=idle``, ``test=idle_wake`` (a descriptor and its first R beat
       each taken at the first edge after 300 to 500 idle cycles, and its
       tiles checked against the model)
   * - M4
     - The INT4 or FP8 and group-half select of the array input follows the
       pass being filled, and was not among the replicated controls.
     - Minor
     - The write source is formed ahead of the array in eight copies, one per
       group of four dimension pairs of one token parity, each with its own
       select flops loaded with the array write (32 flops). INT4 codes are
       repacked there into the cell format, and the cells choose only by axis.
     - ``test=workload`` (INT4 and FP8 pages back to back). The single selects
       missed placed timing by 101.8 ps on 334 endpoints
       (``runs/03-placement-16-lanes.rst``). With the copies, placement
       read +7.2 ps at SS before repair (``runs/04-placement-met.rst``), and
       every later run, the release run among them, keeps them
   * - M5
     - The mask and format flags of a lane group change at the pass start
       while the last steps of the previous page are still in the lanes.
     - Minor
     - None needed in the RTL. The token-valid and INT4 bits load with each
       code and the valid bit and special class move with the step through
       stages 2 and 3.
     - ``test=workload`` (partial first and last pages drained back to back
       with full pages)
   * - M6
     - ``ERR_INFO`` was described as a lite register loaded at a core edge, so
       a read could show a new count with old information.
     - Minor
     - ``ERR_INFO`` is a core register loaded at the edge of the count, cleared
       by a core reset and kept over a lite reset.
     - ``test=errors`` (``ERR_INFO`` after each error), ``test=core_reset``
       (0 during and after the reset), ``test=lite_reset`` (kept over the
       reset)
   * - M7
     - With AW and W in different cycles the edge of a W1C was undefined.
     - Minor
     - The copy is taken at the edge at which the write is performed, the first
       edge after both transfers with the B register free.
     - Split AW and W occur in the register accesses of every run.
       ``test=errors`` counts an error and a done event between the AW and
       the W of a W1C sent 40 ``lite_clk`` cycles apart, and both events are
       acknowledged
   * - M8
     - ``lite_rst_n`` was not stated to reset the AXI4-Lite manager, so a W held
       over the reset could pair with a later AW.
     - Minor
     - ``lite_rst_n`` is stated to be the ARESETn of the AXI4-Lite interface.
     - ``test=lite_reset`` (the bench's manager is reset with the unit)
   * - M9
     - The outcome of a lite reset for ``CTRL.FLUSH`` was not stated, although
       the reset clears the toggle.
     - Minor
     - A lite reset causes no flush. The receiver follows the toggle while
       either reset is asserted and for one cycle after.
     - ``test=lite_reset``, with one flush before a lite reset of the idle
       unit, so that the reset clears a toggle that is set. The table lines
       read after the flush are not requested again after the reset
   * - M10
     - The tile write rate was given as two words per cycle at 32 lanes and one
       at 16.
     - Minor
     - One 512-bit tile word per cycle at 32 lanes, one 256-bit macro word at 16
       (128 cycles per page).
     - ``test=peak`` reports the page time at the built lane count
   * - M11
     - 700 ps at 15 to 25 ps per gate is 28 to 47 gate delays, and the landing
       row covers 5,618 um2, not 1,400.
     - Minor
     - Figures corrected. The strap plan is argued from current per strap.
     - Static IR analysis of run 12's routed block
       (``runs/12-rtl-names-small-gates.rst``) gave 4.47% on VDD and 4.72%
       on VSS against the limit of 3%. With the grid of run 13, sign-off's
       ir check gives 2.33% on VDD and 2.02% on VSS after the ECO
       (``runs/13-eco-swaps.rst``)


4. Review of the functional ECO
===============================

The functional ECO of release 1.1 (*eco/README.md*) removes the reach of
``lite_reset_n_async`` through the AXI4-Lite request offers. It was
reviewed as the architecture was, by reviewers who had no part in the
change and were given the requirements, the reset sections of both
documents and the patch. They worked the reset cases of the change through
it: ``lite_rst_n`` falling at each phase of ``lite_clk`` with AW, W and AR
offered, a W1C or FLUSH write in the edges before the functional reset, a
reset during a B or R response, and scan shift and capture with
``test_mode`` high.

4.1 First patch, withdrawn
--------------------------

The first patch cleared the three request skids' valid and ready registers
asynchronously from ``lite_reset_n_async`` and dropped the offer gating.
Its review found the faults below, and the patch was withdrawn in favour of
the fix given under F1.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The cleared flops' outputs reach 133 D pins (``enable``, the flush
       toggle, the response registers, 70 configuration bits and 56 skid
       entry bits) and the enables of 9 clock gates in front of 219 flops.
       A CTRL write with AW and W taken at edge F-1 and ``lite_rst_n``
       falling in the setup window of F can leave ENABLE or the flush
       toggle metastable at F, and the core samples them 889 ps later. In
       simulation a fall 1 ps before F gave no flush and one 1 ps after
       gave one.
     - Serious
     - No asynchronous clear outside the synchronizers. The offers are
       gated with ``lite_reset_n_async`` in test mode only, and a write
       whose AW and W were taken before the fall is performed at the next
       edge with no response (*Ports, Formats and Registers*, section 8.5).
     - ``make reset-structure`` follows an asynchronous net through any
       flop that it clears and fails on the pins reached that way
       (``make reset-structure-cases``, the cleared-skid case).
       ``test=lite_reset_phase`` for the outcome at each phase
   * - F2
     - With the clear kept, a ``lite_rst_n`` pulse during scan capture
       clears 18 bit positions of chain 0.
     - Minor
     - Void with F1's fix. Had the clear stayed, its pin would have needed
       ``lite_reset_n_async || test_mode``.
     - None needed
   * - F3
     - In test mode the first AXI4-Lite transfer after the reset moved from
       edge L3 to L4.
     - Minor
     - Void with F1's fix, which keeps the gating of release 1.0 in test
       mode.
     - None needed
   * - F4
     - No check of the flow would have caught F1. The reach check stopped at
       flops, the timing analysis has no preset or clear arcs, and the
       crossings check does not judge reset-domain crossings.
     - Serious
     - The reach check follows through asynchronously cleared or set flops.
     - ``make reset-structure-cases`` (the cleared-skid case fails with the
       clock-gate enable and D pin it reaches)
   * - F5
     - A ``lite_rst_n`` pulse shorter than two ``lite_clk`` edges shows a
       stale ``bvalid`` or ``irq`` for a cycle, because the output gate
       opens again before the functional reset has cleared the response
       registers. Release 1.0 behaves alike.
     - Minor
     - A minimum low time for the reset pins, set at four rising edges of
       the domain's clock after the second review (E1) found two too short
       (*Ports, Formats and Registers*, section 8.2).
     - Not covered by a bench run. The bench's resets are longer than two
       cycles

4.2 Second patch
----------------

The patch that replaced it keeps the offer gating in test mode only. Its
review found no path in functional mode by which ``lite_reset_n_async``
reaches a flop D pin or clock-gate enable, and the cases below. E1 and E2
are faults of release 1.0 that the patch neither causes nor removes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - A ``lite_rst_n`` pulse that no ``lite_clk`` edge samples low, or
       one whose first timed flop resolves late, reopens the AXI4-Lite
       output gate before the functional reset has cleared the registers
       behind it. For a cycle the pins show the ready outputs and a stale
       ``bvalid`` high, a write taken then is lost, and ``irq`` is high
       although IRQ_ENABLE is 0.
     - Serious
     - A minimum low time of four rising edges of the domain's clock for
       each reset pin (*Ports, Formats and Registers*, section 8.2). The
       structural fix, an output gate from a third flop cleared by the
       pin and set only once the functional reset has released, changes
       the synchronizer of both domains and is not part of this ECO.
     - Not covered by a bench run. The bench's resets are longer than
       the minimum
   * - E2
     - The same for ``rst_n``: with a pulse shorter than a ``clk`` cycle,
       ``desc_ready`` and ``m_axi_arvalid`` are high for a cycle before
       the functional reset, and a descriptor and an AR taken then are
       lost.
     - Serious
     - As E1.
     - As E1
   * - E3
     - A manager whose own reset clears AWVALID, WVALID and ARVALID
       asynchronously drives an edge that moves between clock edges into
       the same 9 skid flops and 6 clock-gate enables, now through the
       input ports. The core's inputs are exposed alike.
     - Minor
     - The managers and the descriptor source must change their valid
       outputs only after rising edges of their clock, also when their
       reset asserts (*Ports, Formats and Registers*, section 8.2). A
       request taken after the fall is performed at the edge at which the
       functional reset asserts at the earliest, and is not visible.
     - ``test=lite_reset_phase`` (a manager that keeps its valids through
       the reset, with no flush, copy or response)
   * - E4
     - The core's descriptor skid takes a descriptor offered at the first
       ``clk`` edge after ``rst_n`` falls, while ``desc_ready`` is low at
       the pin, and DESC_COUNT read before the functional reset clears it
       returns 1.
     - Minor
     - Fixed in release 1.2: DESC_COUNT counts a descriptor two edges
       after the skid takes it, so the functional reset clears the
       counters before such a count lands, with no asynchronous path into
       the count.
     - ``test=core_reset`` (DESC_COUNT read at every ``lite_clk`` edge
       while ``rst_n`` falls at eight phases with a descriptor offered)
   * - E5
     - The patch comment said that a request taken after the fall is
       cleared at the second edge. It is performed there, and stays
       invisible because the core qualifies ENABLE and the flush toggle
       with the lite functional reset and the gates hide the response.
       The outcome of a write whose AW and W transferred before the fall
       was not stated.
     - Note
     - Comment reworded. A write transferred before the fall is performed
       with no response (*Ports, Formats and Registers*, sections 8.5 and
       9).
     - ``test=lite_reset_phase``
   * - E6
     - In test mode the first AXI4-Lite transfer after a reset is at L3,
       which the table of first accepting edges did not give.
     - Note
     - Stated in *Ports, Formats and Registers*, section 8.3.
     - Not covered by a bench run
