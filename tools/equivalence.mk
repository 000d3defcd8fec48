# ============================================================================
# equivalence.mk : equivalence of each level's last netlist to the RTL
# ============================================================================

EQ_DIR      := $(BUILD)/eq
EQ_THREADS  ?= 2
EQ_BUDGET_S ?= 1800

# The last netlist of the flow at each level. Until the flow writes its
# own, these are written from the stage DEFs below.
EQ_SECTOR_NETLIST ?= $(EQ_DIR)/corr_sector/7_route.v
EQ_TOP_NETLIST    ?= $(EQ_DIR)/corr_top/5_cts.v

EQ_STDCELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_SRAM_LIBS   := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
EQ_LIBS        := $(EQ_STDCELL_LIB) $(EQ_SRAM_LIBS)

# ============================================================================
# Netlists from stage DEFs
# ============================================================================

$(EQ_DIR)/corr_sector/7_route.v: $(SECTOR_DIR)/7_route.odb flow/lib/netlist.tcl
	@mkdir -p $(@D)
	LEVEL=corr_sector RUN_DIR=$(@D) DEF=$(SECTOR_DIR)/7_route.def NETLIST_OUT=$@ \
	  openroad -threads $(EQ_THREADS) -no_init -no_splash -exit flow/lib/netlist.tcl > $(@D)/netlist.log 2>&1

$(EQ_DIR)/corr_top/5_cts.v: $(TOP_DIR)/5_cts.odb flow/lib/netlist.tcl
	@mkdir -p $(@D)
	LEVEL=corr_top RUN_DIR=$(@D) TOP_SECTOR_VIEWS=$(TOP_SECTOR_VIEWS) DEF=$(TOP_DIR)/5_cts.def NETLIST_OUT=$@ \
	  openroad -threads $(EQ_THREADS) -no_init -no_splash -exit flow/lib/netlist.tcl > $(@D)/netlist.log 2>&1

# ============================================================================
# Jobs of one level
# ============================================================================

comma := ,
empty :=
space := $(empty) $(empty)

# $(call quoted_list,WORDS)
quoted_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))

# $(call eq_level,LEVEL,NETLIST,SYNTH_DIR,FILES,BLACK_BOXES,CLOCKS,CONTROL_RULE,BROKEN_PORT,NAME)
define eq_level

# Reference: the RTL as word-level cells, with the scan outputs left out
# because the RTL ties them low while the layout drives them from the chains
$(EQ_DIR)/$(9)/in/ref.v: $(4) $(EQ_LIBS) tools/equivalence.mk
	@mkdir -p $$(@D)
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --blackbox ,$(5)) \
	  --remove-port scan_out --threads $(EQ_THREADS) --findings $$(@D)/findings.txt \
	  -o $$@ $(4) > $(EQ_DIR)/$(9)/ref.log 2>&1
	test -s $$@.boxes

# Synthesis stages, copied so that every input lies in one real folder
$(EQ_DIR)/$(9)/in/stages/hints.lec: $(3)/$(1).v
	rm -rf $(EQ_DIR)/$(9)/in/stages
	@mkdir -p $(EQ_DIR)/$(9)/in
	cp -r $(3)/stages $(EQ_DIR)/$(9)/in/stages
	test -s $$@

# The netlist is followed by content, because EQ_*_NETLIST can be pointed at
# a file older than the copy.
$(EQ_DIR)/$(9)/in/net.sum: $(2) tools/eq/drop_ports.py FORCE
	$$(call stamp,)
$(EQ_DIR)/$(9)/in/net.v: $(EQ_DIR)/$(9)/in/net.sum
	python3 tools/eq/drop_ports.py $(2) $$@ --top $(1) --port scan_out

# One buffer at an output port turned into an inverter
$(EQ_DIR)/$(9)/in/broken.v: $(EQ_DIR)/$(9)/in/net.v tests/cases/eq_broken_gate.py
	python3 tests/cases/eq_broken_gate.py $$< $$@ --port '$(8)' > $(EQ_DIR)/$(9)/broken_gate.txt

# An x left in the reference (a read past the end of a buffer, say) may
# take any value in the netlist. Otherwise the netlist has to match every
# value of it, and the job is left strict.
$(EQ_DIR)/$(9)/%.yaml: tools/eq/job.yaml $(EQ_DIR)/$(9)/in/ref.v tools/equivalence.mk
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/$(9)/in/findings.txt; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(1)|g" \
	    -e "s|@NETLIST@|$$(if $$(filter broken,$$*),broken.v,net.v)|" \
	    -e "s|@LIBERTY@|$(call quoted_list,$(realpath $(EQ_LIBS)))|" \
	    -e "s|@CLOCKS@|$(call quoted_list,$(6))|" \
	    -e "s|@CONTROL_RULE@|$(7)|" \
	    -e "s|@GOLDEN_X@|$$$$golden_x|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" \
	    -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	    -e "s|@NAME@|$$*|g" $$< > $$@

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder with its inputs in in/. Only exit 0 passes.
.PHONY: eq-$(9) eq-$(9)-broken
eq-$(9): $(EQ_DIR)/$(9)/job.yaml $(EQ_DIR)/$(9)/in/net.v $(EQ_DIR)/$(9)/in/stages/hints.lec
	rm -f $(EQ_DIR)/$(9)/job.json $(EQ_DIR)/$(9)/job.log
	cd $$$$(realpath $(EQ_DIR)/$(9)); \
	status=0; \
	eqcheck --config job.yaml > job.out 2>&1 || status=$$$$?; \
	grep -h 'Verdict:' job.out || tail -n 20 job.out; \
	test $$$$status -eq 0

# The one changed gate must end as not equivalent (exit 1) at its port.
# No answer (2) or a refused job fails this target as well.
eq-$(9)-broken: $(EQ_DIR)/$(9)/broken.yaml $(EQ_DIR)/$(9)/in/broken.v $(EQ_DIR)/$(9)/in/stages/hints.lec
	rm -f $(EQ_DIR)/$(9)/broken.json $(EQ_DIR)/$(9)/broken.log
	cat $(EQ_DIR)/$(9)/broken_gate.txt
	cd $$$$(realpath $(EQ_DIR)/$(9)); \
	status=0; \
	eqcheck --config broken.yaml > broken.out 2>&1 || status=$$$$?; \
	grep -h 'Verdict:' broken.out || tail -n 20 broken.out; \
	test $$$$status -eq 1
	grep -qF 'Found difference for PO: $(8) ' $(EQ_DIR)/$(9)/broken.out

endef

# ============================================================================
# Levels
# ============================================================================

# The sector runs on one clock, so the control rule stays on there. The top
# has three, where the rule can't be kept.
$(eval $(call eq_level,corr_sector,$(EQ_SECTOR_NETLIST),$(SECTOR_SYNTH),$(SECTOR_FILES),,clk_core,on,rec_valid,corr_sector))
$(eval $(call eq_level,corr_top,$(EQ_TOP_NETLIST),$(TOP_SYNTH),$(TOP_FILES),corr_sector,clk_core clk_reg tck,off,frame_ready,corr_top))

.PHONY: eq eq-broken
eq:        eq-corr_sector eq-corr_top
eq-broken: eq-corr_sector-broken eq-corr_top-broken
