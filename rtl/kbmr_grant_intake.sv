// Grant stream intake: skid entries, packet decode and the decision for the packet at the head.
module kbmr_grant_intake (
  input  logic        clk,
  input  logic        rst,

  // Port side
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        ready_current,       // gnt_ready port register
  output logic        ready_next,

  // Core state
  input  logic        sweep_active,
  input  logic        smp_reset_active,

  // Outstanding queue
  output logic [9:0]  head_onu,
  input  logic [3:0]  search_distance,
  input  logic        search_outstanding,
  input  logic        search_held,
  input  logic        queue_full,
  output logic        append_valid,
  output logic [9:0]  append_onu,

  // Record store and write-back buffer
  input  logic        recall_space,
  input  logic        completion_valid,    // completion retiring in this cycle
  input  logic [9:0]  completion_onu,
  input  logic        buffer_config_full,  // no place for a tracked-word write of head_onu
  input  logic        access_wait,         // the operation register holds for a cycle
  output logic        config_insert_valid,
  output logic [63:0] config_insert_word,

  // Report queue
  input  logic        read_slot_busy,
  output logic        read_slot_reserve,

  // Operation into the store pipeline
  output logic        op_valid,
  output logic        op_recall,
  output logic        op_config_read,
  output logic        op_config_write,
  output logic        op_error,
  output logic        op_tracked,          // configuration word select, or a recall that reads the tracked word
  output logic        op_reject,
  output logic [3:0]  op_code,
  output logic [9:0]  op_onu,
  output logic [3:0]  op_distance,
  output logic [63:0] op_word,
  output logic [22:0] op_offset_scaled     // 3 * (offset >> 2), first step of the division by 44
);

  localparam logic [1:0] TYPE_GRANT = 2'b00;
  localparam logic [1:0] TYPE_WRITE = 2'b01;
  localparam logic [1:0] TYPE_READ = 2'b10;

  localparam logic [3:0] CODE_LENGTH = 4'd2;
  localparam logic [3:0] CODE_RESERVED = 4'd3;
  localparam logic [3:0] CODE_WRITE_REJECTED = 4'd4;
  localparam logic [3:0] CODE_READ_REJECTED = 4'd5;

  localparam logic [22:0] MINIMUM_LENGTH = 23'd704;

  logic [63:0] skid_data [3];
  logic [1:0]  skid_count;
  logic [1:0]  pop_count;
  logic [1:0]  skid_count_next;
  logic [1:0]  entry_count;
  logic [63:0] first_entry;
  logic [63:0] second_entry;
  logic [63:0] skid_shifted [3];

  logic [1:0]  head_type;
  logic        head_tracked;
  logic [22:0] head_length;
  logic        head_present;
  logic        head_complete;
  logic        grant_refused;
  logic        grant_wait;
  logic        grant_go;
  logic        grant_lost;
  logic        write_rejected;
  logic        completion_same;
  logic        read_rejected;
  logic        take;
  logic        head_waits;

  // HEAD FIELDS
  // The beat in the port register stands behind the skid entries, so with an empty skid it is decided at once.
  assign entry_count = skid_count + 2'(beat_valid);
  assign first_entry = (skid_count == 2'd0) ? beat_data : skid_data[0];
  assign second_entry = (skid_count == 2'd1) ? beat_data : skid_data[1];

  assign head_type = first_entry[63:62];
  assign head_onu = first_entry[61:52];
  assign head_tracked = first_entry[51];
  assign head_length = first_entry[23:1];
  assign head_present = (entry_count != 2'd0);

  // A configuration write is decided once both of its beats are here.
  assign head_complete = (head_type == TYPE_WRITE) ? (entry_count >= 2'd2) : head_present;

  // GRANT DECISION
  // Lengths of 2^22 samples or more do not fit the recall FIFO's length field
  assign grant_refused = (head_length < MINIMUM_LENGTH) || head_length[22];

  assign grant_wait = search_held || queue_full || !recall_space;

  assign grant_go = !grant_refused && !grant_wait;

  // A grant that reaches the head while the sample side flushes is lost without a report, like the recalls that
  // the flush empties. Waiting would recall it once the outstanding queue is empty.
  assign grant_lost = !grant_refused && smp_reset_active;

  // CONFIGURATION DECISION
  // The ONU of a completion retiring in this cycle still counts as outstanding.
  assign completion_same = completion_valid && (completion_onu == head_onu);
  assign write_rejected = head_tracked && (search_outstanding || completion_same || buffer_config_full);
  assign read_rejected = read_slot_busy;

  // TAKE
  always_comb begin
    take = 1'b0;
    if (head_complete && !sweep_active && !access_wait) begin
      if (head_type == TYPE_GRANT) begin
        take = grant_refused || grant_go || grant_lost;
      end else begin
        take = 1'b1;
      end
    end
  end

  always_comb begin
    pop_count = 2'd0;
    if (take) begin
      pop_count = (head_type == TYPE_WRITE) ? 2'd2 : 2'd1;
    end
  end

  assign append_valid = take && (head_type == TYPE_GRANT) && !grant_refused && !grant_lost;
  assign append_onu = head_onu;

  assign config_insert_valid = take && (head_type == TYPE_WRITE) && head_tracked && !write_rejected;
  assign config_insert_word = second_entry;

  assign read_slot_reserve = take && (head_type == TYPE_READ) && !read_rejected;

  // SKID ENTRIES
  // gnt_ready is registered, so up to two beats arrive after the count that lowered it. Entries move toward
  // the head by the number taken, and a beat not taken from the port register lands behind the last one kept.
  assign skid_count_next = entry_count - pop_count;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if ((pop_count != 2'd0) && (3'(index) + 3'(pop_count) < 3'(skid_count))) begin
        skid_data[index] <= skid_shifted[index];
      end else if (beat_valid && (3'(index) + 3'(pop_count) == 3'(skid_count))) begin
        skid_data[index] <= beat_data;
      end
    end
  end

  always_comb begin
    skid_shifted[0] = (pop_count == 2'd2) ? skid_data[2] : skid_data[1];
    skid_shifted[1] = skid_data[2];
    skid_shifted[2] = skid_data[2];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // READY
  // A waiting grant or a recall that lost its bank lowers gnt_ready at once, rather than when the entries
  // behind it fill.
  assign head_waits = head_present && (head_type == TYPE_GRANT) && !grant_refused && grant_wait;

  always_comb begin
    ready_next = 1'b0;
    if (!sweep_active && !smp_reset_active && !head_waits && !access_wait) begin
      ready_next = (3'(skid_count_next) + 3'(ready_current)) <= 3'd2;
    end
  end

  // OPERATION REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_recall <= 1'b0;
      op_config_read <= 1'b0;
      op_config_write <= 1'b0;
      op_error <= 1'b0;
      op_reject <= 1'b0;
    end else if (!access_wait) begin
      op_valid <= 1'b0;
      op_recall <= 1'b0;
      op_config_read <= 1'b0;
      op_config_write <= 1'b0;
      op_error <= 1'b0;
      op_reject <= 1'b0;

      if (take) begin
        case (head_type)
          TYPE_GRANT: begin
            op_valid <= !grant_lost;
            op_recall <= !grant_refused && !grant_lost;
            op_error <= grant_refused;
          end
          TYPE_WRITE: begin
            op_valid <= !head_tracked || write_rejected;
            op_config_write <= !head_tracked;
            op_error <= write_rejected;
            op_reject <= write_rejected;
          end
          TYPE_READ: begin
            op_valid <= 1'b1;
            op_config_read <= !read_rejected;
            op_error <= read_rejected;
            op_reject <= read_rejected;
          end
          default: begin
            op_valid <= 1'b1;
            op_error <= 1'b1;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      op_onu <= head_onu;
      op_distance <= search_distance;

      if (head_type == TYPE_GRANT) begin
        op_tracked <= (search_distance == 4'd0);
      end else begin
        op_tracked <= head_tracked;
      end

      if (head_type == TYPE_GRANT) begin
        op_code <= CODE_LENGTH;
      end else if (head_type == TYPE_WRITE) begin
        op_code <= CODE_WRITE_REJECTED;
      end else if (head_type == TYPE_READ) begin
        op_code <= CODE_READ_REJECTED;
      end else begin
        op_code <= CODE_RESERVED;
      end

      op_offset_scaled <= first_entry[46:26] * 2'd3;

      // Written data for a configured-word write, else the packet's first beat for the report or the recall
      if ((head_type == TYPE_WRITE) && !write_rejected) begin
        op_word <= second_entry;
      end else begin
        op_word <= first_entry;
      end
    end
  end

endmodule
