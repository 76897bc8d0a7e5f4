# RESET ECO
# Release 1.2 is made on 1.1's routed database. The base stages stay as they are; the corrected
# RTL is eco/rtl.patch applied to a copy of rtl/, synthesized on its own, and stage 14 edits the
# final stage of 1.1 until its netlist matches that synthesis register by register.
ECO_DIR = $(CURDIR)/build/eco
ECO_PATCH = eco/rtl.patch
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_STAGE = 14_reset_eco

.PHONY: eco-rtl eco-synth eco-cones

eco-rtl: $(ECO_DIR)/rtl/patched
eco-synth: $(ECO_DIR)/1_synth.v
eco-cones: $(ECO_DIR)/new_registers.txt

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
