// Return FIFO of four entries in flops from clk_smp to clk_core.
module kbmr_return_fifo (
  input  logic        wr_clk,
  input  logic        wr_hold,
  input  logic        wr_clear,
  output logic        wr_full,
  input  logic        wr_push,
  input  logic [75:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_hold,
  input  logic        rd_clear,
  output logic        rd_empty,
  output logic [75:0] rd_data,
  input  logic        rd_pop
);

  logic [75:0] entry [4];
  logic [2:0]  wr_pointer;
  logic [2:0]  wr_pointer_next;
  logic [2:0]  wr_gray;
  logic [2:0]  rd_gray_seen;
  logic        wr_enable;
  logic [2:0]  rd_pointer;
  logic [2:0]  rd_pointer_next;
  logic [2:0]  rd_gray;
  logic [2:0]  wr_gray_seen;
  logic        rd_take;

  // WRITE SIDE
  kbmr_sync #(
    .WIDTH (3)
  ) u_sync_rd_gray (
    .clk      (wr_clk),
    .rst      (1'b0),
    .data_in  (rd_gray),
    .data_out (rd_gray_seen)
  );

  assign wr_full = wr_hold | (wr_gray == {~rd_gray_seen[2:1], rd_gray_seen[0]});
  assign wr_enable = wr_push & ~wr_full;
  assign wr_pointer_next = wr_pointer + 3'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_pointer <= '0;
      wr_gray <= '0;
    end else if (wr_enable) begin
      wr_pointer <= wr_pointer_next;
      wr_gray <= wr_pointer_next ^ (wr_pointer_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_enable) begin
      entry[wr_pointer[1:0]] <= wr_data;
    end
  end

  // READ SIDE
  kbmr_sync #(
    .WIDTH (3)
  ) u_sync_wr_gray (
    .clk      (rd_clk),
    .rst      (1'b0),
    .data_in  (wr_gray),
    .data_out (wr_gray_seen)
  );

  assign rd_empty = rd_hold | (rd_gray == wr_gray_seen);
  assign rd_take = rd_pop & ~rd_empty;
  assign rd_pointer_next = rd_pointer + 3'd1;
  assign rd_data = entry[rd_pointer[1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_pointer <= '0;
      rd_gray <= '0;
    end else if (rd_take) begin
      rd_pointer <= rd_pointer_next;
      rd_gray <= rd_pointer_next ^ (rd_pointer_next >> 1);
    end
  end

endmodule
