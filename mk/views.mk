# Hand-off views

# The views come from the layout that make signoff judges, with the SPEF that
# its sign-off run extracted
VIEWS_RESULTS ?= $(SIGNOFF_RESULTS)
VIEWS_SPEF ?= $(CURDIR)/$(SIGNOFF_OUT)/parasitics
VIEWS_SIGNOFF ?= $(CURDIR)/$(SIGNOFF_OUT)
VIEWS_OUT ?= $(CURDIR)/build/views
VIEWS_THREADS = 2
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_LOGS = $(VIEWS_OUT)/logs
VIEWS_RUN = env VIEWS_ODB=$(VIEWS_ODB) VIEWS_FLOW_CONFIG=$(CURDIR)/flow/config.mk
OPENROAD_VIEWS = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_SCRIPTS = scripts/views/views_lib.tcl
VIEWS_CONSTRAINTS = constraints/sabah_lsu_clocks.tcl constraints/sabah_lsu_ports.tcl

# Liberty name and sign-off SPEF of each corner
VIEWS_LIB_SS = sabah_lsu_ss_0p63v_100c
VIEWS_LIB_FF = sabah_lsu_ff_0p77v_0c

VIEWS_FILES = $(VIEWS_OUT)/gds/sabah_lsu.gds $(VIEWS_OUT)/lef/sabah_lsu.lef \
  $(VIEWS_OUT)/lib/$(VIEWS_LIB_SS).lib $(VIEWS_OUT)/lib/$(VIEWS_LIB_FF).lib \
  $(VIEWS_OUT)/netlist/sabah_lsu.v $(VIEWS_OUT)/spef/sabah_lsu_ss.spef $(VIEWS_OUT)/spef/sabah_lsu_ff.spef \
  $(VIEWS_OUT)/sdc/sabah_lsu_func.sdc $(VIEWS_OUT)/sdc/sabah_lsu_shift.sdc

.PHONY: views views-check views-bad

views: $(VIEWS_FILES)
	@echo "views: $(VIEWS_OUT) from $(VIEWS_ODB) and $(VIEWS_SPEF)"

# Copy the streamed layout
$(VIEWS_OUT)/gds/sabah_lsu.gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Flatten each mode's SDC as sign-off sources it
$(VIEWS_OUT)/sdc/sabah_lsu_%.sdc: constraints/sabah_lsu_%.sdc $(VIEWS_CONSTRAINTS) scripts/views/flatten_sdc.py
	$(PYTHON_EXE) scripts/views/flatten_sdc.py --sdc $< --out $@

# Drop the port drivers for the timing models
$(VIEWS_OUT)/work/sabah_lsu_func_undriven.sdc: constraints/sabah_lsu_func.sdc $(VIEWS_CONSTRAINTS) scripts/views/flatten_sdc.py
	$(PYTHON_EXE) scripts/views/flatten_sdc.py --sdc $< --out $@ --no-driver

# Write the abstract and rewrite its obstructions
$(VIEWS_OUT)/lef/sabah_lsu.lef: $(VIEWS_ODB) scripts/views/write_lef.tcl scripts/views/abstract_lef.py $(VIEWS_SCRIPTS)
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_OUT)/work
	$(VIEWS_RUN) VIEWS_RAW_LEF=$(VIEWS_OUT)/work/sabah_lsu_tool.lef VIEWS_SHAPES=$(VIEWS_OUT)/work/shapes.txt VIEWS_EDGE_BAND_UM=2.0 \
	  $(OPENROAD_VIEWS) scripts/views/write_lef.tcl > $(VIEWS_LOGS)/lef.log 2>&1 || { tail -3 $(VIEWS_LOGS)/lef.log; exit 1; }
	@tail -1 $(VIEWS_LOGS)/lef.log
	$(PYTHON_EXE) scripts/views/abstract_lef.py --raw $(VIEWS_OUT)/work/sabah_lsu_tool.lef --shapes $(VIEWS_OUT)/work/shapes.txt --odb $(VIEWS_ODB) --out $@

# Write the netlist with the SPEF's names
$(VIEWS_OUT)/netlist/sabah_lsu.v: $(VIEWS_ODB) $(VIEWS_SPEF)/SS.spef scripts/views/write_netlist.tcl $(VIEWS_SCRIPTS)
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_RUN) VIEWS_SPEF_FILE=$(VIEWS_SPEF)/SS.spef VIEWS_OUT=$@ \
	  $(OPENROAD_VIEWS) scripts/views/write_netlist.tcl > $(VIEWS_LOGS)/netlist.log 2>&1 || { tail -3 $(VIEWS_LOGS)/netlist.log; exit 1; }
	@tail -1 $(VIEWS_LOGS)/netlist.log

# Characterize each corner in a session of its own, and copy its SPEF
# The Liberty view takes the outline's area from the abstract and the
# block's leakage from the leakage report at its corner.
# $(1) corner, $(2) Liberty name, $(3) SPEF name
define views_corner
$(VIEWS_OUT)/spef/$(3).spef: $(VIEWS_SPEF)/$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@

