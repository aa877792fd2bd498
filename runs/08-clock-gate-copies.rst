==============================================
Run 08: clock gate copies and root-only trees
==============================================

Runs 05 to 07 traced the deep clock tree to the gated nets: synthesis gives
each enable one gate however far apart its registers lie (a corner-turn gate
drives 64 flops over 150 x 45 um, a tile-buffer gate 512 flops over 50 x 137
um), and the tree builder gives every gated net an H-tree of its own, three or
four levels deep even for a handful of sinks. Seven trees were built on the
run 04 database, at four threads, and read before repair.

Gate copies. ``flow/scripts/clock_gate_split.tcl`` clones each gate over
compact groups of its registers (halving a group along its longer side until
it holds at most N pins within D um), places each copy at its group's centre,
and then clones the unit gates over the copies below them. Copies share the
gate's clock, enable and test-enable nets.

================================ ========= ========= ========= =============
Variant (leaf N/D, unit N/D)     Copies    Delay     clk mean  Note
                                           buffers   at SS
================================ ========= ========= ========= =============
none (run 07)                    0         164       553.6 ps
32 / 30 um, 24 / 40 um           1,347     417       540.3 ps  hold WNS -112.7 ps
16 / 20 um, 16 / 30 um           2,443     638       525.7 ps
32 / 30 um with -balance_levels  1,347     417       540.3 ps  same tree
================================ ========= ========= ========= =============

The copies alone take little off the insertion delay: the builder still puts
its H-tree levels under every small gated net. Building only the two root
nets (``-clk_nets``) and leaving each copy to drive its group unbuffered took
the gated flops to 345-500 ps and the ungated ones to 237-280 ps at SS, but
the tree builder also put six BUFx12 delay buffers (150 ps) ahead of the whole
ungated branch, and ``-delay_buffer_derate 0`` did not remove them. Padding
each early group with a chain of BUFx4 (25.5 ps each) against the latest
group added 8,700 to 11,400 buffers in the first pass, and a unit-gate copy
padded ahead of its own gate delayed the copies below it twice. The padding
script was dropped; its cell count alone would have taken the block near the
100,000-cell ceiling once hold repair was added.

The flow keeps the builder's own tree and balancing with the 32 / 30 um and
24 / 40 um copies. Three more steps follow in ``flow/scripts/post_cts.tcl``.

- Port registers outside 20 ps of their clock's mean arrival at SS move onto
  a net of the same gated clock, or a new copy of their gate, with delay
  buffers ahead (``port_clock_align.tcl``): 960 registers in 133 groups, 8
  gate copies and 227 buffers.
- The scan chains are stitched again in the order of the clock groups
  (``scan_restitch.tcl``), after the port registers have moved.
- Hold repair works to a margin of 5 ps. The SDC's hold uncertainty is 10 ps
  already, and with a 20 ps margin 19,874 endpoints (nearly every scan input)
  went under repair, which inserted 18,000 buffers without converging.

Two faults were found on the way. The copies loaded the scan-enable tree
that placement had buffered, and the flow mode timed scan_en at the clk
period: -1,282 ps to the gates' test enables. scan_en is static in both
sign-off modes, so the flow mode no longer checks setup from it. The
enables of the copies were unbuffered nets of up to 25 gates; repair took
them from -590 ps to -49.7 ps, and 25 endpoints on the corner-turn unit gate's
enable were left.

Tool lines of the tree that went on to routing (base variant, commit
c664db4 with the hold margin of the next commit, eight threads)::

    [INFO FLW-0910] clock_gate_split: 256 register gates gained 1219 copies (32 30.0), 11 unit gates gained 124 (24 40.0)
    [INFO CTS-0037] Total number of delay buffers: 397
    Insertion delay after 10 delay buffers: clk 533.4 ps, lite_clk 527.8 ps
    [INFO FLW-0915] port_clock_align: 8 gate copies and 227 buffers added
        final |       4 |     346 |       89 |      5 |    13 |    +0.0% |  -49.732 |    -5900.1 |     -589.8 |     25 | u_assemble.u_corner_turn.u_gate.u_icg_split_3/ENA
    [INFO RSZ-0046] Found 3258 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6492 hold buffers.

=================================== ============ ============
Figure (SS unless noted)            Run 07       This run
=================================== ============ ============
clk flop arrival, mean              553.6 ps     533.4 ps
clk flop arrival, range             \-           400 to 614 ps
clk flop arrival at FF, range       \-           236 to 361 ps
Hold violators before repair (FF)   8,738        2,641 (no margin)
Hold buffers                        stopped      6,492
Setup WNS after repair              stopped      -49.7 ps (25 endpoints)
Hold WNS after repair, FF           stopped      +7.8 ps
Port registers beyond 30 ps         not measured 192 (worst 36.0 ps)
Cells without taps                  \-           97,120
=================================== ============ ============

The cell count is the main cost: 6,948 clock buffers (the builder's trees
under 1,343 gated nets), 6,492 hold buffers and 1,618 clock gates leave less
than 3,000 cells below the 100,000 ceiling before routing repair. Of the
hold buffers, 2,577 drive another hold buffer, so the misses they fix are
mostly the skew between gated branches, not the scan inputs (962 buffers).

Two more trees from the same placed database, read after repair (explore
runs at two threads, flow scripts of this record):

=================================== ============ ============ ============
Figure (SS unless noted)            Copies,      No copies,   Copies, trees
                                    every net    stock tree   on root and
                                    with a tree               unit nets only
=================================== ============ ============ ============
clk flop arrival, median            \-           556.8 ps     448.9 ps
clk flop arrival, 5% to 95%         \-           474 to 630   351 to 487
Hold buffers                        6,492        11,052       5,882
Setup WNS after repair              -49.7 ps     -38.8 ps     -65.7 ps
Cells without taps                  97,120       98,249       90,411
Port registers beyond 30 ps         192          \-           1 (lite_clk)
Clock pins over 60 / 90 ps slew     10 / 1       \-           7,147 / 284
=================================== ============ ============ ============

Without copies the stock tree needs 11,052 hold buffers, so the copies do
not cost cells overall; they move them from hold buffers into clock
buffers. Leaving the register groups of the gate copies without a tree saves
6,700 cells and 90 ps of insertion, but an ICGx4 driving 32 flops over 30 um
gives clock slews the sign-off limit (60 ps at the typical corner) will not
take. A tree on the larger groups only, or smaller groups, is the next step.

The lockup latch of chain 0 had a 230 ps clock slew at SS in every variant:
the restitch placed it at the first clk flop, far from its lite_clk leaf. It
now sits by the last lite_clk flop.

Hold repair with the HB delay cells freed after the tree (the platform bars
them with every other weak cell) was run on the same saved tree: 3,147
HB4xp67 buffers against 6,492 buffers, for the same 3,258 endpoints, with
hold met at a 5 ps margin. ``post_cts.tcl`` now frees them before repair;
the routed run 09 predates this.
