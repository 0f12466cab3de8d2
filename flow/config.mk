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
# LVT comes first, so flops, clock buffers and tie cells are LVT. The flow's
# stages load LVT and SLVT and the ECO stage adds RVT, each by the make
# command line (mk/flow.mk). Reports and views that read this file see all
# three. Repair times both corners, SS for setup and FF for hold.
export ASAP7_USE_VT ?= LVT SLVT RVT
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

# Keep the RTL's registers as they are written
# The register arrays are mapped to named flops before coarse synthesis, so
# that each flop keeps its RTL element, word and bit in its name, and state
# machine recoding is kept off (see flow/synth_names.tcl).
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_names.tcl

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
# The flow's parasitics and corners are not sign-off's. Hold is repaired to
# 12 ps after the clock tree and again after global routing, where sign-off
# at FF read up to 9 ps less than the flow at flop-launched endpoints
# (runs/route2_hold_buffers.rst).
export HOLD_SLACK_MARGIN = 12
export GRT_HOLD_SLACK_MARGIN = 12

# Leave margin in setup repair
# Route3's return network passed global routing at +0.1 ps and came to
# -44.6 ps on the routed SPEF, so repair after global routing aims 40 ps
# above zero and repair after the tree 20 ps. Placement repair keeps none.
export CTS_SETUP_SLACK_MARGIN = 20
export GRT_SETUP_SLACK_MARGIN = 40

# Leave margin in slew and capacitance repair after global routing
# Route3 repaired to the limits at global routing and ended with 209 pins
# over the slew limit at SS on the routed SPEF, half of them within 9% of it
# and nine in ten within 30%.
export GRT_SLEW_MARGIN = 25
export GRT_CAP_MARGIN = 10

# Build the clock trees
# The project builds the clk tree itself before the builder runs, and the
# builder builds only hclk's. Timing is repaired in the project's own hook,
# after the chains are ordered by clock leaf and the SDC is read again with
# the tree built. Before the tree, scan_en gets a tree of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export SCAN_ENABLE_TREE_TCL = $(PROJECT_DIR)/flow/scan_enable_tree.tcl
export CLOCK_TREE_TCL = $(PROJECT_DIR)/flow/cts_tree.tcl
export CLOCK_REPORT_TCL = $(PROJECT_DIR)/flow/cts_report.tcl
export SCAN_RESTITCH_TCL = $(PROJECT_DIR)/flow/scan_restitch.tcl
export FENCE_RELEASE_TCL = $(PROJECT_DIR)/flow/fence_release.tcl
export FLOW_SDC = $(SDC_FILE)
export TREE_SDC = $(PROJECT_DIR)/flow/tree_constraints.sdc

# Size the clk tree
# An H-tree of BUFx24 reaches 16 taps. Below each tap, every clock gate's
# registers in the region are split into parts of at most 96 registers within
# 60 um (width plus height), each under its own clone of the gate, and the
# free registers into parts under a BUFx4f, whose delay is near the gate's.
# Each part's leaf buffers drive at most 24 registers within 30 um. The
# trials behind these values are in runs/route4_clock_tree.rst. Every level
# is of one flavour, so that the tree keeps its balance from SS to FF.
export CLOCK_TREE_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_TAP_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_GROUP_BUFFER = BUFx4f_ASAP7_75t_L
export CLOCK_LEAF_BUFFER = BUFx8_ASAP7_75t_L
export CLOCK_SRAM_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_GROUP_SINKS = 96
export CLOCK_GROUP_SPAN = 60
export CLOCK_LEAF_SINKS = 24
export CLOCK_LEAF_SPAN = 30

# Balance the clk tree by cell size
# The taps, parts, leaves and SRAM buffers each take the size of their own
# family and flavour that brings their branch to the level's target. The
# SRAMs are clocked CLOCK_SRAM_LEAD_PS ahead of the registers (see
# doc/plan.rst, Clock trees).
export CLOCK_BUFFER_SIZES = 2 3 4 4f 5 6f 8 10 12 12f 16f 24
export CLOCK_GATE_SIZES = 2 3 4 5
export CLOCK_TREE_SLEW_MAX_PS = 45
export CLOCK_SRAM_LEAD_PS = 30

