# DESIGN
export DESIGN_NAME = skew_engine

# LAYOUTS
# One set of scripts lays the same netlist out twice: the released layout at the requirements'
# outline, which is the signed-off release's database, kept byte for byte and checked by its
# checksum, and the compact derivative at our own smaller outline. They differ only in the settings that name the layout, each has its
# own build folder and sign-off configurations, and LAYOUT on make's command line picks one.
export LAYOUT ?= released
ifeq ($(filter released compact,$(LAYOUT)),)
$(error LAYOUT is released or compact, not $(LAYOUT))
endif
layout_name = $(DESIGN_NAME)$(if $(filter compact,$(1)),_compact)
export LAYOUT_NAME = $(call layout_name,$(LAYOUT))
export PLATFORM = asap7
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
# Runs repeat exactly only at a fixed thread count, and the recorded runs use 8.
export NUM_CORES ?= 8

# CLOCKS
# Periods in ps. The layout is closed at the 1000 MHz grade, and the constraints take the core
# period from here. Sign-off sets each grade's own.
export CORE_CLOCK_PERIOD = 1000
export RING_CLOCK_PERIOD = 8000
export SHIFT_CLOCK_PERIOD = 10000

# LAYOUT REVISION
# INFO bits 19:16, held on the revision's tie cells. The revision check holds the final netlist to it.
# Each layout has its own, so that a metal-only fix to one leaves the other's as it is.
ifeq ($(LAYOUT),compact)
export LAYOUT_REVISION = 2
else
export LAYOUT_REVISION = 2
endif
# A range gives the base revision that both layouts read, then the span from which the layout's
# metal-only fixes draw. The two layouts' spans never meet, and 0 and 1 belong to earlier releases.
ifeq ($(LAYOUT),compact)
export REVISION_RANGE = 2 3-8
export OTHER_REVISION_RANGE = 2 9-15
else
export REVISION_RANGE = 2 9-15
export OTHER_REVISION_RANGE = 2 3-8
endif

# LIBRARIES
# The first threshold gives the flops, clock gates and clock buffers.
export VT_LIST = RVT LVT SLVT
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
vt_tag = $(patsubst %VT,%,$(1))
cell_libs = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export MACROS = fakeram_256x128 fakeregfile_64x64
MACRO_LIB_FILES = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# The macros have a typical view only, so it stands in every corner. Stages time at the slow corner.
export SLOW_LIB_FILES = $(call cell_libs,SS) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(call cell_libs,FF) $(MACRO_LIB_FILES)
export TYPICAL_LIB_FILES = $(call cell_libs,TT) $(MACRO_LIB_FILES)
export LIB_FILES = $(SLOW_LIB_FILES)

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LEFS = $(foreach vt,$(wordlist 2,$(words $(VT_LIST)),$(VT_LIST)), \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# CELLS
# Flops without a scan twin and flops or clock gates of a faster threshold are barred, so that every
# register maps to an RVT DFFHQN that the scan swap can replace. Scan flops come only from that swap.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_R
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export FILL_CELLS = $(foreach vt,$(VT_LIST),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10, \
  $(cell)_ASAP7_75t_$(call vt_tag,$(vt))))

# CONSTRAINTS
# Sign-off holds scan_en by case analysis in each mode. The flow leaves it free, so that shift paths
# get hold repair.
export SDC_FILE = constraints/flow.sdc
export SIGNOFF_SDC_FILES = constraints/func.sdc constraints/shift.sdc

# SYNTHESIS
export SYNTH_SDC = constraints/func.sdc
export SYNTH_EFFORT = high

# FLOORPLAN
# Outline twice as wide as it is tall, at the starting utilization. The core margin is the least
# step on which rows, sites and M4 tracks meet. The released layout keeps the outline frozen at
# RTL freeze: 353 rows, die 199.26 x 99.63 um (the RTL of release 1.5 would take 354 rows at
# 54%). The compact layout starts at 64%: 325 rows, die 184.14 x 92.07 um. The floorplan check
# holds each layout to its own row count and fails it at the other's.
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 2.16
ifeq ($(LAYOUT),compact)
export CORE_UTILIZATION = 64
export CORE_ROWS = 325
export OTHER_CORE_ROWS = 353
else
export CORE_UTILIZATION = 54
export CORE_ROWS = 353
export OTHER_CORE_ROWS = 325
endif

# PINS
# The market data runs over the core height, or on the compact layout below the banks, whose
# band of M6 the configuration buses need (run r25).
ifeq ($(LAYOUT),compact)
export MD_PINS_BELOW_BANKS = 1
else
export MD_PINS_BELOW_BANKS = 0
endif
export PLACE_SITE = asap7sc7p5t

# ROUTING LAYERS
# Signals on M1 to M7 (M1 holds the cells' own pins, so the router starts on M2); M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export TOP_SUPPLY_LAYER = M9

# SCAN
export SCAN_CHAINS = 8
export SCAN_CORE_CHAINS = 7

