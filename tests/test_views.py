import json
import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
BUILD = ROOT / os.environ.get("BUILD", "build/drongo_awg")
HANDOFF = BUILD / "handoff"
PYTHON = os.environ.get("PYTHON_EXE", "python3")

# The readings' make include, unless the Makefile already has it.
MAKEFILES = ["-f", "Makefile"]
if "views_checks.mk" not in (ROOT / "Makefile").read_text():
    MAKEFILES += ["-f", "scripts/views_checks.mk"]


def make(target, read_dir, *words):
    result = subprocess.run(["make", "-s", *MAKEFILES, target, "THREADS=4", f"VIEWS_READ_DIR={read_dir}", *words],
                            cwd=ROOT, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def results(report):
    return re.findall(r"^(?:PASS|FAIL) .*$", Path(report).read_text(), re.M)


def has(lines, prefix):
    return any(line.startswith(prefix) for line in lines)


@pytest.fixture(scope="module")
def views():
    needed = [HANDOFF / name for name in ("drongo_awg.lef", "drongo_awg.gds", "drongo_awg.v", "drongo_awg_func_slow.sdc",
                                          "drongo_awg_slow.lib", "drongo_awg_slow.spef")]
    missing = [str(path) for path in needed if not path.is_file()]
    assert not missing, f"the readings' tests edit copies of the hand-off views, run make handoff first: {missing}"
    return HANDOFF


def case_lines(name):
    return [line for line in (CASES / name).read_text().splitlines() if line.strip() and not line.startswith("#")]


# LEF

def edit_lef(text, edits):
    lines = text.splitlines()
    for edit in edits:
        words = edit.split()
        if words[0] == "move":
            pin, dx, dy = words[1], float(words[2]), float(words[3])
            inside = False
            for number, line in enumerate(lines):
                if line.strip() == f"PIN {pin}":
                    inside = True
                elif line.strip() == f"END {pin}":
                    inside = False
                elif inside and line.strip().startswith("RECT"):
                    x1, y1, x2, y2 = map(float, line.split()[1:5])
                    lines[number] = f"        RECT  {x1 + dx:.2f} {y1 + dy:.2f} {x2 + dx:.2f} {y2 + dy:.2f} ;"
        elif words[0] == "drop":
            pin, keyword = words[1], words[2]
            start = lines.index(f"  PIN {pin}")
            end = lines.index(f"  END {pin}")
            lines = lines[:start] + [line for line in lines[start:end] if not line.strip().startswith(keyword)] \
                + lines[end:]
        elif words[0] == "drop-obs":
            number = lines.index(f"    LAYER {words[1]} ;")
            del lines[number:number + 2]
        elif words[0] == "add-obs":
            number = lines.index("  OBS")
            lines[number + 1:number + 1] = [f"    LAYER {words[1]} ;", f"     RECT  {' '.join(words[2:6])} ;"]
        elif words[0] == "size":
            lines = [re.sub(r"SIZE .* BY .* ;", f"SIZE {words[1]} BY {words[2]} ;", line) for line in lines]
        else:
            raise ValueError(f"unknown LEF edit {edit}")
    return "\n".join(lines) + "\n"


def test_lef_moved_pin(views, tmp_path):
    lef = tmp_path / "drongo_awg.lef"
    lef.write_text(edit_lef((views / "drongo_awg.lef").read_text(), case_lines("views_lef_moved_pin.txt")))
    status, output = make("read-views-lef", tmp_path / "read", f"VIEW_LEF={lef}")
    assert status != 0, output
    report = tmp_path / "read" / "lef.txt"
    lines = results(report)
    assert has(lines, "FAIL pins ")
    assert has(lines, "FAIL antenna ")
    assert has(lines, "PASS outline ")
    text = report.read_text()
    moved = edit_lef((views / "drongo_awg.lef").read_text(), ["move adc_data[0] 0 0.84"]).splitlines()
    start = moved.index("  PIN adc_data[0]")
    x1, y1 = next(line.split()[1:3] for line in moved[start:] if line.strip().startswith("RECT"))
    assert f"adc_data[0]: LEF shapes differ, LEF only Metal3 ({float(x1):.3f} {float(y1):.3f})" in text
    assert "tmr_marker: no ANTENNAGATEAREA, the net reaches ANTENNAGATEAREA" in text


def test_lef_open_layer(views, tmp_path):
    lef = tmp_path / "drongo_awg.lef"
    lef.write_text(edit_lef((views / "drongo_awg.lef").read_text(), case_lines("views_lef_open_layer.txt")))
    make("read-views-lef", tmp_path / "read", f"VIEW_LEF={lef}")
    report = tmp_path / "read" / "lef.txt"
    lines = results(report)
    for item in ("outline", "pins", "pin sides", "pin table", "obstructions"):
        assert has(lines, f"FAIL {item} "), item
    text = report.read_text()
    assert "the DEF routes on Metal4, which has no OBS" in text
    assert "OBS on TopMetal2, which belongs to the chip" in text
    assert "clk_dsp: north in the LEF, south in the DEF" in text
    assert "clk_dsp: north in the LEF, south in the table" in text


def test_lef_missing(tmp_path):
    status, output = make("read-views-lef", tmp_path / "read", f"VIEW_LEF={tmp_path}/absent.lef")
    assert status != 0
    assert has(results(tmp_path / "read" / "lef.txt"), "FAIL lef read ")


# CONSTRAINTS

def edit_sdc(text, edits):
    lines = text.splitlines()
    for edit in edits:
        action, _, rest = edit.partition(" ")
        if action == "add":
            lines.append(rest)
        elif action == "drop":
            lines = [line for line in lines if not re.search(rest, line)]
        else:
            raise ValueError(f"unknown SDC edit {edit}")
    return "\n".join(lines) + "\n"


def read_func_slow(tmp_path, case=None, *words):
    sdc = tmp_path / "drongo_awg_func_slow.sdc"
    text = (HANDOFF / "drongo_awg_func_slow.sdc").read_text()
    sdc.write_text(edit_sdc(text, case_lines(case)) if case else text)
    report = tmp_path / "read" / "sdc" / "func_slow.txt"
    status, output = make(str(report), tmp_path / "read", f"VIEW_SDC_func_slow={sdc}", *words)
    assert status == 0, output
    return results(report), report.read_text()


def test_sdc_unmatched(views, tmp_path):
    lines, text = read_func_slow(tmp_path, "views_sdc_unmatched.txt")
    assert has(lines, "FAIL objects func slow ")
    assert "instance 'u_register_port.held_nothing*' not found" in text
    assert has(lines, "PASS constrained func slow ")


def test_sdc_unconstrained(views, tmp_path):
    lines, text = read_func_slow(tmp_path, "views_sdc_unconstrained.txt")
    assert has(lines, "FAIL constrained func slow ")
    assert "dac_valid" in text.split("constrained faults:")[1]


def test_sdc_slack_against_signoff(views, tmp_path):
    # Sign-off figures equal to this reading's own, so that only the case moves the slack.
    lines, _ = read_func_slow(tmp_path)
    figures = {}
    for check in ("setup", "hold"):
        line = next(line for line in lines if line.split()[1] == check)
        figures[f"{check}_slack_func_slow_1p08V_125C_ns"] = float(line.split()[4])
    signoff = tmp_path / "report.json"
    signoff.write_text(json.dumps({"figures": figures}, indent=1))
    lines, _ = read_func_slow(tmp_path, None, f"VIEWS_SIGNOFF_REPORT={signoff}")
    assert has(lines, "PASS setup func slow ") and has(lines, "PASS hold func slow "), lines
    lines, _ = read_func_slow(tmp_path, "views_sdc_uncertainty.txt", f"VIEWS_SIGNOFF_REPORT={signoff}")
    setup = next(line for line in lines if " setup func slow " in line)
    assert setup.startswith("FAIL") and "difference -0.10" in setup, setup
    assert has(lines, "PASS hold func slow ")


def test_sdc_timer_that_stops(tmp_path):
    status, output = make("read-views-sdc", tmp_path / "read", "VIEWS_STA=false")
    assert status != 0
    lines = results(tmp_path / "read" / "sdc.txt")
    assert len(lines) == 6 and all(line.startswith("FAIL reading ") for line in lines), lines


def test_sdc_missing_spef(tmp_path):
    report = tmp_path / "read" / "sdc" / "func_slow.txt"
    make(str(report), tmp_path / "read", f"VIEW_SPEF_slow={tmp_path}/absent.spef")
    assert has(results(report), "FAIL views func slow ")


# TIMING MODELS

def shift_constraint(text, pin, timing_type, offset):
    start = text.index(f'pin("{pin}")')
    end = text.index("\n    pin(", start + 1)
    body = text[start:end]
    groups = body.split("timing()")
    for index, group in enumerate(groups):
        if f"timing_type : {timing_type};" in group:
            groups[index] = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group()) + offset:.5f}", group)
    return text[:start] + "timing()".join(groups) + text[end:]


