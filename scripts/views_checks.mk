# HAND-OFF VIEWS AS THE CHIP READS THEM
# Each view is read once by a script of its own, the way the chip's integration will read
# it, into a report that ends with a PASS or FAIL line per item. The views are not make
# prerequisites here, so a reading never starts a rebuild of the layout: a view that is
# missing fails its reading instead.
VIEWS_READ_DIR ?= $(BUILD)/views_read
VIEW_GDS ?= $(HANDOFF_DIR)/$(DESIGN).gds
VIEW_LEF ?= $(HANDOFF_DIR)/$(DESIGN).lef
VIEW_NETLIST ?= $(HANDOFF_DIR)/$(DESIGN).v
$(foreach mode,func shift,$(foreach corner,$(CORNERS),$(eval VIEW_SDC_$(mode)_$(corner) ?= $(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).sdc)))
VIEW_LIB_slow ?= $(HANDOFF_DIR)/$(DESIGN)_slow.lib
VIEW_LIB_typ ?= $(HANDOFF_DIR)/$(DESIGN)_typ.lib
VIEW_LIB_fast ?= $(HANDOFF_DIR)/$(DESIGN)_fast.lib
VIEW_SPEF_slow ?= $(HANDOFF_DIR)/$(DESIGN)_slow.spef
VIEW_SPEF_typ ?= $(HANDOFF_DIR)/$(DESIGN)_typ.spef
VIEW_SPEF_fast ?= $(HANDOFF_DIR)/$(DESIGN)_fast.spef
VIEW_FILES = $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLIST) \
    $(foreach corner,$(CORNERS),$(VIEW_SDC_func_$(corner)) $(VIEW_SDC_shift_$(corner)) $(VIEW_LIB_$(corner)) $(VIEW_SPEF_$(corner)))

# What the views are compared with: the final layout, the integration notes' pin table and
# the sign-off figures of the run that made them.
VIEWS_DEF ?= $(FINAL_DEF)
VIEWS_PIN_TABLE ?= doc/integration.rst
VIEWS_SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
VIEWS_LAYER_PROPERTIES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_STA ?= sta -no_init -no_splash -threads $(THREADS) -exit
LEF_PINS_REFERENCE ?= runs/release_1_0_lef_pins.tsv

VIEWS_MODES := func shift
VIEWS_LIBS_slow := $(SLOW_LIBS)
VIEWS_LIBS_typ := $(TYP_LIBS)
VIEWS_LIBS_fast := $(FAST_LIBS)
VIEWS_RUNS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner)))
views_mode = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: read-views read-views-lef read-views-sdc read-views-liberty read-views-gds read-views-test check-lef-pins

# Runs a reading into its log. A reading that stops without its report, or ends with an
# error and no FAIL line, gets a FAIL line, so that a crash never reads as a pass.
define read_view
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	@echo "$(notdir $(basename $(2))): reading, log in $(3)"
	@status=0; $(1) > $(3) 2>&1 || status=$$?; \
	if [[ ! -s $(2) ]]; then \
	    echo "FAIL reading        stopped with status $$status before its report, see $(3)" > $(2); \
	elif [[ $$status -ne 0 ]] && ! grep -q '^FAIL ' $(2); then \
	    echo "FAIL reading        ended with status $$status, see $(3)" >> $(2); \
	fi
endef

# Shows the result lines of reports and fails on any FAIL, or on a report without results.
define views_verdict
	@failed=0; for report in $(1); do \
	    grep -E '^(PASS|FAIL) ' $$report || { echo "FAIL $$report has no result lines"; failed=1; }; \
	    if grep -q '^FAIL ' $$report; then failed=1; fi; \
	done; \
	if [[ $$failed -ne 0 ]]; then echo "views: FAIL, see $(VIEWS_READ_DIR)"; exit 1; fi
endef

read-views: $(VIEWS_READ_DIR)/summary.txt
	$(call views_verdict,$<)

read-views-lef: $(VIEWS_READ_DIR)/lef.txt
	$(call views_verdict,$<)

read-views-sdc: $(VIEWS_READ_DIR)/sdc.txt
	$(call views_verdict,$<)

read-views-liberty: $(VIEWS_READ_DIR)/liberty.txt
	$(call views_verdict,$<)

read-views-gds: $(VIEWS_READ_DIR)/gds.txt
	$(call views_verdict,$<)

check-lef-pins: $(VIEWS_READ_DIR)/lef_pins.txt
	$(call views_verdict,$<)

# The readings' own negative cases.
read-views-test:
	python3 -m pytest -q tests/test_views.py tests/test_lef_pins.py

# LEF
# Outline, pins, the pin table, obstructions and antenna figures against the final DEF.
$(VIEWS_READ_DIR)/lef.txt: FORCE
	$(call read_view,python3 scripts/read_views_lef.py $(VIEW_LEF) --def $(VIEWS_DEF) --top $(DESIGN) \
	    --tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS) --pin-table $(VIEWS_PIN_TABLE) --report $@, \
	    $@,$(VIEWS_READ_DIR)/lef.log)

