// Unsigned compare a < b as a tree of halves with every level kept.
module kbmr_less_than (
  input  logic [19:0] a,
  input  logic [19:0] b,
  output logic        less_than
);

  // Level L of the tree holds group g, bits g * 2^L and up, at index 64 - (64 >> L) + g. Every level is a kept net,
  // so that synthesis cannot fold the tree back into a ripple of majority cells.
  (* keep *) logic [62:0] less;
  (* keep *) logic [62:0] equal;

  for (genvar bit_index = 0; bit_index < 20; bit_index++) begin : bits
    assign less[bit_index] = ~a[bit_index] & b[bit_index];
    assign equal[bit_index] = ~(a[bit_index] ^ b[bit_index]);
  end

  for (genvar level = 1; level < 6; level++) begin : levels
    localparam int BASE = 64 - (64 >> level);
    localparam int CHILD_BASE = 64 - (64 >> (level - 1));
    for (genvar group = 0; group * (1 << level) < 20; group++) begin : groups
      localparam int LOW = CHILD_BASE + 2 * group;
      if ((2 * group + 1) * (1 << (level - 1)) < 20) begin : pair
        assign less[BASE + group] = less[LOW + 1] | (equal[LOW + 1] & less[LOW]);
        assign equal[BASE + group] = equal[LOW + 1] & equal[LOW];
      end else begin : single
        assign less[BASE + group] = less[LOW];
        assign equal[BASE + group] = equal[LOW];
      end
    end
  end

  assign less_than = less[62];

endmodule
