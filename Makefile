include flow/config.mk
include tools/tools.mk

SHELL = /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SUFFIXES:

export RESULTS_DIR = $(CURDIR)/build/$(LAYOUT_NAME)
export REPORTS_DIR = $(RESULTS_DIR)/reports
export LOG_DIR = $(RESULTS_DIR)/logs
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Each layout is signed off at both grades, each with its own configuration. The bench and the
# early checks take the grade that the flow closes.
SIGNOFF_CONFIGS = signoff/$(LAYOUT_NAME)_1000.toml signoff/$(LAYOUT_NAME).toml
SIGNOFF_CONFIG = $(firstword $(SIGNOFF_CONFIGS))
export FINAL_STAGE = 13_vt

.PHONY: all synth floorplan pdn place gpl cts grt route eco vt final picture views equivalence flow-check early check bench signoff signoff-run model doc-check ci clean
all: place

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
pdn: $(RESULTS_DIR)/3_pdn.odb
gpl: $(RESULTS_DIR)/6_scan_stitch.odb
place: $(RESULTS_DIR)/7_dpl.odb
cts: $(RESULTS_DIR)/8_cts.odb
grt: $(RESULTS_DIR)/9_grt.odb
route: $(RESULTS_DIR)/10_drt.odb
eco: $(RESULTS_DIR)/12_eco.odb
vt: $(RESULTS_DIR)/13_vt.odb
final: $(RESULTS_DIR)/$(FINAL_STAGE).gds
picture: $(RESULTS_DIR)/$(FINAL_STAGE).png

# STAMPS
# A stage is redone when the content of its inputs or its settings changes, whatever their dates.
# Its stamp holds a hash of both and is rewritten only when that hash changes.
define stamp
	$(shell mkdir -p $(@D))$(file >$@.settings,$(foreach name,$(2),$(name)=$($(name))$(newline))$(TOOL_VERSIONS))
	@{ sha256sum $(1); sha256sum < $@.settings; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define newline


endef

# A stage's log goes to LOG_DIR, and its tail is shown when it fails.
define logged
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "$(1): started $$(date +%T)"
	@start=$$(date +%s); \
	if ! $(2) > $(LOG_DIR)/$(1).log 2>&1; then tail -n 40 $(LOG_DIR)/$(1).log; echo "$(1): failed, see $(LOG_DIR)/$(1).log"; exit 1; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1): $$seconds s"; echo "$(1) $$seconds" >> $(LOG_DIR)/times.txt
endef

LIBRARY_SETTINGS = CORE_CLOCK_PERIOD VT_LIST LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS SET_RC_TCL DONT_USE_CELLS \
  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
FLOW_SDC_FILES = $(SDC_FILE) $(SYNTH_SDC)
LAYOUT_SETTINGS = $(LIBRARY_SETTINGS) SDC_FILE RCX_RULES MAKE_TRACKS PLACE_SITE TAP_CELL_NAME HOLD_BUF_CELL FILL_CELLS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER TOP_SUPPLY_LAYER SCAN_CHAINS SCAN_CORE_CHAINS
CTS_SETTINGS = SLOW_LIB_FILES FAST_LIB_FILES CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_TRUNK_BUFFERS CTS_TRIM_BUFFERS CTS_MAX_SKEW CTS_MAX_SLEW \
  CTS_LEAD_BUFFERS CTS_MACRO_BUFFER CTS_MACRO_BUFFERS CTS_MACRO_LEAD CTS_SETUP_MARGIN CTS_HOLD_MARGIN PORT_BUFFER
SPARE_SETTINGS = SPARE_CLUSTER_CELLS SPARE_FLOP SPARE_GATES SPARE_BIN_ROWS
GRT_SETTINGS = SLOW_LIB_FILES FAST_LIB_FILES GRT_LAYER_ADJUSTMENTS GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_SETUP_REPAIR_OPTIONS

# SYNTHESIS
# Both layouts start from one netlist, synthesized in the released layout's folder. The compact
# layout takes a copy of it and of the stages that guide the equivalence check.
SYNTH_RESULTS_DIR = $(CURDIR)/build/$(DESIGN_NAME)

ifeq ($(RESULTS_DIR),$(SYNTH_RESULTS_DIR))
$(RESULTS_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDC),$(LIBRARY_SETTINGS) SYNTH_EFFORT RTL_FILES)

