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

.PHONY: eco-sources eco-synth functional-eco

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
