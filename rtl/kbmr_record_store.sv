// Record store: four banks of tracked and configured words, the default sweep and the recall pipeline.
module kbmr_record_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        smp_reset_active,
  output logic        sweep_active,
  output logic        recall_space,
  output logic        access_wait,         // the recall in the macro read stage lost its bank to a drain
  output logic        read_slot_release,   // a tracked-word read lost its bank to a drain

  // Operation from the grant intake, in the macro read stage
  input  logic        op_valid,
  input  logic        op_recall,
  input  logic        op_config_read,
  input  logic        op_config_write,
  input  logic        op_error,
  input  logic        op_tracked,
  input  logic        op_reject,
  input  logic [3:0]  op_code,
  input  logic [9:0]  op_onu,
  input  logic [3:0]  op_distance,
  input  logic [63:0] op_word,
  input  logic [22:0] op_offset_scaled,

  // Write-back buffer towards the grant intake
  input  logic [9:0]  head_onu,
  output logic        buffer_config_full,
  input  logic        config_insert_valid,
  input  logic [63:0] config_insert_word,

  // Write-backs
  input  logic        writeback_valid,
  input  logic [9:0]  writeback_onu,
  input  logic [63:0] writeback_word,

  // Recall FIFO write side
  input  logic        wr_full,
  output logic        wr_push,
  output logic [63:0] wr_data_a,
  output logic [63:0] wr_data_b,

  // Reports from the pipeline
  output logic        report_valid,
  output logic        report_read,
  output logic        report_reject,
  output logic [1:0]  report_kind,
  output logic [3:0]  report_code,
  output logic [9:0]  report_onu,
  output logic [63:0] report_word
);

  // G 1024, O B S 0, words 0
  localparam logic [63:0] DEFAULT_TRACKED = 64'h4000_0000_0000_0000;
  // L0 -16, L1 16, rate 0, fit 1, preset 1
  localparam logic [63:0] DEFAULT_CONFIGURED = 64'hC105_0000_0000_0000;

  localparam logic [1:0] KIND_READ = 2'b01;
  localparam logic [1:0] KIND_ERROR = 2'b10;
  localparam logic [3:0] CODE_READ_REJECTED = 4'd5;

  localparam int OUTPUT_ENTRIES = 3;


  // Sweep
  logic [7:0]   sweep_row;

  // Macro read stage
  logic         access_tracked;
  logic         read_tracked;
  logic         read_configured;
  logic         write_configured;
  logic [1:0]   op_bank;
  logic         lookup_hit;
  logic [63:0]  lookup_word;
  logic         drain_ready;
  logic         drain_priority;
  logic [1:0]   drain_bank;
  logic [7:0]   drain_row;
  logic [63:0]  drain_word;
  logic         drain_taken;
  logic         bank_conflict;
  logic         drain_wins;
  logic         read_lost;
  logic [40:0]  offset_product;

  // Macro pins
  logic [3:0]   tracked_enable;
  logic [3:0]   tracked_write;
  logic [7:0]   tracked_address [4];
  logic [63:0]  tracked_write_data;
  logic [63:0]  tracked_read_data [4];
  logic [3:0]   configured_enable;
  logic         configured_write;
  logic [7:0]   configured_address;
  logic [63:0]  configured_write_data;
  logic [63:0]  configured_read_data [4];

  // Bypass stage
  logic         bypass_recall;
  logic         bypass_read;
  logic         bypass_error;
  logic         bypass_tracked;
  logic         bypass_reject;
  logic [3:0]   bypass_code;
  logic [9:0]   bypass_onu;
  logic [3:0]   bypass_distance;
  logic [63:0]  bypass_word;
  logic [17:0]  bypass_quotient;
  logic [5:0]   quotient_times_44;
  logic [5:0]   bypass_remainder;
  logic         bypass_hit;
  logic [63:0]  bypass_hit_word;
  logic [1:0]   bypass_bank;
  logic [63:0]  tracked_word;
  logic [63:0]  configured_word;
  logic [127:0] recall_entry;

  // Output entries to the recall FIFO
  logic [127:0] output_entry [OUTPUT_ENTRIES];
  logic [1:0]   output_count;
  logic         output_pop;
  logic         output_push;
  logic         output_direct;
  logic [1:0]   output_kept;

  // SWEEP
  // After reset every record gets the default, one row of all eight macros per cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_row <= 8'd0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // MACRO READ STAGE
  assign op_bank = op_onu[1:0];
  assign access_tracked = op_valid && op_tracked && (op_recall || op_config_read);
  assign write_configured = op_valid && op_config_write;

  // Macro T has one user per cycle: the sweep, a drain with priority, the pipeline's read, a drain without
  // priority. Letting reads win over a drain with priority would starve the drain and overflow the buffer.
  assign bank_conflict = drain_ready && access_tracked && (drain_bank == op_bank);
  assign drain_wins = bank_conflict && drain_priority;
  assign drain_taken = drain_ready && !sweep_active && !(bank_conflict && !drain_priority);

  assign access_wait = drain_wins && op_recall;
  assign read_lost = drain_wins && op_config_read;
  assign read_slot_release = read_lost;

  assign read_tracked = access_tracked && !drain_wins;
  assign read_configured = op_valid && !access_wait && (op_recall || (op_config_read && !op_tracked));

  kbmr_writeback_buffer u_writeback_buffer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .writeback_valid (writeback_valid),
    .writeback_onu   (writeback_onu),
    .writeback_word  (writeback_word),
    .head_onu        (head_onu),
    .config_full     (buffer_config_full),
    .config_valid    (config_insert_valid),
    .config_word     (config_insert_word),
    .lookup_onu      (op_onu),
    .lookup_hit      (lookup_hit),
    .lookup_word     (lookup_word),
    .drain_ready     (drain_ready),
    .drain_priority  (drain_priority),
    .drain_bank      (drain_bank),
    .drain_row       (drain_row),
    .drain_word      (drain_word),
    .drain_taken     (drain_taken)
  );

  // MACRO T PINS
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (sweep_active) begin
        tracked_enable[bank] = 1'b1;
        tracked_write[bank] = 1'b1;
        tracked_address[bank] = sweep_row;
      end else if (read_tracked && (op_bank == 2'(bank))) begin
        tracked_enable[bank] = 1'b1;
        tracked_write[bank] = 1'b0;
        tracked_address[bank] = op_onu[9:2];
      end else begin
        tracked_enable[bank] = drain_taken && (drain_bank == 2'(bank));
        tracked_write[bank] = 1'b1;
        tracked_address[bank] = drain_row;
      end
    end
  end

  assign tracked_write_data = sweep_active ? DEFAULT_TRACKED : drain_word;

  // MACRO C PINS
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      configured_enable[bank] = sweep_active || ((read_configured || write_configured) && (op_bank == 2'(bank)));
    end
  end

  assign configured_write = sweep_active || write_configured;
  assign configured_address = sweep_active ? sweep_row : op_onu[9:2];
  assign configured_write_data = sweep_active ? DEFAULT_CONFIGURED : op_word;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    kbmr_sram_256x64 u_tracked (
      .clk          (clk),
      .enable       (tracked_enable[bank]),
      .write_enable (tracked_write[bank]),
      .address      (tracked_address[bank]),
      .write_data   (tracked_write_data),
      .read_data    (tracked_read_data[bank])
    );

    kbmr_sram_256x64 u_configured (
      .clk          (clk),
      .enable       (configured_enable[bank]),
      .write_enable (configured_write),
      .address      (configured_address),
      .write_data   (configured_write_data),
      .read_data    (configured_read_data[bank])
    );
  end

  // OFFSET DIVISION
  // offset div 44 = ((offset >> 2) * 762601) >> 23, exact for every 23-bit offset. With
  // 762601 = 3 * 254200 + 1 and 254200 = 2^18 - 2^13 + 2^8 - 2^3, the grant intake forms 3 * (offset >> 2)
  // and this stage the rest. The remainder is below 64, so the bypass stage needs only the low six bits of
  // offset - 44 * quotient.
  assign offset_product = {op_offset_scaled, 18'd0} - {5'd0, op_offset_scaled, 13'd0}
                        + {10'd0, op_offset_scaled, 8'd0} - {15'd0, op_offset_scaled, 3'd0}
                        + {20'd0, op_word[46:26]};

  // BYPASS STAGE REGISTERS
  // The buffer is searched in the cycle macro T is read, and again while a recall waits, because the entry
  // can drain in the meantime. A read that lost its bank becomes a rejection report.
  always_ff @(posedge clk) begin
    if (rst) begin
      bypass_recall <= 1'b0;
      bypass_read <= 1'b0;
      bypass_error <= 1'b0;
    end else begin
      bypass_recall <= op_valid && op_recall && !access_wait && !smp_reset_active;
      bypass_read <= op_valid && op_config_read && !read_lost;
      bypass_error <= op_valid && (op_error || read_lost);
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      bypass_tracked <= op_tracked;
      bypass_reject <= op_reject || read_lost;
      bypass_code <= read_lost ? CODE_READ_REJECTED : op_code;
      bypass_onu <= op_onu;
      bypass_distance <= op_distance;
      bypass_word <= op_word;
      bypass_quotient <= offset_product[40:23];
      bypass_hit <= lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid && lookup_hit) begin
      bypass_hit_word <= lookup_word;
    end
  end

  // BYPASS STAGE
  assign bypass_bank = bypass_onu[1:0];
  assign tracked_word = bypass_hit ? bypass_hit_word : tracked_read_data[bypass_bank];
  assign configured_word = configured_read_data[bypass_bank];

  assign quotient_times_44 = {bypass_quotient[0], 5'd0} + {bypass_quotient[2:0], 3'd0} + {bypass_quotient[3:0], 2'd0};
  assign bypass_remainder = bypass_word[29:24] - quotient_times_44;

  // Forwarded recalls take their tracked fields from the ring on the sample side, and carry their distance in the
  // low bits of the tracked fields instead, since macro B has room for the forwarded flag alone
  always_comb begin
    recall_entry[127:80] = bypass_tracked ? tracked_word[63:16] : {44'd0, bypass_distance};
    recall_entry[79:64] = configured_word[63:48];
    recall_entry[63:54] = bypass_word[61:52];
    recall_entry[53:49] = bypass_word[51:47];
    recall_entry[48:31] = bypass_quotient;
    recall_entry[30:25] = bypass_remainder;
    recall_entry[24:3] = bypass_word[22:1];
    recall_entry[2:0] = {2'd0, bypass_distance != 4'd0};
  end

  assign report_valid = bypass_read || bypass_error;
  assign report_read = bypass_read;
  assign report_reject = bypass_error && bypass_reject;
  assign report_kind = bypass_read ? KIND_READ : KIND_ERROR;
  assign report_code = bypass_read ? 4'd0 : bypass_code;
  assign report_onu = bypass_onu;

  always_comb begin
    if (!bypass_read) begin
      report_word = bypass_word;
    end else if (bypass_tracked) begin
      report_word = tracked_word;
    end else begin
      report_word = configured_word;
    end
  end

  // OUTPUT ENTRIES
  // A recall goes straight to the recall FIFO unless older ones wait or the FIFO is full. The FIFO's full
  // flag is the only view of its fill, so recalls in flight are counted here, and the grant intake issues one
  // only when its entry is sure to find room.
  assign output_pop = (output_count != 2'd0) && !wr_full && !smp_reset_active;
  assign output_direct = (output_count == 2'd0) && bypass_recall && !wr_full && !smp_reset_active;
  assign output_push = bypass_recall && !output_direct && !smp_reset_active;
  assign output_kept = output_count - 2'(output_pop);

  assign recall_space = (3'(output_kept) + 3'(op_valid && op_recall) + 3'(bypass_recall)) < 3'(OUTPUT_ENTRIES);

  always_ff @(posedge clk) begin
    for (int index = 0; index < OUTPUT_ENTRIES; index++) begin
      if (output_pop && (3'(index) + 3'd1 < 3'(output_count))) begin
        output_entry[index] <= output_entry[(index + 1) % OUTPUT_ENTRIES];
      end else if (output_push && (2'(index) == output_kept)) begin
        output_entry[index] <= recall_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || smp_reset_active) begin
      output_count <= 2'd0;
    end else begin
      output_count <= output_kept + 2'(output_push);
    end
  end

  assign wr_push = output_pop || output_direct;
  assign wr_data_a = (output_count == 2'd0) ? recall_entry[127:64] : output_entry[0][127:64];
  assign wr_data_b = (output_count == 2'd0) ? recall_entry[63:0] : output_entry[0][63:0];

endmodule
