# ============================================================================
# tools.mk : commands of the synthesis, layout and check tools
# ============================================================================

THREADS      ?= 8
SYNTH_EFFORT ?= medium

# ============================================================================
# Synthesis
# ============================================================================

# $(call synthesize,TOP,OUT_DIR,SDC,FILES,BLACK_BOXES,RESETS,LOG,KEPT_NETS)
define synthesize
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_FILES='$(4)' \
	SYNTH_BLACKBOX='$(5)' SYNTH_RESETS='$(6)' SYNTH_KEEP_NETS='$(8)' SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) PLATFORM_DIR='$(PLATFORM_DIR)' \
	SRAM_DIR='$(SRAM_DIR)' SRAM_MACROS='$(SRAM_MACROS)' \
	gatesyn --run-record $(2)/run.json tools/synth.tcl > $(7) 2>&1
endef

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)

# ============================================================================
# Layout
# ============================================================================

# The router takes OpenROAD's Tcl. The stage scripts read their settings from
# the environment that make exports.
# $(call layout,SCRIPT,LOG)
define layout
	laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null
endef

# Steps of the router's own that a stage script runs through its hooks
export HOOK_REPORT := tools/hooks/report.tcl
export HOOK_PLACE  := tools/hooks/place.tcl

LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# ============================================================================
# Simulation and equivalence
# ============================================================================

SIMULATE    = poppy sim
EQUIVALENCE = eqcheck
