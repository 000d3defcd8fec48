# ============================================================================
# eco.mk : ECO 1 on the routed databases of both levels
# ============================================================================

ECO_BUILD  := $(BUILD)/$(ECO)
ECO_SRC    := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))

# ============================================================================
# Patched sources
# ============================================================================

# The frozen RTL and bench are copied and patched, so rtl/ and tb/ stay as
# the lock holds them.
ECO_RTL_FILES   := $(addprefix $(ECO_SRC)/,$(TOP_FILES))
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,tb/corr_tb_pkg.sv tb/corr_tb.sv)

$(ECO_SRC)/stamp.sum: $(TOP_FILES) tb/corr_tb_pkg.sv tb/corr_tb.sv $(ECO_PATCHES) FORCE
	$(call stamp,)

$(ECO_SRC)/applied: $(ECO_SRC)/stamp.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

$(ECO_RTL_FILES) $(ECO_BENCH_FILES): $(ECO_SRC)/applied
	test -s $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

ECO_SECTOR_FILES := $(addprefix $(ECO_SRC)/,$(SECTOR_FILES))
ECO_SECTOR_SYNTH := $(ECO_BUILD)/synth/corr_sector
ECO_TOP_SYNTH    := $(ECO_BUILD)/synth/corr_top

.PHONY: eco-synth
eco-synth: $(ECO_SECTOR_SYNTH)/corr_sector.v $(ECO_TOP_SYNTH)/corr_top.v

$(ECO_SECTOR_SYNTH)/inputs.sum: $(ECO_SECTOR_FILES) $(SECTOR_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VERSION) $(SYNTH_EFFORT))

$(ECO_SECTOR_SYNTH)/corr_sector.v: $(ECO_SECTOR_SYNTH)/inputs.sum
	$(call synthesize,corr_sector,$(ECO_SECTOR_SYNTH),constraints/corr_sector/func.sdc,$(ECO_SECTOR_FILES),,rst_n,$(ECO_SECTOR_SYNTH)/synth.log)

$(ECO_TOP_SYNTH)/inputs.sum: $(ECO_RTL_FILES) $(TOP_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VERSION) $(SYNTH_EFFORT) $(TOP_KEPT_NETS))

$(ECO_TOP_SYNTH)/corr_top.v: $(ECO_TOP_SYNTH)/inputs.sum
	$(call synthesize,corr_top,$(ECO_TOP_SYNTH),constraints/corr_top/func.sdc,$(ECO_RTL_FILES),corr_sector,rst_n rst_reg_n trst_n,$(ECO_TOP_SYNTH)/synth.log,$(TOP_KEPT_NETS))

# ============================================================================
# Edits
# ============================================================================

# The edits compare the frozen synthesis with the patched one inside the
# changed modules, and are placed and wired against the routed netlist.
ECO_SCRIPT   := scripts/eco_patch.py
ECO_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
ECO_LIBERTY  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_RENAMES  := u_march.bist_en=u_march.bist_on

ECO_SECTOR_MODULES := u_mbist\.g_march\[\d\]\.u_march\.
ECO_TOP_MODULES    := u_echo\.g_sram\[\d\]\.u_march\. u_tap\. u_mbist\.

# $(call eco_edits,OLD,NEW,ROUTED_DIR,MODULES,OUT_DIR,EXTRA_LEFS)
define eco_edits
	@mkdir -p $(5)
	$(PYTHON_EXE) $(ECO_SCRIPT) --old $(1) --new $(2) --routed $(3)/7_route.v --def $(3)/7_route.def \
	  $(addprefix --lef ,$(ECO_LEFS) $(6)) --liberty $(ECO_LIBERTY) \
	  $(foreach module,$(4),--module '$(module)') $(addprefix --rename ,$(ECO_RENAMES)) \
	  --prefix $(ECO) --out $(5)/edits.tcl --report $(5)/edits.txt
endef

