# ------------------------------------------------------------------
# eco.mk    timing ECO on a routed variant
# ------------------------------------------------------------------

ECO_VARIANT ?= $(FLOW_VARIANT)_eco

# lite_clk delay buffers taken out at the port (eco.tcl). Run 12's routed
# database had lite_clk 35.4 ps after clk at the slow corner (limit 30);
# the tree stage now aims 26 ps ahead of clk, so none by default.
export KVG_ECO_LITE_DELAY_REMOVE ?= 0
# The ECO times the extracted database, which sign-off reads alike (run
# 12: the same setup and hold figures), so it repairs to small margins
# and not to the flow's. Run 13's ECO repaired hold to 2 ps and sign-off
# read +0.14 ps at FF, so hold now gets 4 ps.
# swap: threshold-voltage swaps only, with no placement or routing step;
# route: buffers and resizing with an incremental route (eco.tcl).
export KVG_ECO_MODE ?= swap
ECO_SETUP_MARGIN ?= 1
ECO_HOLD_MARGIN  ?= 4

ECO_RESULTS := $(dir $(FLOW_RESULTS))$(ECO_VARIANT)
ECO_LOGS    := $(dir $(FLOW_LOGS))$(ECO_VARIANT)

.PHONY: eco

# The repair runs on FLOW_VARIANT's database and writes 6_1_fill into
# ECO_VARIANT, whose final report and GDS are then made as usual. A
# variant with a global route of its own is a flow variant, never an ECO
# target, so it is refused before anything in it is removed.
eco:
	test "$(ECO_VARIANT)" != "$(FLOW_VARIANT)"
	test ! -f $(ECO_RESULTS)/5_1_grt.odb
	test -f $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(addprefix $(ECO_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc \
		6_final.def 6_final.v 6_final.spef 6_1_merged.gds 6_final.gds)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	KVG_ECO_OUT_VARIANT=$(ECO_VARIANT) $(ORFS) LOG_DIR=$(ECO_LOGS) \
		SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) run \
		RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=6_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/scripts/corner_report.tcl) \
		RUN_LOG_NAME_STEM=6_corners

# ------------------------------------------------------------------
# Port buffers and clock repeaters
# ------------------------------------------------------------------

# Sign-off wants a buffer between every input port and its logic. The scan
# stitch joins each chain head to its port, and only repair buffers that
# net afterwards, so a chain can start at the port itself (run 22:
# scan_in[3]). Sign-off also holds register clock pins to 60 ps of slew at
# the typical corner, which a register far from its tree buffer misses on
# the wire alone (run 22: four registers over 100 um away). The stage puts
# a buffer at each such port (eco/scripts/port_buffers.py) and a repeater
# before each such group of registers (eco/scripts/clock_repeaters.tcl) in
# the swap ECO's database, and takes them in with the functional ECO's
# placement and incremental route, into variant PORT_VARIANT.
PORT_BASE     ?= $(ECO_VARIANT)
PORT_VARIANT  ?= $(FLOW_VARIANT)_port
PORT_CORES    ?= 14
PORT_RESULTS  := $(dir $(FLOW_RESULTS))$(PORT_VARIANT)
PORT_LOGS     := $(dir $(FLOW_LOGS))$(PORT_VARIANT)
PORT_BASE_DIR := $(dir $(FLOW_RESULTS))$(PORT_BASE)

.PHONY: port-buffers

port-buffers:
	test "$(PORT_VARIANT)" != "$(PORT_BASE)"
	test -f $(PORT_BASE_DIR)/6_final.odb
	mkdir -p $(PORT_RESULTS) $(PORT_LOGS)
	rm -f $(addprefix $(PORT_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc \
		6_final.def 6_final.v 6_final.spef 6_1_merged.gds 6_final.gds 6_feco_patch.json \
		6_feco_route.odb 6_feco_before_route.def 6_feco_after_route.def)
	cp $(PORT_BASE_DIR)/1_2_yosys.v $(PORT_RESULTS)/
	KVG_FECO_OUT_VARIANT=$(PORT_VARIANT) KVG_FECO_SYNTH=$(PORT_BASE_DIR)/1_2_yosys.v \
		KVG_FECO_IMPORT=$(abspath eco/scripts/port_buffers.py) \
		KVG_FECO_HOOK=$(abspath eco/scripts/clock_repeaters.tcl) \
		$(ORFS) FLOW_VARIANT=$(PORT_BASE) LOG_DIR=$(PORT_LOGS) NUM_CORES=$(PORT_CORES) run \
		RUN_SCRIPT=$(abspath eco/scripts/functional_eco.tcl) RUN_LOG_NAME_STEM=6_feco
	KVG_FECO_SDC=$(PORT_BASE_DIR)/6_final.sdc $(ORFS) FLOW_VARIANT=$(PORT_VARIANT) run \
		RUN_SCRIPT=$(abspath eco/scripts/feco_fill.tcl) RUN_LOG_NAME_STEM=6_feco_fill
	cp $(PORT_RESULTS)/6_1_fill.sdc $(PORT_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(PORT_VARIANT) do-6_report do-gds
	$(ORFS) FLOW_VARIANT=$(PORT_VARIANT) run RUN_SCRIPT=$(abspath flow/scripts/corner_report.tcl) \
		RUN_LOG_NAME_STEM=6_corners
