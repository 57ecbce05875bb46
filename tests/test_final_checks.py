import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"
BUILD = ROOT / os.environ.get("BUILD", "build/drongo_awg")
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"


def run(script, *args):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, args)],
                            capture_output=True, text=True, cwd=ROOT, timeout=600)
    return result.returncode, result.stdout + result.stderr


# CLONE LIST

def test_clone_list_passes(tmp_path):
    status, output = run("clone_report.py", CASES / "clone_list_good.tsv", "--report", tmp_path / "clones.rst")
    assert status == 0, output
    table = (tmp_path / "clones.rst").read_text()
    assert "``u_corrector.u_filter.stage1_error_clone3[15]$_DFF_PP0_``" in table
    assert "4 clones of 2 registers" in output


@pytest.mark.parametrize("case, message", [
    ("clone_list_bad_name.tsv", "does not start with its source's name"),
    ("clone_list_missing_count.tsv", "load count missing"),
    ("clone_list_lost_loads.tsv", "313 loads before, 310 after"),
])
def test_clone_list_fails(tmp_path, case, message):
    status, output = run("clone_report.py", CASES / case, "--report", tmp_path / "clones.rst")
    assert status == 1
    assert message in output


def test_clone_list_fails_on_a_register_missing_from_the_netlist(tmp_path):
    netlist = tmp_path / "final.v"
    netlist.write_text("module drongo_awg (clk_dsp);\n input clk_dsp;\n"
                       " sg13g2_sdfrbpq_1 \\u_corrector.u_filter.stage1_error[15]$_DFF_PP0_  (.CLK(clk_dsp));\n"
                       "endmodule\n")
    status, output = run("clone_report.py", CASES / "clone_list_good.tsv", "--report", tmp_path / "clones.rst",
                         "--netlist", netlist)
    assert status == 1
    assert "stage1_error_clone1[15]$_DFF_PP0_ is not in" in output


def test_clone_list_fails_without_its_file(tmp_path):
    status, output = run("clone_report.py", tmp_path / "absent.tsv", "--report", tmp_path / "clones.rst")
    assert status == 1
    assert "No such file" in output


# CLOCK INSERTION AND SKEW

def test_clock_passes():
    good = CASES / "clock_good.tsv"
    status, output = run("clock_check.py", f"slow:func={good}", f"slow:shift={good}", f"fast:func={good}",
                         "--report", "/dev/null")
    assert status == 0, output
    assert "clock insertion and skew: PASS" in output


@pytest.mark.parametrize("case, message", [
    ("clock_late_sink.tsv", "insertion 2.840 ns over 2.7 ns"),
    ("clock_wide_skew.tsv", "skew 0.800 ns over 0.6 ns"),
    ("clock_late_sram.tsv", "u_playback.u_playback_table0.u_macro/A_CLK leads the register mean by -0.070 ns"),
    ("clock_unclocked_sram.tsv", "u_capture.u_capture_bank0.u_macro/A_CLK has no clock arrival"),
    ("clock_unparsed.tsv", "unparsed line"),
])
def test_clock_fails(tmp_path, case, message):
    good = CASES / "clock_good.tsv"
    status, output = run("clock_check.py", f"slow:func={good}", f"slow:shift={CASES / case}",
                         "--report", tmp_path / "clock.rpt")
    assert status == 1
    assert message in output
    assert (tmp_path / "clock.rpt").read_text().rstrip().endswith("FAIL")


def test_clock_fails_on_a_missing_run(tmp_path):
    status, output = run("clock_check.py", f"slow:func={tmp_path / 'absent.tsv'}", "--report", tmp_path / "clock.rpt")
    assert status == 1
    assert "no run could be read" in output


def test_clock_lead_is_a_limit_only_at_the_slow_corner(tmp_path):
    late_sram = CASES / "clock_late_sram.tsv"
    status, output = run("clock_check.py", f"fast:func={late_sram}", "--report", tmp_path / "clock.rpt")
    assert status == 0, output


# SRAM reads against their floors: bank 0 reads 0.312 + 0.048 = 0.360 ns, table 0 reads
# 0.262 + 0.008 = 0.270 ns over a register mean of 2.212 ns (tests/cases/clock_reads.tsv).
def test_clock_reads_pass_their_floors(tmp_path):
    reads = CASES / "clock_reads.tsv"
    status, output = run("clock_check.py", f"slow:func={reads}", "--read-floor", "2P=0.35", "--read-floor", "1P32=0.25",
                         "--read-floor", "1P16=0.1",
                         "--report", tmp_path / "clock.rpt")
    assert status == 0, output
    assert "u_capture.u_capture_bank0.u_macro/A_CLK" in output and "0.360" in output


