# Gate-level simulations

GATE_NETLIST ?= $(SIGNOFF_RESULTS)/6_final.v
GATE_WORK = $(CURDIR)/build/gate
GATE_ODB ?= $(FLOW_RESULTS)/3_place.odb

.PHONY: scan-shift four-state gate-bad gate-netlist

# Shift patterns through every scan chain
scan-shift:
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(GATE_NETLIST) --out $(GATE_WORK)/scan_shift

# Reset from an unknown start and look for unknown control outputs
four-state:
	$(PYTHON_EXE) scripts/four_state.py --netlist $(GATE_NETLIST) --out $(GATE_WORK)/four_state

# Show both failing on broken copies of the same netlist
gate-bad:
	$(PYTHON_EXE) tests/gate_bad.py --netlist $(GATE_NETLIST) --out $(GATE_WORK)/bad

# Write a netlist from an earlier database, for use as GATE_NETLIST
gate-netlist:
	@mkdir -p $(GATE_WORK)/netlist
	GATE_ODB=$(GATE_ODB) GATE_OUT=$(GATE_WORK)/netlist/$(basename $(notdir $(GATE_ODB))).v openroad -no_init -exit scripts/write_netlist.tcl
