`define SCAN_FLOP(name, edge_kind) \
  module name (output reg QN, input D, SE, SI, CLK); \
    always @(edge_kind CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define FLOP(name, edge_kind, output_name, value) \
  module name (output reg output_name, input D, CLK); \
    always @(edge_kind CLK) output_name <= value; \
  endmodule

`define CLOCK_GATE(name) \
  module name (output GCLK, input ENA, SE, CLK); \
    reg enable; \
    always_latch if (!CLK) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

// SCAN FLOPS
`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// FLOPS
// The kit's dff.v holds DFFHQNx1 to DFFHQNx3
`FLOP(DFFHQx4_ASAP7_75t_R, posedge, Q, D)
`FLOP(DFFLQNx1_ASAP7_75t_R, negedge, QN, ~D)
`FLOP(DFFLQNx2_ASAP7_75t_R, negedge, QN, ~D)
`FLOP(DFFLQNx3_ASAP7_75t_R, negedge, QN, ~D)
`FLOP(DFFLQx4_ASAP7_75t_R, negedge, Q, D)

// The set wins when both pins are low, as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule

// CLOCK GATES
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

`undef SCAN_FLOP
`undef FLOP
`undef CLOCK_GATE
