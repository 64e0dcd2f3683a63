import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "checks", "slvt_share.py")

GOOD = """cell AND2x2_ASAP7_75t_R CORE 600
cell DFFHQNx1_ASAP7_75t_L CORE 150
cell BUFx4f_ASAP7_75t_SL CORE 250
cell TAPCELL_ASAP7_75t_R CORE_WELLTAP 40
cell DECAPx10_ASAP7_75t_SL CORE_SPACER 500
cell FILLERxp5_ASAP7_75t_SL CORE_SPACER 900
cell fakeram_256x64 BLOCK 8
end 2448
"""


def run(tmp_path, text):
    report = tmp_path / "slvt_share.rpt"
    report.write_text(text)
    result = tmp_path / "slvt_share.txt"
    run = subprocess.run([sys.executable, SCRIPT, "--report", str(report), "--result", str(result)],
                         capture_output=True, text=True)
    return run.returncode, result.read_text().splitlines()[-1]


def test_fill_and_decap_are_left_out(tmp_path):
    code, verdict = run(tmp_path, GOOD)
    assert (code, verdict) == (0, "PASS slvt_share 25.0%")


@pytest.mark.parametrize("text, reason", [
    (GOOD.replace("BUFx4f_ASAP7_75t_SL CORE 250", "BUFx4f_ASAP7_75t_SL CORE 300").replace("end 2448", "end 2498"),
     "above 28%"),
    (GOOD.replace("cell AND2x2_ASAP7_75t_R CORE 600\n", "cell AND2x2_ASAP7_75t_R CORE\n"), "unparsed"),
    (GOOD.replace("end 2448\n", ""), "no end line"),
    (GOOD.replace("end 2448", "end 2500"), "of 2500 instances"),
    (GOOD.replace("DFFHQNx1_ASAP7_75t_L", "DFFHQNx1_OTHER"), "no known threshold"),
], ids=["over limit", "unparsed", "no end", "truncated", "unknown master"])
def test_bad_report_fails(tmp_path, text, reason):
    code, verdict = run(tmp_path, text)
    assert code == 1
    assert verdict.startswith("FAIL slvt_share ") and reason in verdict, verdict


def test_missing_database_fails(tmp_path):
    result = tmp_path / "slvt_share.txt"
    run = subprocess.run([sys.executable, SCRIPT, "--odb", str(tmp_path / "none.odb"), "--result", str(result)],
                         capture_output=True, text=True)
    assert run.returncode == 1
    assert result.read_text().splitlines()[-1].startswith("FAIL slvt_share - no database")
