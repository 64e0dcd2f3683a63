import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "checks/lane_equivalence.py"
LANE_ARRAY = ROOT / "rtl/kbmr_lane_array.sv"


def run_check(tmp_path, lane_array):
    result = tmp_path / "lane_equivalence.txt"
    process = subprocess.run([sys.executable, str(SCRIPT), "--lane-array", str(lane_array), "--random-cycles", "1000",
                              "--work", str(tmp_path / "work"), "--result", str(result)],
                             capture_output=True, text=True, timeout=600)
    return process.returncode, result.read_text().splitlines()


def test_wrong_sign_constant_fails(tmp_path):
    text = LANE_ARRAY.read_text()
    assert "25'h1556000" in text
    mutant = tmp_path / "kbmr_lane_array.sv"
    mutant.write_text(text.replace("25'h1556000", "25'h1556400"))
    code, lines = run_check(tmp_path, mutant)
    assert code == 1
    assert lines[-1].startswith("FAIL lane_equivalence") and "words differ" in lines[-1]


def test_missing_lane_array_fails(tmp_path):
    code, lines = run_check(tmp_path, tmp_path / "absent.sv")
    assert code == 1
    assert lines[-1].startswith("FAIL lane_equivalence -") and "missing" in lines[-1]
