// Scales the tree sums into the tracking loop's steps for gain, offset, base and slope.
module kbmr_loop_filter (
  input  logic               clk,
  input  logic               rst,

  input  logic               tree_update,
  input  logic               tree_set,
  input  logic [1:0]         tree_preset,
  input  logic [18:0]        tree_sum_error,
  input  logic [22:0]        tree_sum_lane_error,
  input  logic [18:0]        tree_sum_sign_error,

  output logic               update_valid,
  output logic               update_set,
  output logic [9:0]         update_gain_step,
  output logic [10:0]        update_offset_step,
  output logic [24:0]        update_base_step,
  output logic [15:0]        update_slope_step
);

  logic signed [18:0] sum_error;
  logic signed [22:0] sum_lane_error;
  logic signed [18:0] sum_sign_error;

  assign sum_error = tree_sum_error;
  assign sum_lane_error = tree_sum_lane_error;
  assign sum_sign_error = tree_sum_sign_error;

  // PRESET SHIFTS
  // Presets 1, 2, 3 shift by kg 12, 10, 14, ko 16, 14, 18, kb 10, 9, 12 and ks 16, 15, 18.
  // The base step (E0 << 11) >>> kb is a shift by 11 - kb, the slope step (E1 << 5) >>> ks a right shift by ks - 5.
  logic signed [9:0]  gain_step;
  logic signed [10:0] offset_step;
  logic signed [24:0] base_step;
  logic signed [15:0] slope_step;

  always_comb begin
    case (tree_preset)
      2'd2: begin
        gain_step = 10'(-(sum_sign_error >>> 10));
        offset_step = 11'(sum_error >>> 14);
        base_step = 25'(sum_error) <<< 2;
        slope_step = 16'(sum_lane_error >>> 10);
      end
      2'd3: begin
        gain_step = 10'(-(sum_sign_error >>> 14));
        offset_step = 11'(sum_error >>> 18);
        base_step = 25'(sum_error >>> 1);
        slope_step = 16'(sum_lane_error >>> 13);
      end
      default: begin
        gain_step = 10'(-(sum_sign_error >>> 12));
        offset_step = 11'(sum_error >>> 16);
        base_step = 25'(sum_error) <<< 1;
        slope_step = 16'(sum_lane_error >>> 11);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_set <= 1'b0;
    end else begin
      update_valid <= tree_update & (tree_preset != 2'd0);
      update_set <= tree_set;
    end
  end

  always_ff @(posedge clk) begin
    update_gain_step <= gain_step;
    update_offset_step <= offset_step;
    update_base_step <= base_step;
    update_slope_step <= slope_step;
  end

endmodule
