# RESET ECO
# Release 1.2 is made on 1.1's routed database. The base stages stay as they are; the corrected
# RTL is eco/rtl.patch applied to a copy of rtl/, synthesized on its own, and stage 14 edits the
# final stage of 1.1 until its netlist matches that synthesis register by register.
ECO_DIR = $(CURDIR)/build/eco
ECO_PATCH = eco/rtl.patch
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_BASE_STAGE = 13_vt
ECO_STAGE = 14_reset_eco

# Hold margin in ps on the new paths, as Vt recovery keeps it, since sign-off reads single paths a
# few ps away from the flow.
export RESET_ECO_HOLD_MARGIN = 5

# Bound on the added cells, from the change's size: for each new register its flop, up to two
# gates of its next-state cone and one hold buffer, and one gate at each of the three edited roots
# (core reset, ring reset seen by the core, the core side's clear).
export RESET_ECO_CELLS_PER_REGISTER = 4
export RESET_ECO_ROOT_GATES = 3

.PHONY: eco-rtl eco-synth eco-cones reset-eco eco-final eco-equivalence eco-scan-flush eco-reset-x

eco-rtl: $(ECO_DIR)/rtl/patched
eco-synth: $(ECO_DIR)/1_synth.v
eco-cones: $(ECO_DIR)/new_registers.txt
reset-eco: $(RESULTS_DIR)/$(ECO_STAGE).odb
eco-final: $(RESULTS_DIR)/$(ECO_STAGE).gds

# PATCHED RTL
# The copy is made afresh whenever rtl/ or the patch changes. A hunk that does not apply exactly
# stops the build.
$(ECO_DIR)/rtl.stamp: FORCE
	$(call stamp,$(sort $(shell find rtl -type f)) $(ECO_PATCH),)

$(ECO_DIR)/rtl/patched: $(ECO_DIR)/rtl.stamp
	rm -rf $(ECO_DIR)/rtl
	cp -r rtl $(ECO_DIR)/rtl
	patch -d $(ECO_DIR) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < $(ECO_PATCH)
	@touch $@

# SYNTHESIS
# The project's synthesis on the patched copy, with results, reports and logs under build/eco.
$(ECO_DIR)/1_synth.stamp: $(ECO_DIR)/rtl/patched FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDC),$(LIBRARY_SETTINGS) SYNTH_EFFORT ECO_RTL_FILES)

$(ECO_DIR)/1_synth.v: LOG_DIR = $(ECO_DIR)/logs
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.stamp
	$(call logged,1_synth,RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports RTL_FILES="$(ECO_RTL_FILES)" \
	  $(SYNTH_COMMAND))

# NEW REGISTERS
# The registers that 1.1 lacks and the gates of their fan-in cones, as the corrected synthesis
# built them, with the 1.1 registers and ports that feed those cones. The patch also rewrites the
# next state of the ring side's clearing flag, whose cone is taken from there too.
ECO_CHANGED_REGISTERS = u_config_cdc.clear_ring_q

$(ECO_DIR)/new_registers.txt: $(ECO_DIR)/1_synth.v $(RESULTS_DIR)/1_synth.v flow/reset_eco_cones.tcl flow/reset_eco.mk
	$(call logged,$(ECO_STAGE)_cones,ECO_NETLIST=$(ECO_DIR)/1_synth.v BASE_NETLIST=$(RESULTS_DIR)/1_synth.v \
	  ECO_CHANGED_REGISTERS="$(ECO_CHANGED_REGISTERS)" ECO_CONES=$@ $(call LAYOUT_COMMAND,flow/reset_eco_cones.tcl))
	@grep -c '^register' $@ | sed 's/$$/ new registers/'

# STAGE 14
$(RESULTS_DIR)/$(ECO_STAGE).stamp: $(RESULTS_DIR)/$(ECO_BASE_STAGE).odb $(ECO_DIR)/new_registers.txt FORCE
	$(call stamp,$(RESULTS_DIR)/$(ECO_BASE_STAGE).odb $(RESULTS_DIR)/$(ECO_BASE_STAGE).spef $(ECO_DIR)/new_registers.txt \
	  flow/common.tcl flow/corners.tcl flow/units.tcl flow/stage_report.tcl flow/reset_eco.tcl $(FLOW_SDC_FILES), \
	  $(LAYOUT_SETTINGS) SLOW_LIB_FILES FAST_LIB_FILES HOLD_BUF_CELL RESET_ECO_HOLD_MARGIN \
	  RESET_ECO_CELLS_PER_REGISTER RESET_ECO_ROOT_GATES)

