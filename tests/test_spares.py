import os
import re
import struct
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PLAN = ROOT / "flow" / "spare_group.tsv"
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
SRAM_LEF = (Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
            / "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef")
LEFS = [PLATFORM_LEF / "sg13g2_tech.lef", PLATFORM_LEF / "sg13g2_stdcell.lef", SRAM_LEF]

sys.path.insert(0, str(CASES))
import spare_cases  # noqa: E402


def spare_check(tmp_path, def_file=CASES / "spare_good.def", chains=CASES / "spare_chains.tsv", plan=PLAN,
                lefs=LEFS, function_cells=spare_cases.FUNCTION_CELLS, distance=spare_cases.MAX_DISTANCE,
                spread=spare_cases.MAX_SPREAD, taken=None):
    command = [sys.executable, str(ROOT / "scripts" / "spare_check.py"), "--def", str(def_file),
               *[word for lef in lefs for word in ("--lef", str(lef))], "--plan", str(plan), "--chains", str(chains),
               "--function-cells", str(function_cells), "--max-distance", str(distance), "--max-spread", str(spread),
               "--report", str(tmp_path / "spares.rst"), *(["--taken", str(taken)] if taken else [])]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=60)
    return result.returncode, result.stdout + result.stderr


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


# GENERATED CASES