ECO_SECTOR_DIR := $(BUILD)/corr_sector/$(ECO)
ECO_TOP_DIR    := $(BUILD)/corr_top/$(ECO)

# The edits are derived again when the netlists, the layout, the script or
# the list of changed modules differ in content.
$(ECO_SECTOR_DIR)/stamps/edits.sum: $(SECTOR_SYNTH)/corr_sector.v $(ECO_SECTOR_SYNTH)/corr_sector.v \
                                    $(SECTOR_DIR)/7_route.odb $(ECO_SCRIPT) FORCE
	$(call stamp,$(ECO_SECTOR_MODULES) $(ECO_RENAMES))

$(ECO_SECTOR_DIR)/edits.tcl: $(ECO_SECTOR_DIR)/stamps/edits.sum
	$(call eco_edits,$(SECTOR_SYNTH)/corr_sector.v,$(ECO_SECTOR_SYNTH)/corr_sector.v,$(SECTOR_DIR),$(ECO_SECTOR_MODULES),$(@D))

# ============================================================================
# Sector
# ============================================================================

.PHONY: corr_sector-eco
corr_sector-eco: $(ECO_SECTOR_DIR)/8_eco.odb

$(ECO_SECTOR_DIR)/stamps/8_eco.sum: $(ECO_SECTOR_DIR)/edits.tcl $(SECTOR_DIR)/7_route.odb flow/lib/eco.tcl \
                                    flow/corr_sector/eco.tcl $(SECTOR_ROUTE_HOOK) $(SECTOR_BASE) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))

$(ECO_SECTOR_DIR)/8_eco.odb: $(ECO_SECTOR_DIR)/stamps/8_eco.sum
	@mkdir -p $(@D)/logs
	LEVEL=corr_sector RUN_DIR=$(@D) ECO_START=$(SECTOR_DIR)/7_route.odb ECO_EDITS=$(@D)/edits.tcl \
	  ECO_CHAINS=$(SECTOR_DIR)/reports/scan_chains.tsv \
	  HOOK_ROUTE=$(SECTOR_ROUTE_HOOK) $(call layout,flow/corr_sector/eco.tcl,$(@D)/logs/8_eco.log)

# ============================================================================
# Equivalence of the ECO netlists to the patched RTL
# ============================================================================

$(ECO_SECTOR_DIR)/8_eco.v: $(ECO_SECTOR_DIR)/8_eco.odb
	test -s $@

$(eval $(call eq_level,corr_sector,$(ECO_SECTOR_DIR)/8_eco.v,$(ECO_SECTOR_SYNTH),$(ECO_SECTOR_FILES),,clk_core,on,rec_valid,corr_sector_$(ECO)))

# ============================================================================
# Top
# ============================================================================

$(ECO_TOP_DIR)/stamps/edits.sum: $(TOP_SYNTH)/corr_top.v $(ECO_TOP_SYNTH)/corr_top.v $(TOP_DIR)/7_route.odb \
                                 $(ECO_SCRIPT) FORCE
	$(call stamp,$(ECO_TOP_MODULES) $(ECO_RENAMES))

$(ECO_TOP_DIR)/edits.tcl: $(ECO_TOP_DIR)/stamps/edits.sum
	$(call eco_edits,$(TOP_SYNTH)/corr_top.v,$(ECO_TOP_SYNTH)/corr_top.v,$(TOP_DIR),$(ECO_TOP_MODULES),$(@D),$(TOP_SECTOR_VIEWS)/corr_sector.lef)

.PHONY: corr_top-eco
corr_top-eco: $(ECO_TOP_DIR)/8_eco.odb

# The first ECO stage of the top keeps its TopMetal2 straps to the kit's
# wide-line space (flow/corr_top/eco_grid.tcl); the functional ECO starts
# from its database.
$(ECO_TOP_DIR)/stamps/7_grid.sum: $(TOP_DIR)/7_route.odb flow/corr_top/eco_grid.tcl $(TOP_FLOW) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))

