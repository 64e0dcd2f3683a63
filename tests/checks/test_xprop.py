import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "checks/xprop.py"

PORTS = """module kuduro_bmr (clk_smp, rst_smp_n, smp_in_valid, smp_in_data, smp_in_frame, smp_in_frame_lane,
    smp_in_frame_num, smp_out_valid, smp_out_data, smp_out_start, smp_out_start_lane, smp_out_onu_id, clk_core,
    rst_core_n, gnt_valid, gnt_data, gnt_ready, rpt_valid, rpt_data, rpt_ready, scan_clk, scan_mode, scan_en,
    scan_capture_sel, scan_in, scan_out);
  input clk_smp, rst_smp_n, smp_in_valid, smp_in_frame, clk_core, rst_core_n, gnt_valid, rpt_ready;
  input scan_clk, scan_mode, scan_en, scan_capture_sel;
  input [263:0] smp_in_data;
  input [5:0] smp_in_frame_lane;
  input [4:0] smp_in_frame_num;
  input [63:0] gnt_data;
  input [15:0] scan_in;
  output smp_out_valid, smp_out_start, gnt_ready, rpt_valid;
  output [263:0] smp_out_data;
  output [5:0] smp_out_start_lane;
  output [9:0] smp_out_onu_id;
  output [63:0] rpt_data;
  output [15:0] scan_out;
"""


def design(start_reset=True):
    """A small kuduro_bmr with reset synchronizers, a ready port that rises after a short sweep, a report per beat
    and a start output that toggles with the frame marks."""
    start_clear = "out_start <= 1'b0;" if start_reset else ""
    return PORTS + f"""
  reg [1:0] smp_sync, core_sync;
  reg [4:0] sweep;
  reg ready_port, report_port, out_valid, out_start;
  wire smp_rst = !smp_sync[1];
  wire core_rst = !core_sync[1];

  always @(posedge clk_smp or negedge rst_smp_n)
    if (!rst_smp_n) smp_sync <= 2'b00; else smp_sync <= {{smp_sync[0], 1'b1}};
  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) core_sync <= 2'b00; else core_sync <= {{core_sync[0], 1'b1}};

  always @(posedge clk_core)
    if (core_rst) begin
      sweep <= 5'd0;
      ready_port <= 1'b0;
      report_port <= 1'b0;
    end else begin
      if (sweep != 5'd20) sweep <= sweep + 5'd1;
      ready_port <= sweep == 5'd20;
      report_port <= (gnt_valid & ready_port) | (report_port & !rpt_ready);
    end

  always @(posedge clk_smp)
    if (smp_rst) begin
      out_valid <= 1'b0;
      {start_clear}
    end else begin
      out_valid <= smp_in_valid;
      if (smp_in_valid) out_start <= out_start ^ smp_in_frame;
    end

  assign gnt_ready = ready_port & rst_core_n;
  assign rpt_valid = report_port & rst_core_n;
  assign rpt_data = 64'd0;
  assign smp_out_valid = out_valid;
  assign smp_out_start = out_start;
  assign smp_out_data = 264'd0;
  assign smp_out_start_lane = 6'd0;
  assign smp_out_onu_id = 10'd0;
  assign scan_out = 16'd0;
endmodule
"""


def run_check(tmp_path, text, *options):
    netlist = tmp_path / "crafted.v"
    netlist.write_text(text)
    result = tmp_path / "xprop.txt"
    process = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--work", str(tmp_path / "work"),
                              "--result", str(result), *options], capture_output=True, text=True, timeout=60)
    return process.returncode, result.read_text().splitlines()


def test_reset_design_passes(tmp_path):
    code, lines = run_check(tmp_path, design())
    assert code == 0, "\n".join(lines)
    assert lines[-1] == "PASS xprop 0"


@pytest.mark.parametrize("options, unknown", [
    (["--skip-reset", "core"], "gnt_ready, rpt_valid"),
    (["--skip-reset", "smp"], "smp_out_start"),
    (["--force-x"], "smp_out_valid"),
])
def test_missing_reset_or_forced_unknown_fails(tmp_path, options, unknown):
    code, lines = run_check(tmp_path, design(), *options)
    assert code != 0
    assert lines[-1].startswith("FAIL xprop ")
    assert lines[-1].endswith(f"unknown or unsampled {unknown}")


def test_output_without_reset_fails(tmp_path):
    code, lines = run_check(tmp_path, design(start_reset=False))
    assert code != 0
    assert lines[-1].endswith("unknown or unsampled smp_out_start")
