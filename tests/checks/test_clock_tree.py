import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "checks", "clock_tree.py")

# Two registers and one SRAM per domain, as checks/clock_tree.tcl writes them
SLOW = """corner slow 17
parasitics spef build/flow/results/asap7/kuduro_bmr/base/6_final.spef
domain clk_smp u_clock_ctrl_smp.u_clock_mux.u_mux
port clk_smp 20.0
sink clk_smp register u_lanes.data_reg/CLK DFFHQNx1_ASAP7_75t_L 290.0
sink clk_smp register u_lanes.valid_reg/CLK DFFHQNx1_ASAP7_75t_L 310.5
sink clk_smp macro u_fifo.u_macro/rclk fakeregfile_64x64 300.0
ahead clk_smp u_clock_ctrl_smp.gate_open_reg/CLK DFFHQNx1_ASAP7_75t_L 40.0 0
ahead clk_smp _2001_/CLK DFFHQNx1_ASAP7_75t_L 41.0 0
domain clk_core u_clock_ctrl_core.u_clock_mux.u_mux
port clk_core 20.0
sink clk_core register u_core.grant_reg/CLK DFFHQNx1_ASAP7_75t_L 280.0
sink clk_core register u_core.report_reg/CLK SDFHx1_ASAP7_75t_L 330.0
sink clk_core macro u_bank.u_macro/clk fakeram_256x64 320.0
macro u_fifo.u_macro
macro u_bank.u_macro
end
"""

FAST = (SLOW.replace("corner slow", "corner fast").replace("290.0", "150.0").replace("310.5", "170.0")
        .replace("300.0", "160.0").replace("280.0", "140.0").replace("330.0", "175.0").replace("320.0", "165.0"))


def run(tmp_path, slow=SLOW, fast=FAST):
    paths = []
    for name, text in (("slow", slow), ("fast", fast)):
        if text is not None:
            path = tmp_path / f"clock_tree_{name}.rpt"
            path.write_text(text)
            paths.append(str(path))
    result = tmp_path / "clock_tree.txt"
    run = subprocess.run([sys.executable, SCRIPT, "--reports", *paths, "--result", str(result)],
                         capture_output=True, text=True)
    return run.returncode, result.read_text().splitlines()


def test_good_tree_passes(tmp_path):
    code, lines = run(tmp_path)
    assert (code, lines[-1]) == (0, "PASS clock_tree 310ps/50ps")


def test_estimated_wires_are_named(tmp_path):
    estimated = SLOW.replace("parasitics spef build/flow/results/asap7/kuduro_bmr/base/6_final.spef",
                             "parasitics global_routing")
    code, lines = run(tmp_path, slow=estimated)
    assert code == 0
    assert "slow: 17 libraries, no SPEF, wires estimated from a global routing" in lines


@pytest.mark.parametrize("slow, fast, reason", [
    (SLOW.replace("330.0", "371.0"), FAST, "slow clk_core: insertion delay 351.0 ps above 350 ps"),
    (SLOW, FAST.replace("150.0", "89.0"), "fast clk_smp: skew 81.0 ps above 80 ps"),
    (SLOW.replace("310.5", "-"), FAST, "sinks without a propagated arrival"),
    (SLOW.replace("sink clk_core macro", "sink clk_core stop"), FAST, "neither a repeater"),
    (SLOW.replace("domain clk_smp u_clock_ctrl_smp.u_clock_mux.u_mux", "domain clk_smp none"), FAST,
     "no controller mux"),
    (SLOW.replace("_2001_/CLK DFFHQNx1_ASAP7_75t_L 41.0 0", "_2001_/CLK DFFHQNx1_ASAP7_75t_L 41.0 3"), FAST,
     "registers ahead of the controller exchange data with the tree (1, first _2001_/CLK)"),
    (SLOW, FAST.replace("sink clk_core macro u_bank.u_macro/clk fakeram_256x64 165.0\n", ""),
     "u_bank.u_macro have no clock pin"),
    (SLOW, None, "not slow fast"),
    (SLOW.replace("end\n", ""), FAST, "lacks its corner, parasitics or end line"),
    (SLOW.replace("sink clk_smp register u_lanes.data_reg/CLK DFFHQNx1_ASAP7_75t_L 290.0",
                  "sink clk_smp register u_lanes.data_reg/CLK 290.0"), FAST, "unparsed line"),
    (SLOW, FAST.replace("175.0", "nan"), "unparsed line"),
    (SLOW.replace("port clk_core 20.0", "port clk_core -"), FAST, "slow clk_core: no arrival at the clock port"),
], ids=["insertion", "skew", "no arrival", "stop", "no mux", "ahead", "macro", "corner", "truncated", "unparsed",
        "arrival", "port"])
def test_bad_report_fails(tmp_path, slow, fast, reason):
    code, lines = run(tmp_path, slow, fast)
    assert code == 1
    assert lines[-1].startswith("FAIL clock_tree ") and reason in lines[-1], lines[-1]
