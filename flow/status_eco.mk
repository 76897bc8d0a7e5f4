# STATUS ECO: LAYOUT
# Stage 14 rewires spare cells of release 1.3's final database by the gate list in eco/, and routes
# the touched nets again. Its views are the final views from release 1.4 on.
ECO_BASE_STAGE = 13_vt
ECO_STAGE = 14_status
ECO_GATE_LIST = eco/status_gates.tsv

# Release 1.3's final DEF, which the ECO starts from
ECO_BASE_SHA256 = eco/release_1_3.sha256

.PHONY: status-eco eco-connected eco-equivalence

status-eco: $(RESULTS_DIR)/$(ECO_STAGE).odb

$(RESULTS_DIR)/$(ECO_STAGE).stamp: $(RESULTS_DIR)/$(ECO_BASE_STAGE).odb FORCE
	$(call stamp,$(RESULTS_DIR)/$(ECO_BASE_STAGE).odb $(ECO_GATE_LIST) flow/common.tcl flow/corners.tcl flow/stage_report.tcl \
	  flow/status_eco.tcl $(FLOW_SDC_FILES),$(LAYOUT_SETTINGS) SLOW_LIB_FILES FAST_LIB_FILES ECO_BASE_STAGE)

$(RESULTS_DIR)/$(ECO_STAGE).odb: $(RESULTS_DIR)/$(ECO_STAGE).stamp
	@cd $(RESULTS_DIR) && sha256sum --quiet -c $(CURDIR)/$(ECO_BASE_SHA256) \
	  || { echo "$(ECO_BASE_STAGE).def is not release 1.3's final DEF"; exit 1; }
	$(call logged,$(ECO_STAGE),ECO_BASE_STAGE=$(ECO_BASE_STAGE) ECO_STAGE=$(ECO_STAGE) ECO_GATE_LIST=$(ECO_GATE_LIST) \
	  $(call LAYOUT_COMMAND,flow/status_eco.tcl))
	@grep -E '^(ECO|$(ECO_STAGE):)' $(LOG_DIR)/$(ECO_STAGE).log

# EQUIVALENCE BEFORE ROUTING
# The gate list applied to release 1.3's database without routing, against the patched RTL, with
# the patched synthesis's stages as hints.
ECO_CONNECTED = $(ECO_DIR)/connected.v
ECO_EQUIV_DIR = $(ECO_DIR)/equivalence

$(ECO_CONNECTED): $(RESULTS_DIR)/$(ECO_BASE_STAGE).odb $(ECO_GATE_LIST) flow/status_eco.tcl
	@mkdir -p $(@D)
	$(call logged,$(ECO_STAGE)_connected,ECO_BASE_STAGE=$(ECO_BASE_STAGE) ECO_STAGE=$(ECO_STAGE) ECO_GATE_LIST=$(ECO_GATE_LIST) \
	  ECO_CONNECTED_NETLIST=$@ $(call LAYOUT_COMMAND,flow/status_eco.tcl))

eco-connected: $(ECO_CONNECTED)

$(ECO_EQUIV_DIR)/passed: EQUIV_NETLIST = $(ECO_CONNECTED)
$(ECO_EQUIV_DIR)/passed: EQUIV_DIR = $(ECO_EQUIV_DIR)
$(ECO_EQUIV_DIR)/passed: $(ECO_CONNECTED) $(ECO_DIR)/1_synth.v $(EQUIV_SCRIPTS) eco/spare_registers.txt
	@rm -f $@
	$(call logged,eco_equivalence,RESULTS_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" EQUIV_RENAMES=eco/spare_registers.txt \
	  $(EQUIV_COMMAND))
	@touch $@

eco-equivalence: $(ECO_EQUIV_DIR)/passed
