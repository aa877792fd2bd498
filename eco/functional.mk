# ------------------------------------------------------------------
# functional.mk    functional ECO of release 1.1 on 1.0's database
# ------------------------------------------------------------------

# The frozen design (rtl/, tb/, flow/) stays as release 1.0 signed it off,
# so that make still rebuilds 1.0's database. The ECO applies the patches
# in eco/patches to a copy of the sources, synthesizes the copy with the
# frozen synthesis script, and takes the changed registers' fan-in cones
# into 1.0's signed-off database (variant base_eco) as a new variant.

ECO_SRC      := $(abspath build/eco/src)
ECO_PATCHES  := $(sort $(wildcard eco/patches/*.patch))
ECO_BASE     ?= base_eco
ECO_SYNTH    ?= eco_synth
FECO_VARIANT ?= base_feco
ECO_RTL_LIST  = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

ECO_BASE_RESULTS  := $(dir $(FLOW_RESULTS))$(ECO_BASE)
ECO_SYNTH_RESULTS := $(dir $(FLOW_RESULTS))$(ECO_SYNTH)
FECO_RESULTS      := $(dir $(FLOW_RESULTS))$(FECO_VARIANT)
FECO_LOGS         := $(dir $(FLOW_LOGS))$(FECO_VARIANT)
FECO_REPORTS      := $(dir $(FLOW_REPORTS))$(FECO_VARIANT)

.PHONY: eco-sources eco-synth functional-eco functional-eco-finish functional-eco-cases frozen-except xcheck-eco

# A fresh copy of the frozen sources with every patch applied in order
eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb sim design.json $(ECO_SRC)/
	for p in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$p || exit 1; done
	! find $(ECO_SRC) -name '*.rej' | grep -q .
	python3 eco/scripts/design_json.py design.json build/eco/src > $(ECO_SRC)/design.json

# The patched copy through the frozen synthesis script
eco-synth: eco-sources
	rm -rf $(ECO_SYNTH_RESULTS)
	$(ORFS) FLOW_VARIANT=$(ECO_SYNTH) VERILOG_FILES="$(addprefix $(ECO_SRC)/,$(ECO_RTL_LIST))" synth

# The changed cones into 1.0's signed-off database, placed with every
# other cell locked and routed incrementally, then the final report, GDS
# and corner report of the new variant, as flow/eco.mk does for 1.0.
FECO_CORES ?= 14

functional-eco:
	test "$(FECO_VARIANT)" != "$(ECO_BASE)"
	test -f $(ECO_BASE_RESULTS)/6_final.odb
	test -f $(ECO_SYNTH_RESULTS)/1_2_yosys.v
	mkdir -p $(FECO_RESULTS) $(FECO_LOGS)
	rm -f $(addprefix $(FECO_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc \
		6_final.def 6_final.v 6_final.spef 6_1_merged.gds 6_final.gds 6_feco_patch.json \
		6_feco_route.odb 6_feco_before_route.def 6_feco_after_route.def)
	cp $(ECO_SYNTH_RESULTS)/1_2_yosys.v $(FECO_RESULTS)/
	KVG_FECO_OUT_VARIANT=$(FECO_VARIANT) KVG_FECO_SYNTH=$(ECO_SYNTH_RESULTS)/1_2_yosys.v \
		KVG_FECO_IMPORT=$(abspath eco/scripts/cone_import.py) \
		$(ORFS) FLOW_VARIANT=$(ECO_BASE) LOG_DIR=$(FECO_LOGS) NUM_CORES=$(FECO_CORES) run \
		RUN_SCRIPT=$(abspath eco/scripts/functional_eco.tcl) RUN_LOG_NAME_STEM=6_feco
	$(MAKE) functional-eco-finish

# From the routed ECO database on: fill, constraints, final report, GDS
# and corner report
functional-eco-finish:
	test -f $(FECO_RESULTS)/6_feco_route.odb
	KVG_FECO_SDC=$(ECO_BASE_RESULTS)/6_final.sdc $(ORFS) FLOW_VARIANT=$(FECO_VARIANT) run \
		RUN_SCRIPT=$(abspath eco/scripts/feco_fill.tcl) RUN_LOG_NAME_STEM=6_feco_fill
	cp $(FECO_RESULTS)/6_1_fill.sdc $(FECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(FECO_VARIANT) do-6_report do-gds
	$(ORFS) FLOW_VARIANT=$(FECO_VARIANT) run RUN_SCRIPT=$(abspath flow/scripts/corner_report.tcl) \
		RUN_LOG_NAME_STEM=6_corners

# The [frozen] except list of signoff/kv_gather_eco.toml from the ECO's
# reports, written in place between its markers (a generated block, to be
# committed again when the ECO's removed cells change)
frozen-except:
	python3 eco/scripts/frozen_except.py $(ECO_BASE_RESULTS)/6_final.v \
		$(FECO_REPORTS)/6_feco_cells.rpt $(FECO_REPORTS)/6_feco_import.rpt \
		--update signoff/kv_gather_eco.toml

# Four-state reset check on the patched sources
xcheck-eco:
	OUT=build/xcheck-eco XCHECK_PATCHES="$(abspath $(ECO_PATCHES))" bash scripts/reset_xcheck.sh

# The import on two small cases: a changed register input is imported
# with the port buffer kept, and a changed output port is refused. The
# wire comparison names a net that the router laid again beside the new
# one, by text also a net whose TAPER marks alone changed, and refuses a
# changed rail.
FECO_CASES_DIR := $(abspath build/eco/cases)
FECO_LIBERTY    = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*)
FECO_IMPORT     = python3 eco/scripts/cone_import.py tests/cases/cone_import_base.v

functional-eco-cases:
	mkdir -p $(FECO_CASES_DIR)
	$(FECO_IMPORT) tests/cases/cone_import_register.v --liberty $(FECO_LIBERTY) \
		--patch $(FECO_CASES_DIR)/register.json --report $(FECO_CASES_DIR)/register.txt > /dev/null
	grep -q '^cells to add: 2$$' $(FECO_CASES_DIR)/register.txt
	grep -q '^  state_reg/D: d -> feco_net_' $(FECO_CASES_DIR)/register.txt
	grep -q '"A": "a_buffered"' $(FECO_CASES_DIR)/register.json
	@if $(FECO_IMPORT) tests/cases/cone_import_port.v --liberty $(FECO_LIBERTY) \
		--patch $(FECO_CASES_DIR)/port.json --report $(FECO_CASES_DIR)/port.txt > /dev/null; then \
		echo "cone_import.py passed a changed output port"; exit 1; \
	fi
	grep -q '^MISS output port port:q changed' $(FECO_CASES_DIR)/port.txt
	@echo "cone_import.py imports a changed register cone and refuses a changed output port, as expected"
	python3 eco/scripts/wire_diff.py tests/cases/wire_diff_before.def tests/cases/wire_diff_after.def \
		> $(FECO_CASES_DIR)/wire_diff.txt
	printf 'clock_ndr\neco_net\ntaken_up\n' | cmp - $(FECO_CASES_DIR)/wire_diff.txt
	python3 eco/scripts/wire_diff.py --geometry tests/cases/wire_diff_before.def \
		tests/cases/wire_diff_after.def > $(FECO_CASES_DIR)/wire_diff_geometry.txt
	printf 'eco_net\ntaken_up\n' | cmp - $(FECO_CASES_DIR)/wire_diff_geometry.txt
	@if python3 eco/scripts/wire_diff.py tests/cases/wire_diff_before.def tests/cases/wire_diff_power.def \
		> /dev/null 2> $(FECO_CASES_DIR)/wire_diff_power.txt; then \
		echo "wire_diff.py passed a changed power rail"; exit 1; \
	fi
	grep -q 'special net VDD changed' $(FECO_CASES_DIR)/wire_diff_power.txt
	@echo "wire_diff.py names the routed and the retaken net, leaves out a net with new TAPER marks alone by geometry, and refuses a changed rail, as expected"
