# CLOCK GATE PICTURE
# The final layout with each clock gate marked and the registers that it clocks drawn in the
# gate's colour, for the run record.
GATE_MAP ?= $(FINAL_DIR)/clock_gates.png
GATE_MAP_DEF ?= $(FINAL_DEF)
GATE_MAP_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: gate-map

gate-map: $(GATE_MAP)

$(GATE_MAP): $(GATE_MAP_DEF) scripts/gate_map.py
	$(call stage,$(GATE_MAP_PYTHON) scripts/gate_map.py $(GATE_MAP_DEF) --lef $(TECH_LEF) $(CELL_LEFS) \
	    --output $@,$(basename $@).log)

layout: $(GATE_MAP)

# CLOCK ARRIVAL PICTURE
# Every register and SRAM clock pin of the final layout in the band of its clk_dsp arrival
# against the register mean, at the slow corner in func mode, from the clock check's table.
CLOCK_MAP := $(FINAL_DIR)/clock_arrival.png

.PHONY: clock-map
clock-map: $(CLOCK_MAP)

$(CLOCK_MAP): $(FINAL_DEF) $(FINAL_CHECK_DIR)/clock_slow_func.tsv scripts/clock_map.py scripts/gate_map.py
	$(call stage,$(GATE_MAP_PYTHON) scripts/clock_map.py $(FINAL_DEF) --arrivals $(FINAL_CHECK_DIR)/clock_slow_func.tsv \
	    --lef $(TECH_LEF) $(CELL_LEFS) --output $@,$(basename $@).log)

# OUTLINE PICTURE
# The die of the final layout with its rows, standard cells, SRAM macros and pin groups, a
# small picture for the README. It reads the final DEF only, after every layout stage.
OUTLINE_MAP := $(FINAL_DIR)/outline.png

.PHONY: outline-map
outline-map: $(OUTLINE_MAP)

$(OUTLINE_MAP): $(FINAL_DEF) scripts/outline_map.py scripts/gate_map.py
	$(call stage,$(GATE_MAP_PYTHON) scripts/outline_map.py $(FINAL_DEF) --lef $(TECH_LEF) $(CELL_LEFS) \
	    --output $@,$(basename $@).log)

layout: $(OUTLINE_MAP)

# The picture scripts' own cases.
.PHONY: gate-map-test
gate-map-test:
	python3 -m pytest -q tests/test_gate_map.py tests/test_clock_map.py tests/test_outline_map.py