def test_cases_match_their_generator():
    result = subprocess.run([sys.executable, str(CASES / "spare_cases.py"), "--check"], capture_output=True,
                            text=True, cwd=ROOT, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr


# GOOD CASE

def test_good_case_passes(tmp_path):
    status, output = spare_check(tmp_path)
    assert status == 0, output
    assert not failures(output)
    assert "76 spare cells in 4 groups are 1.90 % of 4000 function cells" in output
    assert "24 hold cells" in output
    assert "2 soft or partial blockages were not subtracted" in output
    report = (tmp_path / "spares.rst").read_text()
    assert report.rstrip().endswith("PASS")
    assert "   0, 329.5, 100.8, 22.2, 6, 2, 2, 2, 2, 1, 2, 1, 2, 2, 1, 1, 1, yes" in report


def test_worst_point_matches_a_grid_search(tmp_path):
    status, output = spare_check(tmp_path)
    assert status == 0, output
    found = re.search(r"worst point of the standard-cell area, \(([\d.]+), ([\d.]+)\) um, is ([\d.]+) um",
                      (tmp_path / "spares.rst").read_text())
    assert found, output
    table = (tmp_path / "spares.rst").read_text()
    rows = re.findall(r"^   \d+, ([\d.]+), ([\d.]+), ", table, re.M)
    centres = [(float(x), float(y)) for x, y in rows]
    assert len(centres) == 4

    # Every whole micron of the rows outside the macro's halo
    left, bottom = spare_cases.ROW_LEFT, spare_cases.ROW_BOTTOM
    right = left + spare_cases.ROW_SITES * spare_cases.SITE[0]
    top = bottom + spare_cases.ROW_COUNT * spare_cases.SITE[1]
    halo = spare_cases.HALO
    worst = 0.0
    for x in [left + step for step in range(int(right - left))] + [right]:
        for y in [bottom + step for step in range(int(top - bottom))] + [top]:
            if halo[0] <= x <= halo[2] and halo[1] <= y <= halo[3]:
                continue
            worst = max(worst, min(abs(x - cx) + abs(y - cy) for cx, cy in centres))
    assert abs(float(found.group(3)) - worst) < 1.2


# BAD CASES

BAD_CASES = {
    "floating input": ({"def_file": CASES / "spare_floating_input.def"},
                       ["spare input spare_g01_nand2_0/B is on no net"]),
    "foreign driver": ({"def_file": CASES / "spare_foreign_net.def"},
                       ["spare input spare_g01_mux2_1/S is on net func_n1, which no hold cell of group 1 drives"]),
    "hold fanout": ({"def_file": CASES / "spare_hold_fanout.def"},
                    ["hold net spare_g02_low_0 drives 9 inputs, more than 8"]),
    "output used": ({"def_file": CASES / "spare_output_used.def"},
                    ["spare output spare_g00_buf_1/X is on net func_q0 with 3 other pins"]),
    "flop in a chain": ({"chains": CASES / "spare_chains_spare.tsv"},
                        ["spare_g01_flop_1 is in scan chain 0 at position 2"]),
    "missing cell": ({"def_file": CASES / "spare_missing_cell.def"},
                     ["group 3 is not whole: spare_g03_xor2_0 missing",
                      "from the nearest whole group (0), more than 220 um"]),
    "coverage gap": ({"distance": 150}, ["from the nearest whole group (3), more than 150 um"]),
    "spread": ({"def_file": CASES / "spare_spread.def"}, ["group 2 spreads 40.9 um from its centre, more than 30 um"]),
    "too few spares": ({"function_cells": 10000},
                       ["76 spare cells are 0.76 % of 10000 function cells, outside 1 % to 3 %"]),
    "too many spares": ({"function_cells": 2000},
                        ["76 spare cells are 3.80 % of 2000 function cells, outside 1 % to 3 %"]),
    "no spares": ({"def_file": CASES / "spare_none.def"}, ["no spare group in"]),
    "missing DEF": ({"def_file": CASES / "spare_absent.def"}, ["No such file"]),
    "missing chain list": ({"chains": CASES / "spare_absent.tsv"}, ["No such file"]),
    "missing macro view": ({"lefs": LEFS[:2]}, ["master RM_IHPSG13_1P_512x16_c2_bm_bist is in no LEF"]),
    "hold net name": ({"def_file": CASES / "spare_hold_net_name.def"},
                      ["spare_g01_hold_2/L_LO is on net spare_g01_low2, not spare_g01_low_2"]),
}

# ECO results against a taken list
TAKEN_CASES = {
    "taken spare not listed": ("spare_taken.def", "spare_taken_unlisted.tsv", [
        "spare input spare_g01_and2_0/A is on net func_q0, which no hold cell of group 1 drives, "
        "and spare_g01_and2_0 is not in the taken list",
        "spare input spare_g01_and2_0/B is on net func_n1, which no hold cell of group 1 drives, and",
        "spare output spare_g01_and2_0/X is on net eco_and with 2 other pins, first func_reg0/D, and"]),
    "untaken spare lifted": ("spare_taken_lifted.def", "spare_taken.tsv", [
        "spare input spare_g00_nand2_1/A is on no net, and spare_g00_nand2_1 is not in the taken list"]),
    "taken name not a spare": ("spare_taken.def", "spare_taken_unknown.tsv",
                               ["taken func_reg0 is not a spare in the DEF"]),
    "taken twice": ("spare_taken.def", "spare_taken_twice.tsv", ["taken spare_g03_tiehi_0 is listed twice"]),
    "taken kind and group": ("spare_taken.def", "spare_taken_kind.tsv", [
        "taken spare_g01_and2_0 is listed as or4 of group 1, its name says and2 of group 1",
        "taken spare_g03_tiehi_0 is listed as tiehi of group 2, its name says tiehi of group 3"]),
    "taken output elsewhere": ("spare_taken.def", "spare_taken_drives.tsv", [
        "taken spare_g01_flop_1/Q drives net eco_q, the taken list says eco_other"]),
}
BAD_CASES.update({name: ({"def_file": CASES / def_file, "taken": CASES / taken,
                          "chains": CASES / "spare_chains_spare.tsv"}, messages)
                  for name, (def_file, taken, messages) in TAKEN_CASES.items()})


@pytest.mark.parametrize("case", BAD_CASES)
def test_bad_case_fails_with_its_message(tmp_path, case):
    options, messages = BAD_CASES[case]
    status, output = spare_check(tmp_path, **options)
    assert status == 1, output
    lines = failures(output)
    for message in messages:
        assert any(message in line for line in lines), output
    assert len(lines) == len(messages), output
    assert (tmp_path / "spares.rst").read_text().rstrip().endswith("FAIL")


def test_unparsed_plan_line_fails(tmp_path):
    plan = tmp_path / "plan.tsv"
    plan.write_text(PLAN.read_text() + "nand3 sg13g2_nand3_1 2\n")
    status, output = spare_check(tmp_path, plan=plan)
    assert status == 1, output
    assert failures(output) == [f"FAIL {plan} line {len(PLAN.read_text().splitlines()) + 1}: "
                                "unparsed plan line 'nand3 sg13g2_nand3_1 2'"]


def test_plan_master_missing_from_the_views_fails(tmp_path):
    plan = tmp_path / "plan.tsv"
    plan.write_text(PLAN.read_text() + "nand3\tsg13g2_nand3_9\t1\n")
    status, output = spare_check(tmp_path, plan=plan)
    assert status == 1, output
    assert "FAIL plan master sg13g2_nand3_9 is in no LEF" in output


def test_design_without_nets_fails(tmp_path):
    text = (CASES / "spare_good.def").read_text()
    cut = text[:text.index("NETS ")] + "END DESIGN\n"
    (tmp_path / "cut.def").write_text(cut)
    status, output = spare_check(tmp_path, def_file=tmp_path / "cut.def")
    assert status == 1, output
    assert failures(output) == [f"FAIL {tmp_path / 'cut.def'} has no NETS"]


def test_spare_name_outside_the_plan_fails(tmp_path):
    text = (CASES / "spare_good.def").read_text().replace("spare_g01_tiehi_0", "spare_g01_tiehigh_0")
    (tmp_path / "renamed.def").write_text(text)
    status, output = spare_check(tmp_path, def_file=tmp_path / "renamed.def")
    assert status == 1, output
    assert "FAIL spare_g01_tiehigh_0 is named as a spare but not as spare_gNN_KIND_K of a plan kind" in output
    assert "FAIL group 1 is not whole: spare_g01_tiehi_0 missing" in output


# The placement stage names cells spare_gNN_KIND_K and hold nets spare_gNN_low_K, and the ECO
# queries find spares by that form alone.
def test_names_without_the_index_separator_fail(tmp_path):
    text = re.sub(r"(spare_g\d+_[a-z0-9]+?)_(\d+)\b", r"\1\2", (CASES / "spare_good.def").read_text())
    assert "spare_g02_or4_1 " not in text and "spare_g02_or41 " in text and "spare_g02_low5 " in text
    (tmp_path / "compact.def").write_text(text)
    status, output = spare_check(tmp_path, def_file=tmp_path / "compact.def")
    assert status == 1, output
    assert "FAIL spare_g02_or41 is named as a spare but not as spare_gNN_KIND_K of a plan kind" in output


# TAKEN SPARES
# The taken flop also stands in the chain list, as an ECO may stitch it in.
def test_taken_spares_pass(tmp_path):
    status, output = spare_check(tmp_path, def_file=CASES / "spare_taken.def", taken=CASES / "spare_taken.tsv",
                                 chains=CASES / "spare_chains_spare.tsv")
    assert status == 0, output
    assert "The ECO took 3 of them." in output
    report = (tmp_path / "spares.rst").read_text()
    assert "   :header: group, x (um), y (um), spread (um), hold, inv, buf, nand2, nor2, and2, or4, xor2, mux2, " \
           "flop, gate, tiehi, tielo, taken, whole" in report
    assert re.search(r"^   1, [\d.]+, [\d.]+, [\d.]+, 6, 2, 2, 2, 2, 0, 2, 1, 2, 1, 1, 1, 1, 2, yes$", report, re.M)
    assert "   total, , , , 24, 8, 8, 8, 8, 3, 8, 4, 8, 7, 4, 3, 4, 3, " in report
    assert "- Taken from group 1: spare_g01_and2_0 (and2, drives eco_and), spare_g01_flop_1 (flop, drives eco_q)" \
        in report


def test_taken_spares_fail_without_the_list(tmp_path):
    status, output = spare_check(tmp_path, def_file=CASES / "spare_taken.def")
    assert status == 1, output
    assert len(failures(output)) == 7, output
    assert "not in the taken list" not in output


def test_taken_list_without_its_header_fails(tmp_path):
    taken = tmp_path / "taken.tsv"
    taken.write_text("spare_g01_and2_0\tand2\t1\teco_and\n")
    status, output = spare_check(tmp_path, def_file=CASES / "spare_taken.def", taken=taken)
    assert status == 1, output
    assert failures(output) == [f"FAIL {taken}: the first line is not the header instance kind group drives"]


# PICTURE

def spare_map(def_file, output):
    python = os.environ.get("PYTHON_EXE")
    assert python, "PYTHON_EXE is not set, so the picture cannot be drawn"
    command = [python, str(ROOT / "scripts" / "spare_map.py"), str(def_file), "--lef", *map(str, LEFS),
               "--plan", str(PLAN), "--max-distance", str(spare_cases.MAX_DISTANCE), "--output", str(output),
               "--width", "800"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_picture_of_the_good_case(tmp_path):
    picture = tmp_path / "spares.png"
    status, output = spare_map(CASES / "spare_good.def", picture)
    assert status == 0, output
    assert "SPARE MAP: 4 groups, worst point" in output
    header = picture.read_bytes()[:24]
    assert header[:8] == b"\x89PNG\r\n\x1a\n"
    assert struct.unpack(">II", header[16:24])[0] == 800


def test_picture_fails_without_spares(tmp_path):
    picture = tmp_path / "spares.png"
    status, output = spare_map(CASES / "spare_none.def", picture)
    assert status == 1, output
    assert "no spare group" in output
    assert not picture.exists()
