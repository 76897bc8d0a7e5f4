# OWN CHECKS
# What sign-off leaves to the project's own scripts
include tools/simulation.mk

CHECKS_DIR = $(RESULTS_DIR)/checks
SIM_MACRO_MODELS = $(foreach macro,$(MACROS),rtl/sim/$(macro).sv)

.PHONY: reset-x scan-flush vt-report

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

# SCAN SHIFT
# The chains are traced in a netlist written from the stage's layout, with the stage's list of used
# spares, and the simulator shifts random bits through all of them. The trace must also fail a bad
# list, and on the final stage pass the rewired layout and fail it with bad lists.
SCAN_FLUSH_STAGE = 7_dpl
SCAN_FLUSH_DIR = $(CHECKS_DIR)/scan_flush
SCAN_FLUSH_NETLIST = $(SCAN_FLUSH_DIR)/$(SCAN_FLUSH_STAGE).v
SCAN_FLUSH_REWIRED = $(if $(filter $(FINAL_STAGE),$(SCAN_FLUSH_STAGE)),$(SCAN_FLUSH_DIR)/spare_rewired.v)

$(SCAN_FLUSH_DIR)/%.v: $(RESULTS_DIR)/%.odb
	@mkdir -p $(@D)
	@NETLIST_DEF=$(RESULTS_DIR)/$*.def NETLIST_FILE=$@ \
	  $(call LAYOUT_COMMAND,checks/write_netlist.tcl) > $(@D)/write_netlist_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/write_netlist_$*.log; exit 1; }

scan-flush: $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_REWIRED)
	@mkdir -p $(SCAN_FLUSH_DIR)/shift
	@failed=0; \
	rm -f $(SCAN_FLUSH_DIR)/chains.f; \
	SCAN_NETLIST=$(SCAN_FLUSH_NETLIST) SCAN_PLUSARGS=$(SCAN_FLUSH_DIR)/chains.f \
	  USED_SPARES=$(call stage_spares,$(SCAN_FLUSH_STAGE)) REWIRED_NETLIST=$(SCAN_FLUSH_REWIRED) \
	  SCAN_LAYOUT="$(call LAYOUT_COMMAND,)" bash checks/scan_chains_test.sh || failed=1; \
	if [ -s $(SCAN_FLUSH_DIR)/chains.f ]; then \
	  $(call simulate,$(SCAN_FLUSH_DIR)/shift,scan_flush_tb,1,$(SIM_MACRO_MODELS) $(SCAN_FLUSH_NETLIST) tests/scan_flush_tb.sv -f $(SCAN_FLUSH_DIR)/chains.f,SCAN-FLUSH PASS); \
	else \
	  failed=1; \
	fi; \
	exit $$failed

# VT MIX
# The final netlist, after recovery, must meet the mix. The ECO stage's netlist is reported
# beside it, before recovery, and is not judged.
VT_STAGE = $(FINAL_STAGE)
VT_BEFORE_STAGE = 12_eco

define vt_report
	@mkdir -p $(REPORTS_DIR) $(CHECKS_DIR)
	@VT_REPORT_NETLIST=$(RESULTS_DIR)/$(1).v VT_REPORT_FILE=$(REPORTS_DIR)/$(1)_vt.txt VT_REPORT_JUDGED=$(2) \
	  $(call LAYOUT_COMMAND,checks/vt_report.tcl) > $(CHECKS_DIR)/$(1)_vt.log 2>&1 \
	  || { cat $(REPORTS_DIR)/$(1)_vt.txt 2> /dev/null || tail -n 20 $(CHECKS_DIR)/$(1)_vt.log; exit 1; }
	@cat $(REPORTS_DIR)/$(1)_vt.txt
endef

vt-report: $(RESULTS_DIR)/$(VT_STAGE).odb $(RESULTS_DIR)/$(VT_BEFORE_STAGE).odb
	$(call vt_report,$(VT_BEFORE_STAGE),0)
	@echo
	$(call vt_report,$(VT_STAGE),1)

# SIZE
# Placed cells of the final layout against the planned size, and a copy without a fifth of them.
.PHONY: size-check
size-check: $(RESULTS_DIR)/$(FINAL_STAGE).odb
	@mkdir -p $(LOG_DIR)
	bash checks/size_check_test.sh $(RESULTS_DIR)/$(FINAL_STAGE).def

# VIEW READBACK
# The abstract and the timing models under a small top, against the layout and against the routed
# block as sign-off timed it, then copies of the views broken by tests/cases/view_readback_bad.py.
# The routed block is timed by the same timer as sign-off, from sign-off's own database, extraction
# and libraries, so that its figures repeat sign-off's.
VIEW_READBACK_SIGNOFF = build/signoff/$(notdir $(basename $(SIGNOFF_CONFIG)))

