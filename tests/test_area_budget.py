import importlib.util
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "area_budget.py"

# HAND-WRITTEN CASE
# A 100 x 60 um die with a core of 80 x 40 um in rows of 2 um, one macro of 20 x 10 um
# in the north-east corner (pins south) and one in the south-west corner (mirrored, pins
# north). With halos of 4 um and 2 um on the pin face, each keep-out is 24 x 12 um inside
# the core. Row ROW_14 runs under the north-east keep-out for 24 x 2 um.


def cell(name, width, pins, kind="CORE"):
    text = [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {width} BY 2 ;", "  SITE unit ;"]
    for pin, direction in pins:
        text += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                 "      LAYER Metal1 ;", "        RECT 0.1 0.5 0.3 1.5 ;", "    END", f"  END {pin}"]
    return "\n".join(text + [f"END {name}", ""])


LEF = "\n".join([
    "VERSION 5.8 ;",
    "SITE unit",
    "  CLASS CORE ;",
    "  SIZE 0.5 BY 2 ;",
    "END unit",
    "",
    cell("sg13g2_nand2_1", 1.5, [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")]),
    cell("sg13g2_buf_1", 1, [("A", "INPUT"), ("X", "OUTPUT")]),
    cell("sg13g2_dlygate4sd3_1", 2, [("A", "INPUT"), ("X", "OUTPUT")]),
    cell("sg13g2_sdfrbpq_1", 5, [("D", "INPUT"), ("CLK", "INPUT"), ("Q", "OUTPUT")]),
    cell("sg13g2_slgcp_1", 3, [("GATE", "INPUT"), ("CLK", "INPUT"), ("GCLK", "OUTPUT")]),
    cell("sg13g2_tielo", 1, [("L_LO", "OUTPUT")]),
    cell("sg13g2_antennanp", 0.5, [("A", "INPUT")], kind="CORE ANTENNACELL"),
    cell("sg13g2_fill_1", 0.5, [], kind="CORE SPACER"),
    cell("sg13g2_fill_4", 2, [], kind="CORE SPACER"),
    "MACRO test_ram",
    "  CLASS BLOCK ;",
    "  SIZE 20 BY 10 ;",
    "  PIN DIN",
    "    DIRECTION INPUT ;",
    "    USE SIGNAL ;",
    "    PORT",
    "      LAYER Metal2 ;",
    "        RECT 5 0 5.2 0.2 ;",
    "    END",
    "  END DIN",
    "  PIN VDD",
    "    DIRECTION INOUT ;",
    "    USE POWER ;",
    "    PORT",
    "      LAYER Metal4 ;",
    "        RECT 0 9.5 20 10 ;",
    "    END",
    "  END VDD",
    "END test_ram",
    "",
    "END LIBRARY",
    "",
])

COMPONENTS = [
    ("_1_", "sg13g2_nand2_1", "PLACED ( 40000 24000 ) N"),
    ("u_core.count_reg", "sg13g2_sdfrbpq_1", "PLACED ( 42000 24000 ) N"),
    ("remap1", "sg13g2_nand2_1", "PLACED ( 48000 24000 ) N"),
    ("u_core.u_gate", "sg13g2_slgcp_1", "PLACED ( 40000 26000 ) FS"),
    ("clkbuf_0_clk", "sg13g2_buf_1", "PLACED ( 44000 26000 ) FS"),
    ("scan_enable_0_0", "sg13g2_buf_1", "PLACED ( 46000 26000 ) FS"),
    ("input1", "sg13g2_buf_1", "PLACED ( 48000 26000 ) FS"),
    ("hold1", "sg13g2_dlygate4sd3_1", "PLACED ( 50000 26000 ) FS"),
    ("rebuffer1", "sg13g2_buf_1", "PLACED ( 52000 26000 ) FS"),
    ("input_diode_clk", "sg13g2_antennanp", "PLACED ( 10000 30000 ) N"),
    ("_2_", "sg13g2_tielo", "PLACED ( 54000 26000 ) FS"),
    ("spare_g00_nand2_0", "sg13g2_nand2_1", "PLACED ( 40000 28000 ) N"),
    ("spare_g00_hold_0", "sg13g2_tielo", "PLACED ( 42000 28000 ) N"),
    ("FILLER_0", "sg13g2_fill_4", "PLACED ( 44000 28000 ) N"),
    ("FILLER_1", "sg13g2_fill_1", "PLACED ( 46000 28000 ) N"),
    ("u_mem_a", "test_ram", "FIXED ( 70000 40000 ) N"),
    ("u_mem_b", "test_ram", "FIXED ( 10000 10000 ) FS"),
]

NETS = [
    "- clk ( PIN clk ) ( clkbuf_0_clk A ) ( input_diode_clk A ) + USE CLOCK ;",
    "- clk_0 ( clkbuf_0_clk X ) ( u_core.u_gate CLK ) + USE CLOCK\n"
    "      + ROUTED Metal2 ( 44500 27000 ) ( 40500 * ) ;",
    "- gclk ( u_core.u_gate GCLK ) ( u_core.count_reg CLK ) + USE CLOCK ;",
    "- din ( PIN din ) ( input1 A ) + USE SIGNAL ;",
    "- din_buffered ( input1 X ) ( hold1 A ) ;",
    "- held ( hold1 X ) ( rebuffer1 A ) + USE SIGNAL ;",
    "- data ( rebuffer1 X ) ( _1_ A )\n      ( remap1 A ) + USE SIGNAL ;",
    "- low ( _2_ L_LO ) ( _1_ B ) ( remap1 B ) + USE SIGNAL ;",
    "- spare_g00_low_0 ( spare_g00_hold_0 L_LO ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) + USE SIGNAL ;",
]


def rows():
    lines = []
    for index in range(20):
        y = 10000 + 2000 * index
        orient = "N" if index % 2 == 0 else "FS"
        if index <= 5:
            lines.append(f"ROW ROW_{index} unit 34000 {y} {orient} DO 112 BY 1 STEP 500 0 ;")
        elif index <= 14:
            lines.append(f"ROW ROW_{index} unit 10000 {y} {orient} DO 160 BY 1 STEP 500 0 ;")
        else:
            lines.append(f"ROW ROW_{index} unit 10000 {y} {orient} DO 112 BY 1 STEP 500 0 ;")
    return lines


def make_def(components=COMPONENTS, extra_header=(), component_count=None, end=True):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tiny ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 60000 ) ;", *extra_header, *rows(),
             "TRACKS X 250 DO 400 STEP 250 LAYER Metal1 ;", "GCELLGRID X 0 DO 10 STEP 10000 ;",
             "VIAS 1 ;", "    - via_test + VIARULE via1Array + CUTSIZE 190 190 ;", "END VIAS",
             f"COMPONENTS {len(components) if component_count is None else component_count} ;"]
    lines += [f"    - {name} {master} + SOURCE TIMING + {place} ;" for name, master, place in components]
    lines += ["END COMPONENTS",
              "PINS 2 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE CLOCK",
              "      + PORT",
              "        + LAYER Metal3 ( -100 -100 ) ( 100 100 )",
              "        + PLACED ( 0 30000 ) N ;",
              "    - din + NET din + DIRECTION INPUT + USE SIGNAL",
              "      + PORT",
              "        + LAYER Metal3 ( -100 -100 ) ( 100 100 )",
              "        + PLACED ( 0 32000 ) N ;",
              "END PINS",
              "BLOCKAGES 4 ;",
              "    - PLACEMENT RECT ( 66000 38000 ) ( 90000 50000 ) ;",
              "    - PLACEMENT RECT ( 10000 10000 ) ( 34000 22000 ) ;",
              "    - PLACEMENT RECT ( 20000 10000 ) ( 30000 20000 ) ;",
              "    - PLACEMENT + SOFT RECT ( 40000 20000 ) ( 50000 30000 ) ;",
              "END BLOCKAGES",
              "SPECIALNETS 1 ;",
              "    - VDD + USE POWER ;",
              "END SPECIALNETS",
              f"NETS {len(NETS)} ;"]
    lines += ["    " + net for net in NETS]
    lines += ["END NETS"]
    if end:
        lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


