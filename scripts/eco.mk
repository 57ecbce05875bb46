# ECO
# Parts of release 1.2's ECO that serve the next one: flow/eco_queries.tcl, the change
# list (scripts/eco_report.py), the map of changed cells (scripts/eco_map.py), the slack at
# chosen pins (scripts/eco_pin_slack.tcl) and the patched copy of the sources
# (scripts/eco_sources.py). Release 1.2's build, which used them, is at its commit.
.PHONY: eco-test
eco-test:
	python3 -m pytest -q tests/test_eco.py
