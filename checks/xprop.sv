`timescale 1ns/1ps

module xprop;

  // PORTS
  logic         clk_smp = 1'b0;
  logic         rst_smp_n = 1'b1;
  logic         smp_in_valid = 1'b0;
  logic [263:0] smp_in_data = '0;
  logic         smp_in_frame = 1'b0;
  logic [5:0]   smp_in_frame_lane = '0;
  logic [4:0]   smp_in_frame_num = '0;
  wire          smp_out_valid;
  wire  [263:0] smp_out_data;
  wire          smp_out_start;
  wire  [5:0]   smp_out_start_lane;
  wire  [9:0]   smp_out_onu_id;
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         gnt_valid = 1'b0;
  logic [63:0]  gnt_data = '0;
  wire          gnt_ready;
  wire          rpt_valid;
  wire  [63:0]  rpt_data;
  logic         rpt_ready = 1'b1;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_capture_sel = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  kuduro_bmr dut (
    .clk_smp            (clk_smp),
    .rst_smp_n          (rst_smp_n),
    .smp_in_valid       (smp_in_valid),
    .smp_in_data        (smp_in_data),
    .smp_in_frame       (smp_in_frame),
    .smp_in_frame_lane  (smp_in_frame_lane),
    .smp_in_frame_num   (smp_in_frame_num),
    .smp_out_valid      (smp_out_valid),
    .smp_out_data       (smp_out_data),
    .smp_out_start      (smp_out_start),
    .smp_out_start_lane (smp_out_start_lane),
    .smp_out_onu_id     (smp_out_onu_id),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .gnt_valid          (gnt_valid),
    .gnt_data           (gnt_data),
    .gnt_ready          (gnt_ready),
    .rpt_valid          (rpt_valid),
    .rpt_data           (rpt_data),
    .rpt_ready          (rpt_ready),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_capture_sel   (scan_capture_sel),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // CLOCKS
  // The core clock starts at an odd phase because the two clocks are asynchronous
  always #0.442 clk_smp = ~clk_smp;

  initial begin
    #0.317;
    forever #0.643 clk_core = ~clk_core;
  end

  // PSEUDO-RANDOM SOURCE
  logic [31:0] random_state = 32'h5A17_C0DE;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // MONITOR
  // Outputs are sampled on the edges of the clock that reads them: the functional ports from the release of
  // both resets until test mode, scan_out in shift
  localparam int OUTPUTS = 5;

  string names [OUTPUTS];
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  int    ones [OUTPUTS];
  real   first_unknown [OUTPUTS];
  bit    functional_check = 1'b0;
  bit    shift_check = 1'b0;

  initial begin
    names[0] = "gnt_ready";
    names[1] = "rpt_valid";
    names[2] = "smp_out_valid";
    names[3] = "smp_out_start";
    names[4] = "scan_out";
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      ones[index] = 0;
      first_unknown[index] = -1.0;
    end
  end

  task automatic sample(int index, logic [15:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (first_unknown[index] < 0.0) begin
        first_unknown[index] = $realtime;
      end
    end else if (value != '0) begin
      ones[index]++;
    end
  endtask

  always @(posedge clk_core) begin
    if (functional_check) begin
      sample(0, 16'(gnt_ready));
      sample(1, 16'(rpt_valid));
    end
  end

  always @(posedge clk_smp) begin
    if (functional_check) begin
      sample(2, 16'(smp_out_valid));
      sample(3, 16'(smp_out_start));
    end
  end

  always @(posedge scan_clk) begin
    if (shift_check) begin
      sample(4, scan_out);
    end
  end

  // SAMPLE STREAM
  // Valid words with a frame mark every 16 words; frame numbers count from 0
  bit stream_on = 1'b0;
  bit force_x = 1'b0;
  int words = 0;

  always @(posedge clk_smp) begin
    #0.2;
    if (stream_on) begin
      smp_in_valid = (force_x && words == 40) ? 1'bx : 1'b1;
      for (int part = 0; part < 9; part++) begin
        smp_in_data[32 * part +: 32] = next_random();
      end
      smp_in_frame = (words % 16 == 0);
      smp_in_frame_lane = 6'd5;
      smp_in_frame_num = 5'(words / 16);
      words++;
    end else begin
      smp_in_valid = 1'b0;
      smp_in_frame = 1'b0;
    end
  end

  // GRANT STREAM
  // A beat that is not taken within 300 cycles is withdrawn, so that a stuck gnt_ready still ends the run
  int offers_dropped = 0;

  task automatic offer(logic [63:0] beat);
    int waited;
    gnt_valid = 1'b1;
    gnt_data = beat;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (gnt_ready !== 1'b1 && waited < 300);
    offers_dropped += (gnt_ready !== 1'b1);
    #0.3;
    gnt_valid = 1'b0;
    gnt_data = '0;
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #0.3;
  endtask

  // SEQUENCE
  string skip_reset = "";
  int    ready_cycles = 0;

  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    force_x = $test$plusargs("force_x");

    // Both resets, each unless the run leaves it out
    if (skip_reset != "smp") rst_smp_n = 1'b0;
    if (skip_reset != "core") rst_core_n = 1'b0;
    core_cycles(8);
    rst_core_n = 1'b1;
    @(posedge clk_smp);
    #0.2;
    rst_smp_n = 1'b1;
    functional_check = 1'b1;

    // Idle inputs through the sweep
    while (gnt_ready !== 1'b1 && ready_cycles < 400) begin
      @(posedge clk_core);
      ready_cycles++;
    end
    if (gnt_ready === 1'b1) begin
      $display("XPROP gnt_ready high after %0d clk_core cycles", ready_cycles);
    end else begin
      $display("XPROP gnt_ready not high after %0d clk_core cycles", ready_cycles);
    end
    core_cycles(20);

    // A few transfers: words with frame marks, a grant for frame 4, reads, a reserved packet and a write
    stream_on = 1'b1;
    core_cycles(10);
    offer({2'b00, 10'd7, 5'd4, 23'd30, 23'd704, 1'b0});
    offer({2'b10, 10'd3, 1'b1, 51'd0});
    offer({2'b11, 10'd9, 52'(next_random())});
    rpt_ready = 1'b0;
    core_cycles(6);
    rpt_ready = 1'b1;
    offer({2'b01, 10'd12, 1'b0, 51'd0});
    offer({6'd3, 6'd20, 1'b0, 1'b1, 2'd1, 48'd0});
    offer({2'b10, 10'd12, 1'b0, 51'd0});
    core_cycles(150);
    stream_on = 1'b0;
    core_cycles(20);

    // Shift, entered with scan_en after scan_mode as the tester does, and left with both together
    functional_check = 1'b0;
    scan_mode = 1'b1;
    core_cycles(4);
    scan_en = 1'b1;
    core_cycles(4);
    shift_check = 1'b1;
    repeat (24) begin
      scan_in = 16'(next_random());
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    shift_check = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    core_cycles(4);

    // RESULTS
    $display("XPROP words %0d, beats not taken %0d", words, offers_dropped);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XPROP output %0s samples %0d unknown %0d ones %0d first %0.3f", names[index], samples[index],
               unknown[index], ones[index], first_unknown[index]);
    end
    $display("XPROP done");
    $finish;
  end

endmodule