ROUTE_LOG = """[INFO GRT-0053] Routing resources analysis:
[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
---------------------------------------------------------------------------------------
Metal1               0             0            0.00%             0 /  0 /  0
Metal2            1000           250           25.00%             0 /  2 /  2
Metal3            3000           600           20.00%             1 /  0 /  1
---------------------------------------------------------------------------------------
Total             4000           850           21.25%             1 /  2 /  3

[INFO GRT-0018] Total wirelength: 12345 um
[INFO GRT-0014] Routed nets: 9
"""


def run(tmp_path, def_text=None, lef_text=LEF, log_text=None):
    command = [sys.executable, str(SCRIPT)]
    if def_text is not None:
        (tmp_path / "tiny.def").write_text(def_text)
        (tmp_path / "tiny.lef").write_text(lef_text)
        command += ["--def", str(tmp_path / "tiny.def"), "--lef", str(tmp_path / "tiny.lef"),
                    "--halo", "4", "--pin-halo", "2"]
    if log_text is not None:
        (tmp_path / "route.log").write_text(log_text)
        command += ["--route-log", str(tmp_path / "route.log")]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=60)
    return result.returncode, result.stdout + result.stderr


TABLE_LINE = re.compile(r"^\s*(.*?)(?:\s+(\d+))?\s+(\d+\.\d{2})\s+\d+\.\d{4}\s+(\d+\.\d{2})$")