$(RESULTS_DIR)/$(ECO_STAGE).odb: $(RESULTS_DIR)/$(ECO_STAGE).stamp
	$(call logged,$(ECO_STAGE),ECO_BASE_STAGE=$(ECO_BASE_STAGE) ECO_STAGE=$(ECO_STAGE) ECO_CONES=$(ECO_DIR)/new_registers.txt \
	  $(call LAYOUT_COMMAND,flow/reset_eco.tcl))
	@grep -E '^(ECO|Cells|Nets|$(ECO_STAGE)(_before)?:)' $(LOG_DIR)/$(ECO_STAGE).log

# EQUIVALENCE
# The ECO's netlist against the patched RTL, with the corrected synthesis's stages as hints.
ECO_EQUIV_DIR = $(RESULTS_DIR)/equivalence_eco

$(ECO_EQUIV_DIR)/passed: EQUIV_NETLIST = $(RESULTS_DIR)/$(ECO_STAGE).v
$(ECO_EQUIV_DIR)/passed: EQUIV_DIR = $(ECO_EQUIV_DIR)
$(ECO_EQUIV_DIR)/passed: $(RESULTS_DIR)/$(ECO_STAGE).odb $(ECO_DIR)/1_synth.v
	@rm -f $@
	$(call logged,eco_equivalence,RESULTS_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(EQUIV_COMMAND))
	@touch $@

eco-equivalence: $(ECO_EQUIV_DIR)/passed

# SCAN SHIFT
eco-scan-flush: $(RESULTS_DIR)/$(ECO_STAGE).odb
	$(MAKE) --no-print-directory scan-flush SCAN_FLUSH_STAGE=$(ECO_STAGE)

# RESET FROM UNKNOWN
eco-reset-x: $(ECO_DIR)/1_synth.v
	$(MAKE) --no-print-directory reset-x RESET_X_RTL_FILES="$(ECO_RTL_FILES)" RESET_X_NETLIST=$(ECO_DIR)/1_synth.v \
	  CHECKS_DIR=$(ECO_DIR)/checks

# RESET-STOP BENCH ON THE FINAL NETLIST
# The bench that releases resets while core_clk is stopped, on a netlist written from the ECO's
# layout, one run for each test.
RESET_STOP_DIR = $(CHECKS_DIR)/reset_stop
RESET_STOP_NETLIST = $(RESET_STOP_DIR)/$(ECO_STAGE).v
RESET_STOP_TESTS = core_stop ring_stop both_stop sweep running

$(RESET_STOP_NETLIST): $(RESULTS_DIR)/$(ECO_STAGE).odb
	@mkdir -p $(@D)
	@NETLIST_DEF=$(RESULTS_DIR)/$(ECO_STAGE).def NETLIST_FILE=$@ \
	  $(call LAYOUT_COMMAND,checks/write_netlist.tcl) > $(@D)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/write_netlist.log; exit 1; }

.PHONY: reset-stop-netlist
reset-stop-netlist: $(RESET_STOP_NETLIST)
	@failed=0; \
	for test in $(RESET_STOP_TESTS); do \
	  mkdir -p $(RESET_STOP_DIR)/$$test; \
	  $(call simulate,$(RESET_STOP_DIR)/$$test,reset_stop_tb,1,$(SIM_MACRO_MODELS) $(RESET_STOP_NETLIST) model/skew_model.sv eco/tb/reset_stop_tb.sv +test=$$test,BENCH PASS); \
	done; \
	exit $$failed

# RESET-STOP BENCH ON THE PATCHED RTL
# The same runs on the patched copy as it stands, without remaking it, so that a fault planted in
# the copy stays in place.
.PHONY: reset-stop-rtl
reset-stop-rtl:
	@test -f $(ECO_DIR)/rtl/patched || { echo "reset-stop-rtl: no patched RTL, run make eco-rtl"; exit 1; }
	@failed=0; \
	for test in $(RESET_STOP_TESTS); do \
	  mkdir -p $(ECO_DIR)/checks/reset_stop/$$test; \
	  $(call simulate,$(ECO_DIR)/checks/reset_stop/$$test,reset_stop_tb,1,$(ECO_RTL_FILES) $(SIM_MACRO_MODELS) model/skew_model.sv eco/tb/reset_stop_tb.sv +test=$$test,BENCH PASS); \
	done; \
	exit $$failed
