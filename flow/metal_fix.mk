# METAL FIX
# A gate list applied to a copy of a routed stage, in a folder of the new stage's own, so that the
# base stage is only read. Only the nets that the list touches are routed again, and with
# METAL_FIX_HOLD = 1 every other net is held where it is. Not part of the default build.
METAL_FIX_BASE = 13_vt
METAL_FIX_STAGE = 14_metal
METAL_FIX_GATES =
METAL_FIX_HOLD = 1
METAL_FIX_DIR := $(CURDIR)/build/metal_fix/$(METAL_FIX_STAGE)
METAL_FIX_SETTINGS = $(LAYOUT_SETTINGS) SLOW_LIB_FILES FAST_LIB_FILES METAL_FIX_BASE METAL_FIX_HOLD

# Logs and reports of the steps in the folder stay there. The setting is private, so that a base
# stage that they wait for is still built in its own folder. Make does not export a private value,
# so the commands pass the folders on.
$(METAL_FIX_DIR)/%: private RESULTS_DIR := $(METAL_FIX_DIR)
METAL_FIX_FOLDERS = RESULTS_DIR=$(METAL_FIX_DIR) REPORTS_DIR=$(METAL_FIX_DIR)/reports LOG_DIR=$(METAL_FIX_DIR)/logs

.PHONY: metal-fix
metal-fix: $(METAL_FIX_DIR)/$(METAL_FIX_STAGE).odb

$(METAL_FIX_DIR)/$(METAL_FIX_BASE).odb: $(RESULTS_DIR)/$(METAL_FIX_BASE).odb
	@mkdir -p $(@D)
	cp $(<:.odb=.def) $(@:.odb=.def)
	cp $< $@

$(METAL_FIX_DIR)/$(METAL_FIX_STAGE).stamp: $(METAL_FIX_DIR)/$(METAL_FIX_BASE).odb FORCE
	@test -f "$(METAL_FIX_GATES)" || { echo "METAL_FIX_GATES must name a gate list"; exit 1; }
	$(call stamp,$< $(METAL_FIX_GATES) flow/common.tcl flow/corners.tcl flow/stage_report.tcl flow/metal_fix.tcl \
	  $(FLOW_SDC_FILES),$(METAL_FIX_SETTINGS))

METAL_FIX_COMMAND = $(METAL_FIX_FOLDERS) METAL_FIX_BASE=$(METAL_FIX_BASE) METAL_FIX_STAGE=$(METAL_FIX_STAGE) METAL_FIX_GATES=$(METAL_FIX_GATES) \
  METAL_FIX_HOLD=$(METAL_FIX_HOLD) METAL_FIX_STEP=$(1) $(call LAYOUT_COMMAND,flow/metal_fix.tcl)

$(METAL_FIX_DIR)/$(METAL_FIX_STAGE).odb: $(METAL_FIX_DIR)/$(METAL_FIX_STAGE).stamp
	$(call logged,$(METAL_FIX_STAGE)_connect,$(call METAL_FIX_COMMAND,connect))
	$(if $(filter 1,$(METAL_FIX_HOLD)),$(call logged,$(METAL_FIX_STAGE)_route,$(call METAL_FIX_COMMAND,route)))
	$(call logged,$(METAL_FIX_STAGE)_finish,$(call METAL_FIX_COMMAND,finish))
	@cd $(LOG_DIR) && grep -h -E '^(Metal fix|$(METAL_FIX_STAGE):)' $(addsuffix .log,$(addprefix $(METAL_FIX_STAGE)_,connect \
	  $(if $(filter 1,$(METAL_FIX_HOLD)),route) finish))

$(METAL_FIX_DIR)/$(METAL_FIX_STAGE).gds: $(METAL_FIX_DIR)/$(METAL_FIX_STAGE).odb flow/stream_gds.py
	$(call logged,$(METAL_FIX_STAGE)_gds,python3 flow/stream_gds.py $(<:.odb=.def) $@)

# REVISION GATES
# The gate list that sets the layout revision in INFO bits 19:16 to REVISION_VALUE, from the base
# stage's copy in the folder
REVISION_VALUE = $(LAYOUT_REVISION)
REVISION_GATES = $(METAL_FIX_DIR)/revision_$(REVISION_VALUE).txt

$(REVISION_GATES): $(METAL_FIX_DIR)/$(METAL_FIX_BASE).odb flow/common.tcl flow/revision_gates.tcl
	$(call logged,revision_gates,$(METAL_FIX_FOLDERS) REVISION_BASE=$(METAL_FIX_BASE) REVISION_VALUE=$(REVISION_VALUE) REVISION_GATES=$@ \
	  $(call LAYOUT_COMMAND,flow/revision_gates.tcl))
	@grep -E '^(Bit|Revision) ' $(LOG_DIR)/revision_gates.log

.PHONY: revision-gates
revision-gates: $(REVISION_GATES)

# REVISION TRIAL
# The revision raised to REVISION_TRIAL_VALUE on a fresh copy of the base stage, then sign-off's
# frozen keeps and goals on the result, and the testbench's INFO reads on a netlist written from it.
# The goals of the specification's limits need the placement and bench figures as well, and
# routing shows that the spliced wires have no open or short.
REVISION_TRIAL_VALUE = 13
REVISION_TRIAL_STAGE = 14_revision
REVISION_TRIAL_DIR = $(CURDIR)/build/metal_fix/$(REVISION_TRIAL_STAGE)
REVISION_TRIAL_CONFIG = signoff/$(DESIGN_NAME)_1000_metal.toml
REVISION_TRIAL_CHECKS = frozen,goals,placement,bench,routing
REVISION_TRIAL_SIGNOFF = build/so_metal
REVISION_TRIAL_TEST = ring
REVISION_TRIAL_SIM = $(REVISION_TRIAL_DIR)/simulation
REVISION_TRIAL_SETTINGS = METAL_FIX_BASE=$(METAL_FIX_BASE) METAL_FIX_STAGE=$(REVISION_TRIAL_STAGE) \
  REVISION_VALUE=$(REVISION_TRIAL_VALUE) METAL_FIX_GATES=$(REVISION_TRIAL_DIR)/revision_$(REVISION_TRIAL_VALUE).txt

