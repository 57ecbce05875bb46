# FINAL CHECKS
# The targets of the specification that sign-off does not measure, on the routed block:
# clock insertion and skew, TopMetal2 spacing, a scan shift through every chain, the
# clone list, the strict antenna run, the equivalence of the final netlist with the RTL,
# the spare cells and the reset clears into the SRAM pins. Each writes its report to
# build/drongo_awg/final_checks/ and a .passed stamp, so that a failed check leaves its
# report behind. make -k final-checks runs them all.
FINAL_CLONE_LIST ?= $(CLONE_LIST)
FINAL_CHAINS ?= $(SCAN_CHAINS)
FINAL_CHECK_DIR ?= $(BUILD)/final_checks

.PHONY: final-checks final-checks-test final-antenna final-equivalence-case

final-checks: $(FINAL_CHECK_DIR)/clock.passed $(FINAL_CHECK_DIR)/topmetal2.passed \
    $(FINAL_CHECK_DIR)/scan_shift.passed $(FINAL_CHECK_DIR)/clones.passed \
    $(FINAL_CHECK_DIR)/strict_antenna.passed $(FINAL_CHECK_DIR)/equivalence.passed \
    $(FINAL_CHECK_DIR)/spares.passed $(FINAL_CHECK_DIR)/reset_clear.passed

# The checks' own negative cases.
final-checks-test:
	python3 -m pytest -q tests/test_final_checks.py tests/test_spares.py tests/test_timing_classes.py tests/test_merge_clones.py

# SPARE CELLS
# Counts by kind and group, the reach of the groups over the rows, ties, open outputs and
# the chains, on the placed DEF in make ci and on the final DEF here. The reach is the
# flow's setting, and the function's cell count is synthesis's, without buffers and ties.
SPARE_PLAN := flow/spare_group.tsv
SPARE_DISTANCE := $(shell sed -n 's/^set spare_distance  *\([0-9.]*\).*/\1/p' flow/settings.tcl)
SRAM_CLOCK_LEAD := $(shell sed -n 's/^set sram_clock_lead  *{\([0-9.]* [0-9.]*\)}.*/\1/p' flow/settings.tcl)
# The floor of each SRAM read, by kind, as KIND=NS.
SRAM_READ_FLOOR := $(shell sed -n 's/^set sram_read_floor  *{\([^}]*\)}.*/\1/p' flow/settings.tcl | \
    sed 's/\([0-9A-Z][0-9A-Z]*\) \([0-9][0-9.]*\)/\1=\2/g')
SPARE_SPREAD := 40
spare_check = python3 scripts/spare_check.py --def $(1) --lef $(TECH_LEF) $(CELL_LEFS) --plan $(SPARE_PLAN) \
    --chains $(2) --function-cells $$(cat $(SYNTH_DIR)/synth_count.txt) --max-distance $(SPARE_DISTANCE) \
    --max-spread $(SPARE_SPREAD) $(if $(SPARE_TAKEN),--taken $(SPARE_TAKEN)) --report $(3)

# An ECO layout's check takes the ECO's list of taken spares (SPARE_TAKEN).
$(FINAL_CHECK_DIR)/spares.passed: $(FINAL_DEF) $(FINAL_CHAINS) $(NETLIST) $(SPARE_PLAN) scripts/spare_check.py $(SPARE_TAKEN)
	$(call stage,$(call spare_check,$(FINAL_DEF),$(FINAL_CHAINS),$(FINAL_CHECK_DIR)/spares.rst), \
	    $(FINAL_CHECK_DIR)/spares.log)
	@touch $@

# The spare map of the final layout, for the run record, made with the layout.
SPARE_MAP := $(FINAL_DIR)/spares.png

.PHONY: spare-map
spare-map: $(SPARE_MAP)
layout: $(SPARE_MAP)

$(SPARE_MAP): $(FINAL_DEF) $(SPARE_PLAN) scripts/spare_map.py scripts/spare_check.py scripts/gate_map.py
	$(call stage,$(GATE_MAP_PYTHON) scripts/spare_map.py $(FINAL_DEF) --lef $(TECH_LEF) $(CELL_LEFS) \
	    --plan $(SPARE_PLAN) --max-distance $(SPARE_DISTANCE) --output $@,$(basename $@).log)

