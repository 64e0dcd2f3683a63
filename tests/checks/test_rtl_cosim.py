import json
import subprocess
import sys
from pathlib import Path

import pytest

from test_xprop import PORTS

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "checks/rtl_cosim.py"

# A valid flag with reset, the sum and carry of two data bits and the sum one word later without, and a ready flag
# on clk_core
RTL = PORTS + """
  reg valid, ready, sum, carry, late_sum;

  always @(posedge clk_smp or negedge rst_smp_n)
    if (!rst_smp_n) valid <= 1'b0; else valid <= smp_in_valid;
  always @(posedge clk_smp) begin
    sum <= smp_in_data[0] ^ smp_in_data[1];
    carry <= smp_in_data[0] & smp_in_data[1];
    late_sum <= sum;
  end
  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) ready <= 1'b0; else ready <= gnt_valid;

  assign smp_out_valid = valid;
  assign smp_out_data = {261'd0, late_sum, carry, sum};
  assign gnt_ready = ready;
  assign rpt_valid = ready & rpt_ready;
  assign smp_out_start = 1'b0;
  assign smp_out_start_lane = 6'd0;
  assign smp_out_onu_id = 10'd0;
  assign rpt_data = 64'd0;
  assign scan_out = 16'd0;
endmodule
"""

BENCH = """module tb_kuduro_bmr;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk_smp = 1'b0, rst_smp_n = 1'b0, smp_in_valid = 1'b0, smp_in_frame = 1'b0;
  logic clk_core = 1'b0, rst_core_n = 1'b0, gnt_valid = 1'b0, rpt_ready = 1'b0;
  logic scan_clk = 1'b0, scan_mode = 1'b0, scan_en = 1'b0, scan_capture_sel = 1'b0;
  logic [263:0] smp_in_data = '0;
  logic [5:0] smp_in_frame_lane = '0;
  logic [4:0] smp_in_frame_num = '0;
  logic [63:0] gnt_data = '0;
  logic [15:0] scan_in = '0;
  logic smp_out_valid, smp_out_start, gnt_ready, rpt_valid;
  logic [263:0] smp_out_data;
  logic [5:0] smp_out_start_lane;
  logic [9:0] smp_out_onu_id;
  logic [63:0] rpt_data;
  logic [15:0] scan_out;

  kuduro_bmr dut (.*);

  always #0.442 clk_smp = ~clk_smp;
  initial #0.317 forever #0.643 clk_core = ~clk_core;

  initial begin
    #5 rst_smp_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (200) begin
      @(posedge clk_smp);
      #0.221;
      smp_in_valid = $urandom;
      smp_in_data[1:0] = $urandom;
      gnt_valid = $urandom;
      rpt_ready = $urandom;
    end
    $display("BENCH PASS");
    $finish;
  end
endmodule
"""


