// Behavioural model of the 64x64 two-clock register file macro.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // WRITE PORT
  // An unknown enable or address may have written anywhere, so the whole array becomes unknown
  always_ff @(posedge wclk) begin
    if (wen_in !== 1'b0 && (^{wen_in, waddr_in} === 1'bx)) begin
      for (int row = 0; row < 64; row++) begin
        memory[row] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b0 && (^{ren_in, raddr_in} === 1'bx)) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
