.PHONY: check-reset-holdoff check-reset-holdoff-case check-status-clear check-status-clear-case

# RESET HOLD-OFF
# A minimum rst_dsp_n at every clk_dsp cycle of a read and of a write, each followed by the
# fastest next transfers. The clocks are given in ps: the clk_dsp period, the clk_cfg period
# and the delay of clk_cfg behind clk_dsp at the start.
HOLDOFF_SOURCES = $(SIMULATE_RTL_OPTIONS) -G TAPS=$(TAPS) $(CHECK_SRAM_MODELS) $(RTL_CELL_MODELS) $(RTL_FILES) \
    tests/probe/reset_holdoff_tb.sv

# report path without suffix, clk_cfg period, clk_cfg phase
define holdoff_run
	$(call check_simulation,$(1),$(HOLDOFF_SOURCES) +dsp_ps=7143 +cfg_ps=$(2) +cfg_phase_ps=$(3), \
	    reset_holdoff_tb,RESET HOLDOFF PASS)
endef

# Nominal clocks at four phases, then clk_cfg at 33 MHz and at 27.41 MHz, the slowest
# that the bound 2Tc + d < 11T allows at a clk_dsp period of 7.143 ns.
check-reset-holdoff:
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_phase0,33333,0)
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_phase1800,33333,1800)
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_phase3600,33333,3600)
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_phase5400,33333,5400)
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_cfg_fast,30303,1500)
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_cfg_slow,36490,1500)

# clk_cfg at 15 MHz, where the hold-off is too short and the check must fail.
check-reset-holdoff-case:
	$(call holdoff_run,$(CHECK_DIR)/cases/reset_holdoff_slow_cfg/reset_holdoff,66667,1500)

# STATUS CLEAR
# A W1C of each sticky STATUS bit in the clk_dsp cycle of its set event, which must leave
# the bit set. The case is a register bank in which the clear wins, and the probe must fail
# on it.
STATUS_CLEAR_SOURCES = $(SIMULATE_RTL_OPTIONS) -G TAPS=$(TAPS) $(CHECK_SRAM_MODELS) $(RTL_CELL_MODELS)

check-status-clear:
	$(call check_simulation,$(CHECK_REPORTS)/status_clear,$(STATUS_CLEAR_SOURCES) $(RTL_FILES) \
	    tests/probe/status_clear_tb.sv,status_clear_tb,STATUS CLEAR PASS)

check-status-clear-case: CHECK_CASE = tests/cases/mutant_status_clear_wins.sv
check-status-clear-case:
	$(call check_simulation,$(CASE_DIR)/status_clear,$(STATUS_CLEAR_SOURCES) $(CASE_RTL) \
	    tests/probe/status_clear_tb.sv,status_clear_tb,STATUS CLEAR PASS)
