import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "checks", "capture_exceptions.py")
SDC = os.path.join(ROOT, "constraints", "kuduro_bmr.sdc")
PLACED = os.environ.get("KBMR_PLACED_DB", "")

REPORT = """clock\tclk_smp\tclk_smp
clock\tclk_core\tclk_core
case\tscan_en\t0
case\tscan_mode\t1
exception\tset_max_delay\tclk_smp\tclk_core\tset_max_delay -ignore_clock_latency 884.0000 from clk_smp to clk_core
exception\tset_false_path\tclk_core\tclk_smp\tset_false_path -hold from clk_core to clk_smp
exception\tset_max_delay\tnone\tclk_smp\tset_max_delay -ignore_clock_latency 884.0000 from rst_smp_n to smp_out_valid
end\t3
"""

INSIDE = "exception\tset_false_path\tclk_smp\tclk_smp\tset_false_path to scan_out[0]\n"


def run(tmp_path, arguments):
    result = tmp_path / "capture_exceptions.txt"
    run = subprocess.run([sys.executable, SCRIPT, *arguments, "--work", str(tmp_path / "work"),
                          "--result", str(result)], capture_output=True, text=True, timeout=900)
    return run.returncode, result.read_text().splitlines()[-1]


def judge(tmp_path, text):
    report = tmp_path / "capture_exceptions.rpt"
    report.write_text(text)
    return run(tmp_path, ["--report", str(report)])


def test_exceptions_between_domains_pass(tmp_path):
    assert judge(tmp_path, REPORT) == (0, "PASS capture_exceptions 3_exceptions")


@pytest.mark.parametrize("text, reason", [
    (REPORT.replace("end\t3", INSIDE + "end\t4"), "1 exceptions remove paths inside one clock domain, "
                                                  "first set_false_path to scan_out[0] inside clk_smp"),
    (REPORT.replace("clock\tclk_core\tclk_core", "clock\tclk_core\tclk_smp"), "inside clk_smp"),
    (REPORT.replace("end\t3", "set_false_path -to scan_out[0]\nend\t3"), "unparsed line"),
    (REPORT.replace("end\t3\n", ""), "no end line"),
    (REPORT.replace("end\t3", "end\t4"), "lists 3 of 4 exceptions"),
    (REPORT.replace("none\tclk_smp", "scan_clk\tclk_smp"), "clock scan_clk of an exception is not among"),
], ids=["inside one domain", "generated clock", "unparsed", "truncated", "count", "unknown clock"])
def test_bad_report_fails(tmp_path, text, reason):
    code, verdict = judge(tmp_path, text)
    assert code == 1
    assert verdict.startswith("FAIL capture_exceptions ") and reason in verdict, verdict


def test_missing_database_fails(tmp_path):
    code, verdict = run(tmp_path, ["--odb", str(tmp_path / "none.odb")])
    assert code == 1 and "no database" in verdict, verdict


def placed_database():
    if not os.path.isfile(PLACED):
        pytest.fail(f"no placed database in KBMR_PLACED_DB ({PLACED or 'unset'})")
    return PLACED


@pytest.mark.placed
def test_openroad_error_fails(tmp_path):
    sdc = tmp_path / "broken.sdc"
    sdc.write_text("create_clocks -name clk_smp -period 884 [get_ports clk_smp]\n")
    code, verdict = run(tmp_path, ["--odb", placed_database(), "--sdc", str(sdc)])
    assert code == 1 and "openroad failed" in verdict, verdict


# A false path inside clk_smp, added to the committed constraints and read on the placed database
@pytest.mark.placed
def test_false_path_inside_a_domain_fails(tmp_path):
    sdc = tmp_path / "inside.sdc"
    sdc.write_text(open(SDC).read() + "\nset_false_path -from [get_clocks clk_smp] -to [get_clocks clk_smp]\n")
    code, verdict = run(tmp_path, ["--odb", placed_database(), "--sdc", str(sdc)])
    assert code == 1
    assert "set_false_path from clk_smp to clk_smp inside clk_smp" in verdict, verdict
