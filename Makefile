# ============================================================================
# Makefile : synthesis, layout and checks of both levels
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

BUILD        := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  := RM_IHPSG13_2P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x64_c2_bm_bist
export PLATFORM_DIR SRAM_DIR SRAM_MACROS

include tools/tools.mk
include tools/sim.mk

.PHONY: all
all: corr_sector-report corr_sector-views synth-corr_top

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the checksums of a step's inputs, the tool version and the
# settings that make passes to it. It is rewritten only when these change, so a step is redone
# when the content of its inputs changes, not their dates.
.PHONY: FORCE
FORCE:

# $(call stamp,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# Sources
# ============================================================================

PACKAGE    ?= rtl/corr_pkg.sv
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
SECTOR_RTL := $(sort $(wildcard rtl/sector/*.sv))
TOP_RTL    := $(sort $(wildcard rtl/top/*.sv))

SECTOR_FILES := $(PACKAGE) $(COMMON_RTL) $(SECTOR_RTL)
TOP_FILES    := $(PACKAGE) $(COMMON_RTL) $(SECTOR_RTL) $(TOP_RTL)

SECTOR_SDC := $(sort $(wildcard constraints/corr_sector/*.sdc))
TOP_SDC    := $(sort $(wildcard constraints/corr_top/*.sdc))

FLOW_LIB   := $(sort $(wildcard flow/lib/*.tcl))

# ============================================================================
# Synthesis
# ============================================================================

SECTOR_SYNTH ?= $(BUILD)/synth/corr_sector
TOP_SYNTH    ?= $(BUILD)/synth/corr_top

.PHONY: synth synth-corr_sector synth-corr_top
synth: synth-corr_sector synth-corr_top
synth-corr_sector: $(SECTOR_SYNTH)/corr_sector.v
synth-corr_top:    $(TOP_SYNTH)/corr_top.v

$(SECTOR_SYNTH)/inputs.sum: $(SECTOR_FILES) $(SECTOR_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VERSION) $(SYNTH_EFFORT))

$(SECTOR_SYNTH)/corr_sector.v: $(SECTOR_SYNTH)/inputs.sum
	$(call synthesize,corr_sector,$(SECTOR_SYNTH),constraints/corr_sector/func.sdc,$(SECTOR_FILES),,rst_n,$(SECTOR_SYNTH)/synth.log)

# The top takes the sector as a black box. Its timing comes from the
# sector's views once the sector is placed. The isolation enable stays one
# net, because the netlist UPF names it as the clamps' isolation signal.
TOP_KEPT_NETS := isolate

$(TOP_SYNTH)/inputs.sum: $(TOP_FILES) $(TOP_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VERSION) $(SYNTH_EFFORT) $(TOP_KEPT_NETS))

$(TOP_SYNTH)/corr_top.v: $(TOP_SYNTH)/inputs.sum
	$(call synthesize,corr_top,$(TOP_SYNTH),constraints/corr_top/func.sdc,$(TOP_FILES),corr_sector,rst_n rst_reg_n trst_n,$(TOP_SYNTH)/synth.log,$(TOP_KEPT_NETS))

# ============================================================================
# Sector layout
# ============================================================================

SECTOR_RUN   ?= base
SECTOR_DIR   := $(BUILD)/corr_sector/$(SECTOR_RUN)
SECTOR_VIEWS := $(BUILD)/corr_sector/views
SECTOR_BASE  := flow/corr_sector/settings.tcl flow/lib/setup.tcl tools/tools.mk

$(SECTOR_DIR)/%: export LEVEL   := corr_sector
$(SECTOR_DIR)/%: export RUN_DIR := $(SECTOR_DIR)
$(SECTOR_DIR)/%: export NETLIST := $(SECTOR_SYNTH)/corr_sector.v

.PHONY: corr_sector-floorplan corr_sector-scan corr_sector-grid corr_sector-place \
        corr_sector-report corr_sector-views corr_sector-picture
corr_sector-floorplan: $(SECTOR_DIR)/1_floorplan.odb
corr_sector-scan:      $(SECTOR_DIR)/2_scan.odb
corr_sector-grid:      $(SECTOR_DIR)/3_grid.odb
corr_sector-place:     $(SECTOR_DIR)/4_place.odb
corr_sector-report:    $(SECTOR_DIR)/reports/4_place_summary.txt
corr_sector-views:     $(SECTOR_VIEWS)/corr_sector.lef $(SECTOR_VIEWS)/corr_sector_typ.lib \
                       $(SECTOR_VIEWS)/corr_sector_fast.lib
corr_sector-picture:   $(SECTOR_DIR)/reports/4_place.png

# Each stage reads the database of the one before and saves its own
$(SECTOR_DIR)/stamps/1_floorplan.sum: $(SECTOR_SYNTH)/corr_sector.v flow/corr_sector/floorplan.tcl \
                                      flow/lib/floorplan.tcl $(SECTOR_SDC) $(SECTOR_BASE) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))
$(SECTOR_DIR)/1_floorplan.odb: $(SECTOR_DIR)/stamps/1_floorplan.sum
	@mkdir -p $(@D)/logs
	$(call layout,flow/corr_sector/floorplan.tcl,$(@D)/logs/1_floorplan.log)

$(SECTOR_DIR)/stamps/2_scan.sum: $(SECTOR_DIR)/1_floorplan.odb flow/corr_sector/scan.tcl \
                                 flow/lib/scan.tcl $(SECTOR_BASE) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))
$(SECTOR_DIR)/2_scan.odb: $(SECTOR_DIR)/stamps/2_scan.sum
	$(call layout,flow/corr_sector/scan.tcl,$(@D)/logs/2_scan.log)

$(SECTOR_DIR)/stamps/3_grid.sum: $(SECTOR_DIR)/2_scan.odb flow/corr_sector/grid.tcl \
                                 flow/lib/grid.tcl $(SECTOR_BASE) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))
$(SECTOR_DIR)/3_grid.odb: $(SECTOR_DIR)/stamps/3_grid.sum
	$(call layout,flow/corr_sector/grid.tcl,$(@D)/logs/3_grid.log)

$(SECTOR_DIR)/stamps/4_place.sum: $(SECTOR_DIR)/3_grid.odb flow/corr_sector/place.tcl flow/lib/stitch.tcl \
                                  flow/lib/place.tcl flow/lib/ports.tcl $(SECTOR_SDC) $(SECTOR_BASE) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))
$(SECTOR_DIR)/4_place.odb: $(SECTOR_DIR)/stamps/4_place.sum
	$(call layout,flow/corr_sector/place.tcl,$(@D)/logs/4_place.log)

# Placed timing at the slow corner, electrical limits and global-route
# congestion, read from the saved database
$(SECTOR_DIR)/stamps/4_place_report.sum: $(SECTOR_DIR)/4_place.odb flow/lib/report.tcl \
                                         tools/hooks/report.tcl $(SECTOR_SDC) $(SECTOR_BASE) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))
$(SECTOR_DIR)/reports/4_place_summary.txt: $(SECTOR_DIR)/stamps/4_place_report.sum
	STAGE=4_place $(call layout,flow/lib/report.tcl,$(SECTOR_DIR)/logs/4_place_report.log)
	grep -E '^Total ' $(SECTOR_DIR)/logs/4_place_report.log | tail -1 \
	  | awk '{printf "%-22s %12s\n", "grt_overflow", $$NF}' >> $@

$(SECTOR_DIR)/reports/4_place.png: $(SECTOR_DIR)/4_place.odb flow/lib/picture.tcl
	DEF=$(SECTOR_DIR)/4_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(SECTOR_DIR)/logs/4_place_picture.log 2>&1

# Abstract and timing views for the top, one session for each corner. They
# are written from the routed stage with extracted wires, so that the top
# balances its own tree against the sector's final insertion delay.
SECTOR_VIEW_STAGE ?= 7_route

$(SECTOR_DIR)/stamps/views_%.sum: $(SECTOR_DIR)/$(SECTOR_VIEW_STAGE).odb flow/lib/views.tcl \
                                  $(SECTOR_SDC) $(SECTOR_BASE) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS) $(SECTOR_VIEW_STAGE))
$(SECTOR_VIEWS)/corr_sector_%.lib: $(SECTOR_DIR)/stamps/views_%.sum
	@mkdir -p $(@D)
	LEVEL=corr_sector RUN_DIR=$(SECTOR_DIR) STAGE=$(SECTOR_VIEW_STAGE) CORNER=$* VIEWS_DIR=$(@D) \
	  $(call layout,flow/lib/views.tcl,$(SECTOR_DIR)/logs/views_$*.log)

# The slow corner's session writes the abstract too
$(SECTOR_VIEWS)/corr_sector.lef: $(SECTOR_VIEWS)/corr_sector_slow.lib
	test -s $@

# ============================================================================
# Sector clock tree
# ============================================================================

# The tree hook is named here rather than in the tools include, whose every
# change restamps all stages.
SECTOR_CTS_HOOK := tools/hooks/cts.tcl

.PHONY: corr_sector-cts corr_sector-cts-report corr_sector-cts-early
corr_sector-cts:        $(SECTOR_DIR)/5_cts.odb
corr_sector-cts-report: $(SECTOR_DIR)/reports/5_cts_slow_summary.txt \
                        $(SECTOR_DIR)/reports/5_cts_typ_summary.txt \
                        $(SECTOR_DIR)/reports/5_cts_fast_summary.txt

# Tree, timing repair behind it and detailed placement, from the placed
# stage, then hold repair in every mode at the slow and the fast corner, a
# session each
$(SECTOR_DIR)/stamps/5_cts.sum: $(SECTOR_DIR)/4_place.odb flow/corr_sector/cts.tcl flow/lib/cts.tcl flow/lib/hold.tcl \
                                flow/lib/clock.tcl $(SECTOR_CTS_HOOK) $(HOOK_PLACE) $(SECTOR_SDC) \
                                $(SECTOR_BASE) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))
$(SECTOR_DIR)/5_cts.odb: export HOOK_CTS := $(SECTOR_CTS_HOOK)
$(SECTOR_DIR)/5_cts.odb: $(SECTOR_DIR)/stamps/5_cts.sum
	$(call layout,flow/corr_sector/cts.tcl,$(@D)/logs/5_cts.log)
	HOLD_CORNER=slow $(call layout,flow/lib/hold.tcl,$(@D)/logs/5_cts_hold_slow.log)
	HOLD_CORNER=fast $(call layout,flow/lib/hold.tcl,$(@D)/logs/5_cts_hold.log)

# Timing, SRAM clock lead and tree figures, one session for each corner
$(SECTOR_DIR)/stamps/5_cts_report_%.sum: $(SECTOR_DIR)/5_cts.odb flow/lib/cts_report.tcl \
                                         flow/lib/clock.tcl $(SECTOR_SDC) $(SECTOR_BASE) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))
$(SECTOR_DIR)/reports/5_cts_%_summary.txt: $(SECTOR_DIR)/stamps/5_cts_report_%.sum
	STAGE=5_cts CORNER=$* $(call layout,flow/lib/cts_report.tcl,$(SECTOR_DIR)/logs/5_cts_report_$*.log)

corr_sector-cts-early: $(SECTOR_DIR)/5_cts.odb
	signoff run signoff/corr_sector.toml --early $(SECTOR_DIR)/5_cts.def \
	  --out $(BUILD)/signoff-early/corr_sector_cts

# ============================================================================
# Sector routing
# ============================================================================

# Congestion maps of the global-route stages. NumPy is held to one thread.
CONGESTION_SCRIPTS := scripts/congestion.tcl scripts/congestion.py
CONGESTION_MAP      = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 $(PYTHON_EXE) scripts/congestion.py

SECTOR_ROUTE_HOOK    := tools/hooks/route.tcl
SECTOR_ROUTE_REPORTS := $(foreach stage,6_groute 7_route,$(foreach corner,slow fast, \
                          $(SECTOR_DIR)/reports/$(stage)_$(corner)_summary.txt))

.PHONY: corr_sector-groute corr_sector-route corr_sector-route-report corr_sector-groute-picture
corr_sector-groute:         $(SECTOR_DIR)/6_groute.odb
corr_sector-route:          $(SECTOR_DIR)/7_route.odb
corr_sector-route-report:   $(SECTOR_ROUTE_REPORTS) $(SECTOR_DIR)/reports/6_groute_overflow.txt
corr_sector-groute-picture: $(SECTOR_DIR)/reports/6_groute_congestion.png

# Global routes and antenna diodes on the tree stage
$(SECTOR_DIR)/stamps/6_groute.sum: $(SECTOR_DIR)/5_cts.odb flow/corr_sector/groute.tcl \
                                   flow/corr_sector/adjustments.tcl flow/lib/groute.tcl \
                                   flow/lib/steps.tcl $(SECTOR_SDC) $(SECTOR_BASE) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))
$(SECTOR_DIR)/6_groute.odb: $(SECTOR_DIR)/stamps/6_groute.sum
	$(call layout,flow/corr_sector/groute.tcl,$(@D)/logs/6_groute.log)

# Overflow by layer, as the final congestion table of the stage's log gives it
$(SECTOR_DIR)/reports/6_groute_overflow.txt: $(SECTOR_DIR)/6_groute.odb
	sed -n '/Final congestion report/,/^Total/p' $(SECTOR_DIR)/logs/6_groute.log | tail -n +2 > $@
	test -s $@

# Fill and detailed routes on the global routes
$(SECTOR_DIR)/stamps/7_route.sum: $(SECTOR_DIR)/6_groute.odb flow/corr_sector/route.tcl \
                                  flow/lib/route.tcl flow/lib/steps.tcl $(SECTOR_ROUTE_HOOK) \
                                  $(SECTOR_SDC) $(SECTOR_BASE) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))
$(SECTOR_DIR)/7_route.odb: export HOOK_ROUTE := $(SECTOR_ROUTE_HOOK)
$(SECTOR_DIR)/7_route.odb: $(SECTOR_DIR)/stamps/7_route.sum
	$(call layout,flow/corr_sector/route.tcl,$(@D)/logs/7_route.log)

# Timing on global-route estimates or extracted wires, one session for
# each stage and corner
$(SECTOR_DIR)/stamps/6_groute_report_%.sum: $(SECTOR_DIR)/6_groute.odb flow/lib/route_report.tcl \
                                            $(SECTOR_SDC) $(SECTOR_BASE) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))
$(SECTOR_DIR)/reports/6_groute_%_summary.txt: $(SECTOR_DIR)/stamps/6_groute_report_%.sum
	STAGE=6_groute CORNER=$* $(call layout,flow/lib/route_report.tcl,$(SECTOR_DIR)/logs/6_groute_report_$*.log)

$(SECTOR_DIR)/stamps/7_route_report_%.sum: $(SECTOR_DIR)/7_route.odb flow/lib/route_report.tcl \
                                           $(SECTOR_SDC) $(SECTOR_BASE) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))
$(SECTOR_DIR)/reports/7_route_%_summary.txt: $(SECTOR_DIR)/stamps/7_route_report_%.sum
	STAGE=7_route CORNER=$* $(call layout,flow/lib/route_report.tcl,$(SECTOR_DIR)/logs/7_route_report_$*.log)

# Global-route congestion of the saved stage. A session of the router writes
# the stage's guides and gcell grid, and the map is drawn from them once its
# overflow agrees with the final congestion report of the stage's log. With
# SECTOR_GROUTE_ODB= on the command line, make draws the stage as it stands
# and rebuilds none.
SECTOR_GROUTE_ODB ?= $(SECTOR_DIR)/6_groute.odb
SECTOR_SAVED      := $(SECTOR_DIR)/6_groute_saved

$(SECTOR_DIR)/reports/6_groute_congestion.png: $(SECTOR_GROUTE_ODB) $(CONGESTION_SCRIPTS) \
                                               flow/corr_sector/adjustments.tcl
	STAGE=6_groute CONGESTION_OUT=$(SECTOR_SAVED) \
	  $(call layout,scripts/congestion.tcl,$(SECTOR_DIR)/logs/6_groute_picture.log)
	$(CONGESTION_MAP) --level corr_sector --gcells $(SECTOR_SAVED).gcells \
	  --guides $(SECTOR_SAVED).guide --log $(SECTOR_DIR)/logs/6_groute.log \
	  --adjustments flow/corr_sector/adjustments.tcl --width 800 \
	  --report $(SECTOR_DIR)/reports/6_groute_congestion.txt --out $@

# The map's check on bad copies of the sector's inputs: a log whose Metal2
# overflow is altered, a log without its final report, guides short of one
# net and gcell tables short of their last row
CONGESTION_CASES := $(BUILD)/congestion_cases

# $(call congestion_case,NAME,LOG,GUIDES,GCELLS,MESSAGE), the saved stage's
# files where GUIDES or GCELLS is empty
define congestion_case
	! $(CONGESTION_MAP) --level corr_sector --log $(2) --guides $(or $(3),$(SECTOR_SAVED).guide) \
	  --gcells $(or $(4),$(SECTOR_SAVED).gcells) --adjustments flow/corr_sector/adjustments.tcl \
	  --report $(CONGESTION_CASES)/$(1).txt
	grep -q '$(5)' $(CONGESTION_CASES)/$(1).txt
endef

.PHONY: case-groute-picture
case-groute-picture: $(SECTOR_DIR)/reports/6_groute_congestion.png \
                     tests/cases/congestion_overflow_changed.sed tests/cases/congestion_report_cut.sed
	@mkdir -p $(CONGESTION_CASES)
	sed -f tests/cases/congestion_overflow_changed.sed $(SECTOR_DIR)/logs/6_groute.log \
	  > $(CONGESTION_CASES)/changed.log
	sed -f tests/cases/congestion_report_cut.sed $(SECTOR_DIR)/logs/6_groute.log \
	  > $(CONGESTION_CASES)/cut.log
	sed '1,/^)$$/d' $(SECTOR_SAVED).guide > $(CONGESTION_CASES)/short.guide
	head -n -1 $(SECTOR_SAVED).gcells > $(CONGESTION_CASES)/short.gcells
	! cmp -s $(SECTOR_DIR)/logs/6_groute.log $(CONGESTION_CASES)/changed.log
	$(call congestion_case,changed,$(CONGESTION_CASES)/changed.log,,,^FAIL  Metal2: overflow 0 against)
	$(call congestion_case,cut,$(CONGESTION_CASES)/cut.log,,,no final congestion report)
	$(call congestion_case,short_guides,$(SECTOR_DIR)/logs/6_groute.log,$(CONGESTION_CASES)/short.guide,, \
	  the database has guides for)
	$(call congestion_case,short_gcells,$(SECTOR_DIR)/logs/6_groute.log,,$(CONGESTION_CASES)/short.gcells, \
	  lacks rows)

# ============================================================================
# Checks
# ============================================================================

.PHONY: corr_sector-early corr_top-early
corr_sector-early: $(SECTOR_DIR)/4_place.odb
	signoff run signoff/corr_sector.toml --early $(SECTOR_DIR)/4_place.def \
	  --out $(BUILD)/signoff-early/corr_sector

corr_top-early: $(TOP_SYNTH)/corr_top.v
	signoff run signoff/corr_top.toml --early $(TOP_SYNTH)/corr_top.v \
	  --out $(BUILD)/signoff-early/corr_top

.PHONY: lock
lock:
	signoff lock

# ============================================================================
# Final layouts
# ============================================================================

# ECO 1 on release 1.1's routed databases gives each level's final layout.
# Sign-off, the hand-off views and the own steps read it from a folder where
# it stands under the routed stage's names.
ECO                := eco1
SECTOR_FINAL_DIR   := $(BUILD)/corr_sector/$(ECO)/routed
TOP_FINAL_DIR      := $(BUILD)/corr_top/$(ECO)/routed
SECTOR_FINAL_VIEWS := $(BUILD)/corr_sector/$(ECO)/views
TOP_FINAL_VIEWS    := $(BUILD)/corr_top/$(ECO)/views

# ============================================================================
# Top level
# ============================================================================

-include flow/corr_top/top.mk

# ============================================================================
# Flat timing and whole-block figures
# ============================================================================

include scripts/figures.mk

# ============================================================================
# Equivalence of the last netlists
# ============================================================================

# The last netlist in CI is the routed one at both levels
EQ_SECTOR_NETLIST := $(SECTOR_DIR)/7_route.v
EQ_TOP_NETLIST    := $(TOP_DIR)/7_route.v

$(SECTOR_DIR)/7_route.v: $(SECTOR_DIR)/7_route.odb
	test -s $@

$(TOP_DIR)/7_route.v: $(TOP_DIR)/7_route.odb
	test -s $@

include tools/equivalence.mk

# ============================================================================
# GDS
# ============================================================================

include flow/gds.mk

# ============================================================================
# Testbench and own tests
# ============================================================================

include tests/tests.mk
include tests/netlist.mk
include tests/resets.mk
include tests/sram.mk

# ============================================================================
# ECO
# ============================================================================

include eco/eco.mk

# ============================================================================
# The kit's recommended TopMetal2 rule
# ============================================================================

include scripts/topmetal2.mk

# ============================================================================
# README picture
# ============================================================================

# The small pictures of the final levels that the README and the records
# show, at 4 um a pixel for the top and 2 um for the sector
.PHONY: readme-picture
readme-picture: $(TOP_FINAL_DIR)/7_route.def $(SECTOR_FINAL_DIR)/7_route.def \
                $(SECTOR_FINAL_VIEWS)/corr_sector.lef flow/lib/picture.tcl
	@mkdir -p doc/images
	LEVEL=corr_top RUN_DIR=$(TOP_FINAL_DIR) TOP_SECTOR_VIEWS=$(SECTOR_FINAL_VIEWS) \
	  DEF=$(TOP_FINAL_DIR)/7_route.def IMAGE=doc/images/corr_top_routed.png \
	  PICTURE_RESOLUTION=4.0 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(TOP_FINAL_DIR)/readme_picture.log 2>&1
	LEVEL=corr_sector RUN_DIR=$(SECTOR_FINAL_DIR) DEF=$(SECTOR_FINAL_DIR)/7_route.def \
	  IMAGE=doc/images/corr_sector_routed.png PICTURE_RESOLUTION=2.0 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(SECTOR_FINAL_DIR)/readme_picture.log 2>&1

# The congestion maps of both levels that the documents show
.PHONY: congestion-pictures
congestion-pictures: $(TOP_DIR)/reports/6_groute_congestion.png $(SECTOR_DIR)/reports/6_groute_congestion.png
	@mkdir -p doc/images
	cp $(TOP_DIR)/reports/6_groute_congestion.png doc/images/corr_top_congestion.png
	cp $(SECTOR_DIR)/reports/6_groute_congestion.png doc/images/corr_sector_congestion.png

# ============================================================================
# Continuous integration
# ============================================================================

# Function sign-off of both levels with coverage and mutants, the project's
# own tests, the flow at full size as far as it goes, early sign-off on the
# placed designs, the floorplan check, the routed levels' rules, the
# equivalence of each level's last netlist to the RTL, and the kit's
# recommended TopMetal2 rule on the ECO top's GDS with its cases. Every step
# runs, and the last line counts them.
CI_STEPS := corr_top-function corr_sector-function \
            corr_top_$(ECO)-function corr_sector_$(ECO)-function corr_top_$(ECO)-coverage \
            corr_top_$(ECO)-mutants corr_sector_$(ECO)-mutants \
            test-model test-latency sram-cases case-sram-men-resets-frozen test-eco-men-resets \
            test-eco-tap case-eco-tap-frozen case-eco-tap-premend \
            corr_sector-early corr_sector-cts-report corr_sector-cts-early \
            corr_top-report corr_top-early-placed corr_top-check \
            corr_top-cts-report corr_top-cts-early \
            corr_sector-route-report corr_sector-routing corr_top-route corr_top-routing \
            corr_sector-eco-routing corr_top-eco-routing \
            corr_sector_$(ECO)-coverage eq-corr_sector eq-corr_sector-broken eq-corr_top eq-corr_top-broken \
            eq-corr_sector_$(ECO) eq-corr_top_$(ECO) \
            test-resets-random case-resets-start \
            corr_top_$(ECO)-topmetal2 case-topmetal2-rules

.PHONY: corr_top-function corr_sector-function corr_top-coverage corr_sector-coverage \
        corr_top-mutants corr_sector-mutants
corr_top-function:
	signoff run signoff/corr_top.toml --only lock,design,bench \
	  --out $(BUILD)/signoff-function/corr_top

corr_sector-function:
	signoff run signoff/corr_sector.toml --only lock,design,bench \
	  --out $(BUILD)/signoff-function/corr_sector

corr_top-coverage:
	signoff run signoff/corr_top.toml --only coverage \
	  --out $(BUILD)/signoff-coverage/corr_top

corr_sector-coverage:
	signoff run signoff/corr_sector.toml --only coverage \
	  --out $(BUILD)/signoff-coverage/corr_sector

corr_top-mutants:
	signoff run signoff/corr_top.toml --only mutants \
	  --out $(BUILD)/signoff-mutants/corr_top

corr_sector-mutants:
	signoff run signoff/corr_sector.toml --only mutants \
	  --out $(BUILD)/signoff-mutants/corr_sector

# The routed levels, held to the router's rules, opens, shorts and antennas
.PHONY: corr_sector-routing corr_top-routing
corr_sector-routing: $(SECTOR_DIR)/7_route.odb
	signoff run signoff/corr_sector.toml --only routing,antenna \
	  --out $(BUILD)/signoff-routing/corr_sector

corr_top-routing: $(TOP_DIR)/7_route.odb
	signoff run signoff/corr_top.toml --only routing,antenna \
	  --out $(BUILD)/signoff-routing/corr_top

.PHONY: ci
ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS  $$step  ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$step  ($$(( $$(date +%s) - start )) s)"; \
	    tail -n 25 $(BUILD)/ci/$$step.log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Sign-off
# ============================================================================

# Every level from a clean checkout to GDS, the sign-off command on each,
# sector first, then ECO 1 on both routed levels and the sign-off command on
# each ECO level, then the project's own scripts on the ECO netlists, each
# with its case that must fail, the hand-off views read back, and the kit's
# recommended TopMetal2 rule on the top's GDS, with its cases. It runs
# outside CI. Every step runs, and the last line counts them.
SIGNOFF_STEPS := corr_sector-signoff corr_top-signoff corr_sector_$(ECO)-signoff corr_top_$(ECO)-signoff \
                 corr_top-route-report corr_top-eco-views \
                 test-scan-shift test-xprop test-gate-mbist test-gate-power \
                 test-gate-resets test-gate-resets-random netlist-cases \
                 flat-timing layout-figures handoff-check case-handoff \
                 corr_top_$(ECO)-topmetal2 case-topmetal2-frozen case-topmetal2-rules

.PHONY: corr_sector-final corr_sector-signoff corr_top-final corr_top-signoff signoff
corr_sector-final: corr_sector-route-report corr_sector-views corr_sector-gds

# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

corr_sector-signoff: corr_sector-final
	signoff run signoff/corr_sector.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/corr_sector

# The top's sign-off needs only its routed database and GDS; its routed
# reports and views extract the wires, which a layout with shorts refuses.
corr_top-final: corr_top-route corr_top-gds

corr_top-signoff: corr_top-final
	signoff run signoff/corr_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/corr_top

signoff:
	@mkdir -p $(BUILD)/signoff-steps
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff-steps/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS  $$step  ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$step  ($$(( $$(date +%s) - start )) s)"; \
	    tail -n 25 $(BUILD)/signoff-steps/$$step.log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Hand-off
# ============================================================================

include scripts/handoff.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/synth $(BUILD)/corr_sector $(BUILD)/signoff-early