$(RESULTS_DIR)/1_synth.v: $(RESULTS_DIR)/1_synth.stamp
	$(call logged,1_synth,$(SYNTH_COMMAND))
else
$(RESULTS_DIR)/1_synth.v: FORCE
	@$(MAKE) --no-print-directory LAYOUT=released RESULTS_DIR=$(SYNTH_RESULTS_DIR) synth
	@mkdir -p $(@D)
	@if ! cmp -s $(SYNTH_RESULTS_DIR)/1_synth.v $@; then \
	  rm -rf $(RESULTS_DIR)/1_synth_stages; cp -r $(SYNTH_RESULTS_DIR)/1_synth_stages $(RESULTS_DIR)/; \
	  cp $(SYNTH_RESULTS_DIR)/1_synth.v $@; echo "1_synth: copied from $(SYNTH_RESULTS_DIR)"; fi
endif

# LAYOUT
# Each stage reads the checkpoint before it and writes its own, as .odb and .def.
$(RESULTS_DIR)/2_floorplan.stamp: $(RESULTS_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/common.tcl flow/units.tcl flow/floorplan.tcl $(FLOW_SDC_FILES),$(LAYOUT_SETTINGS) CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CORE_ROWS MD_PINS_BELOW_BANKS)

$(RESULTS_DIR)/3_pdn.stamp: $(RESULTS_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/common.tcl flow/pdn.tcl $(FLOW_SDC_FILES),$(LAYOUT_SETTINGS))

$(RESULTS_DIR)/4_scan_swap.stamp: $(RESULTS_DIR)/3_pdn.odb FORCE
	$(call stamp,$< flow/common.tcl flow/scan_swap.tcl $(FLOW_SDC_FILES),$(LAYOUT_SETTINGS))

$(RESULTS_DIR)/5_gpl.stamp: $(RESULTS_DIR)/4_scan_swap.odb FORCE
	$(call stamp,$< flow/common.tcl flow/global_place.tcl $(FLOW_SDC_FILES),$(LAYOUT_SETTINGS))

$(RESULTS_DIR)/6_scan_stitch.stamp: $(RESULTS_DIR)/5_gpl.odb FORCE
	$(call stamp,$< flow/common.tcl flow/scan_stitch.tcl $(FLOW_SDC_FILES),$(LAYOUT_SETTINGS))

$(RESULTS_DIR)/7_dpl.stamp: $(RESULTS_DIR)/6_scan_stitch.odb FORCE
	$(call stamp,$< flow/common.tcl flow/detail_place.tcl flow/spare_cells.tcl $(FLOW_SDC_FILES),$(LAYOUT_SETTINGS) $(SPARE_SETTINGS))

$(RESULTS_DIR)/8_cts.stamp: $(RESULTS_DIR)/7_dpl.odb FORCE
	$(call stamp,$< flow/common.tcl flow/corners.tcl flow/stage_report.tcl flow/clock_procs.tcl flow/clock_tree.tcl flow/scan_reorder.tcl $(FLOW_SDC_FILES),$(LAYOUT_SETTINGS) $(CTS_SETTINGS))

$(RESULTS_DIR)/9_grt.stamp: $(RESULTS_DIR)/8_cts.odb FORCE
	$(call stamp,$< flow/common.tcl flow/corners.tcl flow/stage_report.tcl flow/global_route.tcl $(FLOW_SDC_FILES),$(LAYOUT_SETTINGS) $(GRT_SETTINGS))

$(RESULTS_DIR)/10_drt.stamp: $(RESULTS_DIR)/9_grt.odb FORCE
	$(call stamp,$< flow/common.tcl flow/corners.tcl flow/detail_route.tcl $(FLOW_SDC_FILES),$(LAYOUT_SETTINGS) SLOW_LIB_FILES FAST_LIB_FILES)

$(RESULTS_DIR)/11_final.stamp: $(RESULTS_DIR)/10_drt.odb FORCE
	$(call stamp,$< flow/common.tcl flow/corners.tcl flow/stage_report.tcl flow/final.tcl $(FLOW_SDC_FILES),$(LAYOUT_SETTINGS) SLOW_LIB_FILES FAST_LIB_FILES)

