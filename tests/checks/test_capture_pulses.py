import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "checks/capture_pulses.py"

PORTS = """module kuduro_bmr (clk_smp, clk_core, scan_clk, scan_mode, scan_en, scan_capture_sel, scan_out);
 input clk_smp;
 input clk_core;
 input scan_clk;
 input scan_mode;
 input scan_en;
 input scan_capture_sel;
 output [1:0] scan_out;
"""


def netlist(launch_only=False, gate_stuck=False, floating_enable=False, mux_name="u_clock_mux.u_mux"):
    """Both controllers in the form OpenROAD writes, one-hot with inverted flop outputs, behind pin buffers."""
    cells = [
        " BUFx2_ASAP7_75t_L input1 (.A(scan_mode), .Y(mode));",
        " BUFx4_ASAP7_75t_L input2 (.A(scan_en), .Y(enable));",
        " BUFx2_ASAP7_75t_L input3 (.A(scan_capture_sel), .Y(select));",
        " INVx1_ASAP7_75t_R mode_invert (.A(mode), .Y(mode_n));",
        " INVx1_ASAP7_75t_R select_invert (.A(select), .Y(select_n));",
        " AND2x2_ASAP7_75t_R scan_select_gate (.A(mode), .B(enable), .Y(\\u_clock_ctrl_core.scan_select ));",
        " BUFx12f_ASAP7_75t_SL clkbuf_0_scan_clk (.A(scan_clk), .Y(clknet_0_scan_clk));",
        " TIELOx1_ASAP7_75t_L tie_low (.L(low));",
        " TIEHIx1_ASAP7_75t_L tie_high (.H(high));",
    ]
    for index, domain in enumerate(("smp", "core")):
        prefix = f"\\u_clock_ctrl_{domain}"
        net = f"{domain}_"
        capture = "select_n" if domain == "smp" else "select"
        held = "low" if launch_only and domain == "smp" else f"{net}launch"
        gate_input = "low" if gate_stuck and domain == "core" else f"{net}gate_d"
        enable_net = f"{net}floating" if floating_enable and domain == "smp" else f"{prefix}.gate_open "
        cells += [
            # Pin buffer, repeater and the two branches to the gate and the registers
            f" BUFx12f_ASAP7_75t_SL clkbuf_pin_clk_{domain} (.A(clk_{domain}), .Y(clk_{domain}_pin));",
            f" BUFx12f_ASAP7_75t_SL clkbuf_pin_clk_{domain}_1 (.A(clk_{domain}_pin), .Y(clk_{domain}_trunk));",
            f" BUFx12f_ASAP7_75t_SL clkbuf_0_clk_{domain} (.A(clk_{domain}_trunk), .Y(clknet_0_clk_{domain}));",
            f" BUFx12f_ASAP7_75t_SL clkbuf_regs_{index}_clk_{domain} (.A(clk_{domain}_trunk), "
            f".Y(clk_{domain}_regs));",
            f" DFFHQNx1_ASAP7_75t_L {prefix}.u_sync_scan_en.sync_meta$_DFF_P_  (.CLK(clk_{domain}_regs), "
            f".D(enable), .QN({net}meta_n));",
            f" OR2x2_ASAP7_75t_R {net}seen_gate (.A(mode_n), .B({net}meta_n), .Y({net}seen_d));",
            f" DFFHQNx1_ASAP7_75t_L {prefix}.u_sync_scan_en.data_out$_SDFF_PN0_  (.CLK(clk_{domain}_regs), "
            f".D({net}seen_d), .QN({net}seen));",
            f" INVx1_ASAP7_75t_R {net}seen_invert (.A({net}seen), .Y({net}seen_n));",
            f" AND3x1_ASAP7_75t_R {net}armed_term (.A({net}seen), .B({net}launch_n), .C({net}catch_n), "
            f".Y({net}armed_t));",
            f" NAND2xp5_ASAP7_75t_R {net}armed_gate (.A(mode), .B({net}armed_t), .Y({net}armed_d));",
            f" DFFHQNx1_ASAP7_75t_L {prefix}.pulse_state[1]$_DFF_P_  (.CLK(clk_{domain}_regs), .D({net}armed_d), "
            f".QN({net}armed));",
            f" AND3x1_ASAP7_75t_R {net}launch_term (.A({net}armed), .B({net}seen_n), .C({capture}), "
            f".Y({net}launch_t));",
            f" NAND2xp5_ASAP7_75t_R {net}launch_gate (.A(mode), .B({net}launch_t), .Y({net}launch_d));",
            f" DFFHQNx1_ASAP7_75t_L {prefix}.pulse_state[2]$_DFF_P_  (.CLK(clk_{domain}_regs), .D({net}launch_d), "
            f".QN({net}launch));",
            f" INVx1_ASAP7_75t_R {net}launch_invert (.A({net}launch), .Y({net}launch_n));",
            f" NAND2xp5_ASAP7_75t_R {net}catch_gate (.A(mode), .B({net}launch), .Y({net}catch_d));",
            f" DFFHQNx1_ASAP7_75t_L {prefix}.pulse_state[3]$_DFF_P_  (.CLK(clk_{domain}_regs), .D({net}catch_d), "
            f".QN({net}catch));",
            f" INVx1_ASAP7_75t_R {net}catch_invert (.A({net}catch), .Y({net}catch_n));",
            f" NOR3xp33_ASAP7_75t_R {net}gate_term (.A(mode_n), .B({net}launch_t), .C({held}), .Y({net}gate_d));",
            f" DFFHQNx1_ASAP7_75t_L {prefix}.gate_open$_SDFF_PN1_  (.CLK(clk_{domain}_regs), .D({gate_input}), "
            f".QN({prefix}.gate_open ));",
            f" ICGx1_ASAP7_75t_SL {prefix}.u_icg.u_icg  (.CLK(clknet_0_clk_{domain}), .ENA({enable_net}), .SE(low), "
            f".GCLK({prefix}.gated_clock ));",
            f" INVx2_ASAP7_75t_R {prefix}.u_clock_mux.u_select_invert  (.A(\\u_clock_ctrl_core.scan_select ), "
            f".Y({prefix}.u_clock_mux.select_n ));",
            f" AO22x2_ASAP7_75t_SL {prefix}.{mux_name}  (.A1({prefix}.gated_clock ), "
            f".A2({prefix}.u_clock_mux.select_n ), .B1(clknet_0_scan_clk), .B2(\\u_clock_ctrl_core.scan_select ), "
            f".Y({domain}_clock));",
            # Tree below the mux and one register of the domain, which the check leaves out
            f" BUFx12f_ASAP7_75t_SL clkbuf_0_{domain}_clock (.A({domain}_clock), .Y(clknet_0_{domain}_clock));",
            f" SDFHx1_ASAP7_75t_L {net}register (.CLK(clknet_0_{domain}_clock), .D({net}register_q), .SE(enable), "
            f".SI(low), .QN({net}register_q));",
            f" assign scan_out[{index}] = {net}register_q;",
        ]
    return "\n".join([PORTS] + cells + ["endmodule", ""])