@pytest.mark.parametrize("case, floors, message", [
    ("clock_reads.tsv", ["2P=0.37", "1P32=0.25"], "lead 0.312 + earliest lag 0.048 = 0.360 ns, under the 2P floor of 0.37 ns"),
    ("clock_reads.tsv", ["2P=0.35", "1P32=0.28"], "u_playback.u_playback_table0.u_macro/A_CLK read: lead 0.262"),
    ("clock_reads.tsv", ["2P=0.35"], "no floor given for a 1P32 read"),
    ("clock_good.tsv", ["2P=0.35", "1P32=0.25"], "no read registers listed"),
])
def test_clock_reads_fail(tmp_path, case, floors, message):
    status, output = run("clock_check.py", f"slow:func={CASES / case}", *[f"--read-floor={f}" for f in floors],
                         "--report", tmp_path / "clock.rpt")
    assert status == 1
    assert message in output


def test_clock_read_floor_is_a_limit_only_at_the_slow_corner(tmp_path):
    reads = CASES / "clock_reads.tsv"
    status, output = run("clock_check.py", f"fast:func={reads}", "--read-floor", "2P=0.9", "--read-floor", "1P32=0.9",
                         "--report", tmp_path / "clock.rpt")
    assert status == 0, output


# Table 0's read register is listed as a plain flop in clock_reads_missing.tsv, so only
# bank 0's read is left, and it passes its floor.
def test_clock_reads_fail_on_an_sram_without_read_registers(tmp_path):
    status, output = run("clock_check.py", f"slow:func={CASES / 'clock_reads_missing.tsv'}", "--read-floor", "2P=0.35",
                         "--read-floor", "1P32=0.25", "--report", tmp_path / "clock.rpt")
    assert status == 1
    assert ("fault: slow func: no read registers listed for u_playback.u_playback_table0.u_macro/A_CLK, "
            "so its read is not held to a floor") in output
    assert "u_capture.u_capture_bank0.u_macro/B_CLK" not in "".join(
        line for line in output.splitlines() if line.startswith("fault:"))
    assert (tmp_path / "clock.rpt").read_text().rstrip().endswith("FAIL")


# A metal-only ECO's floors: bank 0 reads 2.421 - 1.900 = 0.521 ns in clock_reads_eco.tsv,
# against the 2P floor of 0.525 ns less an allowance of 0.005 ns.
def eco_floor_run(tmp_path, table, *options):
    return run("clock_check.py", f"slow:func={table}", "--read-floor", "2P=0.525", "--read-floor", "1P32=0.25",
               *options, "--report", tmp_path / "clock.rpt")


def test_clock_floor_allowance_passes(tmp_path):
    status, output = eco_floor_run(tmp_path, CASES / "clock_reads_eco.tsv", "--floor-allowance", "0.005")
    assert status == 0, output
    report = (tmp_path / "clock.rpt").read_text().splitlines()
    assert report[0].endswith(", read floors lowered by 0.005 ns (2P 0.52 ns, 1P32 0.245 ns)")
    assert any(line.startswith("u_capture.u_capture_bank0.u_macro/A_CLK") and line.endswith("0.521  0.520")
               for line in report), report
    assert report[-1] == "clock insertion and skew: PASS"


def test_clock_floor_without_allowance_fails(tmp_path):
    status, output = eco_floor_run(tmp_path, CASES / "clock_reads_eco.tsv")
    assert status == 1
    assert "= 0.521 ns, under the 2P floor of 0.525 ns" in output


def test_clock_floor_allowance_fails_under_the_lowered_floor(tmp_path):
    table = tmp_path / "clock_reads_eco_low.tsv"
    table.write_text((CASES / "clock_reads_eco.tsv").read_text().replace("A_CLK=2P\t2.421\t", "A_CLK=2P\t2.419\t"))
    status, output = eco_floor_run(tmp_path, table, "--floor-allowance", "0.005")
    assert status == 1
    assert "u_capture.u_capture_bank0.u_macro/A_CLK read: lead" in output
    assert "= 0.519 ns, under the 2P floor of 0.52 ns" in output


# An empty setting leaves the option to take the run that follows it as its value.
@pytest.mark.parametrize("allowance, message", [
    (["-0.005"], "unparsed value '-0.005'"),
    (["0.5 ns"], "unparsed value '0.5 ns'"),
    ([], "unparsed value 'slow:func="),
    (["0.25"], "floor allowance 0.25 ns not under every read floor (0.25 ns)"),
])
def test_clock_floor_allowance_fails_unparsed(tmp_path, allowance, message):
    status, output = run("clock_check.py", "--report", tmp_path / "clock.rpt", "--read-floor", "2P=0.525",
                         "--read-floor", "1P32=0.25", "--floor-allowance", *allowance,
                         f"slow:func={CASES / 'clock_reads_eco.tsv'}")
    assert status != 0
    assert message in output
    assert not (tmp_path / "clock.rpt").exists()


