import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
START = ROOT / "tests" / "cases" / "eco_start.def"
CLOCK_START = ROOT / "tests" / "cases" / "eco_clock_start.def"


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


def test_leaf_that_feeds_a_branch_is_no_clock_leaf(leaf_cases):
    assert leaf_cases.get("case leaves") == "clk_free", leaf_cases


def test_nearest_leaf_behind_a_gate_is_passed_over(leaf_cases):
    assert leaf_cases.get("case near_gate") == "leaf clk_free with 3 sinks", leaf_cases


def test_full_free_leaf_fails_though_a_gated_leaf_has_room(leaf_cases):
    assert leaf_cases.get("case free_leaf_full") == "error ECO: no ungated leaf of clk_dsp has fewer than 3 sinks", \
        leaf_cases


def test_missing_clock_port_fails(leaf_cases):
    assert leaf_cases.get("case no_port") == "error ECO: no clock port clk_none on a net", leaf_cases


# The tap leaf clk_tap and the read register leaf lie nearest the place with room, so the
# two cases above also show that neither a leaf that feeds a branch nor a branch leaf is
# offered.
def test_kept_clock_set_is_under_dont_touch(leaf_cases):
    assert leaf_cases.get("case keep") == "9 nets", leaf_cases
    assert leaf_cases.get("case keep_nets") == "clk_dsp clk_gate_out clk_root clk_tap read_clock_branch_0_net " \
        "read_clock_leaf_0_net read_clock_trunk_0_net sram_clock_branch_0_net sram_clock_leaf_0_net", leaf_cases
    assert leaf_cases.get("case keep_insts") == "gate leaf_tap read_clock_branch_0 read_clock_leaf_0 " \
        "read_clock_trunk_0 root sram_clock_branch_0 sram_clock_leaf_0", leaf_cases


def test_kept_clock_set_fails_on_an_unmarked_tree_net(leaf_cases):
    assert leaf_cases.get("case keep_unmarked") == \
        "error ECO: net clk_gate_out of the clk_dsp tree is not a clock net", leaf_cases


def test_kept_clock_set_fails_without_its_port(leaf_cases):
    assert leaf_cases.get("case keep_no_port") == "error ECO: no clock port clk_none on a net", leaf_cases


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


# WIRE LENGTH
# Net a's new route is 9.0 + 5.0 + 9.0 um on its first path, through the via, and
# 3.5 + 1.5 um on its last, since the virtual step, the patches and the extension values add
# no length.
MANY_POINTS = ("( 12000 4000 ) ( 21000 * 60 ) ( * 9000 ) Via2_YX ( 30000 * 0 )\n"
               "      NEW Metal2 ( 21000 9000 ) RECT ( -100 45 100 565 )\n"
               "      NEW Metal3 ( 30000 9000 ) ( * 12500 ) VIRTUAL ( 26000 * ) RECT ( -100 45 100 565 ) ( * 14000 )")


def test_route_path_of_many_points_is_measured(tmp_path):
    status, output = report(tmp_path, START.read_text().replace("( 12000 4000 ) ( 21000 * )", MANY_POINTS))
    assert status == 0, output
    assert "net rerouted\ta\tmoved by the router\t9.0 -> 28.0 um" in output


def test_route_path_starting_at_a_star_fails(tmp_path):
    status, output = report(tmp_path, START.read_text().replace("( 12000 4000 ) ( 21000 * )", "( * 4000 ) ( 21000 * )"))
    assert status != 0 and "ECO REPORT FAIL: unread route point ( * 4000 )" in output


