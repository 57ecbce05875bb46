SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# DESIGN
DESIGN := drongo_awg
TAPS ?= 13
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/$(DESIGN).sdc
BUILD ?= build/$(DESIGN)

include tools/tools.mk

# KIT
# Technology and cell views are the open flow's platform copies, which sign-off reads too,
# and the SRAM views come from the PDK.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
SIGNOFF_DIR := /opt/signoff
KIT_VIEWS := $(TECH_LEF) $(CELL_LEFS) $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS) $(RC_SCRIPT) $(RCX_RULES)

export TOP := $(DESIGN)
export TAPS SDC THREADS TECH_LEF CELL_LEFS SLOW_LIBS TYP_LIBS FAST_LIBS RC_SCRIPT RCX_RULES SIGNOFF_DIR RTL_FILES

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
CLONE_LIST := $(PLACE_DIR)/clones.tsv
CHECK_DIR := $(BUILD)/checks
CTS_DIR := $(BUILD)/cts
CTS_DB := $(CTS_DIR)/cts.odb
POST_CTS_DIR := $(BUILD)/post_cts
POST_CTS_DB := $(POST_CTS_DIR)/post_cts.odb
GLOBAL_ROUTE_DIR := $(BUILD)/global_route
GLOBAL_ROUTE_DB := $(GLOBAL_ROUTE_DIR)/global_route.odb
ROUTE_DIR := $(BUILD)/route
ROUTE_DB := $(ROUTE_DIR)/route.odb
ROUTE_DEF := $(ROUTE_DIR)/route.def
ROUTE_SPEF := $(ROUTE_DIR)/slow.spef
TUNE_DIR := $(BUILD)/clock_tune
TUNE_DB := $(TUNE_DIR)/clock_tune.odb
TUNE_DEF := $(TUNE_DIR)/clock_tune.def
TUNE_SPEF := $(TUNE_DIR)/slow.spef
TRIM_DIR := $(BUILD)/clock_trim
TRIM_DB := $(TRIM_DIR)/clock_trim.odb
TRIM_DEF := $(TRIM_DIR)/clock_trim.def
FINAL_DIR := $(BUILD)/final
FINAL_DB := $(FINAL_DIR)/final.odb
FINAL_DEF := $(FINAL_DIR)/final.def
FINAL_NETLIST := $(FINAL_DIR)/final.v
POWER_SOURCES := $(FINAL_DIR)/power_sources.toml
CORNERS := slow typ fast
FINAL_SPEF := $(foreach corner,$(CORNERS),$(FINAL_DIR)/$(corner).spef)
FINAL_GDS := $(FINAL_DIR)/final.gds
FINAL_IMAGE := $(FINAL_DIR)/final.png
HANDOFF_DIR := $(BUILD)/handoff
VIEWS_DIR := $(BUILD)/views
ABSTRACT_LEF := $(VIEWS_DIR)/abstract.lef
STAMP_DIR := $(BUILD)/stamps
RUN_TIMES := $(BUILD)/run_times.txt

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(SDC) tools/tools.mk
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_plan.tsv flow/scan_swap.tcl flow/pdn.tcl \
    flow/check_macros.tcl flow/check_supply.tcl
PLACE_SCRIPTS := flow/place.tcl flow/read_registers.tcl flow/clone_registers.tcl flow/scan_stitch.tcl flow/clock_gates.tcl flow/spares.tcl \
    flow/spare_group.tsv flow/check_macros.tcl flow/check_supply.tcl
TIMING_SCRIPTS := flow/scenes.tcl flow/reports.tcl

# Runs a stage into its log, shows the log's end where it fails, and adds its wall time to
# the run record.
define stage
	@mkdir -p $(dir $(2)) $(BUILD)
	@echo "$(notdir $(basename $(2))): $(1)"
	@start=$$(date +%s); \
	$(1) > $(2) 2>&1 || { tail -40 $(2); echo "failed: see $(2)"; exit 1; }; \
	echo "$(notdir $(basename $(2))): $$(( $$(date +%s) - start )) s" | tee -a $(RUN_TIMES)
endef

