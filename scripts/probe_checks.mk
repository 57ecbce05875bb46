.PHONY: check-reset-holdoff check-reset-holdoff-case

# RESET HOLD-OFF
# A minimum rst_dsp_n at every clk_dsp cycle of a read and of a write, each followed by the
# fastest next transfers. The clocks are given in ps: the clk_dsp period, the clk_cfg period
# and the delay of clk_cfg behind clk_dsp at the start.
HOLDOFF_SOURCES = $(SIMULATE_RTL_OPTIONS) -G TAPS=$(TAPS) $(CHECK_SRAM_MODELS) $(RTL_CELL_MODELS) $(RTL_FILES) \
    tests/probe/reset_holdoff_tb.sv

# report path without suffix, clk_cfg period, clk_cfg phase
define holdoff_run
	$(call check_simulation,$(1),$(HOLDOFF_SOURCES) +dsp_ps=8333 +cfg_ps=$(2) +cfg_phase_ps=$(3), \
	    reset_holdoff_tb,RESET HOLDOFF PASS)
endef

# Nominal clocks at four phases, then clk_cfg at 33 MHz and at 27 MHz.
check-reset-holdoff:
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_phase0,33333,0)
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_phase2100,33333,2100)
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_phase4200,33333,4200)
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_phase6300,33333,6300)
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_cfg_fast,30303,1500)
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_cfg_slow,37037,1500)

# clk_cfg at 15 MHz, where the hold-off is too short and the check must fail.
check-reset-holdoff-case:
	$(call holdoff_run,$(CHECK_DIR)/cases/reset_holdoff_slow_cfg/reset_holdoff,66667,1500)
