# ------------------------------------------------------------------
# flow.mk    implementation targets and hand-off views
# ------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK    := $(abspath build/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/kv_gather/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/kv_gather/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/kv_gather/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=8 \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(FLOW_OVERRIDES)

include flow/ci.mk

.PHONY: synth floorplan place detail_place cts global_route route final views views-check views-check-cases views-update views-diff flow-ci flow-check flow-check-cases reset-structure reset-structure-cases flow-timing flow-images placed-odb

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

detail_place:
	$(ORFS) $(FLOW_RESULTS)/3_5_place_dp.odb

# Each later stage runs from the previous stage's database as it is, so
# that an edit upstream never starts synthesis or placement again. A
# missing database is built first, which lets 'make final' run the whole
# flow on a clean checkout.
cts:
	test -f $(FLOW_RESULTS)/3_3_place_gp.odb || $(MAKE) place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

global_route:
	test -f $(FLOW_RESULTS)/4_cts.odb || $(MAKE) cts
	$(ORFS) do-5_1_grt

route:
	test -f $(FLOW_RESULTS)/5_1_grt.odb || $(MAKE) global_route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final:
	test -f $(FLOW_RESULTS)/5_route.odb || $(MAKE) route
	$(ORFS) do-finish do-gds
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/corner_report.tcl) RUN_LOG_NAME_STEM=6_corners

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

VIEWS_DIR   ?= $(abspath build/views)
VIEWS_DB    ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_MODEL := $(VIEWS_DIR)/kv_gather_model.sdc
VIEWS_RUN    = KVG_VIEWS_DIR=$(VIEWS_DIR) KVG_VIEWS_DB=$(VIEWS_DB) KVG_VIEWS_MODEL_SDC=$(VIEWS_MODEL) \
	$(ORFS) NUM_CORES=4 LOG_DIR=$(VIEWS_DIR)/logs run RUN_SCRIPT=$(abspath flow/scripts/views.tcl)

