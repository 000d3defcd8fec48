# ============================================================================
# topmetal2.mk : the kit's recommended TopMetal2 spacing rule on the top
# ============================================================================

# Sign-off's DRC leaves out the kit's recommended rules, and TM2.bR applies
# to the top's TopMetal2 straps (scripts/topmetal2_rules.py). The sectors
# draw no TopMetal2. The delivered top, ECO 1, must keep the rule. The frozen
# level's layout, which make rebuilds unchanged from the frozen flow, breaks
# it between the VDD and VSS straps of each of the five channels: its case
# must fail with those five markers.
TM2_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
TM2_CHECK := $(PYTHON_EXE) scripts/topmetal2_rules.py --map $(GDS_MAP) --rules $(TM2_RULES)
TM2_DIR   := $(BUILD)/topmetal2

.PHONY: corr_top_$(ECO)-topmetal2 case-topmetal2-frozen case-topmetal2-rules
corr_top_$(ECO)-topmetal2: $(TOP_FINAL_GDS) scripts/topmetal2_rules.py
	@mkdir -p $(TM2_DIR)
	$(TM2_CHECK) --gds $(TOP_FINAL_GDS) --topcell corr_top --level corr_top_$(ECO) \
	  | tee $(TM2_DIR)/corr_top_$(ECO).txt

case-topmetal2-frozen: $(TOP_GDS) scripts/topmetal2_rules.py
	@mkdir -p $(TM2_DIR)
	! $(TM2_CHECK) --gds $(TOP_GDS) --topcell corr_top --level corr_top > $(TM2_DIR)/corr_top.txt
	cat $(TM2_DIR)/corr_top.txt
	grep -q '^FAIL  corr_top:topmetal2/TM2.bR  5 markers in' $(TM2_DIR)/corr_top.txt

# The check must pass the good layout and fail each bad one with its one
# marker between the lines.
case-topmetal2-rules: scripts/topmetal2_rules.py tests/cases/topmetal2_wide_space.py
	@mkdir -p $(TM2_DIR)/case
	$(PYTHON_EXE) tests/cases/topmetal2_wide_space.py --out $(TM2_DIR)/case --topcell corr_top --map $(GDS_MAP)
	$(TM2_CHECK) --gds $(TM2_DIR)/case/good.gds --topcell corr_top --level good | tee $(TM2_DIR)/case/good.txt
	set -e; for case in wide_narrow wide_wide; do \
	  if $(TM2_CHECK) --gds $(TM2_DIR)/case/$${case}_bad.gds --topcell corr_top --level $$case \
	    > $(TM2_DIR)/case/$$case.txt; then \
	    cat $(TM2_DIR)/case/$$case.txt; echo "the check passed the bad layout $$case"; exit 1; \
	  fi; \
	  cat $(TM2_DIR)/case/$$case.txt; \
	  grep -q "^FAIL  $$case:topmetal2/TM2.bR  1 marker in" $(TM2_DIR)/case/$$case.txt; \
	  grep -q 'TM2.bR marker at (7.00, 50.00) um, space 2.00 um over 100.00 um' $(TM2_DIR)/case/$$case.txt; \
	done
