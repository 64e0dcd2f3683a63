// Drives the lane array and release 1.3's lane array with the same inputs and compares every output bit.
module lane_equivalence;

  localparam int GROUPS = 4;
  localparam int LANES = 44;
  localparam int GROUP_LANES = 11;
  localparam int WARMUP = 6;
  localparam int SWEEP_STEPS = 768;            // 4 ranges x 32 residues x 6 words per gain quad
  localparam int SWEEP_CYCLES = 1024 * SWEEP_STEPS;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic                 s1_valid;
  logic [263:0]         s1_data;
  logic [15:0]          s1_info;
  logic [43:0]          lane_select;
  logic [43:0]          lane_track;
  logic [43:0]          lane_known;
  logic [43:0]          lane_known_high;
  logic [GROUPS*24-1:0] broadcast_gain;
  logic [GROUPS*20-1:0] broadcast_offset;
  logic [GROUPS*44-1:0] broadcast_base;
  logic [GROUPS*24-1:0] broadcast_slope;
  logic [GROUPS*12-1:0] broadcast_level_low;
  logic [GROUPS*12-1:0] broadcast_level_high;
  logic [GROUPS*14-1:0] broadcast_level_sum;

  logic                 new_valid, old_valid;
  logic [263:0]         new_data, old_data;
  logic [15:0]          new_info, old_info;
  logic [44*13-1:0]     new_error, old_error;
  logic [43:0]          new_decision_high, old_decision_high;
  logic [43:0]          new_track, old_track;

  kbmr_lane_array dut (
    .clk, .rst, .s1_valid, .s1_data, .s1_info, .lane_select, .lane_track, .lane_known, .lane_known_high,
    .broadcast_gain, .broadcast_offset, .broadcast_base, .broadcast_slope, .broadcast_level_low,
    .broadcast_level_high, .broadcast_level_sum,
    .s5_valid (new_valid), .s5_data (new_data), .s5_info (new_info), .s5_error (new_error),
    .s5_decision_high (new_decision_high), .s5_track (new_track)
  );

  kbmr_lane_array_release reference (
    .clk, .rst, .s1_valid, .s1_data, .s1_info, .lane_select, .lane_track, .lane_known, .lane_known_high,
    .broadcast_gain, .broadcast_offset, .broadcast_base, .broadcast_slope, .broadcast_level_low,
    .broadcast_level_high, .broadcast_level_sum,
    .s5_valid (old_valid), .s5_data (old_data), .s5_info (old_info), .s5_error (old_error),
    .s5_decision_high (old_decision_high), .s5_track (old_track)
  );

  always #1 clk = ~clk;

  // STIMULUS
  function automatic logic [31:0] extreme(input int width);
    case ($urandom_range(7))
      0: return 32'(1) << (width - 1);                     // most negative
      1: return (32'(1) << (width - 1)) - 1;               // most positive
      2: return '0;
      3: return '1;
      default: return $urandom;
    endcase
  endfunction

  // Every gain meets every difference from -2048 to 2047 in the sweep. Group g takes gain 4i + g in both sets,
  // the slope is zero, and the eleven lanes of a group step through all 64 samples in six words, so each lane's
  // difference is 32 * sample - c for the group's c = O + (Bi >>> 11).
  task automatic sweep_word(input int cycle);
    int quad = cycle / SWEEP_STEPS;
    int step = cycle % SWEEP_STEPS;
    int ranges [4] = '{-33, -1, 31, 32};
    int c = 32 * ranges[step / 192] + (step / 6) % 32;
    int word = step % 6;
    int offset = c / 2;
    int ramp;
    if (offset > 511) offset = 511;
    if (offset < -512) offset = -512;
    ramp = c - offset;
    for (int group = 0; group < GROUPS; group++) begin
      logic [11:0] gain = 12'(4 * quad + group);
      logic [9:0] offset_bits = 10'(offset);
      logic [21:0] base_bits = {11'(ramp), 11'($urandom)};
      broadcast_gain[group*24 +: 24] = {gain, gain};
      broadcast_offset[group*20 +: 20] = {offset_bits, offset_bits};
      broadcast_base[group*44 +: 44] = {base_bits, base_bits};
      broadcast_slope[group*24 +: 24] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      s1_data[lane*6 +: 6] = 6'(word * GROUP_LANES + lane % GROUP_LANES);
    end
  endtask

  task automatic random_word();
    for (int group = 0; group < GROUPS; group++) begin
      for (int set = 0; set < 2; set++) begin
        broadcast_gain[group*24 + set*12 +: 12] = 12'(extreme(12));
        broadcast_offset[group*20 + set*10 +: 10] = 10'(extreme(10));
        broadcast_base[group*44 + set*22 +: 22] = 22'(extreme(22));
        broadcast_slope[group*24 + set*12 +: 12] = 12'(extreme(12));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      s1_data[lane*6 +: 6] = 6'(extreme(6));
    end
  endtask

  task automatic common_fields();
    s1_valid = 1'($urandom);
    s1_info = 16'($urandom);
    lane_select = {12'($urandom), $urandom};
    lane_track = {12'($urandom), $urandom};
    lane_known = {12'($urandom), $urandom} & {12'($urandom), $urandom};
    lane_known_high = {12'($urandom), $urandom};
    for (int group = 0; group < GROUPS; group++) begin
      broadcast_level_low[group*12 +: 12] = 12'($urandom);
      broadcast_level_high[group*12 +: 12] = 12'($urandom);
      broadcast_level_sum[group*14 +: 14] = 14'(extreme(14));
    end
  endtask

  // PAIRS SEEN
  // Counts the gain and difference pairs that reach the reference's multiply during the sweep, which must be all
  // 2^24. Both arrays see the same words, so the lane array multiplies the same pairs.
  bit pair_seen [1 << 24];
  int pairs = 0;
  bit sweeping = 1'b0;

  for (genvar lane = 0; lane < LANES; lane++) begin : pair_count
    always @(posedge clk) begin
      if (sweeping) begin
        automatic int pair = {reference.lane_slice[lane].s3_gain, reference.lane_slice[lane].s3_difference};
        if (!pair_seen[pair]) begin
          pair_seen[pair] = 1'b1;
          pairs++;
        end
      end
    end
  end

  // COMPARISON
  int random_cycles;
  int cycles = 0;
  int compared = 0;
  int mismatches = 0;

  initial begin
    if (!$value$plusargs("random_cycles=%d", random_cycles)) random_cycles = 1000000;
    void'($urandom(20261223));
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < SWEEP_CYCLES + random_cycles + WARMUP; cycle++) begin
      @(negedge clk);
      if (cycle >= WARMUP) begin
        compared++;
        if ({new_valid, new_data, new_info, new_error, new_decision_high, new_track} !==
            {old_valid, old_data, old_info, old_error, old_decision_high, old_track}) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("LANE_EQUIV mismatch cycle %0d data %h reference %h error %h reference %h", cycle, new_data,
                     old_data, new_error, old_error);
          end
        end
      end
      sweeping = cycle >= 2 && cycle < SWEEP_CYCLES + 2;
      common_fields();
      if (cycle < SWEEP_CYCLES) sweep_word(cycle);
      else random_word();
      cycles++;
    end
    $display("LANE_EQUIV sweep %0d random %0d compared %0d mismatches %0d pairs %0d", SWEEP_CYCLES, random_cycles,
             compared, mismatches, pairs);
    $finish;
  end

endmodule