# The block's leakage at the corner, from the project's leakage report
$(VIEWS_OUT)/work/leakage_$(1).rpt: $(VIEWS_ODB) $(VIEWS_SPEF)/$(1).spef scripts/leakage_report.tcl scripts/report_lib.tcl
	@mkdir -p $(VIEWS_LOGS) $$(@D)
	REPORT_ODB=$(VIEWS_ODB) REPORT_SPEF=$(VIEWS_SPEF)/$(1).spef LEAKAGE_CORNER=$(1) REPORT_OUT=$(VIEWS_OUT)/work/leakage_$(1).tmp \
	  openroad -no_init -threads $(VIEWS_THREADS) -exit scripts/leakage_report.tcl > $(VIEWS_LOGS)/leakage_$(1).log 2>&1 || { tail -3 $(VIEWS_LOGS)/leakage_$(1).log; exit 1; }
	mv $(VIEWS_OUT)/work/leakage_$(1).tmp $$@

$(VIEWS_OUT)/lib/$(2).lib: $(VIEWS_ODB) $(VIEWS_SPEF)/$(1).spef $(VIEWS_OUT)/work/sabah_lsu_func_undriven.sdc scripts/views/write_liberty.tcl scripts/views/liberty_supply.py $(VIEWS_SCRIPTS) \
  $(VIEWS_OUT)/work/leakage_$(1).rpt $(VIEWS_OUT)/lef/sabah_lsu.lef
	@mkdir -p $(VIEWS_LOGS) $$(@D)
	$(VIEWS_RUN) VIEWS_CORNER=$(1) VIEWS_SPEF_FILE=$(VIEWS_SPEF)/$(1).spef VIEWS_SDC=$(VIEWS_OUT)/work/sabah_lsu_func_undriven.sdc \
	  VIEWS_LIBRARY=$(2) VIEWS_OUT=$(VIEWS_OUT)/work/$(2)_tool.lib \
	  $(OPENROAD_VIEWS) scripts/views/write_liberty.tcl > $(VIEWS_LOGS)/lib_$(1).log 2>&1 || { tail -3 $(VIEWS_LOGS)/lib_$(1).log; exit 1; }
	@grep '^views:' $(VIEWS_LOGS)/lib_$(1).log
	$(PYTHON_EXE) scripts/views/liberty_supply.py --raw $(VIEWS_OUT)/work/$(2)_tool.lib --out $$@ \
	  --corner $(1) --leakage-report $(VIEWS_OUT)/work/leakage_$(1).rpt --lef $(VIEWS_OUT)/lef/sabah_lsu.lef
endef
$(eval $(call views_corner,SS,$(VIEWS_LIB_SS),sabah_lsu_ss))
$(eval $(call views_corner,FF,$(VIEWS_LIB_FF),sabah_lsu_ff))

# Hold the views to the routed design
VIEWS_CHECK = $(PYTHON_EXE) scripts/views/check_views.py --odb $(VIEWS_ODB) --gds $(VIEWS_RESULTS)/6_final.gds \
  --flow-config $(CURDIR)/flow/config.mk --func-sdc constraints/sabah_lsu_func.sdc \
  --clock-report $(REPORT_FOLDER)/clock_report.rpt --signoff-timing $(VIEWS_SIGNOFF)/timing --threads $(VIEWS_THREADS) \
  --leakage-reports $(VIEWS_OUT)/work --signoff-leakage $(REPORT_FOLDER)/leakage_SS.rpt

views-check: views
	$(VIEWS_CHECK) --views $(VIEWS_OUT) --out $(VIEWS_OUT)/check

# Show the check failing on broken views
# The cases reuse the routed measurements of the last views-check.
views-bad: views
	VIEWS_OUT=$(VIEWS_OUT) VIEWS_CHECK='$(VIEWS_CHECK)' VIEWS_LIB_SS=$(VIEWS_LIB_SS) VIEWS_LIB_FF=$(VIEWS_LIB_FF) tests/views_bad.sh

# Print the integration guide's tables from the views
# The summary only reads an existing views folder, so it never starts a rebuild.
.PHONY: views-summary views-summary-bad
VIEWS_RUN_NAME ?=
views-summary:
	$(if $(VIEWS_RUN_NAME),,$(error VIEWS_RUN_NAME must name the run of the views, such as route3))
	$(PYTHON_EXE) scripts/views/summarize_views.py --views $(VIEWS_OUT) --run $(VIEWS_RUN_NAME) > $(VIEWS_OUT)/summary.rst.tmp
	mv $(VIEWS_OUT)/summary.rst.tmp $(VIEWS_OUT)/summary.rst
	@echo "views-summary: $(VIEWS_OUT)/summary.rst"

# Show the summary failing on broken views
views-summary-bad:
	VIEWS_OUT=$(VIEWS_OUT) PYTHON_EXE=$(PYTHON_EXE) tests/summarize_views_bad.sh
