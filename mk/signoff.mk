# Full build and sign-off
#
# The flow runs from the sources to GDS, then the sign-off command and the
# project's own layout and netlist scripts. Each step runs even when an
# earlier one failed, and the summary line counts them.

SIGNOFF_OUT = build/signoff/full
SIGNOFF_STEPS = signoff-run clock-report layout-report scan-shift four-state

.PHONY: signoff signoff-run

signoff: final
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "== $$step passed"; \
	  else failed=$$((failed+1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Judge the routed design in every mode and corner
signoff-run: final
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(FLOW_THREADS)