def test_liberty_optimistic(views, tmp_path):
    words = case_lines("views_lib_optimistic.txt")[0].split()
    assert words[0] == "shift"
    model = tmp_path / "drongo_awg_slow.lib"
    model.write_text(shift_constraint((views / "drongo_awg_slow.lib").read_text(), words[1], words[2],
                                      float(words[3])))
    report = tmp_path / "read" / "liberty" / "slow.txt"
    status, output = make(str(report), tmp_path / "read", f"VIEW_LIB_slow={model}")
    assert status == 0, output
    text = report.read_text()
    assert has(results(report), "FAIL model slack slow ")
    assert re.search(r"adc_valid -> clk_dsp setup: the model is 0\.1\d+ ns more optimistic", text), text


def test_liberty_without_flat_figures(tmp_path):
    report = tmp_path / "read" / "liberty" / "slow.txt"
    make(str(report), tmp_path / "read", f"VIEW_NETLIST={tmp_path}/absent.v")
    lines = results(report)
    assert has(lines, "FAIL "), lines
    assert not has(lines, "PASS model slack "), lines


# GDS

def test_gds_bad(views, tmp_path):
    gds = tmp_path / "bad.gds"
    subprocess.run([PYTHON, str(CASES / "views_gds_bad.py"), str(gds)], check=True)
    status, output = make("read-views-gds", tmp_path / "read", f"VIEW_GDS={gds}")
    assert status != 0
    report = tmp_path / "read" / "gds.txt"
    lines = results(report)
    for item in ("top cell", "cell geometry", "placed cells", "macros", "topmetal2", "outline"):
        assert has(lines, f"FAIL {item} "), item
    text = report.read_text()
    assert "drongo_awg, stray_top, expected drongo_awg alone" in text, text
    assert "sg13g2_buf_1 has no shapes" in text
    assert "1 shapes on 134/0" in text


def test_gds_missing(tmp_path):
    make("read-views-gds", tmp_path / "read", f"VIEW_GDS={tmp_path}/absent.gds")
    assert has(results(tmp_path / "read" / "gds.txt"), "FAIL gds read ")