# STAMPS
# A stage runs again when the contents of its inputs or its settings change, not their
# dates. Each stage waits on a stamp that holds a hash of both. The stamp is checked on
# every call and rewritten only when the hash differs, so an input that was rebuilt to the
# same bytes, or only touched, leaves the stages after it alone.
STAMP_SETTINGS := $(THREADS) $(KIT_VIEWS)
SETTINGS_synth := $(TAPS) $(SYNTHESIS)
SETTINGS_layout := $(LAYOUT) $(TREE_OPTIONS) $(LAYOUT_PRESETS)
SETTINGS_picture := $(PICTURE)
SETTINGS_gds := $(STREAM) $(GDS_FILES) $(KLAYOUT_TECH)
SETTINGS_extract := $(EXTRACT)

$(STAMP_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@sum="$$( { sha256sum $(filter-out FORCE,$^); echo '$(STAMP_SETTINGS) $(SETTINGS_$(STAMP_KIND))'; } | sha256sum )"; \
	[[ -f $@ && "$$(cat $@)" == "$$sum" ]] || echo "$$sum" > $@

.PHONY: FORCE
FORCE:

.PRECIOUS: $(STAMP_DIR)/%.sum $(STAMP_DIR)/model_%.sum $(STAMP_DIR)/constraints_%.sum

.PHONY: synth floorplan place image checks early flow-ci clean-flow

# SYNTHESIS
synth: $(NETLIST)

$(STAMP_DIR)/synth.sum: STAMP_KIND := synth
$(STAMP_DIR)/synth.sum: $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk design.json

$(NETLIST): $(STAMP_DIR)/synth.sum
	$(call stage,NETLIST=$@ STAGES_DIR=$(SYNTH_DIR)/stages REPORT_DIR=$(SYNTH_DIR) MODE=func \
	    $(SYNTHESIS),$(SYNTH_DIR)/synth.log)
	@echo "cell count (TAPS=$(TAPS), no buffers, ties or macros): $$(cat $(SYNTH_DIR)/synth_count.txt)"

# FLOORPLAN
# Outline, macros, pins, scan flops and the power grid.
floorplan: $(FLOORPLAN_DB)

$(STAMP_DIR)/floorplan.sum: STAMP_KIND := layout
$(STAMP_DIR)/floorplan.sum: $(NETLIST) $(FLOORPLAN_SCRIPTS) $(FLOW_COMMON)

$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan.sum
	$(call stage,NETLIST=$(NETLIST) OUTPUT_DB=$@ $(LAYOUT) flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)

# PLACEMENT
# Global placement, scan stitching by location, repair and detailed placement.
place: $(PLACE_DB) $(PLACED_IMAGE)

$(STAMP_DIR)/place.sum: STAMP_KIND := layout
$(STAMP_DIR)/place.sum: $(FLOORPLAN_DB) $(PLACE_SCRIPTS) $(FLOW_COMMON)

$(PLACE_DB) $(PLACED_DEF) $(SCAN_CHAINS) $(CLONE_LIST) &: $(STAMP_DIR)/place.sum
	$(call stage,INPUT_DB=$(FLOORPLAN_DB) OUTPUT_DB=$(PLACE_DB) OUTPUT_DEF=$(PLACED_DEF) \
	    SCAN_CHAINS=$(SCAN_CHAINS) CLONE_LIST=$(CLONE_LIST) REPORT_DIR=$(PLACE_DIR) MODE=func $(LAYOUT) flow/place.tcl,$(PLACE_DIR)/place.log)

image: $(PLACED_IMAGE)

$(STAMP_DIR)/image.sum: STAMP_KIND := picture
$(STAMP_DIR)/image.sum: $(PLACED_DEF) flow/image.tcl

$(PLACED_IMAGE): $(STAMP_DIR)/image.sum
	$(call stage,IMAGE_DEF=$(PLACED_DEF) IMAGE=$@ $(PICTURE) flow/image.tcl,$(PLACE_DIR)/image.log)

# CHECKS
# Constraint coverage in both modes on the placed design, and no constraint that matches
# nothing in any log that read the constraints.
checks: $(CHECK_DIR)/func.passed $(CHECK_DIR)/shift.passed
	$(CHECK_LOG) $(SYNTH_DIR)/synth.log $(PLACE_DIR)/place.log $(CHECK_DIR)/func.log $(CHECK_DIR)/shift.log

$(STAMP_DIR)/checks.sum: STAMP_KIND := layout
$(STAMP_DIR)/checks.sum: $(PLACE_DB) flow/check_timing.tcl $(FLOW_COMMON)

$(CHECK_DIR)/%.passed: $(STAMP_DIR)/checks.sum
	$(call stage,INPUT_DB=$(PLACE_DB) REPORT_DIR=$(CHECK_DIR) MODE=$* $(LAYOUT) flow/check_timing.tcl,$(CHECK_DIR)/$*.log)
	@touch $@

# The sign-off command's early run on the placed design: constraints, exceptions and taps
# in every mode and corner.
early: $(PLACED_DEF)
	$(call stage,signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF),$(CHECK_DIR)/early.log)