$(ECO_TOP_DIR)/7_grid.odb: $(ECO_TOP_DIR)/stamps/7_grid.sum
	@mkdir -p $(@D)/logs
	LEVEL=corr_top RUN_DIR=$(@D) TOP_SECTOR_VIEWS=$(TOP_SECTOR_VIEWS) GRID_START=$(TOP_DIR)/7_route.odb \
	  $(call layout,flow/corr_top/eco_grid.tcl,$(@D)/logs/7_grid.log)

$(ECO_TOP_DIR)/stamps/8_eco.sum: $(ECO_TOP_DIR)/edits.tcl $(ECO_TOP_DIR)/7_grid.odb flow/lib/eco.tcl \
                                 flow/corr_top/eco.tcl tools/hooks/route.tcl $(TOP_FLOW) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))

$(ECO_TOP_DIR)/8_eco.odb: $(ECO_TOP_DIR)/stamps/8_eco.sum
	@mkdir -p $(@D)/logs
	LEVEL=corr_top RUN_DIR=$(@D) TOP_SECTOR_VIEWS=$(TOP_SECTOR_VIEWS) ECO_START=$(ECO_TOP_DIR)/7_grid.odb \
	  ECO_EDITS=$(@D)/edits.tcl ECO_CHAINS=$(TOP_DIR)/reports/scan_chains.tsv HOOK_ROUTE=tools/hooks/route.tcl \
	  $(call layout,flow/corr_top/eco.tcl,$(@D)/logs/8_eco.log)

$(ECO_TOP_DIR)/8_eco.v: $(ECO_TOP_DIR)/8_eco.odb
	test -s $@

$(eval $(call eq_level,corr_top,$(ECO_TOP_DIR)/8_eco.v,$(ECO_TOP_SYNTH),$(ECO_RTL_FILES),corr_sector,clk_core clk_reg tck,off,frame_ready,corr_top_$(ECO)))

# ============================================================================
# Final layouts under the routed stage's names
# ============================================================================

# The views, hand-off and own steps read a level's routed stage, so the ECO
# database, DEF, netlist and chain table stand in its folder under those
# names.
define final_links
$(1)/7_route.%: $(2)/8_eco.odb
	@mkdir -p $$(@D)/reports
	ln -sfn ../8_eco.$$* $$@
	test -s $$@

$(1)/reports/scan_chains.tsv: $(2)/8_eco.odb
	@mkdir -p $$(@D)
	ln -sfn ../../reports/scan_chains.tsv $$@
	test -s $$@
endef
$(eval $(call final_links,$(SECTOR_FINAL_DIR),$(ECO_SECTOR_DIR)))
$(eval $(call final_links,$(TOP_FINAL_DIR),$(ECO_TOP_DIR)))

# ============================================================================
# Views and GDS
# ============================================================================

$(ECO_SECTOR_DIR)/stamps/views_%.sum: $(ECO_SECTOR_DIR)/8_eco.odb flow/lib/views.tcl $(SECTOR_SDC) $(SECTOR_BASE) FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))
$(SECTOR_FINAL_VIEWS)/corr_sector_%.lib: $(ECO_SECTOR_DIR)/stamps/views_%.sum $(SECTOR_FINAL_DIR)/7_route.odb
	@mkdir -p $(@D)
	LEVEL=corr_sector RUN_DIR=$(SECTOR_FINAL_DIR) STAGE=7_route CORNER=$* VIEWS_DIR=$(@D) \
	  $(call layout,flow/lib/views.tcl,$(ECO_SECTOR_DIR)/logs/views_$*.log)

$(SECTOR_FINAL_VIEWS)/corr_sector.lef: $(SECTOR_FINAL_VIEWS)/corr_sector_slow.lib
	test -s $@