# CLOCK INSERTION AND SKEW
# clk_dsp at every corner and in both modes, from the routed DEF and the SPEF of each corner.
# CLOCK_PARASITICS=placement estimates the wires of a placed DEF instead, which serves only
# to try the check before the block is routed.
CLOCK_PARASITICS ?= spef
CLOCK_MODES := func shift
CORNER_LIBS_slow := $(SLOW_LIBS)
CORNER_LIBS_typ := $(TYP_LIBS)
CORNER_LIBS_fast := $(FAST_LIBS)
CLOCK_RUNS := $(foreach corner,$(CORNERS),$(foreach mode,$(CLOCK_MODES),$(corner)_$(mode)))
TIMING := openroad -no_init -threads $(THREADS) -exit

run_corner = $(word 1,$(subst _, ,$(1)))
run_mode = $(word 2,$(subst _, ,$(1)))
corner_parasitics = $(if $(filter placement,$(CLOCK_PARASITICS)),placement,$(FINAL_DIR)/$(1).spef)

$(FINAL_CHECK_DIR)/clock_%.tsv: $(FINAL_DEF) scripts/clock_arrival.tcl $(SDC) \
        $(filter-out placement,$(foreach corner,$(CORNERS),$(call corner_parasitics,$(corner))))
	$(call stage,CHECK_DEF=$(FINAL_DEF) CORNER_LIBS="$(CORNER_LIBS_$(call run_corner,$*))" \
	    PARASITICS=$(call corner_parasitics,$(call run_corner,$*)) CLOCK=clk_dsp CORNER=$(call run_corner,$*) \
	    MODE=$(call run_mode,$*) OUTPUT=$@ $(TIMING) scripts/clock_arrival.tcl,$(FINAL_CHECK_DIR)/clock_$*.log)

# The routed skew target is held at the slow corner, where the SRAM lead is held.
CLOCK_SKEW_ROUTED_TARGET := $(shell sed -n 's/^set clock_skew_routed_target  *\([0-9.]*\) *\(;.*\)*$$/\1/p' flow/settings.tcl)
# The bound on the SRAM clock pins' slew, by corner, as CORNER=NS.
SRAM_CLOCK_SLEW := $(shell sed -n 's/^set sram_clock_slew  *{\([^}]*\)}.*/\1/p' flow/settings.tcl | \
    sed 's/\([a-z][a-z]*\) \([0-9][0-9.]*\)/\1=\2/g')

# A metal-only ECO build (ECO_START_DB) is held to the skew limit alone, because the
# routed target's 0.03 ns under the limit is kept for that ECO. Its read floors drop the
# term for what the clock tune's last routing moved a read (sram_tune_routing), since the
# ECO runs no clock tune.
SRAM_TUNE_ROUTING := $(shell sed -n 's/^set sram_tune_routing  *\([0-9.]*\) *\(;.*\)*$$/\1/p' flow/settings.tcl)
ifdef ECO_START_DB
CLOCK_TARGET_SETTING := sram_tune_routing
CLOCK_TARGET_VALUE := $(SRAM_TUNE_ROUTING)
CLOCK_TARGET_OPTION := --floor-allowance
else
CLOCK_TARGET_SETTING := clock_skew_routed_target
CLOCK_TARGET_VALUE := $(CLOCK_SKEW_ROUTED_TARGET)
CLOCK_TARGET_OPTION := --skew-target
endif

