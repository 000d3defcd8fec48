# ============================================================================
# top.mk : corr_top layout stages, clock tree and checks
# ============================================================================

TOP_RUN   ?= base
TOP_DIR   := $(BUILD)/corr_top/$(TOP_RUN)

# The sector's views are inputs of every top stage. TOP_SECTOR_VIEWS points
# the top at a frozen copy while the sector is rebuilt, and TOP_VIEWS= on
# the command line leaves them out of the prerequisites, so that work on the
# top alone does not remake the sector: make -o on a file still remakes
# what that file needs.
TOP_SECTOR_VIEWS ?= $(SECTOR_VIEWS)
TOP_VIEWS ?= $(TOP_SECTOR_VIEWS)/corr_sector.lef \
             $(TOP_SECTOR_VIEWS)/corr_sector_slow.lib \
             $(TOP_SECTOR_VIEWS)/corr_sector_typ.lib \
             $(TOP_SECTOR_VIEWS)/corr_sector_fast.lib
TOP_FLOW  := flow/corr_top/settings.tcl flow/corr_top/geometry.tcl $(FLOW_LIB) $(TOP_SDC) \
             tools/tools.mk $(TOP_VIEWS)

$(TOP_DIR)/%: export LEVEL   := corr_top
$(TOP_DIR)/%: export RUN_DIR := $(TOP_DIR)
$(TOP_DIR)/%: export NETLIST := $(TOP_SYNTH)/corr_top.v
$(TOP_DIR)/%: export TOP_SECTOR_VIEWS

.PHONY: corr_top-floorplan corr_top-scan corr_top-grid corr_top-place \
        corr_top-report corr_top-picture corr_top-check corr_top-early-placed
corr_top-floorplan:    $(TOP_DIR)/1_floorplan.odb
corr_top-scan:         $(TOP_DIR)/2_scan.odb
corr_top-grid:         $(TOP_DIR)/3_grid.odb
corr_top-place:        $(TOP_DIR)/4_place.odb
corr_top-report:       $(TOP_DIR)/reports/4_place_summary.txt
corr_top-picture:      $(TOP_DIR)/reports/4_place.png

# ============================================================================
# Stages
# ============================================================================

$(TOP_DIR)/stamps/1_floorplan.sum: $(TOP_SYNTH)/corr_top.v flow/corr_top/floorplan.tcl $(TOP_FLOW) FORCE
	$(call stamp,$(THREADS))
$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/stamps/1_floorplan.sum
	@mkdir -p $(@D)/logs
	$(call layout,flow/corr_top/floorplan.tcl,$(@D)/logs/1_floorplan.log)

$(TOP_DIR)/stamps/2_scan.sum: $(TOP_DIR)/1_floorplan.odb $(TOP_FLOW) FORCE
	$(call stamp,$(THREADS))
$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/stamps/2_scan.sum
	$(call layout,flow/lib/scan.tcl,$(@D)/logs/2_scan.log)

$(TOP_DIR)/stamps/3_grid.sum: $(TOP_DIR)/2_scan.odb flow/corr_top/grid.tcl flow/corr_top/ir.tcl $(TOP_FLOW) FORCE
	$(call stamp,$(THREADS))
$(TOP_DIR)/3_grid.odb: $(TOP_DIR)/stamps/3_grid.sum
	$(call layout,flow/corr_top/grid.tcl,$(@D)/logs/3_grid.log)

$(TOP_DIR)/stamps/4_place.sum: $(TOP_DIR)/3_grid.odb flow/corr_top/place.tcl $(HOOK_PLACE) $(TOP_FLOW) FORCE
	$(call stamp,$(THREADS))
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/stamps/4_place.sum
	$(call layout,flow/corr_top/place.tcl,$(@D)/logs/4_place.log)

# ============================================================================
# Reports
# ============================================================================

$(TOP_DIR)/stamps/4_place_report.sum: $(TOP_DIR)/4_place.odb flow/corr_top/ir.tcl $(TOP_FLOW) $(HOOK_REPORT) FORCE
	$(call stamp,$(THREADS))
$(TOP_DIR)/reports/4_place_summary.txt: $(TOP_DIR)/stamps/4_place_report.sum
	STAGE=4_place $(call layout,flow/lib/report.tcl,$(TOP_DIR)/logs/4_place_report.log)
	STAGE=4_place $(call layout,flow/corr_top/ir_placed.tcl,$(TOP_DIR)/logs/4_place_ir.log)
	grep -E 'Total|overflow' $(TOP_DIR)/logs/4_place_report.log | tail -3 >> $@ || true

$(TOP_DIR)/reports/4_place.png: $(TOP_DIR)/4_place.odb flow/lib/picture.tcl
	LEVEL=corr_top DEF=$(TOP_DIR)/4_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/picture.tcl > $(TOP_DIR)/logs/4_place_picture.log 2>&1

# ============================================================================
# Clock tree
# ============================================================================

TOP_CTS_HOOK    := tools/hooks/cts.tcl
TOP_CTS_REPORTS := $(foreach corner,slow typ fast,$(TOP_DIR)/reports/5_cts_$(corner)_summary.txt)

