// Iterative reciprocal floor(2^24 / divisor), radix 8, one digit per cycle.
module kbmr_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [11:0] divisor,     // 8 to 4095
  output logic        busy,        // one to seven cycles after start
  output logic        done,        // eight cycles after start
  output logic [3:0]  digit,       // quotient digits, most significant first, two to eight cycles after start
  output logic [21:0] quotient     // valid while done is high
);

  logic [11:0] divisor_held;
  logic [14:0] divisor_triple;
  logic [14:0] divisor_quintuple;
  logic [14:0] divisor_septuple;
  logic [11:0] remainder;
  logic [8:1]  stage;

  logic [3:0]  first_digit;
  logic [11:0] first_remainder;

  logic [14:0] shifted;
  logic [7:1]  fits;
  logic [7:1]  chosen;
  logic [2:0]  step_digit;
  logic [11:0] step_remainder;

  // FIRST DIGIT
  // 2^24 = 64 * 8^6, so the first digit is floor(64 / divisor), which is zero above 64.
  always_comb begin
    first_digit = 4'd0;
    first_remainder = 12'd64;
    for (int multiple = 1; multiple <= 8; multiple++) begin
      if (divisor_held <= 12'(64 / multiple)) begin
        first_digit = 4'(multiple);
        first_remainder = 12'd64 - 12'(multiple) * divisor_held;
      end
    end
  end

  // RADIX-8 STEP
  assign shifted = {remainder, 3'b000};

  always_comb begin
    logic [15:0] difference [8];
    difference[0] = {1'b0, shifted};
    difference[1] = {1'b0, shifted} - {4'd0, divisor_held};
    difference[2] = {1'b0, shifted} - {3'd0, divisor_held, 1'b0};
    difference[3] = {1'b0, shifted} - {1'b0, divisor_triple};
    difference[4] = {1'b0, shifted} - {2'd0, divisor_held, 2'b00};
    difference[5] = {1'b0, shifted} - {1'b0, divisor_quintuple};
    difference[6] = {1'b0, shifted} - {divisor_triple, 1'b0};
    difference[7] = {1'b0, shifted} - {1'b0, divisor_septuple};

    for (int multiple = 1; multiple < 8; multiple++) begin
      fits[multiple] = !difference[multiple][15];
    end

    for (int multiple = 1; multiple < 7; multiple++) begin
      chosen[multiple] = fits[multiple] && !fits[multiple + 1];
    end
    chosen[7] = fits[7];

    step_remainder = fits[1] ? 12'd0 : difference[0][11:0];
    for (int multiple = 1; multiple < 8; multiple++) begin
      step_remainder = step_remainder | (chosen[multiple] ? difference[multiple][11:0] : 12'd0);
    end
  end

  // The fits are a thermometer, so the digit is its count
  assign step_digit[2] = fits[4];
  assign step_digit[1] = (fits[2] && !fits[4]) || fits[6];
  assign step_digit[0] = (fits[1] && !fits[2]) || (fits[3] && !fits[4]) || (fits[5] && !fits[6]) || fits[7];

  // ITERATION
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else if (start) begin
      stage <= 8'b0000_0001;
    end else begin
      stage <= {stage[7:1], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_held <= divisor;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      divisor_triple <= {3'd0, divisor_held} + {2'd0, divisor_held, 1'b0};
      divisor_quintuple <= {3'd0, divisor_held} + {1'b0, divisor_held, 2'b00};
      divisor_septuple <= {divisor_held, 3'b000} - {3'd0, divisor_held};
      remainder <= first_remainder;
      digit <= first_digit;
      quotient <= {18'd0, first_digit};
    end else if (|stage[7:2]) begin
      remainder <= step_remainder;
      digit <= {1'b0, step_digit};
      quotient <= {quotient[18:0], step_digit};
    end
  end

  assign busy = |stage[7:1];
  assign done = stage[8];

endmodule
