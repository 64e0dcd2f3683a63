// Preamble sums of error, time times error and sign times error for the fit.
module kbmr_preamble_sums (
  input  logic               clk,
  input  logic               rst,

  // tree outputs of one preamble word
  input  logic               preamble_valid,
  input  logic               preamble_first,
  input  logic               preamble_last,
  input  logic               preamble_set,
  input  logic signed [11:0] preamble_time,       // t0 of lane 0
  input  logic signed [18:0] tree_error,          // E0
  input  logic signed [22:0] tree_lane_error,     // E1
  input  logic signed [18:0] tree_sign_error,     // Eg

  // last preamble word leaves the trees, the fit reads the set state now
  output logic               state_read_valid,
  output logic               state_read_set,

  // completed sums, in the cycle that accumulates the last word
  output logic               sums_valid,
  output logic               sums_set,
  output logic [5:0]         sums_start_lane,
  output logic signed [18:0] sum_error,           // A0
  output logic signed [23:0] sum_time_error,      // A1
  output logic signed [18:0] sum_sign_error       // A2
);

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_set;
  logic [5:0]         product_start_lane;
  logic signed [18:0] product_error;
  logic signed [18:0] product_sign_error;
  logic [23:0]        product_sum;
  logic [23:0]        product_carry;
  logic [23:0]        product_sum_next;
  logic [23:0]        product_carry_next;

  logic [23:0]        time_held;
  logic [23:0]        time_sum;
  logic [23:0]        time_carry;

  logic signed [18:0] sum_error_held;
  logic signed [23:0] sum_time_error_held;
  logic signed [18:0] sum_sign_error_held;
  logic signed [18:0] total_error;
  logic signed [23:0] total_time_error;
  logic signed [18:0] total_sign_error;

  // Booth partial product of the error and one digit of time, inverted when negative
  function automatic logic [23:0] booth_term(input logic signed [18:0] value, input logic [2:0] bits, input int shift);
    logic [23:0] magnitude;
    logic        negative;
    negative = bits[2] && !(bits[1] && bits[0]);
    if (bits[1] ^ bits[0]) begin
      magnitude = 24'(value);
    end else if (bits == 3'b100 || bits == 3'b011) begin
      magnitude = 24'(value) << 1;
    end else begin
      magnitude = '0;
    end
    if (negative) begin
      magnitude = ~magnitude;
    end
    return magnitude << shift;
  endfunction

  // TIME PRODUCT
  // Preamble words have t0 between -43 and 88, so eight bits of time are enough.
  // t0 * E0 + E1 is kept in carry-save form until the next stage.
  always_comb begin
    logic [8:0]  time_bits;
    logic [23:0] term [6];
    logic [23:0] sum_one;
    logic [23:0] carry_one;
    logic [23:0] sum_two;
    logic [23:0] carry_two;
    logic [23:0] sum_three;
    logic [23:0] carry_three;

    time_bits = {preamble_time[7:0], 1'b0};
    for (int digit = 0; digit < 4; digit++) begin
      term[digit] = booth_term(tree_error, time_bits[2 * digit +: 3], 2 * digit);
    end
    term[4] = 24'(tree_lane_error);
    term[5] = '0;
    for (int digit = 0; digit < 4; digit++) begin
      term[5][2 * digit] = time_bits[2 * digit + 2] && !(time_bits[2 * digit + 1] && time_bits[2 * digit]);
    end

    sum_one = term[0] ^ term[1] ^ term[2];
    carry_one = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    sum_two = term[3] ^ term[4] ^ term[5];
    carry_two = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;
    sum_three = sum_one ^ carry_one ^ sum_two;
    carry_three = ((sum_one & carry_one) | (sum_one & sum_two) | (carry_one & sum_two)) << 1;
    product_sum_next = sum_three ^ carry_three ^ carry_two;
    product_carry_next = ((sum_three & carry_three) | (sum_three & carry_two) | (carry_three & carry_two)) << 1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= preamble_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (preamble_valid) begin
      product_first <= preamble_first;
      product_last <= preamble_last;
      product_set <= preamble_set;
      product_start_lane <= 6'(-preamble_time[6:0]);
      product_error <= tree_error;
      product_sign_error <= tree_sign_error;
      product_sum <= product_sum_next;
      product_carry <= product_carry_next;
    end
  end

  // ACCUMULATION
  // The word's time product is still in carry-save form, so it joins the held sum in one 3:2 row before the adder.
  assign time_held = product_first ? '0 : sum_time_error_held;
  assign time_sum = time_held ^ product_sum ^ product_carry;
  assign time_carry = ((time_held & product_sum) | (time_held & product_carry) | (product_sum & product_carry)) << 1;

  always_comb begin
    if (product_first) begin
      total_error = product_error;
      total_sign_error = product_sign_error;
    end else begin
      total_error = sum_error_held + product_error;
      total_sign_error = sum_sign_error_held + product_sign_error;
    end
  end

  assign total_time_error = time_sum + time_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_error_held <= '0;
      sum_time_error_held <= '0;
      sum_sign_error_held <= '0;
    end else if (product_valid) begin
      sum_error_held <= total_error;
      sum_time_error_held <= total_time_error;
      sum_sign_error_held <= total_sign_error;
    end
  end

  // The set and start lane change with the first word's accumulation, so a following preamble cannot retag these sums
  always_ff @(posedge clk) begin
    if (rst) begin
      sums_set <= 1'b0;
      sums_start_lane <= '0;
    end else if (product_valid && product_first) begin
      sums_set <= product_set;
      sums_start_lane <= product_start_lane;
    end
  end

  // The fit reads G, O, S and the levels as the last word leaves the trees, and takes the sums a cycle later as they
  // are written, one cycle before they leave the registers
  assign state_read_valid = preamble_valid && preamble_last;
  assign state_read_set = preamble_set;

  assign sums_valid = product_valid && product_last;
  assign sum_error = total_error;
  assign sum_time_error = total_time_error;
  assign sum_sign_error = total_sign_error;

endmodule
