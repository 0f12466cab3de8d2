# Murphi models

MODEL_DIR = build/model
MODEL_THREADS = 2
MODEL_TIMEOUT = 300
MODEL_FLAGS = --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering
MODEL_CFLAGS = -O2 -mcx16
MODEL_NAMES = lsu_messages lsu_pipeline
MESSAGE_FAULTS = 1 2
PIPELINE_FAULTS = 1 2 3 4 5 6

.PHONY: model model-faults

# Run both models, failing on an error, a time-out or a missing pass line
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model: building $$name"; \
	  rumur $(MODEL_FLAGS) --output $(MODEL_DIR)/$$name.c model/$$name.m || { failed=1; continue; }; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || { failed=1; continue; }; \
	  echo "model: running $$name (limit $(MODEL_TIMEOUT) s)"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name FAILED, no result after $(MODEL_TIMEOUT) s"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_DIR)/$$name.log"; \
	    grep -E 'failed|deadlock|read of|error' $(MODEL_DIR)/$$name.log | head -3; failed=1; \
	  else \
	    echo "model: $$name passed, $$states, $$seconds s"; \
	  fi; \
	done; \
	test $$failed -eq 0

# Run every seeded fault, failing unless each is caught
model-faults:
	@command -v rumur > /dev/null || { echo "model-faults: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@missed=0; \
	for case in $(addprefix lsu_messages:,$(MESSAGE_FAULTS)) $(addprefix lsu_pipeline:,$(PIPELINE_FAULTS)); do \
	  name=$${case%:*}; fault=$${case#*:}; variant=$(MODEL_DIR)/$${name}_fault$$fault; \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" model/$$name.m > $$variant.m; \
	  if ! grep -q "^  FAULT: $$fault;" $$variant.m; then \
	    echo "model-faults: $$name has no FAULT constant"; missed=1; continue; \
	  fi; \
	  rumur $(MODEL_FLAGS) --output $$variant.c $$variant.m > /dev/null || { missed=1; continue; }; \
	  cc $(MODEL_CFLAGS) -o $$variant $$variant.c -lpthread || { missed=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1; \
	  status=$$?; \
	  finding=$$(grep -iE 'assertion failed|invariant .* failed|^[[:space:]]*deadlock|liveness property .* violated' $$variant.log | grep -v constraints | head -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 1 ] && grep -q 'error(s) found' $$variant.log && [ -n "$$finding" ]; then \
	    echo "model-faults: $$name fault $$fault caught: $$finding"; \
	  else \
	    echo "model-faults: $$name fault $$fault MISSED (exit $$status)"; missed=1; \
	  fi; \
	done; \
	test $$missed -eq 0
