import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
NETLIST = ROOT / "tests" / "cases" / "merge_clones.v"
CLONES = ROOT / "tests" / "cases" / "merge_clones.tsv"


def merge(tmp_path, netlist_text=None, clones_text=None):
    netlist = tmp_path / "in.v"
    netlist.write_text(netlist_text if netlist_text is not None else NETLIST.read_text())
    clones = tmp_path / "clones.tsv"
    clones.write_text(clones_text if clones_text is not None else CLONES.read_text())
    output = tmp_path / "out.v"
    result = subprocess.run([sys.executable, ROOT / "scripts" / "merge_clones.py", "--clones", clones, netlist, output],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, output


def test_clone_behind_buffers_and_inverters_is_merged(tmp_path):
    status, output, merged = merge(tmp_path)
    assert status == 0, output
    text = merged.read_text()
    assert "error_clone1[3]$_DFF_PP0_" not in text
    assert "assign q_clone = q ;" in text
    assert "1 clones merged" in output


def test_clone_with_other_data_fails(tmp_path):
    status, output, _ = merge(tmp_path, NETLIST.read_text().replace(".D(d_far)", ".D(se)"))
    assert status != 0 and "pin D comes from se" in output


def test_clone_with_one_inverter_fails(tmp_path):
    status, output, _ = merge(tmp_path, NETLIST.read_text().replace(".SCE(se_b)", ".SCE(se_n)"))
    assert status != 0 and "pin SCE comes from se (1 inversions)" in output


def test_clone_of_another_kind_fails(tmp_path):
    text = NETLIST.read_text().replace("sg13g2_sdfrbpq_2 \\error_clone1", "sg13g2_dfrbpq_1 \\error_clone1")
    status, output, _ = merge(tmp_path, text)
    assert status != 0 and "is not the same kind of flop" in output


def test_missing_clone_fails(tmp_path):
    status, output, _ = merge(tmp_path, clones_text=CLONES.read_text().replace("error_clone1", "error_clone7"))
    assert status != 0 and "is not in the netlist" in output


def test_list_without_columns_fails(tmp_path):
    status, output, _ = merge(tmp_path, clones_text="register\tclone\n")
    assert status != 0 and "no source and instance columns" in output
