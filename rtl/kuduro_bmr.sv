// Burst-mode gain and wander restorer for one 50G-PON OLT upstream port.
module kuduro_bmr #(
  parameter int TRACK_LANES = 22
) (
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         smp_in_valid,
  input  logic [263:0] smp_in_data,
  input  logic         smp_in_frame,
  input  logic [5:0]   smp_in_frame_lane,
  input  logic [4:0]   smp_in_frame_num,
  output logic         smp_out_valid,
  output logic [263:0] smp_out_data,
  output logic         smp_out_start,
  output logic [5:0]   smp_out_start_lane,
  output logic [9:0]   smp_out_onu_id,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         gnt_valid,
  input  logic [63:0]  gnt_data,
  output logic         gnt_ready,
  output logic         rpt_valid,
  output logic [63:0]  rpt_data,
  input  logic         rpt_ready,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         scan_capture_sel,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Side-band stages from S1 to the output register, matching the lane array's S1 to S5
  localparam int SIDE_STAGES = 5;

  logic         smp_clock;
  logic         core_clock;
  logic         smp_rst;
  logic         core_rst;
  logic         smp_flush_busy;
  logic         smp_flush_clear;
  logic         smp_reset_active;
  logic         core_flush_busy;
  logic         core_flush_clear;
  logic         core_reset_active;
  logic         smp_hold;
  logic         smp_clear;
  logic         core_hold;
  logic         core_clear;

  logic         port_valid;
  logic [263:0] port_data;
  logic         port_frame;
  logic [5:0]   port_frame_lane;
  logic [4:0]   port_frame_num;
  logic         ahead_valid;
  logic [263:0] ahead_data;
  logic         ahead_frame;
  logic [5:0]   ahead_frame_lane;
  logic [4:0]   ahead_frame_num;
  logic         s0_valid;
  logic [263:0] s0_data;
  logic         s0_frame;
  logic [5:0]   s0_frame_lane;
  logic [4:0]   s0_frame_num;
  logic         d1_valid;
  logic [263:0] d1_data;
  logic         d2_valid;
  logic [263:0] d2_data;
  logic         s5_valid;
  logic [263:0] s5_data;

  logic         recall_full;
  logic         recall_push;
  logic [63:0]  recall_data_a;
  logic [63:0]  recall_data_b;
  logic         recall_empty;
  logic [63:0]  recall_head_a;
  logic [63:0]  recall_head_b;
  logic         recall_pop;

  logic         return_full;
  logic         return_push;
  logic [75:0]  return_entry;
  logic         return_empty;
  logic [75:0]  return_head;
  logic         return_pop;

  logic         load_valid;
  logic         load_set;
  logic [63:0]  load_fields;
  logic         load_copy;
  logic [22:0]  load_length;
  logic         base_valid;
  logic [21:0]  base_value;
  logic         s1_start;
  logic [5:0]   s1_start_lane;
  logic [43:0]  s1_start_mask;
  logic [9:0]   s1_onu_id;
  logic [1:0]   set_free;
  logic         force_capture;
  logic         force_set;
  logic         set_flush;
  logic         capture_valid;
  logic         capture_set;
  logic [63:0]  capture_word;

  logic         side_start [SIDE_STAGES];
  logic [5:0]   side_start_lane [SIDE_STAGES];
  logic [9:0]   side_onu_id [SIDE_STAGES];

  // CLOCK CONTROLLERS
  kbmr_clock_ctrl #(
    .CAPTURE_CODE (1'b0)
  ) u_clock_ctrl_smp (
    .functional_clock (clk_smp),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_capture_sel (scan_capture_sel),
    .domain_clock     (smp_clock)
  );

  kbmr_clock_ctrl #(
    .CAPTURE_CODE (1'b1)
  ) u_clock_ctrl_core (
    .functional_clock (clk_core),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_capture_sel (scan_capture_sel),
    .domain_clock     (core_clock)
  );

  // RESETS AND FLUSH
  kbmr_reset_sync u_reset_sync_smp (
    .clk       (smp_clock),
    .reset_n   (rst_smp_n),
    .rst       (smp_rst)
  );

  kbmr_reset_sync u_reset_sync_core (
    .clk       (core_clock),
    .reset_n   (rst_core_n),
    .rst       (core_rst)
  );

  kbmr_reset_link u_reset_link_smp (
    .request_clk   (smp_clock),
    .request_rst   (smp_rst),
    .request_busy  (smp_flush_busy),
    .request_clear (smp_flush_clear),
    .answer_clk    (core_clock),
    .answer_rst    (core_rst),
    .answer_seen   (smp_reset_active)
  );

  kbmr_reset_link u_reset_link_core (
    .request_clk   (core_clock),
    .request_rst   (core_rst),
    .request_busy  (core_flush_busy),
    .request_clear (core_flush_clear),
    .answer_clk    (smp_clock),
    .answer_rst    (smp_rst),
    .answer_seen   (core_reset_active)
  );

  assign smp_hold = smp_rst | smp_flush_busy | core_reset_active;
  assign smp_clear = smp_flush_clear | core_reset_active;
  assign core_hold = core_rst | core_flush_busy | smp_reset_active;
  assign core_clear = core_flush_clear | smp_reset_active;

  // WEST PORT REGISTERS
  always_ff @(posedge smp_clock) begin
    port_valid <= smp_in_valid;
    port_data <= smp_in_data;
    port_frame <= smp_in_frame;
    port_frame_lane <= smp_in_frame_lane;
    port_frame_num <= smp_in_frame_num;
  end

  // LOOK-AHEAD STAGES
  // The sequencer works on the word at S0, two stages behind the port registers, so that a start in its frame's
  // mark word or the word after it can ask for its set when the mark is still ahead. A and the port registers have
  // no reset: the sequencer reads them only while smp_rst is low, and the word in A when smp_rst releases is the first
  // one taken after the release of rst_smp_n. S0 drops the words taken while the pin was low and those in flight at
  // the assertion.
  always_ff @(posedge smp_clock) begin
    ahead_valid <= port_valid;
    ahead_data <= port_data;
    ahead_frame <= port_frame;
    ahead_frame_lane <= port_frame_lane;
    ahead_frame_num <= port_frame_num;
    s0_data <= ahead_data;
    s0_frame <= ahead_frame;
    s0_frame_lane <= ahead_frame_lane;
    s0_frame_num <= ahead_frame_num;
  end

  always_ff @(posedge smp_clock) begin
    if (smp_rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= ahead_valid;
    end
  end

  // DELAY STAGES
  // D2 drops the words in flight when rst_smp_n asserts
  always_ff @(posedge smp_clock) begin
    d1_valid <= s0_valid;
    d1_data <= s0_data;
    d2_data <= d1_data;
  end

  always_ff @(posedge smp_clock) begin
    if (smp_rst) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  // SAMPLE PATH
  kbmr_sample_path #(
    .TRACK_LANES (TRACK_LANES)
  ) u_sample_path (
    .clk           (smp_clock),
    .rst           (smp_rst),
    .flush         (set_flush),
    .s1_valid      (d2_valid),
    .s1_data       (d2_data),
    .load_valid    (load_valid),
    .load_set      (load_set),
    .load_fields   (load_fields),
    .load_copy     (load_copy),
    .load_length   (load_length),
    .base_valid    (base_valid),
    .base_value    (base_value),
    .s1_start      (s1_start),
    .s1_start_lane (s1_start_lane),
    .s1_start_mask (s1_start_mask),
    .set_free      (set_free),
    .force_capture (force_capture),
    .force_set     (force_set),
    .capture_valid (capture_valid),
    .capture_set   (capture_set),
    .capture_word  (capture_word),
    .s5_valid      (s5_valid),
    .s5_data       (s5_data)
  );

  // SEQUENCER
  kbmr_sequencer u_sequencer (
    .clk               (smp_clock),
    .rst               (smp_rst),
    .core_reset_active (core_reset_active),
    .s0_valid          (s0_valid),
    .s0_frame          (s0_frame),
    .s0_frame_lane     (s0_frame_lane),
    .s0_frame_num      (s0_frame_num),
    .port_valid        (port_valid),
    .port_frame        (port_frame),
    .port_frame_lane   (port_frame_lane),
    .port_frame_num    (port_frame_num),
    .ahead_valid       (ahead_valid),
    .ahead_frame       (ahead_frame),
    .ahead_frame_lane  (ahead_frame_lane),
    .ahead_frame_num   (ahead_frame_num),
    .recall_empty      (recall_empty),
    .recall_head_a     (recall_head_a),
    .recall_head_b     (recall_head_b),
    .recall_pop        (recall_pop),
    .return_full       (return_full),
    .return_push       (return_push),
    .return_entry      (return_entry),
    .load_valid        (load_valid),
    .load_set          (load_set),
    .set_flush         (set_flush),
    .load_fields       (load_fields),
    .load_copy         (load_copy),
    .load_length       (load_length),
    .base_valid        (base_valid),
    .base_value        (base_value),
    .s1_start          (s1_start),
    .s1_start_lane     (s1_start_lane),
    .s1_start_mask     (s1_start_mask),
    .s1_onu_id         (s1_onu_id),
    .set_free          (set_free),
    .force_capture     (force_capture),
    .force_set         (force_set),
    .capture_valid     (capture_valid),
    .capture_set       (capture_set),
    .capture_word      (capture_word)
  );

  // CROSSING FIFOS
  kbmr_recall_fifo u_recall_fifo (
    .wr_clk    (core_clock),
    .wr_hold   (core_hold),
    .wr_clear  (core_clear),
    .wr_full   (recall_full),
    .wr_push   (recall_push),
    .wr_data_a (recall_data_a),
    .wr_data_b (recall_data_b),
    .rd_clk    (smp_clock),
    .rd_hold   (smp_hold),
    .rd_clear  (smp_clear),
    .rd_empty  (recall_empty),
    .rd_data_a (recall_head_a),
    .rd_data_b (recall_head_b),
    .rd_pop    (recall_pop)
  );

  kbmr_return_fifo u_return_fifo (
    .wr_clk   (smp_clock),
    .wr_hold  (smp_hold),
    .wr_clear (smp_clear),
    .wr_full  (return_full),
    .wr_push  (return_push),
    .wr_data  (return_entry),
    .rd_clk   (core_clock),
    .rd_hold  (core_hold),
    .rd_clear (core_clear),
    .rd_empty (return_empty),
    .rd_data  (return_head),
    .rd_pop   (return_pop)
  );

  // CORE
  kbmr_core u_core (
    .clk              (core_clock),
    .rst              (core_rst),
    .rst_raw_n        (rst_core_n),
    .scan_en          (scan_en),
    .gnt_valid        (gnt_valid),
    .gnt_data         (gnt_data),
    .gnt_ready        (gnt_ready),
    .rpt_valid        (rpt_valid),
    .rpt_data         (rpt_data),
    .rpt_ready        (rpt_ready),
    .wr_full          (recall_full),
    .wr_push          (recall_push),
    .wr_data_a        (recall_data_a),
    .wr_data_b        (recall_data_b),
    .rd_empty         (return_empty),
    .rd_data          (return_head),
    .rd_pop           (return_pop),
    .smp_reset_active (smp_reset_active)
  );

  // SIDE BAND TO S5
  always_ff @(posedge smp_clock) begin
    if (smp_rst) begin
      for (int stage = 0; stage < SIDE_STAGES; stage++) begin
        side_start[stage] <= 1'b0;
        side_start_lane[stage] <= '0;
        side_onu_id[stage] <= '0;
      end
    end else begin
      side_start[0] <= s1_start;
      side_start_lane[0] <= s1_start_lane;
      side_onu_id[0] <= s1_onu_id;
      for (int stage = 1; stage < SIDE_STAGES; stage++) begin
        side_start[stage] <= side_start[stage - 1];
        side_start_lane[stage] <= side_start_lane[stage - 1];
        side_onu_id[stage] <= side_onu_id[stage - 1];
      end
    end
  end

  // EAST PORT REGISTERS
  logic smp_out_valid_port;
  logic smp_out_start_port;

  always_ff @(posedge smp_clock) begin
    if (smp_rst) begin
      smp_out_valid_port <= 1'b0;
      smp_out_start_port <= 1'b0;
      smp_out_start_lane <= '0;
      smp_out_onu_id <= '0;
    end else begin
      smp_out_valid_port <= s5_valid;
      smp_out_start_port <= side_start[SIDE_STAGES - 1];
      smp_out_start_lane <= side_start_lane[SIDE_STAGES - 1];
      smp_out_onu_id <= side_onu_id[SIDE_STAGES - 1];
    end
  end

  always_ff @(posedge smp_clock) begin
    smp_out_data <= s5_data;
  end

  // The raw reset forces the word's flags low from the instant rst_smp_n asserts, before the synchronized reset
  // reaches the port registers
  assign smp_out_valid = smp_out_valid_port & rst_smp_n;
  assign smp_out_start = smp_out_start_port & rst_smp_n;

  // Chains are stitched by the flow after placement
  assign scan_out = '0;

endmodule