$(RESULTS_DIR)/12_eco.stamp: $(RESULTS_DIR)/11_final.odb FORCE
	$(call stamp,$< flow/common.tcl flow/corners.tcl flow/stage_report.tcl flow/eco.tcl $(FLOW_SDC_FILES),$(LAYOUT_SETTINGS) SLOW_LIB_FILES FAST_LIB_FILES ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_PORT_HOLD_MARGIN HOLD_BUF_CELL EXTRACTED_REFERENCE)

$(RESULTS_DIR)/13_vt.stamp: $(RESULTS_DIR)/12_eco.odb FORCE
	$(call stamp,$< flow/common.tcl flow/corners.tcl flow/stage_report.tcl flow/vt_recovery.tcl $(FLOW_SDC_FILES),$(LAYOUT_SETTINGS) SLOW_LIB_FILES FAST_LIB_FILES VT_SLVT_MAX_PERCENT VT_RVT_MIN_PERCENT VT_RECOVERY_SETUP_MARGIN VT_RECOVERY_HOLD_MARGIN \
  EXTRACTED_REFERENCE)

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/2_floorplan.stamp
	$(call logged,2_floorplan,$(call LAYOUT_COMMAND,flow/floorplan.tcl))

$(RESULTS_DIR)/3_pdn.odb: $(RESULTS_DIR)/3_pdn.stamp
	$(call logged,3_pdn,$(call LAYOUT_COMMAND,flow/pdn.tcl))

$(RESULTS_DIR)/4_scan_swap.odb: $(RESULTS_DIR)/4_scan_swap.stamp
	$(call logged,4_scan_swap,$(call LAYOUT_COMMAND,flow/scan_swap.tcl))

$(RESULTS_DIR)/5_gpl.odb: $(RESULTS_DIR)/5_gpl.stamp
	$(call logged,5_gpl,$(call LAYOUT_COMMAND,flow/global_place.tcl))

$(RESULTS_DIR)/6_scan_stitch.odb: $(RESULTS_DIR)/6_scan_stitch.stamp
	$(call logged,6_scan_stitch,$(call LAYOUT_COMMAND,flow/scan_stitch.tcl))

$(RESULTS_DIR)/7_dpl.odb: $(RESULTS_DIR)/7_dpl.stamp
	$(call logged,7_dpl,$(call LAYOUT_COMMAND,flow/detail_place.tcl))

$(RESULTS_DIR)/8_cts.odb: $(RESULTS_DIR)/8_cts.stamp
	$(call logged,8_cts,$(call LAYOUT_COMMAND,flow/clock_tree.tcl))

$(RESULTS_DIR)/9_grt.odb: $(RESULTS_DIR)/9_grt.stamp
	$(call logged,9_grt,$(call LAYOUT_COMMAND,flow/global_route.tcl))

$(RESULTS_DIR)/10_drt.odb: $(RESULTS_DIR)/10_drt.stamp
	$(call logged,10_drt,$(call LAYOUT_COMMAND,flow/detail_route.tcl))

$(RESULTS_DIR)/11_final.odb: $(RESULTS_DIR)/11_final.stamp
	$(call logged,11_final,$(call LAYOUT_COMMAND,flow/final.tcl))

$(RESULTS_DIR)/12_eco.odb: $(RESULTS_DIR)/12_eco.stamp
	$(call logged,12_eco,$(call LAYOUT_COMMAND,flow/eco.tcl))

$(RESULTS_DIR)/13_vt.odb: $(RESULTS_DIR)/13_vt.stamp
	$(call logged,13_vt,$(call LAYOUT_COMMAND,flow/vt_recovery.tcl))
	@grep -E '^(Before|Pass|After|Vt recovery)' $(LOG_DIR)/13_vt.log

# GDS AND PICTURE
# The last stage's DEF is streamed with the kit's cell GDS. The picture is drawn from the DEF,
# since the macros have no GDS.
$(RESULTS_DIR)/%.gds: $(RESULTS_DIR)/%.odb flow/stream_gds.py
	$(call logged,$*_gds,python3 flow/stream_gds.py $(RESULTS_DIR)/$*.def $@)

$(RESULTS_DIR)/%.png: $(RESULTS_DIR)/%.odb flow/layout_picture.py flow/drawing.py
	$(call logged,$*_picture,python3 flow/layout_picture.py $(RESULTS_DIR)/$*.def $@ --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --used-spares $(call stage_spares,$*))
	@sed -n '/^unit /,/^all /p' $(LOG_DIR)/$*_picture.log

