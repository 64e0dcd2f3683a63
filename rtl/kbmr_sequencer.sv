// Burst sequencer that takes recalls, places their starts against the frame marks and returns completions.
module kbmr_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_reset_active,
  input  logic        s0_valid,
  input  logic        s0_frame,
  input  logic [5:0]  s0_frame_lane,
  input  logic [4:0]  s0_frame_num,
  input  logic        port_valid,        // the word two cycles ahead of S0
  input  logic        port_frame,
  input  logic [5:0]  port_frame_lane,
  input  logic [4:0]  port_frame_num,
  input  logic        ahead_valid,       // the word one cycle ahead of S0
  input  logic        ahead_frame,
  input  logic [5:0]  ahead_frame_lane,
  input  logic [4:0]  ahead_frame_num,
  input  logic        recall_empty,
  input  logic [63:0] recall_head_a,
  input  logic [63:0] recall_head_b,
  output logic        recall_pop,
  input  logic        return_full,
  output logic        return_push,
  output logic [75:0] return_entry,
  output logic        load_valid,
  output logic        load_set,
  output logic        set_flush,
  output logic [63:0] load_fields,
  output logic        load_copy,
  output logic [22:0] load_length,
  output logic        base_valid,
  output logic [21:0] base_value,
  output logic        s1_start,
  output logic [5:0]  s1_start_lane,
  output logic [43:0] s1_start_mask,
  output logic [9:0]  s1_onu_id,
  input  logic [1:0]  set_free,
  output logic        force_capture,
  output logic        force_set,
  input  logic        capture_valid,
  input  logic        capture_set,
  input  logic [63:0] capture_word
);

  logic clear;

  // TIME BASE
  logic        mark_now;
  logic        mark_seen;
  logic [4:0]  frame_now;
  logic [5:0]  mark_lane;
  logic [19:0] mark_word;
  logic [19:0] word_count;

  kbmr_time_base u_time_base (
    .clk             (clk),
    .rst             (rst),
    .s0_valid        (s0_valid),
    .s0_frame        (s0_frame),
    .s0_frame_lane   (s0_frame_lane),
    .s0_frame_num    (s0_frame_num),
    .mark_now        (mark_now),
    .mark_seen       (mark_seen),
    .frame_now       (frame_now),
    .mark_lane       (mark_lane),
    .mark_word       (mark_word),
    .word_count      (word_count)
  );

  // RECALL AT THE HEAD
  logic [9:0]  head_onu;
  logic [4:0]  head_frame;
  logic [17:0] head_quotient;
  logic [5:0]  head_remainder;
  logic [21:0] head_length;
  logic        head_forwarded;
  logic [3:0]  head_distance;
  logic        take;

  // LATE-GRANT FILTER
  logic [19:0] late_limit;                     // words since the stored mark, plus two
  logic [19:0] late_limit_carry;               // the same less one
  logic [4:0]  filter_frame_delta;
  logic        filter_carry;
  logic        filter_word_late;
  logic [3:0]  filter_source_index;
  logic        filter_source_decided;
  logic        filter_behind_scheduled;
  logic        filter_slot_free;
  logic        filter_late;
  logic        filter_pop;
  logic        filter_drop;
  logic        filter_source_filled;
  logic        filter_source_set;
  logic [47:0] filter_source_fields;
  logic        late_read_filled;
  logic        late_read_set;
  logic [47:0] late_read_fields;

  // GRANT HELD BY THE SEQUENCER
  logic        grant_valid;
  logic        grant_aged;
  logic [9:0]  grant_onu;
  logic [4:0]  grant_frame;
  logic [17:0] grant_quotient;
  logic        quotient_zero;
  logic        quotient_one;
  logic [5:0]  grant_remainder;
  logic [5:0]  remainder_wrap;
  logic [6:0]  carry_limit;
  logic [21:0] grant_length;
  logic [3:0]  grant_slot;
  logic [15:0] grant_config;
  logic [47:0] grant_fields;

  // SOURCE OF THE TRACKED FIELDS
  logic [3:0]  source_index;
  logic        source_recalled;
  logic        ring_read_filled;
  logic        ring_read_set;
  logic        drop_source_filled;
  logic        drop_source_set;
  logic [47:0] drop_source_fields;
  logic [47:0] ring_read_fields;
  logic        source_filled;
  logic [47:0] source_fields;

  // LOAD
  logic        load_target;
  logic        load_now;
  logic        loaded;
  logic        settled;
  logic        last_started_set;
  logic        flush_wanted;

  // ALIGNED BASE
  logic signed [23:0] record_base;
  logic [21:0]        base_mark;
  logic [21:0]        base_placed;

  // PLACEMENT
  logic [19:0] target_plain;
  logic [19:0] target_carry;
  logic        evaluate;
  logic [4:0]  frame_delta;
  logic        frame_current;
  logic        frame_ahead;
  logic        mark_carry;
  logic [5:0]  mark_start_lane;
  logic        at_mark;
  logic        mark_in_word;
  logic        place_at_mark;
  logic        place_stored;
  logic        stored_carry;
  logic [5:0]  stored_start_lane;
  logic [19:0] stored_target;
  logic        checking;
  logic        placed;
  logic        match;
  logic [19:0] target;
  logic [5:0]  placed_lane;
  logic [19:0] check_distance;
  logic        check_late;
  logic        behind_late;
  logic        mark_late;
  logic        fire_now;
  logic        fire_hit;
  logic        hit_late;
  logic        fire;
  logic        drop_request;
  logic        drop_pending;

  // START PIPELINE
  logic        start_first;
  logic [5:0]  start_first_lane;
  logic [9:0]  start_first_onu;

  assign clear = rst | core_reset_active;

  // TAKE FROM THE RECALL FIFO
  assign head_onu = recall_head_b[63:54];
  assign head_frame = recall_head_b[53:49];
  assign head_quotient = recall_head_b[48:31];
  assign head_remainder = recall_head_b[30:25];
  assign head_length = recall_head_b[24:3];
  assign head_forwarded = (recall_head_b[2:0] != 3'd0);

  // A forwarded recall carries its distance in the low bits of the tracked fields, which it takes from the ring
  assign head_distance = head_forwarded ? recall_head_a[19:16] : 4'd0;

  logic ring_alloc_ready;
  logic [3:0] ring_alloc_index;

  assign take = ~clear & ~grant_valid & ~filter_pop & ~recall_empty & ring_alloc_ready;
  assign recall_pop = take | filter_drop;

  always_ff @(posedge clk) begin
    if (take) begin
      grant_onu <= head_onu;
      grant_frame <= head_frame;
      grant_quotient <= head_quotient;
      quotient_zero <= (head_quotient == 18'd0);
      quotient_one <= (head_quotient == 18'd1);
      grant_remainder <= head_remainder;
      remainder_wrap <= head_remainder + 6'd20;
      carry_limit <= 7'd44 - 7'(head_remainder);
      grant_length <= head_length;
      grant_slot <= ring_alloc_index;
      grant_config <= recall_head_a[15:0];
      grant_fields <= recall_head_a[63:16];
      source_index <= ring_alloc_index - head_distance;
      source_recalled <= ~head_forwarded;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      grant_valid <= 1'b0;
      grant_aged <= 1'b0;
    end else begin
      grant_aged <= grant_valid & ~take;
      if (take) begin
        grant_valid <= 1'b1;
      end else if (fire || drop_pending) begin
        grant_valid <= 1'b0;
      end
    end
  end

  // LATE-GRANT FILTER
  // While the held grant is placed or waits for its frame, a head grant that the window compare would drop is
  // dropped in the next cycle without being taken. It takes its ring slot in recall order and stores its source
  // there, so it must wait while that source is the held grant's own slot, which is decided only at its start or
  // drop. It also waits while the slot to take is the held grant's source, which that grant reads until it leaves.
  // Behind a held grant that is itself late the filter stays off, so that a run of late grants keeps one completion
  // in three cycles, which the report queue drains.
  // A head start word is late when quotient + carry < words since the mark + 2. Both limits are kept as counters
  // so that the compare, which follows the register file's slow read, needs no adder.
  always_ff @(posedge clk) begin
    if (rst || mark_now) begin
      late_limit <= 20'd2 + 20'(s0_valid);
      late_limit_carry <= 20'd1 + 20'(s0_valid);
    end else begin
      late_limit <= late_limit + 20'(s0_valid);
      late_limit_carry <= late_limit_carry + 20'(s0_valid);
    end
  end

  assign filter_frame_delta = head_frame - frame_now;
  assign filter_carry = ({1'b0, mark_lane} >= 7'd44 - 7'(head_remainder));

  // The compares follow the register file's 240 ps read, which synthesis does not see
  logic late_by_limit;
  logic late_by_limit_carry;

  kbmr_less_than u_late_by_limit (
    .a         (20'(head_quotient)),
    .b         (late_limit),
    .less_than (late_by_limit)
  );

  kbmr_less_than u_late_by_limit_carry (
    .a         (20'(head_quotient)),
    .b         (late_limit_carry),
    .less_than (late_by_limit_carry)
  );

  assign filter_word_late = filter_carry ? late_by_limit_carry : late_by_limit;
  assign filter_source_index = ring_alloc_index - head_distance;
  assign filter_source_decided = ~head_forwarded | (filter_source_index != grant_slot);
  assign filter_behind_scheduled = (grant_valid & placed) | (evaluate & frame_ahead);
  assign filter_slot_free = source_recalled | (ring_alloc_index != source_index);
  assign filter_late = ~clear & filter_behind_scheduled & ~filter_pop & ~recall_empty & ring_alloc_ready & mark_seen
                       & ~mark_now & filter_source_decided & filter_slot_free
                       & (filter_frame_delta[4] | ((filter_frame_delta == 5'd0) & filter_word_late));
  assign filter_drop = filter_pop & ~clear & ~recall_empty;

  always_ff @(posedge clk) begin
    if (clear) begin
      filter_pop <= 1'b0;
    end else begin
      filter_pop <= filter_late;
    end
  end

  always_ff @(posedge clk) begin
    filter_source_filled <= ~head_forwarded | late_read_filled;
    filter_source_set <= late_read_set;
    filter_source_fields <= head_forwarded ? late_read_fields : recall_head_a[63:16];
  end

  // SOURCE
  // The source slot is fixed when the recall is taken and read live, so a capture that fills it is seen at once
  assign source_filled = source_recalled | ring_read_filled;
  assign source_fields = source_recalled ? grant_fields : ring_read_fields;

  // A dropped recall's slot takes its source as it stood in the cycle of the decision
  always_ff @(posedge clk) begin
    drop_source_filled <= source_filled;
    drop_source_set <= ring_read_set;
    drop_source_fields <= source_fields;
  end

  // LOAD
  // A source that still waits for a set is copied from the other set at the start word. It cannot wait for the
  // target set, because a free set has been captured and its capture has filled every slot that waited for it.
  assign load_target = ~last_started_set;
  assign load_now = ~clear & grant_valid & ~loaded & set_free[load_target] & ~drop_pending & ~flush_wanted & ~set_flush;

  always_ff @(posedge clk) begin
    if (clear || take) begin
      loaded <= 1'b0;
      settled <= 1'b0;
    end else begin
      settled <= grant_aged;
      if (load_now) begin
        loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
      load_set <= 1'b0;
      load_fields <= '0;
      load_copy <= 1'b0;
      load_length <= '0;
    end else begin
      load_valid <= load_now;
      if (load_now) begin
        load_set <= load_target;
        load_fields <= {source_fields, grant_config};
        load_copy <= ~source_filled;
        load_length <= 23'(grant_length);
      end
    end
  end

  // ALIGNED BASE
  // (B << 8) - lane * S from radix-4 digits of the lane and a carry-save sum, so that no multiplier is on the path
  function automatic logic signed [23:0] slope_multiple(input logic [1:0] digit, input logic signed [11:0] slope,
                                                        input logic signed [13:0] slope_3);
    case (digit)
      2'd0: slope_multiple = '0;
      2'd1: slope_multiple = 24'(slope);
      2'd2: slope_multiple = 24'(slope) <<< 1;
      default: slope_multiple = 24'(slope_3);
    endcase
  endfunction

  // The value passed in carries +3, which completes the negation of the three inverted partial products
  function automatic logic signed [23:0] minus_lane_slope(input logic signed [23:0] value_plus_3, input logic [5:0] lane,
                                                          input logic signed [11:0] slope, input logic signed [13:0] slope_3);
    logic [23:0] partial [3];
    logic [23:0] first_sum;
    logic [23:0] first_carry;
    logic [23:0] second_sum;
    logic [23:0] second_carry;
    partial[0] = ~slope_multiple(lane[1:0], slope, slope_3);
    partial[1] = ~(slope_multiple(lane[3:2], slope, slope_3) <<< 2);
    partial[2] = ~(slope_multiple(lane[5:4], slope, slope_3) <<< 4);
    first_sum = value_plus_3 ^ partial[0] ^ partial[1];
    first_carry = ((value_plus_3 & partial[0]) | (value_plus_3 & partial[1]) | (partial[0] & partial[1])) << 1;
    second_sum = first_sum ^ first_carry ^ partial[2];
    second_carry = ((first_sum & first_carry) | (first_sum & partial[2]) | (first_carry & partial[2])) << 1;
    minus_lane_slope = second_sum + second_carry;
  endfunction

  function automatic logic [21:0] saturate_base(input logic signed [23:0] value);
    if (value[23:21] == 3'b000 || value[23:21] == 3'b111) begin
      saturate_base = value[21:0];
    end else if (value[23]) begin
      saturate_base = 22'h200000;
    end else begin
      saturate_base = 22'h1fffff;
    end
  endfunction

  // 3:2 compressor
  function automatic logic [23:0] compress_sum(input logic [23:0] first, input logic [23:0] second, input logic [23:0] third);
    return first ^ second ^ third;
  endfunction

  function automatic logic [23:0] compress_carry(input logic [23:0] first, input logic [23:0] second, input logic [23:0] third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // (B << 8) - (remainder + lane) * S for a start in the mark word, with +6 in the value passed in for the six
  // inverted rows. The remainder's rows are summed while the lane's are selected, so the mark lane passes one more
  // carry-save row than a single lane would.
  function automatic logic signed [23:0] minus_mark_slope(input logic signed [23:0] value_plus_6,
                                                          input logic [5:0] remainder, input logic [5:0] lane,
                                                          input logic signed [11:0] slope,
                                                          input logic signed [13:0] slope_3);
    logic [23:0] remainder_partial [3];
    logic [23:0] lane_partial [3];
    logic [23:0] first_sum;
    logic [23:0] first_carry;
    logic [23:0] second_sum;
    logic [23:0] second_carry;
    logic [23:0] lane_sum;
    logic [23:0] lane_carry;
    logic [23:0] third_sum;
    logic [23:0] third_carry;
    for (int digit = 0; digit < 3; digit++) begin
      remainder_partial[digit] = ~(slope_multiple(remainder[2 * digit +: 2], slope, slope_3) <<< (2 * digit));
      lane_partial[digit] = ~(slope_multiple(lane[2 * digit +: 2], slope, slope_3) <<< (2 * digit));
    end

    // remainder rows
    first_sum = compress_sum(value_plus_6, remainder_partial[0], remainder_partial[1]);
    first_carry = compress_carry(value_plus_6, remainder_partial[0], remainder_partial[1]);
    second_sum = compress_sum(first_sum, first_carry, remainder_partial[2]);
    second_carry = compress_carry(first_sum, first_carry, remainder_partial[2]);

    // lane rows
    lane_sum = compress_sum(lane_partial[0], lane_partial[1], lane_partial[2]);
    lane_carry = compress_carry(lane_partial[0], lane_partial[1], lane_partial[2]);
    third_sum = compress_sum(second_sum, second_carry, lane_sum);
    third_carry = compress_carry(second_sum, second_carry, lane_sum);
    minus_mark_slope = compress_sum(third_sum, third_carry, lane_carry) + compress_carry(third_sum, third_carry, lane_carry);
  endfunction

  assign record_base = {{2{load_fields[41]}}, load_fields[41:28], 8'd3};

  // The mark base takes the source as it stands in the cycle before the mark, so that a source filled by the
  // capture that frees the target set is in time for a mark two cycles after that capture.
  logic signed [23:0] mark_record_base;
  logic signed [11:0] mark_slope;
  logic signed [13:0] mark_slope_3;

  always_ff @(posedge clk) begin
    mark_record_base <= {{2{source_fields[25]}}, source_fields[25:12], 8'd6};
    mark_slope <= signed'(source_fields[11:0]);
    mark_slope_3 <= 14'(signed'(source_fields[11:0])) + (14'(signed'(source_fields[11:0])) <<< 1);
  end

  // The placed base takes its own copy of the slope at the load
  logic signed [11:0] placed_slope;
  logic signed [13:0] placed_slope_3;

  always_ff @(posedge clk) begin
    if (load_now) begin
      placed_slope <= signed'(source_fields[11:0]);
      placed_slope_3 <= 14'(signed'(source_fields[11:0])) + (14'(signed'(source_fields[11:0])) <<< 1);
    end
  end

  assign base_mark = saturate_base(minus_mark_slope(mark_record_base, grant_remainder, s0_frame_lane, mark_slope, mark_slope_3));
  assign base_placed = saturate_base(minus_lane_slope(record_base, placed_lane, placed_slope, placed_slope_3));

  // WINDOW
  assign evaluate = ~clear & grant_valid & ~placed & ~checking & ~drop_pending & mark_seen;
  assign frame_delta = grant_frame - frame_now;
  assign frame_current = (frame_delta == 5'd0);
  assign frame_ahead = (frame_delta != 5'd0) & ~frame_delta[4];
  assign behind_late = evaluate & ~frame_current & ~frame_ahead;

  // PLACEMENT AT THE MARK
  // Start word and lane from the mark lane of this cycle. The word target counts along with the words, so that it
  // is the index of the word at S0 plus the quotient. It is formed in the cycle after the take from the registered
  // quotient, off the register file's read, and is in time because the mark path waits for that cycle anyway.
  logic taken;

  always_ff @(posedge clk) begin
    if (clear) begin
      taken <= 1'b0;
    end else begin
      taken <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      target_plain <= word_count + 20'(grant_quotient) + 20'(s0_valid);
    end else begin
      target_plain <= target_plain + 20'(s0_valid);
    end
  end

  assign target_carry = target_plain + 20'd1;

  assign mark_carry = ({1'b0, s0_frame_lane} >= carry_limit);
  assign mark_start_lane = mark_carry ? (s0_frame_lane + remainder_wrap) : (s0_frame_lane + grant_remainder);
  assign at_mark = evaluate & mark_now & frame_current & grant_aged;
  assign mark_in_word = ~mark_carry & quotient_zero;
  // A start in the mark word needs its set loaded in an earlier cycle and its recall held for two cycles
  assign fire_now = at_mark & mark_in_word & loaded & settled;
  assign mark_late = at_mark & mark_in_word & ~(loaded & settled);
  assign place_at_mark = at_mark & ~mark_in_word;

  // PLACEMENT FROM THE STORED MARK
  // The start is checked against the word count in the next cycle
  assign stored_carry = ({1'b0, mark_lane} >= carry_limit);
  assign stored_start_lane = stored_carry ? (mark_lane + remainder_wrap) : (mark_lane + grant_remainder);
  assign stored_target = mark_word + 20'(grant_quotient) + 20'(stored_carry);
  assign place_stored = evaluate & ~mark_now & frame_current;

  // The distance to the next valid word is the distance to this one less s0_valid, so s0_valid comes in last
  logic check_zero;
  logic check_one;
  logic target_at_word;
  logic target_at_next;

  assign check_distance = target - word_count;
  assign check_zero = (check_distance == 20'd0);
  assign check_one = (check_distance == 20'd1);
  assign check_late = checking & ~drop_pending & (check_distance[19] | (check_zero & s0_valid));
  assign target_at_word = (target == word_count);
  assign target_at_next = (target == word_count + 20'd1);

  always_ff @(posedge clk) begin
    if (clear || take) begin
      checking <= 1'b0;
      placed <= 1'b0;
      match <= 1'b0;
    end else begin
      checking <= place_stored;
      if (place_at_mark) begin
        placed <= 1'b1;
        match <= mark_carry ? quotient_zero : quotient_one;
      end else if (checking) begin
        placed <= ~check_distance[19] & ~(check_zero & s0_valid);
        match <= s0_valid ? check_one : check_zero;
      end else begin
        match <= s0_valid ? target_at_next : target_at_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (place_at_mark) begin
      target <= mark_carry ? target_carry : target_plain;
      placed_lane <= mark_start_lane;
    end else if (place_stored) begin
      target <= stored_target;
      placed_lane <= stored_start_lane;
    end
  end

  // DECISION
  assign fire_hit = ~clear & grant_valid & placed & match & s0_valid & ~drop_pending;
  assign hit_late = fire_hit & ~loaded;
  assign fire = (fire_hit & loaded) | fire_now;
  assign drop_request = behind_late | mark_late | check_late | hit_late;

  // The drop acts one cycle after the decision, out of the decision's timing path
  always_ff @(posedge clk) begin
    if (clear) begin
      drop_pending <= 1'b0;
    end else begin
      drop_pending <= drop_request;
    end
  end

  // CAPTURE REQUEST
  // A start whose set still drains the burst that the previous start cut, or waits for that burst's fit, has the
  // set captured in the last cycle that serves it, two cycles before the start word can be at S0. The gap is the
  // start word less the index of the word at S0. Until the start is placed it counts from the stored mark without
  // the lane carry, and the carry comes from the stored mark lane.
  // A grant that waits for its frame's mark asks when the mark is in the word that reaches S0 two cycles later
  // than its start word would need: in the port registers for a start in the mark word, one stage behind them for
  // a start in the word after it, and at S0 for a start two words after it.
  logic [19:0] words_since_mark;
  logic [19:0] gap_base;
  logic [19:0] start_gap;
  logic [19:0] start_gap_now;
  logic        gap_pending;
  logic        gap_placed;
  logic        quotient_two;
  logic        placed_due;
  logic        stored_due;
  logic        mark_due;
  logic        port_due;
  logic        ahead_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      words_since_mark <= '0;
    end else if (mark_now) begin
      words_since_mark <= 20'd1;
    end else begin
      words_since_mark <= words_since_mark + 20'(s0_valid);
    end
  end

  // q - (words since the mark after this cycle), with the word of this cycle taken in as the carry. The take
  // stores only the part that does not come from the register file's read, and the quotient, registered at the
  // take, is added in the next cycle: start_gap_now is the gap in every cycle.
  assign gap_base = mark_now ? 20'd1 : words_since_mark;

  always_ff @(posedge clk) begin
    if (clear) begin
      gap_pending <= 1'b0;
    end else begin
      gap_pending <= take;
    end
  end

  assign start_gap_now = gap_pending ? start_gap + 20'(grant_quotient) : start_gap;

  always_ff @(posedge clk) begin
    if (take) begin
      start_gap <= ~gap_base + 20'(!s0_valid || mark_now);
      gap_placed <= 1'b0;
      quotient_two <= (head_quotient == 18'd2);
    end else if (place_at_mark) begin
      start_gap <= 20'(grant_quotient) + 20'(mark_carry) - 20'd1;
      gap_placed <= 1'b1;
    end else if (place_stored) begin
      start_gap <= start_gap_now + 20'(stored_carry) - 20'(s0_valid);
      gap_placed <= 1'b1;
    end else if (mark_now && !gap_placed) begin
      start_gap <= 20'(grant_quotient) - 20'd1;
    end else begin
      start_gap <= start_gap_now - 20'(s0_valid);
    end
  end

  // Due when the start word can be at S0 two cycles from now. In the cycle after the take the stored gap is a sum,
  // and sum_is tells a + b == k without the sum's carries: a + b == k exactly when a ^ b ^ k equals the carries
  // that a + b - k would need, ((a & b) | ((a | b) & ~k)) << 1.
  function automatic logic sum_is(input logic [19:0] a, input logic [19:0] b, input logic [19:0] k);
    return (a ^ b ^ k) == {((a[18:0] & b[18:0]) | ((a[18:0] | b[18:0]) & ~k[18:0])), 1'b0};
  endfunction

  logic [19:0] gap_addend;
  logic        stored_k0;
  logic        stored_k1;
  logic        stored_k2;

  assign gap_addend = gap_pending ? 20'(grant_quotient) : 20'd0;
  assign stored_k0 = sum_is(start_gap, gap_addend, 20'd0);
  assign stored_k1 = sum_is(start_gap, gap_addend, 20'd1);
  assign stored_k2 = sum_is(start_gap, gap_addend, 20'd2);

  assign placed_due = gap_placed & (checking | placed) & (s0_valid ? (start_gap == 20'd2) : (start_gap == 20'd1));
  assign stored_due = place_stored & (s0_valid ? (stored_carry ? stored_k1 : stored_k2) : (stored_carry ? stored_k0 : stored_k1));
  assign mark_due = place_at_mark & (mark_carry ? quotient_one : quotient_two);

  logic port_mark;
  logic ahead_mark;
  logic port_carry;
  logic ahead_carry;

  assign port_mark = evaluate & frame_ahead & port_valid & port_frame & (port_frame_num == grant_frame);
  assign ahead_mark = evaluate & frame_ahead & ahead_valid & ahead_frame & (ahead_frame_num == grant_frame);
  assign port_carry = ({1'b0, port_frame_lane} >= carry_limit);
  assign ahead_carry = ({1'b0, ahead_frame_lane} >= carry_limit);
  assign port_due = port_mark & quotient_zero & ~port_carry;
  assign ahead_due = ahead_mark & (ahead_carry ? quotient_zero : quotient_one);

  assign force_capture = ~clear & grant_valid & ~loaded & ~drop_pending & ~set_free[load_target]
                         & (placed_due | stored_due | mark_due | port_due | ahead_due);
  assign force_set = load_target;

  // FLUSH
  // The flush frees a loaded set that will not start, and never meets a start on its way to S1
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_wanted <= 1'b0;
    end else if (core_reset_active || (drop_pending && loaded)) begin
      flush_wanted <= 1'b1;
    end else if (!start_first && !fire) begin
      flush_wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_flush <= 1'b0;
    end else begin
      set_flush <= flush_wanted & ~start_first & ~fire;
    end
  end

  // START PIPELINE
  // Fire sees the start word at S0; the base goes out one cycle and the start two cycles later with the word in S1.
  // The base goes out for a copy as well, since the copy is taken in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_first <= 1'b0;
      start_first_lane <= '0;
      start_first_onu <= '0;
      base_valid <= 1'b0;
      base_value <= '0;
    end else begin
      start_first <= fire;
      base_valid <= fire;
      if (fire) begin
        start_first_onu <= grant_onu;
        if (fire_now) begin
          start_first_lane <= mark_start_lane;
          base_value <= base_mark;
        end else begin
          start_first_lane <= placed_lane;
          base_value <= base_placed;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_start <= 1'b0;
      s1_start_lane <= '0;
      s1_start_mask <= '0;
      s1_onu_id <= '0;
    end else begin
      s1_start <= start_first;
      if (start_first) begin
        s1_start_lane <= start_first_lane;
        s1_onu_id <= start_first_onu;
      end

      // The mask is empty without a start, so that each lane's set select needs no copy of s1_start
      for (int lane = 0; lane < 44; lane++) begin
        s1_start_mask[lane] <= start_first && (6'(lane) >= start_first_lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_started_set <= 1'b0;
    end else if (fire) begin
      last_started_set <= load_target;
    end
  end

  // The ring marks the started slot a cycle after the fire, off the fire's path. Nothing reads that slot meanwhile,
  // since the next recall is taken at the earliest in that cycle and its set's capture comes far later.
  logic       ring_start;
  logic [3:0] ring_start_slot;

  always_ff @(posedge clk) begin
    if (clear) begin
      ring_start <= 1'b0;
    end else begin
      ring_start <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      ring_start_slot <= grant_slot;
    end
  end

  // RING
  kbmr_ring u_ring (
    .clk             (clk),
    .rst             (clear),
    .alloc_ready     (ring_alloc_ready),
    .alloc_index     (ring_alloc_index),
    .alloc_valid     (take | filter_drop),
    .alloc_onu       (head_onu),
    .alloc_late      (filter_drop),
    .alloc_filled    (filter_source_filled),
    .alloc_set       (filter_source_set),
    .alloc_fields    (filter_source_fields),
    .read_index      (source_index),
    .read_filled     (ring_read_filled),
    .read_set        (ring_read_set),
    .read_fields     (ring_read_fields),
    .late_read_index (filter_source_index),
    .late_read_filled(late_read_filled),
    .late_read_set   (late_read_set),
    .late_read_fields(late_read_fields),
    .start_valid     (ring_start),
    .start_index     (ring_start_slot),
    .start_set       (last_started_set),
    .drop_valid      (drop_pending),
    .drop_index      (grant_slot),
    .drop_filled     (drop_source_filled),
    .drop_set        (drop_source_set),
    .drop_fields     (drop_source_fields),
    .capture_valid   (capture_valid),
    .capture_set     (capture_set),
    .capture_word    (capture_word),
    .return_full     (return_full),
    .return_push     (return_push),
    .return_entry    (return_entry)
  );

endmodule