$(ECO_SECTOR_DIR)/corr_sector.gds: $(ECO_SECTOR_DIR)/8_eco.odb $(GDS_SCRIPT) $(KIT_LEF) $(KIT_GDS)
	@mkdir -p $(@D)/reports
	$(call stream_gds,corr_sector,$(ECO_SECTOR_DIR)/8_eco.def,$@,$(KIT_GDS))

$(SECTOR_FINAL_VIEWS)/corr_sector.gds: $(ECO_SECTOR_DIR)/corr_sector.gds
	@mkdir -p $(@D)
	cp $< $@

.PHONY: corr_sector-eco-final
corr_sector-eco-final: $(SECTOR_FINAL_VIEWS)/corr_sector.lef $(SECTOR_FINAL_VIEWS)/corr_sector_typ.lib \
                       $(SECTOR_FINAL_VIEWS)/corr_sector_fast.lib $(SECTOR_FINAL_VIEWS)/corr_sector.gds \
                       $(SECTOR_FINAL_DIR)/7_route.v $(SECTOR_FINAL_DIR)/7_route.def \
                       $(SECTOR_FINAL_DIR)/reports/scan_chains.tsv

# The top's GDS merges the ECO sector
TOP_FINAL_GDS := $(ECO_TOP_DIR)/corr_top.gds

$(TOP_FINAL_GDS): $(ECO_TOP_DIR)/8_eco.odb $(SECTOR_FINAL_VIEWS)/corr_sector.gds $(SECTOR_FINAL_VIEWS)/corr_sector.lef \
                  $(GDS_SCRIPT) $(KIT_LEF) $(KIT_GDS)
	@mkdir -p $(@D)/reports
	$(call stream_gds,corr_top,$(ECO_TOP_DIR)/8_eco.def,$@,$(KIT_GDS),--lef $(SECTOR_FINAL_VIEWS)/corr_sector.lef --block $(SECTOR_FINAL_VIEWS)/corr_sector.gds)

# The top's own views for the hand-off, from its final layout and the ECO
# sector's views
$(ECO_TOP_DIR)/stamps/views_%.sum: $(ECO_TOP_DIR)/8_eco.odb flow/lib/views.tcl $(TOP_SDC) \
                                   $(SECTOR_FINAL_VIEWS)/corr_sector_%.lib $(SECTOR_FINAL_VIEWS)/corr_sector.lef FORCE
	$(call stamp,$(LAYOUT_VERSION) $(THREADS))
$(TOP_FINAL_VIEWS)/corr_top_%.lib: $(ECO_TOP_DIR)/stamps/views_%.sum $(TOP_FINAL_DIR)/7_route.odb
	@mkdir -p $(@D)
	LEVEL=corr_top RUN_DIR=$(TOP_FINAL_DIR) TOP_SECTOR_VIEWS=$(SECTOR_FINAL_VIEWS) STAGE=7_route CORNER=$* \
	  VIEWS_DIR=$(@D) $(call layout,flow/lib/views.tcl,$(ECO_TOP_DIR)/logs/views_$*.log)

$(TOP_FINAL_VIEWS)/corr_top.lef: $(TOP_FINAL_VIEWS)/corr_top_slow.lib
	test -s $@

.PHONY: corr_top-eco-final corr_top-eco-views
corr_top-eco-final: $(TOP_FINAL_GDS) $(TOP_FINAL_DIR)/7_route.v $(TOP_FINAL_DIR)/7_route.def \
                    $(TOP_FINAL_DIR)/reports/scan_chains.tsv
corr_top-eco-views: $(TOP_FINAL_VIEWS)/corr_top.lef $(TOP_FINAL_VIEWS)/corr_top_typ.lib \
                    $(TOP_FINAL_VIEWS)/corr_top_fast.lib

# ============================================================================
# Design descriptions and sign-off
# ============================================================================

