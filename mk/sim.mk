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

# Long bench runs, outside the sign-off's set
# The counters run sends a million stray L1 responses, so that the dropped
# response counter passes bit 20. It is too long for the sign-off's bench,
# whose runs the mutant and gate simulations repeat many times. Set
# LONG_BENCH_RTL to run the bench on a copy of the RTL, and LONG_BENCH_RUNS
# to choose other tests, and LONG_BENCH_TB to use a patched copy of tb/.
LONG_BENCH_OUT ?= build/bench/long
LONG_BENCH_RTL ?= rtl
LONG_BENCH_TB ?= tb
LONG_BENCH_RUNS ?= counters
LONG_BENCH_LIST := $(shell $(or $(PYTHON_EXE),python3) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' design.json)
LONG_BENCH_SOURCES = models/fakeram7_64x256.sv models/fakeregfile_128x64.sv $(LONG_BENCH_TB)/gate_cells.v \
  $(patsubst tb/%,$(LONG_BENCH_TB)/%,$(patsubst rtl/%,$(LONG_BENCH_RTL)/%,$(LONG_BENCH_LIST)))
LONG_BENCH_FLAGS = --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000

# Move the largest C++ files to the classes compiled without optimization
# Verilator inlines every task of the bench into one function of about 140,000
# lines, on which GCC at -O1 runs for over 15 minutes.
define LONG_BENCH_SLOW_PROGRAM
import os, re, sys
classes = sys.argv[1]
folder = os.path.dirname(classes)
text = open(classes).read()
fast = re.search(r"^VM_CLASSES_FAST \+= \\\n((?:[ \t]+\S+ \\\n)*)", text, re.M)
slow = re.search(r"^VM_CLASSES_SLOW \+= \\\n", text, re.M)
if not fast or not slow:
    sys.exit("bench-long: no class lists in " + classes)
for line in re.findall(r"^[ \t]+\S+ \\\n", fast.group(1), re.M):
    name = line.split()[0]
    if os.path.getsize(os.path.join(folder, name + ".cpp")) > 4000000:
        print("bench-long: compiling " + name + " without optimization")
        text = text.replace(line, "", 1)
        text = text.replace(slow.group(0), slow.group(0) + line, 1)
open(classes, "w").write(text)
endef
export LONG_BENCH_SLOW_PROGRAM

.PHONY: bench-long

# Build the bench and pass each run only on BENCH PASS as its last line
bench-long:
	@mkdir -p $(LONG_BENCH_OUT)
	@echo "bench-long: building the bench on $(LONG_BENCH_RTL) in $(LONG_BENCH_OUT)"
	@verilator $(LONG_BENCH_FLAGS) --Mdir $(LONG_BENCH_OUT)/obj --top-module sabah_lsu_tb -o bench \
	  -I$(LONG_BENCH_RTL) -I$(LONG_BENCH_TB) $(LONG_BENCH_SOURCES) > $(LONG_BENCH_OUT)/build.log 2>&1 \
	  || { echo "bench-long: FAIL, Verilator stopped, see $(LONG_BENCH_OUT)/build.log"; exit 1; }
	@$(or $(PYTHON_EXE),python3) -c "$$LONG_BENCH_SLOW_PROGRAM" $(LONG_BENCH_OUT)/obj/Vsabah_lsu_tb_classes.mk
	@$(MAKE) -s -C $(LONG_BENCH_OUT)/obj -f Vsabah_lsu_tb.mk -j $(BENCH_CORES) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  >> $(LONG_BENCH_OUT)/build.log 2>&1 \
	  || { echo "bench-long: FAIL, the C++ build stopped, see $(LONG_BENCH_OUT)/build.log"; exit 1; }
	@failed=0; \
	for run in $(LONG_BENCH_RUNS); do \
	  log=$(LONG_BENCH_OUT)/run.$$run.log; \
	  echo "bench-long: running test=$$run"; \
	  $(LONG_BENCH_OUT)/obj/bench +test=$$run +period_ns=1 > $$log 2>&1; \
	  last=$$(grep -v "^- " $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    echo "bench-long: test=$$run passed, $$(grep '^SUMMARY' $$log)"; \
	  else \
	    echo "bench-long: test=$$run FAILED, see $$log"; grep -m 3 "ERROR\|BENCH FAIL\|%Error" $$log; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Issue rate of loads on new lines, on a patched copy of the bench
# The bench is locked for the sign-off, so this test is kept as a patch and
# applied to a copy. It fails below one half-warp every two cycles at the
# constant L1 latencies of doc/interface.rst, and prints the other figures.
MISSES_OUT ?= build/bench/misses

.PHONY: bench-misses

bench-misses:
	@rm -rf $(MISSES_OUT)/tb && mkdir -p $(MISSES_OUT)
	@cp -r tb $(MISSES_OUT)/tb
	@patch -s -p1 -d $(MISSES_OUT) < tests/cases/bench_misses.patch \
	  || { echo "bench-misses: FAIL, the patch does not apply to tb/"; exit 1; }
	@$(MAKE) --no-print-directory bench-long LONG_BENCH_TB=$(MISSES_OUT)/tb LONG_BENCH_OUT=$(MISSES_OUT) \
	  LONG_BENCH_RUNS=misses
	@grep "^FIGURE miss_rate\|^warp word load" $(MISSES_OUT)/run.misses.log
