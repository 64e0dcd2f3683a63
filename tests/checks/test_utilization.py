import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "checks", "utilization.py")

# A die of 150 x 100 um whose core of 146 x 96 um holds 56% of synthesized cells and one SRAM
REPORT = """die_polygon 0.0 0.0 0.0 100.0 150.0 100.0 150.0 0.0 0.0 0.0
die 0.0 0.0 150.0 100.0
core 2.0 2.0 148.0 98.0
cell AND2x2_ASAP7_75t_R CORE 0.0870 0.2700 20000
cell DFFHQNx1_ASAP7_75t_L CORE 0.3780 0.2700 10000
cell TAPCELL_ASAP7_75t_R CORE_WELLTAP 0.0540 0.2700 600
cell FILLERxp5_ASAP7_75t_R CORE_SPACER 0.0270 0.2700 9000
cell fakeram_256x64 BLOCK 16.7200 42.0000 1
end 39601
"""

STAT = """   Chip area for module '\\kuduro_bmr': 7848.96
    50001 7.85E+03 cells
    20000  469.8   AND2x2_ASAP7_75t_R
    30000  6676.92 DFFHQNx1_ASAP7_75t_L
        1  702.2   fakeram_256x64
"""


def run(tmp_path, report_text, stat_text=STAT):
    report = tmp_path / "utilization.rpt"
    report.write_text(report_text)
    stat = tmp_path / "synth_stat.txt"
    stat.write_text(stat_text)
    result = tmp_path / "utilization.txt"
    run = subprocess.run([sys.executable, SCRIPT, "--report", str(report), "--synth-stat", str(stat),
                          "--result", str(result)], capture_output=True, text=True)
    return run.returncode, result.read_text().splitlines()


def test_good_floorplan_passes(tmp_path):
    code, lines = run(tmp_path, REPORT)
    assert (code, lines[-1]) == (0, "PASS utilization 56.0%")
    assert any(line.startswith("final utilization 15.6%") for line in lines), lines


@pytest.mark.parametrize("report, stat, reason", [
    (REPORT.replace("die_polygon 0.0 0.0 0.0 100.0", "die_polygon 0.0 0.0 0.0 50.0 20.0 50.0 20.0 100.0"), STAT,
     "not a rectangle"),
    (REPORT.replace("150.0", "100.0").replace("148.0", "98.0"), STAT, "not 3:2"),
    (REPORT.replace("die 0.0 0.0 150.0 100.0", "die 0.0 0.0 100.0 150.0")
           .replace("0.0 100.0 150.0 100.0 150.0 0.0", "0.0 150.0 100.0 150.0 100.0 0.0"), STAT, "not 3:2"),
    (REPORT, STAT.replace("6676.92", "6000.0"), "starting utilization is 51.2%"),
    (REPORT, "no statistics here\n", "no cell lines"),
    (REPORT.replace("core 2.0 2.0 148.0 98.0\n", ""), STAT, "no core line"),
    (REPORT.replace("end 39601", "end 39600"), STAT, "of 39600 instances"),
    (REPORT.replace("core 2.0 2.0 148.0 98.0", "core 2.0 2.0 2.0 98.0"), STAT, "core area is empty"),
], ids=["polygon", "square", "tall", "utilization", "stat", "no core", "truncated", "empty core"])
def test_bad_input_fails(tmp_path, report, stat, reason):
    code, lines = run(tmp_path, report, stat)
    assert code == 1
    assert lines[-1].startswith("FAIL utilization ") and reason in lines[-1], lines[-1]
