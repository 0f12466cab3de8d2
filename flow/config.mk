# Sabah-LSU flow configuration

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Name the design and its build folder
export PLATFORM = asap7
export DESIGN_NAME = sabah_lsu
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export NUM_CORES = 8

# Read the sources that design.json lists
DESIGN_SOURCES := $(shell $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_SOURCES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sabah_lsu_flow.sdc

# Pass LANES only for a trial size, so the RTL's default stands otherwise
ifneq ($(LANES),)
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif

# Add the SRAM views
# The macros ship one typical view only, so the same Liberty serves both
# corners, and the SDC derates it. The register file has no GDS.
MACRO_NAMES = fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Choose the cell flavours and corners
# LVT comes first, so flops, clock buffers and tie cells are LVT. Repair
# times both corners, SS for setup and FF for hold.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesize with the units kept
# Every module stays a level of hierarchy, so cell names carry their unit for
# the fence, the scan exclusion and the reports. The stock adder map (FAx1,
# HAxp5) and Yosys's own ABC pass give slow adders and comparators at this
# size, so both are left out.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Build the floorplan with the project's scripts
# ORFS needs a first outline, which floorplan.tcl replaces with the sized
# core before it places the macros. Scan flops replace plain flops right
# after it, before the pins, the fence and the grid.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2.16
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export FENCE_TCL = $(PROJECT_DIR)/flow/fence.tcl
export POST_MACRO_PLACE_TCL = $(FENCE_TCL)
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Keep the rows that floorplan.tcl cuts
# It leaves a narrow gap on each macro's pin edge for the SRAM flops and hold
# buffers. The platform's 2 um row halo would widen that gap again.
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0

# Hook the placement steps
# Chains are stitched once cells have places, and the fence takes the
# repaired cells of its unit before each legalization.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_legalize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/place_rc.tcl

# Set up scan
# Synchronizer flops stay plain and out of the chains.
export SCAN_CHAINS = 16
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_EXCLUDE_MODULES = lsu_sync

# Leave margin in hold repair
# The flow's parasitics and corners are not sign-off's, so hold is repaired
# to 20 ps.
export HOLD_SLACK_MARGIN = 20

# Build the clock trees
# Timing is repaired in the project's own hook, after the SRAM clock pins are
# hung on the register tree and the SDC is read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export FENCE_RELEASE_TCL = $(PROJECT_DIR)/flow/fence_release.tcl
export FLOW_SDC = $(SDC_FILE)

# Cluster widely and drive hard
# With the stock clusters and BUFx4 to BUFx12, clk reached its sinks at SS in
# 338 to 492 ps (393 mean). Clusters of 30 sinks within 60 um and BUFx12 to
# BUFx24 gave 318 to 388 ps (348 mean) on the same placement.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 -sink_clustering_max_diameter 60 -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Route on M1 to M7
# The supply mesh takes M8 and M9. The fence is released for the repairs of
# global routing and built again after them.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_prepare.tcl

# Go on to detailed routing with a few overflows left
# At 20% the overflows left were single tracks at SRAM and port pins, which
# the detailed router can take. At 15% (route2) none were left, and the
# routing check judges the result either way.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Stop detailed routing after three rounds
# On this database the rounds took 26, 30, 23 and 20 minutes and left 42,831,
# 11,807, 11,250 and about 6,000 violations, far from converging within a
# working session. The first full pass therefore streams the design after
# rounds 0 to 2 (the router counts the end round in) and lets the sign-off
# checks list what remains.
export DETAILED_ROUTE_END_ITERATION = 2
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/fill_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FENCE_TCL)

# Give the supply layers a resistance for the final drop analysis
export PRE_FINAL_REPORT_TCL = $(LAYER_PARASITICS_FILE)

# Repair the routed design
# The ECO stage times the routed design on extracted parasitics, repairs what
# the flow's estimates left, puts stray staging cells back into the fence and
# routes the touched nets again.
export ECO_TCL = $(PROJECT_DIR)/flow/eco.tcl
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
