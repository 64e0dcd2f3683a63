// Core side of the restorer on clk_core: grant and report ports, record store and write-back handling.
module kbmr_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_raw_n,          // rst_core_n straight from the pin
  input  logic        scan_en,

  // Grant stream
  input  logic        gnt_valid,
  input  logic [63:0] gnt_data,
  output logic        gnt_ready,

  // Report stream
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready,

  // Recall FIFO write side
  input  logic        wr_full,
  output logic        wr_push,
  output logic [63:0] wr_data_a,
  output logic [63:0] wr_data_b,

  // Return FIFO read side
  input  logic        rd_empty,
  input  logic [75:0] rd_data,
  output logic        rd_pop,

  input  logic        smp_reset_active
);

  localparam logic [1:0] STATUS_LATE = 2'd1;
  localparam logic [1:0] KIND_BURST = 2'b00;
  localparam logic [1:0] KIND_ERROR = 2'b10;
  localparam logic [3:0] CODE_DONE = 4'd0;
  localparam logic [3:0] CODE_LATE = 4'd1;

  // Port registers
  logic        gnt_valid_port;
  logic [63:0] gnt_data_port;
  logic        gnt_ready_port;
  logic        gnt_offered;                // gnt_ready as it stood at the last edge
  logic        rpt_valid_port;
  logic [63:0] rpt_data_port;
  logic        rpt_ready_port;
  logic        rpt_valid_ready;            // port register inputs with rpt_ready high
  logic [63:0] rpt_data_ready;
  logic        rpt_valid_waiting;          // and with rpt_ready low
  logic [63:0] rpt_data_waiting;

  // Grant intake
  logic        beat_valid;
  logic        ready_next;
  logic [9:0]  head_onu;
  logic        append_valid;
  logic [9:0]  append_onu;
  logic        config_insert_valid;
  logic [63:0] config_insert_word;
  logic        read_slot_reserve;
  logic        op_valid;
  logic        op_recall;
  logic        op_config_read;
  logic        op_config_write;
  logic        op_error;
  logic        op_tracked;
  logic        op_reject;
  logic [3:0]  op_code;
  logic [9:0]  op_onu;
  logic [3:0]  op_distance;
  logic [63:0] op_word;
  logic [22:0] op_offset_scaled;

  // Outstanding queue
  logic [3:0]  search_distance;
  logic        search_outstanding;
  logic        search_held;
  logic        queue_full;

  // Record store
  logic        sweep_active;
  logic        recall_space;
  logic        buffer_config_full;
  logic        access_wait;
  logic        read_slot_release;
  logic        report_valid;
  logic        report_read;
  logic        report_reject;
  logic [1:0]  report_kind;
  logic [3:0]  report_code;
  logic [9:0]  report_onu;
  logic [63:0] report_word;

  // Completions
  logic        completion_valid;
  logic        completion_late;
  logic [9:0]  completion_onu;
  logic [63:0] completion_word;
  logic        writeback_valid;

  // Report queue
  logic        read_slot_busy;
  logic        rpt_valid_next;
  logic [63:0] rpt_data_next;

  // GRANT PORT
  // The input registers take the pins every cycle. A beat counts when gnt_ready was high at that edge.
  always_ff @(posedge clk) begin
    gnt_valid_port <= gnt_valid;
    gnt_data_port <= gnt_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gnt_ready_port <= 1'b0;
      gnt_offered <= 1'b0;
    end else begin
      gnt_ready_port <= ready_next;
      gnt_offered <= gnt_ready_port;
    end
  end

  assign beat_valid = gnt_valid_port && gnt_offered;

  // The raw reset forces gnt_ready low from the instant rst_core_n asserts, before the synchronized reset
  // has cleared the port register.
  assign gnt_ready = gnt_ready_port & rst_raw_n;

  // REPORT PORT
  // rpt_ready selects the port register inputs directly, so that a beat stays until it is taken and the
  // next one follows at once. Both choices, the synchronous reset included, are formed without it, leaving
  // one mux level after the pin.
  assign rpt_valid_ready = !rst && rpt_valid_next;
  assign rpt_data_ready = rst ? 64'd0 : (rpt_valid_next ? rpt_data_next : rpt_data_port);
  assign rpt_valid_waiting = !rst && (rpt_valid_port || rpt_valid_next);
  assign rpt_data_waiting = rst ? 64'd0 : ((rpt_valid_port || !rpt_valid_next) ? rpt_data_port : rpt_data_next);

  always_ff @(posedge clk) begin
    rpt_valid_port <= rpt_ready ? rpt_valid_ready : rpt_valid_waiting;
    rpt_data_port <= rpt_ready ? rpt_data_ready : rpt_data_waiting;
  end

  always_ff @(posedge clk) begin
    rpt_ready_port <= rpt_ready;
  end

  // Same reason as gnt_ready
  assign rpt_valid = rpt_valid_port & rst_raw_n;
  assign rpt_data = rpt_data_port;

  // COMPLETIONS
  // The return FIFO is popped whenever it holds an entry, so the report stream never stops the sample side.
  assign rd_pop = !rd_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= rd_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_pop) begin
      completion_late <= (rd_data[75:74] == STATUS_LATE);
      completion_onu <= rd_data[73:64];
      completion_word <= rd_data[63:0];
    end
  end

  // A late grant's completion carries its ONU's latest tracked fields and is written back like a burst's
  assign writeback_valid = completion_valid;

  // UNITS
  kbmr_grant_intake u_grant_intake (
    .clk                  (clk),
    .rst                  (rst),
    .beat_valid           (beat_valid),
    .beat_data            (gnt_data_port),
    .ready_current        (gnt_ready_port),
    .ready_next           (ready_next),
    .sweep_active         (sweep_active),
    .smp_reset_active     (smp_reset_active),
    .head_onu             (head_onu),
    .search_distance      (search_distance),
    .search_outstanding   (search_outstanding),
    .search_held          (search_held),
    .queue_full           (queue_full),
    .append_valid         (append_valid),
    .append_onu           (append_onu),
    .recall_space         (recall_space),
    .completion_valid     (completion_valid),
    .completion_onu       (completion_onu),
    .buffer_config_full   (buffer_config_full),
    .access_wait          (access_wait),
    .config_insert_valid  (config_insert_valid),
    .config_insert_word   (config_insert_word),
    .read_slot_busy       (read_slot_busy),
    .read_slot_reserve    (read_slot_reserve),
    .op_valid             (op_valid),
    .op_recall            (op_recall),
    .op_config_read       (op_config_read),
    .op_config_write      (op_config_write),
    .op_error             (op_error),
    .op_tracked           (op_tracked),
    .op_reject            (op_reject),
    .op_code              (op_code),
    .op_onu               (op_onu),
    .op_distance          (op_distance),
    .op_word              (op_word),
    .op_offset_scaled     (op_offset_scaled)
  );

  kbmr_outstanding_queue u_outstanding_queue (
    .clk                (clk),
    .rst                (rst),
    .flush              (smp_reset_active),
    .search_onu         (head_onu),
    .search_distance    (search_distance),
    .search_outstanding (search_outstanding),
    .search_held        (search_held),
    .full               (queue_full),
    .append_valid       (append_valid),
    .append_onu         (append_onu),
    .retire_valid       (completion_valid)
  );

  kbmr_record_store u_record_store (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .smp_reset_active     (smp_reset_active),
    .sweep_active         (sweep_active),
    .recall_space         (recall_space),
    .access_wait          (access_wait),
    .read_slot_release    (read_slot_release),
    .op_valid             (op_valid),
    .op_recall            (op_recall),
    .op_config_read       (op_config_read),
    .op_config_write      (op_config_write),
    .op_error             (op_error),
    .op_tracked           (op_tracked),
    .op_reject            (op_reject),
    .op_code              (op_code),
    .op_onu               (op_onu),
    .op_distance          (op_distance),
    .op_word              (op_word),
    .op_offset_scaled     (op_offset_scaled),
    .head_onu             (head_onu),
    .buffer_config_full   (buffer_config_full),
    .config_insert_valid  (config_insert_valid),
    .config_insert_word   (config_insert_word),
    .writeback_valid      (writeback_valid),
    .writeback_onu        (completion_onu),
    .writeback_word       (completion_word),
    .wr_full              (wr_full),
    .wr_push              (wr_push),
    .wr_data_a            (wr_data_a),
    .wr_data_b            (wr_data_b),
    .report_valid         (report_valid),
    .report_read          (report_read),
    .report_reject        (report_reject),
    .report_kind          (report_kind),
    .report_code          (report_code),
    .report_onu           (report_onu),
    .report_word          (report_word)
  );

  kbmr_report_queue u_report_queue (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .completion_valid  (completion_valid),
    .completion_kind   (completion_late ? KIND_ERROR : KIND_BURST),
    .completion_code   (completion_late ? CODE_LATE : CODE_DONE),
    .completion_onu    (completion_onu),
    .completion_word   (completion_word),
    .pipe_valid        (report_valid),
    .pipe_read         (report_read),
    .pipe_reject       (report_reject),
    .pipe_kind         (report_kind),
    .pipe_code         (report_code),
    .pipe_onu          (report_onu),
    .pipe_word         (report_word),
    .read_slot_reserve (read_slot_reserve),
    .read_slot_release (read_slot_release),
    .read_slot_busy    (read_slot_busy),
    .out_valid_current (rpt_valid_port),
    .out_ready_current (rpt_ready_port),
    .out_valid_next    (rpt_valid_next),
    .out_data_next     (rpt_data_next)
  );

endmodule
