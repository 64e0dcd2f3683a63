// Two-flop synchronizer for a level or a Gray code entering the domain of clk.
module kbmr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The first stage has no reset so that nothing but the foreign signal reaches it
  logic [WIDTH-1:0] sync_meta;
  logic [WIDTH-1:0] sync_stable;

  always_ff @(posedge clk) begin
    sync_meta <= data_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_stable <= '0;
    end else begin
      sync_stable <= sync_meta;
    end
  end

  assign data_out = sync_stable;

endmodule