# The ECO levels' design descriptions are the frozen ones with the patched
# copies of the RTL and bench.
$(ECO_BUILD)/designs/%_$(ECO).json: designs/%.json eco/eco.mk $(ECO_SRC)/applied
	@mkdir -p $(@D)
	$(PYTHON_EXE) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  patched = lambda path: sys.argv[2] + "/" + path if path.split("/")[0] in ("rtl", "tb") else path; \
	  design["files"] = [patched(path) for path in design["files"]]; \
	  design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(ECO_SRC) $@

.PHONY: eco-designs
eco-designs: $(ECO_BUILD)/designs/corr_sector_$(ECO).json $(ECO_BUILD)/designs/corr_top_$(ECO).json

.PHONY: corr_sector_eco1-signoff corr_top_eco1-signoff
corr_sector_$(ECO)-signoff: corr_sector-eco-final eco-designs eco-synth
	signoff run signoff/corr_sector_$(ECO).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/corr_sector_$(ECO)

corr_top_$(ECO)-signoff: corr_top-eco-final eco-designs eco-synth
	signoff run signoff/corr_top_$(ECO).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/corr_top_$(ECO)

# ============================================================================
# Checks in CI
# ============================================================================

# Sign-off's function checks of the ECO levels need the patched sources and
# their design descriptions, and coverage and mutants run on the patched RTL.
define eco_function
.PHONY: $(1)_$(ECO)-function $(1)_$(ECO)-coverage $(1)_$(ECO)-mutants $(1)-eco-routing
$(1)_$(ECO)-function: eco-designs
	signoff run signoff/$(1)_$(ECO).toml --only lock,design,bench --out $(BUILD)/signoff-function/$(1)_$(ECO)

$(1)_$(ECO)-coverage: eco-designs
	signoff run signoff/$(1)_$(ECO).toml --only coverage --out $(BUILD)/signoff-coverage/$(1)_$(ECO)

$(1)_$(ECO)-mutants: eco-designs
	signoff run signoff/$(1)_$(ECO).toml --only mutants --out $(BUILD)/signoff-mutants/$(1)_$(ECO)

# The ECO level held to the router's rules, opens, shorts and antennas
$(1)-eco-routing: $(1)-eco-final eco-designs eco-synth
	signoff run signoff/$(1)_$(ECO).toml --only routing,antenna --out $(BUILD)/signoff-routing/$(1)_$(ECO)
endef
$(eval $(call eco_function,corr_sector))
$(eval $(call eco_function,corr_top))

# ============================================================================
# Patched testbench runs
# ============================================================================

ECO_TEST_BUILD := $(ECO_BUILD)/tb