$(FINAL_CHECK_DIR)/clock.passed: $(foreach run,$(CLOCK_RUNS),$(FINAL_CHECK_DIR)/clock_$(run).tsv) scripts/clock_check.py flow/settings.tcl
	@test -n "$(SRAM_CLOCK_LEAD)" || { echo "no sram_clock_lead in flow/settings.tcl"; exit 1; }
	@test -n "$(SRAM_READ_FLOOR)" || { echo "no sram_read_floor in flow/settings.tcl"; exit 1; }
	@echo "$(CLOCK_TARGET_VALUE)" | grep -Eqx '[0-9]+(\.[0-9]+)?' || \
	    { echo "no $(CLOCK_TARGET_SETTING) in flow/settings.tcl, or one that does not read as NS"; exit 1; }
	@echo "$(SRAM_CLOCK_SLEW)" | grep -Eqx '[a-z]+=[0-9]+(\.[0-9]+)?( [a-z]+=[0-9]+(\.[0-9]+)?)*' || \
	    { echo "no sram_clock_slew in flow/settings.tcl, or one that does not read as {CORNER NS ...}"; exit 1; }
	$(call stage,python3 scripts/clock_check.py --report $(FINAL_CHECK_DIR)/clock.rpt --lead $(SRAM_CLOCK_LEAD) \
	    $(foreach floor,$(SRAM_READ_FLOOR),--read-floor $(floor)) $(CLOCK_TARGET_OPTION) $(CLOCK_TARGET_VALUE) \
	    $(foreach bound,$(SRAM_CLOCK_SLEW),--sram-slew $(bound)) \
	    $(foreach run,$(CLOCK_RUNS),$(call run_corner,$(run)):$(call run_mode,$(run))=$(FINAL_CHECK_DIR)/clock_$(run).tsv),$(FINAL_CHECK_DIR)/clock.log)
	@touch $@

# TOPMETAL2 SPACING
# The block draws no TopMetal2, so any shape there fails as well.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FINAL_CHECK_DIR)/topmetal2.passed: $(FINAL_GDS) scripts/topmetal_spacing.py
	$(call stage,$(LAYOUT_PYTHON) scripts/topmetal_spacing.py $(FINAL_GDS) --no-shapes \
	    --report $(FINAL_CHECK_DIR)/topmetal2.rpt,$(FINAL_CHECK_DIR)/topmetal2.log)
	@touch $@

# SCAN SHIFT
# Both clocks at 20 MHz, scan_en and test_mode at 1 and the resets released, through the
# final netlist with the kit's cell and SRAM models.
SCAN_SIMULATOR := tools/simulate_netlist.sh
STDCELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS := $(STDCELL_MODELS)/sg13g2_stdcell.v $(STDCELL_MODELS)/sg13g2_udp.v \
    $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

$(FINAL_CHECK_DIR)/scan_shift.passed: $(FINAL_NETLIST) $(FINAL_CHAINS) scripts/scan_shift_check.py $(SCAN_SIMULATOR)
	$(call stage,python3 scripts/scan_shift_check.py --chains $(FINAL_CHAINS) --netlist $(FINAL_NETLIST) \
	    --top $(DESIGN) --models $(CELL_MODELS) --simulator $(SCAN_SIMULATOR) \
	    --hold scan_en=1 --hold test_mode=1 --hold rst_dsp_n=1 --hold rst_cfg_n=1 --period 50 \
	    --work $(FINAL_CHECK_DIR)/scan_shift --report $(FINAL_CHECK_DIR)/scan_shift.rpt,$(FINAL_CHECK_DIR)/scan_shift.log)
	@touch $@

# CLONE LIST
# The table for the run record, from the list written at placement, with every register
# still in the final netlist.
$(FINAL_CHECK_DIR)/clones.passed: $(FINAL_CLONE_LIST) $(FINAL_NETLIST) scripts/clone_report.py
	$(call stage,python3 scripts/clone_report.py $(FINAL_CLONE_LIST) --netlist $(FINAL_NETLIST) \
	    --report $(FINAL_CHECK_DIR)/clones.rst,$(FINAL_CHECK_DIR)/clones.log)
	@touch $@

# STRICT ANTENNA RUN
# The kit's antenna deck with a diode credited only from the layer that joins it, on the
# final GDS. Sign-off's antenna check and the kit's own deck credit a diode that only a
# higher metal joins, which can hide a miss on nets into the macros and at the block's
# ports. The deck lists every gate from half the limits up, so that the report gives the
# worst ratios too. The run takes about ten minutes, most of it on one thread.
STRICT_ANTENNA_THREADS ?= 4
STRICT_ANTENNA_GDS ?= $(FINAL_GDS)
# The specification's bound on the worst metal ratio from release 2.0 on (section Antennas).
STRICT_ANTENNA_TARGET := 180

final-antenna: $(FINAL_CHECK_DIR)/strict_antenna.passed

