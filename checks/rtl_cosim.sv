module rtl_cosim;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FIRST_PRINTED = 20;

  // BENCH AND RTL
  tb_kuduro_bmr bench ();

  // NETLIST
  typedef struct packed {
    logic         smp_out_valid;
    logic [263:0] smp_out_data;
    logic         smp_out_start;
    logic [5:0]   smp_out_start_lane;
    logic [9:0]   smp_out_onu_id;
    logic         gnt_ready;
    logic         rpt_valid;
    logic [63:0]  rpt_data;
  } outputs_t;

  outputs_t    gate_outputs;
  logic [15:0] scan_out;

  kuduro_bmr_gate gate (
    .clk_smp            (bench.clk_smp),
    .rst_smp_n          (bench.rst_smp_n),
    .smp_in_valid       (bench.smp_in_valid),
    .smp_in_data        (bench.smp_in_data),
    .smp_in_frame       (bench.smp_in_frame),
    .smp_in_frame_lane  (bench.smp_in_frame_lane),
    .smp_in_frame_num   (bench.smp_in_frame_num),
    .smp_out_valid      (gate_outputs.smp_out_valid),
    .smp_out_data       (gate_outputs.smp_out_data),
    .smp_out_start      (gate_outputs.smp_out_start),
    .smp_out_start_lane (gate_outputs.smp_out_start_lane),
    .smp_out_onu_id     (gate_outputs.smp_out_onu_id),
    .clk_core           (bench.clk_core),
    .rst_core_n         (bench.rst_core_n),
    .gnt_valid          (bench.gnt_valid),
    .gnt_data           (bench.gnt_data),
    .gnt_ready          (gate_outputs.gnt_ready),
    .rpt_valid          (gate_outputs.rpt_valid),
    .rpt_data           (gate_outputs.rpt_data),
    .rpt_ready          (bench.rpt_ready),
    .scan_clk           (bench.scan_clk),
    .scan_mode          (bench.scan_mode),
    .scan_en            (bench.scan_en),
    .scan_capture_sel   (bench.scan_capture_sel),
    .scan_in            (bench.scan_in),
    .scan_out           (scan_out)
  );

  // OUTPUT HISTORY
  // An edge is judged on the outputs as they stood at the end of the last earlier time step, as a flop on that edge
  // would take them. Within the edge's own time step either copy may already have moved, so the values that held
  // before the step are kept beside the latest ones.
  outputs_t rtl_outputs;
  outputs_t latest [2];
  outputs_t earlier [2];
  realtime  latest_time = -1.0;

  assign rtl_outputs = '{bench.smp_out_valid, bench.smp_out_data, bench.smp_out_start, bench.smp_out_start_lane,
                         bench.smp_out_onu_id, bench.gnt_ready, bench.rpt_valid, bench.rpt_data};

  always @(rtl_outputs or gate_outputs) begin
    if ($realtime != latest_time) earlier = latest;
    latest = '{rtl_outputs, gate_outputs};
    latest_time = $realtime;
  end

  function automatic logic [263:0] field(outputs_t outputs, int index);
    case (index)
      0: return 264'(outputs.smp_out_valid);
      1: return outputs.smp_out_data;
      2: return 264'(outputs.smp_out_start);
      3: return 264'(outputs.smp_out_start_lane);
      4: return 264'(outputs.smp_out_onu_id);
      5: return 264'(outputs.gnt_ready);
      6: return 264'(outputs.rpt_valid);
      default: return 264'(outputs.rpt_data);
    endcase
  endfunction

  // COMPARISON
  // Nothing is judged before both resets have been seen low and then high. The comparison stops for good when
  // scan_mode or scan_en rises, because the RTL has no scan chains to shift.
  string names [8] = '{"smp_out_valid", "smp_out_data", "smp_out_start", "smp_out_start_lane", "smp_out_onu_id",
                       "gnt_ready", "rpt_valid", "rpt_data"};
  longint  compared [8];
  longint  differing [8];
  realtime first [8] = '{default: -1.0};
  longint  edges [4];
  int      printed = 0;
  bit      smp_reset_seen = 1'b0;
  bit      core_reset_seen = 1'b0;
  bit      armed = 1'b0;
  bit      scan_seen = 1'b0;
  realtime scan_time;

  always @(posedge bench.scan_en or posedge bench.scan_mode) begin
    if (!scan_seen) scan_time = $realtime;
    scan_seen = 1'b1;
  end

  task automatic compare_outputs(int edge_kind, string edge_name);
    outputs_t     settled [2];
    logic [263:0] rtl_value;
    logic [263:0] gate_value;

    smp_reset_seen |= bench.rst_smp_n === 1'b0;
    core_reset_seen |= bench.rst_core_n === 1'b0;
    armed |= smp_reset_seen && core_reset_seen && bench.rst_smp_n === 1'b1 && bench.rst_core_n === 1'b1;
    if (!armed || scan_seen) return;

    settled = latest_time < $realtime ? latest : earlier;
    edges[edge_kind]++;
    for (int index = 0; index < 8; index++) begin
      rtl_value = field(settled[0], index);
      gate_value = field(settled[1], index);
      compared[index]++;
      if (rtl_value !== gate_value) begin
        differing[index]++;
        if (first[index] < 0.0) first[index] = $realtime;
        printed++;
        if (printed <= FIRST_PRINTED) begin
          $display("COSIM differ %0.3f ns %0s %0s rtl %0h gate %0h", $realtime, edge_name, names[index], rtl_value,
                   gate_value);
        end
      end
    end
  endtask

  always @(posedge bench.clk_smp) compare_outputs(0, "clk_smp_rise");
  always @(negedge bench.clk_smp) compare_outputs(1, "clk_smp_fall");
  always @(posedge bench.clk_core) compare_outputs(2, "clk_core_rise");
  always @(negedge bench.clk_core) compare_outputs(3, "clk_core_fall");

  // SUMMARY
  final begin
    $display("COSIM edges clk_smp %0d %0d clk_core %0d %0d", edges[0], edges[1], edges[2], edges[3]);
    for (int index = 0; index < 8; index++) begin
      $display("COSIM output %0s compared %0d differing %0d first %0.3f", names[index], compared[index],
               differing[index], first[index]);
    end
    if (scan_seen) $display("COSIM scan raised at %0.3f ns", scan_time);
    else $display("COSIM scan held");
    $display("COSIM done");
  end

endmodule
