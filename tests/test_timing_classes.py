import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HEADER = "check\tslack_ns\tendpoint\tend_cell\tstartpoint\tstart_cell\tstart_arrival_ns\tend_arrival_ns\n"
PORTS = (
    "early_dac_output\t0.8\tdac_data[0]\tport\tu_playback.stage5_dac_data[0]/Q\tsg13g2_sdfrbpq_1\t0.64\t\n"
    "early_adc_input\t0.3\tu_capture.adc_rank[3]/D\tsg13g2_sdfrbpq_1\tadc_data[3]\tport\t\t0.72\n"
    "late_dac_output\t0.2\tdac_data[9]\tport\tu_playback.stage5_dac_data[9]/Q\tsg13g2_sdfrbpq_1\t1.69\t\n"
    "late_adc_input\t1.5\tu_capture.adc_rank[1]/D\tsg13g2_sdfrbpq_1\tadc_data[1]\tport\t\t1.55\n"
)
READ = ("late\t-0.058\tu_capture.bank_read_data[0][30]/D\tsg13g2_sdfrbpq_1\tu_capture.u_capture_bank0.u_macro/A_DOUT[30]"
        "\tRM_IHPSG13_2P_512x32_c2_bm_bist\t1.367\t1.572\n")
LOGIC = ("late\t-0.028\tu_corrector.stage2_sum[3]/D\tsg13g2_sdfrbpq_1\tu_corrector.stage1_error[0]/CLK"
         "\tsg13g2_sdfrbpq_1\t1.78\t1.70\n")


def classes(tmp_path, text):
    table = tmp_path / "func_slow.tsv"
    table.write_text(text)
    result = subprocess.run([sys.executable, ROOT / "scripts" / "timing_classes.py", f"func_slow={table}",
                             "--report", tmp_path / "classes.tsv"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_classes_counted(tmp_path):
    status, output = classes(tmp_path, "# mode func corner slow\n" + HEADER + READ + LOGIC + PORTS)
    assert status == 0, output
    assert "func\tslow\tlate\tSRAM read, 2P 512x32\t1\t-0.058\t-0.058\t1.367 to 1.367" in output
    assert "func\tslow\tlate\tlogic, u_corrector\t1\t-0.028" in output


def test_unparsed_line_fails(tmp_path):
    status, output = classes(tmp_path, HEADER + READ + "late\t-0.1\tcut short\n" + PORTS)
    assert status != 0 and "unparsed line" in output


def test_missing_converter_rows_fail(tmp_path):
    status, output = classes(tmp_path, HEADER + READ)
    assert status != 0 and "no converter port rows" in output


def test_empty_table_fails(tmp_path):
    status, output = classes(tmp_path, "")
    assert status != 0 and "no header" in output
