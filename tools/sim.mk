# ============================================================================
# sim.mk : commands of the simulator for the testbench runs
# ============================================================================

SIM_THREADS ?= 2

# Four-state, event-driven runs; exit status 1 on $error or a failed assertion.
# Cell timing is left out, since the RTL takes the kit's cells only as models.
# $(call simulate,TOP,FILE_LIST,PLUSARGS,LOG)
define simulate
	poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify +define+FUNCTIONAL \
	  -f $(2) --top $(1) $(3) > $(4) 2>&1
endef

# Two-state in every instance of MODULE and below it, where each variable
# starts from a value drawn from SEED instead of X. X constants there are
# two-state as well, so nothing inside can be unknown.
# $(call simulate_random,TOP,FILE_LIST,PLUSARGS,LOG,MODULE,SEED)
define simulate_random
	poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify +define+FUNCTIONAL \
	  --two-state=random:$(6) --two-state-module $(5) -f $(2) --top $(1) $(3) > $(4) 2>&1
endef

SIM_VERSION = $(shell poppy --version 2>/dev/null | head -1)