.PHONY: view-readback
view-readback: $(VIEWS) $(RESULTS_DIR)/$(FINAL_STAGE).odb
	@READBACK_VIEW=$(VIEW) READBACK_DEF=$(RESULTS_DIR)/$(FINAL_STAGE).def READBACK_SIGNOFF=$(VIEW_READBACK_SIGNOFF) \
	  READBACK_DIR=$(CHECKS_DIR)/view_readback READBACK_THREADS=$(NUM_CORES) bash checks/view_readback_test.sh

# RESET-STOP BENCH
# Resets released while core_clk is stopped, one run for each test, on the RTL as it stands and
# on a netlist written from the final layout. The RTL run builds nothing, so that a fault planted
# in rtl/ stays in place. Only the RTL run compiles the bench's probe inside the fill FIFO, whose
# names the netlist does not keep.
RESET_STOP_DIR = $(CHECKS_DIR)/reset_stop
RESET_STOP_NETLIST = $(RESET_STOP_DIR)/$(FINAL_STAGE).v
RESET_STOP_TESTS = core_stop ring_stop both_stop sweep running restop fill_edge late_rise
RESET_STOP_BENCH = model/skew_model.sv tests/reset_stop_tb.sv

.PHONY: reset-stop-rtl reset-stop-netlist
reset-stop-rtl:
	@failed=0; \
	for test in $(RESET_STOP_TESTS); do \
	  mkdir -p $(RESET_STOP_DIR)/rtl/$$test; \
	  $(call simulate,$(RESET_STOP_DIR)/rtl/$$test,reset_stop_tb,1,+define+RTL_PROBES $(RTL_FILES) $(SIM_MACRO_MODELS) $(RESET_STOP_BENCH) +test=$$test,BENCH PASS); \
	done; \
	exit $$failed

$(RESET_STOP_NETLIST): $(RESULTS_DIR)/$(FINAL_STAGE).odb
	@mkdir -p $(@D)
	@NETLIST_DEF=$(RESULTS_DIR)/$(FINAL_STAGE).def NETLIST_FILE=$@ \
	  $(call LAYOUT_COMMAND,checks/write_netlist.tcl) > $(@D)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/write_netlist.log; exit 1; }

reset-stop-netlist: $(RESET_STOP_NETLIST)
	@failed=0; \
	for test in $(RESET_STOP_TESTS); do \
	  mkdir -p $(RESET_STOP_DIR)/netlist/$$test; \
	  $(call simulate,$(RESET_STOP_DIR)/netlist/$$test,reset_stop_tb,1,$(SIM_MACRO_MODELS) $(RESET_STOP_NETLIST) $(RESET_STOP_BENCH) +test=$$test,BENCH PASS); \
	done; \
	exit $$failed

# SPARE CELLS
# The spare clusters of the final layout against their plan from detailed placement and the list of
# used spares, a broken copy and bad lists that must fail, and the rewired layout.
.PHONY: spare-check
spare-check: $(RESULTS_DIR)/$(FINAL_STAGE).odb $(SPARE_REWIRED).def
	@mkdir -p $(LOG_DIR)
	@SPARE_LAYOUT="$(call LAYOUT_COMMAND,)" USED_SPARES=$(USED_SPARES) REWIRED_DEF=$(SPARE_REWIRED).def \
	  bash checks/spare_check_test.sh $(RESULTS_DIR)/$(FINAL_STAGE).def

# LAYOUT REVISION
# The revision's tie nets in the final layout against LAYOUT_REVISION, which must lie in the
# layout's REVISION_RANGE, apart from the other layout's, and copies broken by
# tests/cases/revision_bad.tcl that must fail. REVISION_STAGE may name another stage's layout.
REVISION_STAGE = $(FINAL_STAGE)

.PHONY: revision-check
revision-check: $(RESULTS_DIR)/$(REVISION_STAGE).odb
	@REVISION_LAYOUT="$(call LAYOUT_COMMAND,)" LAYOUT_REVISION=$(LAYOUT_REVISION) REVISION_RANGE="$(REVISION_RANGE)" \
	  OTHER_REVISION_RANGE="$(OTHER_REVISION_RANGE)" REVISION_DIR=$(CHECKS_DIR)/revision_$(REVISION_STAGE) \
	  bash checks/revision_check_test.sh $(RESULTS_DIR)/$(REVISION_STAGE).def
