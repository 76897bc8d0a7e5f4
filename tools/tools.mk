# SYNTHESIS
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_COMMAND = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# LAYOUT
# Every layout stage is one script of OpenROAD commands, run from the project's root.
LAYOUT_TOOL = laypnr
LAYOUT_COMMAND = $(LAYOUT_TOOL) -no_init -no_splash -threads $(NUM_CORES) -exit $(1)

# The repair's option that changes only the cells of failing paths, which the compact layout's
# global-route repair takes (flow/config.mk)
REPAIR_FAILING_CELLS_ONLY = -few_cells

# EQUIVALENCE
EQUIV_TOOL = eqcheck
EQUIV_SCRIPTS = tools/equivalence.sh
EQUIV_COMMAND = bash tools/equivalence.sh $(EQUIV_NETLIST) $(EQUIV_DIR)

.PHONY: eqcheck
eqcheck: equivalence

# A stage is also redone when a tool changes.
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(EQUIV_TOOL) --version)

# The flow's own check runs strict: anything that the tool would drop or guess, such as a
# constraint that matches nothing, ends it with a failure.
LAYOUT_CHECK_COMMAND = CHECK_SCRIPT=$(1) $(LAYOUT_TOOL) -no_init -no_splash -threads $(NUM_CORES) --no-guess \
  -exit tools/strict_check.tcl
