# ------------------------------------------------------------------
# bump_sources.mk    supply feed points for the IR-drop analysis
# ------------------------------------------------------------------

BUMP_DB      ?= $(FLOW_RESULTS)/2_floorplan.odb
BUMP_CASE_DB ?= $(dir $(BUMP_DB))2_1_floorplan.odb
BUMP_CONFIG  ?= signoff/kv_gather.toml
BUMP_OUT     ?= build/bumps

BUMP_OPENROAD = openroad -no_init -no_splash -exit

.PHONY: bump-sources bump-sources-case

bump-sources:
	mkdir -p $(BUMP_OUT)
	KVG_BUMP_DB=$(BUMP_DB) KVG_BUMP_BLOCK=$(BUMP_OUT)/power.toml \
	  $(BUMP_OPENROAD) scripts/bump_sources.tcl | tee $(BUMP_OUT)/bump_sources.log
	grep -q '^BUMP_SOURCES PASS$$' $(BUMP_OUT)/bump_sources.log
	python3 scripts/bump_sources.py $(BUMP_OUT)/power.toml $(BUMP_CONFIG)

# ------------------------------------------------------------------
# Deliberate failure
# ------------------------------------------------------------------

# The database before the power grid has no straps, and the generator must
# stop on it without writing a block.
bump-sources-case:
	rm -rf $(BUMP_OUT)/case
	mkdir -p $(BUMP_OUT)/case
	if KVG_BUMP_DB=$(BUMP_CASE_DB) KVG_BUMP_BLOCK=$(BUMP_OUT)/case/power.toml \
	  $(BUMP_OPENROAD) scripts/bump_sources.tcl > $(BUMP_OUT)/case/bump_sources.log; then \
	  echo "bump sources passed on a database without straps"; exit 1; fi
	grep '^BUMP_SOURCES FAIL no M9 strap on any POWER net in ' $(BUMP_OUT)/case/bump_sources.log
	test ! -e $(BUMP_OUT)/case/power.toml
