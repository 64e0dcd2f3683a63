// Connects the lane array, tracking trees, loop filter, state sets and preamble fit of the sample path.
module kbmr_sample_path #(
  parameter int TRACK_LANES = 44
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           flush,

  input  logic           s1_valid,
  input  logic [263:0]   s1_data,
  output logic           s5_valid,
  output logic [263:0]   s5_data,

  input  logic           load_valid,
  input  logic           load_set,
  input  logic [63:0]    load_fields,
  input  logic           load_copy,
  input  logic [22:0]    load_length,
  input  logic           base_valid,
  input  logic [21:0]    base_value,
  input  logic           s1_start,
  input  logic [5:0]     s1_start_lane,
  input  logic [43:0]    s1_start_mask,
  input  logic           force_capture,
  input  logic           force_set,
  output logic [1:0]     set_free,
  output logic           capture_valid,
  output logic           capture_set,
  output logic [63:0]    capture_word
);

  localparam int GROUPS = 4;
  localparam int INFO_WIDTH = 17;

  // STATE SETS TO LANES
  logic [INFO_WIDTH-1:0]  s1_info;
  logic [43:0]            lane_select;
  logic [43:0]            lane_track;
  logic [43:0]            lane_known;
  logic [43:0]            lane_known_high;
  logic [GROUPS*24-1:0]   broadcast_gain;
  logic [GROUPS*20-1:0]   broadcast_offset;
  logic [GROUPS*44-1:0]   broadcast_base;
  logic [GROUPS*24-1:0]   broadcast_slope;
  logic [GROUPS*12-1:0]   broadcast_level_low;
  logic [GROUPS*12-1:0]   broadcast_level_high;
  logic [GROUPS*14-1:0]   broadcast_level_sum;

  // LANES TO TREES
  logic [INFO_WIDTH-1:0]  s5_info;
  logic [44*13-1:0]       s5_error;
  logic [43:0]            s5_decision_high;
  logic [43:0]            s5_track;

  // TREES TO LOOP AND FIT
  logic [INFO_WIDTH-1:0]  tree_info;
  logic [18:0]            tree_sum_error;
  logic [22:0]            tree_sum_lane_error;
  logic [18:0]            tree_sum_sign_error;

  // LOOP AND FIT TO STATE SETS
  logic [1:0]             update_land;
  logic [9:0]             update_gain_step;
  logic [10:0]            update_offset_step;
  logic [24:0]            update_base_step;
  logic [15:0]            update_slope_step;
  logic [1:0]             fit_land;
  logic [11:0]            fit_gain;
  logic [9:0]             fit_offset;
  logic [11:0]            fit_slope;
  logic [32:0]            fit_base_step;
  logic                   fit_abandon;
  logic                   fit_abandon_set;
  logic                   gain_load_valid;
  logic                   gain_load_set;
  logic [11:0]            gain_load;
  logic [23:0]            set_gain;
  logic [19:0]            set_offset;
  logic [23:0]            set_slope;
  logic [11:0]            set_level_low;
  logic [11:0]            set_level_high;
  logic [1:0]             set_rate;
  logic [23:0]            set_time;
  logic [1:0]             set_advance;
  logic [1:0]             set_generation;

  kbmr_state_sets #(
    .GROUPS      (GROUPS),
    .INFO_WIDTH  (INFO_WIDTH)
  ) state_sets (
    .clk                  (clk),
    .rst                  (rst),
    .flush                (flush),
    .load_valid           (load_valid),
    .load_set             (load_set),
    .load_fields          (load_fields),
    .load_copy            (load_copy),
    .load_length          (load_length),
    .base_valid           (base_valid),
    .base_value           (base_value),
    .s1_valid             (s1_valid),
    .s1_start             (s1_start),
    .s1_start_lane        (s1_start_lane),
    .s1_start_mask        (s1_start_mask),
    .force_capture        (force_capture),
    .force_set            (force_set),
    .set_free             (set_free),
    .capture_valid        (capture_valid),
    .capture_set          (capture_set),
    .capture_word         (capture_word),
    .update_land          (update_land),
    .update_gain_step     (update_gain_step),
    .update_offset_step   (update_offset_step),
    .update_base_step     (update_base_step),
    .update_slope_step    (update_slope_step),
    .fit_land             (fit_land),
    .fit_gain             (fit_gain),
    .fit_offset           (fit_offset),
    .fit_slope            (fit_slope),
    .fit_base_step        (fit_base_step),
    .fit_abandon          (fit_abandon),
    .fit_abandon_set      (fit_abandon_set),
    .gain_load_valid      (gain_load_valid),
    .gain_load_set        (gain_load_set),
    .gain_load            (gain_load),
    .set_gain             (set_gain),
    .set_offset           (set_offset),
    .set_slope            (set_slope),
    .set_level_low        (set_level_low),
    .set_level_high       (set_level_high),
    .set_rate             (set_rate),
    .set_time             (set_time),
    .set_advance          (set_advance),
    .set_generation       (set_generation),
    .s1_info              (s1_info),
    .lane_select          (lane_select),
    .lane_track           (lane_track),
    .lane_known           (lane_known),
    .lane_known_high      (lane_known_high),
    .broadcast_gain       (broadcast_gain),
    .broadcast_offset     (broadcast_offset),
    .broadcast_base       (broadcast_base),
    .broadcast_slope      (broadcast_slope),
    .broadcast_level_low  (broadcast_level_low),
    .broadcast_level_high (broadcast_level_high),
    .broadcast_level_sum  (broadcast_level_sum)
  );

  kbmr_lane_array #(
    .GROUPS      (GROUPS),
    .INFO_WIDTH  (INFO_WIDTH)
  ) lane_array (
    .clk                  (clk),
    .rst                  (rst),
    .s1_valid             (s1_valid),
    .s1_data              (s1_data),
    .s1_info              (s1_info),
    .lane_select          (lane_select),
    .lane_track           (lane_track),
    .lane_known           (lane_known),
    .lane_known_high      (lane_known_high),
    .broadcast_gain       (broadcast_gain),
    .broadcast_offset     (broadcast_offset),
    .broadcast_base       (broadcast_base),
    .broadcast_slope      (broadcast_slope),
    .broadcast_level_low  (broadcast_level_low),
    .broadcast_level_high (broadcast_level_high),
    .broadcast_level_sum  (broadcast_level_sum),
    .s5_valid             (s5_valid),
    .s5_data              (s5_data),
    .s5_info              (s5_info),
    .s5_error             (s5_error),
    .s5_decision_high     (s5_decision_high),
    .s5_track             (s5_track)
  );

  kbmr_track_trees #(
    .TRACK_LANES (TRACK_LANES),
    .INFO_WIDTH  (INFO_WIDTH)
  ) track_trees (
    .clk                  (clk),
    .rst                  (rst),
    .s5_error             (s5_error),
    .s5_decision_high     (s5_decision_high),
    .s5_track             (s5_track),
    .s5_info              (s5_info),
    .tree_info            (tree_info),
    .tree_sum_error       (tree_sum_error),
    .tree_sum_lane_error  (tree_sum_lane_error),
    .tree_sum_sign_error  (tree_sum_sign_error)
  );

  // Word information: generation, time, last, first, preamble, preset, update, set, valid
  logic              tree_valid;
  logic              tree_set;
  logic              tree_generation;
  logic              tree_update;
  logic [1:0]        tree_preset;
  logic              tree_preamble;
  logic              tree_first;
  logic              tree_last;
  logic [7:0]        tree_time;

  assign tree_valid = tree_info[0];
  assign tree_set = tree_info[1];
  assign tree_update = tree_info[2];
  assign tree_preset = tree_info[4:3];
  assign tree_preamble = tree_info[5];
  assign tree_first = tree_info[6];
  assign tree_last = tree_info[7];
  assign tree_time = tree_info[15:8];
  assign tree_generation = tree_info[16];

  kbmr_loop_filter loop_filter (
    .clk                  (clk),
    .rst                  (rst),
    .tree_update          (tree_update),
    .tree_set             (tree_set),
    .tree_generation      (tree_generation),
    .tree_preset          (tree_preset),
    .tree_sum_error       (tree_sum_error),
    .tree_sum_lane_error  (tree_sum_lane_error),
    .tree_sum_sign_error  (tree_sum_sign_error),
    .set_generation       (set_generation),
    .update_land          (update_land),
    .update_gain_step     (update_gain_step),
    .update_offset_step   (update_offset_step),
    .update_base_step     (update_base_step),
    .update_slope_step    (update_slope_step)
  );

  // PREAMBLE FIT
  logic                     sums_valid;
  logic                     sums_set;
  logic [5:0]               sums_start_lane;
  logic signed [18:0]       sum_error;
  logic signed [23:0]       sum_time_error;
  logic signed [18:0]       sum_sign_error;
  logic                     preamble_valid;
  logic signed [11:0]       preamble_time;
  logic                     state_read_valid;
  logic                     state_read_set;

  assign preamble_valid = tree_valid & tree_preamble;
  assign preamble_time = 12'(signed'(tree_time));

  kbmr_preamble_sums preamble_sums (
    .clk              (clk),
    .rst              (rst),
    .preamble_valid   (preamble_valid),
    .preamble_first   (tree_first),
    .preamble_last    (tree_last),
    .preamble_set     (tree_set),
    .preamble_time    (preamble_time),
    .tree_error       (tree_sum_error),
    .tree_lane_error  (tree_sum_lane_error),
    .tree_sign_error  (tree_sum_sign_error),
    .state_read_valid (state_read_valid),
    .state_read_set   (state_read_set),
    .sums_valid       (sums_valid),
    .sums_set         (sums_set),
    .sums_start_lane  (sums_start_lane),
    .sum_error        (sum_error),
    .sum_time_error   (sum_time_error),
    .sum_sign_error   (sum_sign_error)
  );

  kbmr_fit_unit #(
    .TRACK_LANES (TRACK_LANES)
  ) fit_unit (
    .clk                   (clk),
    .rst                   (rst),
    .state_read_valid      (state_read_valid),
    .state_read_set        (state_read_set),
    .state_read_generation (tree_generation),
    .sums_valid            (sums_valid),
    .sums_set              (sums_set),
    .sums_start_lane       (sums_start_lane),
    .sum_error             (sum_error),
    .sum_time_error        (sum_time_error),
    .sum_sign_error        (sum_sign_error),
    .gain_load_valid       (gain_load_valid),
    .gain_load_set         (gain_load_set),
    .gain_load             (gain_load),
    .set_gain              (set_gain),
    .set_offset            (set_offset),
    .set_slope             (set_slope),
    .set_level_low         (set_level_low),
    .set_level_high        (set_level_high),
    .set_rate              (set_rate),
    .set_time              (set_time),
    .set_advance           (set_advance),
    .set_generation        (set_generation),
    .fit_land              (fit_land),
    .fit_gain              (fit_gain),
    .fit_offset            (fit_offset),
    .fit_slope             (fit_slope),
    .fit_base_step         (fit_base_step),
    .fit_abandon           (fit_abandon),
    .fit_abandon_set       (fit_abandon_set)
  );

endmodule
