# Cluster testbench and reference model

BENCH_DIR := build/bench
BENCH_JOBS ?= 3
BENCH_PERIOD_NS := 1.066666
BENCH_SOURCES := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/cells/*.sv)) \
                 tb/abt_ref_pkg.sv tb/abt_tb_pkg.sv tb/abt_tb.sv
MODEL_SOURCES := tb/abt_ref_pkg.sv tb/abt_ref_test.sv

# Runs of the bench, each a test name and a seed
BENCH_RUNS := workload:1 sparse:2 stalls:3 reset_traffic:4 reset_min:5 registers:6 \
              two_pass:7 errors:10 error_stop:11 reset_access:12

VERILATOR_BENCH := verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

.PHONY: bench bench-model bench-build

# Check the reference model against the exact golden
$(BENCH_DIR)/model/ref_test: $(MODEL_SOURCES)
	@mkdir -p $(BENCH_DIR)/model
	$(VERILATOR_BENCH) --top-module abt_ref_test -Mdir $(BENCH_DIR)/model/obj -o ../ref_test $(MODEL_SOURCES) > $(BENCH_DIR)/model/build.log 2>&1 || { tail -20 $(BENCH_DIR)/model/build.log; exit 1; }

$(BENCH_DIR)/model/vectors.txt: tests/ref_golden.py
	@mkdir -p $(BENCH_DIR)/model
	python3 tests/ref_golden.py $@ --pairs 5 --ops 4000

bench-model: $(BENCH_DIR)/model/ref_test $(BENCH_DIR)/model/vectors.txt
	$(BENCH_DIR)/model/ref_test +verilator+quiet +vectors=$(BENCH_DIR)/model/vectors.txt | tee $(BENCH_DIR)/model/test.log
	@grep -q '^MODEL PASS' $(BENCH_DIR)/model/test.log

# Build the cluster with its bench
$(BENCH_DIR)/abt_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR_BENCH) --top-module abt_tb -Mdir $(BENCH_DIR)/obj -o ../abt_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { grep -m 20 -B2 -A4 'Error' $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_DIR)/abt_tb

bench: $(BENCH_DIR)/abt_tb $(BENCH_DIR)/model/ref_test $(BENCH_DIR)/model/vectors.txt
	tests/run_bench.sh $(BENCH_DIR) $(BENCH_PERIOD_NS) $(BENCH_JOBS) $(BENCH_RUNS)
