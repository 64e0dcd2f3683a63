// Ring of the last sixteen recalls in order, with their final tracked words and in-order completions.
module kbmr_ring (
  input  logic        clk,
  input  logic        rst,
  output logic        alloc_ready,
  output logic [3:0]  alloc_index,
  input  logic        alloc_valid,
  input  logic [9:0]  alloc_onu,
  input  logic        alloc_late,
  input  logic        alloc_filled,
  input  logic        alloc_set,
  input  logic [47:0] alloc_fields,
  input  logic [3:0]  read_index,
  output logic        read_filled,
  output logic        read_set,
  output logic [47:0] read_fields,
  input  logic [3:0]  late_read_index,
  output logic        late_read_filled,
  output logic        late_read_set,
  output logic [47:0] late_read_fields,
  input  logic        start_valid,
  input  logic [3:0]  start_index,
  input  logic        start_set,
  input  logic        drop_valid,
  input  logic [3:0]  drop_index,
  input  logic        drop_filled,
  input  logic        drop_set,
  input  logic [47:0] drop_fields,
  input  logic        capture_valid,
  input  logic        capture_set,
  input  logic [63:0] capture_word,
  input  logic        return_full,
  output logic        return_push,
  output logic [75:0] return_entry
);

  localparam int SLOTS = 16;

  // A slot holds either its word (filled) or a mark that it waits for the capture of set A or B (marked)
  logic [3:0]  alloc_pointer;
  logic [3:0]  push_pointer;
  logic        waiting [SLOTS];
  logic        filled [SLOTS];
  logic        marked [SLOTS];
  logic        mark_set [SLOTS];
  logic        late [SLOTS];
  logic [9:0]  onu [SLOTS];
  logic [63:0] word [SLOTS];
  logic        owner_valid [2];
  logic        fill_valid;

  // SET OWNERS
  // A capture fills slots only for a burst started since the last clear
  for (genvar set = 0; set < 2; set++) begin : owners
    always_ff @(posedge clk) begin
      if (rst) begin
        owner_valid[set] <= 1'b0;
      end else if (start_valid && (start_set == 1'(set))) begin
        owner_valid[set] <= 1'b1;
      end else if (capture_valid && (capture_set == 1'(set))) begin
        owner_valid[set] <= 1'b0;
      end
    end
  end

  assign fill_valid = capture_valid & owner_valid[capture_set];

  // ALLOCATION
  // A slot is reused once its completion has gone. Forwarding reaches fifteen recalls back in sixteen slots, so a
  // recall never reads the slot that it takes. A source fifteen back is taken again by the next recall, which the
  // sequencer takes only after this one has left and the late-grant filter does not take while this one is held.
  assign alloc_index = alloc_pointer;
  assign alloc_ready = ~waiting[alloc_pointer];

  // The read ports pass a fill of this cycle through, so a load in the capture cycle sees the filled slot
  logic read_fill_now;
  logic late_read_fill_now;

  assign read_fill_now = fill_valid & marked[read_index] & (mark_set[read_index] == capture_set);
  assign read_filled = filled[read_index] | read_fill_now;
  assign read_set = mark_set[read_index];
  assign read_fields = read_fill_now ? capture_word[63:16] : word[read_index][63:16];

  // Source of a recall that the late-grant filter drops
  assign late_read_fill_now = fill_valid & marked[late_read_index] & (mark_set[late_read_index] == capture_set);
  assign late_read_filled = filled[late_read_index] | late_read_fill_now;
  assign late_read_set = mark_set[late_read_index];
  assign late_read_fields = late_read_fill_now ? capture_word[63:16] : word[late_read_index][63:16];

  // COMPLETIONS
  assign return_push = waiting[push_pointer] & filled[push_pointer] & ~return_full;
  assign return_entry = {1'b0, late[push_pointer], onu[push_pointer], word[push_pointer]};

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_pointer <= '0;
      push_pointer <= '0;
    end else begin
      if (alloc_valid) begin
        alloc_pointer <= alloc_pointer + 4'd1;
      end
      if (return_push) begin
        push_pointer <= push_pointer + 4'd1;
      end
    end
  end

  // SLOTS
  // A dropped recall takes its source as it stood in the cycle before, and a capture in this cycle fills it as any
  // other mark. A recall dropped by the filter does so in the cycle that it takes its slot.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
    logic        alloc_hit;
    logic        start_hit;
    logic        drop_hit;
    logic        push_hit;
    logic        next_filled;
    logic        next_marked;
    logic        next_set;
    logic [63:0] next_word;
    logic        fill_hit;

    assign alloc_hit = alloc_valid & (alloc_pointer == 4'(slot));
    assign start_hit = start_valid & (start_index == 4'(slot));
    assign drop_hit = drop_valid & (drop_index == 4'(slot));
    assign push_hit = return_push & (push_pointer == 4'(slot));

    always_comb begin
      next_filled = filled[slot];
      next_marked = marked[slot];
      next_set = mark_set[slot];
      next_word = word[slot];
      if (alloc_hit) begin
        next_filled = alloc_late & alloc_filled;
        next_marked = alloc_late & ~alloc_filled;
        if (alloc_late) begin
          next_set = alloc_set;
          next_word = {alloc_fields, 16'd0};
        end
      end else if (start_hit) begin
        next_marked = 1'b1;
        next_set = start_set;
      end else if (drop_hit) begin
        next_filled = drop_filled;
        next_marked = ~drop_filled;
        next_set = drop_set;
        next_word = {drop_fields, 16'd0};
      end
    end

    assign fill_hit = fill_valid & next_marked & ~next_filled & (next_set == capture_set);

    always_ff @(posedge clk) begin
      if (rst) begin
        waiting[slot] <= 1'b0;
        filled[slot] <= 1'b0;
        marked[slot] <= 1'b0;
        mark_set[slot] <= 1'b0;
        late[slot] <= 1'b0;
      end else begin
        filled[slot] <= next_filled | fill_hit;
        marked[slot] <= next_marked & ~fill_hit;
        mark_set[slot] <= next_set;
        if (alloc_hit) begin
          waiting[slot] <= 1'b1;
          late[slot] <= alloc_late;
        end else if (push_hit) begin
          waiting[slot] <= 1'b0;
        end
        if (drop_hit) begin
          late[slot] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_hit) begin
        onu[slot] <= alloc_onu;
      end
    end

    // A burst's own slot keeps its word count, a dropped recall reports none
    always_ff @(posedge clk) begin
      if (fill_hit) begin
        if (late[slot] || drop_hit || (alloc_hit && alloc_late)) begin
          word[slot] <= {capture_word[63:16], 16'd0};
        end else begin
          word[slot] <= capture_word;
        end
      end else begin
        word[slot] <= next_word;
      end
    end
  end

endmodule
