# Implementation flow

FLOW_VARIANT ?= base
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_THREADS = 8
# Detailed routing runs alone and takes most of the machine
FLOW_ROUTE_THREADS = 14
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/sabah_lsu/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_KEYS = $(FLOW_STAMPS)/keys
FLOW_STAGES = yosys synth floorplan place detail cts grt route final eco
# $(call flow_from,STAGE,STAGES): STAGE and the stages after it
flow_from = $(if $(2),$(if $(filter $(1),$(firstword $(2))),$(2),$(call flow_from,$(1),$(wordlist 2,$(words $(2)),$(2)))))
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/sabah_lsu/$(ECO_VARIANT)

# Keep cells out of mapping and repair
# The platform overwrites DONT_USE_CELLS from the design's configuration, so
# it goes on the command line. DFFHQx4 has no scan twin. The platform bars
# every fractional-drive cell (*xp*). Of those, repair may use the HB delay
# cells, which give hold repair two to four times a BUFx2's delay for each
# cell it adds. Synthesis keeps the platform's list and also leaves SLVT out,
# so that repair spends it only where paths need it.
FLOW_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* HAxp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL

# Load RVT from the ECO stage on
# The stages up to routing load LVT and SLVT. With RVT loaded there as well,
# even barred, Yosys wrote another netlist (67,087 lines of 1_2_yosys.v
# differed) and every later stage moved, so release 1.1's layout would no
# longer rebuild. The ECO stage's leakage recovery is the first to use RVT,
# and the reports and views read all three flavours (flow/config.mk).
FLOW_VT = LVT SLVT
ECO_VT = LVT SLVT RVT

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) ASAP7_USE_VT='$(FLOW_VT)'
ORFS_SYNTH = $(ORFS) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)'
ORFS_PLACE = $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Compute the stage keys
# A stage reruns only when its key changes. The key hashes the flow variables
# that the stage reads, the project files that they name and the key of the
# stage before it, so an edit restarts the flow where it takes effect. A
# variable belongs to the first stage that ORFS's variables.yaml gives it, and
# one that the file does not list belongs to the floorplan. The SDC and the
# files beside it belong to the netlist database, not to Yosys. Make passes
# its command line down to ORFS, so the sign-off, report, gate and view
# variables that make signoff sets are left out, or each would rerun the flow
# from the floorplan. Values name paths inside the checkout and the work
# folder relative to them, and files by their content, so that a checkout at
# another path with build/ linked to the same folder finds its stages built.
define FLOW_KEY_PROGRAM
import hashlib, os, re, sys, yaml
values_file, flow_home, project, synth_dont_use, eco_vt, order = sys.argv[1:7]
order = order.split()
later = order[order.index("detail") + 1:]
known = yaml.safe_load(open(os.path.join(flow_home, "scripts", "variables.yaml")))
values = {}
for line in open(values_file):
    match = re.match(r"\s*(\w+)=(.*)$$", line.rstrip("\n"))
    if match:
        values[match.group(1)] = match.group(2)