flow-ci: synth floorplan place checks early

clean-flow:
	rm -rf $(BUILD)/floorplan $(BUILD)/place $(BUILD)/checks $(CTS_DIR) $(POST_CTS_DIR) $(GLOBAL_ROUTE_DIR) \
	    $(ROUTE_DIR) $(TUNE_DIR) $(TRIM_DIR) $(FINAL_DIR) $(HANDOFF_DIR) $(VIEWS_DIR) $(STAMP_DIR)

.PHONY: cts post_cts global_route route final gds final-image layout handoff signoff

# CLOCK TREE
# The scan enable tree, both clock trees and the early SRAM clocks.
cts: $(CTS_DB)

$(STAMP_DIR)/cts.sum: STAMP_KIND := layout
$(STAMP_DIR)/cts.sum: $(PLACE_DB) flow/cts.tcl flow/sram_clocks.tcl flow/scan_enable.tcl $(TIMING_SCRIPTS) $(FLOW_COMMON)

$(CTS_DB): $(STAMP_DIR)/cts.sum
	$(call stage,INPUT_DB=$(PLACE_DB) OUTPUT_DB=$@ REPORT_DIR=$(CTS_DIR) MODE=func $(LAYOUT) flow/cts.tcl,$(CTS_DIR)/cts.log)

# REPAIR AFTER THE TREE
# Setup, limits and hold in both modes at the slow and fast corners.
post_cts: $(POST_CTS_DB)

$(STAMP_DIR)/post_cts.sum: STAMP_KIND := layout
$(STAMP_DIR)/post_cts.sum: $(CTS_DB) flow/post_cts.tcl $(TIMING_SCRIPTS) $(FLOW_COMMON)

$(POST_CTS_DB): $(STAMP_DIR)/post_cts.sum
	$(call stage,INPUT_DB=$(CTS_DB) OUTPUT_DB=$@ REPORT_DIR=$(POST_CTS_DIR) $(LAYOUT) flow/post_cts.tcl,$(POST_CTS_DIR)/post_cts.log)

# GLOBAL ROUTING
# Global routes without overflow, repair on their wires, and antenna diodes.
global_route: $(GLOBAL_ROUTE_DB)

$(STAMP_DIR)/global_route.sum: STAMP_KIND := layout
$(STAMP_DIR)/global_route.sum: $(POST_CTS_DB) flow/global_route.tcl flow/sram_clocks.tcl $(TIMING_SCRIPTS) $(FLOW_COMMON)

$(GLOBAL_ROUTE_DB): $(STAMP_DIR)/global_route.sum
	$(call stage,INPUT_DB=$(POST_CTS_DB) OUTPUT_DB=$@ REPORT_DIR=$(GLOBAL_ROUTE_DIR) $(LAYOUT) flow/global_route.tcl,$(GLOBAL_ROUTE_DIR)/global_route.log)

# DETAILED ROUTING
# Fill cells, then the detailed route.
route: $(ROUTE_DB)

$(STAMP_DIR)/route.sum: STAMP_KIND := layout
$(STAMP_DIR)/route.sum: $(GLOBAL_ROUTE_DB) flow/route.tcl $(TIMING_SCRIPTS) $(FLOW_COMMON)

$(ROUTE_DB) $(ROUTE_DEF) &: $(STAMP_DIR)/route.sum
	$(call stage,INPUT_DB=$(GLOBAL_ROUTE_DB) OUTPUT_DB=$(ROUTE_DB) OUTPUT_DEF=$(ROUTE_DEF) REPORT_DIR=$(ROUTE_DIR) \
	    $(LAYOUT) flow/route.tcl,$(ROUTE_DIR)/route.log)

