# Full build and sign-off
#
# The flow runs from the sources to GDS, then the sign-off command and the
# project's own layout and netlist scripts, counted as the CI set is.

SIGNOFF_OUT = build/signoff/full
SIGNOFF_STEPS = signoff-run clock-report layout-report scan-shift four-state

.PHONY: signoff signoff-run

signoff: final
	$(call run_steps,signoff,$(SIGNOFF_STEPS))

# Judge the routed design in every mode and corner
signoff-run: final
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(FLOW_THREADS)
