import os
import re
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


# Port, pin buffer, controller, a root of two branches and a leaf buffer, ending at the sink's arrival
def trace(clock, which, sink, master, arrival):
    controller = f"u_clock_ctrl_{clock[4:]}"
    hops = [(clock, "port", "port", "1", "12.00", "80.0", "20.0"),
            ("clkbuf_pin/A", "input", "BUFx12f_ASAP7_75t_SL", "-", "-", "80.0", "32.5"),
            ("clkbuf_pin/Y", "output", "BUFx12f_ASAP7_75t_SL", "1", "9.00", "30.0", "47.5"),
            (f"{controller}.u_icg.u_icg/CLK", "input", "ICGx2_ASAP7_75t_SL", "-", "-", "30.0", "51.5"),
            (f"{controller}.u_icg.u_icg/GCLK", "output", "ICGx2_ASAP7_75t_SL", "1", "3.00", "20.0", "63.5"),
            (f"{controller}.u_clock_mux.u_mux/A1", "input", "AO22x2_ASAP7_75t_SL", "-", "-", "20.0", "64.5"),
            (f"{controller}.u_clock_mux.u_mux/Y", "output", "AO22x2_ASAP7_75t_SL", "1", "2.50", "20.0", "83.5"),
            (f"clkbuf_0_{clock}/A", "input", "BUFx12f_ASAP7_75t_SL", "-", "-", "20.0", "84.5"),
            (f"clkbuf_0_{clock}/Y", "output", "BUFx12f_ASAP7_75t_SL", "2", "14.00", "25.0", "85.5"),
            (f"clkbuf_leaf_{which}_{clock}/A", "input", "BUFx12f_ASAP7_75t_SL", "-", "-", "26.0", "86.5"),
            (f"clkbuf_leaf_{which}_{clock}/Y", "output", "BUFx12f_ASAP7_75t_SL", "30", "40.00", "45.0", "87.5"),
            (sink, "input", master, "-", "-", "60.0", arrival)]
    lines = [f"trace {clock} {which} {sink} {len(hops)}"]
    lines += [f"hop {clock} {which} {index} {' '.join(hop)}" for index, hop in enumerate(hops)]
    return "\n".join(lines) + "\n"


TRACES = (trace("clk_smp", "latest", "u_lanes.valid_reg/CLK", "DFFHQNx1_ASAP7_75t_L", "310.5")
          + trace("clk_smp", "earliest", "u_lanes.data_reg/CLK", "DFFHQNx1_ASAP7_75t_L", "290.0")
          + trace("clk_core", "latest", "u_core.report_reg/CLK", "SDFHx1_ASAP7_75t_L", "330.0")
          + trace("clk_core", "earliest", "u_core.grant_reg/CLK", "DFFHQNx1_ASAP7_75t_L", "280.0"))
SLOW = SLOW.replace("macro u_fifo.u_macro\n", TRACES + "macro u_fifo.u_macro\n")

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


def test_segments_are_tabled(tmp_path):
    code, lines = run(tmp_path)
    assert code == 0
    assert "slow clk_smp, latest sink u_lanes.valid_reg/CLK at 290.5 ps" in lines
    assert "fast clk_core, earliest sink u_core.grant_reg/CLK at 120.0 ps" in lines
    totals = [line.split() for line in lines if re.match(r"  (port|controller|trunk|tree) +[\d.]+ +(\d+|-)$", line)]
    assert totals[:4] == [["port", "31.5", "65"], ["controller", "32.0", "45"], ["trunk", "1.0", "30"],
                          ["tree", "226.0", "190"]]
    assert [total[2] for total in totals[-4:]] == ["-"] * 4
    levels = [line.split() for line in lines if line.startswith("  level ")]
    assert levels[:2] == [["level", "1", "clkbuf_0_clk_smp/A", "clkbuf_leaf_latest_clk_smp/A", "BUFx12f_ASAP7_75t_SL",
                           "2", "14.00", "26.0", "2.0"],
                          ["level", "2", "clkbuf_leaf_latest_clk_smp/A", "u_lanes.valid_reg/CLK",
                           "BUFx12f_ASAP7_75t_SL", "30", "40.00", "60.0", "224.0"]]
    # A segment over its budget is listed and does not fail the check
    assert "slow clk_smp: tree 226.0 ps over its budget of 190 ps" in lines


