# PROJECT CHECKS
# Four-state simulation of the RTL and of netlists with the kit's cell models, and the
# equivalence proof of a netlist against the RTL.
SIMULATE = poppy sim
SIMULATE_RTL_OPTIONS = +define+FUNCTIONAL
SIMULATE_NETLIST_OPTIONS = +define+FUNCTIONAL -nospecify

EQUIVALENCE = tools/equivalence.sh
EQUIVALENCE_BUDGET := 300
