// Sums the tracking terms of the tracked lanes in three pipelined adder trees.
module kbmr_track_trees #(
  parameter int TRACK_LANES = 44,
  parameter int INFO_WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [44*13-1:0]       s5_error,
  input  logic [43:0]            s5_decision_high,
  input  logic [43:0]            s5_track,
  input  logic [INFO_WIDTH-1:0]  s5_info,

  output logic [INFO_WIDTH-1:0]  tree_info,
  output logic [18:0]            tree_sum_error,        // sum e
  output logic [22:0]            tree_sum_lane_error,   // sum k*e
  output logic [18:0]            tree_sum_sign_error    // sum sgn*e
);

  localparam int LANES = 44;
  localparam int QUADS = 11;
  localparam int BLOCKS = 3;

  // Lanes of the 22-lane set first (even low half, odd high half), then the others in lane order
  function automatic logic [LANES-1:0] tracked_lanes(input int count);
    logic [LANES-1:0] tracked;
    int extra;
    tracked = '0;
    extra = count - 22;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < 22) begin
        if (lane % 2 == 0) begin
          tracked[lane] = 1'b1;
        end else begin
          tracked[lane] = ((lane - 1) / 2) < extra;
        end
      end else begin
        if (lane % 2 == 1) begin
          tracked[lane] = 1'b1;
        end else begin
          tracked[lane] = (11 + (lane - 22) / 2) < extra;
        end
      end
    end
    return tracked;
  endfunction

  localparam logic [LANES-1:0] TRACKED = tracked_lanes(TRACK_LANES);

  // INFO PIPELINE
  logic [INFO_WIDTH-1:0] quad_info;
  logic [INFO_WIDTH-1:0] block_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_info <= '0;
      block_info <= '0;
      tree_info <= '0;
    end else begin
      quad_info <= s5_info;
      block_info <= quad_info;
      tree_info <= block_info;
    end
  end

  // LANE TERMS
  // A low decision negates the error: the inverted error goes in here and the missing 1 as a count below.
  logic signed [12:0] error [LANES];
  logic signed [12:0] sign_error [LANES];
  logic               negate [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_term
    logic enable;

    assign enable = TRACKED[lane] & s5_track[lane];
    assign error[lane] = enable ? s5_error[lane*13 +: 13] : 13'sd0;
    assign negate[lane] = enable & ~s5_decision_high[lane];
    assign sign_error[lane] = negate[lane] ? ~error[lane] : error[lane];
  end

  // STAGE 1, SUMS OVER FOUR LANES
  // Lane 4q+j: the lane sum carries j*e, the block stage adds the 4q part.
  logic signed [14:0] quad_error [QUADS];
  logic signed [15:0] quad_lane_error [QUADS];
  logic signed [14:0] quad_sign_error [QUADS];

  for (genvar quad = 0; quad < QUADS; quad++) begin : quad_sum
    localparam int FIRST = 4 * quad;

    logic signed [14:0] error_sum;
    logic signed [15:0] lane_error_sum;
    logic signed [14:0] sign_error_sum;
    logic [2:0]         negate_count;

    assign error_sum = 15'(error[FIRST]) + 15'(error[FIRST + 1]) + 15'(error[FIRST + 2]) + 15'(error[FIRST + 3]);
    assign lane_error_sum = 16'(error[FIRST + 1]) + (16'(error[FIRST + 2]) <<< 1) + (16'(error[FIRST + 3]) <<< 1) + 16'(error[FIRST + 3]);
    assign negate_count = 3'(negate[FIRST]) + 3'(negate[FIRST + 1]) + 3'(negate[FIRST + 2]) + 3'(negate[FIRST + 3]);
    assign sign_error_sum = 15'(sign_error[FIRST]) + 15'(sign_error[FIRST + 1]) + 15'(sign_error[FIRST + 2]) + 15'(sign_error[FIRST + 3]) + 15'(negate_count);

    always_ff @(posedge clk) begin
      quad_error[quad] <= error_sum;
      quad_lane_error[quad] <= lane_error_sum;
      quad_sign_error[quad] <= sign_error_sum;
    end
  end

  // STAGE 2, SUMS OVER SIXTEEN LANES
  // Block b holds quads 4b..4b+3. The lane sum of quad q needs 4q times its error sum, added here as shifted copies,
  // and leaves as a carry-save pair so that this stage holds no carry chain for it.
  logic signed [16:0] block_error [BLOCKS];
  logic signed [16:0] block_sign_error [BLOCKS];
  logic [22:0]        block_lane_sum [BLOCKS];
  logic [22:0]        block_lane_carry [BLOCKS];

  for (genvar block = 0; block < BLOCKS; block++) begin : block_sum
    localparam int FIRST = 4 * block;
    localparam int LAST = (FIRST + 3 < QUADS) ? FIRST + 3 : QUADS - 1;

    logic signed [16:0] error_sum;
    logic signed [16:0] sign_error_sum;
    logic [22:0]        lane_operand [12];
    logic [22:0]        lane_sum;
    logic [22:0]        lane_carry;

    always_comb begin
      error_sum = '0;
      sign_error_sum = '0;
      for (int quad = FIRST; quad <= LAST; quad++) begin
        error_sum = error_sum + 17'(quad_error[quad]);
        sign_error_sum = sign_error_sum + 17'(quad_sign_error[quad]);
      end
    end

    // Operands: the quads' lane sums, then 4q times each error sum by the set bits of q
    always_comb begin
      int slot;
      for (int index = 0; index < 12; index++) begin
        lane_operand[index] = '0;
      end
      slot = 0;
      for (int quad = FIRST; quad <= LAST; quad++) begin
        lane_operand[slot] = 23'(quad_lane_error[quad]);
        slot = slot + 1;
      end
      for (int quad = FIRST; quad <= LAST; quad++) begin
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          if (quad[bit_index]) begin
            lane_operand[slot] = 23'(quad_error[quad]) <<< (bit_index + 2);
            slot = slot + 1;
          end
        end
      end
    end

    always_comb begin
      reduce_twelve(lane_operand, lane_sum, lane_carry);
    end

    always_ff @(posedge clk) begin
      block_error[block] <= error_sum;
      block_sign_error[block] <= sign_error_sum;
      block_lane_sum[block] <= lane_sum;
      block_lane_carry[block] <= lane_carry;
    end
  end

  // STAGE 3, WHOLE WORD
  logic signed [18:0] word_error;
  logic signed [22:0] word_lane_error;
  logic signed [18:0] word_sign_error;
  logic [22:0]        word_lane_sum;
  logic [22:0]        word_lane_carry;

  always_comb begin
    reduce_six(block_lane_sum, block_lane_carry, word_lane_sum, word_lane_carry);
  end

  assign word_error = 19'(block_error[0]) + 19'(block_error[1]) + 19'(block_error[2]);
  assign word_lane_error = signed'(word_lane_sum + word_lane_carry);
  assign word_sign_error = 19'(block_sign_error[0]) + 19'(block_sign_error[1]) + 19'(block_sign_error[2]);

  always_ff @(posedge clk) begin
    tree_sum_error <= word_error;
    tree_sum_lane_error <= word_lane_error;
    tree_sum_sign_error <= word_sign_error;
  end

  // CARRY-SAVE REDUCTION
  // All sums are modulo 2^23, which holds the word's lane sum exactly.
  function automatic void carry_save(input logic [22:0] first, input logic [22:0] second, input logic [22:0] third,
                                     output logic [22:0] sum, output logic [22:0] carry);
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Twelve operands to two in five rows: 12, 8, 6, 4, 3, 2
  function automatic void reduce_twelve(input logic [22:0] operand [12], output logic [22:0] sum, output logic [22:0] carry);
    logic [22:0] first_row [8];
    logic [22:0] second_row [6];
    logic [22:0] third_row [4];
    logic [22:0] fourth_row [3];
    for (int group = 0; group < 4; group++) begin
      carry_save(operand[3*group], operand[3*group + 1], operand[3*group + 2], first_row[2*group], first_row[2*group + 1]);
    end
    carry_save(first_row[0], first_row[1], first_row[2], second_row[0], second_row[1]);
    carry_save(first_row[3], first_row[4], first_row[5], second_row[2], second_row[3]);
    second_row[4] = first_row[6];
    second_row[5] = first_row[7];
    carry_save(second_row[0], second_row[1], second_row[2], third_row[0], third_row[1]);
    carry_save(second_row[3], second_row[4], second_row[5], third_row[2], third_row[3]);
    carry_save(third_row[0], third_row[1], third_row[2], fourth_row[0], fourth_row[1]);
    fourth_row[2] = third_row[3];
    carry_save(fourth_row[0], fourth_row[1], fourth_row[2], sum, carry);
  endfunction

  // Three carry-save pairs to one in three rows: 6, 4, 3, 2
  function automatic void reduce_six(input logic [22:0] pair_sum [BLOCKS], input logic [22:0] pair_carry [BLOCKS],
                                     output logic [22:0] sum, output logic [22:0] carry);
    logic [22:0] first_row [4];
    logic [22:0] second_row [3];
    carry_save(pair_sum[0], pair_carry[0], pair_sum[1], first_row[0], first_row[1]);
    carry_save(pair_carry[1], pair_sum[2], pair_carry[2], first_row[2], first_row[3]);
    carry_save(first_row[0], first_row[1], first_row[2], second_row[0], second_row[1]);
    second_row[2] = first_row[3];
    carry_save(second_row[0], second_row[1], second_row[2], sum, carry);
  endfunction

endmodule
