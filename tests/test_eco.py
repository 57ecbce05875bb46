import os
import re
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


# TAP QUERY
# The query runs on the synthesized netlist, which make ci builds before this test, and
# on copies of it with one gate's function changed.
SYNTH = ROOT / "build" / "drongo_awg" / "synth" / "synth.v"
LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib" / \
    "sg13g2_stdcell_typ_1p20V_25C.lib"
SWAPPED = {"and2": "or2", "or2": "and2", "nand2": "nor2", "nor2": "nand2", "xor2": "xnor2", "xnor2": "xor2"}


def taps(tmp_path, netlist):
    result = subprocess.run([sys.executable, ROOT / "scripts" / "eco_taps.py", netlist, "--liberty", LIBERTY,
                             "--output", tmp_path / "taps.tsv"], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_taps_found_in_the_synthesized_netlist(tmp_path):
    assert SYNTH.exists(), "make synth first"
    status, output = taps(tmp_path, SYNTH)
    assert status == 0, output
    found = {line.split("\t")[0] for line in (tmp_path / "taps.tsv").read_text().splitlines()[1:]}
    assert found == {"clip", "pass_write", "status_clear", "register_read", "status_address", "id_address",
                     "read_data_8", "read_data_9", "read_data_10"}


def test_changed_gate_hides_its_tap(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import eco_taps
    netlist = eco_taps.Netlist(SYNTH, eco_taps.read_liberty(LIBERTY))
    register = netlist.registers(r"u_corrector\.stage4_write")[0]
    gate = netlist.driver[netlist.instances[register][1]["D"]][0]
    master = netlist.instances[gate][0]
    kind = re.match(r"sg13g2_([a-z0-9]+?)_\d+$", master).group(1)
    assert kind in SWAPPED, f"the write strobe's gate is {master}, which the case cannot swap"
    text = SYNTH.read_text()
    pattern = re.compile(rf"^(\s*){master}(\s+\\?{re.escape(gate)}\s)", re.M)
    assert len(pattern.findall(text)) == 1
    changed = tmp_path / "changed.v"
    changed.write_text(pattern.sub(rf"\1{master.replace(kind, SWAPPED[kind])}\2", text))
    status, output = taps(tmp_path, changed)
    assert status != 0
    assert "ECO TAPS FAIL: tap pass_write: no net of" in output


def test_unknown_register_fails(tmp_path):
    changed = tmp_path / "renamed.v"
    changed.write_text(SYNTH.read_text().replace("u_register_bank.exec_write ", "u_register_bank.exec_write_renamed "))
    status, output = taps(tmp_path, changed)
    assert status != 0 and "no register drives u_register_bank.exec_write" in output


def test_unparsed_function_fails():
    sys.path.insert(0, str(ROOT / "scripts"))
    import eco_taps
    with pytest.raises(eco_taps.QueryError, match="unparsed function"):
        eco_taps.parse_function("(A*B")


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


# PATCHED BENCH
def test_patched_bench_fails_on_release_2_0_rtl():
    result = subprocess.run(["make", "-s", "eco-bench-case"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode != 0, result.stdout + result.stderr
    log = (ROOT / "build" / "drongo_awg_eco2" / "checks" / "cases" / "release_2_0_rtl" / "bench.log").read_text()
    assert "ID reads da57010d" in log


# An overflow that ignores the carry out of the low bits, as a carry-select adder's upper
# block gives for a carry-in of 0, must differ from the overflow on the query's patterns.
@pytest.mark.parametrize("low_bits", [8, 12])
def test_clip_patterns_see_a_lost_carry(low_bits):
    sys.path.insert(0, str(ROOT / "scripts"))
    import eco_taps
    values, mask, samples = eco_taps.boundary_patterns(eco_taps.DRIVE + eco_taps.DELTA, eco_taps.SAMPLES, 1)
    overflow = eco_taps.signed_overflow(values, mask, samples)
    lost = 0
    for sample in range(samples):
        words = []
        for bus in (eco_taps.DRIVE, eco_taps.DELTA):
            word = sum(((values[bus[bit]] >> sample) & 1) << bit for bit in range(low_bits, 24))
            words.append(word - ((word >> 23) << 24))
        if not -(1 << 23) <= words[0] + words[1] < (1 << 23):
            lost |= 1 << sample
    assert lost != overflow
