# ------------------------------------------------------------------
# config.mk    ORFS settings for kv_gather
# ------------------------------------------------------------------

export DESIGN_NAME     = kv_gather
export DESIGN_NICKNAME = kv_gather
export PLATFORM        = asap7

KVG_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
KVG_ROOT     := $(abspath $(KVG_FLOW_DIR)/..)

# ------------------------------------------------------------------
# Sources and views
# ------------------------------------------------------------------

KVG_RTL_LIST := $(shell python3 -c "import json; print(' '.join(json.load(open('$(KVG_ROOT)/design.json'))['files']))" 2>/dev/null)
export VERILOG_FILES ?= $(addprefix $(KVG_ROOT)/,$(KVG_RTL_LIST))
export SDC_FILE       = $(KVG_FLOW_DIR)/constraints/kv_gather.sdc
export KVG_SDC        = $(SDC_FILE)

KVG_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256

export ADDITIONAL_LEFS = $(foreach m,$(KVG_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(KVG_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# LVT gives the flops and the clock buffers; repair may use the others.
export ASAP7_USE_VT = LVT RVT SLVT

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(KVG_FLOW_DIR)/scripts/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_HIERARCHICAL     = 0

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The outline frozen with the RTL: cells and macros filled 52% of a core
# 1.3 wide to 1 high at freeze. Later RTL is placed inside it, so the
# starting utilization moves with the synthesized area.
export DIE_AREA           = 0 0 250.825 193.932
export CORE_AREA          = 2.16 2.16 248.665 191.772

export FOOTPRINT_TCL      = $(KVG_FLOW_DIR)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(KVG_FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export TAPCELL_TCL        = $(KVG_FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL            = $(KVG_FLOW_DIR)/scripts/pdn.tcl

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY                 = 0.62
# One site of padding on each side of every cell. Without it, detailed
# routing of run 09 (98,250 cells) had 24,707 violations at 80% of its
# first iteration after 50 minutes and then stalled: ASAP7 cells abut
# with their M1 pins, and the router finds no access between them.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL   = $(KVG_FLOW_DIR)/scripts/reset_sync_place.tcl
export POST_GLOBAL_PLACE_TCL         = $(KVG_FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL          = $(KVG_FLOW_DIR)/scripts/pre_detail_place.tcl

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------

# The tree is LVT, BUFx12 at the root. Repair waits until the SDC has
# been read again on the built tree (post_cts.tcl).
export PRE_CTS_TCL            = $(KVG_FLOW_DIR)/scripts/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Register gates are cloned over groups of at most 16 flops within 20 um
# and drive them without a tree; the tree builder gets only the nets down
# to the register gates (clock_gate_split.tcl). Run 11 against run 10:
# 4,857 cells and 104 ps of insertion less, timing met at global route.
export KVG_LEAF_DIRECT        = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(KVG_FLOW_DIR)/scripts/post_cts.tcl
# The tree is saved before the POST_CTS hook, which can then run again
# on its own.
export CTS_SNAPSHOTS          = 1

# Run 12 read setup 5.5 ps and hold 8.5 ps (within clk) worse at sign-off,
# on the extracted route, than the flow had left them at global route.
# The SDC's hold uncertainty is 10 ps already, and a further 20 ps put
# nearly every scan input (19,874 endpoints) under repair.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10
# repair_design aims 15% under the library's slew limit, which run 12's
# extracted route overshot by 7% on nets sized at placement.
export SLEW_MARGIN            = 15
export CAP_MARGIN             = 10

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(KVG_FLOW_DIR)/scripts/pre_global_route.tcl

# The stock metrics took four minutes a stage at this size.
export SKIP_REPORT_METRICS  = 1

# ------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(KVG_FLOW_DIR)/scripts/pre_final_report.tcl
# The timing at each corner follows in a session of its own
# (corner_report.tcl, from flow.mk).
