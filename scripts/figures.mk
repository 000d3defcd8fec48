# ============================================================================
# figures.mk : flat timing and whole-block layout figures
# ============================================================================

FIGURES_DIR  := $(BUILD)/figures
FLAT_DIR     := $(FIGURES_DIR)/flat
FLAT_MODES   := func scan_shift scan_capture mbist sectors_off
FLAT_CORNERS := slow fast

# Final netlist, parasitics and figures of each level, as its whole
# sign-off run leaves them, and the chain tables of the stitch
TOP_FINAL         ?= $(BUILD)/signoff/corr_top_$(ECO)
SECTOR_FINAL      ?= $(BUILD)/signoff/corr_sector_$(ECO)
TOP_CHAINS_TSV    ?= $(TOP_FINAL_DIR)/reports/scan_chains.tsv
SECTOR_CHAINS_TSV ?= $(SECTOR_FINAL_DIR)/reports/scan_chains.tsv

SPEF_CORNER_slow := slow_1p08V_125C
SPEF_CORNER_fast := fast_1p32V_m40C

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner)/summary.txt))
FIGURES       := python3 scripts/figures.py

# ============================================================================
# Flat sessions
# ============================================================================

# One session for each mode and corner, in a folder named MODE_CORNER.
# Static patterns make a missing netlist or SPEF an error; a plain pattern
# rule would be passed over and leave the last session's results standing.
# $(call flat_session,CORNER)
define flat_session
$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)_$(1)/inputs.sum): \
  $(FLAT_DIR)/%_$(1)/inputs.sum: scripts/flat_timing.tcl flow/lib/clock.tcl $(TOP_SDC) \
                                 $(TOP_FINAL)/layout/final.v $(SECTOR_FINAL)/layout/final.v \
                                 $(TOP_FINAL)/parasitics/$(SPEF_CORNER_$(1)).spef \
                                 $(SECTOR_FINAL)/parasitics/$(SPEF_CORNER_$(1)).spef FORCE
	$$(call stamp,$(LAYOUT_VERSION))
$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)_$(1)/summary.txt): \
  $(FLAT_DIR)/%_$(1)/summary.txt: $(FLAT_DIR)/%_$(1)/inputs.sum
	FLAT_MODE=$$* FLAT_CORNER=$(1) FLAT_OUT=$$(@D) \
	  TOP_NETLIST=$(TOP_FINAL)/layout/final.v SECTOR_NETLIST=$(SECTOR_FINAL)/layout/final.v \
	  TOP_SPEF=$(TOP_FINAL)/parasitics/$(SPEF_CORNER_$(1)).spef \
	  SECTOR_SPEF=$(SECTOR_FINAL)/parasitics/$(SPEF_CORNER_$(1)).spef \
	  $$(call layout,scripts/flat_timing.tcl,$$(@D)/session.log)
	test -s $$@
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(corner))))

# ============================================================================
# Figures against the targets
# ============================================================================

.PHONY: flat-timing layout-figures figures-cases
flat-timing: $(FLAT_SESSIONS) scripts/figures.py
	$(FIGURES) timing --flat $(FLAT_DIR) --top $(TOP_FINAL)/report.json \
	  --sector $(SECTOR_FINAL)/report.json | tee $(FIGURES_DIR)/flat_timing.txt

layout-figures: $(FLAT_SESSIONS) scripts/figures.py
	$(FIGURES) layout --flat $(FLAT_DIR) --top $(TOP_FINAL)/report.json \
	  --sector $(SECTOR_FINAL)/report.json --top-chains $(TOP_CHAINS_TSV) \
	  --sector-chains $(SECTOR_CHAINS_TSV) | tee $(FIGURES_DIR)/layout_figures.txt

# ============================================================================
# Bad inputs
# ============================================================================

# Each check must fail on a bad copy of the good inputs, which must pass it.
# The tight case times the func mode at the slow corner with an uncertainty
# beyond the period.
CASES_DIR := $(FIGURES_DIR)/cases

figures-cases: $(FLAT_SESSIONS) scripts/figures.py tests/cases/figures_bad_inputs.py \
               tests/cases/flat_tight_uncertainty.sdc
	@mkdir -p $(CASES_DIR)/tight/func_slow
	$(FIGURES) timing --flat $(FLAT_DIR) --modes func --corners slow --top $(TOP_FINAL)/report.json \
	  --sector $(SECTOR_FINAL)/report.json > $(CASES_DIR)/good.txt || true
	grep -q '^PASS  flat_setup/func/slow ' $(CASES_DIR)/good.txt
	grep -q '^PASS  flat_hold/func/slow ' $(CASES_DIR)/good.txt
	FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(CASES_DIR)/tight/func_slow \
	  FLAT_SDC=tests/cases/flat_tight_uncertainty.sdc \
	  TOP_NETLIST=$(TOP_FINAL)/layout/final.v SECTOR_NETLIST=$(SECTOR_FINAL)/layout/final.v \
	  TOP_SPEF=$(TOP_FINAL)/parasitics/$(SPEF_CORNER_slow).spef \
	  SECTOR_SPEF=$(SECTOR_FINAL)/parasitics/$(SPEF_CORNER_slow).spef \
	  $(call layout,scripts/flat_timing.tcl,$(CASES_DIR)/tight/session.log)
	! $(FIGURES) timing --flat $(CASES_DIR)/tight --modes func --corners slow --top $(TOP_FINAL)/report.json \
	  --sector $(SECTOR_FINAL)/report.json > $(CASES_DIR)/tight.txt
	grep -q '^FAIL  flat_setup/func/slow ' $(CASES_DIR)/tight.txt
	grep -q '^FAIL  flat_hold/func/slow ' $(CASES_DIR)/tight.txt
	python3 tests/cases/figures_bad_inputs.py --out $(CASES_DIR) --flat $(FLAT_DIR) \
	  --top $(TOP_FINAL)/report.json --sector $(SECTOR_FINAL)/report.json \
	  --top-chains $(TOP_CHAINS_TSV) --sector-chains $(SECTOR_CHAINS_TSV)
