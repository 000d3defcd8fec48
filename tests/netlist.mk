# ============================================================================
# netlist.mk : simulations of the final netlists
# ============================================================================

SECTOR_NETLIST     ?= $(SECTOR_FINAL_DIR)/7_route.v
TOP_NETLIST        ?= $(TOP_FINAL_DIR)/7_route.v
SECTOR_CHAIN_TABLE ?= $(SECTOR_FINAL_DIR)/reports/scan_chains.tsv
TOP_CHAIN_TABLE    ?= $(TOP_FINAL_DIR)/reports/scan_chains.tsv

NETLIST_BUILD      := $(BUILD)/sim
SCAN_SEED          ?= 1

# ============================================================================
# Stand-in netlists
# ============================================================================

# Written from earlier layout stages for use before the routed netlists exist:
#   make netlist-standin
#   make SECTOR_NETLIST=build/sim/standin/corr_sector.v TOP_NETLIST=build/sim/standin/corr_top.v ...
SECTOR_STANDIN_DEF ?= $(BUILD)/corr_sector/base/7_route.def
TOP_STANDIN_DEF    ?= $(BUILD)/corr_top/base/5_cts.def
STANDIN_DIR        := $(NETLIST_BUILD)/standin

.PHONY: netlist-standin
netlist-standin: $(STANDIN_DIR)/corr_sector.v $(STANDIN_DIR)/corr_top.v

$(STANDIN_DIR)/corr_sector.v: $(SECTOR_STANDIN_DEF) tests/gate/standin_netlist.tcl
	@mkdir -p $(@D)
	DEF=$< EXTRA_LEFS= NETLIST=$@ \
	  openroad -threads 1 -no_init -no_splash -exit tests/gate/standin_netlist.tcl > $(@D)/corr_sector.log 2>&1

# The sector's abstract is read as it stands, so that no layout step is redone
$(STANDIN_DIR)/corr_top.v: $(TOP_STANDIN_DEF) tests/gate/standin_netlist.tcl
	@mkdir -p $(@D)
	DEF=$< EXTRA_LEFS=$(BUILD)/corr_sector/views/corr_sector.lef NETLIST=$@ \
	  openroad -threads 1 -no_init -no_splash -exit tests/gate/standin_netlist.tcl > $(@D)/corr_top.log 2>&1

# ============================================================================
# Netlists under test
# ============================================================================