def test_clock_floor_allowance_fails_without_a_floor(tmp_path):
    status, output = run("clock_check.py", f"slow:func={CASES / 'clock_reads_eco.tsv'}", "--floor-allowance", "0.005",
                         "--report", tmp_path / "clock.rpt")
    assert status != 0 and "--floor-allowance without a read floor to lower" in output



# Routed skew target at the slow corner: 0.565 ns in clock_skew_within_target.tsv and
# 0.598 ns in clock_skew_near_limit.tsv, against a target of 0.57 ns and the 0.6 ns limit.
def test_clock_skew_target_passes(tmp_path):
    within = CASES / "clock_skew_within_target.tsv"
    status, output = run("clock_check.py", f"slow:func={within}", f"slow:shift={within}",
                         f"fast:func={CASES / 'clock_good.tsv'}", "--skew-target", "0.57",
                         "--report", tmp_path / "clock.rpt")
    assert status == 0, output
    report = (tmp_path / "clock.rpt").read_text().splitlines()
    assert report[0].endswith("routed skew target 0.57 ns at the slow corner")
    assert "slow   func     0.565   0.570  +0.005  0.600  +0.035" in report
    assert report[-1] == ("clock insertion and skew: PASS "
                          "(slow skew 0.565 ns against the routed target of 0.57 ns; limit 0.6 ns)")


def test_clock_skew_target_fails_under_the_limit(tmp_path):
    near_limit = CASES / "clock_skew_near_limit.tsv"
    status, output = run("clock_check.py", f"slow:func={near_limit}", "--report", tmp_path / "clock.rpt")
    assert status == 0, output

    status, output = run("clock_check.py", f"slow:func={near_limit}", "--skew-target", "0.57",
                         "--report", tmp_path / "clock.rpt")
    assert status == 1
    assert "slow func: skew 0.598 ns over the routed target of 0.57 ns" in output
    assert "over 0.6 ns" not in output
    assert "slow   func     0.598   0.570  -0.028  0.600  +0.002" in output
    assert (tmp_path / "clock.rpt").read_text().rstrip().splitlines()[-1] == (
        "clock insertion and skew: FAIL (slow skew 0.598 ns against the routed target of 0.57 ns; limit 0.6 ns)")


def test_clock_skew_target_is_held_only_at_the_slow_corner(tmp_path):
    status, output = run("clock_check.py", f"slow:func={CASES / 'clock_good.tsv'}",
                         f"fast:func={CASES / 'clock_skew_near_limit.tsv'}", "--skew-target", "0.57",
                         "--report", tmp_path / "clock.rpt")
    assert status == 0, output
    assert "PASS (slow skew 0.430 ns against the routed target of 0.57 ns" in output


def test_clock_skew_target_fails_without_a_slow_run(tmp_path):
    status, output = run("clock_check.py", f"fast:func={CASES / 'clock_good.tsv'}", "--skew-target", "0.57",
                         "--report", tmp_path / "clock.rpt")
    assert status == 1
    assert "no slow run was read, so the routed skew target of 0.57 ns is unchecked" in output
    assert "FAIL (slow skew not read against the routed target of 0.57 ns" in output


# With the setting empty, the option takes the run that follows it as its value.
@pytest.mark.parametrize("target", [["0.57ns"], ["abc"], [""], ["-0.57"], ["0..57"], []])
def test_clock_skew_target_fails_unparsed(tmp_path, target):
    status, output = run("clock_check.py", "--report", tmp_path / "clock.rpt", "--skew-target", *target,
                         f"slow:func={CASES / 'clock_good.tsv'}")
    assert status != 0
    assert "argument --skew-target" in output
    assert "PASS" not in output
    assert not (tmp_path / "clock.rpt").exists()


# SRAM clock pin slew: 0.040 and 0.043 ns in clock_good.tsv, and 0.075 ns at table 0 in
# clock_sram_slew_over.tsv, against the 0.07 ns bound at the slow corner.
def test_clock_sram_slew_passes(tmp_path):
    good = CASES / "clock_good.tsv"
    status, output = run("clock_check.py", f"slow:func={good}", f"slow:shift={good}", f"fast:func={good}",
                         "--sram-slew", "slow=0.07", "--report", tmp_path / "clock.rpt")
    assert status == 0, output
    report = (tmp_path / "clock.rpt").read_text().splitlines()
    assert report[0].endswith("SRAM clock slew at most 0.07 ns at the slow corner")
    assert "slow   func     0.043  0.070  +0.027  u_playback.u_playback_table0.u_macro/A_CLK" in report
    assert "slow   shift    0.043  0.070  +0.027  u_playback.u_playback_table0.u_macro/A_CLK" in report
    assert "fast   func     0.043   none          u_playback.u_playback_table0.u_macro/A_CLK" in report
    assert report[-1] == "clock insertion and skew: PASS"


