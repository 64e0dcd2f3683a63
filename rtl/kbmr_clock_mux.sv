// Clock mux of kit cells that passes scan_clock while select is high.
module kbmr_clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  INVx2_ASAP7_75t_R u_select_invert (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (functional_clock),
    .A2 (select_n),
    .B1 (scan_clock),
    .B2 (select),
    .Y  (clock_out)
  );

endmodule