# KEPT CLOCK SET
# The case's tree: clknet_0_clk_dsp feeds three buffers, a clock gate on one leaf feeds a
# buffer through gated_clk, and two leaves tap a branch. Kept are those two nets, the port
# net, the five branch nets and the two taps (clknet_1_0_0_clk_dsp into read_clock_trunk_0
# and clknet_1_1_0_clk_dsp into sram_clock_branch_0), though both also clock registers.
# clknet_1_0_1_clk_dsp clocks registers alone and may take a spare flop.
def kept_report(tmp_path, text, start=CLOCK_START, port="clk_dsp"):
    eco = tmp_path / "eco.def"
    eco.write_text(text)
    result = subprocess.run([sys.executable, ROOT / "scripts" / "eco_report.py", start, eco, "--max-added", "0",
                             "--keep-clock-tree", port, "--report", tmp_path / "changes.txt"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def spare_on_leaf(text):
    text = text.replace("( reg3 CLK ) ( reg4 CLK ) + USE CLOCK", "( reg3 CLK ) ( reg4 CLK ) ( spare_g00_flop_0 CLK ) + USE CLOCK")
    return text.replace("( 46000 87400 ) ( 50600 * ) ;", "( 46000 87400 ) ( 50600 * )\n      NEW Metal2 ( 46000 79800 ) ( * 57100 )\n"
                        "      NEW Metal2 ( 46000 57100 ) ( 60700 * ) ;")


def spare_on_tap(text):
    text = text.replace("( read_clock_trunk_0 A ) + USE CLOCK", "( read_clock_trunk_0 A ) ( spare_g00_flop_0 CLK ) + USE CLOCK")
    return text.replace("( 46000 49600 ) ( 50600 * ) ;", "( 46000 49600 ) ( 50600 * )\n      NEW Metal2 ( 50600 49600 ) ( * 57100 )\n"
                        "      NEW Metal2 ( 50600 57100 ) ( 60700 * ) ;")


def test_spare_flop_on_a_free_leaf_passes(tmp_path):
    status, output = kept_report(tmp_path, spare_on_leaf(CLOCK_START.read_text()))
    assert status == 0, output
    assert "kept clock nets\t10, 5 of them on the branches and 2 tree nets that feed them" in output
    assert "kept clock nets changed\t0" in output
    assert "net rerouted\tclknet_1_0_1_clk_dsp\tmoved by the router\tclock\t20.8 -> 58.2 um" in output


def test_spare_flop_on_a_leaf_that_feeds_a_branch_fails(tmp_path):
    status, output = kept_report(tmp_path, spare_on_tap(CLOCK_START.read_text()))
    assert status != 0
    assert "net rerouted\tclknet_1_0_0_clk_dsp\tmoved by the router\tclock\t20.8 -> 38.4 um" in output
    assert "kept net changed\tclknet_1_0_0_clk_dsp\tfeeds read_clock_trunk_0\t" \
           "connections +spare_g00_flop_0/CLK, route on Metal2" in output
    assert "ECO REPORT FAIL: 1 kept clock nets changed: clknet_1_0_0_clk_dsp" in output


def test_rerouted_sram_branch_tap_fails(tmp_path):
    text = spare_on_leaf(CLOCK_START.read_text()).replace("( 46000 129000 ) ( 60700 * )", "( 46000 129000 ) ( 60900 * )")
    status, output = kept_report(tmp_path, text)
    assert status != 0
    assert "kept net changed\tclknet_1_1_0_clk_dsp\tfeeds sram_clock_branch_0\troute on Metal2" in output


def test_kept_set_fails_on_a_branch_without_its_input(tmp_path):
    start = tmp_path / "start.def"
    start.write_text(CLOCK_START.read_text().replace(" ( read_clock_trunk_0 A )", ""))
    status, output = kept_report(tmp_path, spare_on_leaf(start.read_text()), start=start)
    assert status != 0 and "branch instance read_clock_trunk_0 has no net on its A pin" in output


def test_moved_read_leaf_route_fails(tmp_path):
    text = spare_on_leaf(CLOCK_START.read_text()).replace("( 124000 42000 ) ( * 49600 )", "( 124400 42000 ) ( * 49600 )")
    status, output = kept_report(tmp_path, text)
    assert status != 0
    assert "kept net changed\tread_clock_leaf_0_net\tdriven by read_clock_leaf_0\troute on Metal2" in output
    assert "ECO REPORT FAIL: 1 kept clock nets changed: read_clock_leaf_0_net" in output


def test_load_on_sram_branch_fails(tmp_path):
    text = CLOCK_START.read_text().replace("( sram_clock_leaf_0 A ) + USE CLOCK",
                                           "( sram_clock_leaf_0 A ) ( spare_g00_flop_0 CLK ) + USE CLOCK")
    status, output = kept_report(tmp_path, text)
    assert status != 0
    assert "kept net changed\tsram_clock_branch_0_net\tdriven by sram_clock_branch_0\t" \
           "connections +spare_g00_flop_0/CLK" in output


def test_rerouted_net_above_the_leaves_fails(tmp_path):
    text = spare_on_leaf(CLOCK_START.read_text()).replace("NEW Metal4 ( 30000 11800 )", "NEW Metal4 ( 31000 11800 )")
    status, output = kept_report(tmp_path, text)
    assert status != 0
    assert "kept net changed\tclknet_0_clk_dsp\tclk_dsp tree above the leaves\troute on Metal4" in output


def test_rerouted_net_behind_a_clock_gate_fails(tmp_path):
    text = spare_on_leaf(CLOCK_START.read_text()).replace("( 64000 129000 ) ( * 136500 )", "( 64400 129000 ) ( * 136500 )")
    status, output = kept_report(tmp_path, text)
    assert status != 0 and "kept net changed\tgated_clk\t" in output


def test_kept_set_without_branches_fails(tmp_path):
    start = tmp_path / "start.def"
    start.write_text(CLOCK_START.read_text().replace("read_clock_", "read_tree_").replace("sram_clock_", "sram_tree_"))
    status, output = kept_report(tmp_path, spare_on_leaf(start.read_text()), start=start)
    assert status != 0 and "no SRAM or read register branch instance" in output


def test_kept_set_of_a_missing_port_fails(tmp_path):
    status, output = kept_report(tmp_path, spare_on_leaf(CLOCK_START.read_text()), port="clk_none")
    assert status != 0 and "no net on port clk_none" in output


# SPARE QUERY
# A spare flop whose clock left its hold net is taken, though its output is still open.
@pytest.fixture(scope="module")
def spare_cases():
    query = subprocess.run(["make", "-s", "--no-print-directory", "--eval", "layout-command: ; @echo $(LAYOUT)",
                            "layout-command"], cwd=ROOT, capture_output=True, text=True)
    assert query.returncode == 0 and query.stdout.strip(), query.stdout + query.stderr
    result = subprocess.run([*query.stdout.split(), "tests/cases/eco_spare_query.tcl"], cwd=ROOT,
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    return dict(line.split(": ", 1) for line in result.stdout.splitlines() if line.startswith("case "))


def test_nearest_held_spare_is_taken(spare_cases):
    assert spare_cases.get("case held") == "spare_g00_flop_0", spare_cases


def test_spare_with_its_clock_taken_is_passed_over(spare_cases):
    assert spare_cases.get("case clock_taken") == "spare_g00_flop_1", spare_cases


def test_no_free_spare_fails(spare_cases):
    assert spare_cases.get("case none_free") == "error ECO: no free spare of kind flop", spare_cases
