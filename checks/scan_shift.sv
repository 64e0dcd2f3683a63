`timescale 1ns/1ps

module scan_shift;

  localparam int MAX_CYCLES = 65536;

  // PORTS
  logic         clk_smp = 1'b0;
  logic         clk_core = 1'b0;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  kuduro_bmr dut (
    .clk_smp            (clk_smp),
    .rst_smp_n          (1'b1),
    .smp_in_valid       (1'b0),
    .smp_in_data        (264'd0),
    .smp_in_frame       (1'b0),
    .smp_in_frame_lane  (6'd0),
    .smp_in_frame_num   (5'd0),
    .smp_out_valid      (),
    .smp_out_data       (),
    .smp_out_start      (),
    .smp_out_start_lane (),
    .smp_out_onu_id     (),
    .clk_core           (clk_core),
    .rst_core_n         (1'b1),
    .gnt_valid          (1'b0),
    .gnt_data           (64'd0),
    .gnt_ready          (),
    .rpt_valid          (),
    .rpt_data           (),
    .rpt_ready          (1'b0),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_capture_sel   (1'b0),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // FUNCTIONAL CLOCKS
  // They keep running in shift, as the tester's clock sources do, and only the controllers' gates stop them
  always #0.442 clk_smp = ~clk_smp;

  initial begin
    #0.317;
    forever #0.643 clk_core = ~clk_core;
  end

  // SHIFT
  // scan_in changes on the falling edge of scan_clk, and scan_out is read just before the rising edge
  logic [15:0] stimulus [MAX_CYCLES];
  int          cycles;
  string       stimulus_path;
  string       response_path;
  int          response;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_path) ||
        !$value$plusargs("response=%s", response_path) || cycles > MAX_CYCLES) begin
      $display("SHIFT error: plusargs cycles, stimulus and response are needed");
      $finish;
    end
    $readmemb(stimulus_path, stimulus, 0, cycles - 1);
    response = $fopen(response_path, "w");

    // Functional mode, then test mode with scan_en low, then shift
    #10;
    scan_mode = 1'b1;
    #10;
    scan_en = 1'b1;
    #10;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #5;
      $fdisplay(response, "%b", scan_out);
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
    end

    $fclose(response);
    $display("SHIFT done %0d cycles", cycles);
    $finish;
  end

endmodule