def run_check(tmp_path, *options, text=None):
    if text is not None:
        design = tmp_path / "crafted.v"
        design.write_text(text)
        options = ("--netlist", str(design)) + options
    result = tmp_path / "capture_pulses.txt"
    process = subprocess.run([sys.executable, str(SCRIPT), "--work", str(tmp_path / "work"), "--result", str(result),
                              *options], capture_output=True, text=True, timeout=120)
    return process.returncode, result.read_text().splitlines()


def test_controllers_pass(tmp_path):
    code, lines = run_check(tmp_path, text=netlist())
    assert code == 0, "\n".join(lines)
    assert lines[-1] == "PASS capture_pulses 884/1286"
    assert "controller cone 54 cells: 12 registers, 2 clock gates, 22 buffers and inverters, 18 other cells" in lines
    assert "clock pin buffers in the cone: clkbuf_pin_clk_core, clkbuf_pin_clk_core_1, clkbuf_pin_clk_smp, " \
           "clkbuf_pin_clk_smp_1" in lines


def test_three_pulses_expected_fails(tmp_path):
    code, lines = run_check(tmp_path, "--pulses", "3", text=netlist())
    assert code != 0
    assert lines[-1] == "FAIL capture_pulses -/- 2 of 12 windows fail"


# One pulse only on clk_smp, and a clk_core gate that never closes
@pytest.mark.parametrize("fault", [{"launch_only": True}, {"gate_stuck": True}])
def test_changed_pulse_sequence_fails(tmp_path, fault):
    code, lines = run_check(tmp_path, text=netlist(**fault))
    assert code != 0
    assert lines[-1].startswith("FAIL capture_pulses ")
    assert "shift exit and capture" in "\n".join(line for line in lines if " FAIL" in line)


@pytest.mark.parametrize("fault, reason", [
    ({"floating_enable": True}, "u_clock_ctrl_smp.u_icg.u_icg pin ENA is on smp_floating, which has no driver"),
    ({"mux_name": "u_mux"}, "no cell u_clock_ctrl_smp.u_clock_mux.u_mux in the netlist"),
])
def test_broken_netlist_fails(tmp_path, fault, reason):
    code, lines = run_check(tmp_path, text=netlist(**fault))
    assert code != 0
    assert lines[-1] == f"FAIL capture_pulses - {reason}"


def test_missing_netlist_fails(tmp_path):
    code, lines = run_check(tmp_path, "--odb", str(tmp_path / "absent.odb"))
    assert code != 0
    assert lines[-1].startswith("FAIL capture_pulses - design not found")
