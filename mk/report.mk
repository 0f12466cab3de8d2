# Clock and layout reports of a routed run

REPORT_DATABASE ?= $(SIGNOFF_RESULTS)/6_final.odb
REPORT_PARASITICS ?= $(wildcard $(basename $(REPORT_DATABASE)).spef)
REPORT_FOLDER = $(CURDIR)/build/reports

.PHONY: clock-report layout-report report-bad layout-picture

# Measure insertion delay and skew at SS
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