def test_trunk_runs_to_the_first_branch():
    sys.path.insert(0, os.path.join(ROOT, "checks"))
    import clock_tree
    text = trace("clk_core", "latest", "u_core.report_reg/CLK", "SDFHx1_ASAP7_75t_L", "330.0")
    text = text.replace("clkbuf_0_clk_core/Y output BUFx12f_ASAP7_75t_SL 2", "clkbuf_0_clk_core/Y output "
                        "BUFx12f_ASAP7_75t_SL 1")
    hops = [dict(zip(("index", "pin", "role", "master", "fanout", "load", "slew", "arrival"), line.split()[3:]))
            for line in text.splitlines()[1:]]
    rows = clock_tree.segments({"sink": "u_core.report_reg/CLK", "count": len(hops), "hops": hops}, "clk_core",
                               "u_clock_ctrl_core.u_clock_mux.u_mux")
    assert [row[0] for row in rows] == ["port", "port", "controller", "controller", "trunk", "trunk", "level 1"]
    assert rows[3][1:3] == ["u_clock_ctrl_core.u_clock_mux.u_mux/A1", "u_clock_ctrl_core.u_clock_mux.u_mux/Y"]
    assert dict(clock_tree.segment_totals(rows)) == {"port": 31.5, "controller": 32.0, "trunk": 3.0, "tree": 243.5}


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
    (SLOW.replace("trace clk_smp earliest u_lanes.data_reg/CLK 12", "trace clk_smp earliest u_lanes.data_reg/CLK 13"),
     FAST, "slow clk_smp: the path to u_lanes.data_reg/CLK was not traced (12 of 13 pins)"),
    (SLOW, FAST.replace("trace clk_core latest", "trace clk_core later"), "unparsed line"),
    (SLOW, "".join(line for line in FAST.splitlines(True) if not line.startswith(("trace clk_core latest",
                                                                                  "hop clk_core latest"))),
     "fast clk_core: the path to the latest sink was not traced"),
    (SLOW.replace("u_clock_ctrl_core.u_icg.u_icg/CLK input ICGx2_ASAP7_75t_SL - - 30.0 51.5",
                  "u_clock_ctrl_core.u_icg.u_icg/CLK input ICGx2_ASAP7_75t_SL - - 30.0 -"), FAST,
     "slow clk_core: the path to u_core.report_reg/CLK has no arrival at u_clock_ctrl_core.u_icg.u_icg/CLK"),
    (SLOW.replace("u_clock_ctrl_smp.u_icg.u_icg/CLK", "u_spare.u_icg/CLK"), FAST,
     "does not pass u_clock_ctrl_smp.u_icg.u_icg/CLK and then u_clock_ctrl_smp.u_clock_mux.u_mux/Y"),
    (SLOW.replace("hop clk_smp latest 11 u_lanes.valid_reg/CLK", "hop clk_smp latest 11 u_lanes.other_reg/CLK"),
     FAST, "slow clk_smp: the path to u_lanes.valid_reg/CLK does not run from the port clk_smp to the sink"),
], ids=["insertion", "skew", "no arrival", "stop", "no mux", "ahead", "macro", "corner", "truncated", "unparsed",
        "arrival", "port", "short trace", "trace unparsed", "no trace", "hop arrival", "no controller", "wrong sink"])
def test_bad_report_fails(tmp_path, slow, fast, reason):
    code, lines = run(tmp_path, slow, fast)
    assert code == 1
    assert lines[-1].startswith("FAIL clock_tree ") and reason in lines[-1], lines[-1]
