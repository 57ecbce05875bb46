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

# The picture script's own cases.
.PHONY: gate-map-test
gate-map-test:
	python3 -m pytest -q tests/test_gate_map.py
