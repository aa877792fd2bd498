# ------------------------------------------------------------------
# Makefile    build, check and sign-off targets of kv_gather
# ------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/kv_gather.toml
OUT     := build/signoff

.PHONY: all bench bench-faults bench-lanes mutants xcheck scan-sim scan-sim-cases early model ci layout signoff release drc-seeds drc-windows drc-windows-cases clean

all: place

include flow/flow.mk
include flow/eco.mk
include scripts/power_checks.mk
include scripts/bump_sources.mk
include scripts/clock_insertion.mk

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(OUT)/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(OUT)/mutants

# Bench on deliberately broken copies, each of which must fail its run
bench-faults:
	bash scripts/bench_fault.sh --expect-fail tests/cases/bench_data_burst_across_4k.patch \
	  test=special "crosses a 4 KB boundary"
	bash scripts/bench_fault.sh --expect-fail tests/cases/bench_prefetch_past_last_page.patch \
	  test=bt_cache "no accepted descriptor has a page in it"
	bash scripts/bench_fault.sh --expect-fail tests/cases/bench_skid_reload_at_idle.patch \
	  test=idle "main_data_held"
	bash scripts/bench_fault.sh --expect-fail tests/cases/bench_line_burst_not_closed.patch \
	  test=bt_cache "bursts_closed"
	bash scripts/bench_fault.sh --expect-fail tests/cases/bench_slot_burst_open_at_allocation.patch \
	  test=errors "tile_info e00010000, expected c0001ffff"
	bash scripts/bench_fault.sh --expect-fail tests/cases/bench_line_burst_open_at_request.patch \
	  test=errors "page 0 head 10 kv 1"
	bash scripts/bench_fault.sh --expect-fail tests/cases/bench_release_before_presentation.patch \
	  test=release "tile_ready fell without a release"
	bash scripts/bench_fault.sh --expect-fail tests/cases/bench_desc_count_at_skid_take.patch \
	  test=core_reset "expected 3 until the reset is seen"
	bash scripts/bench_fault.sh --expect-fail tests/cases/bench_line_install_over_walker.patch \
	  test=bt_cache "line requests and BT_MISS_COUNT up by"
	bash scripts/bench_lanes.sh --expect-fail tests/cases/bench_line_install_over_walker.patch \
	  "workload on shared indices over"

# Sustained workload on block tables that share cache indices, on a 32-lane
# copy of the RTL, and its deliberate failure
bench-lanes:
	bash scripts/bench_lanes.sh
	bash scripts/bench_lanes.sh --expect-fail tests/cases/bench_line_install_over_walker.patch \
	  "workload on shared indices over"

# Four-state reset check in Icarus, and its deliberate failure
xcheck:
	OUT=build/xcheck bash scripts/reset_xcheck.sh
	OUT=build/xcheck-fault bash scripts/reset_xcheck.sh --expect-fail tests/cases/reset_xcheck_unreset_valid.patch

# Shift through every scan chain of the latest database, and two broken chains
scan-sim:
	bash scripts/scan_shift_sim.sh

scan-sim-cases:
	bash scripts/scan_shift_sim.sh --expect-fail tests/cases/scan_shift_crossed_si.tcl
	bash scripts/scan_shift_sim.sh --expect-fail tests/cases/scan_shift_se_tied_low.tcl

# Murphi models of the fetch tracker, outside CI
model:
	bash formal/run.sh build/model

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

early:
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(OUT)/early

# From a clean checkout: synthesis to the routed database, the timing ECO
# (variant base_eco), the port buffers and clock repeaters (variant
# base_port), the timing ECO again on their database (variant
# base_port_eco), the hand-off views of that database, then sign-off
# beside the own checks. Sign-off runs with
# --release for a configuration whose record runs/signoff.csv holds, else
# with --record (SIGNOFF_RUN=record forces it). Placement to global route
# run at eight threads, the detailed routes at ROUTE_CORES, so that a
# rebuild repeats exactly.
ROUTE_CORES     ?= 14
SIGNOFF_VARIANT ?= $(FLOW_VARIANT)_port_eco

