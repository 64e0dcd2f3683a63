// Frame number, mark lane and valid word count of the word at S0.
module kbmr_time_base (
  input  logic        clk,
  input  logic        rst,
  input  logic        s0_valid,
  input  logic        s0_frame,
  input  logic [5:0]  s0_frame_lane,
  input  logic [4:0]  s0_frame_num,
  output logic        mark_now,
  output logic        mark_seen,
  output logic [4:0]  frame_now,
  output logic [5:0]  mark_lane,
  output logic [19:0] mark_word,
  output logic [19:0] word_count
);

  logic        mark_seen_reg;
  logic [4:0]  frame_stored;
  logic [19:0] word_count_next;

  assign mark_now = s0_valid & s0_frame;

  // A mark in the word at S0 is used in the same cycle
  assign mark_seen = mark_seen_reg | mark_now;
  assign frame_now = mark_now ? s0_frame_num : frame_stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_seen_reg <= 1'b0;
      frame_stored <= '0;
      mark_lane <= '0;
      mark_word <= '0;
    end else if (mark_now) begin
      mark_seen_reg <= 1'b1;
      frame_stored <= s0_frame_num;
      mark_lane <= s0_frame_lane;
      mark_word <= word_count;
    end
  end

  // Index of the word at S0 when it is valid, else of the next valid word; it wraps, and every compare is modular
  assign word_count_next = word_count + 20'(s0_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
    end else begin
      word_count <= word_count_next;
    end
  end

endmodule
