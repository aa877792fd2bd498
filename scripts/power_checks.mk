# ------------------------------------------------------------------
# power_checks.mk    power, clock-gating and Vt checks of a layout
# ------------------------------------------------------------------

POWER_RESULTS ?= build/flow/results/asap7/kv_gather/base
POWER_DESIGN  ?= $(POWER_RESULTS)/6_final.odb
POWER_SPEF    ?= $(POWER_RESULTS)/6_final.spef
POWER_OUT     ?= build/power

POWER_OPENROAD = openroad -no_init -no_splash -exit
POWER_CASE     = KVG_DESIGN=tests/cases/cell_mix_faults.v KVG_TOP=cell_mix_faults

.PHONY: power-checks power-loads lane-isolation clock-gating-share vt-share power-checks-faults

power-checks: power-loads clock-gating-share vt-share

power-loads:
	OUT=$(POWER_OUT)/loads bash scripts/power_loads.sh $(POWER_DESIGN) $(POWER_SPEF)

# Figure of the last power-loads run, from its quarter-load log
lane-isolation:
	python3 scripts/lane_isolation.py report $(POWER_OUT)/loads/quarter.log

clock-gating-share:
	KVG_DESIGN=$(POWER_DESIGN) $(POWER_OPENROAD) scripts/clock_gating_share.tcl

vt-share:
	KVG_DESIGN=$(POWER_DESIGN) $(POWER_OPENROAD) scripts/vt_share.tcl

# ------------------------------------------------------------------
# Deliberate failures
# ------------------------------------------------------------------

# Each check must fail on its case with its own verdict, not on a crash
power-checks-faults:
	mkdir -p $(POWER_OUT)/faults
	if $(POWER_CASE) $(POWER_OPENROAD) scripts/clock_gating_share.tcl > $(POWER_OUT)/faults/clock_gating.log; then \
	  echo "clock-gating share passed on its faulty case"; exit 1; fi
	grep '^clock_gating_share:' $(POWER_OUT)/faults/clock_gating.log
	grep -q '^CLOCK_GATING FAIL$$' $(POWER_OUT)/faults/clock_gating.log
	if $(POWER_CASE) $(POWER_OPENROAD) scripts/vt_share.tcl > $(POWER_OUT)/faults/vt_share.log; then \
	  echo "Vt share passed on its faulty case"; exit 1; fi
	grep '^vt_share:' $(POWER_OUT)/faults/vt_share.log
	grep -q '^VT_SHARE FAIL$$' $(POWER_OUT)/faults/vt_share.log
	if OUT=$(POWER_OUT)/faults/loads bash scripts/power_loads.sh tests/cases/cell_mix_faults.v \
	  $(POWER_OUT)/faults/missing.spef > $(POWER_OUT)/faults/power_loads.log; then \
	  echo "power loads passed without parasitics"; exit 1; fi
	grep '^POWER FAIL parasitics file .* not found$$' $(POWER_OUT)/faults/power_loads.log
	if OUT=$(POWER_OUT)/faults/loads bash scripts/power_loads.sh $(POWER_OUT)/faults/missing.odb \
	  > $(POWER_OUT)/faults/power_loads_design.log; then \
	  echo "power loads passed without a design"; exit 1; fi
	grep '^POWER FAIL design file .* not found$$' $(POWER_OUT)/faults/power_loads_design.log
	if python3 scripts/lane_isolation.py monitor tests/cases/cell_mix_faults.v > $(POWER_OUT)/faults/isolation_monitor.log; then \
	  echo "lane isolation monitor written without lanes"; exit 1; fi
	grep '^ISOLATION FAIL no lane input registers in ' $(POWER_OUT)/faults/isolation_monitor.log
	if python3 scripts/lane_isolation.py report $(POWER_OUT)/faults/missing.log > $(POWER_OUT)/faults/isolation_log.log; then \
	  echo "lane isolation passed without a bench log"; exit 1; fi
	grep '^ISOLATION FAIL bench log .* not readable' $(POWER_OUT)/faults/isolation_log.log
	if python3 scripts/lane_isolation.py report $(POWER_OUT)/faults/clock_gating.log > $(POWER_OUT)/faults/isolation_counts.log; then \
	  echo "lane isolation passed on a log without counts"; exit 1; fi
	grep '^ISOLATION FAIL no toggle counts in ' $(POWER_OUT)/faults/isolation_counts.log
