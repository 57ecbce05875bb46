# ECO 2
# Release 2.1 is release 2.0's routed database with the change of eco/, made from spare
# cells alone: the patches make a patched copy of the RTL and testbench in
# $(ECO_BUILD)/src, which is synthesized for the proofs and the gate-level runs, and
# flow/eco2.tcl makes the same change on the routed database. Every later step of the
# layout, the views and the checks runs on the ECO's build folder with the targets of the
# base flow.
ECO_BUILD := build/$(DESIGN)_eco2
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_CONFIG := signoff/$(DESIGN)_eco2.toml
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
    ECO_START_DB=$(BASE_BUILD)/final/final.odb ECO_START_NETLIST=$(BASE_BUILD)/final/final.v \
    FINAL_CHAINS=$(BASE_BUILD)/place/scan_chains.tsv FINAL_CLONE_LIST=$(BASE_BUILD)/place/clones.tsv \
    SPARE_TAKEN=$(ECO_BUILD)/final/eco_spares.tsv VIEWS_SIGNOFF_REPORT=build/signoff/$(DESIGN)_eco2/report.json

eco-synth: eco-sources
	$(ECO_MAKE) synth

eco-layout: eco-synth
	$(MAKE) --no-print-directory final
	$(ECO_MAKE) layout eco-changes eco-map

# The cells that the ECO added, removed, moved or resized, the nets routed anew and the
# layers whose shapes changed, from the DEF of the base release and the ECO's. Any cell
# added, moved, removed or resized fails, fill included. Nets that the router moved to
# make room, clock nets among them, are listed apart from those that the ECO changed.
ECO_CHANGES := $(FINAL_DIR)/eco_changes.txt

.PHONY: eco-changes
eco-changes: $(ECO_CHANGES)

$(ECO_CHANGES): $(FINAL_DEF) scripts/eco_report.py
	$(call stage,python3 scripts/eco_report.py $(BASE_BUILD)/final/final.def $(FINAL_DEF) --max-added 0 \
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
# The nets that the change taps are found by their function in the base release's routed
# netlist, then the change is made on its routed database.
ifdef ECO_START_DB
ECO_TAPS := $(FINAL_DIR)/eco_taps.tsv

$(ECO_TAPS): $(ECO_START_NETLIST) scripts/eco_taps.py
	$(call stage,python3 scripts/eco_taps.py $(ECO_START_NETLIST) --liberty $(firstword $(TYP_LIBS)) --output $@, \
	    $(FINAL_DIR)/eco_taps.log)

$(STAMP_DIR)/final.sum: STAMP_KIND := layout
$(STAMP_DIR)/final.sum: $(ECO_START_DB) $(ECO_TAPS) flow/eco2.tcl flow/eco_queries.tcl flow/check_supply.tcl \
    $(TIMING_SCRIPTS) $(FLOW_COMMON)

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(STAMP_DIR)/final.sum
	$(call stage,INPUT_DB=$(ECO_START_DB) ECO_TAPS=$(ECO_TAPS) FINAL_DIR=$(FINAL_DIR) REPORT_DIR=$(FINAL_DIR) \
	    $(LAYOUT) flow/eco2.tcl,$(FINAL_DIR)/eco.log)
endif

# The final layout with the taken spares marked, for the run record.
ECO_MAP := $(FINAL_DIR)/eco_cells.png

.PHONY: eco-map
eco-map: $(ECO_MAP)

$(ECO_MAP): $(FINAL_DEF) $(ECO_CHANGES) scripts/eco_map.py scripts/gate_map.py
	$(call stage,$(GATE_MAP_PYTHON) scripts/eco_map.py $(FINAL_DEF) --changes $(ECO_CHANGES) \
	    --taken $(FINAL_DIR)/eco_spares.tsv --lef $(TECH_LEF) $(CELL_LEFS) --output $@,$(basename $@).log)

# SLACK AT THE NEW PATHS
# Setup and hold at the pins that the ECO drives, at the slow and fast corners, on the
# ECO layout, for the run record.
ECO_PINS_FILE := $(FINAL_DIR)/eco_pins.txt

$(FINAL_CHECK_DIR)/eco_slack_%.tsv: $(FINAL_DEF) $(FINAL_DIR)/%.spef scripts/eco_pin_slack.tcl $(SDC)
	$(call stage,CHECK_DEF=$(FINAL_DEF) CORNER_LIBS="$(CORNER_LIBS_$*)" PARASITICS=$(FINAL_DIR)/$*.spef CORNER=$* \
	    PINS="$$(cat $(ECO_PINS_FILE))" OUTPUT=$@ $(TIMING) scripts/eco_pin_slack.tcl,$(FINAL_CHECK_DIR)/eco_slack_$*.log)

ECO_SLACK = $(foreach corner,slow fast,$(FINAL_CHECK_DIR)/eco_slack_$(corner).tsv)

.PHONY: eco-slack-tables eco-slack
eco-slack-tables: $(ECO_SLACK)

eco-slack:
	$(ECO_MAKE) eco-slack-tables

# CHECKS OF THE ECO LAYOUT
# The final checks of the base layout, the spare check with the ECO's list of taken spares
# and the equivalence proof against the patched RTL.
.PHONY: eco-final-checks eco-checks eco-read-views
eco-final-checks:
	$(ECO_MAKE) final-checks

eco-checks:
	$(ECO_MAKE) check-stages check-reset STAGE_DB=$(ECO_BUILD)/final/final.odb \
	    STAGE_SPEF=$(ECO_BUILD)/final/slow.spef RESET_NETLIST=$(ECO_BUILD)/final/final.v \
	    CHECK_REPORTS=$(ECO_BUILD)/final_checks

eco-read-views:
	$(ECO_MAKE) read-views

# CONTINUOUS INTEGRATION
# The patched RTL and bench through the source-only checks of the ECO's sign-off, and the
# cases of the change list, the tap query, the patch step and the clock-leaf query.
.PHONY: function-eco eco-test
function-eco: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function_eco

eco-test:
	python3 -m pytest -q tests/test_eco.py

# The patched bench must see release 2.0's reads: it runs on release 2.0's RTL in the
# four-state simulator and must fail, and on the patched RTL, where it must pass.
ECO_BENCH_FILES := $(addprefix $(ECO_SOURCES)/,$(BENCH_FILES))

.PHONY: eco-bench eco-bench-case
eco-bench: eco-sources
	$(call check_simulation,$(ECO_BUILD)/checks/bench,$(SIMULATE_RTL_OPTIONS) $(BENCH_SRAM_MODELS) $(RTL_CELL_MODELS) \
	    $(ECO_RTL_FILES) $(ECO_BENCH_FILES) $(BENCH_PLUSARGS),$(BENCH_TOP),BENCH PASS)

eco-bench-case: eco-sources
	$(call check_simulation,$(ECO_BUILD)/checks/cases/release_2_0_rtl/bench,$(SIMULATE_RTL_OPTIONS) $(BENCH_SRAM_MODELS) \
	    $(RTL_CELL_MODELS) $(RTL_FILES) $(ECO_BENCH_FILES) $(BENCH_PLUSARGS),$(BENCH_TOP),BENCH PASS)