# CONGESTION MAP
# Demand of the first global route, before repair, against the free tracks of each gcell.
.PHONY: congestion-map
congestion-map: $(REPORTS_DIR)/9_grt_congestion.png

$(REPORTS_DIR)/9_grt_congestion.png: $(RESULTS_DIR)/9_grt.odb flow/congestion_map.py flow/drawing.py
	$(call logged,9_grt_congestion_map,python3 flow/congestion_map.py $(REPORTS_DIR)/9_grt_first.guide $(RESULTS_DIR)/9_grt.def $@ \
	  --lef $(ADDITIONAL_LEFS) --title "$(LAYOUT_NAME) first global route")
	@sed -n '/^gcells/,/^either/p' $(LOG_DIR)/9_grt_congestion_map.log

# HAND-OFF VIEWS
# Written from the final stage. The wires are extracted once by OpenRCX, as sign-off extracts them,
# and each timing model comes from a session with that corner's Liberty alone.
export VIEWS_DIR = $(RESULTS_DIR)/views
VIEW = $(VIEWS_DIR)/$(DESIGN_NAME)
VIEW_CORNERS = ss ff
VIEW_LIB_FILES_ss = $(SLOW_LIB_FILES)
VIEW_LIB_FILES_ff = $(FAST_LIB_FILES)
VIEW_MODES = func shift
VIEW_MODEL_SDC = $(RESULTS_DIR)/views_model.sdc
VIEWS = $(VIEW).gds $(VIEW).lef $(VIEW).v $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).lib $(VIEW)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEW)_$(mode).sdc $(VIEW)_$(mode)_937.sdc)

views: $(VIEWS)
	@ls -l $(VIEWS)

$(VIEW).gds: $(RESULTS_DIR)/$(FINAL_STAGE).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW).lef $(VIEW).v &: $(RESULTS_DIR)/$(FINAL_STAGE).odb flow/common.tcl flow/abstract_view.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call logged,views_abstract,$(call LAYOUT_COMMAND,flow/abstract_view.tcl))

# write_timing_model counts each input's driving cell, the clock's included, into every arc, and
# the block's own hold would then read better at the top than it is. The models' constraints are
# the functional ones without set_driving_cell.
$(VIEW_MODEL_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@

# OpenROAD reads the final stage as DEF and writes one SPEF for both corners
VIEW_SPEF = $(RESULTS_DIR)/views_parasitics.spef

$(VIEW_SPEF): $(RESULTS_DIR)/$(FINAL_STAGE).odb flow/common.tcl flow/view_parasitics.tcl
	$(call logged,views_parasitics,VIEW_SPEF=$@ openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/view_parasitics.tcl)

$(VIEW)_%.lib $(VIEW)_%.spef: $(RESULTS_DIR)/$(FINAL_STAGE).odb $(VIEW_MODEL_SDC) $(VIEW_SPEF) flow/common.tcl flow/timing_view.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call logged,views_$*,VIEW_CORNER=$* VIEW_LIB_FILES="$(VIEW_LIB_FILES_$*)" VIEW_SDC=$(VIEW_MODEL_SDC) VIEW_SPEF=$(VIEW_SPEF) \
	  $(call LAYOUT_COMMAND,flow/timing_view.tcl))
	@grep -E '^$*: mean' $(LOG_DIR)/views_$*.log

# Each mode's constraints at the flow's grade, and at 937.5 MHz from the same files
$(VIEW)_%_937.sdc: $(RESULTS_DIR)/$(FINAL_STAGE).odb constraints/%.sdc flow/common.tcl flow/mode_sdc.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call logged,views_$*_937_sdc,CORE_CLOCK_PERIOD=1066.67 VIEW_MODE_SDC=constraints/$*.sdc VIEW_SDC=$@ \
	  $(call LAYOUT_COMMAND,flow/mode_sdc.tcl))

$(VIEW)_%.sdc: $(RESULTS_DIR)/$(FINAL_STAGE).odb constraints/%.sdc flow/common.tcl flow/mode_sdc.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call logged,views_$*_sdc,VIEW_MODE_SDC=constraints/$*.sdc VIEW_SDC=$@ $(call LAYOUT_COMMAND,flow/mode_sdc.tcl))

# EQUIVALENCE
# The netlist after scan stitching against the RTL, in functional mode.
EQUIV_NETLIST = $(RESULTS_DIR)/6_scan_stitch.v
EQUIV_DIR = $(RESULTS_DIR)/equivalence