def figures(output, label):
    """Count (or None), um2 and core share of the table line that starts with label."""
    for line in output.splitlines():
        match = TABLE_LINE.match(line)
        if match and match.group(1).startswith(label):
            count = None if match.group(2) is None else int(match.group(2))
            return count, float(match.group(3)), float(match.group(4))
    raise AssertionError(f"no line for {label} in:\n{output}")


# GOOD CASE

def test_tiny_layout_gives_known_figures(tmp_path):
    status, output = run(tmp_path, make_def())
    assert status == 0, output
    expected = {
        "Function cells": (3, 16.0, 0.50),
        "flops and latches": (1, 10.0, 0.31),
        "logic rebuilt or cloned by repair": (1, 3.0, 0.09),
        "Clock tree buffers and gates": (2, 8.0, 0.25),
        "clock gates (sg13g2_slgcp_1)": (1, 6.0, 0.19),
        "Scan-enable tree buffers": (1, 2.0, 0.06),
        "Port buffers": (1, 2.0, 0.06),
        "Hold buffers": (1, 4.0, 0.12),
        "Repair buffers and inverters": (1, 2.0, 0.06),
        "Antenna diodes": (1, 1.0, 0.03),
        "Tie cells": (1, 2.0, 0.06),
        "Spare cells": (2, 5.0, 0.16),
        "their hold and tie cells": (1, 2.0, 0.06),
        "Standard cells without fill and decap": (13, 42.0, 1.31),
        "Fill cells": (2, 5.0, 0.16),
        "Decap cells": (0, 0.0, 0.0),
        "SRAM macros": (2, 400.0, 12.50),
        "All instances": (17, 447.0, 13.97),
    }
    for label, (count, area, share) in expected.items():
        assert figures(output, label) == (count, area, share), label
    assert figures(output, "Die (DIEAREA) 100.000 x 60.000 um") == (None, 6000.0, 187.5)
    assert figures(output, "Core (extent of the 20 rows) 80.000 x 40.000 um") == (None, 3200.0, 100.0)
    assert figures(output, "Rows, total") == (None, 2672.0, 83.5)
    assert figures(output, "Macros with halos, BLOCKAGES union (3 hard)") == (None, 576.0, 18.0)
    assert figures(output, "Macros with halos, drawn") == (None, 576.0, 18.0)
    assert figures(output, "Rows outside the keep-outs") == (None, 2624.0, 82.0)
    assert "Utilization, standard cells and macros over the core: 13.81 %" in output
    assert "Standard cells without fill over the rows outside the keep-outs: 1.60 %" in output
    assert "1 soft, partial or layer blockages were not counted." in output
    assert re.search(r"u_mem_a +test_ram +N +\(70\.00, 40\.00\) pins south", output)
    assert re.search(r"u_mem_b +test_ram +FS +\(10\.00, 10\.00\) pins north", output)


