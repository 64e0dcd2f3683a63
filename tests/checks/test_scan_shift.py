import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "checks/scan_shift.py"
FLOPS = 3

PORTS = """module kuduro_bmr (clk_smp, rst_smp_n, smp_in_valid, smp_in_data, smp_in_frame, smp_in_frame_lane,
    smp_in_frame_num, smp_out_valid, smp_out_data, smp_out_start, smp_out_start_lane, smp_out_onu_id, clk_core,
    rst_core_n, gnt_valid, gnt_data, gnt_ready, rpt_valid, rpt_data, rpt_ready, scan_clk, scan_mode, scan_en,
    scan_capture_sel, scan_in, scan_out);
 input clk_smp;
 input rst_smp_n;
 input smp_in_valid;
 input [263:0] smp_in_data;
 input smp_in_frame;
 input [5:0] smp_in_frame_lane;
 input [4:0] smp_in_frame_num;
 output smp_out_valid;
 output [263:0] smp_out_data;
 output smp_out_start;
 output [5:0] smp_out_start_lane;
 output [9:0] smp_out_onu_id;
 input clk_core;
 input rst_core_n;
 input gnt_valid;
 input [63:0] gnt_data;
 output gnt_ready;
 output rpt_valid;
 output [63:0] rpt_data;
 input rpt_ready;
 input scan_clk;
 input scan_mode;
 input scan_en;
 input scan_capture_sel;
 input [15:0] scan_in;
 output [15:0] scan_out;
"""


def netlist(cut=False, swap=False, scan_enable_low=False):
    """A small kuduro_bmr in the form OpenROAD writes: two controller muxes and 16 chains of three scan flops."""
    lines = [PORTS]
    cells = [
        " AND2x2_ASAP7_75t_R select_gate (.A(scan_mode), .B(scan_en), .Y(select));",
        " INVx1_ASAP7_75t_R select_invert (.A(select), .Y(select_n));",
        " TIELOx1_ASAP7_75t_L tie_low (.L(low));",
        " BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(enable));",
    ]
    for domain in ("smp", "core"):
        cells.append(f" ICGx1_ASAP7_75t_R \\u_clock_ctrl_{domain}.u_icg.u_icg  (.CLK(clk_{domain}), .ENA(low), "
                     f".SE(low), .GCLK(gated_{domain}));")
        cells.append(f" AO22x2_ASAP7_75t_R \\u_clock_ctrl_{domain}.u_clock_mux.u_mux  (.A1(gated_{domain}), "
                     f".A2(select_n), .B1(scan_clk), .B2(select), .Y({domain}_clock));")
        cells.append(f" BUFx4f_ASAP7_75t_SL clock_buffer_{domain} (.A({domain}_clock), .Y(clknet_{domain}));")

    # Chain 3 passes an inverter and chain 7 a hold buffer on the way to the next flop
    order = {chain: [f"flop_{chain}_{index}" for index in range(FLOPS)] for chain in range(16)}
    if swap:
        order[2][1], order[13][1] = order[13][1], order[2][1]
    for chain in range(16):
        previous = f"scan_in[{chain}]"
        for index, name in enumerate(order[chain]):
            source = name.split("_")[1]
            clock = "clknet_smp" if int(source) < 12 else "clknet_core"
            scan_input = previous
            if chain == 3 and index == 1:
                cells.append(f" INVx2_ASAP7_75t_L scan_invert (.A({previous}), .Y(scan_inverted));")
                scan_input = "scan_inverted"
            if chain == 7 and index == 2:
                cells.append(f" HB1xp67_ASAP7_75t_R scan_hold (.A({previous}), .Y(scan_held));")
                scan_input = "scan_held"
            if cut and chain == 5 and index == 1:
                scan_input = "low"
            enable = "low" if scan_enable_low and chain == 9 and index == 1 else "enable"
            cells.append(f" SDFHx1_ASAP7_75t_L {name} (.CLK({clock}), .QN({name}_q), .D({name}_q), .SE({enable}), "
                         f".SI({scan_input}));")
            previous = f"{name}_q"
        cells.append(f" assign scan_out[{chain}] = {previous};")
    return "\n".join(lines + [""] + cells + ["endmodule", ""])


def run_check(tmp_path, text):
    design = tmp_path / "crafted.v"
    design.write_text(text)
    result = tmp_path / "scan_shift.txt"
    process = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(design), "--work", str(tmp_path / "work"),
                              "--result", str(result)], capture_output=True, text=True, timeout=120)
    return process.returncode, result.read_text().splitlines()


def test_good_chains_pass(tmp_path):
    code, lines = run_check(tmp_path, netlist())
    assert code == 0, "\n".join(lines)
    assert lines[-1] == "PASS scan_shift 16"
    assert any(line.split()[:5] == ["3", "clk_smp", "3", "even", "3"] for line in lines)


@pytest.mark.parametrize("fault, reason", [
    ({"cut": True}, "1 chains fail"),
    ({"swap": True}, "2 chains fail"),
    ({"scan_enable_low": True}, "1 chains fail"),
])
def test_bad_chains_fail(tmp_path, fault, reason):
    code, lines = run_check(tmp_path, netlist(**fault))
    assert code != 0
    assert lines[-1] == f"FAIL scan_shift {16 - int(reason[0])} {reason}"


def test_missing_design_fails(tmp_path):
    result = tmp_path / "scan_shift.txt"
    process = subprocess.run([sys.executable, str(SCRIPT), "--odb", str(tmp_path / "absent.odb"), "--result",
                              str(result)],
                             capture_output=True, text=True, timeout=60)
    assert process.returncode != 0
    assert result.read_text().splitlines()[-1].startswith("FAIL scan_shift 0 design not found")
