# OWN CHECKS
# What sign-off leaves to the project's own scripts
include tools/simulation.mk

CHECKS_DIR = $(RESULTS_DIR)/checks
SIM_MACRO_MODELS = $(foreach macro,$(MACROS),rtl/sim/$(macro).sv)

.PHONY: reset-x

# A run passes when the simulator exits 0 and the testbench prints its pass line
define simulate
	log=$(1)/$(2).$(3).log; \
	if $(SIM_COMMAND) $(1) $(2) $(3) $(4) > $$log 2>&1 && grep -q '$(5)' $$log; then \
	  echo "$(2) $(notdir $(1)) seed $(3): passed"; \
	else \
	  grep -v ': warning:' $$log | tail -n 20; echo "$(2) $(notdir $(1)) seed $(3): failed, see $$log"; failed=1; \
	fi
endef

# RESET FROM UNKNOWN
# The RTL and the synthesized netlist, each from three clock phases.
RESET_X_SEEDS = 1 2 3
RESET_X_RTL_FILES = $(RTL_FILES)
RESET_X_NETLIST = $(RESULTS_DIR)/1_synth.v

reset-x: $(RESET_X_NETLIST)
	@mkdir -p $(CHECKS_DIR)/reset_x/rtl $(CHECKS_DIR)/reset_x/netlist
	@failed=0; \
	for seed in $(RESET_X_SEEDS); do \
	  $(call simulate,$(CHECKS_DIR)/reset_x/rtl,reset_x_tb,$$seed,$(RESET_X_RTL_FILES) $(SIM_MACRO_MODELS) tests/reset_x_tb.sv,RESET-X PASS); \
	  $(call simulate,$(CHECKS_DIR)/reset_x/netlist,reset_x_tb,$$seed,$(SIM_MACRO_MODELS) $(RESET_X_NETLIST) tests/reset_x_tb.sv,RESET-X PASS); \
	done; \
	exit $$failed
