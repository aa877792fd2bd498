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
