// Recall FIFO of 64 entries from clk_core to clk_smp in two register file macros.
module kbmr_recall_fifo (
  input  logic        wr_clk,
  input  logic        wr_hold,
  input  logic        wr_clear,
  output logic        wr_full,
  input  logic        wr_push,
  input  logic [63:0] wr_data_a,
  input  logic [63:0] wr_data_b,
  input  logic        rd_clk,
  input  logic        rd_hold,
  input  logic        rd_clear,
  output logic        rd_empty,
  output logic [63:0] rd_data_a,
  output logic [63:0] rd_data_b,
  input  logic        rd_pop
);

  logic [6:0] wr_pointer;
  logic [6:0] wr_pointer_next;
  logic [6:0] wr_gray;
  logic [6:0] rd_gray_seen;
  logic       wr_enable;

  logic [6:0] rd_fetch_pointer;
  logic [6:0] rd_fetch_pointer_next;
  logic [6:0] rd_fetch_gray;
  logic [6:0] rd_pop_pointer;
  logic [6:0] rd_pop_pointer_next;
  logic [6:0] rd_gray;
  logic [6:0] wr_gray_seen;
  logic       rd_head_valid;
  logic       rd_enable;
  logic       rd_take;

  // WRITE SIDE
  kbmr_sync #(
    .WIDTH (7)
  ) u_sync_rd_gray (
    .clk      (wr_clk),
    .rst      (1'b0),
    .data_in  (rd_gray),
    .data_out (rd_gray_seen)
  );

  assign wr_full = wr_hold | (wr_gray == {~rd_gray_seen[6:5], rd_gray_seen[4:0]});
  assign wr_enable = wr_push & ~wr_full;
  assign wr_pointer_next = wr_pointer + 7'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_pointer <= '0;
      wr_gray <= '0;
    end else if (wr_enable) begin
      wr_pointer <= wr_pointer_next;
      wr_gray <= wr_pointer_next ^ (wr_pointer_next >> 1);
    end
  end

  // MACROS
  kbmr_regfile_64x64 u_regfile_a (
    .write_clk     (wr_clk),
    .write_enable  (wr_enable),
    .write_address (wr_pointer[5:0]),
    .write_data    (wr_data_a),
    .read_clk      (rd_clk),
    .read_enable   (rd_enable),
    .read_address  (rd_fetch_pointer[5:0]),
    .read_data     (rd_data_a)
  );

  kbmr_regfile_64x64 u_regfile_b (
    .write_clk     (wr_clk),
    .write_enable  (wr_enable),
    .write_address (wr_pointer[5:0]),
    .write_data    (wr_data_b),
    .read_clk      (rd_clk),
    .read_enable   (rd_enable),
    .read_address  (rd_fetch_pointer[5:0]),
    .read_data     (rd_data_b)
  );

  // READ SIDE
  kbmr_sync #(
    .WIDTH (7)
  ) u_sync_wr_gray (
    .clk      (rd_clk),
    .rst      (1'b0),
    .data_in  (wr_gray),
    .data_out (wr_gray_seen)
  );

  // The macro's read register is the head. The next entry is fetched when the head is empty or taken in this
  // cycle, so back-to-back entries leave one per cycle.
  assign rd_take = rd_pop & rd_head_valid & ~rd_hold;
  assign rd_enable = ~rd_hold & (~rd_head_valid | rd_take) & (rd_fetch_gray != wr_gray_seen);
  assign rd_empty = rd_hold | ~rd_head_valid;
  assign rd_fetch_pointer_next = rd_fetch_pointer + 7'd1;
  assign rd_pop_pointer_next = rd_pop_pointer + 7'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_fetch_pointer <= '0;
      rd_fetch_gray <= '0;
    end else if (rd_enable) begin
      rd_fetch_pointer <= rd_fetch_pointer_next;
      rd_fetch_gray <= rd_fetch_pointer_next ^ (rd_fetch_pointer_next >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_head_valid <= 1'b0;
    end else if (rd_enable) begin
      rd_head_valid <= 1'b1;
    end else if (rd_take) begin
      rd_head_valid <= 1'b0;
    end
  end

  // An entry is freed for the writer when it is popped, not when it is fetched
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_pop_pointer <= '0;
      rd_gray <= '0;
    end else if (rd_take) begin
      rd_pop_pointer <= rd_pop_pointer_next;
      rd_gray <= rd_pop_pointer_next ^ (rd_pop_pointer_next >> 1);
    end
  end

endmodule
