// Reset synchronizer that asserts with the pin and releases on the second clock edge.
module kbmr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  // Kit flops with an asynchronous clear, because no scan flop of the kit has one
  logic release_pending;
  logic release_done;

  DFFASRHQNx1_ASAP7_75t_R u_reset_meta (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (release_pending)
  );

  DFFASRHQNx1_ASAP7_75t_R u_reset_stable (
    .CLK    (clk),
    .D      (release_pending),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (release_done)
  );

  assign rst = ~release_done;

endmodule
