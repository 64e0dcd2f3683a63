// Report queue of eight entries with drop and reject counts, sent as two beats per report.
module kbmr_report_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Completions from the return FIFO
  input  logic        completion_valid,
  input  logic [1:0]  completion_kind,
  input  logic [3:0]  completion_code,
  input  logic [9:0]  completion_onu,
  input  logic [63:0] completion_word,

  // Reports from the store pipeline
  input  logic        pipe_valid,
  input  logic        pipe_read,           // read data for the kept slot
  input  logic        pipe_reject,         // a rejected configuration packet
  input  logic [1:0]  pipe_kind,
  input  logic [3:0]  pipe_code,
  input  logic [9:0]  pipe_onu,
  input  logic [63:0] pipe_word,

  // Read slot
  input  logic        read_slot_reserve,
  input  logic        read_slot_release,   // the reserved read was rejected in the store
  output logic        read_slot_busy,

  // Port registers
  input  logic        out_valid_current,   // rpt_valid port register
  input  logic        out_ready_current,   // rpt_ready port register
  output logic        out_valid_next,      // beat to load when the port register is free or taken
  output logic [63:0] out_data_next
);

  localparam int ENTRIES = 8;
  localparam logic [2:0] REPORT_ENTRIES = 3'd7;

  // Entry fields: header bits 63..32 and the second beat
  logic [31:0]        entry_header [ENTRIES];
  logic [63:0]        entry_word [ENTRIES];
  logic [ENTRIES-1:0] entry_read;
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_from_pipe;
  logic [ENTRIES-1:0] entry_clock;

  logic [2:0]         head;
  logic [2:0]         tail;
  logic [3:0]         count;
  logic [2:0]         report_count;        // burst and error reports held

  logic               presented;           // a beat was offered in the previous cycle
  logic               beat;                // 0 header, 1 second beat
  logic [7:0]         drop_count;          // since the last report queued
  logic [7:0]         reject_count;

  logic               taken;
  logic               pop;
  logic               pop_report;
  logic [2:0]         report_count_kept;
  logic               completion_accept;
  logic               pipe_accept;
  logic [2:0]         pipe_position;
  logic [2:0]         next_head;
  logic [3:0]         count_kept;
  logic               next_beat;
  logic               candidate_ahead;     // the candidate is past the beat in the port register
  logic [2:0]         candidate_head;
  logic               candidate_beat;
  logic [8:0]         drop_after_completion;
  logic [8:0]         drop_total;
  logic [8:0]         reject_total;
  logic [7:0]         completion_drops;
  logic [7:0]         completion_rejects;
  logic [7:0]         pipe_drops;
  logic [7:0]         pipe_rejects;

  // OUTPUT HANDSHAKE
  // rpt_ready loads the port registers directly, but reaches this logic one cycle late. The position after
  // the transfers seen so far is the beat in the port register, or the next to send while it is empty, and
  // the candidate is the beat after it. An entry leaves once its second beat is seen taken.
  assign taken = presented && out_ready_current;
  assign pop = taken && beat;
  assign pop_report = pop && !entry_read[head];

  assign next_head = pop ? head + 3'd1 : head;
  assign count_kept = pop ? count - 4'd1 : count;
  assign next_beat = taken ? !beat : beat;

  assign candidate_ahead = out_valid_current && next_beat;
  assign candidate_head = next_head + 3'(candidate_ahead);
  assign candidate_beat = out_valid_current ? !next_beat : next_beat;

  assign out_valid_next = (count_kept > 4'(candidate_ahead));

  always_comb begin
    if (candidate_beat) begin
      out_data_next = entry_word[candidate_head];
    end else begin
      out_data_next = {entry_header[candidate_head], 32'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      presented <= 1'b0;
      beat <= 1'b0;
      head <= 3'd0;
    end else begin
      presented <= out_valid_current;
      beat <= next_beat;
      head <= next_head;
    end
  end

  // ENQUEUE
  // A completion goes ahead of a pipeline report in the same cycle. Seven entries take burst and error
  // reports, and the read slot reserved at the grant intake guarantees the eighth to read data.
  assign report_count_kept = report_count - 3'(pop_report);
  assign completion_accept = completion_valid && (report_count_kept < REPORT_ENTRIES);
  assign pipe_accept = pipe_valid && (pipe_read || ((report_count_kept + 3'(completion_accept)) < REPORT_ENTRIES));
  assign pipe_position = tail + 3'(completion_accept);

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      entry_from_pipe[index] = pipe_accept && (pipe_position == 3'(index));
      entry_load[index] = entry_from_pipe[index] || (completion_accept && (tail == 3'(index)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 3'd0;
      count <= 4'd0;
      report_count <= 3'd0;
      entry_read <= '0;
    end else begin
      tail <= tail + 3'(completion_accept) + 3'(pipe_accept);
      count <= count_kept + 4'(completion_accept) + 4'(pipe_accept);
      report_count <= report_count_kept + 3'(completion_accept) + 3'(pipe_accept && !pipe_read);
      for (int index = 0; index < ENTRIES; index++) begin
        if (entry_load[index]) begin
          entry_read[index] <= entry_from_pipe[index] && pipe_read;
        end
      end
    end
  end

  // ENTRY STORAGE
  for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
    kbmr_icg u_icg (
      .clock       (clk),
      .enable      (entry_load[index]),
      .test_enable (scan_en),
      .gated_clock (entry_clock[index])
    );

    logic [95:0] stored;   // header bits 63..32, second beat

    always_ff @(posedge entry_clock[index]) begin
      if (entry_from_pipe[index]) begin
        stored <= {pipe_kind, pipe_onu, pipe_code, pipe_drops, pipe_rejects, pipe_word};
      end else begin
        stored <= {completion_kind, completion_onu, completion_code, completion_drops, completion_rejects, completion_word};
      end
    end

    assign entry_header[index] = stored[95:64];
    assign entry_word[index] = stored[63:0];
  end

  // READ SLOT
  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot_busy <= 1'b0;
    end else if (read_slot_reserve) begin
      read_slot_busy <= 1'b1;
    end else if (read_slot_release || (pop && entry_read[head])) begin
      read_slot_busy <= 1'b0;
    end
  end

  // DROP AND REJECT COUNTS
  // Each report carries the drops and rejections since the report queued before it. A completion counts as
  // earlier than a pipeline report of the same cycle, and a rejected packet counts on its own report.
  assign completion_drops = drop_count;
  assign completion_rejects = reject_count;

  assign drop_after_completion = completion_accept ? 9'd0 : 9'(drop_count) + 9'(completion_valid);
  assign pipe_drops = (drop_after_completion > 9'd255) ? 8'd255 : drop_after_completion[7:0];
  assign reject_total = (completion_accept ? 9'd0 : 9'(reject_count)) + 9'(pipe_valid && pipe_reject);
  assign pipe_rejects = (reject_total > 9'd255) ? 8'd255 : reject_total[7:0];
  assign drop_total = drop_after_completion + 9'(pipe_valid && !pipe_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 8'd0;
      reject_count <= 8'd0;
    end else if (pipe_accept) begin
      drop_count <= 8'd0;
      reject_count <= 8'd0;
    end else begin
      drop_count <= (drop_total > 9'd255) ? 8'd255 : drop_total[7:0];
      reject_count <= pipe_rejects;
    end
  end

endmodule
