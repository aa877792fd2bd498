# ------------------------------------------------------------------
# Makefile    build, check and sign-off targets of kv_gather
# ------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/kv_gather.toml
OUT     := build/signoff

.PHONY: all bench mutants xcheck scan-sim scan-sim-cases early model ci signoff clean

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

signoff:
	signoff run $(CONFIG) --out $(OUT)/full

clean:
	rm -rf build/*