# Build hclk's tree with the builder
# Clusters of 30 sinks within 60 um and BUFx12 to BUFx24 in LVT.
export CTS_ARGS = -clk_nets hclk -sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 -sink_clustering_max_diameter 60 -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L

# Route on M1 to M7
# The supply mesh takes M8 and M9. Repair after global routing is the
# project's own, so that new staging cells are legalized inside the fence.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_prepare.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_repair.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/fill_prepare.tcl

# Give the supply layers a resistance for the final drop analysis
export PRE_FINAL_REPORT_TCL = $(LAYER_PARASITICS_FILE)

# Repair the routed design
# The ECO stage swaps cells for masters of the same footprint on the routed
# design's extracted parasitics, which keeps every wire. Where violations
# remain and ECO_BUFFERS is 1, it then repairs setup and hold with buffers,
# splits the nets over a slew or capacitance limit, legalizes the new cells inside the staging fence and routes the touched
# nets again. Hold under ECO_HOLD_MARGIN counts as a violation. The margin
# leaves room for the 4 to 6 ps that hold inside a block read worse in flat
# timing at a top (doc/plan.rst, Clock trees).
export ECO_TCL = $(PROJECT_DIR)/flow/eco.tcl
export ECO_EXTRACT_TCL = $(PROJECT_DIR)/flow/eco_extract.tcl
export ECO_SWAP_TCL = $(PROJECT_DIR)/flow/eco_swap.tcl
export ECO_ROUTE_TCL = $(PROJECT_DIR)/flow/eco_route.tcl
export ECO_LIB_TCL = $(PROJECT_DIR)/flow/eco_lib.tcl
export ECO_REPORT_LIB_TCL = $(PROJECT_DIR)/scripts/report_lib.tcl
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
# Each swap round takes the worst paths of each path group under the margin
# (ECO_SWAP_PATHS), and a swap is kept only for a gain of at least
# ECO_SWAP_GAIN (ps) through its cell. ECO_SLVT_SHARE is the SLVT limit of
# the requirements, in percent of the logic cells, which no swap may reach.
export ECO_SWAP_PATHS = 100
export ECO_SWAP_GAIN = 0.5
export ECO_SLVT_SHARE = 35
# Measure the clk skew at the slow corner (flow/eco_clock.tcl)
export ECO_CLOCK_TCL = $(PROJECT_DIR)/flow/eco_clock.tcl

# Recover leakage by swaps to RVT (flow/eco_recover.tcl)
# Each round takes the candidates whose worst slack is at least its
# threshold (ps), slackest first. The swaps keep every setup path above
# 10 ps, release 1.1's worst slack at SS; at the ECO's 5 ps a trial left 268
# endpoints under 20 ps, the return network's worst at 5.06 ps.
export ECO_RECOVER_TCL = $(PROJECT_DIR)/flow/eco_recover.tcl
export ECO_RECOVER_THRESHOLDS = 250 150 100 70 50 35
export ECO_RECOVER_SETUP_MARGIN = 10
# Repair with buffers and route again where the swaps leave violations
# Route4's hold misses are scan hops and SRAM address pins, where no swap
# pays: they need delay cells (runs/route4.rst).
export ECO_BUFFERS = 1
# Split the nets over a slew or capacitance limit with one buffer half-way
# (eco_split_nets in flow/eco_lib.tcl). Release 1.3's first run left nine
# pins at SS over the limit on three nets that span 95 to 105 um
# (runs/eco_slew_split.rst).
# A net shorter than ECO_SPLIT_SPAN_MIN (um) is driven too weakly rather than
# too far, and is left for the report.
export ECO_SPLIT_BUFFER = BUFx4_ASAP7_75t_L
export ECO_SPLIT_SPAN_MIN = 20
# The last round of the ECO's detailed routing
export ECO_ROUTE_END_ITERATION = 20