# Releases up to 3.1 kept the outline and pins of release 1.0. Release 4.0 has a smaller
# outline, so each signal pin must keep its edge, its order along the edge, its layer and
# its size. Positions along the edge and the supply pins' shapes are reported only.
$(VIEWS_READ_DIR)/lef_pins.txt: FORCE
	$(call read_view,python3 scripts/lef_pins.py compare $(VIEW_LEF) --macro $(DESIGN) \
	    --reference $(LEF_PINS_REFERENCE) --keep order --report $@,$@,$(VIEWS_READ_DIR)/lef_pins.log)

# CONSTRAINTS
# The gate netlist with the constraints and parasitics of each mode and corner, one session
# each, in OpenSTA, the timer that sign-off runs. The layout tool's timer derates the clock
# arrival at an output delay's reference pin, which OpenSTA does not, and so read a port's
# hold 8 ps below sign-off's at the fast corner (tools/README.rst). Each session also writes its port groups, and those of func are what the
# timing models are compared with.
$(VIEWS_READ_DIR)/sdc/%.txt: FORCE
	@rm -f $(VIEWS_READ_DIR)/sdc/$*_ports.tsv
	$(call read_view,TOP=$(DESIGN) VIEW_MODE=$(call views_mode,$*) VIEW_CORNER=$(call views_corner,$*) \
	    VIEW_LIBS="$(VIEWS_LIBS_$(call views_corner,$*))" VIEW_NETLIST=$(VIEW_NETLIST) \
	    VIEW_SDC=$(VIEW_SDC_$*) VIEW_SPEF=$(VIEW_SPEF_$(call views_corner,$*)) \
	    SIGNOFF_REPORT=$(VIEWS_SIGNOFF_REPORT) PORT_TABLE=$(VIEWS_READ_DIR)/sdc/$*_ports.tsv REPORT=$@ \
	    $(VIEWS_STA) scripts/read_views_sdc.tcl,$@,$(VIEWS_READ_DIR)/sdc/$*.log)

$(VIEWS_READ_DIR)/sdc.txt: $(foreach run,$(VIEWS_RUNS),$(VIEWS_READ_DIR)/sdc/$(run).txt)
	@{ sed -E '/^(PASS|FAIL) /d' $^; sed -nE '/^(PASS|FAIL) /p' $^; } > $@

# TIMING MODELS
# Each corner's model as the only cell of a wrapper with the block's ports, under the func
# constraints, against the flat figures of the same corner.
$(VIEWS_READ_DIR)/liberty/%.txt: $(VIEWS_READ_DIR)/sdc/func_%.txt
	$(call read_view,TOP=$(DESIGN) VIEW_CORNER=$* VIEW_MODEL=$(VIEW_LIB_$*) \
	    VIEW_CELL_LIB=$(firstword $(VIEWS_LIBS_$*)) VIEW_SDC=$(VIEW_SDC_func_$*) \
	    PORT_TABLE=$(VIEWS_READ_DIR)/sdc/func_$*_ports.tsv WORK_DIR=$(VIEWS_READ_DIR)/liberty REPORT=$@ \
	    $(LAYOUT) scripts/read_views_liberty.tcl,$@,$(VIEWS_READ_DIR)/liberty/$*.log)

$(VIEWS_READ_DIR)/liberty.txt: $(foreach corner,$(CORNERS),$(VIEWS_READ_DIR)/liberty/$(corner).txt)
	@{ sed -E '/^(PASS|FAIL) /d' $^; sed -nE '/^(PASS|FAIL) /p' $^; } > $@

# GDS
# Top cell, cell geometry, placed cells and macros against the DEF, no TopMetal2 and the
# outline against the LEF.
$(VIEWS_READ_DIR)/gds.txt: FORCE
	$(call read_view,$(VIEWS_PYTHON) scripts/read_views_gds.py $(VIEW_GDS) --top $(DESIGN) --lef $(VIEW_LEF) \
	    --def $(VIEWS_DEF) --cell-lefs $(CELL_LEFS) --kit-layouts $(GDS_FILES) \
	    --layer-properties $(VIEWS_LAYER_PROPERTIES) --report $@,$@,$(VIEWS_READ_DIR)/gds.log)

# SUMMARY
# Size and hash of every view, and the verdict of each reading.
$(VIEWS_READ_DIR)/summary.txt: $(VIEWS_READ_DIR)/lef.txt $(VIEWS_READ_DIR)/lef_pins.txt $(VIEWS_READ_DIR)/sdc.txt \
        $(VIEWS_READ_DIR)/liberty.txt $(VIEWS_READ_DIR)/gds.txt
	$(call read_view,python3 scripts/read_views_summary.py --views $(VIEW_FILES) --reports $^ --report $@, \
	    $@,$(VIEWS_READ_DIR)/summary.log)
