// ONU-IDs of the outstanding bursts in recall order, searched for forwarding and holds.
module kbmr_outstanding_queue (
  input  logic       clk,
  input  logic       rst,
  input  logic       flush,               // empties the queue while high
  input  logic [9:0] search_onu,
  output logic [3:0] search_distance,     // most recent match within the last fifteen recalls, 0 if none
  output logic       search_outstanding,  // any match
  output logic       search_held,         // matches only further back than fifteen recalls
  output logic       full,
  input  logic       append_valid,
  input  logic [9:0] append_onu,
  input  logic       retire_valid
);

  localparam int DEPTH = 72;
  localparam int POINTER_BITS = 7;
  localparam int COUNT_BITS = 7;
  localparam int WINDOW = 15;

  logic [9:0]              entry_onu [DEPTH];
  logic [DEPTH-1:0]        entry_valid;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] head;
  logic [COUNT_BITS-1:0]   count;
  logic [9:0]              recent_onu [WINDOW];   // index 0 is the last recall

  logic [DEPTH-1:0]        entry_match;
  logic [WINDOW-1:0]       recent_match;
  logic                    retire_taken;

  // SEARCH
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_match[index] = entry_valid[index] && (entry_onu[index] == search_onu);
    end
  end

  // The last fifteen recalls are outstanding while the count reaches them, and they are exactly the last fifteen
  // entries of the queue, so their own copy gives the distance without a rotating search.
  always_comb begin
    for (int index = 0; index < WINDOW; index++) begin
      recent_match[index] = (count > COUNT_BITS'(index)) && (recent_onu[index] == search_onu);
    end
  end

  always_comb begin
    search_distance = 4'd0;
    for (int index = WINDOW - 1; index >= 0; index--) begin
      if (recent_match[index]) begin
        search_distance = 4'(index + 1);
      end
    end
  end

  assign search_outstanding = |entry_match;
  assign search_held = search_outstanding && (recent_match == '0);
  assign full = (count == COUNT_BITS'(DEPTH));
  assign retire_taken = retire_valid && (count != '0);

  // ENTRIES
  always_ff @(posedge clk) begin
    if (append_valid) begin
      entry_onu[tail] <= append_onu;
    end
  end

  always_ff @(posedge clk) begin
    if (append_valid) begin
      recent_onu[0] <= append_onu;
      for (int index = 1; index < WINDOW; index++) begin
        recent_onu[index] <= recent_onu[index - 1];
      end
    end
  end

  // POINTERS AND VALID BITS
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      entry_valid <= '0;
      tail <= '0;
      head <= '0;
      count <= '0;
    end else begin
      if (append_valid) begin
        entry_valid[tail] <= 1'b1;
        tail <= (tail == POINTER_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end

      if (retire_taken) begin
        entry_valid[head] <= 1'b0;
        head <= (head == POINTER_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
      end

      count <= count + COUNT_BITS'(append_valid) - COUNT_BITS'(retire_taken);
    end
  end

endmodule
