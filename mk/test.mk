# CI test set
#
# The function checks and the flow's checks run side by side in two groups,
# each group's steps in order, and each step runs even when an earlier one
# failed. Each group's log is printed when it ends, and the summary line
# counts the steps of both, so one red step does not hide the others.

TEST_FUNCTION_STEPS = test-function bench-long bench-misses
TEST_FLOW_STEPS = flow-ci early check-layout check-layout-bad
TEST_LOGS = $(CURDIR)/build/test

.PHONY: test test-group $(TEST_FUNCTION_STEPS) $(TEST_FLOW_STEPS)

# $(call run_steps,NAME,STEPS,ARGS,COUNTS): make each step, then count the
# passed ones, and write the counts to the file COUNTS where it is given
define run_steps
@passed=0; failed=0; \
for step in $(2); do \
  echo "== $$step"; \
  if $(MAKE) --no-print-directory $$step $(3); then passed=$$((passed+1)); echo "== $$step passed"; \
  else failed=$$((failed+1)); echo "== $$step FAILED"; fi; \
done; \
echo "$(1): $$passed passed, $$failed failed"; \
$(if $(4),echo "$$passed $$failed" > $(4);) \
test $$failed -eq 0
endef

test-group:
	$(call run_steps,$(TEST_GROUP),$(TEST_STEPS),,$(TEST_LOGS)/$(TEST_GROUP).counts)

test:
	@rm -rf $(TEST_LOGS) && mkdir -p $(TEST_LOGS)
	@$(MAKE) --no-print-directory test-group TEST_GROUP=function TEST_STEPS='$(TEST_FUNCTION_STEPS)' \
	  > $(TEST_LOGS)/function.log 2>&1 & \
	$(MAKE) --no-print-directory test-group TEST_GROUP=flow TEST_STEPS='$(TEST_FLOW_STEPS)' \
	  > $(TEST_LOGS)/flow.log 2>&1; \
	wait; \
	cat $(TEST_LOGS)/function.log $(TEST_LOGS)/flow.log; \
	passed=0; failed=0; \
	for group in function flow; do \
	  if [ -f $(TEST_LOGS)/$$group.counts ]; then read p f < $(TEST_LOGS)/$$group.counts; \
	  else echo "== $$group group ended without its counts"; p=0; f=1; fi; \
	  passed=$$((passed+p)); failed=$$((failed+f)); \
	done; \
	echo "test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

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
