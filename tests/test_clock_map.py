import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
SRAM_LEF = (Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
            / "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef")
LEFS = [PLATFORM_LEF / "sg13g2_tech.lef", PLATFORM_LEF / "sg13g2_stdcell.lef", SRAM_LEF]
ARRIVALS = CASES / "clock_map_arrivals.tsv"


def clock_map(tmp_path, arrivals_text):
    arrivals = tmp_path / "clock_slow_func.tsv"
    arrivals.write_text(arrivals_text)
    output = tmp_path / "clock.png"
    command = [PYTHON, "scripts/clock_map.py", str(CASES / "gate_map_small.def"), "--arrivals", str(arrivals),
               "--lef", *map(str, LEFS), "--output", str(output)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=120)
    return result.returncode, result.stdout + result.stderr, output


def test_bands_counted(tmp_path):
    status, output, picture = clock_map(tmp_path, ARRIVALS.read_text())
    assert status == 0, output
    assert "register mean 1.587 ns, bands [0, 1, 4, 0, 1]" in output
    assert picture.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"


def test_unplaced_sink_fails(tmp_path):
    status, output, _ = clock_map(tmp_path, ARRIVALS.read_text().replace("step[1]", "step[7]"))
    assert status != 0 and "clock sinks not placed" in output


def test_missing_arrival_fails(tmp_path):
    status, output, _ = clock_map(tmp_path, ARRIVALS.read_text().replace("1.700", "none"))
    assert status != 0 and "has no arrival" in output


def test_no_sram_fails(tmp_path):
    text = "".join(line for line in ARRIVALS.read_text().splitlines(True) if "macro" not in line)
    status, output, _ = clock_map(tmp_path, text)
    assert status != 0 and "no register or no SRAM clock pin" in output