volatile = re.compile(r"^(RESULTS_|LOG_DIR|OBJECTS_DIR|REPORTS_DIR|WORK_HOME|NUM_CORES|ISSUE_|UNSET_|COMMAND_LINE|KLAYOUT|GDS_FINAL|GDS_MERGED|TIME_|MAKE|DESIGN_CONFIG|FLOW_VARIANT|YOSYS_DEPENDENCIES|SDC_FILE_CLOCK_PERIOD|SIGNOFF_|VIEWS_|REPORT_DATABASE|REPORT_PARASITICS|GATE_|LAYOUT_)")
detail = re.compile(r"(RESIZE|DETAIL_PLACE|DETAIL_PLACEMENT|DPO|SETUP_|TNS_|SKIP_|MAX_REPAIR|CAP_MARGIN|SLEW_MARGIN|EARLY_SIZING|MATCH_CELL|BUFFER)")
synthesis = {"DESIGN_NAME", "PLATFORM", "CORNER", "LIB_FILES", "ADDITIONAL_LIBS", "SYNTH_SCRIPT", "DFF_LIB_FILE", "DFF_MAP_FILE"}
stitching = {"SCAN_CHAINS", "SCAN_IN_PORT", "SCAN_OUT_PORT", "SCAN_BUFFER"}
own = {"FLOW_SDC": "cts", "TREE_SDC": "cts", "FENCE_RELEASE_TCL": "cts", "SCAN_ENABLE_TREE_TCL": "cts", "CLOCK_TREE_TCL": "cts", "CLOCK_REPORT_TCL": "cts", "CLOCK_TREE_BUFFER": "cts", "CLOCK_TAP_BUFFER": "cts", "CLOCK_BUFFER_SIZES": "cts", "CLOCK_GATE_SIZES": "cts", "CLOCK_TREE_SLEW_MAX_PS": "cts", "CLOCK_SRAM_LEAD_PS": "cts", "CLOCK_GATE_CELL": "cts", "CLOCK_GROUP_BUFFER": "cts", "CLOCK_LEAF_BUFFER": "cts", "CLOCK_SRAM_BUFFER": "cts", "CLOCK_GROUP_SINKS": "cts", "CLOCK_GROUP_SPAN": "cts", "CLOCK_LEAF_SINKS": "cts", "CLOCK_LEAF_SPAN": "cts", "SCAN_RESTITCH_TCL": "cts", "GRT_HOLD_SLACK_MARGIN": "grt", "CTS_SETUP_SLACK_MARGIN": "cts", "GRT_SETUP_SLACK_MARGIN": "grt", "GRT_SLEW_MARGIN": "grt", "GRT_CAP_MARGIN": "grt", "ECO_TCL": "eco", "ECO_EXTRACT_TCL": "eco", "ECO_ROUTE_TCL": "eco", "ECO_LIB_TCL": "eco", "ECO_REPORT_LIB_TCL": "eco", "ECO_SETUP_MARGIN": "eco", "ECO_HOLD_MARGIN": "eco", "ECO_CLOCK_TCL": "eco", "ECO_ROUTE_END_ITERATION": "eco", "ECO_SWAP_TCL": "eco", "ECO_SWAP_PATHS": "eco", "ECO_SWAP_GAIN": "eco", "ECO_SLVT_SHARE": "eco", "ECO_BUFFERS": "eco", "ECO_SPLIT_BUFFER": "eco", "ECO_SPLIT_SPAN_MIN": "eco", "ECO_RECOVER_TCL": "eco", "ECO_RECOVER_THRESHOLDS": "eco", "ECO_RECOVER_SETUP_MARGIN": "eco"}
def stage(name):
    if name == "SDC_FILE":
        return "synth"
    if name in own:
        return own[name]
    if name in stitching:
        return "place"
    stages = known.get(name, {}).get("stages", [])
    if "All stages" in stages or "synth" in stages or name in synthesis:
        return "yosys"
    if not stages or "floorplan" in stages:
        return "floorplan"
    if "place" in stages:
        return "detail" if detail.search(name) else "place"
    for name in later:
        if name in stages:
            return name
    return None
# Files that the flow writes, such as the clock period that synthesis leaves,
# appear between runs and must not change a key.
work = os.path.abspath(values.get("WORK_HOME", os.path.join(project, "build")))
digests = {name: hashlib.sha1() for name in order}
digests["yosys"].update(synth_dont_use.encode())
digests["eco"].update(eco_vt.encode())
for name in sorted(values):
    if volatile.match(name) or stage(name) is None:
        continue
    digest = digests[stage(name)]
    # Paths inside the checkout and the work folder are keyed relative to
    # them, so one build folder serves any checkout of the same commit.
    value = re.sub(re.escape(work) + r"(?=/|\s|'|\"|$$)", "<work>", values[name])
    value = re.sub(re.escape(project) + r"(?=/|\s|'|\"|$$)", "<project>", value)
    digest.update(f"{name}={value}\n".encode())
    words = values[name].strip("'\"").split()
    if name == "SDC_FILE":
        folder = os.path.dirname(words[0])
        words = sorted(os.path.join(folder, file) for file in os.listdir(folder))
    for word in words:
        path = os.path.abspath(word)
        if path.startswith(work + os.sep):
            continue
        if path.startswith(project + os.sep) and os.path.isfile(path):
            digest.update(open(path, "rb").read())
key = ""
for name in order:
    digests[name].update(key.encode())
    key = digests[name].hexdigest()
    print(name, key)
endef
export FLOW_KEY_PROGRAM

