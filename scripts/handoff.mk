# ============================================================================
# handoff.mk : views for chip integration and their read-back
# ============================================================================

HANDOFF         := $(BUILD)/handoff
TOP_HANDOFF     := $(HANDOFF)/corr_top
SECTOR_HANDOFF  := $(HANDOFF)/corr_sector
HANDOFF_CORNERS := slow typ fast
HANDOFF_THREADS ?= 4

TOP_MODES    := func scan_shift scan_capture mbist sectors_off
SECTOR_MODES := func scan_shift mbist

TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF)/, corr_top.gds corr_top.lef corr_top.v corr_top.upf corr_top_rtl.upf \
                       $(foreach corner,$(HANDOFF_CORNERS),corr_top_$(corner).lib corr_top_test_$(corner).lib corr_top_$(corner).spef) \
                       $(foreach mode,$(TOP_MODES),$(foreach corner,$(HANDOFF_CORNERS),corr_top_$(mode)_$(corner).sdc)))
SECTOR_HANDOFF_FILES := $(addprefix $(SECTOR_HANDOFF)/, corr_sector.gds corr_sector.lef corr_sector.v \
                          $(foreach corner,$(HANDOFF_CORNERS),corr_sector_$(corner).lib corr_sector_$(corner).spef) \
                          $(foreach mode,$(SECTOR_MODES),$(foreach corner,$(HANDOFF_CORNERS),corr_sector_$(mode)_$(corner).sdc)))

.PHONY: handoff handoff-check case-handoff
handoff: $(TOP_HANDOFF_FILES) $(SECTOR_HANDOFF_FILES)

# ============================================================================
# Top
# ============================================================================

$(TOP_HANDOFF)/corr_top.gds: $(TOP_FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/corr_top.v: $(TOP_FINAL_DIR)/7_route.v
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/corr_top_rtl.upf: upf/corr_top.upf
	@mkdir -p $(@D)
	cp $< $@

# The RTL UPF names the isolation signal by an RTL net that the netlist does
# not keep. The session finds each cell that gates the isolation register's
# output with test_mode and writes a copy of the RTL strategy for each, with
# the cell's output net, the sense that test_mode holds off and the sector
# output bits that the net clamps as its elements.
$(TOP_HANDOFF)/corr_top.upf: private THREADS := $(HANDOFF_THREADS)
$(TOP_HANDOFF)/corr_top.upf: upf/corr_top.upf $(TOP_HANDOFF)/corr_top.v $(SECTOR_HANDOFF)/corr_sector.lef \
                             scripts/handoff/netlist_upf.tcl scripts/handoff/isolation.tcl scripts/handoff/session.tcl
	@mkdir -p $(HANDOFF)/logs
	HANDOFF_DIR=$(HANDOFF) NETLIST=$(TOP_HANDOFF)/corr_top.v UPF_IN=$< UPF_OUT=$@ \
	  $(call layout,scripts/handoff/netlist_upf.tcl,$(HANDOFF)/logs/corr_top_upf.log)

$(TOP_HANDOFF)/corr_top_%.lib: $(TOP_FINAL_VIEWS)/corr_top_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The scan modes' model, one session for each corner on the main model's
# wires, at HANDOFF_THREADS like the constraints below
TOP_TEST_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/corr_top_test_$(corner).lib)

$(TOP_TEST_MODELS): private THREADS := $(HANDOFF_THREADS)
$(TOP_TEST_MODELS): $(TOP_HANDOFF)/corr_top_test_%.lib: $(TOP_FINAL_DIR)/7_route.odb $(TOP_HANDOFF)/corr_top_%.spef \
                                                        scripts/handoff/test_model.tcl $(TOP_FLOW)
	@mkdir -p $(HANDOFF)/logs
	LEVEL=corr_top RUN_DIR=$(TOP_FINAL_DIR) TOP_SECTOR_VIEWS=$(SECTOR_FINAL_VIEWS) CORNER=$* \
	  SPEF=$(TOP_HANDOFF)/corr_top_$*.spef MODEL_OUT=$@ \
	  $(call layout,scripts/handoff/test_model.tcl,$(HANDOFF)/logs/corr_top_test_$*.log)
	test -s $@

# The views session writes the wires that its model was timed with
$(TOP_HANDOFF)/corr_top_%.spef: $(TOP_FINAL_VIEWS)/corr_top_%.lib
	@mkdir -p $(@D)
	cp $(TOP_FINAL_VIEWS)/corr_top_$*.spef $@

