// Scales the tree sums into the tracking loop's steps for gain, offset, base and slope.
module kbmr_loop_filter (
  input  logic               clk,
  input  logic               rst,

  input  logic               tree_update,
  input  logic               tree_set,
  input  logic               tree_generation,
  input  logic [1:0]         tree_preset,
  input  logic [18:0]        tree_sum_error,
  input  logic [22:0]        tree_sum_lane_error,   // read by the fit only
  input  logic [18:0]        tree_sum_sign_error,
  input  logic [1:0]         set_generation,

  output logic [1:0]         update_land,           // set A low
  output logic [9:0]         update_gain_step,
  output logic [10:0]        update_offset_step,
  output logic [24:0]        update_base_step,
  output logic [15:0]        update_slope_step
);

  logic signed [18:0] sum_error;
  logic signed [18:0] sum_sign_error;

  assign sum_error = tree_sum_error;
  assign sum_sign_error = tree_sum_sign_error;

  // PRESET SHIFTS
  // Presets 1, 2, 3 shift by kg 12, 10, 14, ko 16, 16, 17, kb 10, 10, 11 and ks 12, 11, 13.
  // The base step (E0 << 11) >>> kb is a shift by 11 - kb, and kb never exceeds 11, so it drops no bits.
  logic [13:0] gain_mask;
  logic [16:0] offset_mask;
  logic [12:0] slope_mask;

  always_comb begin
    case (tree_preset)
      2'd2: begin
        gain_mask = 14'h03FF;
        offset_mask = 17'h0FFFF;
        slope_mask = 13'h07FF;
      end
      2'd3: begin
        gain_mask = 14'h3FFF;
        offset_mask = 17'h1FFFF;
        slope_mask = 13'h1FFF;
      end
      default: begin
        gain_mask = 14'h0FFF;
        offset_mask = 17'h0FFFF;
        slope_mask = 13'h0FFF;
      end
    endcase
  end

  // REMAINDERS
  // The gain, offset and slope steps are well under one step of their fields per word, so each set keeps the bits
  // that its shifts dropped and adds them to its next sums. A plain floor would walk G and O one step a word
  // whenever the sum is negative and hold the samples about half an LSB off the levels.
  logic [13:0]        gain_remainder [2];
  logic [16:0]        offset_remainder [2];
  logic [12:0]        slope_remainder [2];
  logic signed [20:0] gain_sum;
  logic signed [20:0] offset_sum;
  logic signed [20:0] slope_sum;

  assign gain_sum = 21'(gain_remainder[tree_set] & gain_mask) - 21'(sum_sign_error);
  assign offset_sum = 21'(sum_error) + 21'(offset_remainder[tree_set] & offset_mask);
  assign slope_sum = 21'(sum_error) + 21'(slope_remainder[tree_set] & slope_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int set = 0; set < 2; set++) begin
        gain_remainder[set] <= '0;
        offset_remainder[set] <= '0;
        slope_remainder[set] <= '0;
      end
    end else if (tree_update & (tree_preset != 2'd0)) begin
      gain_remainder[tree_set] <= gain_sum[13:0] & gain_mask;
      offset_remainder[tree_set] <= offset_sum[16:0] & offset_mask;
      slope_remainder[tree_set] <= slope_sum[12:0] & slope_mask;
    end
  end

  // STEPS
  logic signed [9:0]  gain_step;
  logic signed [10:0] offset_step;
  logic signed [24:0] base_step;
  logic signed [15:0] slope_step;

  always_comb begin
    case (tree_preset)
      2'd2: begin
        gain_step = 10'(gain_sum >>> 10);
        offset_step = 11'(offset_sum >>> 16);
        base_step = 25'(sum_error) <<< 1;
        slope_step = 16'(slope_sum >>> 11);
      end
      2'd3: begin
        gain_step = 10'(gain_sum >>> 14);
        offset_step = 11'(offset_sum >>> 17);
        base_step = 25'(sum_error);
        slope_step = 16'(slope_sum >>> 13);
      end
      default: begin
        gain_step = 10'(gain_sum >>> 12);
        offset_step = 11'(offset_sum >>> 16);
        base_step = 25'(sum_error) <<< 1;
        slope_step = 16'(slope_sum >>> 12);
      end
    endcase
  end

  // An update lands only on the burst that its word belongs to. A forced capture flips the set's generation, so the
  // updates still in flight for the captured burst do not reach the burst loaded next.
  always_ff @(posedge clk) begin
    if (rst) begin
      update_land <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        update_land[set] <= tree_update & (tree_preset != 2'd0) & (tree_set == 1'(set)) & (tree_generation == set_generation[set]);
      end
    end
  end

  always_ff @(posedge clk) begin
    update_gain_step <= gain_step;
    update_offset_step <= offset_step;
    update_base_step <= base_step;
    update_slope_step <= slope_step;
  end

endmodule