.PHONY: revision-trial revision-trial-signoff revision-trial-simulation
revision-trial:
	rm -rf $(REVISION_TRIAL_DIR) $(REVISION_TRIAL_SIGNOFF)
	$(MAKE) --no-print-directory $(REVISION_TRIAL_SETTINGS) revision-gates
	$(MAKE) --no-print-directory $(REVISION_TRIAL_SETTINGS) metal-fix $(REVISION_TRIAL_DIR)/$(REVISION_TRIAL_STAGE).gds
	@failed=0; \
	$(MAKE) --no-print-directory revision-trial-signoff || failed=1; \
	$(MAKE) --no-print-directory revision-trial-simulation || failed=1; \
	exit $$failed

revision-trial-signoff:
	@mkdir -p $(REVISION_TRIAL_DIR)/logs
	@signoff run $(REVISION_TRIAL_CONFIG) -j $(NUM_CORES) -D metal_base=$(METAL_FIX_BASE) -D metal_stage=$(REVISION_TRIAL_STAGE) \
	  --only $(REVISION_TRIAL_CHECKS) --out $(REVISION_TRIAL_SIGNOFF) > $(REVISION_TRIAL_DIR)/logs/signoff.log 2>&1; \
	grep -E '^(PASS|FAIL|ERROR) |^figures:|^SIGNOFF ' $(REVISION_TRIAL_DIR)/logs/signoff.log; \
	failed=0; \
	for check in $(subst $(comma), ,$(REVISION_TRIAL_CHECKS)); do \
	  grep -q -E "^PASS +$$check " $(REVISION_TRIAL_DIR)/logs/signoff.log || { echo "revision trial: $$check did not pass"; failed=1; }; \
	done; \
	exit $$failed

comma = ,

# The testbench's run that reads INFO, on the trial's netlist: with a copy of the model at the new
# revision it must pass, and with the model as committed it must fail on the INFO reads.
REVISION_TRIAL_MODEL = $(REVISION_TRIAL_SIM)/model/skew_model.sv
REVISION_TRIAL_NETLIST = $(REVISION_TRIAL_SIM)/$(REVISION_TRIAL_STAGE).v
REVISION_TRIAL_FILES = $(SIM_MACRO_MODELS) $(REVISION_TRIAL_NETLIST) $(1) tb/$(DESIGN_NAME)_tb.sv +test=$(REVISION_TRIAL_TEST)

revision-trial-simulation: $(REVISION_TRIAL_DIR)/$(REVISION_TRIAL_STAGE).odb
	@mkdir -p $(REVISION_TRIAL_SIM)/model $(REVISION_TRIAL_SIM)/new $(REVISION_TRIAL_SIM)/old
	@NETLIST_DEF=$(REVISION_TRIAL_DIR)/$(REVISION_TRIAL_STAGE).def NETLIST_FILE=$(REVISION_TRIAL_NETLIST) \
	  $(call LAYOUT_COMMAND,checks/write_netlist.tcl) > $(REVISION_TRIAL_SIM)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(REVISION_TRIAL_SIM)/write_netlist.log; exit 1; }
	@sed -E 's/^(\s*localparam int LAYOUT_REVISION = )[0-9]+;/\1$(REVISION_TRIAL_VALUE);/' model/skew_model.sv > $(REVISION_TRIAL_MODEL)
	@grep -q -E '^\s*localparam int LAYOUT_REVISION = $(REVISION_TRIAL_VALUE);' $(REVISION_TRIAL_MODEL) \
	  || { echo "the model's LAYOUT_REVISION was not found"; exit 1; }
	@failed=0; \
	$(call simulate,$(REVISION_TRIAL_SIM)/new,$(DESIGN_NAME)_tb,1,$(call REVISION_TRIAL_FILES,$(REVISION_TRIAL_MODEL)),BENCH PASS); \
	log=$(REVISION_TRIAL_SIM)/old/$(DESIGN_NAME)_tb.1.log; \
	$(SIM_COMMAND) $(REVISION_TRIAL_SIM)/old $(DESIGN_NAME)_tb 1 $(call REVISION_TRIAL_FILES,model/skew_model.sv) > $$log 2>&1; \
	if grep -q 'BENCH PASS' $$log || ! grep -q 'INFO reads' $$log; then \
	  echo "$(DESIGN_NAME)_tb with the committed model: expected to fail on INFO, see $$log"; failed=1; \
	else \
	  grep -m 1 'INFO reads' $$log; echo "$(DESIGN_NAME)_tb with the committed model: failed on INFO as expected"; \
	fi; \
	exit $$failed

# STAGE TEST
# Bad gate lists, a changed cell and a moved wire of a held net must each stop the stage, and a
# revision beyond four bits must stop the list. Runs on the revision trial's folder.
.PHONY: metal-fix-test
metal-fix-test: $(REVISION_TRIAL_DIR)/$(REVISION_TRIAL_STAGE).odb
	@METAL_FIX_BASE=$(METAL_FIX_BASE) METAL_FIX_LAYOUT="$(call LAYOUT_COMMAND,)" \
	  bash tests/metal_fix_test.sh $(REVISION_TRIAL_DIR) $(CURDIR)/build/metal_fix/test