$(EQUIV_DIR)/stamp: $(RESULTS_DIR)/6_scan_stitch.odb FORCE
	$(call stamp,$(EQUIV_NETLIST) $(RTL_FILES) $(EQUIV_SCRIPTS),SLOW_LIB_FILES RTL_FILES)

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/stamp
	@rm -f $@
	$(call logged,equivalence,$(EQUIV_COMMAND))
	@touch $@

equivalence: $(EQUIV_DIR)/passed

# SIGN-OFF
# Constraints and taps on the placed design.
EARLY_STAGE ?= 7_dpl
early: $(RESULTS_DIR)/$(EARLY_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(RESULTS_DIR)/$(EARLY_STAGE).def --out build/signoff_early_$(LAYOUT_NAME)

# The bench on the RTL, with its mutants and coverage, as CI runs it.
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff_bench

# Only SIGNOFF PASS counts, since an open item leaves the block not signed off. The
# configurations run one after the other, each into its own folder.
signoff-run:
	@mkdir -p $(LOG_DIR)
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config -j $(NUM_CORES) 2>&1 | tee $(LOG_DIR)/signoff_$$name.log; \
	  grep -q '^SIGNOFF PASS' $(LOG_DIR)/signoff_$$name.log || failed=1; \
	done; \
	exit $$failed

# A clean rebuild of both layouts to the final GDS and the views, then for each the whole sign-off
# of both grades and the own checks, and each layout's final DEF against its release's checksum.
# Steps after a layout are not run once it fails, and count as failed.
LAYOUTS = released compact
AFTER_LAYOUT = views signoff-run view-readback reset-x scan-flush vt-report size-check check check-final spare-check \
  revision-check reset-stop-rtl reset-stop-netlist
CHECKSUM_RELEASE = 1.9

.PHONY: signoff-layout released-checksum
signoff:
	rm -rf $(foreach layout,$(LAYOUTS),$(CURDIR)/build/$(call layout_name,$(layout)))
	@failed=0; \
	for layout in $(LAYOUTS); do $(MAKE) --no-print-directory LAYOUT=$$layout signoff-layout || failed=1; done; \
	for layout in $(LAYOUTS); do \
	  $(MAKE) --no-print-directory LAYOUT=$$layout released-checksum > build/released_checksum_$$layout.log 2>&1 || failed=1; \
	done; \
	echo; echo "SIGN-OFF OF BOTH LAYOUTS"; \
	for summary in $(foreach layout,$(LAYOUTS),build/$(call layout_name,$(layout))/logs/signoff_summary.txt); do \
	  cat $$summary 2> /dev/null || { echo "no summary in $$summary"; failed=1; }; \
	done; \
	for layout in $(LAYOUTS); do tail -n 1 build/released_checksum_$$layout.log; done; \
	test $$failed -eq 0

signoff-layout:
	@results=(); failed=0; \
	step() { if $(MAKE) --no-print-directory "$$@"; then results+=("passed  $$*"); \
	  else results+=("FAILED  $$*"); failed=$$((failed + 1)); return 1; fi; }; \
	if step final; then \
	  for name in $(AFTER_LAYOUT); do \
	    case $$name in \
	      scan-flush) step scan-flush SCAN_FLUSH_STAGE=$(FINAL_STAGE) || true ;; \
	      check-final) step check FLOORPLAN_STAGE=$(FINAL_STAGE) || true ;; \
	      *) step $$name || true ;; \
	    esac; \
	  done; \
	else \
	  for name in $(AFTER_LAYOUT); do results+=("FAILED  $$name, not run"); failed=$$((failed + 1)); done; \
	fi; \
	{ echo "$(LAYOUT_NAME): SIGN-OFF SUMMARY"; printf '%s\n' "$${results[@]}"; \
	  for config in $(SIGNOFF_CONFIGS); do \
	    name=$$(basename $$config .toml); \
	    grep -h -E '^SIGNOFF ' $(LOG_DIR)/signoff_$$name.log 2> /dev/null | sed "s/^/$$name: /"; \
	  done; \
	  grep -h -E '^(SLVT|RVT) [0-9.]+% of cells' $(REPORTS_DIR)/$(FINAL_STAGE)_vt.txt 2> /dev/null; \
	  echo "$(LAYOUT_NAME): $$(( $${#results[@]} - failed )) passed, $$failed failed"; } | tee $(LOG_DIR)/signoff_summary.txt; \
	test $$failed -eq 0