# The abstract writer obstructs the metal layers over the whole die, the
# keep-out included. Its rectangles are cut around the keep-out, so that the
# chip can place the fuse bank there, and the block's shape is given on the
# OVERLAP layer.
$(TOP_HANDOFF)/corr_top.lef: $(TOP_FINAL_VIEWS)/corr_top.lef $(TOP_FINAL_DIR)/7_route.odb scripts/handoff/keepout.py
	@mkdir -p $(@D)
	python3 scripts/handoff/keepout.py --lef $< --def $(TOP_FINAL_DIR)/7_route.def \
	  --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --macro corr_top --out $@

# ============================================================================
# Sector
# ============================================================================

$(SECTOR_HANDOFF)/corr_sector.gds: $(SECTOR_FINAL_VIEWS)/corr_sector.gds
	@mkdir -p $(@D)
	cp $< $@

$(SECTOR_HANDOFF)/corr_sector.v: $(SECTOR_FINAL_DIR)/7_route.v
	@mkdir -p $(@D)
	cp $< $@

$(SECTOR_HANDOFF)/corr_sector.lef: $(SECTOR_FINAL_VIEWS)/corr_sector.lef
	@mkdir -p $(@D)
	cp $< $@

$(SECTOR_HANDOFF)/corr_sector_%.lib: $(SECTOR_FINAL_VIEWS)/corr_sector_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(SECTOR_HANDOFF)/corr_sector_%.spef: $(SECTOR_FINAL_VIEWS)/corr_sector_%.lib
	@mkdir -p $(@D)
	cp $(SECTOR_FINAL_VIEWS)/corr_sector_$*.spef $@

# ============================================================================
# Constraints
# ============================================================================

# One session for each mode and corner, since the hold budgets and the
# reference pins of the port budgets depend on the corner. Static patterns
# give each corner its own SPEF as a prerequisite. The sessions run on
# HANDOFF_THREADS. THREADS is set private so that the routed stages behind
# them keep their stamps at the flow's count.
# $(call handoff_sdc,CORNER)
define handoff_sdc
$(foreach mode,$(TOP_MODES),$(TOP_HANDOFF)/corr_top_$(mode)_$(1).sdc): private THREADS := $(HANDOFF_THREADS)
$(foreach mode,$(TOP_MODES),$(TOP_HANDOFF)/corr_top_$(mode)_$(1).sdc): \
  $(TOP_HANDOFF)/corr_top_%_$(1).sdc: $(TOP_FINAL_DIR)/7_route.odb $(TOP_HANDOFF)/corr_top_$(1).spef \
                                      scripts/handoff/write_sdc.tcl $(TOP_FLOW)
	@mkdir -p $(HANDOFF)/logs
	LEVEL=corr_top RUN_DIR=$(TOP_FINAL_DIR) TOP_SECTOR_VIEWS=$(SECTOR_FINAL_VIEWS) MODE=$$* CORNER=$(1) \
	  SPEF=$(TOP_HANDOFF)/corr_top_$(1).spef SDC_OUT=$$@ \
	  $$(call layout,scripts/handoff/write_sdc.tcl,$(HANDOFF)/logs/corr_top_$$*_$(1)_sdc.log)

$(foreach mode,$(SECTOR_MODES),$(SECTOR_HANDOFF)/corr_sector_$(mode)_$(1).sdc): private THREADS := $(HANDOFF_THREADS)
$(foreach mode,$(SECTOR_MODES),$(SECTOR_HANDOFF)/corr_sector_$(mode)_$(1).sdc): \
  $(SECTOR_HANDOFF)/corr_sector_%_$(1).sdc: $(SECTOR_FINAL_DIR)/7_route.odb $(SECTOR_HANDOFF)/corr_sector_$(1).spef \
                                            scripts/handoff/write_sdc.tcl $(SECTOR_SDC) $(SECTOR_BASE)
	@mkdir -p $(HANDOFF)/logs
	LEVEL=corr_sector RUN_DIR=$(SECTOR_FINAL_DIR) MODE=$$* CORNER=$(1) \
	  SPEF=$(SECTOR_HANDOFF)/corr_sector_$(1).spef SDC_OUT=$$@ \
	  $$(call layout,scripts/handoff/write_sdc.tcl,$(HANDOFF)/logs/corr_sector_$$*_$(1)_sdc.log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(corner))))

# ============================================================================
# Read-back
# ============================================================================

