# ECO 1
# Release 1.2 is release 1.1's routed database with the changes of eco/: the patches make
# a patched copy of the RTL and testbench in $(ECO_BUILD)/src, which is synthesized for the
# proofs and the gate-level runs, and flow/eco.tcl makes the same change on the routed
# database. Every later step of the layout, the views and the checks runs on the ECO's
# build folder with the targets of the base flow.
ECO_BUILD := build/$(DESIGN)_eco1
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_CONFIG := signoff/$(DESIGN)_eco1.toml
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
BASE_BUILD := build/$(DESIGN)

.PHONY: eco-sources eco-synth eco-layout eco-handoff eco-signoff

eco-sources: $(ECO_SOURCES)/design.json

$(ECO_SOURCES)/design.json: design.json $(RTL_FILES) $(BENCH_FILES) tb/sram_models.sv $(ECO_PATCHES) scripts/eco_sources.py
	python3 scripts/eco_sources.py --design design.json $(foreach patch,$(ECO_PATCHES),--patch $(patch)) \
	    --out $(ECO_SOURCES)

# Everything of the ECO build runs in a make of its own with the ECO's folders. The scan
# chains and the clone list are the base release's, and are passed under the names that
# only the checks read, so that no rule of the ECO build can remake them.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
    ECO_START_DB=$(BASE_BUILD)/final/final.odb FINAL_CHAINS=$(BASE_BUILD)/place/scan_chains.tsv \
    FINAL_CLONE_LIST=$(BASE_BUILD)/place/clones.tsv VIEWS_SIGNOFF_REPORT=build/signoff/$(DESIGN)_eco1/report.json

eco-synth: eco-sources
	$(ECO_MAKE) synth

eco-layout: eco-synth
	$(MAKE) --no-print-directory final
	$(ECO_MAKE) layout eco-changes eco-map

# The cells that the ECO added, removed, moved or resized, and the nets routed anew, from
# the DEF of the base release and the ECO's. A start cell moved or removed fails. Nets that
# the router moved to make room, clock nets among them, are listed apart from those that
# the ECO changed.
ECO_CHANGES := $(FINAL_DIR)/eco_changes.txt

.PHONY: eco-changes
eco-changes: $(ECO_CHANGES)

$(ECO_CHANGES): $(FINAL_DEF) scripts/eco_report.py
	$(call stage,python3 scripts/eco_report.py $(BASE_BUILD)/final/final.def $(FINAL_DEF) \
	    --touched $(FINAL_DIR)/eco_nets.txt --report $@, \
	    $(FINAL_DIR)/eco_changes.log)

eco-handoff: eco-layout
	$(ECO_MAKE) handoff

# The release is the ECO layout, so make handoff writes its views as well, into
# $(ECO_BUILD)/handoff.
ifndef ECO_START_DB
handoff: eco-handoff
endif

# ECO STAGE
# The change on the routed database of the base release.
ifdef ECO_START_DB
$(STAMP_DIR)/final.sum: STAMP_KIND := layout
$(STAMP_DIR)/final.sum: $(ECO_START_DB) flow/eco.tcl flow/check_supply.tcl $(TIMING_SCRIPTS) $(FLOW_COMMON)

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(STAMP_DIR)/final.sum
	$(call stage,INPUT_DB=$(ECO_START_DB) FINAL_DIR=$(FINAL_DIR) REPORT_DIR=$(FINAL_DIR) $(LAYOUT) flow/eco.tcl, \
	    $(FINAL_DIR)/eco.log)
endif

# The final layout with the ECO's cells marked, for the run record.
ECO_MAP := $(FINAL_DIR)/eco_cells.png

.PHONY: eco-map
eco-map: $(ECO_MAP)

$(ECO_MAP): $(FINAL_DEF) $(ECO_CHANGES) scripts/eco_map.py scripts/gate_map.py
	$(call stage,$(GATE_MAP_PYTHON) scripts/eco_map.py $(FINAL_DEF) --changes $(ECO_CHANGES) \
	    --reconnected $(FINAL_DIR)/eco_reconnected.txt --lef $(TECH_LEF) $(CELL_LEFS) --output $@,$(basename $@).log)