# Both layouts are release 1.9's databases. Each final DEF must equal that release's checksum for
# its layout in flow/releases.tsv, and a copy with one changed line must fail.
released-checksum: $(RESULTS_DIR)/$(FINAL_STAGE).odb
	@test "$(NUM_CORES)" = 8 || { echo "release checksum: the releases are built at 8 threads, not $(NUM_CORES)"; exit 1; }
	@bash checks/release_checksum_test.sh $(CHECKSUM_RELEASE) $(LAYOUT) $(RESULTS_DIR)/$(FINAL_STAGE).def

# SETUP CLASSES
# Setup endpoints of functional mode at SS under CLASS_SLACK_MAX ps (the failing ones by
# default) on a routed stage and its extracted wires, sorted by the classes of the closure
# plan. CLASS_DEF and CLASS_SPEF may name another layout, and CORE_CLOCK_PERIOD another grade.
CLASS_STAGE = $(FINAL_STAGE)
CLASS_DEF = $(RESULTS_DIR)/$(CLASS_STAGE).def
CLASS_SPEF = $(RESULTS_DIR)/$(CLASS_STAGE).spef
CLASS_SLACK_MAX = 0
CLASS_REPORT = $(REPORTS_DIR)/$(CLASS_STAGE)_classes_$(CORE_CLOCK_PERIOD)_$(CLASS_SLACK_MAX).txt

.PHONY: path-classes
path-classes:
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@CLASS_DEF=$(CLASS_DEF) CLASS_SPEF=$(CLASS_SPEF) CLASS_REPORT=$(CLASS_REPORT) CLASS_PATHS=100000 \
	  CLASS_SLACK_MAX=$(CLASS_SLACK_MAX) \
	  $(call LAYOUT_COMMAND,flow/path_classes.tcl) > $(LOG_DIR)/path_classes.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/path_classes.log; exit 1; }
	@sed -n '/^class /,$$p' $(LOG_DIR)/path_classes.log
	@echo "Paths: $(CLASS_REPORT)"

# FLOW CHECK
# Constraints, placement, macros and supplies of the placed design.
flow-check: $(RESULTS_DIR)/7_dpl.odb
	$(call logged,flow_check,$(call LAYOUT_CHECK_COMMAND,checks/flow_check.tcl))

# USED SPARES
# The spares that a metal-only fix has used are listed for the final layout, and the spare
# check, the scan trace and the floorplan check read the list. A stage before it uses none.
USED_SPARES = flow/used_spares.txt
stage_spares = $(if $(filter $(FINAL_STAGE),$(1)),$(USED_SPARES),$(if $(filter spare_rewired,$(1)),$(SPARE_REWIRED_LIST),/dev/null))

# Release 1.3's final layout with one spare gate and one spare flop rewired, without routing, as
# the checks' own good case. The list names both.
SPARE_REWIRE_STAGE = 13_vt
SPARE_REWIRED = $(RESULTS_DIR)/spare_rewired
SPARE_REWIRED_LIST = tests/cases/spare_rewired.txt

$(SPARE_REWIRED).def $(SPARE_REWIRED).odb &: $(RESULTS_DIR)/$(SPARE_REWIRE_STAGE).odb tests/cases/spare_rewire.tcl
	@mkdir -p $(LOG_DIR)
	@GOOD_DEF=$(RESULTS_DIR)/$(SPARE_REWIRE_STAGE).def REWIRED_DEF=$(SPARE_REWIRED).def REWIRED_ODB=$(SPARE_REWIRED).odb \
	  $(call LAYOUT_COMMAND,tests/cases/spare_rewire.tcl) > $(LOG_DIR)/spare_rewire.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/spare_rewire.log; exit 1; }
	@grep -E '^(Gate|Flop):' $(LOG_DIR)/spare_rewire.log

# FLOORPLAN CHECK
# The placed design against the floorplan and scan targets, and broken copies that must fail.
# On the final stage the broken copies give way to the rewired layout.
FLOORPLAN_STAGE = 7_dpl
FLOORPLAN_REWIRED = $(if $(filter $(FINAL_STAGE),$(FLOORPLAN_STAGE)),$(SPARE_REWIRED).def)

