import os
import struct
import subprocess
import sys
from pathlib import Path

import klayout.lay as lay

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "outline_map.py"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)
LEFS = [CASES / "outline_map_cells.lef", CASES / "outline_map_macros.lef"]
MACRO_FILL = 0xdce6f2


def outline_map(def_file, output, lefs=LEFS):
    command = [PYTHON, str(SCRIPT), str(def_file), "--lef", *map(str, lefs), "--output", str(output)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=120)
    return result.returncode, result.stdout + result.stderr


def png_size(path):
    header = path.read_bytes()[:24]
    assert header[:8] == b"\x89PNG\r\n\x1a\n"
    return struct.unpack(">II", header[16:24])


# GOOD CASE

def test_pins_grouped_by_edge(tmp_path):
    # test_mode's label would overlap the clock and reset label, so they share one; the scan
    # inputs stand far enough east for a label of their own.
    status, output = outline_map(CASES / "outline_map_small.def", tmp_path / "outline.png")
    assert status == 0, output
    groups = [line.split("  ")[0].split()[0] + " " + line.rsplit("um  ", 1)[1]
              for line in output.splitlines() if " um  " in line]
    assert groups == ["west cfg_addr[1:0] cfg_req",
                      "north tmr_marker",
                      "east dac_data[1:0] dac_valid",
                      "south rst_dsp_n clk_dsp test_mode",
                      "south scan_in[2 of 2:0]"]
    assert "1 pin on Metal2" in output and "3 pins on Metal3" in output
    assert "VDD" not in output


def test_picture_size_and_macros(tmp_path):
    picture = tmp_path / "outline.png"
    status, output = outline_map(CASES / "outline_map_small.def", picture)
    assert status == 0, output
    width, height = png_size(picture)
    assert width == 1000 and height < width
    assert picture.stat().st_size < 300_000
    image = lay.PixelBuffer.read_png(str(picture))
    filled = sum(1 for y in range(0, height, 2) for x in range(0, width, 2)
                 if image.pixel(x, y) & 0xffffff == MACRO_FILL)
    assert filled > 1000


# BAD CASES

def test_def_without_die_area_fails(tmp_path):
    picture = tmp_path / "outline.png"
    status, output = outline_map(CASES / "outline_map_no_die.def", picture)
    assert status == 1, output
    assert "no DIEAREA" in output
    assert not picture.exists()


def test_macro_without_lef_fails(tmp_path):
    picture = tmp_path / "outline.png"
    status, output = outline_map(CASES / "outline_map_small.def", picture, lefs=LEFS[:1])
    assert status == 1, output
    assert "no LEF size for RM_IHPSG13_2P_64x8_case (u_capture.u_capture_bank0.u_macro)" in output
    assert not picture.exists()


def test_pin_off_the_edge_fails(tmp_path):
    text = (CASES / "outline_map_small.def").read_text()
    moved = text.replace("PLACED ( 150240 199640 )", "PLACED ( 150240 180000 )")
    assert moved != text
    (tmp_path / "inside.def").write_text(moved)
    status, output = outline_map(tmp_path / "inside.def", tmp_path / "outline.png")
    assert status == 1, output
    assert "pin tmr_marker at (150.24, 180.00) lies 20.00 um inside the die, on no edge" in output
