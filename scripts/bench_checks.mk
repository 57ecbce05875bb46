include tools/checks.mk

.PHONY: check-bench check-bench-case

# TESTBENCH RUNS
# One run of the top-level testbench in the simulator, on the RTL or with a case module in
# place of the RTL module of its name. The SRAM models of the testbench report each macro's
# enables to it, so they stand in for the kit's wrappers around the same behavioural cores.
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_SRAM_MODELS := $(filter-out $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v),$(CHECK_SRAM_MODELS)) \
    tb/sram_models.sv
BENCH_PLUSARGS ?= +test=workload +seed=1 +period_ns=$(BENCH_PERIOD)

check-bench:
	$(call check_simulation,$(CHECK_REPORTS)/bench,$(SIMULATE_RTL_OPTIONS) $(BENCH_SRAM_MODELS) $(RTL_CELL_MODELS) $(RTL_FILES) \
	    $(BENCH_FILES) $(BENCH_PLUSARGS),$(BENCH_TOP),BENCH PASS)

check-bench-case:
	@test -f "$(CHECK_CASE)" || { echo "no case file '$(CHECK_CASE)'"; exit 1; }
	$(call check_simulation,$(CASE_DIR)/bench,$(SIMULATE_RTL_OPTIONS) $(BENCH_SRAM_MODELS) $(RTL_CELL_MODELS) $(CASE_RTL) \
	    $(BENCH_FILES) $(BENCH_PLUSARGS),$(BENCH_TOP),BENCH PASS)
