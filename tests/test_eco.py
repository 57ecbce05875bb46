import subprocess
import sys
from pathlib import Path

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


# PATCHED SOURCES
def test_patch_that_does_not_apply_fails(tmp_path):
    patch = tmp_path / "bad.patch"
    patch.write_text("--- a/rtl/playback.sv\n+++ b/rtl/playback.sv\n@@ -1,1 +1,1 @@\n-no such line\n+other line\n")
    result = subprocess.run([sys.executable, ROOT / "scripts" / "eco_sources.py", "--design", ROOT / "design.json",
                             "--patch", patch, "--out", tmp_path / "src"], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode != 0
    assert "does not apply exactly" in result.stdout + result.stderr


def test_patch_that_applies(tmp_path):
    first = (ROOT / "rtl" / "playback.sv").read_text().splitlines()[0]
    patch = tmp_path / "good.patch"
    patch.write_text(f"--- a/rtl/playback.sv\n+++ b/rtl/playback.sv\n@@ -1,1 +1,1 @@\n-{first}\n+// changed\n")
    result = subprocess.run([sys.executable, ROOT / "scripts" / "eco_sources.py", "--design", ROOT / "design.json",
                             "--patch", patch, "--out", tmp_path / "src"], capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stdout + result.stderr
    assert (tmp_path / "src" / "rtl" / "playback.sv").read_text().startswith("// changed\n")
    assert str(tmp_path / "src" / "rtl" / "playback.sv") in (tmp_path / "src" / "design.json").read_text()
