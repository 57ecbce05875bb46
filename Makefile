SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# DESIGN
DESIGN := drongo_awg
TAPS ?= 12
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/$(DESIGN).sdc
BUILD ?= build/$(DESIGN)

include tools/tools.mk

# KIT
# Technology and cell views are the open flow's platform copies, which sign-off reads too,
# and the SRAM views come from the PDK.
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
SIGNOFF_DIR := /opt/signoff

export TOP := $(DESIGN)
export TAPS SDC THREADS TECH_LEF CELL_LEFS SLOW_LIBS RC_SCRIPT SIGNOFF_DIR RTL_FILES

# STAGE FILES
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/synth.v
FLOORPLAN_DIR := $(BUILD)/floorplan
FLOORPLAN_DB := $(FLOORPLAN_DIR)/floorplan.odb
PLACE_DIR := $(BUILD)/place
PLACE_DB := $(PLACE_DIR)/place.odb
PLACED_DEF := $(PLACE_DIR)/placed.def
PLACED_IMAGE := $(PLACE_DIR)/placed.png
SCAN_CHAINS := $(PLACE_DIR)/scan_chains.tsv
CHECK_DIR := $(BUILD)/checks
RUN_TIMES := $(BUILD)/run_times.txt

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(SDC) tools/tools.mk
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/pdn.tcl \
    flow/check_macros.tcl flow/check_supply.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl flow/check_macros.tcl flow/check_supply.tcl

# Runs a stage into its log, shows the log's end where it fails, and adds its wall time to
# the run record.
define stage
	@mkdir -p $(dir $(2)) $(BUILD)
	@echo "$(notdir $(basename $(2))): $(1)"
	@start=$$(date +%s); \
	$(1) > $(2) 2>&1 || { tail -40 $(2); echo "failed: see $(2)"; exit 1; }; \
	echo "$(notdir $(basename $(2))): $$(( $$(date +%s) - start )) s" | tee -a $(RUN_TIMES)
endef

.PHONY: synth floorplan place image checks early flow-ci clean-flow

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk design.json
	$(call stage,NETLIST=$@ STAGES_DIR=$(SYNTH_DIR)/stages REPORT_DIR=$(SYNTH_DIR) MODE=func \
	    $(SYNTHESIS),$(SYNTH_DIR)/synth.log)
	@echo "cell count (TAPS=$(TAPS), no buffers, ties or macros): $$(cat $(SYNTH_DIR)/synth_count.txt)"

# FLOORPLAN
# Outline, macros, pins, scan flops and the power grid.
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(NETLIST) $(FLOORPLAN_SCRIPTS) $(FLOW_COMMON)
	$(call stage,NETLIST=$(NETLIST) OUTPUT_DB=$@ $(LAYOUT) flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)

# PLACEMENT
# Global placement, scan stitching by location, repair and detailed placement.
place: $(PLACE_DB) $(PLACED_IMAGE)

$(PLACE_DB) $(PLACED_DEF) $(SCAN_CHAINS) &: $(FLOORPLAN_DB) $(PLACE_SCRIPTS) $(FLOW_COMMON)
	$(call stage,INPUT_DB=$(FLOORPLAN_DB) OUTPUT_DB=$(PLACE_DB) OUTPUT_DEF=$(PLACED_DEF) \
	    SCAN_CHAINS=$(SCAN_CHAINS) REPORT_DIR=$(PLACE_DIR) MODE=func $(LAYOUT) flow/place.tcl,$(PLACE_DIR)/place.log)

image: $(PLACED_IMAGE)

$(PLACED_IMAGE): $(PLACED_DEF) flow/image.tcl
	$(call stage,IMAGE_DEF=$(PLACED_DEF) IMAGE=$@ $(PICTURE) flow/image.tcl,$(PLACE_DIR)/image.log)

# CHECKS
# Constraint coverage in both modes on the placed design, and no constraint that matches
# nothing in any log that read the constraints.
checks: $(CHECK_DIR)/func.passed $(CHECK_DIR)/shift.passed
	$(CHECK_LOG) $(SYNTH_DIR)/synth.log $(PLACE_DIR)/place.log $(CHECK_DIR)/func.log $(CHECK_DIR)/shift.log

$(CHECK_DIR)/%.passed: $(PLACE_DB) flow/check_timing.tcl $(FLOW_COMMON)
	$(call stage,INPUT_DB=$(PLACE_DB) REPORT_DIR=$(CHECK_DIR) MODE=$* $(LAYOUT) flow/check_timing.tcl,$(CHECK_DIR)/$*.log)
	@touch $@

# The sign-off command's early run on the placed design: constraints, exceptions and taps
# in every mode and corner.
early: $(PLACED_DEF)
	$(call stage,signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF),$(CHECK_DIR)/early.log)

flow-ci: synth floorplan place checks early

clean-flow:
	rm -rf $(BUILD)/floorplan $(BUILD)/place $(BUILD)/checks
