# ============================================================================
# sram.mk : SRAM model checks and their cases
# ============================================================================

SRAM_BUILD := $(TEST_BUILD)/sram

# ============================================================================
# MEN rule under resets
# ============================================================================

# The resets run with the MEN rule judged also where a reset aborts an
# MBIST run. The frozen RTL's rst_n clears BIST_EN between clock edges
# within one cycle of an access, so the run must stop on the models' check
# there; ECO 1 holds BIST_EN to the next edge, and test-eco-men-resets
# passes on the patched RTL.
.PHONY: case-sram-men-resets-frozen
case-sram-men-resets-frozen: $(TEST_BUILD)/bench.f
	@mkdir -p $(SRAM_BUILD)
	! $(call simulate,corr_tb,$<,$(RUN_resets) +sram_men_resets,$(SRAM_BUILD)/men_resets.log)
	grep -q 'MEN or BIST_MEN high in the cycle before BIST_EN went to 0 between clock edges' $(SRAM_BUILD)/men_resets.log

# ============================================================================
# Cases that must fail
# ============================================================================

.PHONY: sram-cases case-sram-men case-sram-no-fault case-sram-no-check
sram-cases: case-sram-men case-sram-no-fault case-sram-no-check

# March engines with one line of corr_march.sv changed by a sed script
$(SRAM_BUILD)/%/corr_march.sv: rtl/common/corr_march.sv tests/cases/march_%.sed
	@mkdir -p $(@D)
	sed -E -f tests/cases/march_$*.sed $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 1

$(SRAM_BUILD)/%/bench.f: FORCE
	$(call file_list,$(patsubst rtl/common/corr_march.sv,$(@D)/corr_march.sv,$(TOP_FILES)) \
	  $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_FILES))

# MEN raised together with BIST_EN: the models' check must stop the mbist run
case-sram-men: $(SRAM_BUILD)/men_early/bench.f $(SRAM_BUILD)/men_early/corr_march.sv
	! $(call simulate,corr_tb,$<,$(RUN_mbist),$(SRAM_BUILD)/case_men.log)
	grep -q 'MEN or BIST_MEN high in the cycle after BIST_EN went to 1' $(SRAM_BUILD)/case_men.log

# The fault run without its faults: MBIST passes where FAIL bits are expected
case-sram-no-fault: $(TEST_BUILD)/bench.f
	@mkdir -p $(SRAM_BUILD)
	! $(call simulate,corr_tb,$<,$(filter-out +sram_fault=%,$(RUN_mbistfault)),$(SRAM_BUILD)/case_no_fault.log)
	grep -q 'ERROR MBIST status 0x01000000, expected FAIL 0x222200' $(SRAM_BUILD)/case_no_fault.log

# No read compared: the faults go unseen
case-sram-no-check: $(SRAM_BUILD)/no_check/bench.f $(SRAM_BUILD)/no_check/corr_march.sv
	! $(call simulate,corr_tb,$<,$(RUN_mbistfault),$(SRAM_BUILD)/case_no_check.log)
	grep -q 'ERROR MBIST status 0x01000000, expected FAIL 0x222200' $(SRAM_BUILD)/case_no_check.log
	grep -q '^sram fault: ' $(SRAM_BUILD)/case_no_check.log
