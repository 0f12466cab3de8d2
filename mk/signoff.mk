# Full build and sign-off
#
# The flow runs from the sources to GDS, then the sign-off command and the
# project's own layout and netlist scripts, counted as the CI set is.

SIGNOFF_OUT = build/signoff/full
SIGNOFF_STEPS = signoff-run clock-report layout-report leakage-report scan-shift four-state

.PHONY: signoff signoff-run

# Sign off the ECO stage's layout, or the flow's with SIGNOFF_LAYOUT=$(FLOW_VARIANT)
# On route4 the ECO's swaps took setup from -3.3 to +6.5 ps and changed no
# other figure (runs/route4.rst).
SIGNOFF_LAYOUT ?= $(ECO_VARIANT)
SIGNOFF_RESULTS = $(FLOW_WORK)/results/asap7/sabah_lsu/$(SIGNOFF_LAYOUT)
SIGNOFF_STAGE = $(if $(filter $(ECO_VARIANT),$(SIGNOFF_LAYOUT)),eco,final)

signoff: $(SIGNOFF_STAGE)
	$(call run_steps,signoff,$(SIGNOFF_STEPS),REPORT_DATABASE=$(SIGNOFF_RESULTS)/6_final.odb GATE_NETLIST=$(SIGNOFF_RESULTS)/6_final.v)

# Judge the routed design in every mode and corner
# SIGNOFF_FLAGS passes --record (figures into runs/signoff.csv) or --release.
SIGNOFF_FLAGS ?=
signoff-run: $(SIGNOFF_STAGE)
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) -D layout=$(SIGNOFF_LAYOUT) --out $(SIGNOFF_OUT) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS)
