# ============================================================================
# tests.mk : reference model, testbench and latency runs
# ============================================================================

TEST_BUILD  := $(BUILD)/tb
CELL_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(addprefix model/sram/, \
                 RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
                 RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
                 RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
                 corr_sram_port.sv) \
               $(addprefix $(SRAM_DIR)/verilog/, \
                 RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CELL_MODELS := $(CELL_DIR)/sg13g2_udp.v $(CELL_DIR)/sg13g2_stdcell.v
MODEL_FILES := model/corr_model.sv
BENCH_FILES := $(MODEL_FILES) tb/corr_tb_pkg.sv tb/corr_tb.sv

# ============================================================================
# Runs of the top-level testbench
# ============================================================================

BENCH_RUNS := workload random1 random2 frames backpressure resets power mbist mbistfault stagger darkgap \
              echorate

RUN_workload     := +test=workload
RUN_random1      := +test=random +seed=1
RUN_random2      := +test=random +seed=2
RUN_frames       := +test=frames
RUN_backpressure := +test=backpressure
RUN_resets       := +test=resets
RUN_power        := +test=power
RUN_mbist        := +test=mbist
RUN_mbistfault   := +test=mbistfault +mbist_fail=222200 \
                    +sram_fault=u_sector1.u_code:5,u_sector2.u_accumulator.u_sram3:30,u_sector3.u_accumulator.u_sram2:0,u_echo.g_sram[1]:63
RUN_stagger      := +test=stagger
RUN_darkgap      := +test=darkgap
RUN_echorate     := +test=echorate

# ============================================================================
# File lists
# ============================================================================

# A list is rewritten only when the set of files changes.
# $(call file_list,FILES)
define file_list
	@mkdir -p $(@D)
	@printf '%s\n' $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(TEST_BUILD)/bench.f: FORCE
	$(call file_list,$(TOP_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(BENCH_FILES))

$(TEST_BUILD)/latency.f: FORCE
	$(call file_list,$(TOP_FILES) $(SRAM_MODELS) $(CELL_MODELS) $(MODEL_FILES) tests/latency/latency_tb.sv)

$(TEST_BUILD)/model.f: FORCE
	$(call file_list,$(PACKAGE) $(MODEL_FILES) tests/model/corr_model_tb.sv)

# ============================================================================
# Simulator runs
# ============================================================================

.PHONY: test-model test-bench test-latency tests
tests: test-model test-bench test-latency

test-model: $(TEST_BUILD)/model.f
	$(call simulate,corr_model_tb,$<,,$(TEST_BUILD)/model.log)
	grep -q ' 0 failed' $(TEST_BUILD)/model.log

test-bench: $(addprefix bench-,$(BENCH_RUNS))

# A run passes on its exit status and a last line of BENCH PASS
bench-%: $(TEST_BUILD)/bench.f
	$(call simulate,corr_tb,$<,$(RUN_$*),$(TEST_BUILD)/run_$*.log)
	test "$$(tail -n 1 $(TEST_BUILD)/run_$*.log)" = "BENCH PASS"

# The check must also be seen to fire: +bad tightens the bound to five edges,
# which every photon misses.
test-latency: $(TEST_BUILD)/latency.f
	$(call simulate,latency_tb,$<,,$(TEST_BUILD)/latency.log)
	grep -q 'LATENCY CHECK PASSED' $(TEST_BUILD)/latency.log
	! $(call simulate,latency_tb,$<,+bad,$(TEST_BUILD)/latency_bad.log)
	grep -q 'LATENCY CHECK FAILED' $(TEST_BUILD)/latency_bad.log

# ============================================================================
# Verilator build, as sign-off runs the testbench
# ============================================================================

VERILATOR_DIR := $(TEST_BUILD)/verilator

$(VERILATOR_DIR)/Vcorr_tb: $(TEST_BUILD)/bench.f $(TOP_FILES) $(SRAM_MODELS) $(BENCH_FILES)
	verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
	  -Wno-TIMESCALEMOD +define+FUNCTIONAL --top-module corr_tb -f $< \
	  -Mdir $(VERILATOR_DIR) > $(TEST_BUILD)/verilator_build.log 2>&1

.PHONY: test-bench-verilator
test-bench-verilator: $(addprefix verilator-,$(BENCH_RUNS))

# Verilator closes every run with lines of its own, each starting with '- '.
verilator-%: $(VERILATOR_DIR)/Vcorr_tb
	$(VERILATOR_DIR)/Vcorr_tb $(RUN_$*) +period_ns=6.666 > $(TEST_BUILD)/verilator_$*.log 2>&1
	test "$$(grep -v '^- ' $(TEST_BUILD)/verilator_$*.log | tail -n 1)" = "BENCH PASS"
