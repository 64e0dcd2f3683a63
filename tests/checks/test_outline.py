import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "checks", "outline.py")

REPORT = """die 0.0000 0.0000 150.0000 100.0000
supply VDD
supply VSS
port clk_smp 0.0000 40.0000
port smp_in_data[0] 0.0000 10.0000
port smp_in_data[1] 0.0000 11.0000
port smp_out_data[0] 150.0000 10.0000
port smp_out_data[1] 150.0000 11.0000
port gnt_valid 75.0000 100.0000
port scan_en 70.0000 0.0000
end 9
"""

CSV = """port,edge
die,150.000 x 100.000
clk_smp,west
smp_in_data[1:0],west
smp_out_data[1:0],east
gnt_valid,north
scan_en,south
"""

RST = """Outline
-------

=====  =====
gain   1.0
=====  =====

The die and the edge of every port.

===================== ======================
Port                  Edge
===================== ======================
die                   150.000 x 100.000 um
``clk_smp``           west
``smp_in_data[1:0]``  west
``smp_out_data[1:0]`` east
``gnt_valid``         north
``scan_en``           south
===================== ======================
"""


def run(tmp_path, table_text, report_text=REPORT, suffix=".csv"):
    table = tmp_path / f"outline{suffix}"
    table.write_text(table_text)
    report = tmp_path / "outline.rpt"
    report.write_text(report_text)
    result = tmp_path / "outline.txt"
    run = subprocess.run([sys.executable, SCRIPT, str(table), "--report", str(report), "--result", str(result)],
                         capture_output=True, text=True)
    return run.returncode, result.read_text().splitlines()[-1]


@pytest.mark.parametrize("table, suffix", [(CSV, ".csv"), (RST, ".rst")], ids=["csv", "rst"])
def test_matching_outline_passes(tmp_path, table, suffix):
    assert run(tmp_path, table, suffix=suffix) == (0, "PASS outline 150.000x100.000um")


@pytest.mark.parametrize("table, report, suffix, reason", [
    (CSV.replace("150.000 x", "150.216 x"), REPORT, ".csv", "the table gives 150.216 x 100.000"),
    (RST.replace("``gnt_valid``         north", "``gnt_valid``         south"), REPORT, ".rst",
     "gnt_valid is on the north edge, the table gives south"),
    (CSV, REPORT.replace("port scan_en 70.0000 0.0000", "port scan_en 149.0000 50.0000"), ".csv",
     "scan_en is on the east edge"),
    (CSV.replace("scan_en,south\n", ""), REPORT, ".csv", "scan_en is not in the table"),
    (CSV + "scan_mode,south\n", REPORT, ".csv", "scan_mode of the table is no port"),
    (CSV.replace("die,150.000 x 100.000\n", ""), REPORT, ".csv", "no die row"),
    (CSV.replace("clk_smp,west", "clk_smp,left"), REPORT, ".csv", "not one of"),
    (CSV, REPORT.replace("port gnt_valid 75.0000 100.0000", "port gnt_valid unplaced"), ".csv", "no pin shape"),
    (CSV, REPORT.replace("end 9", "end 10"), ".csv", "of 10 ports"),
    (RST.replace("Port ", "Name "), REPORT, ".rst", "no table rows"),
], ids=["die", "edge in table", "edge in database", "missing port", "extra port", "no die", "edge name",
        "unplaced", "truncated", "no table"])
def test_bad_input_fails(tmp_path, table, report, suffix, reason):
    code, verdict = run(tmp_path, table, report, suffix)
    assert code == 1
    assert verdict.startswith("FAIL outline ") and reason in verdict, verdict