def test_clock_sram_slew_at_its_bound_passes(tmp_path):
    status, output = run("clock_check.py", f"slow:func={CASES / 'clock_good.tsv'}", "--sram-slew", "slow=0.043",
                         "--report", tmp_path / "clock.rpt")
    assert status == 0, output


def test_clock_sram_slew_fails_over_its_bound(tmp_path):
    status, output = run("clock_check.py", f"slow:func={CASES / 'clock_good.tsv'}",
                         f"slow:shift={CASES / 'clock_sram_slew_over.tsv'}", "--sram-slew", "slow=0.07",
                         "--report", tmp_path / "clock.rpt")
    assert status == 1
    assert ("fault: slow shift: u_playback.u_playback_table0.u_macro/A_CLK clock slew 0.0750 ns over the bound "
            "of 0.07 ns") in output
    assert "slow func:" not in output
    report = (tmp_path / "clock.rpt").read_text().splitlines()
    assert "slow   shift    0.075  0.070  -0.005  u_playback.u_playback_table0.u_macro/A_CLK" in report
    assert report[-1] == "clock insertion and skew: FAIL"


def test_clock_sram_slew_is_held_only_at_its_corner(tmp_path):
    status, output = run("clock_check.py", f"slow:func={CASES / 'clock_good.tsv'}",
                         f"fast:func={CASES / 'clock_sram_slew_over.tsv'}", "--sram-slew", "slow=0.07",
                         "--report", tmp_path / "clock.rpt")
    assert status == 0, output


def test_clock_sram_slew_leaves_registers_alone(tmp_path):
    slow_register = tmp_path / "clock_slow_register.tsv"
    slow_register.write_text((CASES / "clock_good.tsv").read_text().replace("flop\t2.050\t0.052", "flop\t2.050\t0.090"))
    status, output = run("clock_check.py", f"slow:func={slow_register}", "--sram-slew", "slow=0.07",
                         "--report", tmp_path / "clock.rpt")
    assert status == 0, output


def test_clock_fails_without_a_slew_column(tmp_path):
    status, output = run("clock_check.py", f"slow:func={CASES / 'clock_good.tsv'}",
                         f"slow:shift={CASES / 'clock_no_slew_column.tsv'}", "--sram-slew", "slow=0.07",
                         "--report", tmp_path / "clock.rpt")
    assert status == 1
    assert "clock_no_slew_column.tsv: no slew_ns column, so the SRAM clock slew is unchecked" in output
    assert (tmp_path / "clock.rpt").read_text().rstrip().endswith("FAIL")


def test_clock_fails_on_an_sram_pin_without_a_slew(tmp_path):
    no_slew = tmp_path / "clock_no_slew.tsv"
    no_slew.write_text((CASES / "clock_good.tsv").read_text().replace("macro\t1.930\t0.043", "macro\t1.930\tnone"))
    status, output = run("clock_check.py", f"slow:func={no_slew}", "--sram-slew", "slow=0.07",
                         "--report", tmp_path / "clock.rpt")
    assert status == 1
    assert "u_playback.u_playback_table0.u_macro/A_CLK has no clock slew" in output


def test_clock_sram_slew_fails_without_a_run_at_its_corner(tmp_path):
    status, output = run("clock_check.py", f"fast:func={CASES / 'clock_good.tsv'}", "--sram-slew", "slow=0.07",
                         "--report", tmp_path / "clock.rpt")
    assert status == 1
    assert "no slow run was read, so the SRAM clock slew bound of 0.07 ns is unchecked" in output


# An empty setting leaves the option to take the run that follows it as its value.
@pytest.mark.parametrize("bound, message", [
    (["slow"], "unparsed bound 'slow'"),
    (["slow=0.07ns"], "unparsed bound"),
    (["slow 0.07"], "unparsed bound"),
    (["=0.07"], "unparsed bound"),
    (["slow=-0.07"], "unparsed bound"),
    (["slow=.07"], "unparsed bound"),
    ([""], "unparsed bound ''"),
    ([], "unparsed bound 'slow:func="),
    (["slow=0.07", "--sram-slew", "slow=0.08"], "two SRAM clock slew bounds for the slow corner"),
])
def test_clock_sram_slew_fails_unparsed(tmp_path, bound, message):
    status, output = run("clock_check.py", "--report", tmp_path / "clock.rpt", "--sram-slew", *bound,
                         f"slow:func={CASES / 'clock_good.tsv'}")
    assert status != 0
    assert message in output
    assert "PASS" not in output
    assert not (tmp_path / "clock.rpt").exists()


