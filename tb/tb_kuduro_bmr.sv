module tb_kuduro_bmr;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_kuduro_bmr_pkg::*;

  // LIMITS AND SIZES FROM THE SPECIFICATION
  localparam int LOOP_LIMIT_CYCLES = 12;
  localparam int READY_LIMIT_CORE_CYCLES = 6;
  localparam int READY_LIMIT_SMP_CYCLES = 6;
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_EDGE_AFTER_CORE_RESET = 259;  // two synchronizer edges, the sweep and the port register
  localparam int RECALL_FIFO_DEPTH = 64;
  localparam int MAX_LENGTH = 4194303;
  localparam int OUTSTANDING_DEPTH = 72;
  localparam int PORT_TO_PORT_CYCLES = 10;

  // LONG BURSTS: MEAN |SAMPLE - DECIDED LEVEL| PER WINDOW AFTER SETTLING
  localparam int  TRACKING_ONU_FIRST = 896;
  localparam int  TRACKING_ONU_LAST = 911;
  localparam int  TRACKING_SETTLE_SAMPLES = 2000;
  localparam int  TRACKING_WINDOW_SAMPLES = 1000;
  localparam real TRACKING_ERROR_LIMIT_LSB = 1.0;

  // FIT AFTER A CUT BURST: OFFSET RESIDUAL AND STORED SLOPE REMOVED
  localparam int FIT_OFFSET_TOLERANCE = 4;  // 1/32 LSB
  localparam int FIT_SLOPE_LIMIT = 60;      // 2^-16 LSB per sample

  // CASE FILE SIZES
  localparam int MAX_CASE_LINES = 65536;
  localparam int MAX_CASE_BEATS = 16384;
  localparam int MAX_ERRORS_PRINTED = 30;

  // PORTS
  logic         clk_smp = 1'b0;
  logic         rst_smp_n = 1'b0;
  logic         smp_in_valid = 1'b0;
  logic [263:0] smp_in_data = '0;
  logic         smp_in_frame = 1'b0;
  logic [5:0]   smp_in_frame_lane = '0;
  logic [4:0]   smp_in_frame_num = '0;
  logic         smp_out_valid;
  logic [263:0] smp_out_data;
  logic         smp_out_start;
  logic [5:0]   smp_out_start_lane;
  logic [9:0]   smp_out_onu_id;
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         gnt_valid = 1'b0;
  logic [63:0]  gnt_data = '0;
  logic         gnt_ready;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         rpt_ready = 1'b1;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_capture_sel = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // DESIGN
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

  // RUN SETTINGS
  string test_name = "";
  real   smp_period = 0.884;
  real   core_period = 1.286;
  real   core_phase = 0.317;
  real   watchdog_ns = 20000.0;

  // ERRORS
  int errors = 0;
  int printed = 0;

  task automatic fail(string message);
    errors++;
    printed++;
    if (printed <= MAX_ERRORS_PRINTED) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
    if (errors == 200) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endtask

  // PSEUDO-RANDOM SOURCE
  // An own generator keeps the stimulus identical in every simulator and seed
  logic [31:0] random_state = 32'h2F6B_91C3;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [263:0] random_data();
    logic [263:0] value;
    for (int part = 0; part < 9; part++) begin
      value[32 * part +: 32] = next_random();
    end
    return value;
  endfunction

  // ------------------------------------------------------------------------------------------
  // PLANNED BURSTS, MARKS AND PACKETS
  // ------------------------------------------------------------------------------------------

  typedef enum int {FATE_SERVED, FATE_LATE, FATE_EITHER, FATE_CANCELLED} fate_t;

  typedef struct {
    int          onu;
    int          frame;
    int          offset;
    int          length;
    int          stream;
    int          start_word;
    int          start_lane;
    longint      start_sample;
    fate_t       fate;
    bit          clean;            // written-back word known (clean levels, default state)
    bit          distorted;        // output differs from the input from its start to the next start
    int          residual;         // LSB added to every sample of the burst
    int          cut_by;           // plan whose start cuts this burst short, if served
    int          cut_words;        // valid words of this burst when cut
    bit          fit_check;        // written-back O and S must show the fit's correction
    int          fit_offset;       // expected O, 1/32 LSB
    bit          report_dropped;   // report finds the report queue full
    bit          started;
    bit          reported;
    bit          written_back;     // write-back surely landed, record model updated
    bit          discarded;        // write-back lost to a reset
    int          level0;
    int          level1;
    bit          rate;
    bit          fit;
    logic [63:0] grant;
    bit          accepted;
    real         accept_time;
  } plan_t;

  typedef enum int {
    BEAT_RAW, BEAT_GRANT, BEAT_REFUSED, BEAT_READ, BEAT_READ_REJECTED, BEAT_WRITE_HEAD, BEAT_WRITE_DATA,
    BEAT_WRITE_REJECTED
  } beat_kind_t;

  typedef struct {
    logic [63:0] data;
    longint      offer;            // earliest input word (directed) or input line (case)
    beat_kind_t  kind;
    int          plan;
    int          onu;
    bit          word;
    logic [3:0]  code;
    bit          report_dropped;   // its error report finds the report queue full
    bit          timely;           // a case's grant sent in time, which must be served
  } beat_t;

  typedef struct {
    logic [63:0] header;
    logic [63:0] body;
    string       what;
  } report_t;

  typedef struct {
    logic [263:0] data;
    bit           check;
    longint       cycle;
  } captured_t;

  plan_t   plans[$];
  beat_t   beats[$];
  int      completions[$];         // plan indices in recall order
  report_t immediate[$];           // error and read reports in packet order

  int      mark_lane[int];         // word index to mark lane, current stream
  int      mark_frame[int];
  int      start_plan[int];        // word index to plan index, current stream
  int      stream = 0;

  // Record store as the bench expects it
  logic [63:0] model_tracked[1024];
  logic [63:0] model_configured[1024];

  // Words whose data are not compared (loop step)
  int      unchecked_from = -1;
  int      unchecked_to = -1;

  // Latency step
  int      step_plan = -1;
  int      step_word = -1;
  int      step_size = 0;

  // Idle cycles in the directed stream
  int      gap_from = -1;
  int      gap_to = -1;
  int      gap_every = 0;

  // ------------------------------------------------------------------------------------------
  // SAMPLE SIDE STIMULUS AND MONITOR
  // ------------------------------------------------------------------------------------------

  bit      case_mode = 1'b0;
  bit      smp_run = 1'b0;
  int      in_count = 0;             // valid words taken since rst_smp_n was released
  int      out_count = 0;            // valid words seen at the output since then
  longint  smp_cycle = 0;
  longint  drive_cycle = 0;
  real     last_capture_time = 0.0;
  int      last_capture_index = -1;
  bit      pin_check = 1'b1;
  captured_t in_words[$];
  int      current_onu = 0;
  int      smp_reset_edges = 0;
  int      first_deviation = -1;
  bit      smp_released = 1'b0;

  // Throughput over the valid-input span
  longint  first_valid_cycle = -1;
  longint  last_valid_cycle = -1;
  longint  valid_outputs = 0;
  longint  valid_inputs = 0;

  // Case files
  logic [279:0] case_in[MAX_CASE_LINES];
  logic [95:0]  case_gnt[MAX_CASE_BEATS];
  logic [283:0] case_out[MAX_CASE_LINES];
  logic [63:0]  case_rpt[MAX_CASE_BEATS];
  logic [31:0]  case_counts[4];
  int      case_in_count = 0;
  int      case_gnt_count = 0;
  int      case_out_count = 0;
  int      case_rpt_count = 0;
  int      case_line = 0;
  int      case_rpt_index = 0;

  function automatic bit plan_runs(int index);
    return plans[index].stream == stream && plans[index].start_word >= 0 &&
           (plans[index].fate == FATE_SERVED || plans[index].fate == FATE_EITHER);
  endfunction

  // Clean levels inside bursts keep every error at zero, so the state stays at its default
  // and the corrected output equals the input; outside bursts any value passes unchanged.
  function automatic logic [5:0] sample_value(int plan, longint sample, int index);
    longint time_in_burst;
    int     value;
    bit     upper;

    if (plan < 0) begin
      return 6'(next_random());
    end
    time_in_burst = sample - plans[plan].start_sample;
    if (time_in_burst >= longint'(plans[plan].length)) begin
      return 6'(next_random());
    end

    if (plans[plan].fit && time_in_burst < longint'(PREAMBLE)) begin
      upper = plans[plan].rate ? ((time_in_burst >> 1) % 2 == 0) : (time_in_burst % 2 == 0);
    end else begin
      upper = next_random() % 2 == 1;
    end
    value = (upper ? plans[plan].level1 : plans[plan].level0) + plans[plan].residual;

    if (plan == step_plan && index >= step_word) begin
      value = plans[plan].level0 + step_size;
    end
    return 6'(value);
  endfunction

  bit      word_distorted = 1'b0;  // the last word made holds samples corrected with a distorted state

  // The burst that owns a sample is the one with the latest start at or before it
  function automatic input_word_t make_word(int index);
    input_word_t word;
    longint      first_sample;
    longint      sample;
    int          earlier;
    int          starting[$];
    int          owner;

    word.valid = 1'b1;
    if (mark_lane.exists(index)) begin
      word.frame = 1'b1;
      word.frame_lane = 6'(mark_lane[index]);
      word.frame_num = 5'(mark_frame[index]);
    end else begin
      word.frame = 1'b0;
      word.frame_lane = 6'(next_random());
      word.frame_num = 5'(next_random());
    end

    first_sample = longint'(index) * LANES;
    earlier = -1;
    for (int plan = 0; plan < plans.size(); plan++) begin
      if (plan_runs(plan)) begin
        if (plans[plan].start_sample <= first_sample) begin
          if (earlier < 0 || plans[plan].start_sample > plans[earlier].start_sample) begin
            earlier = plan;
          end
        end else if (plans[plan].start_sample < first_sample + LANES) begin
          starting.push_back(plan);
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      sample = first_sample + lane;
      owner = earlier;
      foreach (starting[candidate]) begin
        if (plans[starting[candidate]].start_sample <= sample &&
            (owner < 0 || plans[starting[candidate]].start_sample > plans[owner].start_sample)) begin
          owner = starting[candidate];
        end
      end
      word.data[6 * lane +: 6] = sample_value(owner, sample, index);
    end

    word_distorted = earlier >= 0 && plans[earlier].distorted;
    foreach (starting[candidate]) begin
      word_distorted |= plans[starting[candidate]].distorted;
    end
    return word;
  endfunction

  // Invalid words numbered in their low 32 bits, so that each shows how far it moved
  bit      direct_ports = 1'b0;
  int      probe_index = 0;

  function automatic input_word_t probe_word(int index);
    input_word_t word;
    word = idle_word();
    word.data[31:0] = 32'(index);
    return word;
  endfunction

  function automatic input_word_t idle_word();
    input_word_t word;
    word.valid = 1'b0;
    word.frame = 1'b0;
    word.frame_lane = 6'(next_random());
    word.frame_num = 5'(next_random());
    word.data = random_data();
    return word;
  endfunction

  // DRIVE ON THE FALLING EDGE
  always @(negedge clk_smp) begin
    input_word_t word;
    bit          check;
    word = idle_word();
    check = 1'b1;
    if (direct_ports) begin
      word = probe_word(probe_index);
      probe_index++;
    end else if (smp_run) begin
      if (case_mode) begin
        if (case_line < case_in_count) begin
          word = input_word_t'(case_in[case_line][276:0]);
          case_line++;
        end
      end else begin
        if (!(gap_every > 0 && in_count >= gap_from && in_count < gap_to && drive_cycle % gap_every == 0)) begin
          word = make_word(in_count);
          check = !(in_count >= unchecked_from && in_count < unchecked_to) && !word_distorted;
        end
        drive_cycle++;
      end
    end
    smp_in_valid = word.valid;
    smp_in_frame = word.frame;
    smp_in_frame_lane = word.frame_lane;
    smp_in_frame_num = word.frame_num;
    smp_in_data = word.data;
    pin_check = check;
  end

  // Start a new stream after rst_smp_n: word indices, marks and bursts restart
  task automatic flush_sample_side();
    for (int index = 0; index < plans.size(); index++) begin
      if (plans[index].stream == stream && !plans[index].written_back) begin
        plans[index].discarded = 1'b1;
      end
      if (plans[index].stream == stream && !plans[index].reported) begin
        plans[index].reported = 1'b1;
        plans[index].fate = FATE_CANCELLED;
      end
    end
    completions.delete();
    in_words.delete();
    mark_lane.delete();
    mark_frame.delete();
    start_plan.delete();
    in_count = 0;
    out_count = 0;
    current_onu = 0;
    unplanned_state = 1'b0;
    last_capture_index = -1;
    stream++;
  endtask

  // After a start that no plan expects, the state of the following words is unknown up to the next planned start
  bit      unplanned_state = 1'b0;
  int      unplanned_onus[$];

  task automatic check_directed_output();
    captured_t expected;
    int        plan;
    bit        expect_start;

    expected = in_words.pop_front();
    if (unplanned_state) begin
      expected.check = 1'b0;
    end

    // A lost input word is reported once, and the comparison goes on from the next one
    if (expected.check && smp_out_data !== expected.data && in_words.size() > 0 && in_words[0].check &&
        smp_out_data === in_words[0].data) begin
      fail($sformatf("input word %0d never came out", out_count));
      expected = in_words.pop_front();
      out_count++;
    end

    if (expected.check) begin
      if (smp_out_data !== expected.data) begin
        fail($sformatf("output word %0d: data %h, expected the input %h", out_count, smp_out_data, expected.data));
      end
    end else if (first_deviation < 0 && smp_out_data !== expected.data) begin
      first_deviation = out_count;
    end

    expect_start = 1'b0;
    plan = -1;
    if (start_plan.exists(out_count)) begin
      plan = start_plan[out_count];
      if (plans[plan].fate == FATE_SERVED) begin
        expect_start = 1'b1;
      end else if (plans[plan].fate == FATE_EITHER) begin
        expect_start = smp_out_start;
      end
    end

    if (expect_start) begin
      if (smp_out_start !== 1'b1 || smp_out_start_lane !== 6'(plans[plan].start_lane) ||
          smp_out_onu_id !== 10'(plans[plan].onu)) begin
        fail($sformatf("output word %0d: start %b lane %0d onu %0d, expected the start of ONU %0d in lane %0d",
                       out_count, smp_out_start, smp_out_start_lane, smp_out_onu_id, plans[plan].onu,
                       plans[plan].start_lane));
        current_onu = int'(smp_out_onu_id);
      end else begin
        plans[plan].started = 1'b1;
        current_onu = plans[plan].onu;
      end
      unplanned_state = 1'b0;
    end else begin
      if (smp_out_start === 1'b1) begin
        unplanned_state = 1'b1;
        unplanned_onus.push_back(int'(smp_out_onu_id));
      end
      if (smp_out_start !== 1'b0 || smp_out_onu_id !== 10'(current_onu)) begin
        fail($sformatf("output word %0d: start %b lane %0d onu %0d, expected no start and onu %0d",
                       out_count, smp_out_start, smp_out_start_lane, smp_out_onu_id, current_onu));
        current_onu = int'(smp_out_onu_id);
      end
    end
  endtask

  // A wrong state spoils every word up to the next start, so after the first differing word the others are
  // counted and reported once, and a later burst still shows its own result
  int      case_run_first = -1;
  int      case_run_last = -1;
  int      case_run_words = 0;

  task automatic end_case_run();
    if (case_run_words > 0) begin
      fail($sformatf("output words %0d to %0d: %0d more words differ after word %0d", case_run_first + 1,
                     case_run_last, case_run_words, case_run_first));
    end
    case_run_first = -1;
    case_run_words = 0;
  endtask

  task automatic check_case_output();
    output_word_t expected;
    if (out_count >= case_out_count) begin
      fail($sformatf("output word %0d beyond the %0d words of smp_out.hex", out_count, case_out_count));
      return;
    end
    expected = output_word_t'(case_out[out_count][280:0]);
    if (expected.start) begin
      end_case_run();
    end
    if (smp_out_start !== expected.start || smp_out_onu_id !== expected.onu_id ||
        (expected.start && smp_out_start_lane !== expected.start_lane) || smp_out_data !== expected.data) begin
      if (case_run_first >= 0) begin
        case_run_words++;
        case_run_last = out_count;
        return;
      end
      case_run_first = out_count;
      fail($sformatf("output word %0d: start %b lane %0d onu %0d data %h, expected start %b lane %0d onu %0d data %h",
                     out_count, smp_out_start, smp_out_start_lane, smp_out_onu_id, smp_out_data,
                     expected.start, expected.start_lane, expected.onu_id, expected.data));
    end
  endtask

  // A write-back lands about 33 words after its burst ends; 60 words leave a margin
  task automatic land_writebacks();
    int last_word;
    for (int index = 0; index < plans.size(); index++) begin
      if (plans[index].stream == stream && plans[index].started && !plans[index].written_back &&
          !plans[index].discarded) begin
        last_word = plans[index].start_word + burst_words(plans[index].start_lane, plans[index].length) - 1;
        if (out_count >= last_word + 60) begin
          if (plans[index].clean) begin
            model_tracked[plans[index].onu] = expected_tracked(index);
          end
          plans[index].written_back = 1'b1;
        end
      end
    end
  endtask

  // The output register takes a word PORT_TO_PORT_CYCLES edges after the port register did
  task automatic check_latency();
    longint cycles;
    if (in_words.size() > 0) begin
      cycles = smp_cycle - in_words[0].cycle - 1;
      if (cycles != PORT_TO_PORT_CYCLES) begin
        fail($sformatf("output word %0d left %0d cycles after its port register, expected %0d", out_count, cycles,
                       PORT_TO_PORT_CYCLES));
      end
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // LONG BURSTS IN CASES: CORRECTED SAMPLES STAY NEAR THE LEVELS
  // ------------------------------------------------------------------------------------------

  // Levels and lengths of the tracking ONUs, as the case's packet stream configures and grants them
  int          case_level0[int];
  int          case_level1[int];
  int          case_length[int];
  bit          case_write_pending = 1'b0;
  logic [63:0] case_write_head;
  logic [64:0] case_recalled[$];    // grants taken in recall order, the timely mark above the beat

  int          tracking_onu = -1;
  int          tracking_sample = 0;
  int          tracking_sum = 0;
  int          tracking_windows = 0;
  real         tracking_worst = 0.0;
  int          tracking_worst_from = 0;
  string       tracking_means = "";

  function automatic bit tracking_onu_range(int onu);
    return onu >= TRACKING_ONU_FIRST && onu <= TRACKING_ONU_LAST;
  endfunction

  task automatic note_case_packet(logic [63:0] data, bit timely);
    int onu;
    if (case_write_pending) begin
      case_write_pending = 1'b0;
      onu = int'(case_write_head[61:52]);
      if (case_write_head[51] == WORD_CONFIGURED) begin
        case_level0[onu] = signed_field(data[63:58]);
        case_level1[onu] = signed_field(data[57:52]);
      end
    end else if (data[63:62] == TYPE_WRITE) begin
      case_write_pending = 1'b1;
      case_write_head = data;
    end else if (data[63:62] == TYPE_GRANT) begin
      case_length[int'(data[61:52])] = int'(data[23:1]);
      if (data[23:1] >= MIN_LENGTH && data[23:1] <= MAX_LENGTH) begin
        case_recalled.push_back({timely, data});
      end
    end
  endtask

  task automatic track_sample(logic [5:0] sample);
    int value;
    int level0;
    int level1;
    int level;
    real mean;

    if (tracking_sample >= case_length[tracking_onu]) begin
      return;
    end
    if (tracking_sample >= TRACKING_SETTLE_SAMPLES) begin
      level0 = case_level0.exists(tracking_onu) ? case_level0[tracking_onu] : -16;
      level1 = case_level1.exists(tracking_onu) ? case_level1[tracking_onu] : 16;
      value = signed_field(sample);
      level = 2 * value >= level0 + level1 ? level1 : level0;
      tracking_sum += value > level ? value - level : level - value;
      if ((tracking_sample - TRACKING_SETTLE_SAMPLES + 1) % TRACKING_WINDOW_SAMPLES == 0) begin
        mean = real'(tracking_sum) / real'(TRACKING_WINDOW_SAMPLES);
        tracking_means = {tracking_means, $sformatf(" %0.2f", mean)};
        if (mean > tracking_worst) begin
          tracking_worst = mean;
          tracking_worst_from = tracking_sample + 1 - TRACKING_WINDOW_SAMPLES;
        end
        tracking_sum = 0;
        tracking_windows++;
      end
    end
    tracking_sample++;
  endtask

  task automatic finish_tracking();
    if (tracking_onu < 0) begin
      return;
    end
    $display("note: ONU %0d: mean |sample - level| per %0d samples from sample %0d:%0s LSB", tracking_onu,
             TRACKING_WINDOW_SAMPLES, TRACKING_SETTLE_SAMPLES, tracking_means);
    if (tracking_windows == 0) begin
      fail($sformatf("ONU %0d: burst too short for one window of %0d samples after %0d", tracking_onu,
                     TRACKING_WINDOW_SAMPLES, TRACKING_SETTLE_SAMPLES));
    end else if (tracking_worst > TRACKING_ERROR_LIMIT_LSB) begin
      fail($sformatf("ONU %0d: mean |sample - level| %0.2f LSB over samples %0d to %0d, limit %0.2f LSB (windows:%0s)",
                     tracking_onu, tracking_worst, tracking_worst_from,
                     tracking_worst_from + TRACKING_WINDOW_SAMPLES - 1, TRACKING_ERROR_LIMIT_LSB, tracking_means));
    end
    tracking_onu = -1;
  endtask

  // A burst of a tracking ONU is followed from its start lane to its length or the next start
  task automatic track_levels();
    int first_lane;
    first_lane = 0;
    if (smp_out_start === 1'b1) begin
      for (int lane = 0; lane < int'(smp_out_start_lane) && tracking_onu >= 0; lane++) begin
        track_sample(smp_out_data[6 * lane +: 6]);
      end
      finish_tracking();
      if (tracking_onu_range(int'(smp_out_onu_id)) && case_length.exists(int'(smp_out_onu_id))) begin
        tracking_onu = int'(smp_out_onu_id);
        tracking_sample = 0;
        tracking_sum = 0;
        tracking_windows = 0;
        tracking_worst = 0.0;
        tracking_means = "";
      end
      first_lane = int'(smp_out_start_lane);
    end
    for (int lane = first_lane; lane < LANES && tracking_onu >= 0; lane++) begin
      track_sample(smp_out_data[6 * lane +: 6]);
    end
  endtask

  task automatic check_output();
    valid_outputs++;
    check_latency();
    if (case_mode) begin
      check_case_output();
      track_levels();
      if (in_words.size() > 0) begin
        void'(in_words.pop_front());
      end
    end else if (in_words.size() == 0) begin
      fail($sformatf("output word %0d with no input word behind it", out_count));
    end else begin
      check_directed_output();
      land_writebacks();
    end
    out_count++;
  endtask

  // SAMPLE ON THE RISING EDGE
  always @(posedge clk_smp) begin
    if (rst_smp_n && smp_in_valid === 1'b1) begin
      in_words.push_back('{data: smp_in_data, check: pin_check, cycle: smp_cycle});
      valid_inputs++;
      last_capture_time = $realtime;
      last_capture_index = in_count;
      in_count++;
      if (first_valid_cycle < 0) begin
        first_valid_cycle = smp_cycle;
      end
      last_valid_cycle = smp_cycle;
    end

    if (!rst_smp_n) begin
      if (smp_reset_edges > 0) begin
        if (smp_out_valid !== 1'b0 || smp_out_start !== 1'b0) begin
          fail($sformatf("smp_out_valid %b smp_out_start %b while rst_smp_n is low", smp_out_valid, smp_out_start));
        end
      end else if (smp_out_valid === 1'b1 && smp_released) begin
        check_output();
      end
      if (smp_reset_edges == 0) begin
        flush_sample_side();
      end
      smp_reset_edges++;
    end else begin
      smp_reset_edges = 0;
      smp_released = 1'b1;
      if (smp_out_valid === 1'b1) begin
        check_output();
      end else if (smp_out_start !== 1'b0) begin
        fail("smp_out_start high on an invalid output word");
      end
    end
    smp_cycle++;
  end

  // ------------------------------------------------------------------------------------------
  // GRANT AND REPORT STREAMS
  // ------------------------------------------------------------------------------------------

  bit      rpt_ready_setting = 1'b1;
  int      grants_accepted = 0;
  int      beats_accepted = 0;
  int      accepted_at_first_hold = -1;
  bit      header_pending = 1'b0;
  logic [63:0] header_beat;
  bit      report_held = 1'b0;
  logic [63:0] held_beat;
  int      drops_seen = 0;
  int      rejects_seen = 0;
  int      drops_expected = 0;
  int      rejects_expected = 0;
  int      reports_seen = 0;
  int      core_reset_edges = 0;
  int      withdrawn_beats = 0;
  real     last_ready_low = 0.0;     // last clk_core edge that saw gnt_ready low

  function automatic bit beat_offered(beat_t beat);
    if (case_mode) begin
      return case_line > beat.offer;
    end
    return in_count >= beat.offer;
  endfunction

  // DRIVE ON THE FALLING EDGE
  always @(negedge clk_core) begin
    if (beats.size() > 0 && beat_offered(beats[0])) begin
      gnt_valid = 1'b1;
      gnt_data = beats[0].data;
    end else begin
      gnt_valid = 1'b0;
      gnt_data = {next_random(), next_random()};
    end
    rpt_ready = rpt_ready_setting;
  end

  task automatic reset_record_model();
    for (int onu = 0; onu < 1024; onu++) begin
      model_tracked[onu] = DEFAULT_TRACKED;
      model_configured[onu] = DEFAULT_CONFIGURED;
    end
  endtask

  task automatic expect_immediate(logic [63:0] header, logic [63:0] body, string what);
    report_t report;
    report.header = header;
    report.body = body;
    report.what = what;
    immediate.push_back(report);
  endtask

  task automatic accept_beat();
    beat_t beat;
    beat = beats.pop_front();
    beats_accepted++;
    case (beat.kind)
      BEAT_GRANT: begin
        grants_accepted++;
        plans[beat.plan].accepted = 1'b1;
        plans[beat.plan].accept_time = $realtime;
        if (plans[beat.plan].fate != FATE_CANCELLED) begin
          completions.push_back(beat.plan);
        end
      end
      BEAT_REFUSED: begin
        expect_immediate(report_header(KIND_ERROR, int'(beat.data[61:52]), beat.code), beat.data,
                         $sformatf("refused packet %h", beat.data));
      end
      BEAT_READ: begin
        expect_immediate(report_header(KIND_READ, beat.onu, CODE_DONE),
                         beat.word == WORD_TRACKED ? model_tracked[beat.onu] : model_configured[beat.onu],
                         $sformatf("read of ONU %0d word %0d", beat.onu, beat.word));
      end
      BEAT_READ_REJECTED: begin
        rejects_expected++;
        if (beat.report_dropped) begin
          drops_expected++;
        end else begin
          expect_immediate(report_header(KIND_ERROR, beat.onu, CODE_READ_REJECTED), beat.data,
                           $sformatf("rejected read of ONU %0d", beat.onu));
        end
      end
      BEAT_WRITE_DATA: begin
        if (beat.word == WORD_TRACKED) begin
          model_tracked[beat.onu] = beat.data;
        end else begin
          model_configured[beat.onu] = beat.data;
        end
      end
      BEAT_WRITE_REJECTED: begin
        rejects_expected++;
        expect_immediate(report_header(KIND_ERROR, beat.onu, CODE_WRITE_REJECTED),
                         config_beat(TYPE_WRITE, beat.onu, beat.word),
                         $sformatf("rejected write of ONU %0d word %0d", beat.onu, beat.word));
      end
      BEAT_RAW: begin
        note_case_packet(beat.data, beat.timely);
      end
      default: begin
      end
    endcase
  endtask

  function automatic int expected_words(int plan);
    if (plans[plan].cut_by >= 0 && plans[plans[plan].cut_by].started) begin
      return plans[plan].cut_words;
    end
    return burst_words(plans[plan].start_lane, plans[plan].length);
  endfunction

  function automatic logic [63:0] expected_tracked(int plan);
    return tracked_word(1024, 0, 0, 0, expected_words(plan));
  endfunction

  task automatic check_completion(logic [63:0] header, logic [63:0] body);
    int          plan;
    bit          served;
    logic [63:0] expected_header;
    logic [63:0] expected_body;
    logic [63:0] body_mask;

    while (completions.size() > 0 && plans[completions[0]].report_dropped) begin
      plans[completions[0]].reported = 1'b1;
      void'(completions.pop_front());
      drops_expected++;
    end
    if (completions.size() == 0) begin
      fail($sformatf("completion report %h %h with no outstanding grant", header, body));
      return;
    end
    plan = completions.pop_front();
    plans[plan].reported = 1'b1;

    served = plans[plan].fate == FATE_SERVED;
    if (plans[plan].fate == FATE_EITHER) begin
      served = header[63:62] == KIND_BURST;
      if (served != plans[plan].started) begin
        fail($sformatf("ONU %0d: report kind %0d but the burst start was %0sseen at the output", plans[plan].onu,
                       header[63:62], plans[plan].started ? "" : "not "));
      end
    end

    if (served && !plans[plan].discarded && !plans[plan].written_back) begin
      if (plans[plan].clean) begin
        model_tracked[plans[plan].onu] = expected_tracked(plan);
      end
      plans[plan].written_back = 1'b1;
    end

    body_mask = '1;
    if (served) begin
      expected_header = report_header(KIND_BURST, plans[plan].onu, CODE_DONE);
      expected_body = expected_tracked(plan);
      if (!plans[plan].clean) begin
        body_mask = 64'h0000_0000_0000_FFFF;
      end
    end else begin
      expected_header = report_header(KIND_ERROR, plans[plan].onu, CODE_LATE);
      // A late grant writes its tracked word back unchanged, with a word count of zero
      expected_body = {model_tracked[plans[plan].onu][63:16], 16'h0000};
      if (!plans[plan].clean) begin
        body_mask = 64'h0000_0000_0000_FFFF;
      end
      if (!plans[plan].discarded) begin
        model_tracked[plans[plan].onu][15:0] = 16'h0000;
      end
    end

    if ((header & ~64'h0000_FFFF_0000_0000) !== expected_header || (body & body_mask) !== (expected_body & body_mask)) begin
      fail($sformatf("report for ONU %0d (%0s): %h %h, expected %h %h (body mask %h)", plans[plan].onu,
                     served ? "burst" : "late grant", header, body, expected_header, expected_body, body_mask));
    end
    if (served && plans[plan].fit_check) begin
      check_fit(plan, body);
    end
  endtask

  // With the loop stopped, O and S of the write-back are those that the fit landed
  task automatic check_fit(int plan, logic [63:0] body);
    int offset;
    int slope;
    offset = int'(signed'(body[51:42]));
    slope = int'(signed'(body[27:16]));
    if (offset < plans[plan].fit_offset - FIT_OFFSET_TOLERANCE || offset > plans[plan].fit_offset + FIT_OFFSET_TOLERANCE ||
        slope < -FIT_SLOPE_LIMIT || slope > FIT_SLOPE_LIMIT) begin
      fail($sformatf("ONU %0d after its fit: O %0d S %0d, expected O %0d +- %0d and |S| <= %0d", plans[plan].onu,
                     offset, slope, plans[plan].fit_offset, FIT_OFFSET_TOLERANCE, FIT_SLOPE_LIMIT));
    end
  endtask

  task automatic check_report(logic [63:0] header, logic [63:0] body);
    report_t expected;
    reports_seen++;
    drops_seen += int'(header[47:40]);
    rejects_seen += int'(header[39:32]);
    if (header[31:0] !== 32'd0) begin
      fail($sformatf("report header %h: bits 31..0 are not zero", header));
    end
    if (header[63:62] == KIND_BURST || (header[63:62] == KIND_ERROR && header[51:48] == CODE_LATE)) begin
      check_completion(header, body);
    end else if (immediate.size() == 0) begin
      fail($sformatf("report %h %h where none is expected", header, body));
    end else begin
      expected = immediate.pop_front();
      if ((header & ~64'h0000_FFFF_0000_0000) !== expected.header || body !== expected.body) begin
        fail($sformatf("report for %0s: %h %h, expected %h %h", expected.what, header, body, expected.header,
                       expected.body));
      end
    end
  endtask

  // Completions return in recall order, so each burst or late report belongs to the oldest grant taken
  task automatic check_case_completion(logic [63:0] header);
    logic [64:0] grant;
    if (header[63:62] != KIND_BURST && !(header[63:62] == KIND_ERROR && header[51:48] == CODE_LATE)) begin
      return;
    end
    if (case_recalled.size() == 0) begin
      fail($sformatf("completion report %h with no grant taken", header));
      return;
    end
    grant = case_recalled.pop_front();
    if (grant[64] && header[63:62] == KIND_ERROR) begin
      fail($sformatf("timely grant of ONU %0d, frame %0d, offset %0d dropped as late (code 1)", grant[61:52],
                     grant[51:47], grant[46:24]));
    end
  endtask

  task automatic take_report_beat(logic [63:0] beat);
    if (case_mode) begin
      if (case_rpt_index % 2 == 0) begin
        check_case_completion(beat);
      end
      if (case_rpt_index >= case_rpt_count) begin
        fail($sformatf("report beat %0d (%h) beyond the %0d beats of rpt.hex", case_rpt_index, beat, case_rpt_count));
      end else if (beat !== case_rpt[case_rpt_index]) begin
        fail($sformatf("report beat %0d: %h, expected %h", case_rpt_index, beat, case_rpt[case_rpt_index]));
      end
      case_rpt_index++;
      return;
    end
    if (!header_pending) begin
      header_beat = beat;
      header_pending = 1'b1;
    end else begin
      header_pending = 1'b0;
      check_report(header_beat, beat);
    end
  endtask

  // A core reset empties the report queue and ends every recall in flight
  task automatic flush_core_side();
    for (int index = 0; index < plans.size(); index++) begin
      if (plans[index].stream == stream && plans[index].accepted && !plans[index].reported &&
          plans[index].fate != FATE_CANCELLED) begin
        if (plans[index].start_word >= in_count + 2 && start_plan.exists(plans[index].start_word)) begin
          start_plan.delete(plans[index].start_word);
          plans[index].fate = FATE_CANCELLED;
        end
        plans[index].reported = 1'b1;
      end
      if (plans[index].stream == stream && plans[index].accepted && !plans[index].written_back) begin
        plans[index].discarded = 1'b1;
      end
    end
    completions.delete();
    immediate.delete();
    header_pending = 1'b0;
    report_held = 1'b0;
    reset_record_model();
  endtask

  task automatic lose_grant(int plan);
    plans[plan].fate = FATE_CANCELLED;
    plans[plan].reported = 1'b1;
    plans[plan].discarded = 1'b1;
    if (start_plan.exists(plans[plan].start_word) && start_plan[plans[plan].start_word] == plan) begin
      start_plan.delete(plans[plan].start_word);
    end
    foreach (completions[index]) begin
      if (completions[index] == plan) begin
        completions.delete(index);
        break;
      end
    end
  endtask

  // SAMPLE ON THE RISING EDGE
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (gnt_ready !== 1'b0 || rpt_valid !== 1'b0) begin
        fail($sformatf("gnt_ready %b rpt_valid %b while rst_core_n is low", gnt_ready, rpt_valid));
      end
      if (core_reset_edges == 0) begin
        flush_core_side();
      end
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;

      if (gnt_ready === 1'b0) begin
        last_ready_low = $realtime;
      end

      if (gnt_valid && gnt_ready === 1'b1) begin
        accept_beat();
      end else if (gnt_valid && gnt_ready === 1'b0 && accepted_at_first_hold < 0) begin
        accepted_at_first_hold = grants_accepted;
      end

      if (report_held && (rpt_valid !== 1'b1 || rpt_data !== held_beat)) begin
        if (withdrawn_beats == 0) begin
          fail($sformatf("report beat %h withdrawn or changed to %b %h before rpt_ready (reported once)", held_beat,
                         rpt_valid, rpt_data));
        end else begin
          errors++;
        end
        withdrawn_beats++;
      end
      report_held = 1'b0;
      if (rpt_valid === 1'b1 && !direct_ports) begin
        if (rpt_ready) begin
          take_report_beat(rpt_data);
        end else begin
          report_held = 1'b1;
          held_beat = rpt_data;
        end
      end
    end
  end

  // Reset forces gnt_ready and rpt_valid low at once
  always @(negedge rst_core_n) begin
    #1ps;
    if (!rst_core_n && (gnt_ready !== 1'b0 || rpt_valid !== 1'b0)) begin
      fail($sformatf("gnt_ready %b rpt_valid %b just after rst_core_n fell", gnt_ready, rpt_valid));
    end
  end

  // ------------------------------------------------------------------------------------------
  // PLANNING HELPERS
  // ------------------------------------------------------------------------------------------

  task automatic plan_mark(int word, int lane, int frame);
    mark_lane[word] = lane;
    mark_frame[word] = frame % 32;
  endtask

  function automatic int new_plan(int onu, int frame, int offset, int length, int start_word, int start_lane,
                                  fate_t fate);
    plan_t plan;
    plan.onu = onu;
    plan.frame = frame % 32;
    plan.offset = offset;
    plan.length = length;
    plan.stream = stream;
    plan.start_word = start_word;
    plan.start_lane = start_lane;
    plan.start_sample = longint'(start_word) * LANES + start_lane;
    plan.fate = fate;
    plan.clean = 1'b1;
    plan.distorted = 1'b0;
    plan.residual = 0;
    plan.cut_by = -1;
    plan.cut_words = 0;
    plan.fit_check = 1'b0;
    plan.fit_offset = 0;
    plan.report_dropped = 1'b0;
    plan.started = 1'b0;
    plan.reported = 1'b0;
    plan.written_back = 1'b0;
    plan.discarded = 1'b0;
    plan.level0 = signed_field(model_configured[onu][63:58]);
    plan.level1 = signed_field(model_configured[onu][57:52]);
    plan.rate = model_configured[onu][51];
    plan.fit = model_configured[onu][50];
    plan.grant = grant_beat(onu, frame, offset, length);
    plan.accepted = 1'b0;
    plan.accept_time = 0.0;
    plans.push_back(plan);
    return plans.size() - 1;
  endfunction

  function automatic void queue_beat(logic [63:0] data, longint offer, beat_kind_t kind, int plan, int onu,
                                     bit word, logic [3:0] code);
    beat_t beat;
    beat.data = data;
    beat.offer = offer;
    beat.kind = kind;
    beat.plan = plan;
    beat.onu = onu;
    beat.word = word;
    beat.code = code;
    beat.report_dropped = 1'b0;
    beat.timely = 1'b0;
    beats.push_back(beat);
  endfunction

  // A grant placed against a planned mark; returns its plan index
  function automatic int plan_burst(int onu, int mark_word, int start_word, int start_lane, int length, fate_t fate,
                                    longint offer);
    int plan;
    int offset;
    offset = LANES * (start_word - mark_word) + start_lane - mark_lane[mark_word];
    if (offset < 0) begin
      $display("BENCH FAIL bench error: negative offset for ONU %0d", onu);
      errors++;
    end
    plan = new_plan(onu, mark_frame[mark_word], offset, length, start_word, start_lane, fate);
    if (fate == FATE_SERVED || fate == FATE_EITHER) begin
      if (start_plan.exists(start_word)) begin
        $display("BENCH FAIL bench error: two bursts planned in word %0d", start_word);
        errors++;
      end
      start_plan[start_word] = plan;
    end
    queue_beat(plans[plan].grant, offer, BEAT_GRANT, plan, onu, 1'b0, 4'd0);
    return plan;
  endfunction

  // A grant that the sequencer must drop, given by frame and offset
  function automatic int plan_late(int onu, int frame, int offset, int length, longint offer);
    int plan;
    plan = new_plan(onu, frame, offset, length, -1, 0, FATE_LATE);
    queue_beat(plans[plan].grant, offer, BEAT_GRANT, plan, onu, 1'b0, 4'd0);
    return plan;
  endfunction

  function automatic int started_count(int indices[$]);
    int count;
    count = 0;
    foreach (indices[index]) begin
      count += int'(plans[indices[index]].started);
    end
    return count;
  endfunction

  // A grant that a reset of the sample side must lose without a burst or a report
  function automatic int plan_lost(int onu, int frame, int offset, int length, longint offer);
    int plan;
    plan = new_plan(onu, frame, offset, length, -1, 0, FATE_CANCELLED);
    plans[plan].reported = 1'b1;
    plans[plan].discarded = 1'b1;
    queue_beat(plans[plan].grant, offer, BEAT_GRANT, plan, onu, 1'b0, 4'd0);
    return plan;
  endfunction

  // A rejected read is counted and reported with code 5, and that report may itself be dropped
  task automatic queue_read(int onu, bit word, longint offer, bit rejected = 1'b0, bit report_dropped = 1'b0);
    queue_beat(config_beat(TYPE_READ, onu, word), offer, rejected ? BEAT_READ_REJECTED : BEAT_READ, -1, onu, word,
               CODE_READ_REJECTED);
    beats[$].report_dropped = report_dropped;
  endtask

  // The read slot holds one reply until its last beat has been taken. The core learns of that through its
  // rpt_ready port register, so a read follows the previous reply by a few cycles.
  task automatic wait_replies(string what);
    int cycles;
    cycles = 0;
    while ((beats.size() > 0 || immediate.size() > 0 || header_pending) && cycles < 400) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles >= 400) begin
      fail($sformatf("%0s: packets or replies outstanding after 400 clk_core cycles", what));
    end
    repeat (4) @(posedge clk_core);
  endtask

  task automatic read_and_wait(int onu, bit word, string what);
    wait_replies(what);
    queue_read(onu, word, 0);
    wait_replies(what);
  endtask

  task automatic queue_write(int onu, bit word, logic [63:0] value, longint offer);
    queue_beat(config_beat(TYPE_WRITE, onu, word), offer, BEAT_WRITE_HEAD, -1, onu, word, 4'd0);
    queue_beat(value, offer, BEAT_WRITE_DATA, -1, onu, word, 4'd0);
  endtask

  // A tracked-word write that the core must reject (code 4); it is counted and leaves the record alone
  task automatic queue_write_rejected(int onu, logic [63:0] value, longint offer);
    queue_beat(config_beat(TYPE_WRITE, onu, WORD_TRACKED), offer, BEAT_WRITE_HEAD, -1, onu, WORD_TRACKED, 4'd0);
    queue_beat(value, offer, BEAT_WRITE_REJECTED, -1, onu, WORD_TRACKED, CODE_WRITE_REJECTED);
  endtask

  task automatic queue_refused(logic [63:0] data, logic [3:0] code, longint offer);
    queue_beat(data, offer, BEAT_REFUSED, -1, int'(data[61:52]), 1'b0, code);
  endtask

  // ------------------------------------------------------------------------------------------
  // WAITING HELPERS
  // ------------------------------------------------------------------------------------------

  task automatic wait_words(int count);
    while (in_count < count) begin
      @(posedge clk_smp);
    end
  endtask

  task automatic wait_reported(int plan, int limit_cycles, string what);
    int cycles;
    cycles = 0;
    while (!plans[plan].reported && cycles < limit_cycles) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!plans[plan].reported) begin
      fail($sformatf("%0s: no report for ONU %0d after %0d clk_core cycles", what, plans[plan].onu, limit_cycles));
    end
  endtask

  task automatic wait_accepted(int plan, int limit_cycles, string what);
    int cycles;
    cycles = 0;
    while (!plans[plan].accepted && cycles < limit_cycles) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!plans[plan].accepted) begin
      fail($sformatf("%0s: grant for ONU %0d not taken after %0d clk_core cycles", what, plans[plan].onu,
                     limit_cycles));
    end
  endtask

  function automatic int pending_completions();
    int count;
    count = 0;
    foreach (completions[index]) begin
      if (!plans[completions[index]].report_dropped) begin
        count++;
      end
    end
    return count;
  endfunction

  // Wait until every queued packet is taken and every expected report is in
  task automatic wait_quiet(int limit_cycles, string what);
    int cycles;
    cycles = 0;
    while (beats.size() > 0 || pending_completions() > 0 || immediate.size() > 0 || header_pending) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("%0s: %0d packets not taken, %0d completions and %0d other reports missing after %0d clk_core cycles",
                       what, beats.size(), pending_completions(), immediate.size(), limit_cycles));
        return;
      end
    end
  endtask

  task automatic core_edge_then_settle();
    @(posedge clk_core);
    #(core_period / 4.0);
  endtask

  task automatic smp_edge_then_settle();
    @(posedge clk_smp);
    #(smp_period / 4.0);
  endtask

  // ------------------------------------------------------------------------------------------
  // RESETS
  // ------------------------------------------------------------------------------------------

  // Both resets, then the sweep; gnt_ready must stay low for the whole sweep
  task automatic reset_both();
    int cycles;
    smp_run = 1'b0;
    rst_smp_n = 1'b0;
    rst_core_n = 1'b0;
    reset_record_model();
    repeat (6) @(posedge clk_core);
    repeat (2) @(posedge clk_smp);

    core_edge_then_settle();
    rst_core_n = 1'b1;
    smp_edge_then_settle();
    rst_smp_n = 1'b1;

    wait_gnt_ready(SWEEP_CYCLES * 4, cycles);
    if (cycles < SWEEP_CYCLES) begin
      fail($sformatf("gnt_ready rose %0d clk_core cycles after rst_core_n, before the %0d-cycle sweep could end",
                     cycles, SWEEP_CYCLES));
    end
    $display("note: gnt_ready rose %0d clk_core cycles after the reset release", cycles);
  endtask

  // Counts clk_core edges until gnt_ready is seen high
  task automatic wait_gnt_ready(int limit_cycles, output int cycles);
    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
    end while (gnt_ready !== 1'b1 && cycles <= limit_cycles);
    if (gnt_ready !== 1'b1) begin
      fail($sformatf("gnt_ready still low %0d clk_core cycles after the reset release", limit_cycles));
    end
  endtask

  task automatic start_stream();
    smp_edge_then_settle();
    smp_run = 1'b1;
  endtask

  // ------------------------------------------------------------------------------------------
  // END OF RUN
  // ------------------------------------------------------------------------------------------

  task automatic finish_bench();
    int trailing_dropped;

    // Let the words in the pipeline come out
    smp_run = 1'b0;
    repeat (PORT_TO_PORT_CYCLES + 6) @(posedge clk_smp);

    trailing_dropped = 0;
    foreach (completions[index]) begin
      if (plans[completions[index]].report_dropped) begin
        trailing_dropped++;
      end
    end
    drops_expected += trailing_dropped;

    if (!case_mode) begin
      if (pending_completions() > 0 || immediate.size() > 0) begin
        fail($sformatf("%0d completion and %0d other reports never arrived", pending_completions(), immediate.size()));
      end
      if (drops_seen != drops_expected) begin
        fail($sformatf("report drop counts add up to %0d, expected %0d", drops_seen, drops_expected));
      end
      if (rejects_seen != rejects_expected) begin
        fail($sformatf("configuration reject counts add up to %0d, expected %0d", rejects_seen, rejects_expected));
      end
      if (in_words.size() > 0) begin
        fail($sformatf("%0d input words never came out", in_words.size()));
      end
    end
    if (beats.size() > 0) begin
      fail($sformatf("%0d packets were never taken", beats.size()));
    end

    $display("note: %0d input words, %0d output words, %0d grants taken, %0d reports", in_count, out_count,
             grants_accepted, reports_seen);
    if (withdrawn_beats > 0) begin
      $display("BENCH FAIL report beats withdrawn before rpt_ready %0d times", withdrawn_beats);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------------------------------
  // CASE PLAYBACK (tests/cases/NAME from the reference model)
  // ------------------------------------------------------------------------------------------

  function automatic int count_lines(string path);
    int    file;
    int    lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    lines = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 0 && line.substr(0, 1) != "//" && line != "\n") begin
        lines++;
      end
    end
    $fclose(file);
    return lines;
  endfunction

  task automatic load_case_file(string path, int expected_lines, int limit, output bit ok);
    int lines;
    ok = 1'b0;
    lines = count_lines(path);
    if (lines < 0) begin
      fail($sformatf("cannot open %0s", path));
    end else if (lines != expected_lines) begin
      fail($sformatf("%0s has %0d lines, counts.hex says %0d", path, lines, expected_lines));
    end else if (lines > limit) begin
      fail($sformatf("%0s has %0d lines, the bench holds %0d", path, lines, limit));
    end else begin
      ok = 1'b1;
    end
  endtask

  task automatic load_case(string name, output bit ok);
    string folder;
    bit    file_ok;
    folder = {"tests/cases/", name, "/"};
    ok = 1'b0;
    if (count_lines({folder, "counts.hex"}) != 4) begin
      fail($sformatf("%0scounts.hex is missing or does not hold 4 lines", folder));
      return;
    end
    $readmemh({folder, "counts.hex"}, case_counts);
    case_in_count = int'(case_counts[0]);
    case_gnt_count = int'(case_counts[1]);
    case_out_count = int'(case_counts[2]);
    case_rpt_count = int'(case_counts[3]);

    load_case_file({folder, "smp_in.hex"}, case_in_count, MAX_CASE_LINES, file_ok);
    if (!file_ok) return;
    load_case_file({folder, "gnt.hex"}, case_gnt_count, MAX_CASE_BEATS, file_ok);
    if (!file_ok) return;
    load_case_file({folder, "smp_out.hex"}, case_out_count, MAX_CASE_LINES, file_ok);
    if (!file_ok) return;
    load_case_file({folder, "rpt.hex"}, case_rpt_count, MAX_CASE_BEATS, file_ok);
    if (!file_ok) return;
    if (case_in_count == 0 || case_out_count == 0) begin
      fail($sformatf("%0s holds no samples", folder));
      return;
    end

    $readmemh({folder, "smp_in.hex"}, case_in, 0, case_in_count - 1);
    $readmemh({folder, "smp_out.hex"}, case_out, 0, case_out_count - 1);
    if (case_gnt_count > 0) begin
      $readmemh({folder, "gnt.hex"}, case_gnt, 0, case_gnt_count - 1);
    end
    if (case_rpt_count > 0) begin
      $readmemh({folder, "rpt.hex"}, case_rpt, 0, case_rpt_count - 1);
    end
    $display("note: %0s: %0d input lines, %0d packet beats, %0d output words, %0d report beats", folder,
             case_in_count, case_gnt_count, case_out_count, case_rpt_count);
    ok = 1'b1;
  endtask

  task automatic test_case(string name);
    bit     ok;
    int     idle_cycles;
    real    samples_per_cycle;
    longint span;

    load_case(name, ok);
    if (!ok) return;
    case_mode = 1'b1;
    reset_both();

    for (int index = 0; index < case_gnt_count; index++) begin
      queue_beat(case_gnt[index][63:0], longint'(case_gnt[index][94:64]), BEAT_RAW, -1, 0, 1'b0, 4'd0);
      beats[beats.size() - 1].timely = case_gnt[index][95];
    end
    start_stream();

    // Play every line, then wait for the last words and reports
    while (case_line < case_in_count) begin
      @(posedge clk_smp);
    end
    idle_cycles = 0;
    while ((out_count < case_out_count || case_rpt_index < case_rpt_count || beats.size() > 0) &&
           idle_cycles < 4000) begin
      @(posedge clk_smp);
      idle_cycles++;
    end
    repeat (200) @(posedge clk_smp);
    finish_tracking();
    end_case_run();

    if (out_count != case_out_count) begin
      fail($sformatf("%0d output words, smp_out.hex holds %0d", out_count, case_out_count));
    end
    if (case_rpt_index != case_rpt_count) begin
      fail($sformatf("%0d report beats, rpt.hex holds %0d", case_rpt_index, case_rpt_count));
    end
    if (beats.size() > 0) begin
      fail($sformatf("%0d packet beats never taken", beats.size()));
      beats.delete();
    end

    // Corrected samples per clk_smp cycle that carried an input word; every word also left at the
    // fixed latency (checked per word), so the block never stalled
    if (name == "workload") begin
      span = last_valid_cycle - first_valid_cycle + 1;
      samples_per_cycle = valid_inputs > 0 ? real'(LANES) * real'(valid_outputs) / real'(valid_inputs) : 0.0;
      $display("note: %0d valid input words over a span of %0d cycles, %0d valid output words", valid_inputs, span,
               valid_outputs);
      $display("FIGURE samples_per_cycle %0.2f", samples_per_cycle);
      $display("FIGURE cycles %0d", span);
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // BACKPRESSURE: rpt_ready low while bursts end (R4)
  // ------------------------------------------------------------------------------------------

  task automatic test_backpressure();
    int plan;

    reset_both();
    rpt_ready_setting = 1'b0;
    plan_mark(10, 4, 1);

    // Twelve bursts end with the report stream stopped; seven reports fit, five are dropped
    for (int index = 0; index < 12; index++) begin
      plan = plan_burst(300 + index, 10, 40 + 22 * index, (5 * index) % LANES, 18 * LANES, FATE_SERVED, 0);
      plans[plan].report_dropped = index >= REPORT_QUEUE_BURST_ENTRIES;
    end
    start_stream();

    // One read takes the kept slot; a second finds it occupied and its error report finds no room
    wait_words(380);
    queue_read(300, WORD_CONFIGURED, 0);
    queue_read(301, WORD_CONFIGURED, 0, 1'b1, 1'b1);
    wait_words(400);
    repeat (4) begin
      if (rpt_valid !== 1'b1) begin
        @(posedge clk_core);
      end
    end
    if (rpt_valid !== 1'b1) begin
      fail("rpt_valid low while the report queue should hold reports");
    end
    if (reports_seen != 0) begin
      fail($sformatf("%0d reports passed while rpt_ready was low", reports_seen));
    end
    rpt_ready_setting = 1'b1;

    // Every record was written back: read each tracked word, then recall two of the ONUs
    wait_words(430);
    for (int index = 0; index < 12; index++) begin
      read_and_wait(300 + index, WORD_TRACKED, "backpressure");
    end
    void'(plan_burst(300, 10, in_count + 40, 3, MIN_LENGTH, FATE_SERVED, 0));
    void'(plan_burst(305, 10, in_count + 70, 17, MIN_LENGTH, FATE_SERVED, 0));
    wait_words(in_count + 160);
    wait_quiet(2000, "backpressure");
  endtask

  // ------------------------------------------------------------------------------------------
  // RESET OF clk_core ALONE (R7)
  // ------------------------------------------------------------------------------------------

  task automatic test_reset_core();
    int plan_first;
    int cycles;
    int taken_before;
    int reset_word;

    reset_both();
    plan_mark(10, 4, 1);

    // Written words read back before the reset
    queue_write(700, WORD_TRACKED, tracked_word(1000, 5, -7, 3, 77), 0);
    queue_write(700, WORD_CONFIGURED, configured_word(-20, 20, 1'b0, 1'b1, 2), 0);
    queue_read(700, WORD_TRACKED, 0);

    // One burst done, one in progress at the reset, two recalled and waiting
    plan_first = plan_burst(10, 10, 50, 6, MIN_LENGTH, FATE_SERVED, 0);
    void'(plan_burst(11, 10, 80, 30, 60 * LANES, FATE_SERVED, 0));
    void'(plan_burst(12, 10, 200, 0, MIN_LENGTH, FATE_SERVED, 0));
    void'(plan_burst(13, 10, 230, 12, MIN_LENGTH, FATE_SERVED, 0));
    start_stream();

    // A read reply waits on rpt_ready when the reset falls
    wait_reported(plan_first, 1000, "reset_core");
    read_and_wait(700, WORD_CONFIGURED, "reset_core");
    wait_words(110);
    core_edge_then_settle();
    rpt_ready_setting = 1'b0;
    queue_read(10, WORD_TRACKED, 0);
    repeat (40) begin
      if (rpt_valid !== 1'b1) begin
        @(posedge clk_core);
      end
    end

    // rst_core_n falls between the edge that offers a read and the edge that would take it
    core_edge_then_settle();
    queue_read(700, WORD_TRACKED, 0);
    @(negedge clk_core);
    #(core_period / 8.0);
    if (gnt_valid !== 1'b1 || gnt_ready !== 1'b1 || rpt_valid !== 1'b1) begin
      fail($sformatf("before the reset: gnt_valid %b gnt_ready %b rpt_valid %b, expected all high", gnt_valid,
                     gnt_ready, rpt_valid));
    end
    reset_word = in_count;
    rst_core_n = 1'b0;
    rpt_ready_setting = 1'b1;
    repeat (12) @(posedge clk_core);
    #(core_period / 4.0);
    taken_before = beats_accepted;
    rst_core_n = 1'b1;

    // The sweep keeps gnt_ready low; the waiting read is taken in the first cycle after it
    wait_gnt_ready(SWEEP_CYCLES * 4, cycles);
    #(core_period / 4.0);
    if (cycles < SWEEP_CYCLES) begin
      fail($sformatf("gnt_ready rose %0d clk_core cycles after rst_core_n, before the sweep could end", cycles));
    end
    // The port register rises on the 259th edge after the release; this loop sees it one edge later
    if (cycles - 1 != READY_EDGE_AFTER_CORE_RESET) begin
      fail($sformatf("gnt_ready rose on clk_core edge %0d after rst_core_n, expected %0d", cycles - 1,
                     READY_EDGE_AFTER_CORE_RESET));
    end
    if (beats_accepted != taken_before + 1) begin
      fail($sformatf("%0d packets taken in the first cycle of gnt_ready, expected 1", beats_accepted - taken_before));
    end
    $display("note: reset at word %0d, gnt_ready back after %0d clk_core cycles, samples kept flowing", reset_word,
             cycles);

    // The sweep restored the default record; bursts after the reset for ONUs recalled before it
    wait_quiet(200, "reset_core");
    read_and_wait(700, WORD_CONFIGURED, "reset_core");
    void'(plan_burst(12, 10, in_count + 40, 21, MIN_LENGTH, FATE_SERVED, 0));
    void'(plan_burst(11, 10, in_count + 70, 43, MIN_LENGTH, FATE_SERVED, 0));
    wait_words(in_count + 160);
    read_and_wait(11, WORD_TRACKED, "reset_core");
    read_and_wait(13, WORD_TRACKED, "reset_core");
    wait_quiet(1000, "reset_core");
  endtask

  // ------------------------------------------------------------------------------------------
  // RESET OF clk_smp ALONE (R7, R8)
  // ------------------------------------------------------------------------------------------

  task automatic reset_sample_side(int hold_cycles);
    int core_edges;
    smp_edge_then_settle();
    rst_smp_n = 1'b0;
    smp_run = 1'b0;

    // The core must stop taking grants once it sees the reset, and keep them stopped
    core_edges = 0;
    while (gnt_ready === 1'b1 && core_edges < 8) begin
      @(posedge clk_core);
      core_edges++;
    end
    if (gnt_ready !== 1'b0) begin
      fail("gnt_ready still high 8 clk_core cycles after rst_smp_n fell");
    end
    $display("note: gnt_ready low %0d clk_core edges after rst_smp_n fell", core_edges);
    repeat (hold_cycles) begin
      @(posedge clk_smp);
      if (gnt_ready !== 1'b0) begin
        fail("gnt_ready high while rst_smp_n is low");
      end
    end
  endtask

  task automatic release_sample_side();
    smp_edge_then_settle();
    rst_smp_n = 1'b1;
    smp_run = 1'b1;
  endtask

  localparam int SHORT_RESET_TRIALS = 5;
  localparam int FLUSH_LIMIT_EDGES = 32;  // gnt_ready comes back about six clk_core cycles after a release

  task automatic test_reset_smp();
    int plan_first;
    int plan_late_grant;
    int plan_early;
    int lost_early;
    int cycles;
    int taken_before;

    reset_both();
    plan_mark(10, 4, 3);

    // One burst done, one in progress at the reset, five recalled and waiting
    plan_first = plan_burst(21, 10, 50, 2, MIN_LENGTH, FATE_SERVED, 0);
    void'(plan_burst(22, 10, 100, 11, 80 * LANES, FATE_SERVED, 0));
    for (int index = 0; index < 5; index++) begin
      void'(plan_burst(23 + index, 10, 220 + 20 * index, 5 * index, MIN_LENGTH, FATE_SERVED, 0));
    end
    start_stream();
    wait_reported(plan_first, 1000, "reset_smp");
    wait_words(150);

    // First reset: no burst before the first mark, whose frame number jumps to 20
    reset_sample_side(4);
    plan_mark(80, 30, 20);
    plan_first = plan_burst(22, 80, 85, 3, MIN_LENGTH, FATE_SERVED, 0);
    plan_late_grant = plan_late(5, 4, 100, MIN_LENGTH, 0);
    void'(plan_burst(27, 80, 120, 40, 50 * LANES, FATE_SERVED, 0));
    repeat (16) @(posedge clk_smp);
    taken_before = beats_accepted;
    release_sample_side();

    // The grant for an ONU that was outstanding is taken in the first cycle of gnt_ready
    cycles = 0;
    while (gnt_ready !== 1'b1 && cycles < 2000) begin
      @(posedge clk_core);
      cycles++;
    end
    #(core_period / 4.0);
    if (beats_accepted != taken_before + 1) begin
      fail($sformatf("%0d packets taken in the first cycle of gnt_ready after rst_smp_n, expected 1",
                     beats_accepted - taken_before));
    end
    $display("note: gnt_ready back %0d clk_core cycles after rst_smp_n rose", cycles);

    // The finished burst kept its write-back, the interrupted one lost its refinement
    read_and_wait(21, WORD_TRACKED, "reset_smp");
    read_and_wait(22, WORD_TRACKED, "reset_smp");
    wait_reported(plan_first, 1000, "reset_smp");
    wait_reported(plan_late_grant, 1000, "reset_smp");
    wait_words(140);

    // Second reset: a mark in the very first word after the release
    reset_sample_side(4);
    plan_mark(0, 13, 7);
    void'(plan_burst(28, 0, 60, 20, MIN_LENGTH, FATE_SERVED, 0));
    void'(plan_burst(27, 0, 90, 0, MIN_LENGTH, FATE_SERVED, 0));
    repeat (16) @(posedge clk_smp);
    release_sample_side();
    wait_words(220);
    read_and_wait(27, WORD_TRACKED, "reset_smp");
    wait_quiet(1000, "reset_smp");

    // Short resets that follow the release of a longer one by a few cycles, while the core may still be
    // finishing the first flush. A grant is offered from the short reset on. Taken before the core saw that
    // reset it is lost without a report, and the core shows that it saw the reset by gnt_ready low at a later
    // edge. With the flush over, the next grant is taken at once and served.
    for (int trial = 0; trial < SHORT_RESET_TRIALS; trial++) begin
      reset_sample_side(4);
      repeat (16) @(posedge clk_smp);
      release_sample_side();
      repeat (2 + trial) @(posedge clk_smp);
      smp_edge_then_settle();
      rst_smp_n = 1'b0;
      smp_run = 1'b0;

      // The new stream starts at the first edge in reset
      @(posedge clk_smp);
      @(negedge clk_smp);
      plan_mark(10, 3 * trial, 9 + trial);
      plan_early = plan_burst(40 + trial, 10, 60, 7 * trial, MIN_LENGTH, FATE_SERVED, 0);
      @(posedge clk_smp);
      release_sample_side();

      repeat (FLUSH_LIMIT_EDGES) @(posedge clk_core);
      #(core_period / 4.0);
      if (!plans[plan_early].accepted) begin
        fail($sformatf("short reset %0d: grant not taken %0d clk_core cycles after the release", trial,
                       FLUSH_LIMIT_EDGES));
      end else if (last_ready_low > plans[plan_early].accept_time) begin
        lose_grant(plan_early);
        lost_early++;
      end
      taken_before = beats_accepted;
      void'(plan_burst(50 + trial, 10, 90, 43 - trial, MIN_LENGTH, FATE_SERVED, 0));
      core_edge_then_settle();
      if (beats_accepted != taken_before + 1) begin
        fail($sformatf("short reset %0d: grant not taken in the first cycle after the flush", trial));
      end
      wait_words(150);
      wait_quiet(1000, "reset_smp short");
    end
    for (int trial = 0; trial < SHORT_RESET_TRIALS; trial++) begin
      read_and_wait(40 + trial, WORD_TRACKED, "reset_smp short");
    end
    $display("note: %0d of %0d grants offered at a short reset were taken before the core saw it", lost_early,
             SHORT_RESET_TRIALS);
    wait_quiet(1000, "reset_smp");

    reset_with_grants_offered();
    reset_while_held();
    reset_after_release();
  endtask

  task automatic note_unplanned(string what);
    string onus;
    onus = "";
    foreach (unplanned_onus[index]) begin
      onus = {onus, $sformatf(" %0d", unplanned_onus[index])};
    end
    $display("note: %0s: %0d unplanned starts%0s", what, unplanned_onus.size(), onus == "" ? "" : {", ONUs", onus});
    unplanned_onus.delete();
  endtask

  // A long burst of ONU 60 runs, fifteen other ONUs are recalled behind it, and the next grant of ONU 60 finds it
  // sixteen recalls back, so it is held. The reset of the sample side comes while it is held. Neither the held
  // grant nor the fifteen recalled grants may start or report after the flush, even when their frame's mark comes.
  task automatic reset_while_held();
    int mark_word;
    int held;
    int waiting[$];

    mark_word = in_count + 20;
    plan_mark(mark_word, 6, 28);
    void'(plan_burst(60, mark_word, mark_word + 30, 9, 200 * LANES, FATE_SERVED, 0));
    for (int index = 0; index < 15; index++) begin
      waiting.push_back(plan_lost(61 + index, 29, LANES * (20 + 8 * index) + 5 * index, MIN_LENGTH, 0));
    end
    held = plan_lost(60, 29, LANES * 160 + 17, MIN_LENGTH, 0);
    wait_accepted(held, 200, "reset_smp held");
    repeat (8) begin
      @(posedge clk_core);
      if (gnt_ready !== 1'b0) begin
        fail("reset_smp held: gnt_ready high after the second grant of ONU 60, which must be held");
      end
    end
    wait_words(mark_word + 60);

    reset_sample_side(4);
    plan_mark(10, 2, 29);
    void'(plan_burst(65, 10, 140, 21, MIN_LENGTH, FATE_SERVED, 0));
    void'(plan_burst(60, 10, 160, 4, MIN_LENGTH, FATE_SERVED, 0));
    repeat (8) @(posedge clk_smp);
    release_sample_side();
    wait_words(200);
    wait_quiet(1000, "reset_smp held");
    note_unplanned("reset_smp held");
  endtask

  // Grants offered from the assertion of rst_smp_n on are taken until the core sees the reset, and are lost.
  // A configured-word write and a read taken among them still complete after the flush.
  localparam int WINDOW_GRANTS = 8;

  task automatic reset_with_grants_offered();
    int          lost[$];
    int          taken;
    int          core_edges;
    logic [63:0] written;

    written = configured_word(-14, 18, 1'b0, 1'b1, 3);
    smp_edge_then_settle();
    rst_smp_n = 1'b0;
    smp_run = 1'b0;
    unplanned_onus.delete();
    lost.push_back(plan_lost(70, 26, LANES * 30 + 1, MIN_LENGTH, 0));
    lost.push_back(plan_lost(71, 26, LANES * 50 + 3, MIN_LENGTH, 0));
    queue_write(79, WORD_CONFIGURED, written, 0);
    queue_read(79, WORD_CONFIGURED, 0);
    for (int index = 2; index < WINDOW_GRANTS; index++) begin
      lost.push_back(plan_lost(70 + index, 26, LANES * (30 + 20 * index) + 3 * index, MIN_LENGTH, 0));
    end

    core_edges = 0;
    while (gnt_ready === 1'b1 && core_edges < 10) begin
      @(posedge clk_core);
      core_edges++;
    end
    if (gnt_ready !== 1'b0) begin
      fail("reset_smp window: gnt_ready still high 10 clk_core cycles after rst_smp_n fell");
    end

    // Grants not taken by now would be served after the flush, so they leave the stream
    for (int index = beats.size() - 1; index >= 0; index--) begin
      if (beats[index].kind == BEAT_GRANT && plans[beats[index].plan].fate == FATE_CANCELLED) begin
        beats.delete(index);
      end
    end
    taken = 0;
    foreach (lost[index]) begin
      taken += int'(plans[lost[index]].accepted);
    end
    $display("note: %0d grants taken between rst_smp_n and the fall of gnt_ready %0d clk_core edges later", taken,
             core_edges);
    if (taken == 0) begin
      fail("reset_smp window: no grant taken between rst_smp_n and the fall of gnt_ready");
    end

    repeat (4) @(posedge clk_smp);
    plan_mark(10, 5, 26);
    release_sample_side();
    wait_words(30 + 20 * WINDOW_GRANTS + 40);
    wait_quiet(1000, "reset_smp window");
    read_and_wait(79, WORD_CONFIGURED, "reset_smp window");
    note_unplanned("reset_smp window");
  endtask

  // A second rst_smp_n follows the release of the first by one to six clk_smp cycles and a fraction, and lasts one
  // or two, so it can come while the acknowledgement of the first flush is still high. Late grants are offered from
  // the first reset on, and two bursts of the new stream from its word 12, when the core has surely seen the reset.
  // A grant followed by gnt_ready low was taken before the core saw the second reset, at most ten clk_core edges
  // after it with the port register, and is lost without a report. The others give their late reports or bursts.
  localparam int RELEASE_GAPS = 6;
  localparam int RELEASE_HOLDS = 2;
  localparam int RELEASE_STEPS = 3;         // assertion moved in thirds of a clk_smp period
  localparam int RELEASE_OFFER_WORD = 12;
  localparam int RELEASE_LATES = 4;
  localparam int RELEASE_REACH_EDGES = 10;
  localparam int RELEASE_MARK_WORD = 70;

  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle++;
  end

  task automatic reset_after_release();
    int     gap;
    int     hold;
    int     step;
    bit     offered;
    int     onu;
    int     frame;
    int     first;
    int     taken_before;
    int     taken_edge;
    int     edges;
    int     lost;
    int     latest;
    real    asserted_time;
    longint asserted_cycle;

    lost = 0;
    latest = 0;
    for (int trial = 0; trial < RELEASE_GAPS * RELEASE_HOLDS * RELEASE_STEPS; trial++) begin
      step = trial % RELEASE_STEPS;
      gap = 1 + (trial / RELEASE_STEPS) % RELEASE_GAPS;
      hold = 1 + trial / (RELEASE_STEPS * RELEASE_GAPS);
      onu = 100 + 6 * trial;
      frame = 8 + trial % 16;

      // First reset, late grants offered from here on
      reset_sample_side(4);
      first = plans.size();
      for (int index = 0; index < RELEASE_LATES; index++) begin
        void'(plan_late(onu + index, frame - 1, LANES * index, MIN_LENGTH, 0));
      end
      repeat (16) @(posedge clk_smp);
      release_sample_side();

      // Second reset, held for exactly hold clk_smp edges
      repeat (gap) @(posedge clk_smp);
      smp_edge_then_settle();
      #(smp_period * step / RELEASE_STEPS);
      rst_smp_n = 1'b0;
      smp_run = 1'b0;
      asserted_time = $realtime;
      asserted_cycle = core_cycle;
      repeat (hold - 1) @(posedge clk_smp);
      release_sample_side();

      // The new stream holds the late grants not yet taken and two bursts after its first mark
      for (int index = first; index < plans.size(); index++) begin
        if (!plans[index].accepted) begin
          plans[index].stream = stream;
          plans[index].fate = FATE_LATE;
          plans[index].reported = 1'b0;
          plans[index].discarded = 1'b0;
        end
      end
      plan_mark(RELEASE_MARK_WORD, (7 * trial) % LANES, frame);
      void'(plan_burst(onu + 4, RELEASE_MARK_WORD, RELEASE_MARK_WORD + 30, (5 * trial) % LANES, MIN_LENGTH,
                       FATE_SERVED, RELEASE_OFFER_WORD));
      void'(plan_burst(onu + 5, RELEASE_MARK_WORD, RELEASE_MARK_WORD + 50, (11 * trial + 3) % LANES, MIN_LENGTH,
                       FATE_SERVED, RELEASE_OFFER_WORD));

      // After the reach, gnt_ready rises once the flush is done and stays high
      while (core_cycle < asserted_cycle + RELEASE_REACH_EDGES) begin
        core_edge_then_settle();
      end
      edges = 0;
      while (gnt_ready !== 1'b1 && edges < FLUSH_LIMIT_EDGES) begin
        core_edge_then_settle();
        edges++;
      end
      if (gnt_ready !== 1'b1) begin
        fail($sformatf("reset after release %0d (gap %0d, step %0d, hold %0d): gnt_ready low %0d clk_core edges after the second reset",
                       trial, gap, step, hold, RELEASE_REACH_EDGES + FLUSH_LIMIT_EDGES));
      end
      offered = gnt_valid;
      taken_before = beats_accepted;
      core_edge_then_settle();
      if (offered && beats_accepted != taken_before + 1) begin
        fail($sformatf("reset after release %0d (gap %0d, step %0d, hold %0d): %0d packets taken in the first cycle of gnt_ready",
                       trial, gap, step, hold, beats_accepted - taken_before));
      end
      repeat (8) begin
        core_edge_then_settle();
        if (gnt_ready !== 1'b1) begin
          fail($sformatf("reset after release %0d (gap %0d, step %0d, hold %0d): gnt_ready fell again after the flush",
                         trial, gap, step, hold));
        end
      end

      // Decided before the first mark, so that no start or report of these grants can have come yet
      if (in_count >= RELEASE_MARK_WORD) begin
        fail($sformatf("reset after release %0d: grants decided only at word %0d", trial, in_count));
      end
      for (int index = first; index < plans.size(); index++) begin
        if (plans[index].accepted && plans[index].accept_time < last_ready_low) begin
          taken_edge = $rtoi($floor((plans[index].accept_time - asserted_time) / core_period)) + 1;
          if (taken_edge > RELEASE_REACH_EDGES) begin
            fail($sformatf("reset after release %0d (gap %0d, step %0d, hold %0d): grant of ONU %0d taken on clk_core edge %0d after the second reset, then gnt_ready low",
                           trial, gap, step, hold, plans[index].onu, taken_edge));
          end
          if (plans[index].fate != FATE_CANCELLED) begin
            lose_grant(index);
          end
          latest = taken_edge > latest ? taken_edge : latest;
          lost++;
        end
      end
      wait_words(RELEASE_MARK_WORD + 80);
      wait_quiet(1000, "reset_smp after release");
    end
    $display("note: %0d grants taken between two close resets of the sample side were lost, the last on clk_core edge %0d after the second",
             lost, latest);
    note_unplanned("reset_smp after release");
  endtask

  // ------------------------------------------------------------------------------------------
  // FRAME MARKS, LATE, SHORT AND RESERVED PACKETS (R8, R12)
  // ------------------------------------------------------------------------------------------

  localparam int RETURN_ROUNDS = 16;
  localparam int RETURN_LATES = 7;

  task automatic test_frame_late();
    int plan;
    int onu;
    int mark_word;
    int written[$];

    reset_both();

    // Marks in several lanes, frame numbers wrapping and jumping
    plan_mark(20, 5, 30);
    plan_mark(120, 43, 31);
    plan_mark(220, 0, 0);
    plan_mark(320, 22, 1);
    plan_mark(420, 37, 2);
    plan_mark(520, 11, 5);
    plan_mark(620, 30, 17);

    // Idle cycles do not count as words
    gap_from = 100;
    gap_to = 360;
    gap_every = 5;

    // Waiting grants, one starting in the word after a lane 43 mark, one at offset 0 of a mark in lane 22
    void'(plan_burst(17, 20, 23, 10, 32 * LANES, FATE_SERVED, 0));
    void'(plan_burst(1023, 120, 121, 0, MIN_LENGTH, FATE_SERVED, 0));
    void'(plan_burst(0, 220, 222, 7, 2 * MIN_LENGTH, FATE_SERVED, 0));
    void'(plan_burst(513, 320, 320, 22, MIN_LENGTH, FATE_SERVED, 0));

    // Short and reserved packets are refused by the core
    queue_refused(grant_beat(44, 2, 0, MIN_LENGTH - 1), CODE_SHORT, 0);
    queue_refused({TYPE_RESERVED, 10'd77, 52'h5_A5A5_1234_9876}, CODE_RESERVED, 0);

    // A grant whose start has passed, and one 16 frames ahead
    void'(plan_late(300, 1, 20 * LANES, MIN_LENGTH, 345));
    void'(plan_late(301, 17, 0, MIN_LENGTH, 350));

    // A grant waiting for the mark of frame 2 (lane 37) that starts in the next word without a lane carry
    void'(plan_burst(7, 420, 421, 40, MIN_LENGTH, FATE_SERVED, 355));
    queue_read(300, WORD_TRACKED, 400);

    // A grant 15 frames ahead waits through a jump of the frame number
    void'(plan_burst(302, 620, 624, 0, MIN_LENGTH, FATE_SERVED, 430));
    void'(plan_burst(5, 620, 660, 40, MIN_LENGTH, FATE_SERVED, 430));

    start_stream();
    wait_words(720);
    wait_quiet(1000, "frame_late");

    // Late grants in a row, all for bank 0. Frame 16 is behind frame 17, so each is dropped when it reaches the
    // sequencer and its write-back returns while recalls to bank 0 still fill every cycle. The write-backs gather
    // in the write-back buffer until it drains with priority and a recall waits. A tracked-word write to bank 1
    // enters behind gathered entries, and the late grant right after it must start from the word written.
    for (int index = 0; index < 48; index++) begin
      void'(plan_late(4 * (100 + index), 16, 0, MIN_LENGTH, 0));
      if (index >= 16 && index % 4 == 1) begin
        onu = 601 + 4 * (index / 4);
        written.push_back(onu);
        queue_write(onu, WORD_TRACKED,
                    tracked_word(900 + 7 * index, 40 - 3 * index, 100 + 11 * index, 5 - index, 200 + index), 0);
        void'(plan_late(onu, 16, 0, MIN_LENGTH, 0));
      end
    end
    wait_quiet(2000, "frame_late flood");
    foreach (written[index]) begin
      read_and_wait(written[index], WORD_TRACKED, "frame_late flood");
    end
    wait_quiet(1000, "frame_late flood");

    // Late grants behind a running burst keep their completions until its capture, then leave in a row and
    // fill the return FIFO. Every round brings an even number of completions and starts after an even number,
    // so each starts at the same FIFO position. The burst grows by a word in each round, so that its capture
    // meets the core clock at another phase each time.
    if (grants_accepted % 2 == 1) begin
      void'(plan_late(699, 17, 0, MIN_LENGTH, 0));
      wait_quiet(1000, "frame_late return");
    end
    for (int round = 0; round < RETURN_ROUNDS; round++) begin
      mark_word = in_count + 30;
      plan_mark(mark_word, (13 * round) % LANES, 18 + round);
      void'(plan_burst(650 + round, mark_word, mark_word + 2, (5 * round) % LANES, (20 + round) * LANES, FATE_SERVED,
                       0));
      for (int index = 0; index < RETURN_LATES; index++) begin
        void'(plan_late(700 + RETURN_LATES * round + index, 17 + round, 0, MIN_LENGTH, 0));
      end
      wait_quiet(1000, "frame_late return");
    end

    start_in_mark_word();
    timely_behind_late();
  endtask

  // Bursts A and B of 16 words each end where the next starts, and C starts in the mark word of its frame, in
  // the lane where B ends, with the mark at or before that lane. In the last rounds A is longer and B cuts it
  // short at 16 words.
  typedef struct {
    int  lane;
    int  mark_lane;
    bit  long_first;
  } mark_round_t;

  task automatic start_in_mark_word();
    mark_round_t rounds[$];
    int          mark_word;
    int          word;
    int          frame;
    int          onu;
    int          plan_first;
    int          plan_second;
    int          mark_starts[$];

    rounds = '{'{1, 1, 1'b0}, '{10, 4, 1'b0}, '{22, 22, 1'b0}, '{33, 0, 1'b0}, '{43, 40, 1'b0},
               '{5, 5, 1'b1}, '{17, 9, 1'b1}, '{43, 43, 1'b1}};
    frame = 2;
    mark_word = in_count + 30;
    plan_mark(mark_word, 20, frame);
    word = in_count + 220;
    foreach (rounds[round]) begin
      onu = 820 + 3 * round;
      plan_first = plan_burst(onu, mark_word, word, rounds[round].lane, rounds[round].long_first ? 30 * LANES : MIN_LENGTH,
                              FATE_SERVED, word - 200);
      plan_second = plan_burst(onu + 1, mark_word, word + 16, rounds[round].lane, MIN_LENGTH, FATE_SERVED, word - 200);
      plans[plan_first].cut_by = plan_second;
      plans[plan_first].cut_words = burst_words(rounds[round].lane, MIN_LENGTH);
      frame++;
      mark_word = word + 32;
      plan_mark(mark_word, rounds[round].mark_lane, frame);
      mark_starts.push_back(plan_burst(onu + 2, mark_word, word + 32, rounds[round].lane, MIN_LENGTH, FATE_SERVED,
                                       word - 200));
      word += 50;
    end
    wait_words(word + 20);
    wait_quiet(1000, "frame_late mark word");
    $display("note: %0d of %0d starts in the mark word after two 16-word bursts served", started_count(mark_starts),
             mark_starts.size());
  endtask

  // Grants a and b of 16 words, two grants whose start has passed, then c where b ends or up to three words
  // later, all sent 200 words ahead, and c must still be served. In the even extra rounds a grant of a's ONU starts
  // where c ends, five recalls after a, so it is forwarded. In the odd ones the two late grants come after c, eleven
  // more bursts of 16 words follow, and then a grant of a's ONU, sixteen recalls after a, which is held until a's
  // write-back.
  localparam int TIMELY_ROUNDS = 12;
  localparam int HELD_ROUNDS = 4;

  task automatic timely_behind_late();
    int mark_word;
    int word;
    int lane;
    int onu;
    int frame;
    int held;
    int behind[$];
    int forwarded_plans[$];
    int held_plans[$];
    bit lates_last;

    frame = 12;
    mark_word = in_count + 10;
    plan_mark(mark_word, 3, frame);
    word = in_count + 220;
    for (int round = 0; round < TIMELY_ROUNDS + HELD_ROUNDS; round++) begin
      onu = 912 + 5 * round;
      lane = (13 * round + 2) % LANES;
      void'(plan_burst(onu, mark_word, word, lane, MIN_LENGTH, FATE_SERVED, word - 200));
      void'(plan_burst(onu + 1, mark_word, word + 16, lane, MIN_LENGTH, FATE_SERVED, word - 200));
      lates_last = round >= TIMELY_ROUNDS && round % 2 == 1;
      if (!lates_last) begin
        void'(plan_late(onu + 2, frame, 0, MIN_LENGTH, word - 200));
        void'(plan_late(onu + 3, frame, LANES, MIN_LENGTH, word - 200));
      end
      behind.push_back(plan_burst(onu + 4, mark_word, word + 32 + round % 4,
                                  round % 4 == 0 ? lane : (lane + 7 * round) % LANES, MIN_LENGTH, FATE_SERVED,
                                  word - 200));
      if (lates_last) begin
        void'(plan_late(onu + 2, frame, 0, MIN_LENGTH, word - 200));
        void'(plan_late(onu + 3, frame, LANES, MIN_LENGTH, word - 200));
      end

      // Forwarded five recalls back, 32 words after a's end
      if (round >= TIMELY_ROUNDS && !lates_last) begin
        forwarded_plans.push_back(plan_burst(onu, mark_word, word + 48 + round % 4, lane, MIN_LENGTH, FATE_SERVED,
                                             word - 200));
        word += 40;
      end

      // Held sixteen recalls back
      if (lates_last) begin
        for (int index = 0; index < 11; index++) begin
          void'(plan_burst(200 + 11 * round + index, mark_word, word + 48 + 16 * index + round % 4, lane, MIN_LENGTH,
                           FATE_SERVED, word - 200));
        end

        held = plan_burst(onu, mark_word, word + 224 + round % 4, lane, MIN_LENGTH, FATE_SERVED, word - 200);
        held_plans.push_back(held);
        wait_accepted(held, 2000, "frame_late held");
        repeat (4) @(posedge clk_core);
        if (gnt_ready !== 1'b0) begin
          fail($sformatf("frame_late held: grant of ONU %0d taken sixteen recalls after its last one, but not held", onu));
        end
        word += 228;
      end
      word += 60;
    end
    wait_words(word + 20);
    wait_quiet(1000, "frame_late timely");
    $display({"note: %0d of %0d grants behind or among two late grants served, %0d of %0d forwarded five back ",
              "served, %0d of %0d held grants served"},
             started_count(behind), behind.size(), started_count(forwarded_plans), forwarded_plans.size(),
             started_count(held_plans), held_plans.size());
  endtask

  // ------------------------------------------------------------------------------------------
  // RECALL FIFO FULL
  // ------------------------------------------------------------------------------------------

  task automatic test_fifo_full();
    int held_at;

    reset_both();
    plan_mark(10, 4, 1);
    plan_mark(300, 9, 2);

    // Grants for the next frame wait in the recall FIFO until its mark
    for (int index = 0; index < 80; index++) begin
      void'(plan_burst(400 + index, 300, 303 + 18 * index, (7 * index) % LANES, MIN_LENGTH, FATE_SERVED, 20));
    end

    // ONU 444 is still outstanding, 35 recalls back, when this write arrives, so it is rejected
    queue_write_rejected(444, tracked_word(777, 1, 2, 3, 4), 20);
    start_stream();
    wait_words(280);

    held_at = accepted_at_first_hold;
    if (held_at < RECALL_FIFO_DEPTH || held_at > OUTSTANDING_DEPTH) begin
      fail($sformatf("gnt_ready first held after %0d grants, expected between %0d and %0d", held_at,
                     RECALL_FIFO_DEPTH, OUTSTANDING_DEPTH));
    end
    if (gnt_ready !== 1'b0 || grants_accepted != held_at) begin
      fail($sformatf("gnt_ready %b with %0d grants taken while the FIFO is full (held at %0d)", gnt_ready,
                     grants_accepted, held_at));
    end
    $display("note: gnt_ready held after %0d grants", held_at);

    wait_words(303 + 18 * 80 + 20);
    wait_quiet(2000, "fifo_full");
    read_and_wait(444, WORD_TRACKED, "fifo_full");
  endtask

  // ------------------------------------------------------------------------------------------
  // LOOP AND RECALL LATENCY
  // ------------------------------------------------------------------------------------------

  real last_core_edge = 0.0;

  always @(posedge clk_core) begin
    last_core_edge = $realtime;
  end

  function automatic real capture_time_of(int word);
    return last_capture_time + real'(word - last_capture_index) * smp_period;
  endfunction

  task automatic test_latency();
    int  plan;
    int  latency;
    int  word;
    int  onu;
    real accept_time;
    real deadline;
    real lead;
    real served_lead;
    real worst_lead;
    real limit;
    int  shift;

    reset_both();
    plan_mark(10, 4, 1);

    // Loop: from word 90 every sample of a long burst sits 27 LSB above the lower level of -28, so each
    // lane errs by 27 LSB. The first update then moves the ramp by more than half an LSB and changes every
    // lane, so the first output word that differs from its input shows it, counted in words (one per cycle).
    queue_write(600, WORD_CONFIGURED, configured_word(-28, 28, 1'b0, 1'b0, 2), 0);
    plan = plan_burst(600, 10, 40, 0, 100 * LANES, FATE_SERVED, 0);
    plans[plan].clean = 1'b0;
    plans[plan].level0 = -28;
    plans[plan].level1 = 28;
    step_plan = plan;
    step_word = 90;
    step_size = 27;
    unchecked_from = 90;
    unchecked_to = 181;
    void'(plan_burst(605, 10, 180, 0, MIN_LENGTH, FATE_SERVED, 0));
    start_stream();
    wait_words(120);
    while (out_count < 120) begin
      @(posedge clk_smp);
    end
    if (first_deviation < 0) begin
      fail("no loop correction seen within 30 words of the error step");
    end else begin
      latency = first_deviation - step_word;
      $display("FIGURE loop_latency_cycles %0d", latency);
      if (latency < 1 || latency > LOOP_LIMIT_CYCLES) begin
        fail($sformatf("tracking loop latency %0d clk_smp cycles, limit %0d", latency, LOOP_LIMIT_CYCLES));
      end
    end
    wait_words(200);
    wait_quiet(1000, "latency loop");

    // Grant to state ready, port to port. A grant is offered one clk_core edge ahead with gnt_ready high,
    // so its acceptance time is known. Its start word is the first that the west port register takes at
    // or after acceptance plus 6 clk_core and 6 clk_smp periods, and it must be served. Further trials move
    // the start one word earlier until a grant is dropped as late; the earliest served start gives the
    // time from grant to state ready for that phase of the two clocks.
    limit = READY_LIMIT_CORE_CYCLES * core_period + READY_LIMIT_SMP_CYCLES * smp_period;
    worst_lead = 0.0;
    onu = 610;
    for (int phase = 0; phase < 4; phase++) begin
      served_lead = -1.0;
      shift = 0;
      for (int trial = 0; trial < 24; trial++) begin
        wait_quiet(1000, "latency trial");
        repeat (1 + (3 * phase + trial) % 4) @(posedge clk_core);
        #(core_period / 4.0);
        accept_time = last_core_edge + core_period;
        deadline = accept_time + limit;
        word = last_capture_index + $rtoi($ceil((deadline - last_capture_time) / smp_period - 0.0001)) + shift;
        lead = capture_time_of(word) - accept_time;
        plan = plan_burst(onu, 10, word, (11 * onu) % LANES, MIN_LENGTH, trial == 0 ? FATE_SERVED : FATE_EITHER, 0);
        onu++;

        wait_accepted(plan, 100, "latency trial");
        if (plans[plan].accept_time > accept_time + 0.001 || plans[plan].accept_time < accept_time - 0.001) begin
          fail($sformatf("grant taken at %0.3f ns, offered for %0.3f ns with no contention", plans[plan].accept_time,
                         accept_time));
        end
        wait_reported(plan, 1000, "latency trial");
        if (!plans[plan].reported) begin
          break;
        end

        // Down from the limit while served; up from it, to measure the excess, when the limit fails
        if (plans[plan].started) begin
          served_lead = lead;
          if (shift > 0) begin
            break;
          end
          shift--;
        end else if (trial == 0) begin
          fail($sformatf("grant taken at %0.3f ns dropped as late, its start word taken %0.3f ns later (limit %0.3f ns)",
                         accept_time, lead, limit));
          shift = 1;
        end else if (shift > 0) begin
          shift++;
        end else begin
          break;
        end
      end
      $display("note: phase %0d: earliest served start word taken %0.3f ns after the grant", phase, served_lead);
      if (served_lead < 0.0) begin
        fail($sformatf("phase %0d: no grant served within 23 words beyond the limit", phase));
      end
      if (served_lead > worst_lead) begin
        worst_lead = served_lead;
      end
    end
    $display("FIGURE grant_ready_ns %0.3f", worst_lead);
    $display("note: grant to state ready limit %0.3f ns", limit);
    wait_quiet(1000, "latency");

    copy_after_capture();
    fit_after_cut();
  endtask

  // Configured word and tracked word of an ONU, taken before any grant of it is planned
  task automatic configure_onu(int onu, logic [63:0] configured, logic [63:0] tracked = DEFAULT_TRACKED);
    queue_write(onu, WORD_CONFIGURED, configured, 0);
    if (tracked !== DEFAULT_TRACKED) begin
      queue_write(onu, WORD_TRACKED, tracked, 0);
    end
  endtask

  // The second grant of ONU a is taken while a's first burst runs, and starts 20 to 40 words after it, once the
  // first set has been captured. ONU b, whose stored offset is 300/32 LSB off its input, starts where the second
  // burst ends or up to two words before. Both bursts of a see clean levels from the default state, so both
  // write-backs and a's third burst must show that state, whatever b's loop does.
  task automatic copy_after_capture();
    int gaps[3] = '{20, 30, 40};
    int overlaps[3] = '{0, 2, 1};
    int word;
    int first;
    int second;
    int plan_second;
    int other;
    int third;

    for (int round = 0; round < 3; round++) begin
      configure_onu(720 + round, configured_word(-16, 16, 1'b0, 1'b0, 1));
      configure_onu(730 + round, configured_word(-16, 16, 1'b0, 1'b0, 2), tracked_word(1024, 300, 0, 0, 0));
    end
    wait_quiet(1000, "latency copy");

    word = in_count + 220;
    for (int round = 0; round < 3; round++) begin
      first = word;
      second = first + 20 + gaps[round];
      void'(plan_burst(720 + round, 10, first, 5, 20 * LANES, FATE_SERVED, first - 200));
      plan_second = plan_burst(720 + round, 10, second, 5, 20 * LANES, FATE_SERVED, first - 200);
      other = plan_burst(730 + round, 10, second + 20 - overlaps[round], 5, 20 * LANES, FATE_SERVED, first - 200);
      plans[plan_second].cut_by = other;
      plans[plan_second].cut_words = 21 - overlaps[round];
      plans[other].clean = 1'b0;
      plans[other].distorted = 1'b1;
      // The third burst's output is not compared word by word, so that a wrong start shows once, in its report
      third = plan_burst(720 + round, 10, second + 70, 5, 20 * LANES, FATE_SERVED, first - 200);
      plans[third].distorted = 1'b1;
      word = second + 110;
    end
    wait_words(word + 20);
    wait_quiet(1000, "latency copy");
  endtask

  // ONU a (fit 1) is cut short by ONU b (fit 1) 1 to 20 words after its start, so b's preamble may abandon a's
  // fit. The loop is stopped, so b's write-back holds the O and S that its fit landed. b's stored word has gain
  // 731 or 1400 and slope 600 against an input at the levels less 1 LSB, so the fit must take O to -32 and S to
  // about 0. The gain alternates, and every other round an earlier fit at gain 1600 comes first, so that a stale
  // reciprocal always differs from b's own. Below four words b is dropped or served, as the sequencer's timing
  // decides, and a runs on when it is dropped.
  task automatic fit_after_cut();
    int word;
    int cut;
    int cutting;
    int earlier;
    int lane_cut;
    int lane_cutting;

    for (int distance = 1; distance <= 20; distance++) begin
      configure_onu(740 + distance, configured_word(-16, 16, 1'b0, 1'b1, 0));
      configure_onu(770 + distance, configured_word(-16, 16, 1'b0, 1'b1, 0),
                    tracked_word(distance % 2 == 1 ? 731 : 1400, 0, 0, 600, 0));
      if (distance % 2 == 1) begin
        configure_onu(800 + distance, configured_word(-16, 16, 1'b0, 1'b1, 0), tracked_word(1600, 0, 0, 0, 0));
      end
    end
    wait_quiet(2000, "latency fit");

    word = in_count + 220;
    for (int distance = 1; distance <= 20; distance++) begin
      if (distance % 2 == 1) begin
        earlier = plan_burst(800 + distance, 10, word, 9, 20 * LANES, FATE_SERVED, word - 200);
        plans[earlier].clean = 1'b0;
        plans[earlier].distorted = 1'b1;
        word += 40;
      end

      // a keeps its whole preamble ahead of the cut
      lane_cut = distance <= 2 ? 0 : (7 * distance) % LANES;
      lane_cutting = distance <= 2 ? 30 : (13 * distance + 5) % LANES;
      cut = plan_burst(740 + distance, 10, word, lane_cut, 30 * LANES, FATE_SERVED, word - 200);
      cutting = plan_burst(770 + distance, 10, word + distance, lane_cutting, 20 * LANES,
                           distance < 4 ? FATE_EITHER : FATE_SERVED, word - 200);
      plans[cut].cut_by = cutting;
      plans[cut].cut_words = distance + (lane_cutting > 0 ? 1 : 0);
      plans[cutting].clean = 1'b0;
      plans[cutting].distorted = 1'b1;
      plans[cutting].residual = -1;
      plans[cutting].fit_check = 1'b1;
      plans[cutting].fit_offset = -32;
      word += distance + 40;
    end
    wait_words(word + 20);
    wait_quiet(2000, "latency fit");
  endtask

  // ------------------------------------------------------------------------------------------
  // CAPTURE: TWO AT-SPEED PULSES IN THE SELECTED DOMAIN, NONE IN THE OTHER (R6)
  // ------------------------------------------------------------------------------------------

  // A pulse of a domain clock shows at the ports as one step of that domain's port registers: smp_out_data moves
  // one stage along the sample pipeline, and rpt_data moves to the next report beat while rpt_ready is high.
  // scan_clk stays low, as the tester holds it through capture. Shift pulses are left out because the clock
  // gates open on scan_en in shift, so unstitched flops would load their functional inputs.
  longint      smp_edges[longint];
  longint      core_edges[longint];
  real         smp_steps[$];
  real         core_steps[$];
  bit          step_check = 1'b0;
  longint      smp_last_index = -1;
  logic [63:0] report_beats[$];
  int          beats_taken = 0;

  function automatic longint picoseconds(real value);
    return longint'(value * 1000.0 + 0.5);
  endfunction

  function automatic logic [63:0] header_mask(int index);
    return (index % 2 == 0) ? ~64'h0000_FFFF_0000_0000 : '1;
  endfunction

  always @(posedge clk_smp) begin
    if (direct_ports) smp_edges[picoseconds($realtime)] = 1;
  end

  always @(posedge clk_core) begin
    if (direct_ports) core_edges[picoseconds($realtime)] = 1;
  end

  // Every step must be the next word of the pipeline or the next report beat
  always @(smp_out_data) begin
    if (direct_ports) begin
      smp_steps.push_back($realtime);
      if (step_check && longint'(smp_out_data[31:0]) != smp_last_index + 1) begin
        fail($sformatf("smp_out_data stepped from word %0d to word %0d", smp_last_index, smp_out_data[31:0]));
      end
      smp_last_index = longint'(smp_out_data[31:0]);
    end
  end

  always @(rpt_data) begin
    if (direct_ports) begin
      core_steps.push_back($realtime);
      beats_taken++;
      if (beats_taken >= report_beats.size()) begin
        fail($sformatf("rpt_data changed to %h after the last report beat", rpt_data));
      end else if ((rpt_data & header_mask(beats_taken)) !== report_beats[beats_taken]) begin
        fail($sformatf("rpt_data stepped to %h, expected report beat %0d %h", rpt_data, beats_taken,
                       report_beats[beats_taken]));
      end
    end
  end

  // Steps seen since the last call; each must fall on a rising edge of its functional clock
  task automatic take_steps(string what, output real smp_times[$], output real core_times[$]);
    smp_times = smp_steps;
    core_times = core_steps;
    smp_steps.delete();
    core_steps.delete();
    foreach (smp_times[index]) begin
      if (!smp_edges.exists(picoseconds(smp_times[index]))) begin
        fail($sformatf("%0s: smp_out_data stepped at %0.3f ns, off the clk_smp edges", what, smp_times[index]));
      end
    end
    foreach (core_times[index]) begin
      if (!core_edges.exists(picoseconds(core_times[index]))) begin
        fail($sformatf("%0s: rpt_data stepped at %0.3f ns, off the clk_core edges", what, core_times[index]));
      end
    end
  endtask

  task automatic expect_no_steps(string what);
    real smp_times[$];
    real core_times[$];
    take_steps(what, smp_times, core_times);
    if (smp_times.size() != 0 || core_times.size() != 0) begin
      fail($sformatf("%0s: %0d clk_smp and %0d clk_core pulses, expected none", what, smp_times.size(),
                     core_times.size()));
    end
  endtask

  task automatic wait_slow_cycles(int count);
    repeat (count) begin
      @(posedge clk_core);
      @(posedge clk_smp);
    end
    #(core_period / 4.0);
  endtask

  task automatic capture_once(bit select);
    real   smp_times[$];
    real   core_times[$];
    real   pulses[$];
    real   period;
    string domain;

    domain = select ? "clk_core" : "clk_smp";
    period = select ? core_period : smp_period;

    // Into test mode with scan_en low: the gates close and both domains stop
    rpt_ready_setting = 1'b0;
    wait_slow_cycles(2);
    take_steps("functional", smp_times, core_times);
    scan_capture_sel = select;
    scan_mode = 1'b1;
    wait_slow_cycles(4);
    take_steps("scan_mode rise", smp_times, core_times);
    step_check = 1'b1;
    wait_slow_cycles(12);
    expect_no_steps("scan_mode high, scan_en low");

    // Shift entry with scan_clk low passes nothing
    rpt_ready_setting = 1'b1;
    wait_slow_cycles(2);
    scan_en = 1'b1;
    wait_slow_cycles(12);
    expect_no_steps("shift entry");

    // Capture: two pulses of the selected domain, a functional period apart
    scan_en = 1'b0;
    wait_slow_cycles(24);
    take_steps($sformatf("capture of %0s", domain), smp_times, core_times);
    pulses = select ? core_times : smp_times;
    if (pulses.size() != 2 || (select ? smp_times.size() : core_times.size()) != 0) begin
      fail($sformatf("capture of %0s: %0d clk_smp and %0d clk_core pulses, expected %0d and %0d", domain,
                     smp_times.size(), core_times.size(), select ? 0 : 2, select ? 2 : 0));
    end else begin
      $display("note: capture of %0s: two pulses %0.3f ns apart", domain, pulses[1] - pulses[0]);
      if (pulses[1] - pulses[0] < period - 0.002 || pulses[1] - pulses[0] > period + 0.002) begin
        fail($sformatf("capture of %0s: pulses %0.3f ns apart, expected the functional period %0.3f ns", domain,
                       pulses[1] - pulses[0], period));
      end
    end

    // Back to shift, then out of test mode. Both scan inputs fall together: scan_en high in functional mode
    // would open every clock gate of the logic, and scan_en low first would start another capture.
    scan_en = 1'b1;
    wait_slow_cycles(12);
    expect_no_steps("shift entry after capture");
    rpt_ready_setting = 1'b0;
    wait_slow_cycles(2);
    scan_mode = 1'b0;
    scan_en = 1'b0;
    step_check = 1'b0;
    wait_slow_cycles(4);
    take_steps("scan_mode fall", smp_times, core_times);
    wait_slow_cycles(16);
    take_steps("functional after test mode", smp_times, core_times);
    if (smp_times.size() < 16) begin
      fail($sformatf("only %0d clk_smp pulses in 16 cycles after test mode", smp_times.size()));
    end
  endtask

  task automatic test_capture();
    logic [63:0] packet;
    real         smp_times[$];
    real         core_times[$];

    reset_both();

    // Six error reports wait on rpt_ready, twelve beats to step through
    rpt_ready_setting = 1'b0;
    for (int index = 0; index < 6; index++) begin
      packet = {TYPE_RESERVED, 10'(900 + index), 52'(next_random()) << 8};
      queue_refused(packet, CODE_RESERVED, 0);
      report_beats.push_back(report_header(KIND_ERROR, 900 + index, CODE_RESERVED));
      report_beats.push_back(packet);
    end
    start_stream();
    while (beats.size() > 0) begin
      @(posedge clk_core);
    end
    wait_slow_cycles(16);
    if (rpt_valid !== 1'b1 || (rpt_data & header_mask(0)) !== report_beats[0]) begin
      fail($sformatf("first report beat %b %h, expected %h", rpt_valid, rpt_data, report_beats[0]));
    end
    immediate.delete();

    // Numbered words fill the sample pipeline
    smp_run = 1'b0;
    direct_ports = 1'b1;
    wait_slow_cycles(12);
    capture_once(1'b0);
    capture_once(1'b1);

    // The other beats follow in functional mode
    rpt_ready_setting = 1'b1;
    wait_slow_cycles(16);
    take_steps("last report beats", smp_times, core_times);
    if (beats_taken != report_beats.size() - 1 || rpt_valid !== 1'b0) begin
      fail($sformatf("%0d report beats stepped through, expected %0d, rpt_valid %b", beats_taken,
                     report_beats.size() - 1, rpt_valid));
    end
    direct_ports = 1'b0;
  endtask

  // ------------------------------------------------------------------------------------------
  // MAIN
  // ------------------------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", smp_period));
    reset_record_model();

    case (test_name)
      "workload", "fit_lanes", "onu_config", "forwarding", "config_outstanding": watchdog_ns = 200000.0;
      default: watchdog_ns = 20000.0;
    endcase

    fork
      forever begin
        #(smp_period / 2.0);
        clk_smp = ~clk_smp;
      end
      begin
        #(core_phase);
        forever begin
          #(core_period / 2.0);
          clk_core = ~clk_core;
        end
      end
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog: test %0s still running at %0.0f ns", test_name, watchdog_ns);
        $finish;
      end
    join_none

    $display("note: test %0s, clk_smp %0.3f ns, clk_core %0.3f ns", test_name, smp_period, core_period);
    case (test_name)
      "workload", "fit_lanes", "onu_config", "forwarding", "config_outstanding": test_case(test_name);
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_smp": test_reset_smp();
      "frame_late": test_frame_late();
      "fifo_full": test_fifo_full();
      "capture": test_capture();
      "latency": test_latency();
      default: fail($sformatf("unknown test '%0s'", test_name));
    endcase
    finish_bench();
  end

endmodule
