# TESTBENCH
# make bench runs every sign-off run of the testbench in Verilator;
# make test-depths runs them again at checkpoint depths 32 and 48.

BENCH_DIR ?= build/bench
BENCH_TOP = uop_cache_tb
BENCH_RTL ?= $(shell python3 scripts/rtl_files.py) $(wildcard rtl/models/*.sv)
BENCH_CELLS ?= tb/cell_models.sv
BENCH_FLAGS = --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --top-module $(BENCH_TOP)
BENCH_RUNS = "+test=workload" \
             "+test=training" \
             "+test=backpressure +seed=1" \
             "+test=fill_replace +seed=3" \
             "+test=overrides +seed=4 +walk_phases" \
             "+test=resets +seed=6" \
             "+test=lines +seed=8" \
             "+test=registers +seed=9" \
             "+test=predictor +seed=10" \
             "+test=override_wait +seed=11" \
             "+test=trap_redirect +seed=14" \
             "+test=walk_redirect +seed=16"

.PHONY: bench bench-build bench-vectors test-depths

bench-vectors:
	python3 model/uop_cache_model.py --out tests/cases/bench

$(BENCH_DIR)/obj/V$(BENCH_TOP): tb/uop_cache_tb.sv $(BENCH_CELLS) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)/obj
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj tb/uop_cache_tb.sv $(BENCH_CELLS) $(BENCH_RTL)

bench-build: $(BENCH_DIR)/obj/V$(BENCH_TOP)

bench: bench-build
	tb/run_bench.sh $(BENCH_DIR)/obj/V$(BENCH_TOP) $(BENCH_DIR)/logs $(BENCH_RUNS)

test-depths:
	BENCH_DIR=$(BENCH_DIR) BENCH_FLAGS="$(BENCH_FLAGS)" BENCH_RTL="$(BENCH_RTL)" BENCH_CELLS="$(BENCH_CELLS)" \
	  tests/depths.sh $(BENCH_RUNS)
