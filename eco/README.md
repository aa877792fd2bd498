# eco

Functional ECO of release 1.1 on release 1.0's signed-off database.

Release 1.2 is a new layout of sources that hold these patches. The
patches, `functional.mk`, `cone_import.py`, `frozen_except.py`,
`design_json.py`, the ECO's sign-off configuration `kv_gather_eco.toml`
and their cases in tests/cases (`cone_import_*.v`, `wire_diff_*.def`) are
part of neither the build nor CI, and run as described below at commit
a8d9962. There rtl/ and tb/ are release 1.0's, the Makefile includes
`eco/functional.mk`, and the configuration lies at
`signoff/kv_gather_eco.toml`.

Release 1.2's flow uses `functional_eco.tcl`, `feco_fill.tcl` and
`wire_diff.py` in its port-buffer stage (`make port-buffers`,
flow/eco.mk), with `port_buffers.py` in place of the cone import: a
buffer goes in at each input port that meets logic directly. The same
stage sources `clock_repeaters.tcl` through `KVG_FECO_HOOK`, which puts a
repeater before the register clock pins of a tree net that lie over
70 um from its buffer and gives the repeater a fixed start halfway along.

## Change

Release 1.0 gated the AXI4-Lite request offers with the lite reset
synchronizer's asynchronous stage (`reset_n_async`). Its asynchronous
assertion therefore reached, through logic, the D pins of the three
request skids' valid and ready registers (9 flops) and the enables of the
6 clock gates in front of their data entries (112 flops). A `lite_rst_n`
that falls close to a `lite_clk` edge could leave those flops or gate
latches metastable for a cycle before the timed reset clears them. This is
the class of fault of design-review finding S3.

| Patch | Files | Change |
|---|---|---|
| `01-lite-offer-gate-test-mode.patch` | kvg_lite_regs, kv_gather | the offers are gated with `reset_n_async` in test mode only: `valid && (reset_n_async \|\| !test_mode)` |
| `02-assertion-reset-qualifiers.patch` | kvg_skid, kvg_tile_buffer | the assertions `main_data_held`, `spare_data_held`, `no_read_of_written_pair` and `no_write_of_presented_pair` start once the functional reset has been sampled low, so that random initial flop values do not fire them at time 0 |
| `03-bench-lite-reset-phases.patch` | kv_gather_tb | `test=lite_reset_phase`, also run at the end of `test=lite_reset`: `lite_rst_n` falling at each phase of `lite_clk` with AW, W and AR offered |

The pins behave as in release 1.0. The ready outputs fall with the reset
pin, so no AW, W or AR is taken at the pins from the moment `lite_rst_n`
falls. In functional mode the skids see the requests as they come. A
request that a skid takes after the fall is performed at the edge at which
the functional reset asserts at the earliest, where the core already takes
ENABLE as 0 and ignores the flush toggle, the output gates hide the
response, and the reset clears every lite register at the next edge. In
test mode the functional reset follows the pin and is released at once,
so there the gating of release 1.0 stays.

A first patch, which cleared the skid registers asynchronously instead,
was withdrawn after its review (design review, section 4.1, finding F1):
the cleared flops' outputs reach ENABLE, the flush toggle and 131 more D
pins, so the fault moved rather than went. The review of the second patch
is in section 4.2.

## ECO stage

`make functional-eco` takes the patched synthesis into release 1.0's
signed-off database (variant base_eco, `6_final.odb`) and writes variant
base_feco:

1. `scripts/cone_import.py` compares the database's netlist with the
   patched synthesis endpoint by endpoint (flop D and asynchronous pins,
   clock-gate enables by the flops they clock, macro inputs and output
   ports), with every flop and macro output, input port and undriven net as
   a shared random leaf, `scan_en` held at 0 and the inserted scan outputs
   left out. Register names match, gate and net names do not. For each
   changed endpoint it imports the synthesis cone back to the first nets
   whose function some database net already carries, taking the one
   nearest the endpoint in its old cone, so that the port buffers and hold
   delays on the way stay. It then applies the patch to its model of the
   database and fails unless every endpoint equals the synthesis.
2. `scripts/functional_eco.tcl` creates the cells and nets, moves the
   endpoint pins, removes the old cone cells left without a load, places
   each new cell at the mean of its inputs' drivers and its output's
   loads, takes the fill out, legalizes the new cells with every other
   cell locked and routes the changed nets incrementally, to the router's
   convergence (at most `KVG_FECO_ROUTE_ITERATIONS`, 64). The router reads
   a routed database's wires of nets with a non-default rule (the clock
   tree's double spacing) without the TAPER mark of their pin vias, and
   on 1.0's database saw about 1,245 spacing violations between those
   vias and the rails that 1.0's own route had ended without (run 19). So
   the rule is taken off every net that keeps its wires for the route
   alone, each such wire is kept in a copy, and after the route the rule
   goes back and the copy replaces every wire whose shapes the router did
   not change. `scripts/wire_diff.py` compares the DEF written before the
   route with the one after it, so that a net that the router took up
   and laid again counts as rerouted, and the stage fails on any router
   violation that names a rerouted net or a new cell. Each fill cell is
   then put back under its own name unless a new cell covers it, and the
   report `6_feco_cells.rpt` gives the cells added, removed, resized and
   moved, the nets routed again, the fill taken out, the router's
   violations and the run time.
3. `scripts/feco_fill.tcl`, in a session of its own (the routing
   session's placer still holds the rows without fill), fills the gaps
   around the new cells and writes the start database's constraints on
   the changed netlist. `make functional-eco-finish` runs this step and
   the next on an existing routed ECO database.
4. The final report, GDS and corner report of base_feco, as for base_eco.

`scripts/frozen_except.py` writes the `except` list of the ECO's
sign-off configuration from the cell and import reports: each removed
cell with the endpoints whose old cone it was, traced in the start
netlist.

## Use

| Command | Result |
|---|---|
| `make eco-sources` | `build/eco/src`, a copy of rtl, tb, sim and design.json with the patches applied in name order |
| `make eco-synth` | the patched copy through the frozen synthesis script, variant eco_synth |
| `make functional-eco` | variant base_feco from base_eco and eco_synth |
| `make functional-eco-finish` | fill, constraints, final report, GDS and corner report of base_feco from its routed database |
| `make xcheck-eco` | the four-state reset check on the patched sources |