check: $(RESULTS_DIR)/$(FLOORPLAN_STAGE).odb $(FLOORPLAN_REWIRED)
	$(call logged,check_$(FLOORPLAN_STAGE),CHECK_DEF=$(RESULTS_DIR)/$(FLOORPLAN_STAGE).def \
	  USED_SPARES=$(call stage_spares,$(FLOORPLAN_STAGE)) REWIRED_DEF=$(FLOORPLAN_REWIRED) bash checks/floorplan_check_test.sh)

model:
	$(MAKE) -C models

# DOCUMENTS
# Every section cited by title must exist in the document cited.
doc-check:
	@mkdir -p build
	bash checks/doc_sections_test.sh build/doc_sections_bad

# EARLIER RELEASES
# A release is rebuilt with make final in a clone of its own commit, in a clean environment, and
# its final DEF must match the checksum in flow/releases.tsv. RELEASE_LAYOUT picks one layout of a
# release that has rows for both, and the first row is taken otherwise.
RELEASE = 1.4
RELEASE_LAYOUT =
RELEASE_DIR = $(CURDIR)/build/releases/$(RELEASE)

.PHONY: release-rebuild
release-rebuild:
	@line=$$(awk -v release=$(RELEASE) -v layout=$(RELEASE_LAYOUT) \
	  '$$1 == release && (layout == "" || (NF > 4 ? $$5 : "released") == layout)' flow/releases.tsv | head -n 1); \
	test -n "$$line" || { echo "release $(RELEASE) $(RELEASE_LAYOUT) is not in flow/releases.tsv"; exit 1; }; \
	set -- $$line; commit=$$2; stage=$$3; checksum=$$4; layout=$${5:-released}; \
	test "$$commit" != - || { echo "release $(RELEASE) is built by this checkout, and its commit is not yet in flow/releases.tsv"; exit 1; }; \
	folder=$(DESIGN_NAME)$$([ $$layout = compact ] && echo _compact); \
	rm -rf $(RELEASE_DIR); git clone -q $(CURDIR) $(RELEASE_DIR) && git -C $(RELEASE_DIR) checkout -q $$commit || exit 1; \
	echo "release $(RELEASE): make final LAYOUT=$$layout in $(RELEASE_DIR) at commit $$commit"; \
	env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp $(MAKE) -C $(RELEASE_DIR) final NUM_CORES=$(NUM_CORES) \
	  $$([ $$layout = compact ] && echo LAYOUT=compact) > $(RELEASE_DIR).log 2>&1 || { tail -n 20 $(RELEASE_DIR).log; exit 1; }; \
	cd $(RELEASE_DIR)/build/$$folder && echo "$$checksum  $$stage.def" | sha256sum -c

# CONTINUOUS INTEGRATION
# Steps after the layout are not run once it fails, and count as failed.
ci:
	@passed=0; failed=0; \
	step() { if $(MAKE) --no-print-directory "$$@"; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$* failed"; return 1; fi; }; \
	step doc-check || true; step bench || true; step reset-stop-rtl || true; \
	for layout in $(LAYOUTS); do \
	  if step place LAYOUT=$$layout; then \
	    for name in flow-check equivalence early check; do step $$name LAYOUT=$$layout || true; done; \
	  else failed=$$((failed + 4)); fi; \
	  if step final LAYOUT=$$layout; then \
	    for name in revision-check reset-stop-netlist; do step $$name LAYOUT=$$layout || true; done; \
	  else failed=$$((failed + 2)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

clean:
	rm -rf $(RESULTS_DIR) build/signoff_early_$(LAYOUT_NAME)

FORCE:

# OWN CHECKS
include flow/checks.mk

# METAL-ONLY FIXES
include flow/metal_fix.mk

# CLOCK REPORT
# Lane group spread, macro leads and register skew of a saved stage, the final one by default.
CLOCK_REPORT_STAGE = $(FINAL_STAGE)

.PHONY: clock-report
clock-report: $(RESULTS_DIR)/$(CLOCK_REPORT_STAGE).odb
	@mkdir -p $(REPORTS_DIR)
	@CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE) $(call LAYOUT_COMMAND,flow/clock_report.tcl) 2>&1 \
	  | grep -E '^(parasitics|flow mean|core_clk mean|  lane|lane|macro|skew|timer)' > $(REPORTS_DIR)/$(CLOCK_REPORT_STAGE)_clock_groups.txt
	@cat $(REPORTS_DIR)/$(CLOCK_REPORT_STAGE)_clock_groups.txt
