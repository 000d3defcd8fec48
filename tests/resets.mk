# ============================================================================
# resets.mk : resets run from a random start state
# ============================================================================

RESET_SEEDS ?= 1 2 3 4
RESET_BUILD := $(TEST_BUILD)/resets

$(RESET_BUILD)/bench.f: FORCE
	$(call file_list,$(TOP_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_FILES) \
	  tests/resets/corr_start_probe.sv tests/resets/corr_start_rtl.sv)

# ============================================================================
# Random start
# ============================================================================

# Every seed must pass, and no two seeds may show the same start state
.PHONY: test-resets-random
test-resets-random: $(addprefix resets-random-,$(RESET_SEEDS))
	test "$$(cat $(patsubst %,$(RESET_BUILD)/random_%.log,$(RESET_SEEDS)) | grep '^start state: ' | sort -u | wc -l)" \
	  -eq $(words $(RESET_SEEDS))

resets-random-%: $(RESET_BUILD)/bench.f
	$(call simulate_random,corr_tb,$<,$(RUN_resets),$(RESET_BUILD)/random_$*.log,corr_top,$*)
	test "$$(tail -n 1 $(RESET_BUILD)/random_$*.log)" = "BENCH PASS"
	grep -q '^start state: ' $(RESET_BUILD)/random_$*.log

# ============================================================================
# Case that must fail
# ============================================================================

# The probe in a four-state run, where the start state is unknown
.PHONY: case-resets-start
case-resets-start: $(RESET_BUILD)/bench.f
	! $(call simulate,corr_tb,$<,$(RUN_resets),$(RESET_BUILD)/case_start.log)
	grep -q 'ERROR start state unknown before the first reset' $(RESET_BUILD)/case_start.log
