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
  // Offset is used in S2 and gain in S3, so each group carries the values that the word saw in S1. Each lane
  // selects its gain in S2 into its own register, so that the multiply in S3 starts from a local flop.
  // The levels are read directly in S5: a set is loaded only when free, so no word in S1..S5 uses it then.
  logic [19:0] s2_offset [GROUPS];
  logic [23:0] s2_gain [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : group_state
    always_ff @(posedge clk) begin
      s2_offset[group] <= broadcast_offset[group*20 +: 20];
      s2_gain[group] <= broadcast_gain[group*24 +: 24];
    end
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slice
    localparam int GROUP = lane / GROUP_LANES;

    logic               s2_select;
    logic               s3_select;
    logic               s4_select;
    logic               slice_select;
    logic [2:0]         s2_flags;
    logic [2:0]         s3_flags;
    logic [2:0]         s4_flags;
    logic [2:0]         slice_flags;

    logic signed [5:0]  sample;
    logic signed [21:0] base;
    logic signed [11:0] slope;
    logic signed [22:0] ramp;
    logic signed [5:0]  s2_sample;
    logic signed [11:0] s2_ramp;

    logic signed [9:0]  offset;
    logic signed [13:0] difference;
    logic signed [11:0] s3_difference;

    logic [11:0]        s3_gain;
    logic signed [18:0] product_low;
    logic signed [18:0] product_high;
    logic signed [18:0] s4_product_low;
    logic signed [18:0] s4_product_high;

    logic signed [24:0] product;
    logic signed [14:0] scaled;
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

    // S1 select and ramp
    assign sample = s1_data[lane*6 +: 6];
    assign base = lane_select[lane] ? broadcast_base[GROUP*44 + 22 +: 22] : broadcast_base[GROUP*44 +: 22];
    assign slope = lane_select[lane] ? broadcast_slope[GROUP*24 + 12 +: 12] : broadcast_slope[GROUP*24 +: 12];
    assign ramp = 23'(base) + 23'(slope) * 23'(lane);

    always_ff @(posedge clk) begin
      s2_sample <= sample;
      s2_ramp <= ramp[22:11];
      s2_select <= lane_select[lane];
      s2_flags <= {lane_track[lane], lane_known[lane], lane_known_high[lane]};
    end

    // S2 offset and ramp removal
    assign offset = s2_select ? s2_offset[GROUP][19:10] : s2_offset[GROUP][9:0];
    assign difference = (14'(s2_sample) <<< 5) - 14'(offset) - 14'(s2_ramp);

    always_ff @(posedge clk) begin
      s3_difference <= saturate_12(difference);
      s3_gain <= s2_select ? s2_gain[GROUP][23:12] : s2_gain[GROUP][11:0];
      s3_select <= s2_select;
      s3_flags <= s2_flags;
    end

    // S3 gain, two partial products
    assign product_low = 19'(s3_difference) * signed'({13'b0, s3_gain[5:0]});
    assign product_high = 19'(s3_difference) * signed'({13'b0, s3_gain[11:6]});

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
      slice_level <= saturate_scaled(scaled);
      slice_select <= s4_select;
      slice_flags <= s4_flags;
    end

    // S5 slice, error and output rounding
    assign level_low = slice_select ? broadcast_level_low[GROUP*12 + 6 +: 6] : broadcast_level_low[GROUP*12 +: 6];
    assign level_high = slice_select ? broadcast_level_high[GROUP*12 + 6 +: 6] : broadcast_level_high[GROUP*12 +: 6];
    assign level_sum = slice_select ? broadcast_level_sum[GROUP*14 + 7 +: 7] : broadcast_level_sum[GROUP*14 +: 7];

    assign above_threshold = signed'(slice_level[11:4]) >= 8'(level_sum);
    assign decision_high = slice_flags[1] ? slice_flags[0] : above_threshold;

    assign error_high = 13'(slice_level) - (13'(level_high) <<< 5);
    assign error_low = 13'(slice_level) - (13'(level_low) <<< 5);

    assign level_wide = 13'(slice_level) + 13'sd16;
    assign rounded = 8'(level_wide >>> 5);
    assign corrected = saturate_6(rounded);

    always_ff @(posedge clk) begin
      result_sample <= corrected;
      result_error <= decision_high ? error_high : error_low;
      result_decision_high <= decision_high;
      result_track <= slice_flags[2];
    end

    assign s5_data[lane*6 +: 6] = result_sample;
    assign s5_error[lane*13 +: 13] = result_error;
    assign s5_decision_high[lane] = result_decision_high;
    assign s5_track[lane] = result_track;
  end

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
