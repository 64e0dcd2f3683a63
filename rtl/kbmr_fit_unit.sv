// Least-squares preamble fit of gain, offset and slope for one burst.
module kbmr_fit_unit
  import kbmr_fit_table_pkg::*;
#(
  parameter int TRACK_LANES = 44
) (
  input  logic               clk,
  input  logic               rst,

  // last preamble word out of the trees (c0 - 1), state read
  input  logic               state_read_valid,
  input  logic               state_read_set,
  input  logic               state_read_generation,

  // preamble sums in the cycle they are accumulated (c0)
  input  logic               sums_valid,
  input  logic               sums_set,
  input  logic [5:0]         sums_start_lane,
  input  logic signed [18:0] sum_error,
  input  logic signed [23:0] sum_time_error,
  input  logic signed [18:0] sum_sign_error,

  // gain of a newly started burst
  input  logic               gain_load_valid,
  input  logic               gain_load_set,
  input  logic [11:0]        gain_load,

  // state of sets A and B
  input  logic [1:0][11:0]   set_gain,
  input  logic [1:0][9:0]    set_offset,
  input  logic [1:0][11:0]   set_slope,
  input  logic [1:0][5:0]    set_level_low,
  input  logic [1:0][5:0]    set_level_high,
  input  logic [1:0]         set_rate,
  input  logic [1:0][11:0]   set_time,         // t0, low 12 bits
  input  logic [1:0]         set_advance,      // t0 steps by 44 at the end of this cycle
  input  logic [1:0]         set_generation,

  // landing
  output logic [1:0]         fit_land,         // set A low
  output logic [11:0]        fit_gain,
  output logic signed [9:0]  fit_offset,
  output logic signed [11:0] fit_slope,
  output logic signed [32:0] fit_base_step,     // added to Bi

  // a solve dropped for a newer preamble
  output logic               fit_abandon,
  output logic               fit_abandon_set
);

  // G, O, S and the levels are sampled at c0 - 1, t0 is taken at c0 + 12 as the t0 of c0 + 13, and the fit lands in c0 + 15

  localparam int SHIFT_ZERO = row_shift(TRACK_LANES, 0);
  localparam int SHIFT_ONE = row_shift(TRACK_LANES, 1);
  localparam int SHIFT_TWO = row_shift(TRACK_LANES, 2);
  localparam int WIDTH = 46;

  // phase[k] is high in cycle c0 + k
  logic [14:1]        phase;
  logic               running;
  logic               fit_set_held;
  logic               read_generation;
  logic               fit_generation;
  logic               solve_live;

  logic [179:0]       table_rows;
  logic [119:0]       rows_held;

  logic [11:0]        gain_held;
  logic signed [9:0]  offset_held;
  logic signed [11:0] slope_held;
  logic signed [6:0]  level_difference;
  logic               levels_ordered;

  logic [14:0]        gain_times_low;
  logic [14:0]        gain_times_high;
  logic [17:0]        gain_times;
  logic [19:0]        gain_times_triple;
  logic [23:0]        gain_swing;
  logic [23:0]        gain_swing_triple;

  // product engines: 0 for the offset, 1 for the slope, both for the swing row
  logic [1:0][2:0][24:0]      engine_digits;
  logic [1:0][2:0][31:0]      engine_multiplicand;
  logic [1:0][WIDTH-1:0]      engine_sum;
  logic [1:0][WIDTH-1:0]      engine_carry;
  logic [1:0][WIDTH-1:0]      engine_sum_next;
  logic [1:0][WIDTH-1:0]      engine_carry_next;
  logic [1:0]                 engine_clear;
  logic [1:0]                 engine_product;
  logic [1:0][WIDTH-1:0]      engine_total;
  logic [32:0]                extra_sum;
  logic [32:0]                extra_carry;
  logic [32:0]                extra_step_sum;
  logic [32:0]                extra_step_carry;
  logic [WIDTH-1:0]           product_sum;
  logic [WIDTH-1:0]           product_carry;
  logic [WIDTH-1:0]           step_sum;
  logic [WIDTH-1:0]           step_carry;

  logic [WIDTH-1:0]   swing_total;
  logic signed [12:0] residual_swing;          // a2, 1/32 LSB
  logic signed [13:0] residual_offset;         // a0, 1/32 LSB
  logic signed [19:0] residual_slope;          // a1, 2^-16 LSB per sample

  logic signed [13:0] measured_swing;
  logic               swing_too_low;
  logic               swing_too_high;
  logic [11:0]        swing_divisor;

  logic               division_slot;
  logic [3:0]         swing_digit;
  logic [1:0][11:0]   gain_divisor;
  logic [21:0]        gain_quotient;
  logic [16:0]        fit_reciprocal;

  logic [43:0]        gain_sum;
  logic [43:0]        gain_carry;
  logic [43:0]        gain_product;
  logic               gain_over;

  logic signed [16:0] offset_step;
  logic signed [17:0] offset_total;

  // terms of the stored slope, which centre the slope's prior on zero
  logic signed [19:0] offset_column;
  logic signed [19:0] slope_column;
  logic signed [22:0] offset_chunk_low;
  logic signed [22:0] offset_chunk_high;
  logic signed [22:0] slope_chunk_low;
  logic signed [22:0] slope_chunk_high;
  logic signed [31:0] offset_term_product;
  logic signed [31:0] slope_term_product;
  logic signed [15:0] offset_term;
  logic signed [15:0] slope_term;
  logic signed [15:0] slope_less_one;
  logic signed [17:0] slope_removed;       // -4 * slope term less one, inverted into engine 1
  logic signed [22:0] slope_step;
  logic signed [22:0] slope_step_held;
  logic               slope_step_large;
  logic signed [13:0] slope_total;
  logic [32:0]        base_product;
  logic [32:0]        slope_wide;
  logic [32:0]        advance_sum;
  logic [32:0]        advance_carry;
  logic signed [11:0] time_now;
  logic signed [11:0] time_ahead;
  logic signed [11:0] time_digits;
  logic               advance_now;
  logic [32:0]        base_step;

  // 3:2 compressor
  function automatic logic [WIDTH-1:0] compress_sum(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second, input logic [WIDTH-1:0] third);
    return first ^ second ^ third;
  endfunction

  function automatic logic [WIDTH-1:0] compress_carry(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second, input logic [WIDTH-1:0] third);
    return ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // Booth partial product of a multiplicand and the digit in bits, inverted when the digit is negative
  function automatic logic [WIDTH-1:0] booth_term(input logic [31:0] multiplicand, input logic [2:0] bits, input int shift);
    logic [WIDTH-1:0] magnitude;
    if (bits[1] ^ bits[0]) begin
      magnitude = WIDTH'(signed'(multiplicand));
    end else if (bits == 3'b100 || bits == 3'b011) begin
      magnitude = WIDTH'(signed'(multiplicand)) << 1;
    end else begin
      magnitude = '0;
    end
    if (bits[2] && !(bits[1] && bits[0])) begin
      magnitude = ~magnitude;
    end
    return magnitude << shift;
  endfunction

  // Carry-select sum in three blocks, so that no carry runs through all 46 bits
  function automatic logic [WIDTH-1:0] resolve(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second);
    logic [16:0] low;
    logic [15:0] middle_plain;
    logic [15:0] middle_carried;
    logic [14:0] high_plain;
    logic [14:0] high_carried;
    logic        middle_carry;
    logic [14:0] high;
    logic [14:0] middle;
    low = {1'b0, first[15:0]} + {1'b0, second[15:0]};
    middle_plain = {1'b0, first[30:16]} + {1'b0, second[30:16]};
    middle_carried = {1'b0, first[30:16]} + {1'b0, second[30:16]} + 16'd1;
    high_plain = first[45:31] + second[45:31];
    high_carried = first[45:31] + second[45:31] + 15'd1;
    middle = low[16] ? middle_carried[14:0] : middle_plain[14:0];
    middle_carry = low[16] ? middle_carried[15] : middle_plain[15];
    high = middle_carry ? high_carried : high_plain;
    return {high, middle, low[15:0]};
  endfunction

  // Low 33 bits of a sum in three carry-select blocks of 11 bits
  function automatic logic [32:0] add_split(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second);
    logic [11:0] low;
    logic [11:0] middle_plain;
    logic [11:0] middle_carried;
    logic [10:0] high_plain;
    logic [10:0] high_carried;
    logic        high_carry;
    low = {1'b0, first[10:0]} + {1'b0, second[10:0]};
    middle_plain = {1'b0, first[21:11]} + {1'b0, second[21:11]};
    middle_carried = {1'b0, first[21:11]} + {1'b0, second[21:11]} + 12'd1;
    high_plain = first[32:22] + second[32:22];
    high_carried = first[32:22] + second[32:22] + 11'd1;
    high_carry = middle_plain[11] | (middle_carried[11] & low[11]);
    return {high_carry ? high_carried : high_plain, low[11] ? middle_carried[10:0] : middle_plain[10:0], low[10:0]};
  endfunction

  function automatic logic booth_negative(input logic [2:0] bits);
    return bits[2] && !(bits[1] && bits[0]);
  endfunction

  // Product operand laid out for three columns of two digits each, most significant digits first
  function automatic logic [2:0][24:0] product_digits(input logic [23:0] value);
    logic [2:0][24:0] digits;
    digits[2] = {value, 1'b0};
    digits[1] = {value[19:0], 5'b0};
    digits[0] = {value[15:0], 9'b0};
    return digits;
  endfunction

  function automatic logic [2:0][31:0] product_multiplicand(input logic [23:0] value);
    logic [2:0][31:0] multiplicand;
    multiplicand[0] = 32'(signed'(value));
    multiplicand[1] = 32'(signed'(value)) << 4;
    multiplicand[2] = 32'(signed'(value)) << 8;
    return multiplicand;
  endfunction

  // PHASES
  // A new preamble restarts the phases, and an unfinished solve of the other set is reported as abandoned.
  assign running = |phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (sums_valid) begin
      phase <= 14'b1;
    end else begin
      phase <= {phase[13:1], 1'b0};
    end
  end

  // The solve belongs to its set only while the set holds the same burst. After a forced capture the solve of the
  // captured burst is neither landed nor reported as abandoned.
  assign solve_live = (fit_generation == set_generation[fit_set_held]);

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_set_held <= 1'b0;
      fit_generation <= 1'b0;
      read_generation <= 1'b0;
      fit_abandon <= 1'b0;
      fit_abandon_set <= 1'b0;
      fit_land <= '0;
    end else begin
      fit_abandon <= sums_valid && running && (sums_set != fit_set_held) && solve_live;
      fit_abandon_set <= fit_set_held;
      if (state_read_valid) begin
        read_generation <= state_read_generation;
      end
      if (sums_valid) begin
        fit_set_held <= sums_set;
        fit_generation <= read_generation;
      end
      for (int set = 0; set < 2; set++) begin
        fit_land[set] <= phase[14] && !sums_valid && (fit_set_held == 1'(set)) && solve_live;
      end
    end
  end

  // TABLE LOOKUP
  // Rate and start lane are steady from the first preamble word, so the rows are ready at c0.
  assign table_rows = mantissa_rows(TRACK_LANES, set_rate[sums_set], sums_start_lane);

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      rows_held <= table_rows[119:0];
    end
  end

  // SET STATE
  // Read one cycle before the sums, as the last preamble word leaves the trees. A solve that is still running then
  // is abandoned by these sums, and one that lands in c0 has taken its state already.
  always_ff @(posedge clk) begin
    if (state_read_valid) begin
      gain_held <= set_gain[state_read_set];
      offset_held <= set_offset[state_read_set];
      slope_held <= set_slope[state_read_set];
      level_difference <= 7'(signed'(set_level_high[state_read_set])) - 7'(signed'(set_level_low[state_read_set]));
    end
  end

  assign levels_ordered = level_difference > 7'sd0;

  // G * (L1 - L0) << 4 and its triple for the gain digits
  always_ff @(posedge clk) begin
    if (phase[1]) begin
      gain_times_low <= gain_held * level_difference[2:0];
      gain_times_high <= gain_held * level_difference[5:3];
    end
    if (phase[2]) begin
      gain_times <= {gain_times_high, 3'b000} + 18'(gain_times_low);
    end
    if (phase[3]) begin
      gain_times_triple <= {2'b00, gain_times} + {1'b0, gain_times, 1'b0};
    end
  end

  assign gain_swing = {2'b00, gain_times, 4'b0000};
  assign gain_swing_triple = {gain_times_triple, 4'b0000};

  // PRODUCT ENGINES
  // The swing row runs on both engines in c0 + 1 to c0 + 3, digits 9 to 5 on engine 0 and 4 to 0 on engine 1.
  // Then engine 0 takes the offset row and a0 * r2, engine 1 the slope row, a1 * r2 and dS * t0.
  assign engine_clear[0] = phase[1] || phase[4] || phase[10];
  assign engine_clear[1] = phase[1] || phase[4] || phase[10] || phase[13];
  assign engine_product[0] = phase[10] || phase[11];
  assign engine_product[1] = phase[10] || phase[11] || phase[13];

  for (genvar engine = 0; engine < 2; engine++) begin : engines
    logic [5:0][WIDTH-1:0] term;
    logic [3:0]            correction;
    logic [WIDTH-1:0]      held_sum;
    logic [WIDTH-1:0]      held_carry;
    logic [WIDTH-1:0]      sum_one;
    logic [WIDTH-1:0]      carry_one;
    logic [WIDTH-1:0]      sum_two;
    logic [WIDTH-1:0]      carry_two;
    logic [WIDTH-1:0]      sum_three;
    logic [WIDTH-1:0]      carry_three;
    logic [WIDTH-1:0]      sum_four;
    logic [WIDTH-1:0]      carry_four;
    logic [WIDTH-1:0]      sum_five;
    logic [WIDTH-1:0]      carry_five;
    logic [1:0]            low_count;
    logic [1:0]            high_count;

    // six partial products, two digits in each column
    for (genvar column = 0; column < 3; column++) begin : columns
      assign term[2 * column] = booth_term(engine_multiplicand[engine][column], engine_digits[engine][column][22:20], 0);
      assign term[2 * column + 1] = booth_term(engine_multiplicand[engine][column], engine_digits[engine][column][24:22], 2);
    end

    // The +1 of each negative digit goes into the free low bits of the shifted sum
    assign low_count = 2'(booth_negative(engine_digits[engine][0][22:20])) + 2'(booth_negative(engine_digits[engine][1][22:20])) + 2'(booth_negative(engine_digits[engine][2][22:20]));
    assign high_count = 2'(booth_negative(engine_digits[engine][0][24:22])) + 2'(booth_negative(engine_digits[engine][1][24:22])) + 2'(booth_negative(engine_digits[engine][2][24:22]));
    assign correction = {high_count, low_count};

    // Engine 1 starts a1 * r2 from -4 times the slope term, which the next step's shift by 12 turns into the term
    // at the weight of dS, so that dS comes out less the term without another adder
    always_comb begin
      if (engine_clear[engine] && engine == 1 && phase[10]) begin
        held_sum = WIDTH'(correction);
        held_carry = ~WIDTH'(slope_removed);
      end else if (engine_clear[engine]) begin
        held_sum = WIDTH'(correction);
        held_carry = '0;
      end else if (engine_product[engine]) begin
        held_sum = (engine_sum[engine] << 12) | WIDTH'(correction);
        held_carry = engine_carry[engine] << 12;
      end else begin
        held_sum = (engine_sum[engine] << 4) | WIDTH'(correction);
        held_carry = engine_carry[engine] << 4;
      end
    end

    assign sum_one = compress_sum(term[0], term[1], term[2]);
    assign carry_one = compress_carry(term[0], term[1], term[2]);
    assign sum_two = compress_sum(term[3], term[4], term[5]);
    assign carry_two = compress_carry(term[3], term[4], term[5]);
    assign sum_three = compress_sum(sum_one, carry_one, sum_two);
    assign carry_three = compress_carry(sum_one, carry_one, sum_two);
    assign sum_four = compress_sum(carry_two, held_sum, held_carry);
    assign carry_four = compress_carry(carry_two, held_sum, held_carry);
    assign sum_five = compress_sum(sum_three, carry_three, sum_four);
    assign carry_five = compress_carry(sum_three, carry_three, sum_four);
    assign engine_sum_next[engine] = compress_sum(sum_five, carry_five, carry_four);
    assign engine_carry_next[engine] = compress_carry(sum_five, carry_five, carry_four);

    always_ff @(posedge clk) begin
      engine_sum[engine] <= engine_sum_next[engine];
      engine_carry[engine] <= engine_carry_next[engine];
    end
  end

  // ENGINE TOTALS
  assign engine_total[0] = resolve(engine_sum[0], engine_carry[0]);
  assign engine_total[1] = resolve(engine_sum[1], engine_carry[1]);

  assign residual_offset = 14'(signed'(engine_total[0]) >>> SHIFT_ZERO);
  assign residual_slope = 20'(signed'(engine_total[1]) >>> SHIFT_ONE);

  // ENGINE OPERANDS
  for (genvar engine = 0; engine < 2; engine++) begin : operands
    logic [2:0][24:0] row_digits;
    logic [2:0][24:0] next_digits;
    logic [2:0][31:0] next_multiplicand;

    for (genvar column = 0; column < 3; column++) begin : columns
      if (engine == 0) begin : swing_high
        assign row_digits[column] = {table_rows[(6 + column) * 20 + 9 +: 11], {2{table_rows[(6 + column) * 20 + 9]}}, 12'd0};
      end else begin : swing_low
        assign row_digits[column] = {table_rows[(6 + column) * 20 +: 10], 15'd0};
      end
    end

    // Each source under its own select, one AND-OR level, with the priority of sums, c0 + 3, c0 + 9, c0 + 12
    logic [2:0][24:0] held_row_digits;
    logic [2:0][24:0] residual_digits;
    logic [2:0][24:0] time_product_digits;
    logic [2:0][24:0] digits_product;
    logic [2:0][24:0] digits_shifted;
    logic [2:0][31:0] reciprocal_multiplicand;
    logic [2:0][31:0] slope_multiplicand;
    logic [2:0][31:0] sums_multiplicand;
    logic             take_sums;
    logic             take_rows;
    logic             take_residual;
    logic             take_time;
    logic             take_product;
    logic             take_shift;
    logic             take_reciprocal;
    logic             take_slope;
    logic             take_hold;

    for (genvar column = 0; column < 3; column++) begin : shifts
      assign held_row_digits[column] = {rows_held[(3 * engine + column) * 20 +: 20], 5'd0};
      assign digits_product[column] = engine_digits[engine][column] << 12;
      assign digits_shifted[column] = engine_digits[engine][column] << 4;
    end

    assign residual_digits = product_digits((engine == 0) ? 24'(residual_offset) : 24'(residual_slope));
    assign time_product_digits = product_digits({time_digits, 12'd0});
    assign reciprocal_multiplicand = product_multiplicand(24'(fit_reciprocal));
    assign slope_multiplicand = product_multiplicand(24'(slope_step));
    assign sums_multiplicand = {32'(sum_sign_error), 32'(sum_time_error), 32'(sum_error)};

    assign take_sums = sums_valid;
    assign take_rows = !sums_valid && phase[3];
    assign take_residual = !sums_valid && !phase[3] && phase[9];
    assign take_time = !sums_valid && !phase[3] && !phase[9] && phase[12] && engine == 1;
    assign take_product = !sums_valid && !phase[3] && !phase[9] && !(phase[12] && engine == 1) && engine_product[engine];
    assign take_shift = !sums_valid && !phase[3] && !phase[9] && !(phase[12] && engine == 1) && !engine_product[engine];
    assign take_reciprocal = !sums_valid && phase[9];
    assign take_slope = !sums_valid && !phase[9] && phase[12] && engine == 1;
    assign take_hold = !sums_valid && !phase[9] && !(phase[12] && engine == 1);

    assign next_digits = ({75{take_sums}} & row_digits) | ({75{take_rows}} & held_row_digits)
                       | ({75{take_residual}} & residual_digits) | ({75{take_time}} & time_product_digits)
                       | ({75{take_product}} & digits_product) | ({75{take_shift}} & digits_shifted);
    assign next_multiplicand = ({96{take_sums}} & sums_multiplicand) | ({96{take_reciprocal}} & reciprocal_multiplicand)
                             | ({96{take_slope}} & slope_multiplicand) | ({96{take_hold}} & engine_multiplicand[engine]);

    always_ff @(posedge clk) begin
      engine_digits[engine] <= next_digits;
      engine_multiplicand[engine] <= next_multiplicand;
    end
  end

  // SWING DIVISOR
  // 4 * (row 2 sum) is engine 0 shifted by ten digits' weight plus engine 1.
  always_comb begin
    logic [WIDTH-1:0] sum_one;
    logic [WIDTH-1:0] carry_one;
    logic [WIDTH-1:0] sum_two;
    logic [WIDTH-1:0] carry_two;
    sum_one = compress_sum(engine_sum[0] << 10, engine_carry[0] << 10, engine_sum[1]);
    carry_one = compress_carry(engine_sum[0] << 10, engine_carry[0] << 10, engine_sum[1]);
    sum_two = compress_sum(sum_one, carry_one, engine_carry[1]);
    carry_two = compress_carry(sum_one, carry_one, engine_carry[1]);
    swing_total = resolve(sum_two, carry_two);
  end

  always_ff @(posedge clk) begin
    if (phase[4]) begin
      residual_swing <= 13'(signed'(swing_total) >>> (SHIFT_TWO + 2));
    end
  end

  // With L1 not above L0 the gain is kept and the divisor is a harmless 256.
  assign measured_swing = (14'(level_difference) <<< 4) + 14'(residual_swing);
  assign swing_too_low = 14'(residual_swing) < -(14'(level_difference) <<< 3);
  assign swing_too_high = 14'(residual_swing) > (14'(level_difference) <<< 4);

  always_comb begin
    if (!levels_ordered) begin
      swing_divisor = 12'd256;
    end else if (swing_too_low) begin
      swing_divisor = 12'(level_difference) <<< 3;
    end else if (swing_too_high) begin
      swing_divisor = 12'(level_difference) <<< 5;
    end else begin
      swing_divisor = 12'(measured_swing);
    end
  end

  // RECIPROCALS
  // The swing divisor and r2 have a unit each, so that a solve never waits for a division of the other set. The swing
  // division starts in c0 + 5, and r2 of the solve's set starts with the sums and is read in c0 + 9. New sums restart
  // both for their own solve.
  assign division_slot = phase[5] && !sums_valid;

  kbmr_reciprocal swing_reciprocal (
    .clk      (clk),
    .rst      (rst),
    .start    (division_slot),
    .divisor  (swing_divisor),
    .busy     (),
    .done     (),
    .digit    (swing_digit),
    .quotient ()
  );

  // r2 divides by G as the set holds it at its start word
  always_ff @(posedge clk) begin
    if (gain_load_valid) begin
      gain_divisor[gain_load_set] <= (gain_load < 12'd256) ? 12'd256 : gain_load;
    end
  end

  kbmr_reciprocal gain_reciprocal (
    .clk      (clk),
    .rst      (rst),
    .start    (sums_valid),
    .divisor  (gain_divisor[sums_set]),
    .busy     (),
    .done     (),
    .digit    (),
    .quotient (gain_quotient)
  );

  assign fit_reciprocal = gain_quotient[16:0];

  // GAIN
  // The swing reciprocal leaves the divider one octal digit a cycle from c0 + 7 to c0 + 13 and is multiplied into G * H at once.
  always_ff @(posedge clk) begin
    logic [43:0] held_sum;
    logic [43:0] held_carry;
    logic [43:0] high_term;
    logic [43:0] low_term;
    logic [43:0] sum_one;
    logic [43:0] carry_one;
    if (phase[7]) begin
      held_sum = '0;
      held_carry = '0;
    end else begin
      held_sum = gain_sum << 3;
      held_carry = gain_carry << 3;
    end
    case (swing_digit[3:2])
      2'd0: high_term = '0;
      2'd1: high_term = 44'(gain_swing) << 2;
      2'd2: high_term = 44'(gain_swing) << 3;
      default: high_term = 44'(gain_swing_triple) << 2;
    endcase
    case (swing_digit[1:0])
      2'd0: low_term = '0;
      2'd1: low_term = 44'(gain_swing);
      2'd2: low_term = 44'(gain_swing) << 1;
      default: low_term = 44'(gain_swing_triple);
    endcase
    sum_one = held_sum ^ held_carry ^ high_term;
    carry_one = ((held_sum & held_carry) | (held_sum & high_term) | (held_carry & high_term)) << 1;
    gain_sum <= sum_one ^ carry_one ^ low_term;
    gain_carry <= ((sum_one & carry_one) | (sum_one & low_term) | (carry_one & low_term)) << 1;
  end

  // The gain product is resolved and saturated in c0 + 14
  assign gain_product = 44'(resolve(WIDTH'(gain_sum), WIDTH'(gain_carry)));
  assign gain_over = |gain_product[43:36];

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_gain <= '0;
    end else if (phase[14]) begin
      if (!levels_ordered) begin
        fit_gain <= gain_held;
      end else if (gain_over) begin
        fit_gain <= 12'd4095;
      end else begin
        fit_gain <= gain_product[35:24];
      end
    end
  end

  // STORED SLOPE TERMS
  // Entry 1 of rows 0 and 1 times S, three bits of S a cycle from the top, in c0 + 1 to c0 + 4
  assign offset_column = rows_held[20 +: 20];
  assign slope_column = rows_held[80 +: 20];

  always_ff @(posedge clk) begin
    if (phase[1]) begin
      offset_chunk_high <= offset_column * signed'(slope_held[11:9]);
      slope_chunk_high <= slope_column * signed'(slope_held[11:9]);
    end else if (phase[2]) begin
      offset_chunk_high <= offset_column * signed'({1'b0, slope_held[8:6]});
      slope_chunk_high <= slope_column * signed'({1'b0, slope_held[8:6]});
    end else if (phase[3]) begin
      offset_chunk_high <= offset_column * signed'({1'b0, slope_held[5:3]});
      slope_chunk_high <= slope_column * signed'({1'b0, slope_held[5:3]});
    end else if (phase[4]) begin
      offset_chunk_high <= offset_column * signed'({1'b0, slope_held[2:0]});
      slope_chunk_high <= slope_column * signed'({1'b0, slope_held[2:0]});
    end
  end

  always_ff @(posedge clk) begin
    if (phase[2]) begin
      offset_term_product <= 32'(offset_chunk_high);
      slope_term_product <= 32'(slope_chunk_high);
    end else if (phase[3] || phase[4] || phase[5]) begin
      offset_term_product <= (offset_term_product <<< 3) + 32'(offset_chunk_high);
      slope_term_product <= (slope_term_product <<< 3) + 32'(slope_chunk_high);
    end
    if (phase[6]) begin
      offset_term <= 16'(offset_term_product >>> (SHIFT_ZERO - STATE_SHIFT));
      slope_term <= 16'(slope_term_product >>> (SHIFT_ONE - STATE_SHIFT));
    end
    if (phase[7]) begin
      slope_less_one <= slope_term - 16'sd1;
    end
  end

  // The two low bits of 4 * slope term - 1 are always ones, so they are wired rather than held. Synthesis would
  // otherwise fold the two flip-flops into constants and leave the RTL check without their partners.
  assign slope_removed = {slope_less_one, 2'b11};

  // OFFSET
  always_ff @(posedge clk) begin
    if (phase[12]) begin
      offset_step <= 17'(signed'(engine_total[0]) >>> 14);
    end
  end

  assign offset_total = 18'(offset_held) + 18'(offset_step) - 18'(offset_term);

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_offset <= '0;
    end else if (phase[13]) begin
      if (offset_total > 18'sd511) begin
        fit_offset <= 10'sd511;
      end else if (offset_total < -18'sd512) begin
        fit_offset <= -10'sd512;
      end else begin
        fit_offset <= offset_total[9:0];
      end
    end
  end

  // SLOPE
  // dS stays in the multiplicand of engine 1 from c0 + 13.
  assign slope_step = 23'(signed'(engine_total[1]) >>> 14);
  assign slope_step_held = engine_multiplicand[1][0][22:0];

  // A dS beyond 13 bits saturates by its own sign, since S is below 2^11 in magnitude. Otherwise the sum has
  // 14 bits and is in range when its top three bits agree.
  assign slope_step_large = slope_step_held[22:12] != {11{slope_step_held[12]}};
  assign slope_total = 14'(slope_held) + 14'(signed'(slope_step_held[12:0]));

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_slope <= '0;
    end else if (phase[13]) begin
      if (slope_step_large) begin
        fit_slope <= slope_step_held[22] ? -12'sd2048 : 12'sd2047;
      end else if (slope_total[13:11] != {3{slope_total[11]}}) begin
        fit_slope <= slope_total[13] ? -12'sd2048 : 12'sd2047;
      end else begin
        fit_slope <= slope_total[11:0];
      end
    end
  end

  // BASE STEP
  // The step is dS * t0 for the t0 that the set holds in the landing cycle: dS * t0 of c0 + 13 plus 44 * dS for
  // each advance in c0 + 13 and c0 + 14.
  assign time_now = set_time[fit_set_held];
  assign advance_now = set_advance[fit_set_held];

  // t0 and t0 + 44 side by side, the late advance only picks one
  assign time_ahead = time_now + 12'sd44;
  assign time_digits = advance_now ? time_ahead : time_now;

  // 44 * dS, kept as a sum and a carry
  assign slope_wide = 33'(slope_step_held);
  assign advance_sum = (slope_wide << 5) ^ (slope_wide << 3) ^ (slope_wide << 2);
  assign advance_carry = (((slope_wide << 5) & (slope_wide << 3)) | ((slope_wide << 5) & (slope_wide << 2)) | ((slope_wide << 3) & (slope_wide << 2))) << 1;

  // The advance of c0 + 13 is taken in as the extra terms are registered, 44 * dS for base_product and 44 * dS or
  // 88 * dS for base_step. Only the low 33 bits of the step are used.
  always_ff @(posedge clk) begin
    if (phase[13]) begin
      extra_sum <= advance_now ? advance_sum : '0;
      extra_carry <= advance_now ? advance_carry : '0;
      extra_step_sum <= advance_now ? (advance_sum << 1) : advance_sum;
      extra_step_carry <= advance_now ? (advance_carry << 1) : advance_carry;
    end
  end

  // dS * t0 of c0 + 13 with the advances, four terms through two carry-save rows. The advance of c0 + 14 only picks
  // between two finished sums.
  always_comb begin
    logic [WIDTH-1:0] sum_one;
    logic [WIDTH-1:0] carry_one;
    sum_one = compress_sum(engine_sum[1], engine_carry[1], WIDTH'(extra_sum));
    carry_one = compress_carry(engine_sum[1], engine_carry[1], WIDTH'(extra_sum));
    product_sum = compress_sum(sum_one, carry_one, WIDTH'(extra_carry));
    product_carry = compress_carry(sum_one, carry_one, WIDTH'(extra_carry));
    sum_one = compress_sum(engine_sum[1], engine_carry[1], WIDTH'(extra_step_sum));
    carry_one = compress_carry(engine_sum[1], engine_carry[1], WIDTH'(extra_step_sum));
    step_sum = compress_sum(sum_one, carry_one, WIDTH'(extra_step_carry));
    step_carry = compress_carry(sum_one, carry_one, WIDTH'(extra_step_carry));
  end

  assign base_product = add_split(product_sum, product_carry);
  assign base_step = add_split(step_sum, step_carry);

  // Taken in every cycle without enable or reset, since the state sets read it only when the fit lands in c0 + 15
  always_ff @(posedge clk) begin
    fit_base_step <= advance_now ? base_step : base_product;
  end

endmodule