# Each view is written from VIEWS_DB (FLOW_VARIANT's routed database) in
# an openroad session of its own, one corner at a time. The timing models
# take a copy of the constraints without set_driving_cell.
views:
	test -f $(VIEWS_DB) || $(MAKE) final
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	cp $(dir $(VIEWS_DB))6_final.gds $(VIEWS_DIR)/kv_gather.gds
	cp $(dir $(VIEWS_DB))6_final.v $(VIEWS_DIR)/kv_gather.v
	grep -q '^set_driving_cell ' flow/constraints/kv_gather.sdc
	sed '/^set_driving_cell /d' flow/constraints/kv_gather.sdc > $(VIEWS_MODEL)
	! grep -q set_driving_cell $(VIEWS_MODEL)
	KVG_VIEW=abstract $(VIEWS_RUN) RUN_LOG_NAME_STEM=abstract
	KVG_VIEW=slow $(VIEWS_RUN) RUN_LOG_NAME_STEM=slow
	KVG_VIEW=fast $(VIEWS_RUN) RUN_LOG_NAME_STEM=fast
	KVG_VIEW=func $(VIEWS_RUN) RUN_LOG_NAME_STEM=func
	KVG_VIEW=shift $(VIEWS_RUN) RUN_LOG_NAME_STEM=shift
	for view in kv_gather.lef kv_gather_ss.lib kv_gather_ff.lib kv_gather_ss.spef kv_gather_ff.spef \
		kv_gather_func.sdc kv_gather_shift.sdc; do test -s $(VIEWS_DIR)/$$view || exit 1; done
	! grep -H -E '^\[ERROR|^Error' $(VIEWS_DIR)/logs/*.log

# Pins against the planned edges and layers, ports against their budgets
views-check:
	python3 scripts/check_views.py --lef $(VIEWS_DIR)/kv_gather.lef \
		--liberty $(VIEWS_DIR)/kv_gather_ss.lib --liberty $(VIEWS_DIR)/kv_gather_ff.lib \
		--report $(VIEWS_DIR)/views_check.txt

# What changed in the committed views since an earlier release's
# (VIEWS_BEFORE): the LEF without its comments, each model value by value.
VIEWS_BEFORE ?= views/1.2

views-diff:
	mkdir -p build/views_diff
	python3 scripts/views_diff.py $(VIEWS_BEFORE)/kv_gather.lef views/kv_gather.lef \
		$(VIEWS_BEFORE)/kv_gather_ss.lib views/kv_gather_ss.lib \
		$(VIEWS_BEFORE)/kv_gather_ff.lib views/kv_gather_ff.lib > build/views_diff/report.txt; \
		status=$$?; cat build/views_diff/report.txt; exit $$status

# The views check must reject an R data pin on the east edge and a
# tile_ready over its budget, each as its only miss.
VIEWS_CASES_DIR := $(abspath build/views_cases)

views-check-cases:
	mkdir -p $(VIEWS_CASES_DIR)
	@if python3 scripts/check_views.py --lef tests/cases/views_wrong_edge.lef > $(VIEWS_CASES_DIR)/wrong_edge.txt; then \
		echo "check_views.py passed an R data pin on the east edge"; exit 1; \
	fi
	grep -q "^MISS pin m_axi_rdata\[0\]: on the east edge, expected west$$" $(VIEWS_CASES_DIR)/wrong_edge.txt
	test $$(grep -c '^MISS' $(VIEWS_CASES_DIR)/wrong_edge.txt) -eq 1
	@if python3 scripts/check_views.py --liberty tests/cases/views_over_budget.lib > $(VIEWS_CASES_DIR)/over_budget.txt; then \
		echo "check_views.py passed tile_ready over its budget"; exit 1; \
	fi
	grep -q "^MISS kv_gather_ss tile_ready: clock-to-output .* over its share" $(VIEWS_CASES_DIR)/over_budget.txt
	test $$(grep -c '^MISS' $(VIEWS_CASES_DIR)/over_budget.txt) -eq 1
	@echo "check_views.py rejects both faulty views, as expected"
	@if python3 scripts/views_diff.py views/kv_gather.lef views/kv_gather.lef \
		views/kv_gather_ss.lib tests/cases/views_over_budget.lib \
		views/kv_gather_ff.lib views/kv_gather_ff.lib > $(VIEWS_CASES_DIR)/views_diff.txt; then \
		echo "views_diff.py passed a model that has lost pins"; exit 1; \
	fi
	grep -q '^SS: [0-9]* values in one model only' $(VIEWS_CASES_DIR)/views_diff.txt
	@echo "views_diff.py rejects a model that has lost pins, as expected"

# The LEF and both models are committed as generated files, and sign-off
# holds them to the ones that make views has just written ([[rebuilt]]).
views-update:
	mkdir -p views
	cp $(VIEWS_DIR)/kv_gather.lef $(VIEWS_DIR)/kv_gather_ss.lib $(VIEWS_DIR)/kv_gather_ff.lib views/

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

FLOW_CHECK_DIR := $(FLOW_WORK)/checks/$(FLOW_VARIANT)
FLOW_CHECK_RUN  = KVG_CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb KVG_CHECK_REPORTS=$(FLOW_REPORTS)

# The placed design under each constraint mode, then the floorplan and
# scan targets against the flow mode's summary.
flow-check: place
	mkdir -p $(FLOW_CHECK_DIR)
	$(FLOW_CHECK_RUN) KVG_FACTS=$(FLOW_CHECK_DIR)/facts_flow.json \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/flow_checks.tcl) RUN_LOG_NAME_STEM=flow_checks_flow
	$(FLOW_CHECK_RUN) KVG_FACTS=$(FLOW_CHECK_DIR)/facts_func.json SIGNOFF_MODE=func \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/flow_checks.tcl) RUN_LOG_NAME_STEM=flow_checks_func
	$(FLOW_CHECK_RUN) KVG_FACTS=$(FLOW_CHECK_DIR)/facts_shift.json SIGNOFF_MODE=shift \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/flow_checks.tcl) RUN_LOG_NAME_STEM=flow_checks_shift
	python3 scripts/check_floorplan.py --facts $(FLOW_CHECK_DIR)/facts_flow.json --settings flow/config.mk \
		--log $(FLOW_LOGS)/flow_checks_flow.log --log $(FLOW_LOGS)/flow_checks_func.log \
		--names-log $(FLOW_LOGS)/flow_checks_shift.log --report $(FLOW_CHECK_DIR)/floorplan_check.txt

flow-ci: flow-check reset-structure flow-check-cases views-check-cases reset-structure-cases

# The floorplan check must reject a pin on the wrong edge.
flow-check-cases:
	@if python3 scripts/check_floorplan.py --facts tests/cases/floorplan_wrong_edge.json \
		--settings flow/config.mk > $(FLOW_WORK)/floorplan_wrong_edge.txt; then \
		echo "check_floorplan.py passed a pin on the wrong edge"; exit 1; \
	fi
	grep -q "m_axi_rdata\[0\]: on the east edge, expected west" $(FLOW_WORK)/floorplan_wrong_edge.txt
	@echo "check_floorplan.py rejects a pin on the wrong edge, as expected"

# Asynchronous set and clear pins of FLOW_VARIANT's synthesized netlist,
# reached only in the first two stages of each reset synchronizer or where
# section 7.1 of the specification lists them, and every flop or clock-gate
# pin that an asynchronous reset net reaches through logic, or through a
# flop that it clears or sets, against the same table. Every row of the
# table must match a pin there.
RESET_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*)
RESET_CHECK   = python3 scripts/check_reset_structure.py --spec doc/spec.rst --liberty $(RESET_LIBERTY)
RESET_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v

reset-structure:
	mkdir -p $(FLOW_WORK)
	test -f $(RESET_NETLIST) || $(MAKE) synth
	$(RESET_CHECK) --every-row --report $(FLOW_WORK)/reset_structure.txt -- $(RESET_NETLIST)

# Release 1.0 let the lite synchronizer's asynchronous stage reach, through
# the request offers, the valid and ready registers of the three request
# skids and the enables of their six data clock gates.
RESET_CASES_DIR   := $(abspath build/reset_structure)
RESET_OFFER_FLOPS := lite_awready_reg lite_wready_reg lite_arready_reg \
	u_lite_regs.aw_valid_reg u_lite_regs.u_w_skid.out_valid_reg u_lite_regs.ar_valid_reg \
	u_lite_regs.u_aw_skid.spare_full_reg u_lite_regs.u_w_skid.spare_full_reg \
	u_lite_regs.u_ar_skid.spare_full_reg

define reset_offer_misses
	for flop in $(RESET_OFFER_FLOPS); do \
		grep -F "MISS $$flop: D of DFF" $(1) | grep -q "from lite_reset_n_async through" \
			|| { echo "$(1): no miss on $$flop D"; exit 1; }; \
	done
	test $$(grep -c '^MISS .*: ENA of ICG.* reached from lite_reset_n_async through logic' $(1)) -eq 6
	test $$(grep -c '^MISS' $(1)) -eq 15
endef

# The committed cases. A configuration bit cleared from the lite
# synchronizer's asynchronous stage is the only miss. The extract of release
# 1.0's netlist fails with the 15 misses of its request offers. The extract
# of a withdrawn skid clear fails on its nine cleared flags, and a skid flag
# cleared the same way fails on the gate enable and D pin that its output
# reaches. The extract of release 1.1's netlist passes with every row
# matched, and fails once a row of the table cannot be read.
reset-structure-cases:
	mkdir -p $(RESET_CASES_DIR)
	@if $(RESET_CHECK) -- tests/cases/reset_structure_async_config.v \
		> $(RESET_CASES_DIR)/async_config.txt; then \
		echo "check_reset_structure.py passed a configuration bit on the asynchronous reset"; exit 1; \
	fi
	grep -q "^MISS u_lite_regs.enable_reg: RESETN driven from flop lite_reset_n_async_reg," $(RESET_CASES_DIR)/async_config.txt
	test $$(grep -c '^MISS' $(RESET_CASES_DIR)/async_config.txt) -eq 1
	@echo "check_reset_structure.py rejects a configuration bit on the asynchronous reset, as expected"
	@if $(RESET_CHECK) -- tests/cases/reset_structure_lite_offer.v > $(RESET_CASES_DIR)/lite_offer.txt; then \
		echo "check_reset_structure.py passed release 1.0's request offers"; exit 1; \
	fi
	$(call reset_offer_misses,$(RESET_CASES_DIR)/lite_offer.txt)
	@echo "check_reset_structure.py rejects release 1.0's request offers, as expected"
	@if $(RESET_CHECK) -- tests/cases/reset_structure_lite_async_clear.v > $(RESET_CASES_DIR)/lite_async_clear.txt; then \
		echo "check_reset_structure.py passed the request skids cleared from the asynchronous stage"; exit 1; \
	fi
	test $$(grep -c '^MISS .*: RESETN driven from flop lite_reset_n_async_reg,.* not listed' $(RESET_CASES_DIR)/lite_async_clear.txt) -eq 9
	test $$(grep -c '^MISS' $(RESET_CASES_DIR)/lite_async_clear.txt) -eq 9
	@echo "check_reset_structure.py rejects the request skids cleared from the asynchronous stage, as expected"
	@if $(RESET_CHECK) -- tests/cases/reset_structure_cleared_skid.v > $(RESET_CASES_DIR)/cleared_skid.txt; then \
		echo "check_reset_structure.py passed the reach of a cleared skid flag"; exit 1; \
	fi
	grep -q "^MISS aw_clock_gate: ENA of ICG.* reached from lite_reset_n_async through flop u_lite_regs.aw_valid_reg," \
		$(RESET_CASES_DIR)/cleared_skid.txt
	grep -q "^MISS u_lite_regs.bvalid_reg: D of DFF.* reached from lite_reset_n_async through flop u_lite_regs.aw_valid_reg," \
		$(RESET_CASES_DIR)/cleared_skid.txt
	test $$(grep -c '^MISS' $(RESET_CASES_DIR)/cleared_skid.txt) -eq 3
	@echo "check_reset_structure.py rejects the reach of a cleared skid flag, as expected"
	$(RESET_CHECK) --every-row -- tests/cases/reset_structure_lite_test_gate.v > $(RESET_CASES_DIR)/lite_test_gate.txt
	sed 's/^\(``lite_reset_n_async``  ``u_lite_reset.timed1_n_reg``\) D/\1  /' doc/spec.rst \
		> $(RESET_CASES_DIR)/spec_unread_row.rst
	! cmp -s doc/spec.rst $(RESET_CASES_DIR)/spec_unread_row.rst
	@if python3 scripts/check_reset_structure.py --spec $(RESET_CASES_DIR)/spec_unread_row.rst \
		--liberty $(RESET_LIBERTY) -- tests/cases/reset_structure_lite_test_gate.v > $(RESET_CASES_DIR)/unread_row.txt; then \
		echo "check_reset_structure.py passed a table row it cannot read"; exit 1; \
	fi
	grep -q "^MISS .*spec_unread_row.rst line [0-9]*: cannot read the row" $(RESET_CASES_DIR)/unread_row.txt
	grep -q "^MISS u_lite_reset.timed1_n_reg: D of DFF.* reached from lite_reset_n_async through logic, not listed" \
		$(RESET_CASES_DIR)/unread_row.txt
	test $$(grep -c '^MISS' $(RESET_CASES_DIR)/unread_row.txt) -eq 2
	@echo "check_reset_structure.py passes release 1.1's extract and rejects a table row it cannot read, as expected"

# ------------------------------------------------------------------
# Placed timing and picture
# ------------------------------------------------------------------

flow-timing: place
	KVG_CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb \
		$(ORFS) run RUN_SCRIPT=$(abspath scripts/placed_timing.tcl) RUN_LOG_NAME_STEM=placed_timing_ss

flow-images: place
	mkdir -p $(FLOW_WORK)/images
	KVG_IMAGE_DB=$(FLOW_RESULTS)/3_3_place_gp.odb KVG_IMAGE_BOXES=$(FLOW_WORK)/images/placed.boxes \
		openroad -no_init -exit $(abspath scripts/layout_image.tcl)
	python3 scripts/layout_image.py $(FLOW_WORK)/images/placed.boxes $(FLOW_WORK)/images/kv_gather_placed.png

# Path of the globally placed database, for the early sign-off run
placed-odb:
	@echo $(FLOW_RESULTS)/3_3_place_gp.odb
