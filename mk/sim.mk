# Testbench runs through the sign-off tool

BENCH_CONFIG = signoff/sabah_lsu.toml
BENCH_OUT = build/bench
BENCH_CORES ?= 3

.PHONY: test-bench bench-coverage bench-mutants

# Build the bench on the RTL and run every entry of design.json
test-bench:
	signoff run $(BENCH_CONFIG) --only design,bench -j $(BENCH_CORES) --out $(BENCH_OUT)/signoff

# Measure line and branch coverage over all runs
bench-coverage:
	signoff run $(BENCH_CONFIG) --only coverage -j $(BENCH_CORES) --out $(BENCH_OUT)/coverage

# Count the mutants that the runs catch
bench-mutants:
	signoff run $(BENCH_CONFIG) --only mutants -j $(BENCH_CORES) --out $(BENCH_OUT)/mutants
