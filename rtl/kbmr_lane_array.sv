// Corrects the 44 lanes of a word with their burst's state, S1 to S5.
module kbmr_lane_array #(
  parameter int GROUPS = 4,
  parameter int INFO_WIDTH = 16
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     s1_valid,
  input  logic [263:0]             s1_data,
  input  logic [INFO_WIDTH-1:0]    s1_info,
  input  logic [43:0]              lane_select,       // 1 uses set B
  input  logic [43:0]              lane_track,
  input  logic [43:0]              lane_known,
  input  logic [43:0]              lane_known_high,

  input  logic [GROUPS*24-1:0]     broadcast_gain,    // per group, set A low
  input  logic [GROUPS*20-1:0]     broadcast_offset,
  input  logic [GROUPS*44-1:0]     broadcast_base,
  input  logic [GROUPS*24-1:0]     broadcast_slope,
  input  logic [GROUPS*12-1:0]     broadcast_level_low,
  input  logic [GROUPS*12-1:0]     broadcast_level_high,
  input  logic [GROUPS*14-1:0]     broadcast_level_sum,

  output logic                     s5_valid,
  output logic [263:0]             s5_data,
  output logic [INFO_WIDTH-1:0]    s5_info,
  output logic [44*13-1:0]         s5_error,
  output logic [43:0]              s5_decision_high,
  output logic [43:0]              s5_track
);

  localparam int LANES = 44;
  localparam int GROUP_LANES = (LANES + GROUPS - 1) / GROUPS;

  // WORD PIPELINE
  logic                  s2_valid;
  logic                  s3_valid;
  logic                  s4_valid;
  logic                  slice_valid;
  logic [INFO_WIDTH-1:0] s2_info;
  logic [INFO_WIDTH-1:0] s3_info;
  logic [INFO_WIDTH-1:0] s4_info;
  logic [INFO_WIDTH-1:0] slice_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      slice_valid <= 1'b0;
      s5_valid <= 1'b0;
      s2_info <= '0;
      s3_info <= '0;
      s4_info <= '0;
      slice_info <= '0;
      s5_info <= '0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      slice_valid <= s4_valid;
      s5_valid <= slice_valid;
      s2_info <= s1_info;
      s3_info <= s2_info;
      s4_info <= s3_info;
      slice_info <= s4_info;
      s5_info <= slice_info;
    end
  end

  // GROUP STATE PIPELINE
  // Gain is used in S3, so each group carries the value that the word saw in S1. Each lane selects its gain in S2
  // into its own register, so that the multiply in S3 starts from a local flop. The offset is removed in S1.
  // The levels are read directly in S5: a set is loaded only when free, so no word in S1..S5 uses it then.
  logic [23:0] s2_gain [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : group_state
    (* keep *) always_ff @(posedge clk) begin
      s2_gain[group] <= broadcast_gain[group*24 +: 24];
    end
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slice
    localparam int GROUP = lane / GROUP_LANES;
    localparam logic [5:0] LANE_BITS = 6'(lane);

    logic               s2_select;
    logic               s3_select;
    logic               s4_select;
    logic               slice_select;
    logic [2:0]         s2_flags;
    logic [2:0]         s3_flags;
    logic [2:0]         s4_flags;
    logic [2:0]         slice_flags;

    logic signed [5:0]  sample;
    logic signed [9:0]  offset;
    logic signed [21:0] base;
    logic signed [11:0] slope;
    logic signed [22:0] step;
    logic [13:0]        ramp_low;
    logic signed [12:0] centered_high;
    logic signed [12:0] s2_centered_high;
    logic [2:0]         s2_ramp_carry;

    logic signed [12:0] difference;
    logic signed [11:0] s3_difference;
    logic [11:0]        s3_gain;

    logic [24:0]        product_sum;
    logic [24:0]        product_carry;
    logic [10:0]        product_low;
    logic [14:0]        s4_product_sum;
    logic [14:0]        s4_product_carry;
    logic               s4_product_low_carry;
    logic signed [14:0] scaled;
    logic signed [11:0] slice_level;

    logic signed [5:0]  level_low;
    logic signed [5:0]  level_high;
    logic signed [6:0]  level_sum;
    logic               above_threshold;
    logic               decision_high;
    logic signed [5:0]  level;
    logic signed [12:0] error;
    logic signed [12:0] level_wide;
    logic signed [7:0]  rounded;
    logic signed [5:0]  corrected;
    logic [5:0]         result_sample;
    logic [12:0]        result_error;
    logic               result_decision_high;
    logic               result_track;

    // S1 select, offset and split ramp
    // The ramp w = Bi + k*S is summed in two parts, the bits from 11 up of each term and the carry count out of bits
    // 0 to 10, so that w >>> 11 is the upper sum plus the carry count. The upper sum is taken from x - O in the same
    // adder. It lies within 2610, so the 13-bit result does not wrap.
    assign sample = s1_data[lane*6 +: 6];
    assign offset = lane_select[lane] ? broadcast_offset[GROUP*20 + 10 +: 10] : broadcast_offset[GROUP*20 +: 10];
    assign base = lane_select[lane] ? broadcast_base[GROUP*44 + 22 +: 22] : broadcast_base[GROUP*44 +: 22];
    assign slope = lane_select[lane] ? broadcast_slope[GROUP*24 + 12 +: 12] : broadcast_slope[GROUP*24 +: 12];

    always_comb begin
      ramp_low = 14'(base[10:0]);
      centered_high = (13'(sample) <<< 5) - 13'(offset) - 13'(signed'(base[21:11]));
      step = '0;
      for (int position = 0; position < 6; position++) begin
        if (LANE_BITS[position]) begin
          step = 23'(slope) <<< position;
          ramp_low = ramp_low + 14'(step[10:0]);
          centered_high = centered_high - 13'(signed'(step[22:11]));
        end
      end
    end

    always_ff @(posedge clk) begin
      s2_centered_high <= centered_high;
      s2_ramp_carry <= ramp_low[13:11];
      s2_select <= lane_select[lane];
      s2_flags <= {lane_track[lane], lane_known[lane], lane_known_high[lane]};
    end

    // S2 ramp carry and saturation
    assign difference = s2_centered_high - 13'(s2_ramp_carry);

    always_ff @(posedge clk) begin
      s3_difference <= saturate_12(difference);
      s3_gain <= s2_select ? s2_gain[GROUP][23:12] : s2_gain[GROUP][11:0];
      s3_select <= s2_select;
      s3_flags <= s2_flags;
    end

    // S3 gain multiply, to a sum and carry pair
    // Only the carry out of the product's lower ten bits goes on, so S4 adds the upper 15 bits of the pair.
    assign {product_carry, product_sum} = gain_product(s3_gain, s3_difference);
    assign product_low = 11'(product_sum[9:0]) + 11'(product_carry[9:0]);

    always_ff @(posedge clk) begin
      s4_product_sum <= product_sum[24:10];
      s4_product_carry <= product_carry[24:10];
      s4_product_low_carry <= product_low[10];
      s4_select <= s3_select;
      s4_flags <= s3_flags;
    end

    // S4 product sum and saturation
    assign scaled = s4_product_sum + s4_product_carry + 15'(s4_product_low_carry);

    always_ff @(posedge clk) begin
      slice_level <= saturate_scaled(scaled);
      slice_select <= s4_select;
      slice_flags <= s4_flags;
    end

    // S5 slice, error and output rounding
    assign level_low = slice_select ? broadcast_level_low[GROUP*12 + 6 +: 6] : broadcast_level_low[GROUP*12 +: 6];
    assign level_high = slice_select ? broadcast_level_high[GROUP*12 + 6 +: 6] : broadcast_level_high[GROUP*12 +: 6];
    assign level_sum = slice_select ? broadcast_level_sum[GROUP*14 + 7 +: 7] : broadcast_level_sum[GROUP*14 +: 7];

    // The threshold (L0 + L1) << 4 lies inside the saturation range, so the saturated value compares the same
    assign above_threshold = signed'(slice_level[11:4]) >= 8'(level_sum);
    assign decision_high = slice_flags[1] ? slice_flags[0] : above_threshold;

    assign level = decision_high ? level_high : level_low;
    assign error = 13'(slice_level) - (13'(level) <<< 5);

    assign level_wide = 13'(slice_level) + 13'sd16;
    assign rounded = 8'(level_wide >>> 5);
    assign corrected = saturate_6(rounded);

    always_ff @(posedge clk) begin
      result_sample <= corrected;
      result_error <= error;
      result_decision_high <= decision_high;
      result_track <= slice_flags[2];
    end

    assign s5_data[lane*6 +: 6] = result_sample;
    assign s5_error[lane*13 +: 13] = result_error;
    assign s5_decision_high[lane] = result_decision_high;
    assign s5_track[lane] = result_track;
  end

  // GAIN MULTIPLY
  // Radix-4 Booth rows of the unsigned gain, seven digits with the last one 0 or 1. Each row enters the sum with its
  // sign bit inverted and the sign extensions folded into one constant, and a negative row adds its one at the row's
  // lowest bit. Carry-save adders take the nine operands to a sum and carry pair, whose total modulo 2^25 is G * u
  // exactly.
  localparam logic [24:0] ROW_SIGNS = 25'h1556000;

  function automatic logic [49:0] gain_product(input logic [11:0] gain, input logic signed [11:0] value);
    logic [13:0] gain_bits;
    logic [2:0]  digit;
    logic        negative;
    logic [13:0] magnitude;
    logic [13:0] row;
    logic [24:0] operand [9];
    logic [24:0] sum;
    logic [24:0] carry;

    gain_bits = {1'b0, gain, 1'b0};
    operand[7] = '0;
    operand[8] = ROW_SIGNS;
    for (int index = 0; index < 7; index++) begin
      digit = index < 6 ? gain_bits[2*index +: 3] : {2'b00, gain_bits[12]};
      negative = digit[2];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 14'(value);
        3'b011, 3'b100: magnitude = 14'(value) <<< 1;
        default: magnitude = '0;
      endcase
      row = magnitude ^ {14{negative}};
      operand[index] = 25'({~row[13], row[12:0]}) << (2*index);
      operand[7][2*index] = negative;
    end

    // Nine operands to six, four, three and two
    for (int group = 0; group < 3; group++) begin
      {operand[2*group + 1], operand[2*group]} = carry_save(operand[3*group], operand[3*group + 1],
                                                            operand[3*group + 2]);
    end
    {operand[1], operand[0]} = carry_save(operand[0], operand[1], operand[2]);
    {operand[3], operand[2]} = carry_save(operand[3], operand[4], operand[5]);
    {operand[1], operand[0]} = carry_save(operand[0], operand[1], operand[2]);
    {carry, sum} = carry_save(operand[0], operand[1], operand[3]);
    return {carry, sum};
  endfunction

  function automatic logic [49:0] carry_save(input logic [24:0] first, input logic [24:0] second,
                                             input logic [24:0] third);
    logic [24:0] majority;
    majority = (first & second) | (first & third) | (second & third);
    return {majority[23:0], 1'b0, first ^ second ^ third};
  endfunction

  // SATURATION
  function automatic logic signed [11:0] saturate_12(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'sd2047;
    end
    if (value < -13'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [11:0] saturate_scaled(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'sd2047;
    end
    if (value < -15'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [5:0] saturate_6(input logic signed [7:0] value);
    if (value > 8'sd31) begin
      return 6'sd31;
    end
    if (value < -8'sd32) begin
      return -6'sd32;
    end
    return value[5:0];
  endfunction

endmodule
