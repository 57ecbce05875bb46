include tools/checks.mk

.PHONY: ci-checks check-floorplan check-spares check-equivalence check-stages check-latency check-reset check-cases \
    check-floorplan-case check-timing-case check-equivalence-case check-stages-case check-latency-case check-reset-case

# The project's checks of the placed design and the RTL, each with its report in
# CHECK_REPORTS. Each fails when it cannot run.
CHECK_REPORTS ?= $(CHECK_DIR)

ci-checks: check-floorplan check-spares check-equivalence check-stages check-latency check-reset check-reset-holdoff \
    check-status-clear

# Runs a check into its log, shows its result lines, and fails with the check.
define run_check
	@mkdir -p $(dir $(2))
	@echo "$(notdir $(basename $(2))): $(1)"
	@status=0; $(1) > $(2) 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|FIGURE) | PASS$$$$' $(2) || tail -20 $(2); \
	if [[ $$status -ne 0 ]]; then echo "$(notdir $(basename $(2))): FAIL, see $(2)"; exit 1; fi
endef

# FLOORPLAN AND SCAN
CHECK_PLACE_DB ?= $(PLACE_DB)
CHECK_CHAINS ?= $(SCAN_CHAINS)
CHECK_SETTINGS ?= flow/settings.tcl

check-floorplan: $(PLACE_DB)
	$(call run_check,INPUT_DB=$(CHECK_PLACE_DB) SCAN_CHAINS=$(CHECK_CHAINS) SETTINGS=$(CHECK_SETTINGS) \
	    FLOW_DIR=flow REPORT=$(CHECK_REPORTS)/floorplan.txt $(LAYOUT) scripts/check_floorplan.tcl, \
	    $(CHECK_REPORTS)/floorplan.log)

# SPARE CELLS
# The rules of scripts/final_checks.mk on the placed design.
check-spares: $(PLACED_DEF) $(SCAN_CHAINS) $(NETLIST)
	$(call run_check,$(call spare_check,$(PLACED_DEF),$(SCAN_CHAINS),$(CHECK_REPORTS)/spares.rst), \
	    $(CHECK_REPORTS)/spares.log)

# EQUIVALENCE
# The last netlist of the CI flow is the placed one, with its scan chains.
PLACED_NETLIST := $(CHECK_DIR)/placed.v
EQUIVALENCE_NETLIST ?= $(PLACED_NETLIST)

$(PLACED_NETLIST): $(PLACE_DB) scripts/write_netlist.tcl
	$(call stage,INPUT_DB=$(PLACE_DB) OUTPUT_NETLIST=$@ $(LAYOUT) scripts/write_netlist.tcl, \
	    $(CHECK_DIR)/placed_netlist.log)

check-equivalence: $(EQUIVALENCE_NETLIST) $(NETLIST) $(CLONE_LIST)
	$(call run_check,CLONE_LIST=$(CLONE_LIST) EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) $(EQUIVALENCE) $(CHECK_REPORTS)/equivalence \
	    $(EQUIVALENCE_NETLIST) $(SYNTH_DIR)/stages,$(CHECK_REPORTS)/equivalence.log)

# STAGE BALANCE
# The placed design with placement parasitics; the routed design is checked by giving
# STAGE_DB and STAGE_SPEF.
STAGE_DB ?= $(PLACE_DB)
STAGE_SPEF ?=

check-stages: $(STAGE_DB)
	$(call run_check,INPUT_DB=$(STAGE_DB) SPEF=$(STAGE_SPEF) REPORT=$(CHECK_REPORTS)/stage_balance.txt \
	    $(LAYOUT) scripts/stage_balance.tcl,$(CHECK_REPORTS)/stage_balance.log)

# SIMULATIONS
# The probe bench may look inside the design, the reset bench sees only the ports. A run
# passes on its closing line alone, so a run that stops early fails.
CHECK_SRAM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)
CHECK_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# The RTL instantiates the kit's clock gate cell, so RTL runs read the cell models too.
RTL_CELL_MODELS := $(CHECK_CELL_MODELS)

# report path without suffix, options and files, top, closing line
define check_simulation
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) +incdir+tests/probe > $(1).f
	$(call run_check,$(SIMULATE) -f $(1).f --top $(3),$(1).log)
	@grep -q '^$(4)$$' $(1).log || { echo "$(notdir $(1)): FAIL, the run ended without $(4)"; exit 1; }
endef

check-latency:
	$(call check_simulation,$(CHECK_REPORTS)/latency,$(SIMULATE_RTL_OPTIONS) -G TAPS=$(TAPS) \
	    $(CHECK_SRAM_MODELS) $(RTL_CELL_MODELS) $(RTL_FILES) tests/probe/latency_tb.sv,latency_tb,LATENCY PASS)

RESET_NETLIST ?= $(PLACED_NETLIST)

