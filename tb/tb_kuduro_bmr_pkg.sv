package tb_kuduro_bmr_pkg;

  // SIZES
  localparam int LANES = 44;
  localparam int MIN_LENGTH = 704;
  localparam int PREAMBLE = 64;
  localparam int REPORT_QUEUE_BURST_ENTRIES = 7;

  // DEFAULT RECORD AFTER THE SWEEP
  localparam logic [63:0] DEFAULT_TRACKED = 64'h4000_0000_0000_0000;
  localparam logic [63:0] DEFAULT_CONFIGURED = 64'hC105_0000_0000_0000;

  // PACKET TYPES
  localparam logic [1:0] TYPE_GRANT = 2'b00;
  localparam logic [1:0] TYPE_WRITE = 2'b01;
  localparam logic [1:0] TYPE_READ = 2'b10;
  localparam logic [1:0] TYPE_RESERVED = 2'b11;

  // REPORT KINDS AND CODES
  localparam logic [1:0] KIND_BURST = 2'b00;
  localparam logic [1:0] KIND_READ = 2'b01;
  localparam logic [1:0] KIND_ERROR = 2'b10;
  localparam logic [3:0] CODE_DONE = 4'd0;
  localparam logic [3:0] CODE_LATE = 4'd1;
  localparam logic [3:0] CODE_SHORT = 4'd2;
  localparam logic [3:0] CODE_RESERVED = 4'd3;
  localparam logic [3:0] CODE_WRITE_REJECTED = 4'd4;
  localparam logic [3:0] CODE_READ_REJECTED = 4'd5;

  // WORD SELECT
  localparam bit WORD_CONFIGURED = 1'b0;
  localparam bit WORD_TRACKED = 1'b1;

  // SAMPLE PORT WORDS
  typedef struct packed {
    logic         valid;
    logic         frame;
    logic [5:0]   frame_lane;
    logic [4:0]   frame_num;
    logic [263:0] data;
  } input_word_t;

  typedef struct packed {
    logic         start;
    logic [5:0]   start_lane;
    logic [9:0]   onu_id;
    logic [263:0] data;
  } output_word_t;

  // PACKET FIELDS
  function automatic logic [63:0] grant_beat(int onu, int frame, int offset, int length);
    return {TYPE_GRANT, 10'(onu), 5'(frame), 23'(offset), 23'(length), 1'b0};
  endfunction

  function automatic logic [63:0] config_beat(logic [1:0] kind, int onu, bit word);
    return {kind, 10'(onu), word, 51'd0};
  endfunction

  function automatic logic [63:0] report_header(logic [1:0] kind, int onu, logic [3:0] code);
    return {kind, 10'(onu), code, 8'd0, 8'd0, 32'd0};
  endfunction

  function automatic logic [63:0] tracked_word(int gain, int offset, int base, int slope, int words);
    int count;
    count = words > 65535 ? 65535 : words;
    return {12'(gain), 10'(offset), 14'(base), 12'(slope), 16'(count)};
  endfunction

  function automatic logic [63:0] configured_word(int level0, int level1, bit rate, bit fit, int preset);
    return {6'(level0), 6'(level1), rate, fit, 2'(preset), 48'd0};
  endfunction

  // Words of a burst that is not cut short, on a stream of valid words
  function automatic int burst_words(int start_lane, int length);
    return (start_lane + length + LANES - 1) / LANES;
  endfunction

  function automatic int signed_field(logic [5:0] value);
    return int'(signed'(value));
  endfunction

endpackage
