# CI test set
#
# Each step runs even when an earlier one failed, and the summary line counts
# them, so one red step does not hide the others.

TEST_STEPS = test-function bench-long flow-ci early check-layout check-layout-bad

.PHONY: test $(TEST_STEPS)

# $(call run_steps,NAME,STEPS): make each step, then count the passed ones
define run_steps
@passed=0; failed=0; \
for step in $(2); do \
  echo "== $$step"; \
  if $(MAKE) --no-print-directory $$step $(3); then passed=$$((passed+1)); echo "== $$step passed"; \
  else failed=$$((failed+1)); echo "== $$step FAILED"; fi; \
done; \
echo "$(1): $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

test:
	$(call run_steps,test,$(TEST_STEPS))

SIGNOFF_CONFIG = signoff/sabah_lsu.toml
FUNCTION_CHECKS = lock,design,bench,mutants,coverage

test-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff/function -j 8

# Hold the globally placed design to the floorplan and scan targets
CHECK_DATABASE = $(FLOW_RESULTS)/3_3_place_gp.odb

check-layout: global-place
	RESULTS_DIR=$(FLOW_RESULTS) LAYOUT_ODB=$(CHECK_DATABASE) openroad -no_init -exit scripts/check_layout.tcl

# Show the layout check failing on broken copies of the same database
check-layout-bad: global-place
	RESULTS_DIR=$(FLOW_RESULTS) LAYOUT_ODB=$(CHECK_DATABASE) CHECK_WORK=$(CURDIR)/build/check_layout_bad tests/check_layout_bad.sh