.PHONY: corr_top-cts corr_top-cts-report corr_top-cts-early
corr_top-cts:          $(TOP_DIR)/5_cts.odb
corr_top-cts-report:   $(TOP_CTS_REPORTS)

# Tree, timing repair behind it and detailed placement, from the placed
# stage, then hold repair in every mode at the slow and the fast corner,
# a session each
$(TOP_DIR)/stamps/5_cts.sum: $(TOP_DIR)/4_place.odb flow/corr_top/cts.tcl flow/lib/hold.tcl \
                             $(TOP_CTS_HOOK) $(HOOK_PLACE) $(TOP_FLOW) FORCE
	$(call stamp,$(THREADS))
$(TOP_DIR)/5_cts.odb: export HOOK_CTS := $(TOP_CTS_HOOK)
$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/stamps/5_cts.sum
	$(call layout,flow/corr_top/cts.tcl,$(@D)/logs/5_cts.log)
	HOLD_CORNER=slow $(call layout,flow/lib/hold.tcl,$(@D)/logs/5_cts_hold_slow.log)
	HOLD_CORNER=fast $(call layout,flow/lib/hold.tcl,$(@D)/logs/5_cts_hold.log)

# Timing, SRAM lead, sector balance and trees, one session for each corner
$(TOP_DIR)/stamps/5_cts_report_%.sum: $(TOP_DIR)/5_cts.odb flow/corr_top/cts_report.tcl $(TOP_FLOW) FORCE
	$(call stamp,$(THREADS))
$(TOP_DIR)/reports/5_cts_%_summary.txt: $(TOP_DIR)/stamps/5_cts_report_%.sum
	STAGE=5_cts CORNER=$* $(call layout,flow/corr_top/cts_report.tcl,$(TOP_DIR)/logs/5_cts_report_$*.log)

corr_top-cts-early: $(TOP_DIR)/5_cts.odb
	signoff run signoff/corr_top.toml --early $(TOP_DIR)/5_cts.def \
	  --out $(BUILD)/signoff-early/corr_top_cts

# ============================================================================
# Routing
# ============================================================================

TOP_ROUTE_HOOK    := tools/hooks/route.tcl
TOP_ROUTE_REPORTS := $(foreach corner,slow fast,$(TOP_DIR)/reports/6_groute_$(corner)_summary.txt) \
                     $(foreach corner,slow typ fast,$(TOP_DIR)/reports/7_route_$(corner)_summary.txt)
TOP_ROUTE_FLOW    := flow/corr_top/settings.tcl flow/lib/setup.tcl flow/lib/steps.tcl \
                     tools/tools.mk $(TOP_SDC) $(TOP_VIEWS)

# Minutes after which the detailed route is told to stop, with whatever
# violations remain. The top's route settles within about five minutes;
# after that the router only cycles over the two markers beside the echo
# SRAMs' pins (run r18).
TOP_ROUTE_MINUTES ?= 12

.PHONY: corr_top-groute corr_top-route corr_top-route-report corr_top-groute-picture
corr_top-groute:         $(TOP_DIR)/6_groute.odb
corr_top-route:          $(TOP_DIR)/7_route.odb
corr_top-route-report:   $(TOP_ROUTE_REPORTS) $(TOP_DIR)/reports/6_groute_overflow.txt
corr_top-groute-picture: $(TOP_DIR)/reports/6_groute_congestion.png

# Diodes at the sector edges, global routes and antenna repair on the tree
# Setup repair on a first global route, the final route and antennas at the
# slow corner, then hold repair in every mode at the slow and the fast
# corner, a session each with a global route of its own; the fast one's is
# the final global route
$(TOP_DIR)/stamps/6_groute.sum: $(TOP_DIR)/5_cts.odb flow/corr_top/groute.tcl flow/corr_top/groute_hold.tcl \
                                flow/corr_top/adjustments.tcl flow/lib/groute.tcl flow/lib/floorplan.tcl \
                                $(HOOK_PLACE) $(TOP_ROUTE_FLOW) FORCE
	$(call stamp,$(THREADS))
$(TOP_DIR)/6_groute.odb: $(TOP_DIR)/stamps/6_groute.sum
	$(call layout,flow/corr_top/groute.tcl,$(@D)/logs/6_groute.log)
	HOLD_CORNER=slow $(call layout,flow/corr_top/groute_hold.tcl,$(@D)/logs/6_groute_hold_slow.log)
	HOLD_CORNER=fast $(call layout,flow/corr_top/groute_hold.tcl,$(@D)/logs/6_groute_hold.log)

$(TOP_DIR)/reports/6_groute_overflow.txt: $(TOP_DIR)/6_groute.odb
	sed -n '/Final congestion report/,/^Total/p' $(TOP_DIR)/logs/6_groute_hold.log | tail -n +2 > $@
	grep -E 'GRT-9011' $(TOP_DIR)/logs/6_groute_hold.log >> $@ || true
	test -s $@