# CLOCK TUNE
# The SRAM and read register branches take their sizes on the routed wires, with the slow
# parasitics that sign-off's extraction gives the routed DEF, and the nets of the changed
# buffers are routed again. The first pass may add a lag buffer in front of a branch; the
# second sets the sizes alone, on the extraction of the first pass's wires.
.PHONY: clock-tune
clock-tune: $(TRIM_DB)

$(STAMP_DIR)/route_extract.sum: STAMP_KIND := extract
$(STAMP_DIR)/route_extract.sum: $(ROUTE_DEF) flow/extract.tcl flow/settings.tcl

$(ROUTE_SPEF): $(STAMP_DIR)/route_extract.sum
	$(call stage,EXTRACT_DEF=$(ROUTE_DEF) EXTRACT_CORNERS=slow $(EXTRACT) flow/extract.tcl,$(ROUTE_DIR)/extract.log)

$(STAMP_DIR)/clock_tune.sum: STAMP_KIND := layout
$(STAMP_DIR)/clock_tune.sum: $(ROUTE_DB) $(ROUTE_SPEF) flow/clock_tune.tcl flow/sram_clocks.tcl $(TIMING_SCRIPTS) $(FLOW_COMMON)

$(TUNE_DB) $(TUNE_DEF) &: $(STAMP_DIR)/clock_tune.sum
	$(call stage,TUNE_PASS=structure INPUT_DB=$(ROUTE_DB) SPEF=$(ROUTE_SPEF) OUTPUT_DB=$(TUNE_DB) \
	    OUTPUT_DEF=$(TUNE_DEF) REPORT_DIR=$(TUNE_DIR) $(LAYOUT) flow/clock_tune.tcl,$(TUNE_DIR)/clock_tune.log)

$(STAMP_DIR)/tune_extract.sum: STAMP_KIND := extract
$(STAMP_DIR)/tune_extract.sum: $(TUNE_DEF) flow/extract.tcl flow/settings.tcl

$(TUNE_SPEF): $(STAMP_DIR)/tune_extract.sum
	$(call stage,EXTRACT_DEF=$(TUNE_DEF) EXTRACT_CORNERS=slow $(EXTRACT) flow/extract.tcl,$(TUNE_DIR)/extract.log)

$(STAMP_DIR)/clock_trim.sum: STAMP_KIND := layout
$(STAMP_DIR)/clock_trim.sum: $(TUNE_DB) $(TUNE_SPEF) flow/clock_tune.tcl flow/sram_clocks.tcl $(TIMING_SCRIPTS) $(FLOW_COMMON)

$(TRIM_DB) $(TRIM_DEF) &: $(STAMP_DIR)/clock_trim.sum
	$(call stage,TUNE_PASS=sizes INPUT_DB=$(TUNE_DB) SPEF=$(TUNE_SPEF) OUTPUT_DB=$(TRIM_DB) \
	    OUTPUT_DEF=$(TRIM_DEF) REPORT_DIR=$(TRIM_DIR) $(LAYOUT) flow/clock_tune.tcl,$(TRIM_DIR)/clock_trim.log)

# FINAL DATABASE
# Checks, the final database, DEF and netlist, the parasitics of each corner and the
# timing on them.
final: $(FINAL_DB)

# A metal-only ECO build makes its final database from a released one instead
# (ECO_START_DB), as releases 1.2 and 2.1 did from their commits.
ifndef ECO_START_DB
$(STAMP_DIR)/final.sum: STAMP_KIND := layout
$(STAMP_DIR)/final.sum: $(TRIM_DB) flow/finish.tcl flow/check_supply.tcl $(TIMING_SCRIPTS) $(FLOW_COMMON)

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(STAMP_DIR)/final.sum
	$(call stage,INPUT_DB=$(TRIM_DB) FINAL_DIR=$(FINAL_DIR) REPORT_DIR=$(FINAL_DIR) $(LAYOUT) flow/finish.tcl,$(FINAL_DIR)/finish.log)
endif

# PARASITICS
# One extraction of the final DEF with the kit's nominal rules, scaled to each corner, as
# sign-off extracts it. tools/README.rst says why this step runs on the open tool.
$(STAMP_DIR)/extract.sum: STAMP_KIND := extract
$(STAMP_DIR)/extract.sum: $(FINAL_DEF) flow/extract.tcl flow/settings.tcl

$(FINAL_SPEF) &: $(STAMP_DIR)/extract.sum
	$(call stage,EXTRACT_DEF=$(FINAL_DEF) $(EXTRACT) flow/extract.tcl,$(FINAL_DIR)/extract.log)

