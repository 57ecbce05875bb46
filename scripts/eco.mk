# ECO PARTS
# Releases 2.0 and 2.1 build from their own commit (release notes, section Releases): release 3.0
# carries release 2.1's function in the RTL, and no ECO build stands on main. What a later
# metal-only ECO reuses stays here, run on request with its start layout named:
# - the change list between the start DEF (ECO_BASE_DEF) and the final DEF;
# - the final layout with the taken spares marked (ECO_TAKEN, the ECO stage's list);
# - setup and hold at the pins that an ECO drives (ECO_PINS_FILE), at slow and fast;
# - the queries of flow/eco_queries.tcl (nearest_spare, ungated_leaf, keep_clock_set and
#   the rest), whose cases run in eco-test and in the timing case of a taken spare flop.
ECO_CHANGES := $(FINAL_DIR)/eco_changes.txt
ECO_MAP := $(FINAL_DIR)/eco_cells.png
ECO_PINS_FILE ?= $(FINAL_DIR)/eco_pins.txt
ECO_TAKEN ?= $(FINAL_DIR)/eco_spares.tsv

.PHONY: eco-changes eco-map eco-slack-tables eco-test

# Any cell added, moved, removed or resized fails a metal-only ECO, fill included. Nets
# that the router moved to make room, clock nets among them, are listed apart.
# Any change to a net of the SRAM and read register branches, to a tree net that feeds
# one, or to the clk_dsp tree above its leaves, fails too, because the SRAM leads and the
# skew were closed on those wires. A leaf that clocks registers and feeds no branch may
# still take a spare flop.
ECO_KEPT_CLOCK ?= clk_dsp

eco-changes: $(ECO_CHANGES)

$(ECO_CHANGES): $(FINAL_DEF) scripts/eco_report.py
	@test -n "$(ECO_BASE_DEF)" || { echo "ECO_BASE_DEF names the start layout's DEF"; exit 1; }
	$(call stage,python3 scripts/eco_report.py $(ECO_BASE_DEF) $(FINAL_DEF) --max-added 0 \
	    --keep-clock-tree $(ECO_KEPT_CLOCK) --touched $(FINAL_DIR)/eco_nets.txt --report $@, \
	    $(FINAL_DIR)/eco_changes.log)

eco-map: $(ECO_MAP)

$(ECO_MAP): $(FINAL_DEF) $(ECO_CHANGES) scripts/eco_map.py scripts/gate_map.py
	$(call stage,$(GATE_MAP_PYTHON) scripts/eco_map.py $(FINAL_DEF) --changes $(ECO_CHANGES) \
	    --taken $(ECO_TAKEN) --lef $(TECH_LEF) $(CELL_LEFS) --output $@,$(basename $@).log)

$(FINAL_CHECK_DIR)/eco_slack_%.tsv: $(FINAL_DEF) $(FINAL_DIR)/%.spef scripts/eco_pin_slack.tcl $(SDC)
	$(call stage,CHECK_DEF=$(FINAL_DEF) CORNER_LIBS="$(CORNER_LIBS_$*)" PARASITICS=$(FINAL_DIR)/$*.spef CORNER=$* \
	    PINS="$$(cat $(ECO_PINS_FILE))" OUTPUT=$@ $(TIMING) scripts/eco_pin_slack.tcl,$(FINAL_CHECK_DIR)/eco_slack_$*.log)

eco-slack-tables: $(foreach corner,slow fast,$(FINAL_CHECK_DIR)/eco_slack_$(corner).tsv)

# Cases of the change list, the kept clock set and the clock-leaf query.
eco-test:
	python3 -m pytest -q tests/test_eco.py

# METAL-ONLY TRIAL
# A spare flop joins an ungated clk_dsp leaf on a routed database and is routed without a
# cell moving, which shows that the kept clock set survives a metal-only ECO unchanged.
ECO_TRIAL_SCRIPT := tests/cases/eco_spare_register.tcl

.PHONY: eco-trial

ifdef ECO_START_DB
ifeq ($(abspath $(ECO_START_DB)),$(abspath $(FINAL_DB)))
$(error ECO_START_DB is BUILD's own final database, which the trial would write over)
endif

eco-trial: $(FINAL_DB)

# An ECO build's final checks wait for the change list, so that no such build passes
# without the kept clock set checked against its start layout (ECO_BASE_DEF).
final-checks: $(ECO_CHANGES)
$(FINAL_CHECK_DIR)/clock.passed: $(ECO_CHANGES)

$(STAMP_DIR)/eco_trial.sum: STAMP_KIND := layout
$(STAMP_DIR)/eco_trial.sum: $(ECO_START_DB) $(ECO_TRIAL_SCRIPT) flow/eco_queries.tcl flow/check_supply.tcl \
    $(TIMING_SCRIPTS) $(FLOW_COMMON)

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(STAMP_DIR)/eco_trial.sum
	$(call stage,INPUT_DB=$(ECO_START_DB) FINAL_DIR=$(FINAL_DIR) REPORT_DIR=$(FINAL_DIR) $(LAYOUT) $(ECO_TRIAL_SCRIPT), \
	    $(FINAL_DIR)/eco_trial.log)
else
eco-trial:
	@echo "ECO_START_DB names the routed database that the trial starts from"; exit 1
endif
