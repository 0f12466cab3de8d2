# Clock and layout reports of a routed run

REPORT_DATABASE ?= $(SIGNOFF_RESULTS)/6_final.odb
REPORT_PARASITICS ?= $(wildcard $(basename $(REPORT_DATABASE)).spef)
REPORT_FOLDER = $(CURDIR)/build/reports

.PHONY: clock-report layout-report leakage-report report-bad flavour-picture layout-picture placement-picture clock-tree-picture

# Measure insertion delay and skew at SS and FF, and check the clk tree
# Without a SPEF beside the database the script extracts the routed wires.
clock-report:
	@mkdir -p $(REPORT_FOLDER)
	REPORT_ODB=$(REPORT_DATABASE) REPORT_SPEF='$(REPORT_PARASITICS)' REPORT_OUT=$(REPORT_FOLDER)/clock_report.rpt \
	  openroad -no_init -threads 4 -exit scripts/clock_report.tcl

# Count SLVT cells, judge the staging fence and the utilization
layout-report:
	@mkdir -p $(REPORT_FOLDER)
	REPORT_ODB=$(REPORT_DATABASE) REPORT_OUT=$(REPORT_FOLDER)/layout_report.rpt \
	  openroad -no_init -threads 4 -exit scripts/layout_report.tcl

# Show both reports failing on broken copies of the same run
report-bad:
	REPORT_ODB=$(REPORT_DATABASE) REPORT_SPEF='$(REPORT_PARASITICS)' REPORT_WORK=$(REPORT_FOLDER)/bad \
	  tests/report_bad.sh

# Draw the streamed layout
LAYOUT_GDS ?= $(SIGNOFF_RESULTS)/6_final.gds
LAYOUT_PICTURE ?= $(REPORT_FOLDER)/layout.png
layout-picture:
	@mkdir -p $(REPORT_FOLDER)
	klayout -zz -r scripts/layout_picture.py -rd gds=$(LAYOUT_GDS) -rd out=$(LAYOUT_PICTURE)

# Draw the placed cells by unit, full size and small
LAYOUT_PLACEMENT_DATABASE ?= $(FLOW_RESULTS)/3_place.odb
LAYOUT_PLACEMENT_PICTURE ?= $(REPORT_FOLDER)/placement.png
LAYOUT_PLACEMENT_SMALL ?= $(REPORT_FOLDER)/placement_small.png
placement-picture:
	@mkdir -p $(dir $(LAYOUT_PLACEMENT_PICTURE) $(LAYOUT_PLACEMENT_SMALL))
	PICTURE_ODB=$(LAYOUT_PLACEMENT_DATABASE) PICTURE_DATA=$(basename $(LAYOUT_PLACEMENT_PICTURE)).tsv \
	  openroad -no_init -threads 2 -exit scripts/placement_picture.tcl
	klayout -zz -r scripts/placement_picture.py -rd data=$(basename $(LAYOUT_PLACEMENT_PICTURE)).tsv \
	  -rd out=$(LAYOUT_PLACEMENT_PICTURE) -rd small=$(LAYOUT_PLACEMENT_SMALL)

# Draw the clk tree's cells by level over the other cells
LAYOUT_TREE_DATABASE ?= $(FLOW_RESULTS)/4_cts.odb
LAYOUT_TREE_PICTURE ?= $(REPORT_FOLDER)/clock_tree.png
clock-tree-picture:
	@mkdir -p $(dir $(LAYOUT_TREE_PICTURE))
	PICTURE_ODB=$(LAYOUT_TREE_DATABASE) PICTURE_DATA=$(basename $(LAYOUT_TREE_PICTURE)).tsv PICTURE_UNITS=clock \
	  openroad -no_init -threads 2 -exit scripts/placement_picture.tcl
	klayout -zz -r scripts/placement_picture.py -rd data=$(basename $(LAYOUT_TREE_PICTURE)).tsv \
	  -rd out=$(LAYOUT_TREE_PICTURE) -rd top="other cells" -rd grow=0.6

# Sum the standard-cell leakage at SS and TT, by flavour, class and unit
# At SS the report also counts the cells by setup slack, on the SPEF when
# one is given and otherwise on the routed wires. The total at SS is held to
# half of release 1.1's 1,139.9 uW (runs/leakage_baseline.rst).
LEAKAGE_MAX_UW ?= 569.95
leakage-report:
	@mkdir -p $(REPORT_FOLDER)
	@status=0; for corner in SS TT; do \
	  REPORT_ODB=$(REPORT_DATABASE) REPORT_SPEF='$(REPORT_PARASITICS)' LEAKAGE_CORNER=$$corner \
	  LEAKAGE_MAX_UW=$$( [ $$corner = SS ] && echo '$(LEAKAGE_MAX_UW)' ) REPORT_OUT=$(REPORT_FOLDER)/leakage_$$corner.rpt \
	  openroad -no_init -threads 4 -exit scripts/leakage_report.tcl || status=1; \
	done; exit $$status

# Draw the cells by threshold flavour
LAYOUT_FLAVOUR_DATABASE ?= $(SIGNOFF_RESULTS)/6_final.odb
LAYOUT_FLAVOUR_PICTURE ?= $(REPORT_FOLDER)/flavour.png
flavour-picture:
	@mkdir -p $(dir $(LAYOUT_FLAVOUR_PICTURE))
	PICTURE_ODB=$(LAYOUT_FLAVOUR_DATABASE) PICTURE_DATA=$(basename $(LAYOUT_FLAVOUR_PICTURE)).tsv PICTURE_UNITS=flavour \
	  openroad -no_init -threads 2 -exit scripts/placement_picture.tcl
	klayout -zz -r scripts/placement_picture.py -rd data=$(basename $(LAYOUT_FLAVOUR_PICTURE)).tsv \
	  -rd out=$(LAYOUT_FLAVOUR_PICTURE) -rd top="macros"