# FINAL TIMING
# Every mode and corner on those parasitics.
FINAL_TIMING := $(FINAL_DIR)/final_slack.rpt

$(STAMP_DIR)/final_timing.sum: STAMP_KIND := layout
$(STAMP_DIR)/final_timing.sum: $(FINAL_DB) $(FINAL_SPEF) flow/final_timing.tcl $(TIMING_SCRIPTS) $(FLOW_COMMON)

$(FINAL_TIMING): $(STAMP_DIR)/final_timing.sum
	$(call stage,INPUT_DB=$(FINAL_DB) FINAL_DIR=$(FINAL_DIR) REPORT_DIR=$(FINAL_DIR) $(LAYOUT) flow/final_timing.tcl, \
	    $(FINAL_DIR)/final_timing.log)

# GDS
# The final DEF streamed with the kit's cell and SRAM layouts.
gds: $(FINAL_GDS)

$(STAMP_DIR)/gds.sum: STAMP_KIND := gds
$(STAMP_DIR)/gds.sum: $(FINAL_DEF) flow/gds.py

$(FINAL_GDS): $(STAMP_DIR)/gds.sum
	$(call stage,$(STREAM) flow/gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	    -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" -rd layout_files="$(GDS_FILES)",$(FINAL_DIR)/gds.log)

final-image: $(FINAL_IMAGE)

$(STAMP_DIR)/final_image.sum: STAMP_KIND := picture
$(STAMP_DIR)/final_image.sum: $(FINAL_DEF) flow/image.tcl

$(FINAL_IMAGE): $(STAMP_DIR)/final_image.sum
	$(call stage,IMAGE_DEF=$(FINAL_DEF) IMAGE=$@ $(PICTURE) flow/image.tcl,$(FINAL_DIR)/image.log)

layout: $(FINAL_DB) $(FINAL_SPEF) $(FINAL_TIMING) $(FINAL_GDS) $(FINAL_IMAGE) $(POWER_SOURCES)

# HAND-OFF VIEWS
# GDS, abstract LEF, a timing model of each corner (each in a session of its own), the gate
# netlist, the parasitics of each corner and the constraints of each mode.
HANDOFF_FILES := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
    $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
    $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(DESIGN)_func_$(corner).sdc $(HANDOFF_DIR)/$(DESIGN)_shift_$(corner).sdc)

handoff: $(HANDOFF_FILES)

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(FINAL_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(STAMP_DIR)/views.sum: STAMP_KIND := layout
$(STAMP_DIR)/views.sum: $(FINAL_DB) flow/views.tcl $(FLOW_COMMON)

$(ABSTRACT_LEF): $(STAMP_DIR)/views.sum
	$(call stage,INPUT_DB=$(FINAL_DB) ABSTRACT_LEF=$(ABSTRACT_LEF) $(LAYOUT) flow/views.tcl,$(VIEWS_DIR)/views.log)

# The constraints of each corner, each in a session of its own. The corner is the pattern's
# stem, so this stamp needs a pattern rule of its own.
$(STAMP_DIR)/constraints_%.sum: $(FINAL_DB) $(FINAL_DIR)/%.spef flow/view_constraints.tcl $(FLOW_COMMON) FORCE
	@mkdir -p $(@D)
	@sum="$$( { sha256sum $(filter-out FORCE,$^); echo '$(STAMP_SETTINGS) $(SETTINGS_layout)'; } | sha256sum )"; \
	[[ -f $@ && "$$(cat $@)" == "$$sum" ]] || echo "$$sum" > $@

$(HANDOFF_DIR)/$(DESIGN)_func_%.sdc $(HANDOFF_DIR)/$(DESIGN)_shift_%.sdc: $(STAMP_DIR)/constraints_%.sum
	$(call stage,CORNER=$* INPUT_DB=$(FINAL_DB) SPEF=$(FINAL_DIR)/$*.spef HANDOFF_DIR=$(HANDOFF_DIR) $(LAYOUT) \
	    flow/view_constraints.tcl,$(VIEWS_DIR)/constraints_$*.log)

# The abstract's signal pins get the gate and diffusion areas that each reaches inside the
# block, summed from the final DEF and the cell LEFs, so that the chip can judge the nets
# that cross the edge. The script fails on a pin that it cannot account for.
$(HANDOFF_DIR)/$(DESIGN).lef: $(ABSTRACT_LEF) $(FINAL_DEF) scripts/lef_antenna.py
	$(call stage,python3 scripts/lef_antenna.py --def $(FINAL_DEF) --abstract $(ABSTRACT_LEF) \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) --output $@ --report $(VIEWS_DIR)/lef_antenna.rpt, \
	    $(VIEWS_DIR)/lef_antenna.log)