# SLACK AT THE SRAM ENABLES
# Setup and hold at the three changed enable pins, at the slow and fast corners, on the
# base layout and on the ECO layout, for the run record.
ECO_ENABLE_PINS := u_playback.u_playback_table0.u_macro/A_MEN u_playback.u_playback_table1.u_macro/A_MEN \
    u_corrector.u_target_memory.u_macro/A_MEN

$(FINAL_CHECK_DIR)/enable_slack_%.tsv: $(FINAL_DEF) $(FINAL_DIR)/%.spef scripts/eco_pin_slack.tcl $(SDC)
	$(call stage,CHECK_DEF=$(FINAL_DEF) CORNER_LIBS="$(CORNER_LIBS_$*)" PARASITICS=$(FINAL_DIR)/$*.spef CORNER=$* \
	    PINS="$(ECO_ENABLE_PINS)" OUTPUT=$@ $(TIMING) scripts/eco_pin_slack.tcl,$(FINAL_CHECK_DIR)/enable_slack_$*.log)

ENABLE_SLACK = $(foreach corner,slow fast,$(FINAL_CHECK_DIR)/enable_slack_$(corner).tsv)

.PHONY: enable-slack eco-enable-slack
enable-slack: $(ENABLE_SLACK)

eco-enable-slack:
	$(MAKE) --no-print-directory enable-slack
	$(ECO_MAKE) enable-slack

# CHECKS OF THE ECO LAYOUT
# The final checks of the base layout but the proof against release 1.0's RTL, whose
# function the ECO changes at two SRAM enables on purpose. The equivalence proof takes the
# patched RTL.
ECO_FINAL_CHECKS := clock topmetal2 scan_shift clones strict_antenna equivalence

.PHONY: eco-final-checks eco-checks eco-read-views
eco-final-checks:
	$(ECO_MAKE) $(foreach check,$(ECO_FINAL_CHECKS),$(ECO_BUILD)/final_checks/$(check).passed)

eco-checks:
	$(ECO_MAKE) check-stages check-reset STAGE_DB=$(ECO_BUILD)/final/final.odb \
	    STAGE_SPEF=$(ECO_BUILD)/final/slow.spef RESET_NETLIST=$(ECO_BUILD)/final/final.v \
	    CHECK_REPORTS=$(ECO_BUILD)/final_checks

eco-read-views:
	$(ECO_MAKE) read-views

# CONTINUOUS INTEGRATION
# The patched RTL and bench through the source-only checks of the ECO's sign-off, and the
# cases of the change list and of the patch step.
.PHONY: function-eco eco-test
function-eco: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function_eco

eco-test:
	python3 -m pytest -q tests/test_eco.py

# The patched bench must see release 1.1's reads: it runs on release 1.1's RTL in the
# four-state simulator and must fail, and on the patched RTL, where it must pass.
ECO_BENCH_FILES := $(addprefix $(ECO_SOURCES)/,$(BENCH_FILES))

.PHONY: eco-bench eco-bench-case
eco-bench: eco-sources
	$(call check_simulation,$(ECO_BUILD)/checks/bench,$(SIMULATE_RTL_OPTIONS) $(BENCH_SRAM_MODELS) $(RTL_CELL_MODELS) \
	    $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(BENCH_PLUSARGS),$(BENCH_TOP),BENCH PASS)

eco-bench-case: eco-sources
	$(call check_simulation,$(ECO_BUILD)/checks/cases/release_1_1_rtl/bench,$(SIMULATE_RTL_OPTIONS) $(BENCH_SRAM_MODELS) \
	    $(RTL_CELL_MODELS) $(RTL_FILES) $(ECO_BENCH_FILES) $(BENCH_PLUSARGS),$(BENCH_TOP),BENCH PASS)