# A floor is written to the ps.
def test_clock_read_floor_is_printed_to_the_ps(tmp_path):
    status, output = run("clock_check.py", f"slow:func={CASES / 'clock_reads.tsv'}", "--read-floor", "2P=0.355",
                         "--read-floor", "1P32=0.265", "--report", tmp_path / "clock.rpt")
    assert status == 0, output
    rows = [line for line in (tmp_path / "clock.rpt").read_text().splitlines() if line.startswith("u_capture")]
    assert rows[-1].endswith("2P     2   0.312    0.048    0.068   0.360  0.355")


# TOPMETAL2 SPACING

def write_layout(description, path):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drongo_awg")
    for line in description.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        layer, datatype, *box = line.split()
        top.shapes(layout.layer(int(layer), int(datatype))).insert(db.DBox(*map(float, box)))
    layout.write(str(path))
    return path


def test_topmetal2_passes_clear_lines(tmp_path):
    layout = write_layout(CASES / "topmetal2_clear.txt", tmp_path / "clear.gds")
    status, output = run("topmetal_spacing.py", layout, "--report", tmp_path / "topmetal2.rpt")
    assert status == 0, output
    assert "TopMetal2 shapes in all: 6" in output


@pytest.mark.parametrize("case", ["topmetal2_close.txt", "topmetal2_wide_beside_narrow.txt", "topmetal2_notch.txt"])
def test_topmetal2_fails_on_close_wide_lines(tmp_path, case):
    layout = write_layout(CASES / case, tmp_path / "layout.gds")
    status, output = run("topmetal_spacing.py", layout, "--report", tmp_path / "topmetal2.rpt")
    assert status == 1
    assert "space 3.000 um between wide and neighbouring TopMetal2" in output
    assert "violations 1" in output


def test_topmetal2_fails_on_any_shape_where_none_is_drawn(tmp_path):
    layout = write_layout(CASES / "topmetal2_clear.txt", tmp_path / "clear.gds")
    status, output = run("topmetal_spacing.py", layout, "--no-shapes", "--report", tmp_path / "topmetal2.rpt")
    assert status == 1
    assert "6 TopMetal2 shapes, and the block must draw none" in output


def test_topmetal2_fails_on_an_unreadable_layout(tmp_path):
    status, output = run("topmetal_spacing.py", CASES / "topmetal2_close.txt", "--report", tmp_path / "topmetal2.rpt")
    assert status == 1
    assert "could not measure" in output
    status, output = run("topmetal_spacing.py", tmp_path / "absent.gds", "--report", tmp_path / "topmetal2.rpt")
    assert status == 1
    assert "no such file" in output


# SCAN SHIFT SIMULATION
# A toy netlist of kit cells stands in for the design. The last flop of chain 1 is clocked
# through ten inverters, as behind a clock tree, so that it samples after its neighbour.

def write_toy(description, path):
    rows = [line.split("\t") for line in description.read_text().splitlines()[1:] if line]
    lines = ["module toy (clk_dsp, clk_cfg, scan_en, test_mode, rst_dsp_n, data, scan_in, scan_out);",
             " input clk_dsp;", " input clk_cfg;", " input scan_en;", " input test_mode;", " input rst_dsp_n;",
             " input data;", " input [1:0] scan_in;", " output [1:0] scan_out;"]
    lines += [f" wire tree_{index};" for index in range(11)]
    lines.append(" assign tree_0 = clk_cfg;")
    lines += [f" sg13g2_inv_1 tree_inverter_{index} (.A(tree_{index}), .Y(tree_{index + 1}));" for index in range(10)]

    def net(name):
        return name if name.startswith("scan_in") else f"\\{name} "

    for cell, scan_input, clock_net in rows:
        if cell.startswith("scan_out"):
            lines.append(f" sg13g2_buf_1 \\{cell}_driver  (.A({net(scan_input)}), .X({cell}));")
            continue
        lines.append(f" wire \\{cell} ;")
        clock_net = "tree_10" if clock_net == "tree" else clock_net
        scan_pin = "" if scan_input == "open" else net(scan_input)
        lines.append(f" sg13g2_sdfrbpq_1 \\{cell}  (.Q(\\{cell} ), .CLK({clock_net}), .D(data), .RESET_B(rst_dsp_n), "
                     f".SCD({scan_pin}), .SCE(scan_en));")
    lines.append("endmodule")
    # Wires are declared before use, as a netlist writer does.
    declarations = [line for line in lines if line.startswith(" wire \\")]
    body = [line for line in lines if not line.startswith(" wire \\")]
    path.write_text("\n".join(body[:9] + declarations + body[9:]) + "\n")
    return path


