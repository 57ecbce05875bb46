import os
import re
import struct
import subprocess
import sys
from pathlib import Path

import klayout.lay as lay

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "gate_map.py"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
SRAM_LEF = (Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
            / "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef")
LEFS = [PLATFORM_LEF / "sg13g2_tech.lef", PLATFORM_LEF / "sg13g2_stdcell.lef", SRAM_LEF]
FIRST_COLOUR = 0x1f77b4


def gate_map(def_file, output, lefs=LEFS):
    command = [PYTHON, str(SCRIPT), str(def_file), "--lef", *map(str, lefs), "--output", str(output)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=120)
    return result.returncode, result.stdout + result.stderr


def png_size(path):
    header = path.read_bytes()[:24]
    assert header[:8] == b"\x89PNG\r\n\x1a\n"
    return struct.unpack(">II", header[16:24])


# GOOD CASE

def test_small_case_maps_each_gate(tmp_path):
    picture = tmp_path / "clock_gates.png"
    status, output = gate_map(CASES / "gate_map_small.def", picture)
    assert status == 0, output
    counts = {name: int(count) for name, count in re.findall(r"^(\w+(?: \w+)?)\s+(\d+) registers? ", output, re.M)}
    assert counts == {"filter tap": 3, "bank tap": 1, "apply": 2}
    assert png_size(picture)[0] == 1600


def test_small_case_draws_registers_in_colour(tmp_path):
    # The filter's gate is first by name, so its registers and marker take the first colour.
    picture = tmp_path / "clock_gates.png"
    status, output = gate_map(CASES / "gate_map_small.def", picture)
    assert status == 0, output
    image = lay.PixelBuffer.read_png(str(picture))
    width, height = png_size(picture)
    coloured = sum(1 for y in range(0, height, 2) for x in range(0, width, 2)
                   if image.pixel(x, y) & 0xffffff == FIRST_COLOUR)
    assert coloured > 50


# BAD CASES

def test_design_without_gates_fails(tmp_path):
    picture = tmp_path / "clock_gates.png"
    status, output = gate_map(CASES / "gate_map_none.def", picture)
    assert status == 1, output
    assert "no clock gate" in output
    assert not picture.exists()


def test_gate_without_registers_fails(tmp_path):
    text = (CASES / "gate_map_small.def").read_text()
    cut = text.replace(r"( u_register_bank.u_tap_gate.u_cell GCLK ) ( u_register_bank.tap\[0\]$_DFFE_PP0P_ CLK )",
                       "( u_register_bank.u_tap_gate.u_cell GCLK )")
    assert cut != text
    (tmp_path / "open.def").write_text(cut)
    status, output = gate_map(tmp_path / "open.def", tmp_path / "clock_gates.png")
    assert status == 1, output
    assert "clock gate drives no register: u_register_bank.u_tap_gate.u_cell" in output


def test_missing_macro_view_fails(tmp_path):
    status, output = gate_map(CASES / "gate_map_small.def", tmp_path / "clock_gates.png", lefs=LEFS[:2])
    assert status == 1, output
    assert "no LEF size for RM_IHPSG13_1P_512x16_c2_bm_bist" in output