# Run a stage unless its key is the one last built
# $(1) stage, $(2) this and later stages, $(3) commands
define flow_stage
@key=$$(grep '^$(1) ' $(FLOW_KEYS) | cut -d ' ' -f 2); \
if [ -n "$$key" ] && [ "$$key" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
  echo "flow: $(1) is up to date"; \
else \
  echo "flow: running $(1)"; \
  rm -f $(addprefix $(FLOW_STAMPS)/,$(2)); \
  $(3) && echo $$key > $(FLOW_STAMPS)/$(1); \
fi
endef

.PHONY: flow-keys synth floorplan global-place place cts grt route final eco flow-ci early

flow-keys:
	@mkdir -p $(FLOW_STAMPS)
	@$(ORFS_PLACE) -s --eval 'flow-values: ; $$(file >$(FLOW_STAMPS)/values,$$(ISSUE_VARIABLES))@true' flow-values
	@$(PYTHON_EXE) -c "$$FLOW_KEY_PROGRAM" $(FLOW_STAMPS)/values $(FLOW_HOME) $(CURDIR) '$(FLOW_SYNTH_DONT_USE)' '$(ECO_VT)' '$(FLOW_STAGES)' > $(FLOW_KEYS)

# Synthesize, then load the netlist with the SDC
synth: flow-keys
	$(call flow_stage,yosys,$(call flow_from,yosys,$(FLOW_STAGES)),$(ORFS_SYNTH) do-yosys-canonicalize do-yosys)
	$(call flow_stage,synth,$(call flow_from,synth,$(FLOW_STAGES)),cp $$(sed -n 's/^ *SDC_FILE=//p' $(FLOW_STAMPS)/values) $(FLOW_RESULTS)/1_2_yosys.sdc && $(ORFS_SYNTH) do-1_synth)

# Build the floorplan, with scan flops, macros, taps and grid
floorplan: synth
	$(call flow_stage,floorplan,$(call flow_from,floorplan,$(FLOW_STAGES)),$(ORFS_PLACE) do-floorplan)

# Place globally and stitch the scan chains
global-place: floorplan
	$(call flow_stage,place,$(call flow_from,place,$(FLOW_STAGES)),$(ORFS_PLACE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# Repair, place in detail and repair timing
place: global-place
	$(call flow_stage,detail,$(call flow_from,detail,$(FLOW_STAGES)),$(ORFS_PLACE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Build the clock trees and repair timing on them
cts: place
	$(call flow_stage,cts,$(call flow_from,cts,$(FLOW_STAGES)),$(ORFS_PLACE) do-4_1_cts do-4_cts)

# Route globally, repair and fix antennas
grt: cts
	$(call flow_stage,grt,$(call flow_from,grt,$(FLOW_STAGES)),$(ORFS_PLACE) do-5_1_grt)

# Route in detail and fill the rows
route: grt
	$(call flow_stage,route,$(call flow_from,route,$(FLOW_STAGES)),$(ORFS_PLACE) NUM_CORES=$(FLOW_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Extract, report and stream out
final: route
	$(call flow_stage,final,$(call flow_from,final,$(FLOW_STAGES)),$(ORFS_PLACE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds elapsed)

# Repair the routed design and stream it again
# The ECO runs in a flow variant of its own, which starts from copies of the
# routed results, so the flow's final database stays as it was. Extraction
# runs in a session of its own (flow/eco_extract.tcl). The swap session
# (flow/eco_swap.tcl) writes 6_1_fill.odb with the routing as it was, and
# leaves eco_repair beside it only when violations remain and ECO_BUFFERS is
# 1. Only then do the buffer repair (flow/eco.tcl) and detailed routing run,
# the routing on the machine's routing thread count, since it runs alone.
ORFS_ECO = $(ORFS_PLACE) ASAP7_USE_VT='$(ECO_VT)' FLOW_VARIANT=$(ECO_VARIANT)
ECO_ROUTE = $(ORFS_ECO) NUM_CORES=$(FLOW_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=7_4_eco_route \
  && test -f $(ECO_RESULTS)/6_1_fill.odb
ECO_BUFFER_REPAIR = if [ -f $(ECO_RESULTS)/eco_repair ]; then \
  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_3_eco && $(ECO_ROUTE); \
  else echo "flow: eco keeps the swapped design without buffer repair or routing"; fi
eco: final
	$(call flow_stage,eco,$(call flow_from,eco,$(FLOW_STAGES)),rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/sabah_lsu/$(ECO_VARIANT) $(FLOW_WORK)/reports/asap7/sabah_lsu/$(ECO_VARIANT) && mkdir -p $(FLOW_WORK)/objects/asap7/sabah_lsu/$(ECO_VARIANT) && cp -r $(FLOW_WORK)/objects/asap7/sabah_lsu/$(FLOW_VARIANT)/. $(FLOW_WORK)/objects/asap7/sabah_lsu/$(ECO_VARIANT)/ && cp $(addprefix $(FLOW_RESULTS)/,6_final.odb 6_final.sdc 5_route.sdc 1_2_yosys.v) $(ECO_RESULTS)/ && $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=7_1_eco_extract && $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=7_2_eco_swap && test -f $(ECO_RESULTS)/6_1_fill.odb && { $(ECO_BUFFER_REPAIR); } && $(ORFS_ECO) do-6_final.sdc do-6_report do-gds)

# Check the globally placed design as CI does
flow-ci: global-place
	$(ORFS_PLACE) run RUN_SCRIPT=$(CURDIR)/flow/place_check.tcl RUN_LOG_NAME_STEM=3_9_place_check

# Judge constraints and taps on the placed database
early: global-place
	@database=$(FLOW_RESULTS)/3_3_place_gp.odb; \
	if [ "$$(grep '^detail ' $(FLOW_KEYS) | cut -d ' ' -f 2)" = "$$(cat $(FLOW_STAMPS)/detail 2>/dev/null)" ]; then \
	  database=$(FLOW_RESULTS)/3_place.odb; \
	fi; \
	echo "early: $$database"; \
	signoff run signoff/sabah_lsu.toml --early $$database --out build/signoff/early -j $(FLOW_THREADS)