def shift(tmp_path, toy, chains):
    netlist = write_toy(CASES / toy, tmp_path / "toy.v")
    return run("scan_shift_check.py", "--chains", CASES / chains, "--netlist", netlist, "--top", "toy",
               "--models", CELL_MODELS / "sg13g2_stdcell.v", CELL_MODELS / "sg13g2_udp.v",
               "--simulator", ROOT / "tools" / "simulate_netlist.sh", "--work", tmp_path / "work",
               "--report", tmp_path / "scan_shift.rpt", "--hold", "scan_en=1", "--hold", "test_mode=1",
               "--hold", "rst_dsp_n=1")


def test_scan_shift_passes_through_a_clock_tree(tmp_path):
    status, output = shift(tmp_path, "scan_shift_toy.tsv", "scan_shift_chains.tsv")
    assert status == 0, output
    assert "scan shift: PASS" in output


def test_scan_shift_fails_on_a_chain_longer_than_built(tmp_path):
    status, output = shift(tmp_path, "scan_shift_toy.tsv", "scan_shift_chains_long.tsv")
    assert status == 1
    assert "chain 0: " in output and " mismatches" in output


def test_scan_shift_fails_on_an_unknown_bit(tmp_path):
    status, output = shift(tmp_path, "scan_shift_toy_open.tsv", "scan_shift_chains.tsv")
    assert status == 1
    assert "chain 1: 0 mismatches and" in output
    assert "scan_out x" in output or "scan_out z" in output


def test_scan_shift_fails_on_a_chain_missing_from_the_netlist(tmp_path):
    status, output = shift(tmp_path, "scan_shift_toy.tsv", "scan_shift_chains_missing.tsv")
    assert status == 1
    assert "chain 1: 1 of 2 flops missing from the netlist" in output


# STRICT ANTENNA RUN

def test_strict_antenna_fails_on_a_long_plate(tmp_path):
    python = os.environ.get("PYTHON_EXE", sys.executable)
    gds = tmp_path / "plate.gds"
    subprocess.run([python, str(CASES / "antenna_long_plate.py"), str(gds), "plate"], check=True, cwd=ROOT)
    result = subprocess.run([str(SCRIPTS / "strict_antenna.sh"), str(gds), "plate", str(tmp_path / "run"), "1"],
                            capture_output=True, text=True, cwd=ROOT, timeout=600)
    output = result.stdout + result.stderr
    assert result.returncode == 1, output
    assert "FAIL strict antenna" in output
    assert "Ant.b_Metal1" in output


def test_strict_antenna_fails_without_a_gds(tmp_path):
    result = subprocess.run([str(SCRIPTS / "strict_antenna.sh"), str(tmp_path / "missing.gds"), "plate",
                             str(tmp_path / "run"), "1"], capture_output=True, text=True, cwd=ROOT, timeout=60)
    assert result.returncode == 1
    assert "FAIL strict antenna: no GDS" in result.stdout


@pytest.mark.parametrize("case, status, expected", [
    ("strict_antenna_near.lyrdb", 0, "FIGURE strict_antenna_worst_metal_ratio 136.4 (limit 200)"),
    ("strict_antenna_over.lyrdb", 1, "FAIL strict antenna: 1 markers over the limits"),
])
def test_strict_antenna_judges_the_listed_ratios(case, status, expected):
    rules = PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
    result, output = run("strict_antenna_judge.py", CASES / case, rules)
    assert result == status, output
    assert expected in output


@pytest.mark.parametrize("target, status, expected", [
    ("180", 0, "PASS strict antenna target: worst metal ratio 136.4, target at most 180"),
    ("130", 1, "FAIL strict antenna target: worst metal ratio 136.4, target at most 130"),
])
def test_strict_antenna_target(target, status, expected):
    rules = PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
    result, output = run("strict_antenna_judge.py", CASES / "strict_antenna_near.lyrdb", rules, target)
    assert result == status, output
    assert expected in output


def test_strict_antenna_takes_relative_paths(tmp_path):
    python = os.environ.get("PYTHON_EXE", sys.executable)
    subprocess.run([python, str(CASES / "antenna_long_plate.py"), str(tmp_path / "plate.gds"), "plate"], check=True)
    result = subprocess.run([str(SCRIPTS / "strict_antenna.sh"), "plate.gds", "plate", "run/strict", "1"],
                            capture_output=True, text=True, cwd=tmp_path, timeout=600)
    output = result.stdout + result.stderr
    assert "the deck wrote no report" not in output, output
    assert "FAIL strict antenna: 7 markers over the limits" in output, output