def test_route_log_gives_the_layer_table(tmp_path):
    status, output = run(tmp_path, log_text=ROUTE_LOG)
    assert status == 0, output
    assert re.search(r"^Metal2 +1000 +250 +25\.00 +0 / 2 / 2$", output, re.M)
    assert re.search(r"^Total +4000 +850 +21\.25 +1 / 2 / 3$", output, re.M)
    assert "Total wirelength: 12345 um" in output


@pytest.mark.parametrize("face, orientation, placed", [
    ("south", "N", "south"), ("south", "S", "north"), ("south", "FN", "south"), ("south", "FS", "north"),
    ("south", "W", "east"), ("south", "E", "west"), ("south", "FW", "west"), ("south", "FE", "east"),
    ("west", "FN", "east"), ("west", "FS", "west"), ("west", "W", "south"), ("west", "FW", "south"),
])
def test_pin_face_follows_the_orientation(face, orientation, placed):
    spec = importlib.util.spec_from_file_location("area_budget", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    assert module.placed_face(face, orientation) == placed


# BAD CASES

def assert_fails(status, output, message):
    assert status == 1, output
    assert "area_budget: FAIL" in output
    assert message in output, output


def test_unknown_master_fails(tmp_path):
    components = COMPONENTS + [("_3_", "sg13g2_mystery_1", "PLACED ( 60000 24000 ) N")]
    status, output = run(tmp_path, make_def(components))
    assert_fails(status, output, "masters not in any LEF read: sg13g2_mystery_1")


def test_unparsed_statement_fails(tmp_path):
    status, output = run(tmp_path, make_def(extra_header=["FLOORPLAN tiny ;"]))
    assert_fails(status, output, "cannot parse 'FLOORPLAN tiny ;'")


def test_unparsed_component_option_fails(tmp_path):
    components = COMPONENTS + [("_3_", "sg13g2_buf_1", "PLACED ( 60000 24000 ) N + SHIELD 3")]
    status, output = run(tmp_path, make_def(components))
    assert_fails(status, output, "component _3_ has an option '+ SHIELD' that is not read")


def test_component_count_mismatch_fails(tmp_path):
    status, output = run(tmp_path, make_def(component_count=len(COMPONENTS) + 1))
    assert_fails(status, output, f"COMPONENTS declares {len(COMPONENTS) + 1} entries, holds {len(COMPONENTS)}")


def test_truncated_def_fails(tmp_path):
    status, output = run(tmp_path, make_def(end=False))
    assert_fails(status, output, "no END DESIGN")


def test_clock_driver_outside_the_clock_kind_fails(tmp_path):
    renamed = [(name.replace("clkbuf_0_clk", "buf9"), master, place) for name, master, place in COMPONENTS]
    text = make_def(renamed).replace("clkbuf_0_clk", "buf9")
    status, output = run(tmp_path, text)
    assert_fails(status, output, "buf9 drives a clock net but is counted as function")


def test_missing_congestion_table_fails(tmp_path):
    log = ROUTE_LOG.replace("[INFO GRT-0096] Final congestion report:\n", "")
    status, output = run(tmp_path, log_text=log)
    assert_fails(status, output, "no final congestion report")


def test_congestion_table_without_total_fails(tmp_path):
    log = "\n".join(line for line in ROUTE_LOG.splitlines() if not line.startswith("Total "))
    status, output = run(tmp_path, log_text=log)
    assert_fails(status, output, "cannot parse congestion report line")