# The corner is the pattern's stem, so this stamp needs a pattern rule of its own.
$(STAMP_DIR)/model_%.sum: $(FINAL_DB) $(FINAL_DIR)/%.spef flow/timing_model.tcl $(FLOW_COMMON) FORCE
	@mkdir -p $(@D)
	@sum="$$( { sha256sum $(filter-out FORCE,$^); echo '$(STAMP_SETTINGS) $(SETTINGS_layout)'; } | sha256sum )"; \
	[[ -f $@ && "$$(cat $@)" == "$$sum" ]] || echo "$$sum" > $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(STAMP_DIR)/model_%.sum
	$(call stage,CORNER=$* INPUT_DB=$(FINAL_DB) SPEF=$(FINAL_DIR)/$*.spef LIBERTY=$@ REPORT_DIR=$(VIEWS_DIR) \
	    $(LAYOUT) flow/timing_model.tcl,$(VIEWS_DIR)/timing_model_$*.log)

# Cases of the antenna figure script and of the pin table script.
.PHONY: handoff-test
handoff-test:
	python3 -m pytest -q tests/test_lef_antenna.py tests/test_lef_pins.py

# SUPPLY FEED POINTS
# The IR-drop check feeds the grid where the chip's TopMetal2 straps cross the block's
# TopMetal1 pins. signoff/drongo_awg.power.toml is the committed copy, which sign-off
# holds equal to this one.
$(POWER_SOURCES): $(FINAL_DEF) scripts/power_sources.py
	python3 scripts/power_sources.py $(FINAL_DEF) $@

# SIGN-OFF
# The whole sign-off runs beside the project's own checks of what the command does not
# measure: clock insertion and skew, the clone list, TopMetal2 spacing, the scan shift, the
# strict antenna run, the final netlist's equivalence with its RTL and the spare cells.
# Then the stage balance on the routed design and the reset state of the final netlist, the
# clock arrival picture, the failing endpoints by class and the hold-off delay for the run
# record. Last, the
# hand-off views are read as the chip reads them, against the figures of the sign-off run.
.PHONY: signoff-base final-checks-base

signoff: check-tools .WAIT synth layout handoff
	$(MAKE) -j2 -k --no-print-directory signoff-base final-checks-base
	$(MAKE) check-stages check-reset STAGE_DB=$(FINAL_DB) STAGE_SPEF=$(FINAL_DIR)/slow.spef \
	    RESET_NETLIST=$(FINAL_NETLIST) CHECK_REPORTS=$(BUILD)/final_checks
	$(MAKE) clock-map timing-classes holdoff-delay
	$(MAKE) read-views read-views-test

# Each run's output goes to its log, which is shown once the run ends.
signoff_run = signoff run $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status

signoff-base:
	@$(call signoff_run,signoff/$(DESIGN).toml,$(BUILD)/signoff.log)

final-checks-base:
	$(MAKE) --no-print-directory final-checks

# FUNCTION
# The reference model's own tests, then the sign-off command's source-only checks.
.PHONY: model-test function ci

model-test:
	python3 -m pytest -q tests/test_model.py

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# PROJECT CHECKS
-include scripts/ci_checks.mk
-include scripts/bench_checks.mk
-include scripts/probe_checks.mk
-include scripts/views_checks.mk
-include scripts/final_checks.mk
-include scripts/picture.mk
-include scripts/eco.mk

# TOOLS
# Every command and Python module that signoff and ci call is looked up before their first
# stage, so that a missing one stops the run at its start. .WAIT needs GNU make 4.4.
.PHONY: check-tools check-tools-test

check-tools:
	scripts/check_tools.sh

check-tools-test:
	python3 -m pytest -q tests/test_check_tools.py

# CONTINUOUS INTEGRATION
# The README's test command.
ci: check-tools .WAIT model-test function flow-ci ci-checks check-cases final-checks-test handoff-test \
    check-tools-test gate-map-test eco-test