HANDOFF_CHECK   := python3 scripts/handoff/check.py --sector-def $(SECTOR_FINAL_DIR)/7_route.def --threads $(HANDOFF_THREADS)
HANDOFF_SCRIPTS := $(wildcard scripts/handoff/*.tcl) $(wildcard scripts/handoff/*.py) scripts/handoff/chip.v

# The views read back with the open tools, each item on a line of its own.
# The check's status is kept by hand, since a pipe into tee would drop it.
handoff-check: handoff $(HANDOFF_SCRIPTS)
	$(HANDOFF_CHECK) --top-def $(TOP_FINAL_DIR)/7_route.def --handoff $(HANDOFF) --out $(HANDOFF)/check \
	  > $(HANDOFF)/check.txt; status=$$?; cat $(HANDOFF)/check.txt; exit $$status

# The same check on a copy whose top abstract has echo_ready moved and Via3
# closed over the keep-out, whose routed DEF has a cell, a wire and a stripe
# in the keep-out, and whose netlist UPF names the isolation register's
# output, active high, as release 1.0 had it. It must fail on these faults
# and nothing else: the pin and the pin count, the layer, the three kinds
# of layout shape, and the isolation signal with its clamps.
HANDOFF_CASE    := $(HANDOFF)/case

# A second copy holds the top's models against the layout and the chip.
# Its slow model has echo_ready's setup 5 ns late, which only the chip's
# budget catches, echo_valid's clock-to-output 1 ns early and no arc at
# ph0_valid. Its slow test model has the hold of tms 1 ns low and no arc
# at tdo, which the scan modes must then leave untimed. Its typical model
# is missing. A shifted value's difference is 1 ns plus the model's own,
# which was +0.017 ns at tms (pessimistic, run r36), so the case takes
# 0.95 to 1.05 ns.
HANDOFF_CASE_MODEL := $(HANDOFF)/case_model

case-handoff: private THREADS := $(HANDOFF_THREADS)
case-handoff: handoff $(HANDOFF_SCRIPTS) tests/cases/handoff_bad_abstract.sed tests/cases/handoff_bad_layout.sed \
              tests/cases/handoff_bad_model.py tests/cases/handoff_bad_upf.py
	rm -rf $(HANDOFF_CASE) $(HANDOFF_CASE_MODEL)
	mkdir -p $(HANDOFF_CASE)/corr_top $(HANDOFF_CASE)/corr_sector
	ln -s $(abspath $(filter-out %.lef %/corr_top.upf,$(TOP_HANDOFF_FILES))) $(HANDOFF_CASE)/corr_top/
	ln -s $(abspath $(SECTOR_HANDOFF_FILES)) $(HANDOFF_CASE)/corr_sector/
	sed -f tests/cases/handoff_bad_abstract.sed $(TOP_HANDOFF)/corr_top.lef > $(HANDOFF_CASE)/corr_top/corr_top.lef
	sed -f tests/cases/handoff_bad_layout.sed $(TOP_FINAL_DIR)/7_route.def > $(HANDOFF_CASE)/7_route.def
	python3 tests/cases/handoff_bad_upf.py --netlist $(TOP_HANDOFF)/corr_top.v \
	  $(TOP_HANDOFF)/corr_top.upf $(HANDOFF_CASE)/corr_top/corr_top.upf
	! cmp -s $(TOP_HANDOFF)/corr_top.lef $(HANDOFF_CASE)/corr_top/corr_top.lef
	! cmp -s $(TOP_FINAL_DIR)/7_route.def $(HANDOFF_CASE)/7_route.def
	! $(HANDOFF_CHECK) --top-def $(HANDOFF_CASE)/7_route.def --handoff $(HANDOFF_CASE) --out $(HANDOFF_CASE)/check \
	  --only files abstract upf > $(HANDOFF_CASE)/check.txt
	cat $(HANDOFF_CASE)/check.txt
	grep -q '^FAIL  signal/corr_top/echo_ready .*LEF Metal4 (100.000 2195.460)' $(HANDOFF_CASE)/check.txt
	grep -q '^FAIL  signal/corr_top  *343 of 344 DEF pins' $(HANDOFF_CASE)/check.txt
	grep -q '^FAIL  keepout/corr_top/Via3 .*90000.00 um2 of the keep-out obstructed' $(HANDOFF_CASE)/check.txt
	grep -q '^FAIL  keepout_def/corr_top/components .*1 of [0-9]* components in the keep-out: u_power_seq.isolate' $(HANDOFF_CASE)/check.txt
	grep -q '^FAIL  keepout_def/corr_top/wires .*1 nets in the keep-out: echo_ready$$' $(HANDOFF_CASE)/check.txt
	grep -q '^FAIL  keepout_def/corr_top/special .*1 special nets in the keep-out: VDD$$' $(HANDOFF_CASE)/check.txt
	grep -q '^FAIL  upf/isolation_signal .*(active high) driven by u_power_seq.isolate[^ ]*/Q;' $(HANDOFF_CASE)/check.txt
	grep -q '^FAIL  upf/isolation_clamps .* with [^ ]* at 1);' $(HANDOFF_CASE)/check.txt
	test "$$(grep -c '^FAIL' $(HANDOFF_CASE)/check.txt)" -eq 8
	grep -qx 'handoff check: [0-9]* passed, 8 failed' $(HANDOFF_CASE)/check.txt
	mkdir -p $(HANDOFF_CASE_MODEL)/corr_top
	ln -s $(abspath $(SECTOR_HANDOFF)) $(HANDOFF_CASE_MODEL)/corr_sector
	ln -s $(abspath $(filter-out %/corr_top_slow.lib %/corr_top_typ.lib %/corr_top_test_slow.lib,$(TOP_HANDOFF_FILES))) \
	  $(HANDOFF_CASE_MODEL)/corr_top/
	python3 tests/cases/handoff_bad_model.py --shift echo_ready setup_rising rise_constraint 5.0 \
	  --shift echo_valid rising_edge cell_rise -1.0 --bare ph0_valid \
	  $(TOP_HANDOFF)/corr_top_slow.lib $(HANDOFF_CASE_MODEL)/corr_top/corr_top_slow.lib
	python3 tests/cases/handoff_bad_model.py --shift tms hold_rising rise_constraint -1.0 --bare tdo \
	  $(TOP_HANDOFF)/corr_top_test_slow.lib $(HANDOFF_CASE_MODEL)/corr_top/corr_top_test_slow.lib
	! $(HANDOFF_CHECK) --top-def $(TOP_FINAL_DIR)/7_route.def --handoff $(HANDOFF_CASE_MODEL) --out $(HANDOFF_CASE_MODEL)/check \
	  --only files model chip --levels corr_top --corners slow typ > $(HANDOFF_CASE_MODEL)/check.txt
	cat $(HANDOFF_CASE_MODEL)/check.txt
	grep -q '^FAIL  files/corr_top .*missing corr_top_typ.lib$$' $(HANDOFF_CASE_MODEL)/check.txt
	grep -q '^FAIL  arcs/corr_top/slow .*largest pessimistic +\(4\.99\|5\.00\)[0-9]* ns at echo_ready/setup_rising/rise_constraint' \
	  $(HANDOFF_CASE_MODEL)/check.txt
	! grep -q '^FAIL  arc/corr_top/slow/echo_ready/' $(HANDOFF_CASE_MODEL)/check.txt
	grep -q '^FAIL  arc/corr_top/slow/echo_valid/rising_edge/cell_rise .*difference -\(0\.9[5-9]\|1\.0[0-4]\).*optimistic$$' \
	  $(HANDOFF_CASE_MODEL)/check.txt
	grep -q '^FAIL  arc/corr_top_test/slow/tms/hold_rising/rise_constraint .*difference -\(0\.9[5-9]\|1\.0[0-4]\).*optimistic$$' \
	  $(HANDOFF_CASE_MODEL)/check.txt
	grep -q '^FAIL  arcs/corr_top/typ  *model not read' $(HANDOFF_CASE_MODEL)/check.txt
	grep -q '^FAIL  chip/func/slow/echo_ready  *setup slack -[0-9.]* ns, over its budget' $(HANDOFF_CASE_MODEL)/check.txt
	grep -q '^FAIL  chip/func/slow/unconstrained .* ph0_valid' $(HANDOFF_CASE_MODEL)/check.txt
	grep -q '^FAIL  chip/scan_shift/slow/unconstrained .* tdo' $(HANDOFF_CASE_MODEL)/check.txt
	grep -q '^FAIL  chip/scan_capture/slow/unconstrained .* tdo' $(HANDOFF_CASE_MODEL)/check.txt
	grep -q '^FAIL  session/chip_func_typ ' $(HANDOFF_CASE_MODEL)/check.txt