check-reset: $(RESET_NETLIST)
	$(call check_simulation,$(CHECK_REPORTS)/reset_state_rtl,$(SIMULATE_RTL_OPTIONS) -G TAPS=$(TAPS) \
	    $(CHECK_SRAM_MODELS) $(RTL_CELL_MODELS) $(RTL_FILES) tests/probe/reset_state_tb.sv,reset_state_tb,RESET STATE PASS)
	$(call check_simulation,$(CHECK_REPORTS)/reset_state_netlist,$(SIMULATE_NETLIST_OPTIONS) \
	    $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) $(RESET_NETLIST) tests/probe/reset_state_tb.sv, \
	    reset_state_tb,RESET STATE PASS)

# BAD INPUTS
# Each case in tests/cases is a bad input that its check must fail on, which
# tests/test_checks.py asserts. A case script edits a copy of the placed database, chain
# list and settings; a case module replaces the RTL module of its name.
CHECK_CASE ?=
CASE_DIR = $(CHECK_DIR)/cases/$(basename $(notdir $(CHECK_CASE)))
CASE_MODULE = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(CHECK_CASE) | head -1)
CASE_RTL = $(filter-out rtl/$(CASE_MODULE).sv,$(RTL_FILES)) $(CHECK_CASE)

# Runs a step of a case into its log, without a line in the run record.
define case_step
	@mkdir -p $(CASE_DIR)
	@$(1) > $(2) 2>&1 || { tail -20 $(2); echo "failed: see $(2)"; exit 1; }
endef

define apply_case
	@test -f "$(CHECK_CASE)" || { echo "no case file '$(CHECK_CASE)'"; exit 1; }
	$(call case_step,INPUT_DB=$(PLACE_DB) SCAN_CHAINS=$(SCAN_CHAINS) SETTINGS=flow/settings.tcl \
	    CASE=$(CHECK_CASE) \
	    OUTPUT_DB=$(CASE_DIR)/place.odb OUTPUT_CHAINS=$(CASE_DIR)/scan_chains.tsv \
	    OUTPUT_SETTINGS=$(CASE_DIR)/settings.tcl $(LAYOUT) scripts/apply_case.tcl,$(CASE_DIR)/apply.log)
endef

check-floorplan-case: $(PLACE_DB)
	$(apply_case)
	$(call run_check,INPUT_DB=$(CASE_DIR)/place.odb SCAN_CHAINS=$(CASE_DIR)/scan_chains.tsv \
	    SETTINGS=$(CASE_DIR)/settings.tcl FLOW_DIR=flow REPORT=$(CASE_DIR)/floorplan.txt \
	    $(LAYOUT) scripts/check_floorplan.tcl,$(CASE_DIR)/floorplan.log)

check-timing-case: $(PLACE_DB)
	$(apply_case)
	$(call run_check,INPUT_DB=$(CASE_DIR)/place.odb REPORT_DIR=$(CASE_DIR) MODE=func $(LAYOUT) flow/check_timing.tcl, \
	    $(CASE_DIR)/check_timing.log)

check-stages-case: $(PLACE_DB)
	$(apply_case)
	$(call run_check,INPUT_DB=$(CASE_DIR)/place.odb SPEF= REPORT=$(CASE_DIR)/stage_balance.txt \
	    $(LAYOUT) scripts/stage_balance.tcl,$(CASE_DIR)/stage_balance.log)

check-equivalence-case: $(PLACE_DB) $(NETLIST)
	$(apply_case)
	$(call case_step,INPUT_DB=$(CASE_DIR)/place.odb OUTPUT_NETLIST=$(CASE_DIR)/placed.v $(LAYOUT) \
	    scripts/write_netlist.tcl,$(CASE_DIR)/placed_netlist.log)
	$(call run_check,EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) $(EQUIVALENCE) $(CASE_DIR)/equivalence \
	    $(CASE_DIR)/placed.v $(SYNTH_DIR)/stages,$(CASE_DIR)/equivalence.log)

check-latency-case:
	$(call check_simulation,$(CASE_DIR)/latency,$(SIMULATE_RTL_OPTIONS) -G TAPS=$(TAPS) \
	    $(CHECK_SRAM_MODELS) $(RTL_CELL_MODELS) $(CASE_RTL) tests/probe/latency_tb.sv,latency_tb,LATENCY PASS)

check-reset-case:
	$(call check_simulation,$(CASE_DIR)/reset_state,$(SIMULATE_RTL_OPTIONS) -G TAPS=$(TAPS) \
	    $(CHECK_SRAM_MODELS) $(RTL_CELL_MODELS) $(CASE_RTL) tests/probe/reset_state_tb.sv,reset_state_tb,RESET STATE PASS)

check-cases:
	python3 -m pytest -q tests/test_checks.py