# Detailed routes, antenna rounds and fill. A timer creates the route's
# stop file, which the routing hook names.
$(TOP_DIR)/stamps/7_route.sum: $(TOP_DIR)/6_groute.odb flow/corr_top/route.tcl flow/lib/route.tcl \
                               $(TOP_ROUTE_HOOK) $(TOP_ROUTE_FLOW) FORCE
	$(call stamp,$(THREADS) $(TOP_ROUTE_MINUTES))
$(TOP_DIR)/7_route.odb: export HOOK_ROUTE := $(TOP_ROUTE_HOOK)
$(TOP_DIR)/7_route.odb: $(TOP_DIR)/stamps/7_route.sum
	{ sleep $$(( $(TOP_ROUTE_MINUTES) * 60 )); touch $(@D)/7_route.stop; } & timer=$$!; \
	status=0; $(call layout,flow/corr_top/route.tcl,$(@D)/logs/7_route.log) || status=$$?; \
	kill $$timer 2>/dev/null || true; exit $$status

# Timing on global-route estimates or extracted wires, one session for
# each stage and corner
$(TOP_DIR)/stamps/6_groute_report_%.sum: $(TOP_DIR)/6_groute.odb flow/lib/route_report.tcl $(TOP_ROUTE_FLOW) FORCE
	$(call stamp,$(THREADS))
$(TOP_DIR)/reports/6_groute_%_summary.txt: $(TOP_DIR)/stamps/6_groute_report_%.sum
	STAGE=6_groute CORNER=$* $(call layout,flow/lib/route_report.tcl,$(TOP_DIR)/logs/6_groute_report_$*.log)

$(TOP_DIR)/stamps/7_route_report_%.sum: $(TOP_DIR)/7_route.odb flow/lib/route_report.tcl $(TOP_ROUTE_FLOW) FORCE
	$(call stamp,$(THREADS))
$(TOP_DIR)/reports/7_route_%_summary.txt: $(TOP_DIR)/stamps/7_route_report_%.sum
	STAGE=7_route CORNER=$* $(call layout,flow/lib/route_report.tcl,$(TOP_DIR)/logs/7_route_report_$*.log)

# Congestion map of the saved stage, as for the sector. The final global
# route is the fast hold session's, so its log holds the report to agree
# with.
TOP_GROUTE_ODB ?= $(TOP_DIR)/6_groute.odb
TOP_SAVED      := $(TOP_DIR)/6_groute_saved

$(TOP_DIR)/reports/6_groute_congestion.png: $(TOP_GROUTE_ODB) $(CONGESTION_SCRIPTS) \
                                            flow/corr_top/adjustments.tcl
	STAGE=6_groute CONGESTION_OUT=$(TOP_SAVED) \
	  $(call layout,scripts/congestion.tcl,$(TOP_DIR)/logs/6_groute_picture.log)
	$(CONGESTION_MAP) --level corr_top --partition corr_sector \
	  --gcells $(TOP_SAVED).gcells --guides $(TOP_SAVED).guide \
	  --log $(TOP_DIR)/logs/6_groute_hold.log --adjustments flow/corr_top/adjustments.tcl \
	  --width 1800 --report $(TOP_DIR)/reports/6_groute_congestion.txt --out $@

# ============================================================================
# Checks
# ============================================================================

# The placed DEFs of both levels against the floorplan and scan targets
corr_top-check: $(TOP_DIR)/4_place.odb $(SECTOR_DIR)/4_place.odb
	CHECK_LEVEL=corr_sector CHECK_DEF=$(SECTOR_DIR)/4_place.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=corr_top CHECK_DEF=$(TOP_DIR)/4_place.def TOP_SECTOR_VIEWS=$(TOP_SECTOR_VIEWS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

corr_top-early-placed: $(TOP_DIR)/4_place.odb
	signoff run signoff/corr_top.toml --early $(TOP_DIR)/4_place.def \
	  --out $(BUILD)/signoff-early/corr_top

# ============================================================================
# Views for chip integration
# ============================================================================

# Abstract and timing model of the whole block, one session for each corner,
# from the routed stage with extracted wires
TOP_OWN_VIEWS := $(BUILD)/corr_top/views

.PHONY: corr_top-views
corr_top-views: $(TOP_OWN_VIEWS)/corr_top.lef $(TOP_OWN_VIEWS)/corr_top_typ.lib \
                $(TOP_OWN_VIEWS)/corr_top_fast.lib

$(TOP_DIR)/stamps/views_%.sum: $(TOP_DIR)/7_route.odb flow/lib/views.tcl $(TOP_FLOW) FORCE
	$(call stamp,$(THREADS))
$(TOP_OWN_VIEWS)/corr_top_%.lib: $(TOP_DIR)/stamps/views_%.sum
	@mkdir -p $(@D)
	LEVEL=corr_top RUN_DIR=$(TOP_DIR) STAGE=7_route CORNER=$* VIEWS_DIR=$(@D) \
	  $(call layout,flow/lib/views.tcl,$(TOP_DIR)/logs/views_$*.log)

$(TOP_OWN_VIEWS)/corr_top.lef: $(TOP_OWN_VIEWS)/corr_top_slow.lib
	test -s $@