$(FINAL_CHECK_DIR)/strict_antenna.passed: $(STRICT_ANTENNA_GDS) scripts/strict_antenna.sh scripts/strict_antenna_judge.py
	$(call stage,scripts/strict_antenna.sh $(STRICT_ANTENNA_GDS) $(DESIGN) $(FINAL_CHECK_DIR)/strict_antenna \
	    $(STRICT_ANTENNA_THREADS) 0.5 $(STRICT_ANTENNA_TARGET),$(FINAL_CHECK_DIR)/strict_antenna.log)
	@touch $@

# EQUIVALENCE OF THE FINAL NETLIST
# The routed netlist, with its scan chains, clock trees, clock gates, hold buffers and
# diodes, against the RTL, guided by the stages of synthesis. Only a full proof within
# EQUIVALENCE_BUDGET seconds passes. A difference, a run out of time and a refused job all
# fail, and equivalence.rpt lists every compare point that was not proven.
EQUIVALENCE_SCRIPTS := $(EQUIVALENCE) tools/equivalence_report.py scripts/remove_ports.py scripts/merge_clones.py

$(FINAL_CHECK_DIR)/equivalence.passed: $(FINAL_NETLIST) $(NETLIST) $(RTL_FILES) $(EQUIVALENCE_SCRIPTS) $(FINAL_CLONE_LIST)
	$(call stage,CLONE_LIST=$(FINAL_CLONE_LIST) EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) $(EQUIVALENCE) $(FINAL_CHECK_DIR)/equivalence \
	    $(FINAL_NETLIST) $(SYNTH_DIR)/stages,$(FINAL_CHECK_DIR)/equivalence.log)
	@touch $@

# The proof's own bad input. A case script in tests/cases writes a copy of a netlist with
# one fault, and the proof must fail on the copy. The synthesized netlist serves by
# default, so that the case runs before any layout; CASE_NETLIST=$(FINAL_NETLIST) takes
# the routed one.
CASE_NETLIST ?= $(NETLIST)

final-equivalence-case: $(CASE_NETLIST) $(NETLIST) $(EQUIVALENCE_SCRIPTS)
	@test -f "$(CHECK_CASE)" || { echo "no case file '$(CHECK_CASE)'"; exit 1; }
	$(call case_step,python3 $(CHECK_CASE) $(CASE_NETLIST) $(CASE_DIR)/netlist.v,$(CASE_DIR)/apply.log)
	$(call run_check,EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) $(EQUIVALENCE) $(CASE_DIR)/equivalence \
	    $(CASE_DIR)/netlist.v $(SYNTH_DIR)/stages,$(CASE_DIR)/equivalence.log)


# FAILING ENDPOINTS BY CLASS
# Every mode and corner of the final layout, one session each, with the endpoints below
# SLACK_LIMIT (0 by default) sorted into SRAM reads, paths into SRAM pins, logic by unit,
# converter ports, resets and clock-gate enables, for the run record. CLASS_DEF and
# CLASS_SPEF_DIR time another routed layout, such as an earlier release's.
CLASS_DEF ?= $(FINAL_DEF)
CLASS_SPEF_DIR ?= $(FINAL_DIR)
CLASS_DIR ?= $(FINAL_CHECK_DIR)/timing_classes
SLACK_LIMIT ?= 0.0
CLASS_RUNS := $(foreach corner,$(CORNERS),$(foreach mode,$(CLOCK_MODES),$(mode)_$(corner)))

$(CLASS_DIR)/%.tsv: $(CLASS_DEF) scripts/timing_classes.tcl $(SDC)
	$(call stage,CHECK_DEF=$(CLASS_DEF) CORNER_LIBS="$(CORNER_LIBS_$(lastword $(subst _, ,$*)))" \
	    PARASITICS=$(CLASS_SPEF_DIR)/$(lastword $(subst _, ,$*)).spef MODE=$(firstword $(subst _, ,$*)) \
	    CORNER=$(lastword $(subst _, ,$*)) SLACK_LIMIT=$(SLACK_LIMIT) OUTPUT=$@ \
	    $(TIMING) scripts/timing_classes.tcl,$(CLASS_DIR)/$*.log)

