`timescale 1ps/1ps

module capture_pulses;

  localparam int SHIFT_CYCLES = 8;

  logic clk_smp = 1'b0;
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_capture_sel = 1'b0;
  wire  smp_clock;
  wire  core_clock;

  // CONTROLLERS
  // The two controllers as they stand in the netlist, with the buffers between them and the clock ports
  clock_controllers u_controllers (
    .clk_smp           (clk_smp),
    .clk_core          (clk_core),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_capture_sel  (scan_capture_sel),
    .domain_clock_smp  (smp_clock),
    .domain_clock_core (core_clock)
  );

  // FUNCTIONAL CLOCKS
  // Both run all the time, as from the tester's sources, at an odd phase to each other and to scan_clk
  always #442 clk_smp = ~clk_smp;

  initial begin
    #317;
    forever #643 clk_core = ~clk_core;
  end

  // EVENT LOG
  always @(smp_clock) $display("EVENT %0t clk_smp %b", $time, smp_clock);
  always @(core_clock) $display("EVENT %0t clk_core %b", $time, core_clock);
  always @(scan_clk) $display("EVENT %0t scan_clk %b", $time, scan_clk);
  always @(scan_en) $display("EVENT %0t scan_en %b", $time, scan_en);
  always @(scan_mode) $display("EVENT %0t scan_mode %b", $time, scan_mode);

  // TESTER SEQUENCE
  // scan_clk stays low except for the shift pulses, and scan_en moves only while it is low
  task automatic shift();
    repeat (SHIFT_CYCLES) begin
      #5000 scan_clk = 1'b1;
      #5000 scan_clk = 1'b0;
    end
  endtask

  initial begin
    #20000;
    for (int select = 0; select < 2; select++) begin
      scan_capture_sel = select[0];
      $display("EVENT %0t scan_capture_sel %b", $time, scan_capture_sel);
      #10000 scan_mode = 1'b1;
      #20000 scan_en = 1'b1;
      #20000 shift();
      #20000 scan_en = 1'b0;
      #40000 scan_en = 1'b1;
      #20000 shift();
      #20000 scan_mode = 1'b0;
      scan_en = 1'b0;
      #20000;
    end
    $display("CAPTURE done");
    $finish;
  end

endmodule