# Every run names the netlists it used, with their checksums
$(NETLIST_BUILD)/netlists.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TOP_NETLIST) $(SECTOR_NETLIST) > $@.new || { rm -f $@.new; false; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The sectors sit in a wrapper that makes them unknown while VDD_COR is off.
# Exactly four instances must be renamed.
POWERED_SECTORS := s/^( *)corr_sector (u_sector[0-3] )/\1corr_sector_powered \2/

$(NETLIST_BUILD)/gate/corr_top_powered.v: $(TOP_NETLIST) $(NETLIST_BUILD)/netlists.sum
	@mkdir -p $(@D)
	sed -E '$(POWERED_SECTORS)' $< > $@
	test "$$(grep -cE '^ *corr_sector_powered u_sector[0-3] ' $@)" -eq 4

# ============================================================================
# File lists
# ============================================================================

# The final netlists are ECO 1's, so they run the testbench patched with it
NETLIST_BENCH = $(MODEL_FILES) $(ECO_BENCH_FILES)

GATE_FILES  = $(PACKAGE) $(SRAM_MODELS) $(CELL_MODELS) $(SECTOR_NETLIST) \
              $(NETLIST_BUILD)/gate/corr_top_powered.v \
              tests/gate/corr_supply_pkg.sv tests/gate/corr_sector_powered.sv \
              tests/gate/corr_output_check.sv $(NETLIST_BENCH)

$(NETLIST_BUILD)/gate_power.f: FORCE
	$(call file_list,$(GATE_FILES))

$(NETLIST_BUILD)/gate_resets.f: FORCE
	$(call file_list,$(GATE_FILES))

$(NETLIST_BUILD)/gate_resets_random.f: FORCE
	$(call file_list,$(GATE_FILES) tests/resets/corr_start_probe.sv tests/resets/corr_start_gate.sv)

$(NETLIST_BUILD)/case_gate_resets.f: FORCE
	$(call file_list,$(patsubst $(NETLIST_BUILD)/gate/corr_top_powered.v,$(NETLIST_BUILD)/resets/corr_top_port_reset.v, \
	  $(GATE_FILES)))

$(NETLIST_BUILD)/gate_mbist.f: FORCE
	$(call file_list,$(GATE_FILES) tests/gate/corr_bist_count.sv)

$(NETLIST_BUILD)/case_gate_power.f: FORCE
	$(call file_list,$(GATE_FILES) tests/cases/gate_open_clamps.sv)

$(NETLIST_BUILD)/case_gate_mbist.f: FORCE
	$(call file_list,$(GATE_FILES) tests/gate/corr_bist_count.sv tests/cases/gate_stuck_sram_bit.sv)

$(NETLIST_BUILD)/scan.f: FORCE
	$(call file_list,$(PACKAGE) $(CELL_MODELS) $(SRAM_MODELS) $(SECTOR_NETLIST) $(TOP_NETLIST) \
	  tests/scan/corr_scan_tb.sv)

$(NETLIST_BUILD)/case_scan.f: FORCE
	$(call file_list,$(PACKAGE) $(CELL_MODELS) tests/cases/scan_case_sector.v tests/cases/scan_case_top.v \
	  tests/scan/corr_scan_tb.sv)

$(NETLIST_BUILD)/case_scan_broken.f: FORCE
	$(call file_list,$(PACKAGE) $(CELL_MODELS) tests/cases/scan_case_sector.v tests/cases/scan_case_broken_top.v \
	  tests/scan/corr_scan_tb.sv)

$(NETLIST_BUILD)/xprop.f: FORCE
	$(call file_list,$(PACKAGE) $(SRAM_MODELS) $(CELL_MODELS) $(SECTOR_NETLIST) $(TOP_NETLIST) \
	  $(MODEL_FILES) tests/xprop/corr_xprop_tb.sv)

$(NETLIST_BUILD)/case_xprop.f: FORCE
	$(call file_list,$(PACKAGE) $(SRAM_MODELS) $(CELL_MODELS) $(SECTOR_NETLIST) \
	  $(NETLIST_BUILD)/xprop/corr_top_unreset.v $(MODEL_FILES) tests/xprop/corr_xprop_tb.sv)

# ============================================================================
# Gate-level runs of the testbench
# ============================================================================

.PHONY: test-netlist test-gate-mbist test-gate-power test-gate-resets
test-netlist: test-scan-shift test-xprop test-gate-mbist test-gate-power test-gate-resets

# MBIST through the TAP: a clean status from every run, and each of the 24
# SRAMs seen to take whole March C- runs
test-gate-mbist: $(NETLIST_BUILD)/gate_mbist.f $(NETLIST_BUILD)/gate/corr_top_powered.v
	$(call simulate,corr_tb,$<,$(RUN_mbist),$(NETLIST_BUILD)/gate_mbist.log)
	grep -qx 'BENCH PASS' $(NETLIST_BUILD)/gate_mbist.log
	grep -qx 'OUTPUT CHECK PASSED' $(NETLIST_BUILD)/gate_mbist.log
	test "$$(grep -c '^sram .*: [1-9][0-9]* MBIST accesses' $(NETLIST_BUILD)/gate_mbist.log)" -eq 24
	! grep -q 'MBIST ACCESS CHECK FAILED' $(NETLIST_BUILD)/gate_mbist.log

# Power cycles with the sectors unknown while off, then reload and decode
test-gate-power: $(NETLIST_BUILD)/gate_power.f $(NETLIST_BUILD)/gate/corr_top_powered.v
	$(call simulate,corr_tb,$<,$(RUN_power),$(NETLIST_BUILD)/gate_power.log)
	grep -qx 'BENCH PASS' $(NETLIST_BUILD)/gate_power.log
	grep -qx 'OUTPUT CHECK PASSED' $(NETLIST_BUILD)/gate_power.log

# Each reset alone, in mid-traffic and all together, at its minimum length
test-gate-resets: $(NETLIST_BUILD)/gate_resets.f $(NETLIST_BUILD)/gate/corr_top_powered.v
	$(call simulate,corr_tb,$<,$(RUN_resets),$(NETLIST_BUILD)/gate_resets.log)
	grep -qx 'BENCH PASS' $(NETLIST_BUILD)/gate_resets.log
	grep -qx 'OUTPUT CHECK PASSED' $(NETLIST_BUILD)/gate_resets.log

# The same run from a random start state. The output check is two-state
# here and can see no unknown, so only the testbench decides.
GATE_RESET_SEEDS ?= 1 2

# The seeds run side by side, since each takes 12 to 15 minutes
.PHONY: test-gate-resets-random
test-gate-resets-random: $(NETLIST_BUILD)/gate_resets_random.f $(NETLIST_BUILD)/gate/corr_top_powered.v
	$(MAKE) --no-print-directory -j $(words $(GATE_RESET_SEEDS)) $(addprefix gate-resets-random-,$(GATE_RESET_SEEDS))
	test "$$(cat $(patsubst %,$(NETLIST_BUILD)/gate_resets_random_%.log,$(GATE_RESET_SEEDS)) | \
	  grep '^start state: ' | sort -u | wc -l)" -eq $(words $(GATE_RESET_SEEDS))

gate-resets-random-%: $(NETLIST_BUILD)/gate_resets_random.f $(NETLIST_BUILD)/gate/corr_top_powered.v
	$(call simulate_random,corr_tb,$<,$(RUN_resets),$(NETLIST_BUILD)/gate_resets_random_$*.log,corr_top,$*)
	grep -qx 'BENCH PASS' $(NETLIST_BUILD)/gate_resets_random_$*.log
	grep -q '^start state: ' $(NETLIST_BUILD)/gate_resets_random_$*.log

# ============================================================================
# Scan shift
# ============================================================================

$(NETLIST_BUILD)/scan/lengths.hex: $(SECTOR_CHAIN_TABLE) $(TOP_CHAIN_TABLE) tests/scan/chain_lengths.py $(PACKAGE)
	@mkdir -p $(@D)
	python3 tests/scan/chain_lengths.py --package $(PACKAGE) --sector $(SECTOR_CHAIN_TABLE) \
	  --top $(TOP_CHAIN_TABLE) --output $@ > $(@D)/lengths.log

$(NETLIST_BUILD)/scan/case_lengths.hex: tests/cases/scan_case_sector.tsv tests/cases/scan_case_top.tsv \
                                        tests/scan/chain_lengths.py $(PACKAGE)
	@mkdir -p $(@D)
	python3 tests/scan/chain_lengths.py --package $(PACKAGE) --sector tests/cases/scan_case_sector.tsv \
	  --top tests/cases/scan_case_top.tsv --output $@ > $(@D)/case_lengths.log

.PHONY: test-scan-shift
test-scan-shift: $(NETLIST_BUILD)/scan.f $(NETLIST_BUILD)/scan/lengths.hex $(NETLIST_BUILD)/netlists.sum
	$(call simulate,corr_scan_tb,$<,+lengths=$(NETLIST_BUILD)/scan/lengths.hex +seed=$(SCAN_SEED) +sram_men_off, \
	  $(NETLIST_BUILD)/scan_shift.log)
	grep -qx 'SCAN SHIFT PASSED' $(NETLIST_BUILD)/scan_shift.log

# ============================================================================
# Four-state run from reset
# ============================================================================

.PHONY: test-xprop
test-xprop: $(NETLIST_BUILD)/xprop.f $(NETLIST_BUILD)/netlists.sum
	$(call simulate,corr_xprop_tb,$<,,$(NETLIST_BUILD)/xprop.log)
	grep -qx 'XPROP CHECK PASSED' $(NETLIST_BUILD)/xprop.log

# ============================================================================
# Cases that must fail
# ============================================================================

# Each case must end with its own failure message, so that a run that
# fails for another reason is not taken for the check firing.
.PHONY: netlist-cases case-gate-mbist case-gate-power case-gate-resets case-scan case-scan-broken case-xprop
netlist-cases: case-gate-mbist case-gate-power case-gate-resets case-scan case-scan-broken case-xprop

# A stuck read bit in the code table SRAM of sector 2 (FAIL bit 14)
case-gate-mbist: $(NETLIST_BUILD)/case_gate_mbist.f $(NETLIST_BUILD)/gate/corr_top_powered.v
	! $(call simulate,corr_tb,$<,$(RUN_mbist),$(NETLIST_BUILD)/case_gate_mbist.log)
	grep -q 'ERROR MBIST status 0x01004000, expected a clean pass' $(NETLIST_BUILD)/case_gate_mbist.log

# Isolation clamps held open. On the layouts of the 63% outline the first
# unknown reaches reg_ack before the first power cycle, while the supply
# model still reports the supply on, so either message is the check firing.
case-gate-power: $(NETLIST_BUILD)/case_gate_power.f $(NETLIST_BUILD)/gate/corr_top_powered.v
	! $(call simulate,corr_tb,$<,$(RUN_power),$(NETLIST_BUILD)/case_gate_power.log)
	grep -qE 'ERROR output check: unknown with the sector supply (on|off)' $(NETLIST_BUILD)/case_gate_power.log
	grep -qx 'OUTPUT CHECK FAILED' $(NETLIST_BUILD)/case_gate_power.log

# The register port's reset synchronizer cleared by rst_n in place of rst_reg_n
$(NETLIST_BUILD)/resets/corr_top_port_reset.v: $(TOP_NETLIST) tests/cases/resets_port_on_core.sed \
                                               $(NETLIST_BUILD)/netlists.sum
	@mkdir -p $(@D)
	sed -E -f tests/cases/resets_port_on_core.sed -e '$(POWERED_SECTORS)' $< > $@
	test "$$(grep -c 'RESET_B(rst_n)' $@)" -eq 2
	test "$$(grep -cE '^ *corr_sector_powered u_sector[0-3] ' $@)" -eq 4

case-gate-resets: $(NETLIST_BUILD)/case_gate_resets.f $(NETLIST_BUILD)/resets/corr_top_port_reset.v
	! $(call simulate,corr_tb,$<,$(RUN_resets),$(NETLIST_BUILD)/case_gate_resets.log)
	grep -q 'ERROR register request 0x0000 never answered' $(NETLIST_BUILD)/case_gate_resets.log
	grep -q 'ERROR reg_ack high while rst_reg_n is low' $(NETLIST_BUILD)/case_gate_resets.log
	grep -q '^BENCH FAIL' $(NETLIST_BUILD)/case_gate_resets.log

# The scan bench on a small hand-made netlist, whole and with a chain one
# flop short of its table and the power request taken from a chain flop
case-scan: $(NETLIST_BUILD)/case_scan.f $(NETLIST_BUILD)/scan/case_lengths.hex
	$(call simulate,corr_scan_tb,$<,+lengths=$(NETLIST_BUILD)/scan/case_lengths.hex, \
	  $(NETLIST_BUILD)/case_scan.log)
	grep -qx 'SCAN SHIFT PASSED' $(NETLIST_BUILD)/case_scan.log

case-scan-broken: $(NETLIST_BUILD)/case_scan_broken.f $(NETLIST_BUILD)/scan/case_lengths.hex
	! $(call simulate,corr_scan_tb,$<,+lengths=$(NETLIST_BUILD)/scan/case_lengths.hex, \
	  $(NETLIST_BUILD)/case_scan_broken.log)
	grep -q 'ERROR chain 19 (length 2)' $(NETLIST_BUILD)/case_scan_broken.log
	grep -q 'ERROR cor_pwr_req is 0 in test mode' $(NETLIST_BUILD)/case_scan_broken.log
	grep -q '^SCAN SHIFT FAILED' $(NETLIST_BUILD)/case_scan_broken.log

# The power sequencer's flops left without reset
$(NETLIST_BUILD)/xprop/corr_top_unreset.v: $(TOP_NETLIST) tests/cases/xprop_unreset.sed $(NETLIST_BUILD)/netlists.sum
	@mkdir -p $(@D)
	sed -E -f tests/cases/xprop_unreset.sed $< > $@
	! cmp -s $< $@

case-xprop: $(NETLIST_BUILD)/case_xprop.f $(NETLIST_BUILD)/xprop/corr_top_unreset.v
	! $(call simulate,corr_xprop_tb,$<,,$(NETLIST_BUILD)/case_xprop.log)
	grep -q 'ERROR control output unknown' $(NETLIST_BUILD)/case_xprop.log
	grep -q '^XPROP CHECK FAILED' $(NETLIST_BUILD)/case_xprop.log

# ============================================================================
# Lint
# ============================================================================

# The benches are held to Verilator's rules against the RTL, which has the
# netlists' ports. Only findings in the benches' own files fail the target.
NETLIST_LINT  = verilator --lint-only --timing -Wall -Wno-fatal -Wno-UNUSED -Wno-MULTITOP +define+FUNCTIONAL
LINT_MODELS   = $(TOP_FILES) $(SRAM_MODELS) $(CELL_MODELS)

.PHONY: lint-netlist-benches
lint-netlist-benches:
	@mkdir -p $(NETLIST_BUILD)/lint
	$(NETLIST_LINT) --top-module corr_scan_tb $(LINT_MODELS) tests/scan/corr_scan_tb.sv \
	  > $(NETLIST_BUILD)/lint/scan.log 2>&1
	$(NETLIST_LINT) --top-module corr_xprop_tb $(LINT_MODELS) $(MODEL_FILES) tests/xprop/corr_xprop_tb.sv \
	  > $(NETLIST_BUILD)/lint/xprop.log 2>&1
	$(NETLIST_LINT) $(LINT_MODELS) tests/gate/corr_supply_pkg.sv tests/gate/corr_sector_powered.sv \
	  tests/gate/corr_output_check.sv tests/gate/corr_bist_count.sv $(BENCH_FILES) \
	  > $(NETLIST_BUILD)/lint/gate.log 2>&1
	! grep -E '^%(Warning|Error)[^:]*: tests/' $(NETLIST_BUILD)/lint/*.log
	! grep -q '^%Error' $(NETLIST_BUILD)/lint/*.log
