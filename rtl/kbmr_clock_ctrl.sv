// Clock controller of one fast domain for functional, shift and at-speed capture modes.
module kbmr_clock_ctrl #(
  parameter logic CAPTURE_CODE = 1'b0
) (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic scan_capture_sel,
  output logic domain_clock
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    ARMED  = 2'd1,
    LAUNCH = 2'd2,
    CATCH  = 2'd3
  } pulse_state_t;

  logic         scan_en_seen;
  logic         capture_selected;
  pulse_state_t pulse_state;
  pulse_state_t pulse_state_next;
  logic         gate_open;
  logic         gated_clock;
  logic         scan_select;

  // SCAN ENABLE IN THE FUNCTIONAL DOMAIN
  kbmr_sync #(
    .WIDTH (1)
  ) u_sync_scan_en (
    .clk      (functional_clock),
    .rst      (~scan_mode),
    .data_in  (scan_en),
    .data_out (scan_en_seen)
  );

  assign capture_selected = (scan_capture_sel == CAPTURE_CODE);

  // CAPTURE PULSE SEQUENCE
  always_comb begin
    pulse_state_next = pulse_state;
    case (pulse_state)
      IDLE: begin
        if (scan_en_seen) begin
          pulse_state_next = ARMED;
        end
      end
      ARMED: begin
        if (!scan_en_seen) begin
          if (capture_selected) begin
            pulse_state_next = LAUNCH;
          end else begin
            pulse_state_next = IDLE;
          end
        end
      end
      LAUNCH: begin
        pulse_state_next = CATCH;
      end
      default: begin
        pulse_state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge functional_clock) begin
    if (!scan_mode) begin
      pulse_state <= IDLE;
    end else begin
      pulse_state <= pulse_state_next;
    end
  end

  // The gate enable is a flop of its own so that the latch of the ICG sees no decode glitch
  always_ff @(posedge functional_clock) begin
    if (!scan_mode) begin
      gate_open <= 1'b1;
    end else begin
      gate_open <= (pulse_state_next == LAUNCH) || (pulse_state_next == CATCH);
    end
  end

  // GATE AND MUX
  // The test enable stays low: this gate must stay closed through shift so that the mux switches between two low clocks
  kbmr_icg u_icg (
    .clock       (functional_clock),
    .enable      (gate_open),
    .test_enable (1'b0),
    .gated_clock (gated_clock)
  );

  assign scan_select = scan_mode & scan_en;

  kbmr_clock_mux u_clock_mux (
    .functional_clock (gated_clock),
    .scan_clock       (scan_clock),
    .select           (scan_select),
    .clock_out        (domain_clock)
  );

endmodule
