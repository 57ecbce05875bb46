import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
BUILD = ROOT / os.environ.get("BUILD", "build/drongo_awg")
CASE_REPORTS = BUILD / "checks" / "cases"


def make(*words):
    result = subprocess.run(["make", "-s", *words], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def run_case(target, case, *words):
    status, output = make(target, f"CHECK_CASE=tests/cases/{case}", *words)
    assert status != 0, f"{target} passed on the bad input {case}:\n{output}"
    return output


def report(case, name):
    return (CASE_REPORTS / Path(case).stem / name).read_text()


# FLOORPLAN AND SCAN

FLOORPLAN_CASES = {
    "floorplan_macros.tcl": ["FAIL macro row north", "u_playback.u_playback_table1.u_macro is R180",
                             "FAIL macro column west", "u_corrector.u_target_memory.u_macro is 0.001 um off the west",
                             "FAIL macro legality", "off the 0.005 um grid", "FAIL macro pin faces"],
    "floorplan_west_column.tcl": ["FAIL macro column west", "u_corrector.u_target_memory.u_macro is R0",
                                  "um off the west core edge", "starts 20.000 um above the south core edge",
                                  "leaves 10.000 um to u_capture.u_capture_bank0.u_macro",
                                  "FAIL macro pin faces", "u_corrector.u_target_memory.u_macro has its pins on the south",
                                  "PASS macro row south", "PASS macro legality"],
    "floorplan_halo.tcl": ["FAIL halos", "5.000 um from the pin face of u_corrector.u_drive_memory.u_macro",
                           "20.000 um from u_capture.u_capture_bank0.u_macro"],
    "floorplan_pins.tcl": ["FAIL pin sides", "clk_dsp on the north edge", "FAIL pin layers", "dac_valid on Metal2"],
    "floorplan_pin_regions.tcl": ["FAIL pin sides", "rst_dsp_n outside the clock corner",
                                  "scan_en outside the span west of the south row",
                                  "tmr_marker outside the gap of the north row",
                                  "cfg_req outside the span above the west column's halo",
                                  "adc_valid outside the lower half of the band",
                                  "dac_valid outside the upper half of the band", "PASS pin layers"],
    "floorplan_layers.tcl": ["FAIL routing layers", "tmr_marker is routed on TopMetal1",
                             "the supply grid has shapes on TopMetal2"],
    "floorplan_outline.tcl": ["FAIL die aspect", "FAIL die area", "FAIL core margin", "FAIL utilization",
                              "setting 0.60"],
    "floorplan_die_area.tcl": ["PASS die aspect", "FAIL die area", "(target at most 1885000 um2)"],
    "floorplan_no_plan.tcl": ["FAIL utilization            could not be checked"],
    "floorplan_chains.tcl": ["FAIL scan chains", "ends on the synchronizer first stage", "chain 6 is missing",
                             "is in 2 chain places", "in chain 7 is clocked from port clk_dsp"],
    "floorplan_chain_line.tcl": ["FAIL scan chains", "could not be checked", "cannot be read"],
    "floorplan_read_register.tcl": ["FAIL read registers", "1 beyond 70.000 um",
                                    "300.000 um from u_corrector.u_target_memory.u_macro/A_DOUT[0]",
                                    "PASS halos"],
}


@pytest.mark.parametrize("case", sorted(FLOORPLAN_CASES))
def test_floorplan_case(case):
    run_case("check-floorplan-case", case)
    text = report(case, "floorplan.txt")
    for expected in FLOORPLAN_CASES[case]:
        assert expected in text


def test_floorplan_missing_chain_list(tmp_path):
    status, output = make("check-floorplan", f"CHECK_CHAINS={tmp_path}/missing.tsv", f"CHECK_REPORTS={tmp_path}")
    assert status != 0
    assert "FAIL scan chains            could not be checked" in (tmp_path / "floorplan.txt").read_text()


# CONSTRAINT COVERAGE
# Spare flop clock pins are taken as unclocked only while a hold cell ties them. The case
# takes a spare through the ECO queries, which must clear the flow's dont_touch.
def test_timing_taken_spare_flop():
    run_case("check-timing-case", "timing_taken_spare.tcl")
    case_dir = CASE_REPORTS / "timing_taken_spare"
    assert "ODB-0372" not in (case_dir / "apply.log").read_text()
    log = (case_dir / "check_timing.log").read_text()
    assert re.search(r"^\s+spare_g00_flop_\d/CLK$", log, re.M), log
    assert "constraints leave gaps in mode func" in log


# EQUIVALENCE
# A wrong netlist ends with no proof within the budget (exit 2) rather than with a
# difference, so the budget is cut to keep the run short.

def test_equivalence_swapped_outputs():
    output = run_case("check-equivalence-case", "equivalence_swapped_outputs.tcl", "EQUIVALENCE_BUDGET=60")
    assert "FAIL equivalence (exit" in output
    assert "EQUIVALENT (exit 0)" not in output


def test_equivalence_out_of_time(tmp_path):
    status, output = make("check-equivalence", "EQUIVALENCE_BUDGET=1", f"CHECK_REPORTS={tmp_path}")
    assert status != 0
    assert "FAIL equivalence (exit 2)" in output


# STAGE BALANCE

def test_stages_far_dac():
    run_case("check-stages-case", "stages_far_dac.tcl")
    assert "FAIL stage balance: spread" in report("stages_far_dac.tcl", "stage_balance.txt")


def test_stages_renamed():
    run_case("check-stages-case", "stages_renamed.tcl")
    assert "FAIL no register of playback stage5 was found" in report("stages_renamed.tcl", "stage_balance.txt")


def test_stages_missing_parasitics(tmp_path):
    status, output = make("check-stages", f"STAGE_SPEF={tmp_path}/missing.spef", f"CHECK_REPORTS={tmp_path}")
    assert status != 0
    assert not (tmp_path / "stage_balance.txt").exists()


# SIMULATIONS

def test_latency_slow_table():
    output = run_case("check-latency-case", "latency_slow_table.sv")
    figure = [line for line in output.splitlines() if line.startswith("FIGURE capture_to_table_cycles")]
    assert len(figure) == 1 and int(figure[0].split()[-1]) > 14


def test_reset_state_no_reset():
    run_case("check-reset-case", "reset_state_no_reset.sv")
    assert "unknown DSP output" in report("reset_state_no_reset.sv", "reset_state.log")


# A register bank whose STATUS[10] reads 1, made from rtl/ at test time.
def test_reset_state_status_flag_set(tmp_path):
    case = tmp_path / "reset_state_status_flag.sv"
    text = (ROOT / "rtl" / "register_bank.sv").read_text()
    assert "ADDRESS_STATUS: register_value = {21'd0, drive_clipped, " in text
    case.write_text(text.replace("ADDRESS_STATUS: register_value = {21'd0, drive_clipped, ",
                                 "ADDRESS_STATUS: register_value = {21'd0, 1'b1, "))
    status, output = make("check-reset-case", f"CHECK_CASE={case}")
    assert status != 0, output
    assert "STATUS[10] reads 1 after rst_dsp_n" in report(case.name, "reset_state.log")


def test_reset_holdoff_slow_cfg():
    status, output = make("check-reset-holdoff-case")
    assert status != 0, output
    log = (CASE_REPORTS / "reset_holdoff_slow_cfg" / "reset_holdoff.log").read_text()
    assert "expected 000005a5 (completed before the reset)" in log
    assert "executions after the reset, expected" in log


# With the delay d on the handshake, clk_cfg a few percent slower than 2Tc + d < 11T allows: at
# the worst phase the old transfer runs once more after the reset.
@pytest.mark.parametrize("delay_ps, cfg_ps", [(5600, 37500), (4580, 38000)])
def test_reset_holdoff_delay_beyond_bound(delay_ps, cfg_ps):
    log_path = CASE_REPORTS / f"reset_holdoff_delay_{delay_ps}" / "reset_holdoff.log"
    log_path.unlink(missing_ok=True)
    status, output = make("check-reset-holdoff-delay-case", f"HOLDOFF_CASE_D_PS={delay_ps}",
                          f"HOLDOFF_CASE_CFG_PS={cfg_ps}")
    assert status != 0, output
    log = log_path.read_text()
    assert f"clk_cfg {cfg_ps} ps" in log and f"d {delay_ps} ps:" in log
    assert "4 cases at the worst phase" in log
    assert re.search(r"^FAIL read worst phase, .*: 2 executions after the reset, expected 1$", log, re.M)
    assert re.search(r"^FAIL write worst phase, .*: read of GAIN returned 00000a5a, expected 00000000 "
                     r"\(executed after the reset\)$", log, re.M)
    margin = re.findall(r"^FIGURE holdoff_margin_ps (\S+)$", log, re.M)
    assert len(margin) == 1 and float(margin[0]) == pytest.approx(11 * 7143 - 2 * cfg_ps - delay_ps + 0.5)


# A register bank in which the W1C of STATUS wins over a set event in the same cycle, with
# clk_cfg at five clk_dsp periods, at 33 MHz and at the slowest for the hold-off.
@pytest.mark.parametrize("cfg_ps", [35715, 33333, 36486])
def test_mutant_status_clear_wins(cfg_ps):
    name = f"status_clear_{cfg_ps}.log"
    (CASE_REPORTS / "mutant_status_clear_wins" / name).unlink(missing_ok=True)
    run_case("check-status-clear-case", "mutant_status_clear_wins.sv", f"STATUS_CLEAR_CFG_PS={cfg_ps}")
    log = report("mutant_status_clear_wins.sv", name)
    assert f"clk_cfg {cfg_ps} ps" in log
    for bit, sticky in ((0, "overrun"), (1, "adc_gap"), (10, "drive_clipped")):
        assert f"FAIL STATUS[{bit}] ({sticky}) reads 0 after its W1C met its set event" in log


def test_bench_mutant_097():
    (CASE_REPORTS / "mutant_097_playback" / "bench.log").unlink(missing_ok=True)
    run_case("check-bench-case", "mutant_097_playback.sv")
    log = report("mutant_097_playback.sv", "bench.log")
    assert re.search(r"SRAM enables: both playback tables read at cycle \d+, outside a register-port read of TABLE", log)


def test_bench_on_rtl():
    status, output = make("check-bench")
    assert status == 0, output
    assert "BENCH PASS" in (BUILD / "checks" / "bench.log").read_text()


@pytest.mark.parametrize("target", ["check-latency-case", "check-reset-case", "check-status-clear-case"])
def test_simulation_missing_source(target):
    output = run_case(target, "missing.sv")
    assert "FAIL" in output


# RESET OUTCOMES
# Register banks that get a transfer met by rst_dsp_n wrong, each run through the resets test
# at the grade's clk_dsp period. Each must fail on the check that the interface note's row of
# the meeting gives.
RESET_MUTANTS = {
    "mutant_holdoff_none.sv": ("33.333", r"a write of 007 completed before rst_dsp_n \d+ cycles after its request "
                                         r"executed again after it"),
    "mutant_holdoff_acknowledge.sv": ("33.333", r"a write of 007 met by rst_dsp_n \d+ cycles after its request before "
                                                r"it executed was dropped, not executed after the reset"),
    "mutant_read_data_reset.sv": ("33.333", r"read of 44d met by rst_dsp_n \d+ cycles after its request, acknowledge "
                                            r"already taken: cfg_ack carries 00000000, expected 0055aa33"),
    "mutant_holdoff_seven.sv": ("36.486", r"a write of GAIN completed before rst_dsp_n at the hold-off's worst phase "
                                          r"executed again after it"),
    "mutant_status_reset_stale.sv": ("33.333", r"STATUS read met by rst_dsp_n \d+ cycles after its request \(met before it "
                                               r"executed\) gives [0-9a-f]{8}: before the reset, not allowed by the row; "
                                               r"after it, bit \d+ is 1, model has 0"),
    "mutant_status_holdoff_stale.sv": ("33.333", r"STATUS read [0-9a-f]{8}: bit \d+ is 1, model has 0 over cycles"),
    "mutant_pending_reset_kept.sv": ("33.333", r"STATUS read met by rst_dsp_n .* after it, bit [456] is 1, model has 0"),
}


@pytest.mark.parametrize("case", sorted(RESET_MUTANTS))
def test_bench_reset_mutant(case):
    cfg_period, message = RESET_MUTANTS[case]
    (CASE_REPORTS / Path(case).stem / "bench.log").unlink(missing_ok=True)
    run_case("check-bench-case", case,
             f"BENCH_PLUSARGS=+test=resets +seed=1 +cfg_period_ns={cfg_period} +period_ns=7.143")
    log = report(case, "bench.log")
    assert f"clk_cfg {float(cfg_period):.3f} ns" in log
    assert re.search(r"^BENCH FAIL cycle \d+: " + message, log, re.M), log[-3000:]


# PASS END
# A corrector that marks a pass's swap pending one edge after the pass has ended, run through
# the marker test. With a swap already pending, in either command form, a marker at the pass's
# last table write must give one exchange, and after a publish alone a STATUS read one edge
# later must not find the pass ended with no swap pending. On that corrector a swap command
# written during a publish alone merges with the pass's swap, where the marker at W must
# exchange the tables and the command exchange them back. Two register banks execute that
# command at the wrong edge: one at once, before the pass ends, and one at W + 2, which a
# marker of cycle W + 1 misses.
PASS_END_MUTANTS = {
    "mutant_pass_end_swap.sv": [
        r"publish by COMMAND = 0x18, first marker in cycle W: the turns of markers 0 to 3 play NSSS, expected NNNN",
        r"publish by COMMAND = 0x08 then 0x10, first marker in cycle W: the turns of markers 0 to 3 play NSSS, "
        r"expected NNNN",
        r"STATUS read executed at W\+1 after a publish by COMMAND = 0x10, first marker in cycle W\S* shows "
        r"update_busy 0 and swap_pending 0 before the tables exchanged",
        r"publish by COMMAND = 0x10 then 0x08 during the pass, first marker in cycle W: the turns of markers 0 to 3 "
        r"play SNNN, expected NSSS",
    ],
    "mutant_swap_command_no_wait.sv": [
        r"publish by COMMAND = 0x10 then 0x08 during the pass, first marker in cycle W: the swap command was "
        r"acknowledged in cycle W-\d+, so it did not wait for the pass",
        r"publish by COMMAND = 0x10 then 0x08 during the pass, first marker in cycle W: the turns of markers 0 to 3 "
        r"play NNNN, expected NSSS",
    ],
    "mutant_swap_command_late.sv": [
        r"publish by COMMAND = 0x10 then 0x08 during the pass, first marker in cycle W\+1: the turns of markers 0 to 3 "
        r"play NSSS, expected NNNN",
        r"STATUS read executed at W\+193 after a publish by COMMAND = 0x18 then 0x08 during the pass, first marker in "
        r"cycle W\+1: update_busy 0, swap_pending 1",
    ],
}


@pytest.mark.parametrize("case", sorted(PASS_END_MUTANTS))
def test_bench_pass_end_mutant(case):
    (CASE_REPORTS / Path(case).stem / "bench.log").unlink(missing_ok=True)
    run_case("check-bench-case", case, "BENCH_PLUSARGS=+test=marker +seed=1 +period_ns=7.143")
    log = report(case, "bench.log")
    for message in PASS_END_MUTANTS[case]:
        assert re.search(r"^BENCH FAIL cycle \d+: " + message, log, re.M), message


# The marker run's STATUS reads at the end of a publish stretch clk_cfg cycles, which leaves no
# room at the slowest clk_cfg.
def test_marker_at_the_slowest_clk_cfg():
    reports = CASE_REPORTS / "marker_slowest_clk_cfg"
    (reports / "bench.log").unlink(missing_ok=True)
    status, output = make("check-bench", f"CHECK_REPORTS={reports}",
                          "BENCH_PLUSARGS=+test=marker +seed=1 +cfg_period_ns=36.486 +period_ns=7.143")
    assert status != 0, output
    log = (reports / "bench.log").read_text()
    assert re.search(r"^BENCH FAIL cycle \d+: bench: clk_cfg at 36.486 ns leaves no room under the slowest clk_cfg",
                     log, re.M)


# The resets test at the grade's clocks, and at the slowest clk_cfg that the hold-off allows.
@pytest.mark.parametrize("cfg_period", ["33.333", "36.486"])
def test_resets_at_the_grade_period(cfg_period):
    reports = CASE_REPORTS / f"resets_grade_{cfg_period}"
    status, output = make("check-bench", f"CHECK_REPORTS={reports}",
                          f"BENCH_PLUSARGS=+test=resets +seed=1 +cfg_period_ns={cfg_period} +period_ns=7.143")
    assert status == 0, output
    log = (reports / "bench.log").read_text()
    assert "BENCH PASS" in log
    for kind in ("reads of 007", "reads of 44d", "writes of 007", "reads of 003"):
        assert re.search(rf"^{kind} met by rst_dsp_n over \d+ cycles and at its execution: [1-9]", log, re.M), kind
    for row in ("met before it executed", "executed with its acknowledge not yet seen",
                "acknowledge already in the clk_cfg synchronizer"):
        assert re.search(rf"^STATUS reads met by rst_dsp_n, {row}: [1-9]", log, re.M), row
    assert log.count("hold-off at clk_cfg") == 3