layout:
	$(MAKE) global_route
	$(MAKE) route FLOW_OVERRIDES="NUM_CORES=$(ROUTE_CORES)"
	$(MAKE) final
	test -f $(dir $(FLOW_RESULTS))$(FLOW_VARIANT)_eco/6_final.odb || \
		$(MAKE) eco ECO_VARIANT=$(FLOW_VARIANT)_eco FLOW_OVERRIDES="NUM_CORES=$(ROUTE_CORES)"
	test -f $(dir $(FLOW_RESULTS))$(FLOW_VARIANT)_port/6_final.odb || \
		$(MAKE) port-buffers ECO_VARIANT=$(FLOW_VARIANT)_eco PORT_VARIANT=$(FLOW_VARIANT)_port PORT_CORES=$(ROUTE_CORES)
	test -f $(dir $(FLOW_RESULTS))$(SIGNOFF_VARIANT)/6_final.odb || \
		$(MAKE) eco FLOW_VARIANT=$(FLOW_VARIANT)_port ECO_VARIANT=$(SIGNOFF_VARIANT) FLOW_OVERRIDES="NUM_CORES=$(ROUTE_CORES)"

signoff: layout
	$(MAKE) views FLOW_VARIANT=$(SIGNOFF_VARIANT)
	bash scripts/signoff_checks.sh $(SIGNOFF_VARIANT)

# The release bars alone on a built database: every check, nothing open,
# and the figures within the record's tolerance. A release run may not
# write the record, so after make signoff SIGNOFF_RUN=record it comes
# once runs/signoff.csv is committed.
release:
	signoff run $(CONFIG) -D variant=$(SIGNOFF_VARIANT) --release -j 8 --out $(OUT)/release

# Sign-off's drc check on ASAP7 runs the deck on a fifth of the die's
# windows, drawn by --seed. drc-seed-N runs it alone on the signed-off GDS with
# seed N; drc-windows lists the windows that the sign-off run and every
# seeded run judged, and each window that none did. make -j3 drc-seeds
# runs DRC_SEEDS three at a time.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8
DRC_JOBS  ?= 3
DRC_CONFIG ?= $(CONFIG)
DIE_UM    ?= 250.588 193.749
DRC_DEF   ?= build/flow/results/asap7/kv_gather/$(SIGNOFF_VARIANT)/6_final.def
DRC_MACRO_LEFS = $(shell echo $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef) | tr ' ' ',')

drc-seed-%:
	mkdir -p build/signoff
	signoff run $(DRC_CONFIG) --only drc --seed $* -j $(DRC_JOBS) --out build/signoff/drc_seed$* \
		> build/signoff/drc_seed$*.log 2>&1; grep -q '^PASS  drc ' build/signoff/drc_seed$*.log

drc-seeds: $(addprefix drc-seed-,$(DRC_SEEDS))
	$(MAKE) drc-windows

drc-windows:
	$${PYTHON_EXE:-python3} scripts/drc_windows.py $(DIE_UM) --macros $(DRC_DEF) $(DRC_MACRO_LEFS) \
		build/signoff/$(basename $(notdir $(DRC_CONFIG))) \
		$$(ls -d build/signoff/drc_seed*/drc 2>/dev/null | sed 's|/drc$$||' | sort -V) > build/signoff/drc_windows.txt; \
		status=$$?; cat build/signoff/drc_windows.txt; exit $$status

# drc_windows.py on made clips: one window found, a clip that no window
# holds alone refused, and a run without its report refused
drc-windows-cases:
	rm -rf build/drc_windows_cases
	$${PYTHON_EXE:-python3} tests/cases/drc_windows_case.py build/drc_windows_cases
	$${PYTHON_EXE:-python3} scripts/drc_windows.py 20 20 build/drc_windows_cases/good \
		> build/drc_windows_cases/good.txt
	grep -q '^windows judged: 1 of 4' build/drc_windows_cases/good.txt
	grep -q '^  not judged: column 0 row 0,' build/drc_windows_cases/good.txt
	! grep -q 'column 1 row 1,' build/drc_windows_cases/good.txt
	@if $${PYTHON_EXE:-python3} scripts/drc_windows.py 20 20 build/drc_windows_cases/straddling \
		> build/drc_windows_cases/straddling.txt 2>&1; then \
		echo "drc_windows.py placed a clip that straddles two windows"; exit 1; \
	fi
	grep -q 'not in one' build/drc_windows_cases/straddling.txt
	@if $${PYTHON_EXE:-python3} scripts/drc_windows.py 20 20 build/drc_windows_cases/unfinished \
		> build/drc_windows_cases/unfinished.txt 2>&1; then \
		echo "drc_windows.py counted a run without its report"; exit 1; \
	fi
	grep -q 'report.json' build/drc_windows_cases/unfinished.txt
	@echo "drc_windows.py finds the window of a clip and refuses a straddling one and an unfinished run, as expected"

clean:
	rm -rf build/*
