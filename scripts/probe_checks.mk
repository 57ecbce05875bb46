.PHONY: check-reset-holdoff check-reset-holdoff-case check-reset-holdoff-delay-case check-status-clear \
    check-status-clear-case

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

# The same on the register interface alone, with the delay d of the hold-off bound on the
# handshake and a minimum rst_dsp_n that loses a cycle to its synchronizer. Four more cases
# put the clk_cfg edge that takes the old acknowledge just before its clear arrives.
HOLDOFF_DELAY_SOURCES = +define+HOLDOFF_DELAYS $(HOLDOFF_SOURCES) tests/probe/register_handshake.sv

# report path without suffix, clk_cfg period, d
define holdoff_delay_run
	$(call check_simulation,$(1),$(HOLDOFF_DELAY_SOURCES) +dsp_ps=7143 +cfg_ps=$(2) +cfg_phase_ps=1500 +d_ps=$(3), \
	    reset_holdoff_tb,RESET HOLDOFF PASS)
endef

# Without delays: nominal clocks at four phases, then clk_cfg at 33 MHz and at 27.41 MHz.
# With delays: nominal clk_cfg, then the slowest clk_cfg that the bound 2Tc + d < 11T allows
# at a clk_dsp period of 7.143 ns, for d = 5.6 ns and for d = 4.58 ns.
check-reset-holdoff:
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_phase0,33333,0)
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_phase1800,33333,1800)
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_phase3600,33333,3600)
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_phase5400,33333,5400)
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_cfg_fast,30303,1500)
	$(call holdoff_run,$(CHECK_REPORTS)/reset_holdoff_cfg_slow,36486,1500)
	$(call holdoff_delay_run,$(CHECK_REPORTS)/reset_holdoff_delay_nominal,33333,5600)
	$(call holdoff_delay_run,$(CHECK_REPORTS)/reset_holdoff_delay_5600,36486,5600)
	$(call holdoff_delay_run,$(CHECK_REPORTS)/reset_holdoff_delay_4580,36996,4580)

# clk_cfg at 15 MHz, where the hold-off is too short and the check must fail.
check-reset-holdoff-case:
	$(call holdoff_run,$(CHECK_DIR)/cases/reset_holdoff_slow_cfg/reset_holdoff,66667,1500)

# With delays, clk_cfg beyond the slowest for d, where the check must fail.
HOLDOFF_CASE_D_PS ?= 5600
HOLDOFF_CASE_CFG_PS ?= 37500

HOLDOFF_CASE_REPORT = $(CHECK_DIR)/cases/reset_holdoff_delay_$(HOLDOFF_CASE_D_PS)/reset_holdoff

check-reset-holdoff-delay-case:
	$(call holdoff_delay_run,$(HOLDOFF_CASE_REPORT),$(HOLDOFF_CASE_CFG_PS),$(HOLDOFF_CASE_D_PS))

# STATUS CLEAR
# A W1C of each sticky STATUS bit in the clk_dsp cycle of its set event, which must leave
# the bit set, with clk_cfg at five clk_dsp periods, at 33 MHz and at the slowest that the
# hold-off bound allows for d = 5.6 ns. The case is a register bank in which the clear wins,
# and the probe must fail on it at each of these clk_cfg periods.
STATUS_CLEAR_SOURCES = $(SIMULATE_RTL_OPTIONS) -G TAPS=$(TAPS) $(CHECK_SRAM_MODELS) $(RTL_CELL_MODELS)

# report path without suffix, RTL files, clk_cfg period
define status_clear_run
	$(call check_simulation,$(1),$(STATUS_CLEAR_SOURCES) $(2) tests/probe/status_clear_tb.sv +cfg_ps=$(3), \
	    status_clear_tb,STATUS CLEAR PASS)
endef

check-status-clear:
	$(call status_clear_run,$(CHECK_REPORTS)/status_clear,$(RTL_FILES),35715)
	$(call status_clear_run,$(CHECK_REPORTS)/status_clear_cfg_nominal,$(RTL_FILES),33333)
	$(call status_clear_run,$(CHECK_REPORTS)/status_clear_cfg_slow,$(RTL_FILES),36486)

STATUS_CLEAR_CFG_PS ?= 35715

check-status-clear-case: CHECK_CASE = tests/cases/mutant_status_clear_wins.sv
check-status-clear-case:
	$(call status_clear_run,$(CASE_DIR)/status_clear_$(STATUS_CLEAR_CFG_PS),$(CASE_RTL),$(STATUS_CLEAR_CFG_PS))