# EQUIVALENCE OF THE FINAL NETLIST
# The case swaps one gate of the phase accumulator's adder in the synthesized netlist, so
# that no layout is needed. The proof shows the difference after about 30 s on eight
# threads.

def equivalence_case(budget):
    result = subprocess.run(["make", "-s", "final-equivalence-case",
                             "CHECK_CASE=tests/cases/final_equivalence_swapped_gate.py",
                             f"EQUIVALENCE_BUDGET={budget}"], capture_output=True, text=True, cwd=ROOT)
    case_dir = BUILD / "checks" / "cases" / "final_equivalence_swapped_gate"
    return result.returncode, result.stdout + result.stderr, case_dir


def test_final_equivalence_swapped_gate():
    status, output, case_dir = equivalence_case(300)
    assert status != 0, output
    assert "FAIL equivalence (exit 1)" in output
    swapped = (case_dir / "apply.log").read_text().split(":")[0]
    report = (case_dir / "equivalence.rpt").read_text()
    assert f"suspect cell {swapped} " in report
    assert re.search(r"^not proven: \d+$", report, re.M), report
    assert "  differs (frame " in report


def test_final_equivalence_out_of_time():
    status, output, case_dir = equivalence_case(2)
    assert status != 0, output
    assert "FAIL equivalence (exit 2)" in output
    report = (case_dir / "equivalence.rpt").read_text()
    assert "INCONCLUSIVE" in report
    assert re.search(r"^not proven: \d+$", report, re.M), report
    assert "u_corrector.u_drive_memory.u_macro.B_DIN[23]  not proven" in report


