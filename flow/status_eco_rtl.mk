# STATUS ECO: RTL, MODEL AND BENCHES
# Release 1.4 adds the saturation status on release 1.3's routed database. rtl/, model/, tb/ and
# the reset-stop bench stay as 1.3 has them, so that the default build still makes 1.3's database.
# The change is a set of patches in eco/ that make applies to copies under build/eco.
ECO_DIR = $(CURDIR)/build/eco
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
STATUS_ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch eco/reset_stop_tb.patch
STATUS_ECO_SOURCES = $(sort $(shell find rtl -type f)) model/skew_model.sv tb/skew_engine_tb.sv tests/reset_stop_tb.sv
STATUS_ECO_RESET_STOP_BENCH = $(ECO_DIR)/model/skew_model.sv $(ECO_DIR)/tests/reset_stop_tb.sv

.PHONY: eco-rtl eco-synth eco-reset-stop-rtl eco-reset-x

eco-rtl: $(ECO_DIR)/patched
eco-synth: $(ECO_DIR)/1_synth.v

# PATCHED COPIES
# Made afresh whenever a source or a patch changes. A hunk that does not apply exactly stops the
# build.
$(ECO_DIR)/sources.stamp: FORCE
	$(call stamp,$(STATUS_ECO_SOURCES) $(STATUS_ECO_PATCHES),)

$(ECO_DIR)/patched: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/model $(ECO_DIR)/tb $(ECO_DIR)/tests
	mkdir -p $(ECO_DIR)/model $(ECO_DIR)/tb $(ECO_DIR)/tests
	cp -r rtl $(ECO_DIR)/rtl
	cp model/skew_model.sv $(ECO_DIR)/model/
	cp tb/skew_engine_tb.sv $(ECO_DIR)/tb/
	cp tests/reset_stop_tb.sv $(ECO_DIR)/tests/
	for patch in $(STATUS_ECO_PATCHES); do \
	  patch -d $(ECO_DIR) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

# SYNTHESIS
# The project's synthesis of the patched RTL, with the script and settings of stage 1_synth, and
# its results, reports and logs under build/eco.
$(ECO_DIR)/1_synth.stamp: $(ECO_DIR)/patched FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDC),$(LIBRARY_SETTINGS) SYNTH_EFFORT ECO_RTL_FILES)

$(ECO_DIR)/1_synth.v: LOG_DIR = $(ECO_DIR)/logs
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.stamp
	$(call logged,1_synth,RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports RTL_FILES="$(ECO_RTL_FILES)" \
	  $(SYNTH_COMMAND))

# RESET-STOP BENCH ON THE PATCHED RTL
# The runs of reset-stop-rtl with the patched bench and model. The copy is taken as it stands and
# not remade, so that a fault planted in it stays in place.
eco-reset-stop-rtl:
	@test -f $(ECO_DIR)/patched || { echo "eco-reset-stop-rtl: no patched copy, run make eco-rtl"; exit 1; }
	@failed=0; \
	for test in $(RESET_STOP_TESTS); do \
	  mkdir -p $(ECO_DIR)/checks/reset_stop/$$test; \
	  $(call simulate,$(ECO_DIR)/checks/reset_stop/$$test,reset_stop_tb,1,$(ECO_RTL_FILES) $(SIM_MACRO_MODELS) $(STATUS_ECO_RESET_STOP_BENCH) +test=$$test,BENCH PASS); \
	done; \
	exit $$failed

# RESET FROM UNKNOWN
# The patched RTL and its synthesis, each from three clock phases.
eco-reset-x: $(ECO_DIR)/1_synth.v
	$(MAKE) --no-print-directory reset-x RESET_X_RTL_FILES="$(ECO_RTL_FILES)" RESET_X_NETLIST=$(ECO_DIR)/1_synth.v \
	  CHECKS_DIR=$(ECO_DIR)/checks

# RESET-STOP BENCH ON THE FINAL NETLIST
# The final layout carries the ECO, so its netlist runs the patched bench and model.
reset-stop-netlist: RESET_STOP_BENCH = $(STATUS_ECO_RESET_STOP_BENCH)
reset-stop-netlist: $(ECO_DIR)/patched
