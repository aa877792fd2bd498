# ------------------------------------------------------------------
# clock_insertion.mk    insertion delay and clk to lite_clk gap
# ------------------------------------------------------------------

CLOCK_INSERTION_DB   ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_INSERTION_SPEF ?= $(basename $(CLOCK_INSERTION_DB)).spef
CLOCK_INSERTION_OUT  ?= build/clock_insertion

# spef, or global_route to estimate the parasitics before the routed
# database exists
KVG_PARASITICS ?= spef

CLOCK_INSERTION_RUN = FLOW_HOME=$(FLOW_HOME) KVG_CLOCK_DB=$(CLOCK_INSERTION_DB) \
	KVG_CLOCK_SPEF=$(CLOCK_INSERTION_SPEF) KVG_PARASITICS=$(KVG_PARASITICS)
CLOCK_INSERTION_OPENROAD = openroad -threads 1 -no_init -no_splash -exit scripts/clock_insertion.tcl
CLOCK_INSERTION_CASE     = tests/cases/clock_insertion_lite_late.tcl

.PHONY: clock-insertion clock-insertion-faults

clock-insertion:
	mkdir -p $(CLOCK_INSERTION_OUT)
	$(CLOCK_INSERTION_RUN) KVG_CLOCK_OUT=$(CLOCK_INSERTION_OUT) $(CLOCK_INSERTION_OPENROAD) \
	  | tee $(CLOCK_INSERTION_OUT)/clock_insertion.log
	grep -q '^CLOCK_INSERTION PASS$$' $(CLOCK_INSERTION_OUT)/clock_insertion.log

# ------------------------------------------------------------------
# Deliberate failures
# ------------------------------------------------------------------

# The lite_clk tree lengthened in memory must fail on the gap at the slow
# corner, and missing inputs must fail before any corner is loaded.
clock-insertion-faults:
	mkdir -p $(CLOCK_INSERTION_OUT)/faults
	if $(CLOCK_INSERTION_RUN) KVG_CLOCK_OUT=$(CLOCK_INSERTION_OUT)/faults KVG_FAULT=$(CLOCK_INSERTION_CASE) \
	  $(CLOCK_INSERTION_OPENROAD) > $(CLOCK_INSERTION_OUT)/faults/lite_late.log; then \
	  echo "clock insertion passed with lite_clk lengthened"; exit 1; fi
	grep '^clock_insertion_lite_late: ' $(CLOCK_INSERTION_OUT)/faults/slow.log
	grep '^clock_insertion: ' $(CLOCK_INSERTION_OUT)/faults/lite_late.log
	grep '^CLOCK_INSERTION FAIL .*lite_clk mean [0-9.]* ps after clk at slow, limit 30 ps' \
	  $(CLOCK_INSERTION_OUT)/faults/lite_late.log
	if $(CLOCK_INSERTION_RUN) KVG_CLOCK_DB=$(CLOCK_INSERTION_OUT)/faults/missing.odb \
	  $(CLOCK_INSERTION_OPENROAD) > $(CLOCK_INSERTION_OUT)/faults/missing_db.log; then \
	  echo "clock insertion passed without a database"; exit 1; fi
	grep '^CLOCK_INSERTION FAIL database .* not found$$' $(CLOCK_INSERTION_OUT)/faults/missing_db.log
	if $(CLOCK_INSERTION_RUN) KVG_PARASITICS=spef KVG_CLOCK_SPEF=$(CLOCK_INSERTION_OUT)/faults/missing.spef \
	  $(CLOCK_INSERTION_OPENROAD) > $(CLOCK_INSERTION_OUT)/faults/missing_spef.log; then \
	  echo "clock insertion passed without parasitics"; exit 1; fi
	grep '^CLOCK_INSERTION FAIL parasitics file .* not found$$' $(CLOCK_INSERTION_OUT)/faults/missing_spef.log