def test_final_equivalence_without_a_netlist(tmp_path):
    result = subprocess.run(["tools/equivalence.sh", str(tmp_path / "work"), str(tmp_path / "missing.v"),
                             str(tmp_path)], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert "FAIL equivalence: no netlist" in result.stdout
    assert "no netlist" in (tmp_path / "work.rpt").read_text()


# HOLD-OFF DELAY

def test_holdoff_delay_passes_under_its_limit():
    status, output = run("holdoff_check.py", CASES / "holdoff_delay_good.txt", "--limit", "5.6")
    assert status == 0, output
    assert "HOLDOFF DELAY PASS: d 4.270 ns" in output


def test_holdoff_delay_fails_over_its_limit():
    status, output = run("holdoff_check.py", CASES / "holdoff_delay_over.txt", "--limit", "5.6")
    assert status == 1
    assert "HOLDOFF DELAY FAIL: d 7.270 ns" in output


@pytest.mark.parametrize("edit, message", [
    (lambda text: text.replace("FIGURE d_request_ns 0.930\n", ""), "no d_request_ns"),
    (lambda text: text.replace("4.270", "4.370"), "is not its parts' sum"),
    (lambda text: text.replace("0.930", "n/a"), "unparsed line 'FIGURE d_request_ns n/a'"),
    (lambda text: text + "FIGURE holdoff_d_ns 4.270\n", "unparsed line"),
    (lambda text: "", "no d_clear_ns"),
])
def test_holdoff_delay_fails_on_a_bad_report(tmp_path, edit, message):
    figures = tmp_path / "holdoff_delay.txt"
    figures.write_text(edit((CASES / "holdoff_delay_good.txt").read_text()))
    status, output = run("holdoff_check.py", figures, "--limit", "5.6")
    assert status == 1
    assert message in output


@pytest.mark.parametrize("d_clear, d, status", [("4.660", "5.600", 0), ("4.661", "5.601", 1)])
def test_holdoff_delay_limit_is_inclusive(tmp_path, d_clear, d, status):
    figures = tmp_path / "holdoff_delay.txt"
    figures.write_text((CASES / "holdoff_delay_good.txt").read_text().replace("3.330", d_clear).replace("4.270", d))
    result, output = run("holdoff_check.py", figures, "--limit", "5.6")
    assert result == status, output


def test_holdoff_delay_fails_without_its_report(tmp_path):
    status, output = run("holdoff_check.py", tmp_path / "absent.txt", "--limit", "5.6")
    assert status == 1
    assert "No such file" in output


# RESET CLEARS INTO THE SRAM PINS

def reset_clear(tmp_path, setup, hold):
    return run("reset_clear_check.py", "--setup", setup, "--hold", hold, "--report", tmp_path / "reset_clear.txt")


def test_reset_clear_passes_on_positive_slack(tmp_path):
    status, output = reset_clear(tmp_path, CASES / "reset_clear_slow_good.tsv", CASES / "reset_clear_fast_good.tsv")
    assert status == 0, output
    assert "setup (slow): 4 SRAM pins and 2 clock-gate pins reached, worst +0.713 ns" in output
    assert "RESET CLEAR CHECK PASS" in (tmp_path / "reset_clear.txt").read_text()


def test_reset_clear_fails_on_release_4_3(tmp_path):
    status, output = reset_clear(tmp_path, CASES / "reset_clear_slow_release_4_3.tsv",
                                 CASES / "reset_clear_fast_release_4_3.tsv")
    assert status == 1
    assert ("setup at slow: -0.979 ns at u_corrector.u_drive_memory.u_macro/B_MEN from "
            "u_reset_dsp.u_synchronizer.settled$_DFF_P_/Q through u_corrector.engine_busy$_DFF_PP0_/RESET_B") in output
    assert "setup at slow: -0.346 ns at u_register_bank.u_pulse_gate.u_cell/GATE" in output
    assert "RESET CLEAR CHECK FAIL" in output


def test_reset_clear_fails_on_negative_hold(tmp_path):
    lines = (CASES / "reset_clear_fast_good.tsv").read_text().splitlines()
    lines[3] = "-0.0010" + lines[3][lines[3].index("\t"):]
    hold = tmp_path / "fast.tsv"
    hold.write_text("\n".join(lines) + "\n")
    status, output = reset_clear(tmp_path, CASES / "reset_clear_slow_good.tsv", hold)
    assert status == 1
    assert "hold at fast: -0.001 ns at " in output


@pytest.mark.parametrize("edit, message", [
    (lambda lines: [lines[0].replace("corner slow", "corner typ")] + lines[1:], "corner typ, slow expected"),
    (lambda lines: [lines[0].replace("delay max", "delay min")] + lines[1:], "delay min, max expected"),
    (lambda lines: ["# report"] + lines[1:], "unreadable header"),
    (lambda lines: [lines[0], "slack\tendpoint"] + lines[2:], "unreadable columns"),
    (lambda lines: lines[:2], "no pin is reached through a clear or preset"),
    (lambda lines: lines[:1], "no header"),
    (lambda lines: lines + ["n/a\tu_x.u_macro/A_MEN\tu_y/Q\tu_z/RESET_B"], "unparsed slack 'n/a'"),
    (lambda lines: lines + ["0.5\tu_x.u_macro/A_MEN\tu_y/Q\t"], "unparsed line"),
    (lambda lines: lines + ["0.5\tu_x.u_macro/A_MEN\tu_y/Q"], "unparsed line"),
    (lambda lines: lines + ["0.5\tu_corrector.stage4_write/D\tu_y/Q\tu_z/RESET_B"], "is no SRAM input or clock-gate pin"),
    (lambda lines: lines + ["nan\tu_x.u_macro/A_MEN\tu_y/Q\tu_z/RESET_B"], "slack 'nan' is not a number of ns"),
    (lambda lines: lines + ["inf\tu_x.u_macro/A_MEN\tu_y/Q\tu_z/RESET_B"], "slack 'inf' is not a number of ns"),
    (lambda lines: lines + [lines[2]], "twice"),
    (lambda lines: lines[:-1], "pins are in one table only"),
    (lambda lines: [lines[0].replace(" driven 3461", "")] + lines[1:], "unreadable header"),
])
def test_reset_clear_fails_on_a_bad_table(tmp_path, edit, message):
    setup = tmp_path / "slow.tsv"
    setup.write_text("\n".join(edit((CASES / "reset_clear_slow_good.tsv").read_text().splitlines())) + "\n")
    status, output = reset_clear(tmp_path, setup, CASES / "reset_clear_fast_good.tsv")
    assert status == 1
    assert message in output


def test_reset_clear_fails_on_a_clock_gate_enable(tmp_path):
    lines = (CASES / "reset_clear_slow_good.tsv").read_text().splitlines()
    gate = next(number for number, line in enumerate(lines) if "/GATE\t" in line)
    lines[gate] = "-0.0200" + lines[gate][lines[gate].index("\t"):]
    setup = tmp_path / "slow.tsv"
    setup.write_text("\n".join(lines) + "\n")
    status, output = reset_clear(tmp_path, setup, CASES / "reset_clear_fast_good.tsv")
    assert status == 1
    assert "setup at slow: -0.020 ns at u_corrector.u_filter.u_tap_gate.u_cell/GATE" in output


def test_reset_clear_fails_with_the_corners_swapped(tmp_path):
    status, output = reset_clear(tmp_path, CASES / "reset_clear_fast_good.tsv", CASES / "reset_clear_slow_good.tsv")
    assert status == 1
    assert "delay min, max expected" in output


def test_reset_clear_fails_without_its_table(tmp_path):
    status, output = reset_clear(tmp_path, tmp_path / "absent.tsv", CASES / "reset_clear_fast_good.tsv")
    assert status == 1
    assert "No such file" in output
