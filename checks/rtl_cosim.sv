module rtl_cosim;

  // The outputs are sampled 0.1 ps after each clock edge, when both copies have settled and before the bench's
  // next change, which falls on its 1 ps grid
  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime SETTLE = 0.0001;
  localparam int FIRST_PRINTED = 20;

  // BENCH AND RTL
  tb_kuduro_bmr bench ();

  // NETLIST
  logic         smp_out_valid;
  logic [263:0] smp_out_data;
  logic         smp_out_start;
  logic [5:0]   smp_out_start_lane;
  logic [9:0]   smp_out_onu_id;
  logic         gnt_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic [15:0]  scan_out;

  kuduro_bmr_gate gate (
    .clk_smp            (bench.clk_smp),
    .rst_smp_n          (bench.rst_smp_n),
    .smp_in_valid       (bench.smp_in_valid),
    .smp_in_data        (bench.smp_in_data),
    .smp_in_frame       (bench.smp_in_frame),
    .smp_in_frame_lane  (bench.smp_in_frame_lane),
    .smp_in_frame_num   (bench.smp_in_frame_num),
    .smp_out_valid      (smp_out_valid),
    .smp_out_data       (smp_out_data),
    .smp_out_start      (smp_out_start),
    .smp_out_start_lane (smp_out_start_lane),
    .smp_out_onu_id     (smp_out_onu_id),
    .clk_core           (bench.clk_core),
    .rst_core_n         (bench.rst_core_n),
    .gnt_valid          (bench.gnt_valid),
    .gnt_data           (bench.gnt_data),
    .gnt_ready          (gnt_ready),
    .rpt_valid          (rpt_valid),
    .rpt_data           (rpt_data),
    .rpt_ready          (bench.rpt_ready),
    .scan_clk           (bench.scan_clk),
    .scan_mode          (bench.scan_mode),
    .scan_en            (bench.scan_en),
    .scan_capture_sel   (bench.scan_capture_sel),
    .scan_in            (bench.scan_in),
    .scan_out           (scan_out)
  );

  // COMPARISON
  // Nothing is judged before both resets have been asserted and released once. The comparison stops for good when
  // scan_mode or scan_en rises, because the RTL has no scan chains to shift.
  string names [8] = '{"smp_out_valid", "smp_out_data", "smp_out_start", "smp_out_start_lane", "smp_out_onu_id",
                       "gnt_ready", "rpt_valid", "rpt_data"};
  longint compared [8];
  longint differing [8];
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

  function automatic string hex(logic [263:0] value);
    return $sformatf("%0h", value);
  endfunction

  task automatic compare_outputs(int edge_kind, string edge_name);
    logic [263:0] rtl_values [8];
    logic [263:0] gate_values [8];
    rtl_values = '{264'(bench.smp_out_valid), 264'(bench.smp_out_data), 264'(bench.smp_out_start),
                   264'(bench.smp_out_start_lane), 264'(bench.smp_out_onu_id), 264'(bench.gnt_ready),
                   264'(bench.rpt_valid), 264'(bench.rpt_data)};
    gate_values = '{264'(smp_out_valid), 264'(smp_out_data), 264'(smp_out_start), 264'(smp_out_start_lane),
                    264'(smp_out_onu_id), 264'(gnt_ready), 264'(rpt_valid), 264'(rpt_data)};
    smp_reset_seen |= bench.rst_smp_n === 1'b0;
    core_reset_seen |= bench.rst_core_n === 1'b0;
    armed |= smp_reset_seen && core_reset_seen && bench.rst_smp_n === 1'b1 && bench.rst_core_n === 1'b1;
    if (!armed || scan_seen) return;
    edges[edge_kind]++;
    for (int index = 0; index < 8; index++) begin
      compared[index]++;
      if (rtl_values[index] !== gate_values[index]) begin
        differing[index]++;
        if (first[index] < 0.0) first[index] = $realtime;
        printed++;
        if (printed <= FIRST_PRINTED) begin
          $display("COSIM differ %0.4f ns %0s %0s rtl %0s gate %0s", $realtime, edge_name, names[index],
                   hex(rtl_values[index]), hex(gate_values[index]));
        end
      end
    end
  endtask

  always @(posedge bench.clk_smp) begin
    #(SETTLE);
    compare_outputs(0, "clk_smp_rise");
  end

  always @(negedge bench.clk_smp) begin
    #(SETTLE);
    compare_outputs(1, "clk_smp_fall");
  end

  always @(posedge bench.clk_core) begin
    #(SETTLE);
    compare_outputs(2, "clk_core_rise");
  end

  always @(negedge bench.clk_core) begin
    #(SETTLE);
    compare_outputs(3, "clk_core_fall");
  end

  // SUMMARY
  final begin
    $display("COSIM edges clk_smp %0d %0d clk_core %0d %0d", edges[0], edges[1], edges[2], edges[3]);
    for (int index = 0; index < 8; index++) begin
      $display("COSIM output %0s compared %0d differing %0d first %0.4f", names[index], compared[index],
               differing[index], first[index]);
    end
    if (scan_seen) $display("COSIM scan raised at %0.4f ns", scan_time);
    else $display("COSIM scan held");
    $display("COSIM done");
  end

endmodule