.PHONY: timing-classes
timing-classes: $(foreach run,$(CLASS_RUNS),$(CLASS_DIR)/$(run).tsv) scripts/timing_classes.py
	python3 scripts/timing_classes.py $(foreach run,$(CLASS_RUNS),$(run)=$(CLASS_DIR)/$(run).tsv) \
	    --report $(CLASS_DIR)/classes.tsv

# HOLD-OFF DELAY
# The fixed delay d of the reset hold-off bound 2Tc + d < 11T, measured on the final layout
# at the slow corner; a pin or path that is not found stops it. The slowest clk_cfg of the
# interface note (section Resets) is derived with d = 5.6 ns, so a larger d fails.
HOLDOFF_DELAY := $(FINAL_CHECK_DIR)/holdoff_delay.txt
HOLDOFF_D_LIMIT := 5.6

.PHONY: holdoff-delay
holdoff-delay: $(FINAL_CHECK_DIR)/holdoff_delay.passed

$(HOLDOFF_DELAY): $(FINAL_DEF) $(FINAL_DIR)/slow.spef scripts/holdoff_delay.tcl $(SDC)
	$(call stage,CHECK_DEF=$(FINAL_DEF) CORNER_LIBS="$(CORNER_LIBS_slow)" PARASITICS=$(FINAL_DIR)/slow.spef \
	    $(TIMING) scripts/holdoff_delay.tcl > $@.log 2>&1 && grep '^FIGURE' $@.log > $@ && cat $@,$(FINAL_CHECK_DIR)/holdoff_delay.log)

$(FINAL_CHECK_DIR)/holdoff_delay.passed: $(HOLDOFF_DELAY) scripts/holdoff_check.py
	python3 scripts/holdoff_check.py $(HOLDOFF_DELAY) --limit $(HOLDOFF_D_LIMIT) | tee $(FINAL_CHECK_DIR)/holdoff_check.txt
	@touch $@

# RESET CLEARS INTO THE SRAM PINS
# The paths from the reset synchronizers through a register's asynchronous clear or preset
# into the SRAM address, data and enable pins, in func mode, for setup at the slow corner
# and for hold at the fast corner. Sign-off leaves the clear and preset arcs out.
$(FINAL_CHECK_DIR)/reset_clear_slow.tsv: DELAY := max
$(FINAL_CHECK_DIR)/reset_clear_fast.tsv: DELAY := min

$(FINAL_CHECK_DIR)/reset_clear_%.tsv: $(FINAL_DEF) $(FINAL_DIR)/%.spef scripts/reset_clear_timing.tcl $(SDC)
	$(call stage,CHECK_DEF=$(FINAL_DEF) CORNER_LIBS="$(CORNER_LIBS_$*)" PARASITICS=$(FINAL_DIR)/$*.spef CORNER=$* \
	    DELAY=$(DELAY) OUTPUT=$@ $(TIMING) scripts/reset_clear_timing.tcl,$(FINAL_CHECK_DIR)/reset_clear_$*.log)

$(FINAL_CHECK_DIR)/reset_clear.passed: $(FINAL_CHECK_DIR)/reset_clear_slow.tsv $(FINAL_CHECK_DIR)/reset_clear_fast.tsv \
        scripts/reset_clear_check.py
	python3 scripts/reset_clear_check.py --setup $(FINAL_CHECK_DIR)/reset_clear_slow.tsv \
	    --hold $(FINAL_CHECK_DIR)/reset_clear_fast.tsv --report $(FINAL_CHECK_DIR)/reset_clear.txt
	@touch $@

# AREA BUDGET
# Cells by kind, macros, keep-outs and rows of the final layout, with the demand of the
# first global route, for the specification's area budget.
AREA_BUDGET := $(FINAL_DIR)/area_budget.txt

.PHONY: area-budget
area-budget: $(AREA_BUDGET)

$(AREA_BUDGET): $(FINAL_DEF) $(GLOBAL_ROUTE_DB) scripts/area_budget.py
	python3 scripts/area_budget.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(CELL_LEFS) \
	    --route-log $(GLOBAL_ROUTE_DIR)/global_route.log > $@
	@cat $@
