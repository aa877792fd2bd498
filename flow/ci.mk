# ------------------------------------------------------------------
# ci.mk    global placement settings of the CI variant
# ------------------------------------------------------------------

# CI reads constraints, macros, supplies, pins and scan chains from the
# placed database, and none of them needs the timing-driven or
# routability-driven passes, which take most of global placement's time.
# Without the timing-driven pass the synthesized buffers also stay.
CI_VARIANT := ci

ifeq ($(FLOW_VARIANT),$(CI_VARIANT))
ORFS += GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
endif
