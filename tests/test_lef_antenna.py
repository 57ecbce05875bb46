import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "lef_antenna.py"
CELLS = CASES / "lef_antenna_cells.lef"
BUILD = ROOT / "build" / "drongo_awg"
FINAL_DEF = BUILD / "final" / "final.def"
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SRAM_LEF_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"


def run(tmp_path, def_file, abstract, lefs=(CELLS,)):
    output = tmp_path / "out.lef"
    report = tmp_path / "out.rpt"
    command = [sys.executable, str(SCRIPT), "--def", str(def_file), "--abstract", str(abstract),
               "--output", str(output), "--report", str(report)]
    for lef in lefs:
        command += ["--lef", str(lef)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=600)
    return result.returncode, result.stdout + result.stderr, output, report


def pin_header(lef_text, pin):
    match = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^    PORT$", lef_text, re.M | re.S)
    assert match, f"no PIN {pin} with a PORT"
    return [line.strip() for line in match.group(1).splitlines()]


# GOOD CASE
# Figures from the case's cell LEF, which types in the kit's values:
#   in_a   buffer A 0.1807 and diode A 2.0154, written on the pin's layer Metal3, since the
#          abstract gives no figure
#   in_b   buffer A 0.2132 and a flop D given as 0.1378 on both Metal1 and Metal2, which counts
#          once: 0.3510 on Metal3, the abstract's layer, with no diffusion
#   out_y  driver X 0.7086 and diode A 2.0154 make 2.7240 of diffusion, and the inverter
#          that the net also feeds adds 0.2418 of gate

def test_good_case_figures(tmp_path):
    status, output, lef, report = run(tmp_path, CASES / "lef_antenna_good.def", CASES / "lef_antenna_good.lef")
    assert status == 0, output
    text = lef.read_text()
    assert pin_header(text, "in_a") == [
        "DIRECTION INPUT ;",
        "USE SIGNAL ;",
        "ANTENNADIFFAREA 2.015400 LAYER Metal3 ;",
        "ANTENNAMODEL OXIDE1 ;",
        "ANTENNAGATEAREA 0.180700 LAYER Metal3 ;",
    ]
    assert pin_header(text, "in_b") == [
        "DIRECTION INPUT ;",
        "USE SIGNAL ;",
        "ANTENNAPARTIALMETALAREA 0.368000 LAYER Metal3 ;",
        "ANTENNAMODEL OXIDE1 ;",
        "ANTENNAGATEAREA 0.351000 LAYER Metal3 ;",
        "ANTENNAMAXAREACAR 1.048433 LAYER Metal3 ;",
    ]
    assert pin_header(text, "out_y") == [
        "DIRECTION OUTPUT ;",
        "USE SIGNAL ;",
        "ANTENNAPARTIALMETALAREA 0.688000 LAYER Metal3 ;",
        "ANTENNADIFFAREA 2.724000 LAYER Metal3 ;",
        "ANTENNAMODEL OXIDE1 ;",
        "ANTENNAGATEAREA 0.241800 LAYER Metal3 ;",
    ]
    assert pin_header(text, "VDD") == ["DIRECTION INOUT ;", "USE POWER ;"]

    rows = [line.split("\t") for line in report.read_text().splitlines() if not line.startswith("#")]
    assert rows[0][:5] == ["pin", "direction", "net", "gate_area_um2", "diff_area_um2"]
    table = {row[0]: row for row in rows[1:]}
    assert sorted(table) == ["in_a", "in_b", "out_y"]
    assert table["in_b"][4] == "none"
    assert table["out_y"][7] == "sg13g2_buf_1/X sg13g2_antennanp/A sg13g2_inv_1/A"
    assert "replaced out_y: gate - by 0.241800 Metal3, diffusion 0.708600 Metal3 by 2.724000 Metal3" in output


def test_good_case_keeps_the_rest_of_the_abstract(tmp_path):
    status, output, lef, _ = run(tmp_path, CASES / "lef_antenna_good.def", CASES / "lef_antenna_good.lef")
    assert status == 0, output
    antenna = re.compile(r"^\s*ANTENNA")
    written = [line for line in lef.read_text().splitlines() if not antenna.match(line)]
    original = [line for line in (CASES / "lef_antenna_good.lef").read_text().splitlines() if not antenna.match(line)]
    assert written == original


# BAD CASES

@pytest.mark.parametrize("def_name, abstract_name, message", [
    ("lef_antenna_missing_net.def", "lef_antenna_good.lef", "pin in_a: net in_a is not found in the DEF's NETS"),
    ("lef_antenna_unknown_master.def", "lef_antenna_good.lef",
     "pin in_b: master RM_IHPSG13_1P_512x16_c2_bm_bist of u_target_memory on net in_b has no LEF entry"),
    ("lef_antenna_unconnected_input.def", "lef_antenna_good.lef",
     "pin in_a: input reaches no gate on net in_a (unconnected input)"),
    ("lef_antenna_undriven_output.def", "lef_antenna_good.lef",
     "pin out_y: output has no driver with a diffusion area on net out_y"),
    ("lef_antenna_good.def", "lef_antenna_no_port.lef", "pin in_c: no port of that name in the DEF"),
    ("lef_antenna_good.def", "lef_antenna_wrong_size.lef", "the abstract's SIZE 40 BY 24 is not the DEF's die"),
])
def test_bad_case_fails(tmp_path, def_name, abstract_name, message):
    (tmp_path / "out.lef").write_text("stale\n")
    status, output, lef, _ = run(tmp_path, CASES / def_name, CASES / abstract_name)
    assert status == 1, output
    assert message in output
    assert not lef.exists()


def test_missing_cell_lef_fails(tmp_path):
    status, output, _, _ = run(tmp_path, CASES / "lef_antenna_good.def", CASES / "lef_antenna_good.lef",
                               lefs=(tmp_path / "absent.lef",))
    assert status == 1
    assert "No such file" in output


# FINAL LAYOUT
# Until the hand-off writes its abstract to views/abstract.lef, the abstract that the layout
# tool wrote into the hand-off folder serves.

def test_final_layout_every_signal_pin_gets_a_figure(tmp_path):
    if not FINAL_DEF.exists():
        pytest.skip(f"no final layout: {FINAL_DEF.relative_to(ROOT)} is absent (run make layout)")
    abstract = BUILD / "views" / "abstract.lef"
    if not abstract.exists():
        abstract = BUILD / "handoff" / "drongo_awg.lef"
    assert abstract.exists(), f"the final layout exists but no abstract LEF was written beside it ({abstract})"
    lefs = [PLATFORM_LEF] + sorted(SRAM_LEF_DIR.glob("RM_IHPSG13_*.lef"))
    status, output, lef, report = run(tmp_path, FINAL_DEF, abstract, lefs=lefs)
    assert status == 0, output

    text = lef.read_text()
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^    PORT$", text, re.M | re.S)
    signal = [(name, body) for name, body in pins if "USE POWER" not in body and "USE GROUND" not in body]
    assert len(signal) > 100
    for name, body in signal:
        if "DIRECTION INPUT" in body:
            assert re.search(r"ANTENNAGATEAREA [0-9.]+ LAYER Metal[2-5] ;", body), name
        else:
            assert re.search(r"ANTENNADIFFAREA [0-9.]+ LAYER Metal[2-5] ;", body), name
    rows = [line for line in report.read_text().splitlines() if not line.startswith("#")]
    assert len(rows) == len(signal) + 1
