import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "checks/capture_pulses.py"
CONTROLLER = ROOT / "rtl/kbmr_clock_ctrl.sv"


def run_check(tmp_path, *options):
    result = tmp_path / "capture_pulses.txt"
    process = subprocess.run([sys.executable, str(SCRIPT), "--work", str(tmp_path / "work"), "--result", str(result),
                              *options], capture_output=True, text=True, timeout=60)
    return process.returncode, result.read_text().splitlines()


def controller_variant(tmp_path, old, new):
    text = CONTROLLER.read_text()
    assert old in text
    path = tmp_path / "kbmr_clock_ctrl.sv"
    path.write_text(text.replace(old, new))
    return str(path)


def test_controllers_pass(tmp_path):
    code, lines = run_check(tmp_path)
    assert code == 0, "\n".join(lines)
    assert lines[-1] == "PASS capture_pulses 884/1286"


def test_three_pulses_expected_fails(tmp_path):
    code, lines = run_check(tmp_path, "--pulses", "3")
    assert code != 0
    assert lines[-1] == "FAIL capture_pulses -/- 2 of 12 windows fail"


# One pulse only, and pulses that go on until shift
@pytest.mark.parametrize("old, new", [
    ("pulse_state_next = CATCH;", "pulse_state_next = IDLE;"),
    ("default: begin\n        pulse_state_next = IDLE;", "default: begin\n        pulse_state_next = LAUNCH;"),
])
def test_changed_pulse_sequence_fails(tmp_path, old, new):
    code, lines = run_check(tmp_path, "--controller", controller_variant(tmp_path, old, new))
    assert code != 0
    assert lines[-1].startswith("FAIL capture_pulses ")
    assert "shift exit and capture" in "\n".join(line for line in lines if " FAIL" in line)


def test_missing_controller_fails(tmp_path):
    code, lines = run_check(tmp_path, "--controller", str(tmp_path / "absent.sv"))
    assert code != 0
    assert lines[-1].startswith("FAIL capture_pulses - missing file")
