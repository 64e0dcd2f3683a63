// Flush request from one clock domain to the other, with a four-phase acknowledge.
module kbmr_reset_link #(
  parameter int CLEAR_DELAY = 3,
  parameter int ACK_DELAY   = 3
) (
  input  logic request_clk,
  input  logic request_rst,
  output logic request_busy,
  output logic request_clear,
  input  logic answer_clk,
  input  logic answer_rst,
  output logic answer_seen
);

  logic                   flush_request;
  logic                   flush_pending;
  logic [CLEAR_DELAY-1:0] clear_delay;
  logic                   clear_done;
  logic                   ack_seen;
  logic [ACK_DELAY-1:0]   ack_delay;
  logic                   flush_ack;

  // REQUEST SIDE
  // A new request waits until the acknowledge of the last one has fallen, so that a stale acknowledge never ends it.
  // The first branch only repeats what the others give during reset. It sets a request that powered up unknown.
  always_ff @(posedge request_clk) begin
    if (request_rst && !ack_seen) begin
      flush_request <= 1'b1;
    end else if (flush_request) begin
      if (ack_seen && clear_done && !request_rst) begin
        flush_request <= 1'b0;
      end
    end else if (!ack_seen && (request_rst || flush_pending)) begin
      flush_request <= 1'b1;
    end
  end

  always_ff @(posedge request_clk) begin
    if (flush_request) begin
      flush_pending <= 1'b0;
    end else if (request_rst && ack_seen) begin
      flush_pending <= 1'b1;
    end
  end

  // Own pointers clear only after the other side has had time to see the request and stop using them
  always_ff @(posedge request_clk) begin
    if (!flush_request) begin
      clear_delay <= '0;
    end else begin
      clear_delay <= {clear_delay[CLEAR_DELAY-2:0], 1'b1};
    end
  end

  assign clear_done = clear_delay[CLEAR_DELAY-1];

  assign request_busy = request_rst | flush_request | flush_pending;
  assign request_clear = clear_done;

  kbmr_sync #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk      (request_clk),
    .rst      (1'b0),
    .data_in  (flush_ack),
    .data_out (ack_seen)
  );

  // ANSWER SIDE
  kbmr_sync #(
    .WIDTH (1)
  ) u_sync_request (
    .clk      (answer_clk),
    .rst      (1'b0),
    .data_in  (flush_request),
    .data_out (answer_seen)
  );

  // The acknowledge leaves after the answer side has cleared its own pointers and they have had time to cross
  always_ff @(posedge answer_clk) begin
    if (answer_rst || !answer_seen) begin
      ack_delay <= '0;
    end else begin
      ack_delay <= {ack_delay[ACK_DELAY-2:0], 1'b1};
    end
  end

  assign flush_ack = ack_delay[ACK_DELAY-1];

endmodule