# SPARE CELLS
# Clusters for metal-only fixes, placed with the cells at detailed placement. A fence gets one
# cluster for every SPARE_CLUSTER_CELLS of its cells, and at least one for each clock of its
# registers. Each cluster holds one scan flop, the gates below and a high and a low tie. The kit
# has no mux, so an AO22 and an AOI22 stand in for one. Clusters of a fence stand at least
# SPARE_SPACING um apart, and each cell within SPARE_RADIUS um of its cluster's centre.
export SPARE_CLUSTER_CELLS = 400
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_GATES = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
  XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
export SPARE_SPACING = 5
export SPARE_RADIUS = 5
# A cluster's spot is a block of three by three bins of SPARE_BIN_ROWS rows, clear of macros and
# soft blockages. The compact layout's channel between row store and bank leaves 6.45 um of free
# row, under the 6.48 um of three bins of 8 rows, so its bins are 4 rows and its clusters can
# also stand beside the accumulators and saturation flags in the upper third of a lane.
ifeq ($(LAYOUT),compact)
export SPARE_BIN_ROWS = 4
else
export SPARE_BIN_ROWS = 8
endif

# CLOCK TREE
# Clock wires are estimated on M5, where the tree runs. Skew is bounded, since
# the port registers must stay within 5% of the period of the mean arrival.
# Times in ps.
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_R
export CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 50
# A lane's trunk drives all of its clock gates, a longer net than the tree's own buffers drive.
export CTS_TRUNK_BUFFERS = BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
# BUFx4f and BUFx5 split the widest step of the trims, 8 ps at SS between BUFx8 and BUFx4.
export CTS_TRIM_BUFFERS = BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
  BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
# One lead buffer for each leaf, of the leaf's own size. A BUFx2 in front of it put 25 to 30 ps of
# clock at SS that no two leaves share into every register path, and sign-off's derates charged
# about 5 ps of setup for it on each path between leaves. The macros find their lead higher up.
export CTS_LEAD_BUFFERS = BUFx4_ASAP7_75t_R
export CTS_MACRO_BUFFER = BUFx4_ASAP7_75t_R
# Also the sizes of the delay buffers in front of gates and leaves. A macro buffer drives 25 to
# 50 fF of clock pins, so its size moves the lead by up to 20 ps a step between BUFx4 and BUFx6f,
# and BUFx4f and BUFx5 fill that step.
export CTS_MACRO_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R \
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R
# The specification's lead is 45 ps at FF on the routed layout. Legalization and routing took
# 1 to 2 ps of it on average, so the tree aims 1 ps higher.
export CTS_MACRO_LEAD = 46
export CTS_SETUP_MARGIN = 10
export CTS_HOLD_MARGIN = 5
export PORT_BUFFER = BUFx2_ASAP7_75t_R

# GLOBAL ROUTE
export GRT_LAYER_ADJUSTMENTS = M2-M3 0.25 M4-M7 0.1
export GRT_SETUP_MARGIN = 5
# On the compact layout the fill FIFO misses by 80 ps before repair. A repair of the whole design
# then met it but sized every cell for area after, which took the worst slack from +36.8 to
# +15.5 ps (run r25), so there the repair changes the failing paths' cells alone. The released
# layout meets its margin at this stage and runs no repair.
ifeq ($(LAYOUT),compact)
export GRT_SETUP_REPAIR_OPTIONS = $(REPAIR_FAILING_CELLS_ONLY)
else
export GRT_SETUP_REPAIR_OPTIONS =
endif
export GRT_HOLD_MARGIN = -0.5

# FINAL
# The kit's cell GDS for each threshold. The SRAM macros are abstract and have no GDS.
export GDS_FILES = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt


# EXTRACTED TIMING
# The compact layout's ECO and Vt recovery stages read the constraints on the loaded stage's
# extraction with the slow corner alone, as sign-off does, so that the port budgets count from
# the register that sign-off takes as the reference. The released layout keeps the reading of
# release 1.5, so that its database stays byte for byte as signed off.
ifeq ($(LAYOUT),compact)
export EXTRACTED_REFERENCE = 1
else
export EXTRACTED_REFERENCE = 0
endif

# ECO
# Margins in ps for the last repair on the extracted wires of the routed design. A hold
# margin just under zero repairs the ends that miss and pads none that meet.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = -0.5
export ECO_PORT_HOLD_MARGIN = 12

# VT RECOVERY
# The specification's mix, in percent of standard cells
export VT_SLVT_MAX_PERCENT = 28
export VT_RVT_MIN_PERCENT = 35
# Slack in ps that a swap must leave wherever it was higher. Hold, which the slower cells mostly
# help, keeps 5 ps. Setup keeps 40 ps: the flow's two-corner session counts the port budgets from
# a reference arrival about 9 ps earlier than sign-off's, and with recovery stopping at 30 ps the
# fill inputs into the FIFO's clock gates came out at +23.3 ps in sign-off (run r22).
export VT_RECOVERY_SETUP_MARGIN = 40
export VT_RECOVERY_HOLD_MARGIN = 5