$(ECO_TEST_BUILD)/bench.f: $(ECO_SRC)/applied FORCE
	$(call file_list,$(ECO_RTL_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(MODEL_FILES) $(ECO_BENCH_FILES))

# The patched bench on the frozen RTL, for the runs that must fail there
$(ECO_TEST_BUILD)/frozen.f: $(ECO_SRC)/applied FORCE
	$(call file_list,$(TOP_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(MODEL_FILES) $(ECO_BENCH_FILES))

# The resets run with the MEN rule judged also where a reset aborts an MBIST
# run passes on the patched RTL. The frozen RTL cleared BIST_EN between
# clock edges within one cycle of an access (case-sram-men-resets-frozen).
.PHONY: test-eco-men-resets
test-eco-men-resets: $(ECO_TEST_BUILD)/bench.f
	$(call simulate,corr_tb,$<,$(RUN_resets) +sram_men_resets,$(ECO_TEST_BUILD)/men_resets.log)
	test "$$(tail -n 1 $(ECO_TEST_BUILD)/men_resets.log)" = "BENCH PASS"

# The TAP's runs of the patched bench: MBIST_STAT read once after tck stood
# still through the end of a run, polled over every tck phase of the end,
# a start with tck stopped after Update-DR, and the read and the start
# each met by rst_n
ECO_TAP_RUNS      := tappark tappoll tapstart tapresetread tapresetstart
RUN_tappark       := +test=tappark +mbist_fail=000800 +sram_fault=u_sector2.u_accumulator.u_sram1:7
RUN_tappoll       := +test=tappoll +mbist_fail=000800 +sram_fault=u_sector2.u_accumulator.u_sram1:7
RUN_tapstart      := +test=tapstart
RUN_tapresetread  := +test=tapresetread +mbist_fail=000080 +sram_fault=u_sector1.u_accumulator.u_sram2:21
RUN_tapresetstart := +test=tapresetstart

.PHONY: test-eco-tap case-eco-tap-frozen
test-eco-tap: $(addprefix eco-bench-,$(ECO_TAP_RUNS))

eco-bench-%: $(ECO_TEST_BUILD)/bench.f
	$(call simulate,corr_tb,$<,$(RUN_$*),$(ECO_TEST_BUILD)/run_$*.log)
	test "$$(tail -n 1 $(ECO_TEST_BUILD)/run_$*.log)" = "BENCH PASS"

# Each of them must fail on the frozen RTL, with the fault it was written for
case-eco-tap-frozen: $(ECO_TEST_BUILD)/frozen.f
	! $(call simulate,corr_tb,$<,$(RUN_tappark),$(ECO_TEST_BUILD)/frozen_tappark.log)
	grep -q 'MBIST_STAT 0x01000000 at the first capture after the run ended with tck stopped, expected 0x01000800' \
	  $(ECO_TEST_BUILD)/frozen_tappark.log
	! $(call simulate,corr_tb,$<,$(RUN_tappoll),$(ECO_TEST_BUILD)/frozen_tappoll.log)
	grep -q 'FAIL set while DONE is 0' $(ECO_TEST_BUILD)/frozen_tappoll.log
	! $(call simulate,corr_tb,$<,$(RUN_tapstart),$(ECO_TEST_BUILD)/frozen_tapstart.log)
	grep -q 'frame_ready still high 24 clk_core edges after the falling tck edge in Update-DR' \
	  $(ECO_TEST_BUILD)/frozen_tapstart.log

# The two runs across rst_n must fail on ECO 1 without the repairs of the
# MBIST controller, each with the fault it was written for
ECO_PREMEND := $(ECO_TEST_BUILD)/premend

$(ECO_PREMEND)/applied: $(ECO_SRC)/applied tests/cases/eco1_reset_mend_reverted.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/
	patch -d $(@D) -p1 --no-backup-if-mismatch < tests/cases/eco1_reset_mend_reverted.patch
	touch $@

$(ECO_TEST_BUILD)/premend.f: $(ECO_PREMEND)/applied FORCE
	$(call file_list,$(addprefix $(ECO_PREMEND)/,$(TOP_FILES)) $(SRAM_MODELS) $(CELL_MODELS) $(MODEL_FILES) $(ECO_BENCH_FILES))

.PHONY: case-eco-tap-premend
case-eco-tap-premend: $(ECO_TEST_BUILD)/premend.f
	! $(call simulate,corr_tb,$<,$(RUN_tapresetread),$(ECO_TEST_BUILD)/premend_tapresetread.log)
	grep -q 'MBIST_STAT 0x01000000 at the capture across rst_n, expected DONE with FAIL 0x000080' \
	  $(ECO_TEST_BUILD)/premend_tapresetread.log
	! $(call simulate,corr_tb,$<,$(RUN_tapresetstart),$(ECO_TEST_BUILD)/premend_tapresetstart.log)
	grep -q 'MBIST_STAT 0x02000000 and 0x02000000 at the two reads after rst_n stopped a start held by a stopped tck' \
	  $(ECO_TEST_BUILD)/premend_tapresetstart.log

# The final-netlist runs read the patched testbench
$(addprefix $(NETLIST_BUILD)/,gate_power.f gate_resets.f gate_resets_random.f case_gate_resets.f \
  gate_mbist.f case_gate_power.f case_gate_mbist.f): $(ECO_SRC)/applied
