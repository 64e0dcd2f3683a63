// Lane array of release 1.3 (commit 7e23756), the reference of the lane equivalence check.
module kbmr_lane_array_release #(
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
    logic signed [11:0] centered;
    logic signed [21:0] base;
    logic signed [11:0] slope;
    logic signed [22:0] step;
    logic [13:0]        ramp_low;
    logic signed [11:0] ramp_high;
    logic signed [11:0] s2_centered;
    logic signed [11:0] s2_ramp;
    logic [2:0]         s2_ramp_carry;

    logic signed [13:0] difference;
    logic signed [15:0] triple;
    logic signed [11:0] s3_difference;
    logic signed [13:0] s3_triple;

    logic [11:0]        s3_gain;
    logic signed [18:0] product_low;
    logic signed [18:0] product_high;
    logic signed [18:0] s4_product_low;
    logic signed [18:0] s4_product_high;

    logic signed [24:0] product;
    logic signed [14:0] scaled;
    logic signed [14:0] slice_scaled;
    logic signed [11:0] slice_level;

    logic signed [5:0]  level_low;
    logic signed [5:0]  level_high;
    logic signed [6:0]  level_sum;
    logic               above_threshold;
    logic               decision_high;
    logic signed [12:0] error_high;
    logic signed [12:0] error_low;
    logic signed [12:0] level_wide;
    logic signed [7:0]  rounded;
    logic signed [5:0]  corrected;
    logic [5:0]         result_sample;
    logic [12:0]        result_error;
    logic               result_decision_high;
    logic               result_track;

    // S1 select, offset and split ramp
    // We sum the ramp w = Bi + k*S in two parts, the bits from 11 up of each term and the carry count out of bits
    // 0 to 10. S2 subtracts both, which is w >>> 11. That lies within 1067, so the 12-bit part does not wrap.
    assign sample = s1_data[lane*6 +: 6];
    assign offset = lane_select[lane] ? broadcast_offset[GROUP*20 + 10 +: 10] : broadcast_offset[GROUP*20 +: 10];
    assign centered = (12'(sample) <<< 5) - 12'(offset);

    assign base = lane_select[lane] ? broadcast_base[GROUP*44 + 22 +: 22] : broadcast_base[GROUP*44 +: 22];
    assign slope = lane_select[lane] ? broadcast_slope[GROUP*24 + 12 +: 12] : broadcast_slope[GROUP*24 +: 12];

    always_comb begin
      ramp_low = 14'(base[10:0]);
      ramp_high = 12'(signed'(base[21:11]));
      step = '0;
      for (int position = 0; position < 6; position++) begin
        if (LANE_BITS[position]) begin
          step = 23'(slope) <<< position;
          ramp_low = ramp_low + 14'(step[10:0]);
          ramp_high = ramp_high + step[22:11];
        end
      end
    end

    always_ff @(posedge clk) begin
      s2_centered <= centered;
      s2_ramp <= ramp_high;
      s2_ramp_carry <= ramp_low[13:11];
      s2_select <= lane_select[lane];
      s2_flags <= {lane_track[lane], lane_known[lane], lane_known_high[lane]};
    end

    // S2 ramp removal and the triple for the multiply
    // The triple is summed from the operands beside the difference, and its limits are three times those of sat12.
    assign difference = 14'(s2_centered) - 14'(s2_ramp) - 14'(s2_ramp_carry);
    assign triple = 16'(s2_centered) + (16'(s2_centered) <<< 1) - 16'(s2_ramp) - (16'(s2_ramp) <<< 1)
                  - 16'(s2_ramp_carry) - (16'(s2_ramp_carry) <<< 1);

    always_ff @(posedge clk) begin
      s3_difference <= saturate_12(difference);
      s3_triple <= saturate_triple(triple);
      s3_gain <= s2_select ? s2_gain[GROUP][23:12] : s2_gain[GROUP][11:0];
      s3_select <= s2_select;
      s3_flags <= s2_flags;
    end

    // S3 gain, two partial products of three base-4 rows each
    assign product_low = 19'(gain_row(s3_gain[1:0], s3_difference, s3_triple))
                       + (19'(gain_row(s3_gain[3:2], s3_difference, s3_triple)) <<< 2)
                       + (19'(gain_row(s3_gain[5:4], s3_difference, s3_triple)) <<< 4);
    assign product_high = 19'(gain_row(s3_gain[7:6], s3_difference, s3_triple))
                        + (19'(gain_row(s3_gain[9:8], s3_difference, s3_triple)) <<< 2)
                        + (19'(gain_row(s3_gain[11:10], s3_difference, s3_triple)) <<< 4);

    always_ff @(posedge clk) begin
      s4_product_low <= product_low;
      s4_product_high <= product_high;
      s4_select <= s3_select;
      s4_flags <= s3_flags;
    end

    // S4 product sum and scaling
    assign product = (25'(s4_product_high) <<< 6) + 25'(s4_product_low);
    assign scaled = 15'(product >>> 10);

    always_ff @(posedge clk) begin
      slice_scaled <= scaled;
      slice_select <= s4_select;
      slice_flags <= s4_flags;
    end

    // S5 saturation, slice, error and output rounding
    assign slice_level = saturate_scaled(slice_scaled);

    assign level_low = slice_select ? broadcast_level_low[GROUP*12 + 6 +: 6] : broadcast_level_low[GROUP*12 +: 6];
    assign level_high = slice_select ? broadcast_level_high[GROUP*12 + 6 +: 6] : broadcast_level_high[GROUP*12 +: 6];
    assign level_sum = slice_select ? broadcast_level_sum[GROUP*14 + 7 +: 7] : broadcast_level_sum[GROUP*14 +: 7];

    // The threshold lies inside the saturation range, so the compare takes the value before saturation
    assign above_threshold = signed'(slice_scaled[14:4]) >= 11'(level_sum);
    assign decision_high = slice_flags[1] ? slice_flags[0] : above_threshold;

    // Both errors in parallel, and an and-or select that the synthesis does not fold into one subtractor
    assign error_high = 13'(slice_level) - (13'(level_high) <<< 5);
    assign error_low = 13'(slice_level) - (13'(level_low) <<< 5);

    assign level_wide = 13'(slice_level) + 13'sd16;
    assign rounded = 8'(level_wide >>> 5);
    assign corrected = saturate_6(rounded);

    always_ff @(posedge clk) begin
      result_sample <= corrected;
      result_error <= (error_high & {13{decision_high}}) | (error_low & {13{~decision_high}});
      result_decision_high <= decision_high;
      result_track <= slice_flags[2];
    end

    assign s5_data[lane*6 +: 6] = result_sample;
    assign s5_error[lane*13 +: 13] = result_error;
    assign s5_decision_high[lane] = result_decision_high;
    assign s5_track[lane] = result_track;
  end

  // MULTIPLY ROW
  function automatic logic signed [13:0] gain_row(input logic [1:0] digit, input logic signed [11:0] value,
                                                  input logic signed [13:0] value_triple);
    case (digit)
      2'd0: return '0;
      2'd1: return 14'(value);
      2'd2: return 14'(value) <<< 1;
      default: return value_triple;
    endcase
  endfunction

  // SATURATION
  function automatic logic signed [11:0] saturate_12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end
    if (value < -14'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [13:0] saturate_triple(input logic signed [15:0] value);
    if (value > 16'sd6141) begin
      return 14'sd6141;
    end
    if (value < -16'sd6144) begin
      return -14'sd6144;
    end
    return value[13:0];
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
