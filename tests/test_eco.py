import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
START = ROOT / "tests" / "cases" / "eco_start.def"


def report(tmp_path, text):
    eco = tmp_path / "eco.def"
    eco.write_text(text)
    result = subprocess.run([sys.executable, ROOT / "scripts" / "eco_report.py", START, eco,
                             "--report", tmp_path / "changes.txt"], capture_output=True, text=True)
    return result.returncode, result.stdout


def added_cell(text):
    text = text.replace("COMPONENTS 4 ;", "COMPONENTS 4 ;\n    - eco1_new sg13g2_buf_2 + PLACED ( 30240 3780 ) N ;")
    text = text.replace("    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 30240 3780 ) N ;\n", "")
    return text.replace("( 21000 * )", "( 31000 * )")


# CHANGE LIST
def test_added_cell_passes(tmp_path):
    status, output = report(tmp_path, added_cell(START.read_text()))
    assert status == 0, output
    assert "added\teco1_new\tsg13g2_buf_2" in output
    assert "fill cells removed\t1" in output
    assert "net rerouted\ta" in output


def test_moved_start_cell_fails(tmp_path):
    text = added_cell(START.read_text()).replace("PLACED ( 20160 3780 ) FS", "PLACED ( 20640 3780 ) FS")
    status, output = report(tmp_path, text)
    assert status != 0
    assert "moved\tu_flop" in output and "ECO REPORT FAIL: 1 start cells moved" in output


def test_removed_start_cell_fails(tmp_path):
    text = added_cell(START.read_text()).replace("    - u_gate sg13g2_or2_1 + PLACED ( 10080 3780 ) N ;\n", "")
    status, output = report(tmp_path, text)
    assert status != 0 and "removed\tu_gate" in output


def test_unchanged_layout_fails(tmp_path):
    status, output = report(tmp_path, START.read_text())
    assert status != 0 and "do not differ" in output


def test_missing_section_fails(tmp_path):
    text = START.read_text()
    text = text[:text.index("NETS 2")] + "END DESIGN\n"
    status, output = report(tmp_path, text)
    assert status != 0 and "no NETS section" in output


# CLOCK LEAF
# The layout command comes from the make include, so that the case runs in the flow's tool.
@pytest.fixture(scope="module")
def leaf_cases():
    query = subprocess.run(["make", "-s", "--no-print-directory", "--eval", "layout-command: ; @echo $(LAYOUT)",
                            "layout-command"], cwd=ROOT, capture_output=True, text=True)
    assert query.returncode == 0 and query.stdout.strip(), query.stdout + query.stderr
    result = subprocess.run([*query.stdout.split(), "tests/cases/eco_clock_leaf.tcl"], cwd=ROOT,
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    return dict(line.split(": ", 1) for line in result.stdout.splitlines() if line.startswith("case "))


def test_nearest_leaf_behind_a_gate_is_passed_over(leaf_cases):
    assert leaf_cases.get("case near_gate") == "leaf clk_free with 3 sinks", leaf_cases


def test_full_free_leaf_fails_though_a_gated_leaf_has_room(leaf_cases):
    assert leaf_cases.get("case free_leaf_full") == "error ECO: no ungated leaf of clk_dsp has fewer than 3 sinks", \
        leaf_cases


def test_missing_clock_port_fails(leaf_cases):
    assert leaf_cases.get("case no_port") == "error ECO: no clock port clk_none on a net", leaf_cases


# LAYERS AND CELLS OF THE CHANGE LIST
def test_layers_changed_are_listed(tmp_path):
    status, output = report(tmp_path, added_cell(START.read_text()))
    assert "layers changed\tMetal2\n" in output


def test_added_cell_fails_a_metal_only_eco(tmp_path):
    eco = tmp_path / "eco.def"
    eco.write_text(added_cell(START.read_text()))
    result = subprocess.run([sys.executable, ROOT / "scripts" / "eco_report.py", START, eco, "--max-added", "0",
                             "--report", tmp_path / "changes.txt"], capture_output=True, text=True)
    assert result.returncode != 0
    assert "1 cells added, 0 resized and 1 fill cells changed, where 0 may be added" in result.stdout
