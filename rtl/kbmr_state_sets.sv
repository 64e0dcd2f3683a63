// Holds the two state sets of the sample path and applies loads, ramps, loop and fit updates and captures.
module kbmr_state_sets #(
  parameter int GROUPS = 4,
  parameter int INFO_WIDTH = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     flush,             // drop loaded sets whose burst has not started

  // sequencer
  input  logic                     load_valid,
  input  logic                     load_set,
  input  logic [63:0]              load_fields,
  input  logic                     load_copy,
  input  logic [22:0]              load_length,
  input  logic                     base_valid,
  input  logic [21:0]              base_value,
  input  logic                     s1_valid,
  input  logic                     s1_start,
  input  logic [5:0]               s1_start_lane,
  input  logic [43:0]              s1_start_mask,
  input  logic                     force_capture,     // the next start needs this set two cycles from now
  input  logic                     force_set,
  output logic [1:0]               set_free,
  output logic                     capture_valid,
  output logic                     capture_set,
  output logic [63:0]              capture_word,

  // loop filter
  input  logic [1:0]               update_land,       // an update of the set's present burst, set A low
  input  logic [9:0]               update_gain_step,
  input  logic [10:0]              update_offset_step,
  input  logic [24:0]              update_base_step,
  input  logic [15:0]              update_slope_step,

  // fit
  input  logic [1:0]               fit_land,          // a fit of the set's present burst, set A low
  input  logic [11:0]              fit_gain,
  input  logic [9:0]               fit_offset,
  input  logic [11:0]              fit_slope,
  input  logic [32:0]              fit_base_step,
  input  logic                     fit_abandon,       // a solve for this set was dropped for a newer preamble
  input  logic                     fit_abandon_set,
  output logic                     gain_load_valid,   // a burst starts, its gain as the start word sees it
  output logic                     gain_load_set,
  output logic [11:0]              gain_load,
  output logic [23:0]              set_gain,          // set A low
  output logic [19:0]              set_offset,
  output logic [23:0]              set_slope,
  output logic [11:0]              set_level_low,
  output logic [11:0]              set_level_high,
  output logic [1:0]               set_rate,
  output logic [23:0]              set_time,
  output logic [1:0]               set_advance,
  output logic [1:0]               set_generation,    // flips at every capture

  // lane array, word in S1
  output logic [INFO_WIDTH-1:0]    s1_info,
  output logic [43:0]              lane_select,
  output logic [43:0]              lane_track,
  output logic [43:0]              lane_known,
  output logic [43:0]              lane_known_high,
  output logic [GROUPS*24-1:0]     broadcast_gain,
  output logic [GROUPS*20-1:0]     broadcast_offset,
  output logic [GROUPS*44-1:0]     broadcast_base,
  output logic [GROUPS*24-1:0]     broadcast_slope,
  output logic [GROUPS*12-1:0]     broadcast_level_low,
  output logic [GROUPS*12-1:0]     broadcast_level_high,
  output logic [GROUPS*14-1:0]     broadcast_level_sum
);

  localparam int LANES = 44;
  localparam logic [43:0] ALL_LANES = '1;
  localparam logic signed [11:0] TIME_LIMIT = 12'sd2003;
  localparam logic [3:0] DRAIN_CYCLES = 4'd11;

  // SET REGISTERS
  logic [11:0]        gain [2];
  logic signed [9:0]  offset [2];
  logic signed [21:0] base [2];
  logic signed [11:0] slope [2];
  logic signed [17:0] word_slope [2];      // 44 * slope, kept with the slope
  logic signed [5:0]  level_low [2];
  logic signed [5:0]  level_high [2];
  logic               rate [2];
  logic               fit_enable [2];
  logic [1:0]         preset [2];
  logic               copy [2];
  logic [23:0]        length [2];         // burst length less one word
  logic [3:0]         pattern [2];         // known decision is high, by lane modulo 4
  logic signed [11:0] time_zero [2];       // burst time of lane 0
  logic [23:0]        remaining [2];       // samples of the burst from lane 0 on
  logic [43:0]        end_mask [2];        // lanes before the burst's end
  logic [43:0]        window [2];          // lanes with burst time 0..63
  logic               preamble [2];        // time_zero below 64
  logic               owns_last_lane [2];  // lane 43 is inside the burst
  logic               ends_here [2];       // the burst ends in this word
  logic               busy [2];
  logic               active [2];
  logic               tracking [2];
  logic               fit_pending [2];
  logic               draining [2];
  logic [3:0]         drain_count [2];
  logic               mirror [2];          // also takes the other set's updates
  logic [15:0]        words [2];
  logic [15:0]        words_next [2];
  logic               generation [2];

  logic current_set;
  logic next_set;

  // WORD IN S1
  logic       start;
  logic       tag;
  logic [3:0] start_pattern;

  assign start = s1_valid & s1_start;
  assign tag = start ? next_set : current_set;
  assign start_pattern = known_pattern(s1_start_lane, rate[next_set]);

  logic [43:0] burst_mask;
  logic [43:0] known_mask;

  assign burst_mask = active[current_set] ? end_mask[current_set] & ((fit_enable[current_set] & preamble[current_set]) ? window[current_set] : ALL_LANES) : '0;
  assign known_mask = (fit_enable[current_set] & preamble[current_set]) ? window[current_set] : '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_control
    logic lane_current_set;
    logic lane_next_set;

    // Each lane keeps its own copy of the set registers, so that the select of its state muxes starts from a
    // local flop instead of a buffer tree across the array.
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        lane_current_set <= 1'b0;
        lane_next_set <= 1'b1;
      end else begin
        if (load_valid) begin
          lane_next_set <= load_set;
        end
        if (start) begin
          lane_current_set <= lane_next_set;
        end
      end
    end

    assign lane_select[lane] = s1_start_mask[lane] ? lane_next_set : lane_current_set;
    assign lane_track[lane] = s1_valid & (start ? s1_start_mask[lane] : burst_mask[lane]);
    assign lane_known[lane] = start ? fit_enable[next_set] & s1_start_mask[lane] : known_mask[lane];
    assign lane_known_high[lane] = start ? start_pattern[lane % 4] : pattern[current_set][lane % 4];
  end

  // Word information for the trees and the fit
  logic              word_valid;
  logic              word_update;
  logic              word_preamble;
  logic              word_first;
  logic              word_last;
  logic signed [7:0] word_time;
  logic              tracking_now;

  assign word_valid = start | (s1_valid & active[current_set]);
  assign tracking_now = start ? ~fit_enable[next_set] : tracking[current_set];
  assign word_update = word_valid & tracking_now & (preset[tag] != 2'd0);
  assign word_preamble = start ? fit_enable[next_set] : word_valid & fit_enable[current_set] & preamble[current_set];
  assign word_first = start & fit_enable[next_set];
  assign word_last = ~start & word_preamble & (time_zero[current_set] >= 12'sd20);
  assign word_time = start ? -8'(s1_start_lane) : 8'(time_zero[current_set]);

  assign s1_info = {generation[tag], word_time, word_last, word_first, word_preamble, preset[tag], word_update, tag, word_valid};

  // EVENTS PER SET
  logic       load_hit [2];
  logic       base_hit [2];
  logic       start_hit [2];
  logic       advance [2];
  logic       loop_hit [2];
  logic       fit_hit [2];
  logic       fit_own [2];
  logic       word_ends [2];
  logic       capture_due [2];
  logic       capture_forced [2];
  logic       capture_hit [2];
  logic       flush_hit [2];

  for (genvar set = 0; set < 2; set++) begin : set_events
    assign load_hit[set] = load_valid & (load_set == 1'(set));
    assign base_hit[set] = base_valid & (next_set == 1'(set));
    assign start_hit[set] = start & (next_set == 1'(set));
    assign advance[set] = start_hit[set] | (s1_valid & ~start & (current_set == 1'(set)) & active[set] & owns_last_lane[set]);
    assign loop_hit[set] = update_land[set] | (update_land[1 - set] & mirror[set]);
    assign fit_own[set] = fit_land[set];
    assign fit_hit[set] = fit_own[set] | (fit_land[1 - set] & mirror[set]);
    assign word_ends[set] = s1_valid & (current_set == 1'(set)) & active[set] & (start | ends_here[set]);

    // A start that needs this set two cycles from now takes it from a burst that still drains or waits for its
    // fit. Updates and a fit of that burst that land later are dropped by the generation.
    assign capture_forced[set] = force_capture & (force_set == 1'(set)) & busy[set] & (draining[set] | word_ends[set]);
    assign capture_due[set] = (draining[set] & (drain_count[set] == 4'd0) & ~fit_pending[set]) | capture_forced[set];
    assign flush_hit[set] = flush & busy[set] & ~active[set] & ~draining[set] & ~start_hit[set];
  end

  // One capture per cycle, set A first
  assign capture_hit[0] = capture_due[0];
  assign capture_hit[1] = capture_due[1] & ~capture_due[0];

  // TRACKED FIELDS, NEXT VALUES
  // A fit base step beyond 24 bits saturates the base toward its sign, because the base and the ramp together stay
  // below 2^22 in magnitude. The sums take the low 24 bits and the range check overrides them in parallel.
  logic [11:0]        gain_next [2];
  logic signed [9:0]  offset_next [2];
  logic [5:0][21:0]   base_candidate [2];  // ramp fit, ramp loop, ramp none, hold fit, hold loop, keep
  logic [5:0]         base_choice [2];     // one-hot, or none
  logic signed [11:0] slope_next [2];
  logic signed [17:0] word_slope_next [2];
  logic signed [23:0] fit_base_low;
  logic               fit_base_over;
  logic signed [21:0] fit_base_limit;
  logic signed [17:0] fit_word_slope;

  assign fit_base_low = fit_base_step[23:0];
  assign fit_base_over = (fit_base_step[32:23] != '0) & (fit_base_step[32:23] != '1);
  assign fit_base_limit = fit_base_step[32] ? -22'sd2097152 : 22'sd2097151;
  assign fit_word_slope = word_ramp(fit_slope);

  for (genvar set = 0; set < 2; set++) begin : set_next
    logic signed [13:0] gain_sum;
    logic signed [12:0] offset_sum;
    logic signed [16:0] slope_sum;
    logic signed [17:0] word_slope_sum;
    logic signed [17:0] word_slope_loop;
    logic signed [21:0] hold_loop;
    logic signed [21:0] hold_fit;
    logic signed [21:0] ramp_none;
    logic signed [21:0] ramp_loop;
    logic signed [21:0] ramp_fit;

    assign gain_sum = signed'({2'b00, gain[set]}) + 14'(signed'(update_gain_step));
    assign offset_sum = 13'(offset[set]) + 13'(signed'(update_offset_step));
    assign slope_sum = 17'(slope[set]) + 17'(signed'(update_slope_step));

    // Word ramp 44 * S follows the slope, from 44 * S + 44 * step unless the slope saturates
    assign word_slope_sum = word_slope[set] + word_ramp_step(update_slope_step);

    // The slope is out of range when its top six bits disagree
    always_comb begin
      word_slope_loop = word_slope_sum;
      if (slope_sum[16:11] != {6{slope_sum[16]}}) begin
        word_slope_loop = slope_sum[16] ? -18'sd90112 : 18'sd90068;
      end
    end

    // Base for every case of advance, loop step and fit step, so that the late selects only pick a finished sum
    assign hold_loop = add_saturate(26'(base[set]), 26'(signed'(update_base_step)));
    assign hold_fit = fit_base_over ? fit_base_limit : add_saturate(26'(base[set]), 26'(fit_base_low));
    assign ramp_none = add_saturate(26'(base[set]), 26'(word_slope[set]));
    assign ramp_loop = add_saturate(compress_sum(26'(base[set]), 26'(word_slope[set]), 26'(signed'(update_base_step))),
                                    compress_carry(26'(base[set]), 26'(word_slope[set]), 26'(signed'(update_base_step))));
    assign ramp_fit = fit_base_over ? fit_base_limit : add_saturate(compress_sum(26'(base[set]), 26'(word_slope[set]), 26'(fit_base_low)),
                                                                    compress_carry(26'(base[set]), 26'(word_slope[set]), 26'(fit_base_low)));

    // A landing fit gives absolute gain, offset and slope and wins over a loop update in the same cycle
    always_comb begin
      gain_next[set] = gain[set];
      offset_next[set] = offset[set];
      slope_next[set] = slope[set];
      word_slope_next[set] = word_slope[set];
      if (fit_hit[set]) begin
        gain_next[set] = fit_gain;
        offset_next[set] = fit_offset;
        slope_next[set] = fit_slope;
        word_slope_next[set] = fit_word_slope;
      end else if (loop_hit[set]) begin
        gain_next[set] = saturate_gain(gain_sum);
        offset_next[set] = saturate_offset(offset_sum);
        slope_next[set] = saturate_slope(slope_sum);
        word_slope_next[set] = word_slope_loop;
      end
    end

    // Candidates and their one-hot choice, picked in the register input
    assign base_candidate[set] = {ramp_fit, ramp_loop, ramp_none, hold_fit, hold_loop, base[set]};
    assign base_choice[set] = {advance[set] & fit_hit[set], advance[set] & ~fit_hit[set] & loop_hit[set],
                               advance[set] & ~fit_hit[set] & ~loop_hit[set], ~advance[set] & fit_hit[set],
                               ~advance[set] & ~fit_hit[set] & loop_hit[set], ~advance[set] & ~fit_hit[set] & ~loop_hit[set]};
  end

  // Register inputs: load, aligned base or copy from the other set, else the next values
  logic [11:0]        gain_input [2];
  logic signed [9:0]  offset_input [2];
  logic signed [21:0] base_input [2];
  logic signed [11:0] slope_input [2];
  logic signed [17:0] word_slope_input [2];
  logic signed [17:0] load_word_slope;

  assign load_word_slope = word_ramp(load_fields[27:16]);

  for (genvar set = 0; set < 2; set++) begin : set_input
    localparam int OTHER = 1 - set;

    always_comb begin
      gain_input[set] = gain_next[set];
      offset_input[set] = offset_next[set];
      slope_input[set] = slope_next[set];
      word_slope_input[set] = word_slope_next[set];
      if (rst) begin
        gain_input[set] = 12'd1024;
        offset_input[set] = '0;
        slope_input[set] = '0;
        word_slope_input[set] = '0;
      end else if (load_hit[set]) begin
        gain_input[set] = load_fields[63:52];
        offset_input[set] = load_fields[51:42];
        slope_input[set] = load_fields[27:16];
        word_slope_input[set] = load_word_slope;
      end else if (base_hit[set] & copy[set]) begin
        gain_input[set] = gain_next[OTHER];
        offset_input[set] = offset_next[OTHER];
        slope_input[set] = slope_next[OTHER];
        word_slope_input[set] = word_slope_next[OTHER];
      end
    end

    // The base goes through one AND-OR level from its finished candidates, with the same priority as above
    logic       take_own;
    logic       take_other;
    logic       take_value;
    logic [21:0] base_picked;

    assign take_own = ~rst & (load_hit[set] | ~base_hit[set]);
    assign take_other = ~rst & ~load_hit[set] & base_hit[set] & copy[set];
    assign take_value = ~rst & ~load_hit[set] & base_hit[set] & ~copy[set];

    always_comb begin
      base_picked = {22{take_value}} & base_value;
      for (int choice = 0; choice < 6; choice++) begin
        base_picked = base_picked | ({22{take_own & base_choice[set][choice]}} & base_candidate[set][choice])
                                  | ({22{take_other & base_choice[OTHER][choice]}} & base_candidate[OTHER][choice]);
      end
    end

    assign base_input[set] = base_picked;
  end

  // MASTER REGISTERS
  // The master feeds the update adders and the capture, the copies below feed the lanes. Synthesis reads a register
  // array as a memory, which the keep attribute does not reach, and merged each set's master into a copy, whose
  // register then drove both and was placed between them. Each set's master is therefore a kept register of its own.
  for (genvar set = 0; set < 2; set++) begin : set_master
    logic [11:0]        gain_q;
    logic signed [9:0]  offset_q;
    logic signed [21:0] base_q;
    logic signed [11:0] slope_q;
    logic signed [17:0] word_slope_q;

    (* keep *) always_ff @(posedge clk) begin
      gain_q <= gain_input[set];
      offset_q <= offset_input[set];
      base_q <= base_input[set];
      slope_q <= slope_input[set];
      word_slope_q <= word_slope_input[set];
    end

    assign gain[set] = gain_q;
    assign offset[set] = offset_q;
    assign base[set] = base_q;
    assign slope[set] = slope_q;
    assign word_slope[set] = word_slope_q;
  end

  // BROADCAST REGISTERS
  // One copy per lane group, loaded like the master so the lanes see the same state. Synthesis merges registers
  // with equal inputs, so the copies read in S1 and S2 carry the keep attribute. The levels, read in S5, may merge.
  // The levels are taken from the master at the start word, because a set can be loaded while the last words of its
  // cut burst are still on their way to S5.
  for (genvar group = 0; group < GROUPS; group++) begin : broadcast
    logic [23:0] broadcast_gain_copy;
    logic [19:0] broadcast_offset_copy;
    logic [43:0] broadcast_base_copy;
    logic [23:0] broadcast_slope_copy;
    logic [11:0] broadcast_level_low_copy;
    logic [11:0] broadcast_level_high_copy;
    logic [13:0] broadcast_level_sum_copy;

    (* keep *) always_ff @(posedge clk) begin
      broadcast_gain_copy <= {gain_input[1], gain_input[0]};
      broadcast_offset_copy <= {offset_input[1], offset_input[0]};
      broadcast_base_copy <= {base_input[1], base_input[0]};
      broadcast_slope_copy <= {slope_input[1], slope_input[0]};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        broadcast_level_low_copy <= {-6'sd16, -6'sd16};
        broadcast_level_high_copy <= {6'sd16, 6'sd16};
        broadcast_level_sum_copy <= '0;
      end else begin
        if (start_hit[0]) begin
          broadcast_level_low_copy[5:0] <= level_low[0];
          broadcast_level_high_copy[5:0] <= level_high[0];
          broadcast_level_sum_copy[6:0] <= 7'(level_low[0]) + 7'(level_high[0]);
        end
        if (start_hit[1]) begin
          broadcast_level_low_copy[11:6] <= level_low[1];
          broadcast_level_high_copy[11:6] <= level_high[1];
          broadcast_level_sum_copy[13:7] <= 7'(level_low[1]) + 7'(level_high[1]);
        end
      end
    end

    assign broadcast_gain[group*24 +: 24] = broadcast_gain_copy;
    assign broadcast_offset[group*20 +: 20] = broadcast_offset_copy;
    assign broadcast_base[group*44 +: 44] = broadcast_base_copy;
    assign broadcast_slope[group*24 +: 24] = broadcast_slope_copy;
    assign broadcast_level_low[group*12 +: 12] = broadcast_level_low_copy;
    assign broadcast_level_high[group*12 +: 12] = broadcast_level_high_copy;
    assign broadcast_level_sum[group*14 +: 14] = broadcast_level_sum_copy;
  end

  // BURST POSITION
  // In the start word the time of lane 0 is -start_lane, so the next time is 44 - start_lane, the preamble window
  // ends at lane 20 + start_lane and the remaining samples are the length less 44 plus the start lane.
  for (genvar set = 0; set < 2; set++) begin : set_position
    logic signed [11:0] time_running;
    logic [23:0]        remaining_running;
    logic signed [12:0] window_limit;
    logic [23:0]        remaining_start;

    assign time_running = (time_zero[set] < TIME_LIMIT) ? time_zero[set] + 12'sd44 : time_zero[set];
    assign remaining_running = remaining[set] - 24'd44;
    assign window_limit = 13'sd64 - 13'(time_running);
    assign remaining_start = length[set] + 24'(s1_start_lane);

    always_ff @(posedge clk) begin
      if (rst) begin
        time_zero[set] <= '0;
        remaining[set] <= '0;
        end_mask[set] <= '0;
        window[set] <= '0;
        preamble[set] <= 1'b0;
        owns_last_lane[set] <= 1'b0;
        ends_here[set] <= 1'b0;
      end else if (start_hit[set]) begin
        time_zero[set] <= 12'sd44 - 12'(s1_start_lane);
        remaining[set] <= remaining_start;
        end_mask[set] <= lanes_below(remaining_start);
        window[set] <= lanes_below(24'(s1_start_lane) + 24'd20);
        preamble[set] <= 1'b1;
        owns_last_lane[set] <= remaining_start >= 24'd44;
        ends_here[set] <= remaining_start <= 24'd44;
      end else if (advance[set]) begin
        time_zero[set] <= time_running;
        remaining[set] <= remaining_running;
        end_mask[set] <= lanes_below(remaining_running);
        window[set] <= (window_limit > 13'sd0) ? lanes_below(24'(window_limit)) : '0;
        preamble[set] <= time_running < 12'sd64;
        owns_last_lane[set] <= remaining_running >= 24'd44;
        ends_here[set] <= remaining_running <= 24'd44;
      end
    end
  end

  // WORD COUNT
  // A forced capture can fall on the cutting start word, so the capture takes the count with that word in it
  for (genvar set = 0; set < 2; set++) begin : set_words
    always_comb begin
      words_next[set] = words[set];
      if (load_hit[set]) begin
        words_next[set] = '0;
      end
      if (start_hit[set]) begin
        words_next[set] = 16'd1;
      end else if (s1_valid & (current_set == 1'(set)) & active[set] & ~(start & (s1_start_lane == 6'd0)) & (words[set] != 16'hffff)) begin
        words_next[set] = words[set] + 16'd1;
      end
    end
  end

  // BURST CONTROL
  for (genvar set = 0; set < 2; set++) begin : set_control
    localparam int OTHER = 1 - set;

    always_ff @(posedge clk) begin
      if (rst) begin
        level_low[set] <= -6'sd16;
        level_high[set] <= 6'sd16;
        rate[set] <= 1'b0;
        fit_enable[set] <= 1'b0;
        preset[set] <= '0;
        copy[set] <= 1'b0;
        length[set] <= '0;
        pattern[set] <= '0;
        busy[set] <= 1'b0;
        active[set] <= 1'b0;
        tracking[set] <= 1'b0;
        fit_pending[set] <= 1'b0;
        draining[set] <= 1'b0;
        drain_count[set] <= '0;
        mirror[set] <= 1'b0;
        words[set] <= '0;
        generation[set] <= 1'b0;
      end else begin
        if (load_hit[set]) begin
          level_low[set] <= load_fields[15:10];
          level_high[set] <= load_fields[9:4];
          rate[set] <= load_fields[3];
          fit_enable[set] <= load_fields[2];
          preset[set] <= load_fields[1:0];
          copy[set] <= load_copy;
          length[set] <= 24'(load_length) - 24'd44;
          busy[set] <= 1'b1;
          tracking[set] <= 1'b0;
          fit_pending[set] <= 1'b0;
          draining[set] <= 1'b0;
          mirror[set] <= 1'b0;
        end

        // The copy is decided at the load, but its source may be captured before the start word. Its updates are
        // over then, and a mirror left on would take those of the next burst loaded into that set.
        if (base_hit[set] & copy[set]) begin
          mirror[set] <= busy[OTHER];
        end

        if (start_hit[set]) begin
          active[set] <= 1'b1;
          pattern[set] <= start_pattern;
          tracking[set] <= ~fit_enable[set];
        end
        words[set] <= words_next[set];

        if (word_ends[set]) begin
          active[set] <= 1'b0;
          draining[set] <= 1'b1;
          drain_count[set] <= DRAIN_CYCLES;
        end else if (draining[set] & (drain_count[set] != 4'd0)) begin
          drain_count[set] <= drain_count[set] - 4'd1;
        end

        if (word_last & (tag == 1'(set))) begin
          fit_pending[set] <= 1'b1;
        end

        if (fit_own[set]) begin
          tracking[set] <= 1'b1;
          fit_pending[set] <= 1'b0;
        end

        if (fit_abandon & (fit_abandon_set == 1'(set))) begin
          fit_pending[set] <= 1'b0;
        end

        if (capture_hit[set] | flush_hit[set]) begin
          busy[set] <= 1'b0;
          draining[set] <= 1'b0;
          fit_pending[set] <= 1'b0;
        end

        if (capture_hit[set]) begin
          generation[set] <= ~generation[set];
        end

        if (capture_hit[OTHER]) begin
          mirror[set] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_set <= 1'b0;
      next_set <= 1'b1;
    end else begin
      if (load_valid) begin
        next_set <= load_set;
      end
      if (start) begin
        current_set <= next_set;
      end
    end
  end

  // CAPTURE
  logic               capture_select;
  logic signed [13:0] capture_base;

  assign capture_select = capture_hit[1];
  assign capture_base = saturate_record_base(base[capture_select] >>> 8);

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      capture_set <= 1'b0;
      capture_word <= '0;
    end else begin
      capture_valid <= capture_hit[0] | capture_hit[1];
      capture_set <= capture_select;
      capture_word <= {gain[capture_select], offset[capture_select], capture_base, slope[capture_select], words_next[capture_select]};
    end
  end

  // A set is free when it holds no burst and no longer corrects the lanes between bursts
  assign set_free[0] = ~busy[0] & (current_set != 1'b0);
  assign set_free[1] = ~busy[1] & (current_set != 1'b1);

  // FIT VIEW
  assign gain_load_valid = start;
  assign gain_load_set = next_set;
  assign gain_load = gain[next_set];

  assign set_gain = {gain[1], gain[0]};
  assign set_offset = {offset[1], offset[0]};
  assign set_slope = {slope[1], slope[0]};
  assign set_level_low = {level_low[1], level_low[0]};
  assign set_level_high = {level_high[1], level_high[0]};
  assign set_rate = {rate[1], rate[0]};
  assign set_time = {time_zero[1], time_zero[0]};
  assign set_advance = {advance[1], advance[0]};
  assign set_generation = {generation[1], generation[0]};

  // HELPERS
  // Rate 0 is high on even burst times, rate 1 on even pairs; the first lane's time is -start_lane
  function automatic logic [3:0] known_pattern(input logic [5:0] first_lane, input logic pair_rate);
    logic [1:0] phase;
    logic [1:0] lane_time;
    logic [3:0] high;
    phase = 2'(-first_lane);
    for (int residue = 0; residue < 4; residue++) begin
      lane_time = phase + 2'(residue);
      high[residue] = pair_rate ? ~lane_time[1] : ~lane_time[0];
    end
    return high;
  endfunction

  function automatic logic signed [17:0] word_ramp(input logic signed [11:0] slope_value);
    return (18'(slope_value) <<< 5) + (18'(slope_value) <<< 3) + (18'(slope_value) <<< 2);
  endfunction

  // Modulo 2^18, exact while the slope stays in range
  function automatic logic signed [17:0] word_ramp_step(input logic signed [15:0] step);
    return (18'(step) <<< 5) + (18'(step) <<< 3) + (18'(step) <<< 2);
  endfunction

  // 3:2 compressor
  function automatic logic [25:0] compress_sum(input logic [25:0] first, input logic [25:0] second, input logic [25:0] third);
    return first ^ second ^ third;
  endfunction

  function automatic logic [25:0] compress_carry(input logic [25:0] first, input logic [25:0] second, input logic [25:0] third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Sum of two 26-bit operands saturated to 22 bits. The high 14 bits are formed for both carries from the low 12
  // bits, each with its own range check, so the low carry only picks a finished result.
  function automatic logic signed [21:0] add_saturate(input logic [25:0] first, input logic [25:0] second);
    logic [12:0] low;
    logic [13:0] high_plain;
    logic [13:0] high_carried;
    logic        over_plain;
    logic        over_carried;
    logic [13:0] high;
    logic        over;
    low = {1'b0, first[11:0]} + {1'b0, second[11:0]};
    high_plain = first[25:12] + second[25:12];
    high_carried = first[25:12] + second[25:12] + 14'd1;
    over_plain = high_plain[13:9] != {5{high_plain[13]}};
    over_carried = high_carried[13:9] != {5{high_carried[13]}};
    high = low[12] ? high_carried : high_plain;
    over = low[12] ? over_carried : over_plain;
    if (over) begin
      return high[13] ? -22'sd2097152 : 22'sd2097151;
    end
    return {high[9:0], low[11:0]};
  endfunction

  function automatic logic [43:0] lanes_below(input logic [23:0] count);
    logic [43:0] mask;
    for (int lane = 0; lane < 44; lane++) begin
      mask[lane] = count > 24'(lane);
    end
    return mask;
  endfunction

  // Range checks on the top bits, the same as comparisons with the limits
  function automatic logic [11:0] saturate_gain(input logic signed [13:0] value);
    if (value[13]) begin
      return 12'd0;
    end
    if (value[12]) begin
      return 12'd4095;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [9:0] saturate_offset(input logic signed [12:0] value);
    if (value[12:9] != {4{value[12]}}) begin
      return value[12] ? -10'sd512 : 10'sd511;
    end
    return value[9:0];
  endfunction

  function automatic logic signed [11:0] saturate_slope(input logic signed [16:0] value);
    if (value[16:11] != {6{value[16]}}) begin
      return value[16] ? -12'sd2048 : 12'sd2047;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [13:0] saturate_record_base(input logic signed [21:0] value);
    if (value > 22'sd8191) begin
      return 14'sd8191;
    end
    if (value < -22'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

endmodule