def gate_netlist(changed=False):
    """The RTL as a netlist with cells of all three thresholds, its header in the form Yosys writes."""
    sum_cell = "XNOR2xp5_ASAP7_75t_L" if changed else "XOR2xp5_ASAP7_75t_L"
    cells = f"""
  wire high, low, valid_n, ready_n, sum_d, carry_d, sum_n, carry_n, late_n;
  TIEHIx1_ASAP7_75t_L tie_high (.H(high));
  TIELOx1_ASAP7_75t_SL tie_low (.L(low));
  DFFASRHQNx1_ASAP7_75t_R valid_flop (.CLK(clk_smp), .D(smp_in_valid), .RESETN(rst_smp_n), .SETN(high),
    .QN(valid_n));
  INVx1_ASAP7_75t_SL valid_invert (.A(valid_n), .Y(smp_out_valid));
  {sum_cell} sum_gate (.A(smp_in_data[0]), .B(smp_in_data[1]), .Y(sum_d));
  AND2x2_ASAP7_75t_R carry_gate (.A(smp_in_data[0]), .B(smp_in_data[1]), .Y(carry_d));
  DFFHQNx1_ASAP7_75t_L sum_flop (.CLK(clk_smp), .D(sum_d), .QN(sum_n));
  DFFHQNx1_ASAP7_75t_SL carry_flop (.CLK(clk_smp), .D(carry_d), .QN(carry_n));
  INVx1_ASAP7_75t_L sum_invert (.A(sum_n), .Y(smp_out_data[0]));
  INVx1_ASAP7_75t_L carry_invert (.A(carry_n), .Y(smp_out_data[1]));
  SDFHx1_ASAP7_75t_L late_flop (.CLK(clk_smp), .D(smp_out_data[0]), .SE(low), .SI(high), .QN(late_n));
  INVx1_ASAP7_75t_R late_invert (.A(late_n), .Y(smp_out_data[2]));
  DFFASRHQNx1_ASAP7_75t_SL ready_flop (.CLK(clk_core), .D(gnt_valid), .RESETN(rst_core_n), .SETN(high),
    .QN(ready_n));
  INVx1_ASAP7_75t_R ready_invert (.A(ready_n), .Y(gnt_ready));
  AND2x2_ASAP7_75t_L report_gate (.A(gnt_ready), .B(rpt_ready), .Y(rpt_valid));
"""
    ties = [f"  assign smp_out_data[{bit}] = low;" for bit in range(3, 264)]
    ties += [f"  assign {port}[{bit}] = low;" for port, width in
             (("smp_out_start_lane", 6), ("smp_out_onu_id", 10), ("rpt_data", 64), ("scan_out", 16))
             for bit in range(width)]
    ties.append("  assign smp_out_start = low;")
    return PORTS.replace("kuduro_bmr (", "kuduro_bmr(") + cells + "\n".join(ties) + "\nendmodule\n"


def design_root(tmp_path):
    root = tmp_path / "design"
    (root / "rtl").mkdir(parents=True)
    (root / "tb").mkdir()
    (root / "rtl/kuduro_bmr.sv").write_text(RTL)
    (root / "tb/tb_kuduro_bmr.sv").write_text(BENCH)
    design = {"top": "kuduro_bmr", "files": ["rtl/kuduro_bmr.sv"], "clocks": [{"port": "clk_smp", "period_ns": 0.884}],
              "bench": {"top": "tb_kuduro_bmr", "files": ["tb/tb_kuduro_bmr.sv"], "timescale": "1ns/1ps",
                        "plusargs": ["+test=first", "+test=second"]}}
    (root / "design.json").write_text(json.dumps(design))
    return root


def run_check(tmp_path, netlist):
    result = tmp_path / "rtl_cosim.txt"
    process = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--design-root",
                              str(design_root(tmp_path)), "--work", str(tmp_path / "work"), "--result", str(result)],
                             capture_output=True, text=True, timeout=600)
    return process.returncode, result.read_text().splitlines()


def write_netlist(tmp_path, text):
    netlist = tmp_path / "crafted.v"
    netlist.write_text(text)
    return netlist


def test_matching_netlist_passes(tmp_path):
    code, lines = run_check(tmp_path, write_netlist(tmp_path, gate_netlist()))
    assert code == 0, "\n".join(lines)
    assert lines[-1] == "PASS rtl_cosim 0"


def test_one_gate_changed_fails(tmp_path):
    code, lines = run_check(tmp_path, write_netlist(tmp_path, gate_netlist(changed=True)))
    assert code == 1
    assert lines[-1].startswith("FAIL rtl_cosim ") and "output samples differ" in lines[-1]
    assert any(line.split()[:1] == ["smp_out_data"] and line.split()[2] != "0" for line in lines)


@pytest.mark.parametrize("text, reason", [
    (None, "netlist not found"),
    (gate_netlist().replace("AND2x2_ASAP7_75t_R carry_gate", "AND2x9_ASAP7_75t_R carry_gate"),
     "no simulation model for AND2x9_ASAP7_75t_R"),
])
def test_missing_netlist_or_model_fails(tmp_path, text, reason):
    netlist = tmp_path / "absent.v" if text is None else write_netlist(tmp_path, text)
    code, lines = run_check(tmp_path, netlist)
    assert code == 1
    assert lines[-1].startswith("FAIL rtl_cosim - ") and reason in lines[-1]
