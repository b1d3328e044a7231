// Self-checking top-level testbench of dbf, one run per +test=NAME
module dbf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_WORDS = 1 << 20;
  localparam int MAX_PICTURES = 256;
  localparam int INFO_WORDS = 6 + 3 * MAX_PICTURES;
  localparam int PAIR_BEATS = 52;
  localparam int ERROR_LIMIT = 25;
  localparam int STALL_LIMIT = 20000;
  localparam int REG_TIMEOUT = 64;
  localparam real REG_HALF_PERIOD = 18.5185;
  localparam real REG_PHASE = 3.3;
  localparam real CUT_OFFSETS [11] = '{12.0, 38.5, 43.0, 47.5, 52.0, 56.5, 61.0, 90.0, 125.0, 160.0, 230.0};

  // Reference clock run: clk a little slower than reg_clk, so that the phase walks, and reset pulses timed
  // from reg_req across a whole access
  localparam real REFERENCE_PERIOD = 37.2;
  localparam real CORE_CUT_OFFSETS [8] = '{6.0, 58.0, 109.0, 161.0, 214.0, 266.0, 317.0, 371.0};
  localparam real CORE_CUT_WIDTHS [8] = '{10.0, 170.0, 23.0, 61.0, 14.0, 118.0, 37.0, 80.0};
  localparam int REG_CUTS = 32;
  localparam real REG_CUT_FIRST = 20.0;
  localparam real REG_CUT_STEP = 12.0;
  localparam real REG_CUT_WIDTHS [7] = '{10.0, 27.0, 14.0, 41.0, 19.0, 66.0, 110.0};

  // reset crossing cuts
  localparam real CROSSING_LEAD = 0.4;
  localparam real CROSSING_WIDTHS [3] = '{10.0, 45.0, 160.0};

  // reset release timing, in ns from a reg_clk edge or from reg_req
  localparam real RELEASE_OFFSETS [3] = '{0.4, 18.5, 36.6};
  localparam real FLIGHT_OFFSETS [6] = '{12.0, 43.0, 61.0, 90.0, 125.0, 160.0};
  localparam real FLIGHT_WIDTHS [3] = '{40.0, 66.0, 110.0};
  localparam int LONG_RESET_CYCLES = 16;
  localparam int LONG_RESET_HOLDS [2] = '{1, 4};

  // short reg_rst_n pulses, in ns from a reg_clk edge; some lie between two edges and some span one
  localparam real PULSE_OFFSETS [8] = '{0.5, 5.0, 12.0, 18.5, 24.0, 28.0, 33.0, 36.5};
  localparam real PULSE_WIDTHS [3] = '{10.0, 20.0, 30.0};
  localparam int PULSE_FALL_EDGES = 6;
  localparam int PULSE_IDLE = 0;
  localparam int PULSE_LOWERED = 1;
  localparam int PULSE_HELD = 2;

  localparam int CTRL = 0;
  localparam int STATUS = 1;
  localparam int IRQ_ENABLE = 2;
  localparam int PAIR_COUNT = 3;
  localparam int VERSION = 4;
  localparam logic [31:0] VERSION_VALUE = 32'h0DBF0100;

  // ports
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic in_valid;
  logic in_ready;
  logic [127:0] in_data;
  logic [3:0] in_credit;
  logic out_valid;
  logic out_ready;
  logic [127:0] out_data;
  logic [8:0] out_x;
  logic [10:0] out_y;
  logic [1:0] out_comp;
  logic out_field;
  logic [3:0] out_pic;
  logic reg_req;
  logic reg_we;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  dbf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_credit (in_credit),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_x     (out_x),
    .out_y     (out_y),
    .out_comp  (out_comp),
    .out_field (out_field),
    .out_pic   (out_pic),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_irq   (reg_irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run state
  string test_name = "";
  real period_ns = 7.407;
  longint cycle = 0;
  longint cycle_budget = 100000;
  int error_count = 0;
  longint blocks_checked = 0;
  longint words_checked = 0;
  bit finished = 0;

  // case data
  logic [31:0] info_words [INFO_WORDS];
  logic [127:0] stream [4 * MAX_BEATS];
  logic [31:0] expected [MAX_WORDS];
  bit received [MAX_WORDS];
  string case_name = "";
  bit case_loaded = 0;
  int case_cores = 0;
  int case_pictures = 0;
  int case_pairs = 0;
  int case_words = 0;
  int core_beats [4] = '{0, 0, 0, 0};
  int picture_tag [MAX_PICTURES];
  int picture_width [MAX_PICTURES];
  int picture_height [MAX_PICTURES];
  int picture_base [MAX_PICTURES];
  int picture_remaining [MAX_PICTURES];
  int words_pending = 0;
  longint case_blocks = 0;

  // core and link model
  bit traffic_on = 0;
  int in_gap_percent = 0;
  bit random_arbiter = 0;
  int next_beat [4] = '{0, 0, 0, 0};
  bit credit_held [4] = '{0, 0, 0, 0};
  bit credit_seen [4] = '{0, 0, 0, 0};
  bit credit_last [4] = '{0, 0, 0, 0};
  bit enable_requested = 0;
  bit link_busy = 0;
  int link_core = 0;
  int link_count = 0;
  int last_core = 3;
  longint beats_sent = 0;
  longint first_in_cycle = -1;
  longint pair_end_cycle = -1;
  longint credit_cycle [4] = '{-1, -1, -1, -1};

  // egress model
  int out_mode = 0;
  int out_ready_percent = 100;
  bit out_hold_low = 0;
  int out_phase_left = 0;
  bit out_phase_high = 1;
  longint last_out_cycle = -1;
  longint last_progress_cycle = 0;
  bit watch_progress = 0;
  bit stall_held = 0;
  logic [127:0] held_data = '0;
  logic [26:0] held_position = '0;
  bit sequence_start = 0;

  // reset and register port monitors
  bit reset_checks_on = 0;
  bit reg_checks_on = 0;
  int acks_this_request = 0;
  logic [31:0] last_read_value = '0;
  bit last_read_valid = 0;
  longint reg_accesses = 0;
  int ack_edges = 0;
  realtime request_time = 0.0;
  realtime ack_rise_time = 0.0;

  // reset crossing monitors
  bit design_watched = 0;
  bit next_state_checks_on = 0;
  int next_state_changes = 0;
  bit cycle_aimed_at = 0;
  longint accesses_taken = 0;
  longint restart_pulses = 0;
  longint acks_seen = 0;
  int crossing_changes = 0;
  int crossing_cuts = 0;
  int release_latency_worst = 0;
  int held_latency_worst = 0;
  int release_accesses = 0;
  string flight_outcomes = "";
  longint address_accesses [64] = '{default: 0};
  realtime host_drive_time = -1.0;
  int pulse_requests = 0;
  int pulse_latency_worst [3] = '{0, 0, 0};
  string pulse_worst_case [3] = '{"", "", ""};
  logic [31:0] pulse_control = '0;
  logic [31:0] pulse_enable = '0;

  // random numbers
  logic [31:0] random_state = 32'h2545F491;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // reporting
  function automatic void finish_fail(string text);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL: %s (test %s, cycle %0d, %0d blocks checked)", text, test_name, cycle, blocks_checked);
      $finish(0);
    end
  endfunction

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
    if (error_count == ERROR_LIMIT)
      finish_fail($sformatf("stopped after %0d errors", ERROR_LIMIT));
  endfunction

  function automatic string component_name(int component);
    case (component)
      0: return "Y";
      1: return "Cb";
      2: return "Cr";
      default: return "?";
    endcase
  endfunction

  // clocks
  // The reference clock test keeps its own period, because sign-off adds the stated one to every run.
  function automatic real test_period(string name);
    real period;
    period = 7.407;
    void'($value$plusargs("period_ns=%f", period));
    if (name == "reference_clock")
      period = REFERENCE_PERIOD;
    return period;
  endfunction

  // tests of one run
  function automatic void split_tests(string names, ref string tests [$]);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names.getc(i) == ",") begin
        tests.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin
    string names;
    string tests [$];
    clk = 0;
    if (!$value$plusargs("test=%s", names))
      names = "";
    split_tests(names, tests);
    period_ns = test_period(tests[0]);
    if (period_ns < 1.0 || period_ns > 100.0)
      finish_fail($sformatf("period_ns %f out of range", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 0;
    #(REG_PHASE);
    forever #(REG_HALF_PERIOD) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // case files
  function automatic bit is_data_line(string line);
    for (int i = 0; i < line.len(); i++) begin
      byte character = line.getc(i);
      if (character == " " || character == "\t") continue;
      return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
          || (character >= "A" && character <= "F");
    end
    return 0;
  endfunction

  function automatic int count_data_lines(string path);
    int file;
    int count;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    count = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      if (is_data_line(line))
        count++;
    end
    $fclose(file);
    return count;
  endfunction

  function automatic int need_lines(string path, int at_most);
    int lines;
    lines = count_data_lines(path);
    if (lines < 0)
      finish_fail($sformatf("cannot open %s", path));
    if (lines > at_most)
      finish_fail($sformatf("%s has %0d lines, the bench holds %0d", path, lines, at_most));
    return lines;
  endfunction

  function automatic void load_case(string name);
    string folder;
    int lines;
    int total_beats;
    int base;
    folder = {"tests/cases/", name, "/"};

    // picture list
    lines = need_lines({folder, "info.hex"}, INFO_WORDS);
    if (lines < 9)
      finish_fail($sformatf("%sinfo.hex has only %0d words", folder, lines));
    $readmemh({folder, "info.hex"}, info_words);
    case_cores = int'(info_words[0]);
    case_pictures = int'(info_words[1]);
    if (case_cores < 1 || case_cores > 4)
      finish_fail($sformatf("case %s: core count %0d out of range", name, case_cores));
    if (case_pictures < 1 || case_pictures > MAX_PICTURES || lines != 6 + 3 * case_pictures)
      finish_fail($sformatf("case %s: %0d pictures do not match %0d info words", name, case_pictures, lines));
    total_beats = 0;
    for (int c = 0; c < 4; c++) begin
      core_beats[c] = int'(info_words[2 + c]);
      total_beats += core_beats[c];
      if (core_beats[c] % PAIR_BEATS != 0 || core_beats[c] > MAX_BEATS)
        finish_fail($sformatf("case %s: core %0d has %0d beats", name, c, core_beats[c]));
    end
    base = 0;
    case_pairs = 0;
    for (int p = 0; p < case_pictures; p++) begin
      picture_tag[p] = int'(info_words[6 + 3 * p]);
      picture_width[p] = int'(info_words[7 + 3 * p]);
      picture_height[p] = int'(info_words[8 + 3 * p]);
      if (picture_tag[p] > 15 || picture_width[p] < 1 || picture_width[p] > 120
          || picture_height[p] < 1 || picture_height[p] > 34)
        finish_fail($sformatf("case %s: picture %0d has tag %0d, %0dx%0d pairs", name, p,
                              picture_tag[p], picture_width[p], picture_height[p]));
      picture_base[p] = base;
      picture_remaining[p] = 192 * picture_width[p] * picture_height[p];
      base += picture_remaining[p];
      case_pairs += picture_width[p] * picture_height[p];
    end
    if (base > MAX_WORDS)
      finish_fail($sformatf("case %s: %0d expected words, the bench holds %0d", name, base, MAX_WORDS));
    if (total_beats != PAIR_BEATS * case_pairs)
      finish_fail($sformatf("case %s: %0d beats for %0d pairs", name, total_beats, case_pairs));
    case_words = base;

    // expected pictures
    lines = need_lines({folder, "expect.hex"}, MAX_WORDS);
    if (lines != case_words)
      finish_fail($sformatf("case %s: expect.hex has %0d words, the pictures need %0d", name, lines, case_words));
    $readmemh({folder, "expect.hex"}, expected);

    // core streams
    for (int c = 0; c < 4; c++) begin
      string path;
      path = {folder, $sformatf("stream_c%0d.hex", c)};
      if (core_beats[c] == 0)
        continue;
      lines = need_lines(path, MAX_BEATS);
      if (lines != core_beats[c])
        finish_fail($sformatf("case %s: %s has %0d beats, info says %0d", name, path, lines, core_beats[c]));
      $readmemh(path, stream, c * MAX_BEATS);
    end

    // scoreboard
    for (int i = 0; i < case_words; i++)
      received[i] = 0;
    words_pending = case_words;
    case_blocks = 0;
    for (int c = 0; c < 4; c++)
      next_beat[c] = 0;
    case_name = name;
    case_loaded = 1;
    cycle_budget = cycle + 60000 + 1500 * longint'(case_pairs);
    $display("case %s: %0d cores, %0d pictures, %0d pairs, %0d expected words", name, case_cores,
             case_pictures, case_pairs, case_words);
  endfunction

  // core and link model
  function automatic int pick_core();
    int start;
    int eligible [4];
    int count;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      int c;
      c = (last_core + 1 + k) % 4;
      if (credit_held[c] && next_beat[c] < core_beats[c]) begin
        eligible[count] = c;
        count++;
      end
    end
    if (count == 0)
      return -1;
    start = random_arbiter ? random_range(0, count - 1) : 0;
    return eligible[start];
  endfunction

  function automatic void clear_link();
    link_busy = 0;
    link_count = 0;
    for (int c = 0; c < 4; c++) begin
      credit_held[c] = 0;
      credit_seen[c] = 0;
      credit_last[c] = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 0;
      in_data <= '0;
      clear_link();
    end else begin

      // credit returns
      for (int c = 0; c < 4; c++) begin
        if (in_credit[c] === 1'b1) begin
          if (credit_last[c])
            report_error($sformatf("in_credit[%0d] high for more than one cycle", c));
          else if (credit_held[c])
            report_error($sformatf("in_credit[%0d] pulsed while core %0d still held its credit", c, c));
          if (!enable_requested)
            report_error($sformatf("in_credit[%0d] pulsed before CTRL.ENABLE was written", c));
          credit_held[c] = 1;
          credit_seen[c] = 1;
          credit_cycle[c] = cycle;
        end else if (in_credit[c] !== 1'b0) begin
          report_error($sformatf("in_credit[%0d] is unknown", c));
        end
        credit_last[c] = (in_credit[c] === 1'b1);
      end

      // beat accepted
      if (in_valid && in_ready === 1'b1) begin
        if (link_count == 0) begin
          if (in_data[1:0] != 2'(link_core))
            finish_fail($sformatf("case %s: stream of core %0d holds a header of core %0d", case_name,
                                  link_core, in_data[1:0]));
          credit_held[link_core] = 0;
        end
        if (first_in_cycle < 0)
          first_in_cycle = cycle;
        next_beat[link_core]++;
        link_count++;
        beats_sent++;
        if (link_count == PAIR_BEATS) begin
          pair_end_cycle = cycle;
          link_busy = 0;
          link_count = 0;
        end
      end

      // next pair
      if (!link_busy && traffic_on) begin
        int c;
        c = pick_core();
        if (c >= 0) begin
          link_busy = 1;
          link_core = c;
          link_count = 0;
          last_core = c;
        end
      end

      // drive the link
      if (in_valid && in_ready !== 1'b1) begin
        in_valid <= 1;
      end else if (link_busy && !chance(in_gap_percent)) begin
        in_valid <= 1;
        in_data <= stream[link_core * MAX_BEATS + next_beat[link_core]];
      end else begin
        in_valid <= 0;
      end
    end
  end

  // egress scoreboard
  // Tags may repeat within a case, so a block goes to the earliest picture with its tag that still awaits
  // the block's first word, or else to the earliest unfinished one, where it shows as a second write.
  function automatic int find_picture(int tag, int component, int step);
    int first;
    first = -1;
    for (int p = 0; p < case_pictures; p++) begin
      if (picture_tag[p] != tag || picture_remaining[p] == 0)
        continue;
      if (first < 0)
        first = p;
      if (int'(out_x) < words_per_line(p, component) && int'(out_y) + 3 * step < line_count(p, component)
          && !received[word_index(p, component, int'(out_y), int'(out_x))])
        return p;
    end
    return first;
  endfunction

  function automatic int words_per_line(int p, int component);
    return component == 0 ? 4 * picture_width[p] : 2 * picture_width[p];
  endfunction

  function automatic int line_count(int p, int component);
    return component == 0 ? 32 * picture_height[p] : 16 * picture_height[p];
  endfunction

  function automatic int word_index(int p, int component, int line, int word);
    int base;
    base = picture_base[p];
    if (component >= 1)
      base += 128 * picture_width[p] * picture_height[p];
    if (component == 2)
      base += 32 * picture_width[p] * picture_height[p];
    return base + line * words_per_line(p, component) + word;
  endfunction

  // After rst_n or a CORES change only core 0 can start, so its pair (0, 0) leads the egress.
  function automatic void check_first_block(int p, int component);
    int pair_words;
    int pair_lines;
    sequence_start = 0;
    pair_words = component == 0 ? 4 : 2;
    pair_lines = component == 0 ? 32 : 16;
    if (p != 0 || int'(out_x) >= pair_words || int'(out_y) >= pair_lines)
      report_error($sformatf("first egress block of a row sequence (tag %0d comp %s x %0d y %0d) is not from pair (0, 0) of the first picture",
                             out_pic, component_name(component), out_x, out_y));
  endfunction

  function automatic void check_block();
    int p;
    int component;
    int step;
    component = int'(out_comp);
    step = out_field ? 2 : 1;
    if (!case_loaded) begin
      report_error($sformatf("egress block (pic %0d comp %0d x %0d y %0d) while no picture is expected",
                             out_pic, out_comp, out_x, out_y));
      return;
    end
    if (component > 2) begin
      report_error($sformatf("egress block with out_comp = 3 (pic %0d x %0d y %0d)", out_pic, out_x, out_y));
      return;
    end
    p = find_picture(int'(out_pic), component, step);
    if (p < 0) begin
      report_error($sformatf("egress block for tag %0d (comp %s x %0d y %0d) matches no picture still awaiting samples",
                             out_pic, component_name(component), out_x, out_y));
      return;
    end
    if (sequence_start)
      check_first_block(p, component);
    for (int r = 0; r < 4; r++) begin
      int line;
      int index;
      logic [31:0] got;
      line = int'(out_y) + step * r;
      if (int'(out_x) >= words_per_line(p, component) || line >= line_count(p, component)) begin
        report_error($sformatf("picture %0d (tag %0d, %0dx%0d pairs) comp %s: block row %0d at line %0d column %0d %s",
                               p, picture_tag[p], picture_width[p], picture_height[p], component_name(component),
                               r, line, 4 * out_x, "lies outside the plane"));
        continue;
      end
      index = word_index(p, component, line, int'(out_x));
      got = out_data[32 * r +: 32];
      if (received[index]) begin
        report_error($sformatf("picture %0d (tag %0d) comp %s line %0d columns %0d to %0d written a second time",
                               p, picture_tag[p], component_name(component), line, 4 * out_x, 4 * out_x + 3));
      end else begin
        received[index] = 1;
        picture_remaining[p]--;
        words_pending--;
      end
      for (int k = 0; k < 4; k++)
        if (got[8 * k +: 8] !== expected[index][8 * k +: 8])
          report_error($sformatf("picture %0d (tag %0d) comp %s line %0d column %0d: got %02h, expected %02h",
                                 p, picture_tag[p], component_name(component), line, 4 * out_x + k,
                                 got[8 * k +: 8], expected[index][8 * k +: 8]));
      words_checked++;
    end
    blocks_checked++;
    case_blocks++;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      stall_held = 0;
    end else begin
      if (stall_held) begin
        if (out_valid !== 1'b1)
          report_error("out_valid fell while out_ready was low");
        else if (out_data !== held_data || {out_x, out_y, out_comp, out_field, out_pic} !== held_position)
          report_error("egress outputs changed while out_valid was high and out_ready low");
      end
      if (out_valid === 1'b1 && out_ready) begin
        check_block();
        last_out_cycle = cycle;
        last_progress_cycle = cycle;
      end
      stall_held = (out_valid === 1'b1) && !out_ready;
      held_data = out_data;
      held_position = {out_x, out_y, out_comp, out_field, out_pic};
    end
  end

  // out_ready patterns
  always @(posedge clk) begin
    if (out_hold_low) begin
      out_ready <= 0;
    end else if (out_mode == 1) begin
      out_ready <= chance(out_ready_percent);
    end else if (out_mode == 2) begin
      if (out_phase_left == 0) begin
        out_phase_high = !out_phase_high;
        out_phase_left = out_phase_high ? random_range(30, 300) : random_range(200, 700);
      end
      out_phase_left--;
      out_ready <= out_phase_high;
    end else begin
      out_ready <= 1;
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (!watch_progress || words_pending == 0)
      last_progress_cycle = cycle;
    if (cycle - last_progress_cycle > longint'(STALL_LIMIT)) begin
      report_missing();
      finish_fail($sformatf("no egress progress for %0d cycles, %0d words of case %s outstanding",
                            STALL_LIMIT, words_pending, case_name));
    end
    if (cycle > cycle_budget) begin
      report_missing();
      finish_fail($sformatf("run exceeded its budget of %0d cycles", cycle_budget));
    end
  end

  // outputs during rst_n
  always @(posedge clk) begin
    if (!rst_n && reset_checks_on) begin
      if (in_ready !== 1'b0)
        report_error("in_ready not low while rst_n is low");
      if (out_valid !== 1'b0)
        report_error("out_valid not low while rst_n is low");
      if (in_credit !== 4'b0)
        report_error("in_credit pulsed while rst_n is low");
    end
  end

  always @(negedge rst_n) begin
    enable_requested = 0;
    sequence_start = 1;
    last_read_valid = 0;
  end

  // register port handshake
  always @(posedge reg_req)
    acks_this_request = 0;

  // A request held through either reset is acknowledged again after the release, so it counts as new.
  always @(negedge reg_rst_n or negedge rst_n) begin
    acks_this_request = 0;
    last_read_valid = 0;
  end

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    acks_seen++;
    if (reg_checks_on) begin
      if (reg_req !== 1'b1)
        report_error("reg_ack rose without reg_req");
      if (rst_n !== 1'b1)
        report_error("reg_ack rose while rst_n is low");
      if (reg_rst_n !== 1'b1)
        report_error("reg_ack rose while reg_rst_n is low");
      if (acks_this_request != 0)
        report_error($sformatf("request to address %0d acknowledged a second time", reg_addr));
      acks_this_request++;
    end
  end

  always @(negedge reg_ack) begin
    if (reg_checks_on && reg_req === 1'b1 && rst_n === 1'b1 && reg_rst_n === 1'b1)
      report_error("reg_ack fell while reg_req was still high");
  end

  always @(posedge reg_clk) begin
    if (reg_checks_on && reg_rst_n === 1'b0 && reg_ack !== 1'b0)
      report_error("reg_ack not low while reg_rst_n is low");
    if (reg_checks_on && rst_n === 1'b0 && reg_ack !== 1'b0)
      report_error("reg_ack not low while rst_n is low");
  end

  // reg_clk edge at which a change came, counting the edge at first_time as the first
  function automatic int edge_index(realtime first_time, realtime change_time);
    return $rtoi((change_time - first_time) / (2.0 * REG_HALF_PERIOD) + 0.5) + 1;
  endfunction

  // register port driver
  task automatic reg_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] value);
    int waited;
    @(posedge reg_clk);
    request_time = $realtime;
    reg_req <= 1;
    reg_we <= write;
    reg_addr <= 6'(address);
    reg_wdata <= write ? data : random_next();
    if (write && address == CTRL && data[0])
      enable_requested = 1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT)
        finish_fail($sformatf("no reg_ack within %0d reg_clk cycles for a %s of address %0d", REG_TIMEOUT,
                              write ? "write" : "read", address));
    end while (reg_ack !== 1'b1);
    ack_edges = edge_index(request_time, ack_rise_time);
    value = reg_rdata;
    if (!write) begin
      last_read_value = value;
      last_read_valid = 1;
    end else if (last_read_valid && value !== last_read_value) begin
      report_error($sformatf("reg_rdata changed from %08h to %08h by a write to address %0d", last_read_value,
                             value, address));
    end
    reg_req <= 0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT)
        finish_fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", REG_TIMEOUT));
    end while (reg_ack !== 1'b0);
    reg_accesses++;
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    reg_access(0, address, '0, value);
  endtask

  task automatic reg_expect(input int address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] got;
    reg_read(address, got);
    if ((got & mask) !== (value & mask))
      report_error($sformatf("%s: address %0d read %08h, expected %08h under mask %08h", what, address, got,
                             value, mask));
  endtask

  task automatic expect_irq(input bit value, input string what);
    int waited;
    waited = 0;
    while (reg_irq !== value && waited < 12) begin
      @(posedge reg_clk);
      waited++;
    end
    repeat (4) begin
      if (reg_irq !== value)
        report_error($sformatf("%s: reg_irq is %b, expected %b", what, reg_irq, value));
      @(posedge reg_clk);
    end
  endtask

  // sequence tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic power_up();
    rst_n = 1;
    reg_rst_n = 1;
    in_valid = 0;
    in_data = '0;
    out_ready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    #1;
    rst_n = 0;
    reg_rst_n = 0;
    repeat (2) @(posedge clk);
    reset_checks_on = 1;
    repeat (3) @(posedge reg_clk);
    reg_checks_on = 1;
    #7.1;
    reg_rst_n = 1;
    wait_cycles(6);
    #2.3;
    rst_n = 1;
    repeat (4) @(posedge reg_clk);
  endtask

  task automatic check_reset_values();
    reg_expect(VERSION, '1, VERSION_VALUE, "VERSION");
    reg_expect(STATUS, '1, 32'h3, "STATUS after reset");
    reg_expect(CTRL, '1, 32'h0, "CTRL after reset");
    reg_expect(IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after reset");
    reg_expect(PAIR_COUNT, '1, 32'h0, "PAIR_COUNT after reset");
    reg_expect(5, '1, 32'h0, "unlisted address 5");
    if (reg_irq !== 1'b0)
      report_error("reg_irq high after reset with IRQ_ENABLE at 0");
  endtask

  task automatic wait_credits(input string what);
    int waited;
    waited = 0;
    while (!(credit_seen[0] && credit_seen[1] && credit_seen[2] && credit_seen[3]) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    for (int c = 0; c < 4; c++)
      if (!credit_seen[c])
        report_error($sformatf("%s: no credit returned to core %0d within 200 cycles of CTRL.ENABLE", what, c));
  endtask

  task automatic configure(input int cores);
    logic [31:0] value;
    value = 32'((cores - 1) << 1) | 32'h1;
    reg_write(CTRL, value);
    reg_expect(CTRL, '1, value, "CTRL after configuration");
    wait_credits("after enable");
  endtask

  task automatic start_traffic();
    watch_progress = 1;
    traffic_on = 1;
  endtask

  task automatic wait_case_done();
    wait (words_pending == 0);
    traffic_on = 0;
    watch_progress = 0;
    for (int c = 0; c < 4; c++)
      if (next_beat[c] != core_beats[c])
        report_error($sformatf("case %s complete with %0d of %0d beats of core %0d sent", case_name,
                               next_beat[c], core_beats[c], c));
    wait_cycles(2);
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] value;
    int reads;
    reads = 0;
    do begin
      reg_read(STATUS, value);
      reads++;
    end while (!value[0] && reads < 20);
    if (!value[0])
      report_error($sformatf("%s: STATUS.IDLE still 0 after %0d reads", what, reads));
    if (value[2])
      report_error($sformatf("%s: STATUS.ROW_ERR set", what));
  endtask

  task automatic finish_case(input int pairs_since_reset);
    if (case_blocks == 0)
      report_error($sformatf("case %s: no block checked", case_name));
    wait_idle({"end of case ", case_name});
    reg_expect(PAIR_COUNT, '1, 32'(pairs_since_reset), {"PAIR_COUNT at the end of case ", case_name});
    $display("case %s: %0d blocks checked, all %0d words received", case_name, case_blocks, case_words);
  endtask

  function automatic void report_missing();
    int shown;
    if (!case_loaded)
      return;
    shown = 0;
    for (int p = 0; p < case_pictures; p++)
      for (int component = 0; component < 3; component++)
        for (int line = 0; line < line_count(p, component); line++)
          for (int word = 0; word < words_per_line(p, component); word++)
            if (!received[word_index(p, component, line, word)] && shown < 10) begin
              report_error($sformatf("picture %0d (tag %0d) comp %s line %0d columns %0d to %0d never received",
                                     p, picture_tag[p], component_name(component), line, 4 * word, 4 * word + 3));
              shown++;
            end
  endfunction

  task automatic end_run();
    if (finished)
      return;
    if (case_loaded && words_pending != 0) begin
      report_missing();
      report_error($sformatf("case %s: %0d of %0d words never received", case_name, words_pending, case_words));
    end
    if (blocks_checked == 0)
      report_error("no egress block was checked");
    if (next_state_changes != 0)
      report_error($sformatf("%0d next-state changes between clock edges in the run", next_state_changes));
    $display("test %s: %0d blocks and %0d words checked, %0d beats sent, %0d register accesses, %0d errors",
             test_name, blocks_checked, words_checked, beats_sent, reg_accesses, error_count);
    if (error_count == 0) begin
      finished = 1;
      $display("BENCH PASS");
      $finish(0);
    end else begin
      finish_fail($sformatf("%0d errors", error_count));
    end
  endtask

  // runs
  task automatic run_plain(input string name);
    load_case(name);
    power_up();
    check_reset_values();
    configure(case_cores);
    start_traffic();
    wait_case_done();
    finish_case(case_pairs);
  endtask

  task automatic run_workload();
    longint span;
    load_case("workload");
    power_up();
    check_reset_values();
    configure(case_cores);
    start_traffic();
    wait_case_done();
    span = last_out_cycle - first_in_cycle;
    $display("workload: %0d pairs from cycle %0d to cycle %0d", case_pairs, first_in_cycle, last_out_cycle);
    $display("FIGURE cycles_per_pair %0d", span / longint'(case_pairs));

    // cores idle
    watch_progress = 0;
    wait_cycles(1000);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(1000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    reg_expect(STATUS, '1, 32'h3, "STATUS after a long idle");
    reg_write(STATUS, 32'h2);
    reg_expect(STATUS, '1, 32'h1, "STATUS after clearing CORE_RESET");
    reg_expect(PAIR_COUNT, '1, 32'(case_pairs), "PAIR_COUNT after the workload");
  endtask

  task automatic run_regs();
    logic [31:0] control;
    longint beats_before;
    load_case("regs");
    power_up();

    // configuration first
    control = 32'((case_cores - 1) << 1) | 32'h1;
    reg_write(CTRL, 32'hFFFF_FFF8 | control);
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(CTRL, '1, control, "CTRL written first thing");
    reg_expect(IRQ_ENABLE, '1, 32'h6, "IRQ_ENABLE written first thing");
    wait_credits("after enable");
    expect_irq(1, "CORE_RESET set and enabled");

    // other registers
    reg_expect(VERSION, '1, VERSION_VALUE, "VERSION");
    reg_expect(STATUS, '1, 32'h3, "STATUS after reset");
    reg_expect(PAIR_COUNT, '1, 32'h0, "PAIR_COUNT after reset");
    reg_write(5, 32'hFFFF_FFFF);
    reg_write(63, 32'hFFFF_FFFF);
    reg_expect(5, '1, 32'h0, "unlisted address 5");
    reg_expect(63, '1, 32'h0, "unlisted address 63");
    reg_write(STATUS, 32'h0);
    reg_write(STATUS, 32'h1);
    reg_write(VERSION, 32'h0);
    reg_write(PAIR_COUNT, 32'h1234);
    reg_expect(STATUS, '1, 32'h3, "STATUS after writes of 0 and of the read-only bit");
    reg_expect(VERSION, '1, VERSION_VALUE, "VERSION after a write");
    reg_expect(PAIR_COUNT, '1, 32'h0, "PAIR_COUNT after a write");

    // CORES while busy
    out_hold_low = 1;
    start_traffic();
    begin
      int waited;
      waited = 0;
      while (out_valid !== 1'b1 && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (out_valid !== 1'b1)
        finish_fail("no egress block within 5000 cycles of the first pair");
    end
    reg_expect(STATUS, 32'h1, 32'h0, "STATUS.IDLE with a block waiting at the egress");
    reg_write(CTRL, control ^ 32'h6);
    reg_expect(CTRL, '1, control, "CTRL after a CORES write while busy");
    out_hold_low = 0;

    // ENABLE low stops the ingress
    wait ((link_busy && link_count > 10) || words_pending == 0);
    if (words_pending == 0)
      finish_fail("case regs ended before CTRL.ENABLE could be cleared in mid-pair");
    reg_write(CTRL, control & ~32'h1);

    // The write reached clk some cycles before reg_ack rose, so 4 cycles cover any registered in_ready.
    wait_cycles(4);
    beats_before = beats_sent;
    wait_cycles(300);
    if (beats_sent != beats_before)
      report_error($sformatf("%0d beats accepted after CTRL.ENABLE was written to 0", beats_sent - beats_before));
    reg_expect(CTRL, '1, control & ~32'h1, "CTRL with ENABLE cleared");
    reg_write(CTRL, control);
    wait_case_done();
    finish_case(case_pairs);

    // long idle, then status and interrupt
    watch_progress = 0;
    wait_cycles(1200);
    reg_expect(STATUS, '1, 32'h3, "STATUS after a long idle");
    expect_irq(1, "CORE_RESET set and enabled after a long idle");
    reg_write(IRQ_ENABLE, 32'h4);
    expect_irq(0, "IRQ_ENABLE 0x4 with CORE_RESET set");
    reg_write(IRQ_ENABLE, 32'h2);
    expect_irq(1, "IRQ_ENABLE 0x2 with CORE_RESET set");
    reg_write(IRQ_ENABLE, 32'h0);
    expect_irq(0, "IRQ_ENABLE 0");
    reg_write(IRQ_ENABLE, 32'h6);
    expect_irq(1, "IRQ_ENABLE 0x6 with CORE_RESET set");
    wait_cycles(1200);
    reg_write(STATUS, 32'h2);
    reg_expect(STATUS, '1, 32'h1, "STATUS after clearing CORE_RESET");
    expect_irq(0, "CORE_RESET cleared");
    reg_expect(IRQ_ENABLE, '1, 32'h6, "IRQ_ENABLE after clearing CORE_RESET");

    // CORES while idle
    reg_write(CTRL, control ^ 32'h6);
    reg_expect(CTRL, '1, control ^ 32'h6, "CTRL after a CORES write while idle");
    reg_write(CTRL, control);
    reg_expect(CTRL, '1, control, "CTRL restored");
    reg_expect(PAIR_COUNT, '1, 32'(case_pairs), "PAIR_COUNT at the end");
  endtask

  task automatic run_reg_reset();
    logic [31:0] value;
    bit early_ack;
    bit pixels_idle_at_reset;
    string cut_outcomes;
    pixels_idle_at_reset = 0;
    load_case("regs");
    power_up();
    check_reset_values();
    configure(case_cores);
    start_traffic();
    wait (case_blocks > 0);
    reg_write(IRQ_ENABLE, 32'h2);
    reg_expect(IRQ_ENABLE, '1, 32'h2, "IRQ_ENABLE before reg_rst_n");

    // request held through reg_rst_n
    early_ack = 0;
    fork
      reg_read(VERSION, value);
      begin
        @(posedge reg_req);
        @(posedge reg_clk);
        #7.3;
        early_ack = (acks_this_request != 0);
        pixels_idle_at_reset = pixels_idle_at_reset || words_pending == 0;
        reg_rst_n = 0;
        repeat (6) @(posedge reg_clk);
        #11.9;
        reg_rst_n = 1;
      end
    join
    if (early_ack)
      report_error("reg_ack came within one reg_clk cycle, the request held through reg_rst_n was not exercised");
    if (value !== VERSION_VALUE)
      report_error($sformatf("read held through reg_rst_n returned %08h", value));

    // request dropped by reg_rst_n, then an access in the first cycle after it
    @(posedge reg_clk);
    reg_req <= 1;
    reg_we <= 1;
    reg_addr <= 6'(IRQ_ENABLE);
    reg_wdata <= 32'h4;
    repeat (2) @(posedge reg_clk);
    #5.1;
    pixels_idle_at_reset = pixels_idle_at_reset || words_pending == 0;

    // The host shares reg_rst_n here and drops its request with it.
    reg_rst_n = 0;
    reg_req = 0;
    repeat (5) @(posedge reg_clk);
    #9.7;
    reg_rst_n = 1;
    reg_read(IRQ_ENABLE, value);
    if (value !== 32'h2 && value !== 32'h4)
      report_error($sformatf("IRQ_ENABLE read %08h after a write cut by reg_rst_n, expected 2 or 4", value));

    // reg_rst_n at points across a write's handshake, each followed by a read in the first cycle
    // The offsets run from before the request reaches clk to after reg_ack, mostly in steps shorter than a clk period.
    cut_outcomes = "";
    foreach (CUT_OFFSETS[k]) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit acked;
      old_value = value;
      new_value = old_value ^ 32'h6;
      @(posedge reg_clk);
      reg_req <= 1;
      reg_we <= 1;
      reg_addr <= 6'(IRQ_ENABLE);
      reg_wdata <= new_value;
      #(CUT_OFFSETS[k]);
      acked = (acks_this_request != 0) && reg_req;
      pixels_idle_at_reset = pixels_idle_at_reset || words_pending == 0;
      reg_rst_n = 0;
      reg_req = 0;
      repeat (3) @(posedge reg_clk);
      #(4.1 + 2.3 * k);
      reg_rst_n = 1;
      reg_read(IRQ_ENABLE, value);
      if (acked && value !== new_value)
        report_error($sformatf("IRQ_ENABLE read %08h after an acknowledged write of %08h cut by reg_rst_n %0.1f ns after reg_req",
                               value, new_value, CUT_OFFSETS[k]));
      else if (value !== old_value && value !== new_value)
        report_error($sformatf("IRQ_ENABLE read %08h after a write of %08h cut by reg_rst_n %0.1f ns after reg_req, expected %08h or %08h",
                               value, new_value, CUT_OFFSETS[k], old_value, new_value));
      cut_outcomes = {cut_outcomes, value === new_value ? " done" : " dropped"};
    end
    $display("writes cut by reg_rst_n:%s", cut_outcomes);

    // registers kept
    reg_expect(CTRL, '1, 32'((case_cores - 1) << 1) | 32'h1, "CTRL after reg_rst_n");
    reg_expect(STATUS, 32'h6, 32'h2, "STATUS.CORE_RESET after reg_rst_n");
    reg_expect(VERSION, '1, VERSION_VALUE, "VERSION after reg_rst_n");
    reg_write(IRQ_ENABLE, 32'h2);
    expect_irq(1, "CORE_RESET enabled after reg_rst_n");
    reg_write(STATUS, 32'h2);
    reg_expect(STATUS, 32'h6, 32'h0, "STATUS after clearing CORE_RESET");
    expect_irq(0, "CORE_RESET cleared");
    if (pixels_idle_at_reset)
      report_error("pixel traffic of case regs had ended before a reg_rst_n pulse");
    wait_case_done();
    finish_case(case_pairs);
  endtask

  // rst_n for 40 cycles between cases
  task automatic reset_core_domain();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    traffic_on = 0;
    watch_progress = 0;
    case_loaded = 0;
    wait_cycles(40);
    #1.3;
    rst_n = 1;
  endtask

  // The first pair of core 0 alone, which starts as soon as it has arrived
  task automatic send_lone_pair(input string name);
    load_case(name);
    configure(case_cores);
    for (int c = 0; c < 4; c++)
      credit_cycle[c] = -1;
    pair_end_cycle = -1;
    last_core = 3;
    traffic_on = 1;
    wait (link_busy);
    traffic_on = 0;
    if (link_core != 0)
      finish_fail($sformatf("case %s: the lone pair came from core %0d", name, link_core));
    wait (pair_end_cycle >= 0);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    int sent_of_pair;
    int core_of_pair;
    longint credit_delay;
    longint release_edge;
    load_case("reset_pre");
    power_up();
    check_reset_values();
    configure(case_cores);
    reg_write(IRQ_ENABLE, 32'h6);
    reg_write(STATUS, 32'h2);
    reg_expect(STATUS, 32'h6, 32'h0, "STATUS after clearing CORE_RESET");
    expect_irq(0, "CORE_RESET cleared");
    start_traffic();

    // rst_n in mid-pair
    wait ((case_blocks >= 40 && link_busy && link_count >= 8 && link_count <= 40) || words_pending == 0);
    if (words_pending == 0)
      finish_fail("case reset_pre ended before rst_n could be asserted in mid-traffic");
    @(posedge clk);
    #(period_ns / 4.0);
    sent_of_pair = link_count;
    core_of_pair = link_core;
    rst_n = 0;
    traffic_on = 0;
    watch_progress = 0;
    case_loaded = 0;
    if (sent_of_pair < 1 || sent_of_pair > 51)
      report_error("rst_n was not asserted in mid-pair");
    $display("rst_n asserted with %0d of 52 beats of a pair from core %0d sent, %0d blocks checked",
             sent_of_pair, core_of_pair, case_blocks);
    wait_cycles(40);
    #1.3;
    rst_n = 1;

    // access in the first reg_clk cycle after release
    reg_read(STATUS, value);
    if (value[1] !== 1'b1)
      report_error($sformatf("STATUS %08h after rst_n: CORE_RESET not set", value));
    reg_expect(CTRL, '1, 32'h0, "CTRL after rst_n");
    reg_expect(IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after rst_n");
    reg_expect(PAIR_COUNT, '1, 32'h0, "PAIR_COUNT after rst_n");
    wait_cycles(100);
    for (int c = 0; c < 4; c++)
      if (credit_seen[c])
        report_error($sformatf("credit returned to core %0d after rst_n without CTRL.ENABLE", c));

    // request held through rst_n
    wait_cycles(1);
    #2.2;
    rst_n = 0;
    fork
      reg_read(VERSION, value);
      begin
        @(posedge reg_req);
        repeat (8) @(posedge reg_clk);
        #4.9;
        rst_n = 1;
      end
    join
    if (value !== VERSION_VALUE)
      report_error($sformatf("read held through rst_n returned %08h", value));

    // recovery
    reg_expect(STATUS, 32'h6, 32'h2, "STATUS.CORE_RESET after the second rst_n");
    reg_write(STATUS, 32'h2);
    reg_expect(STATUS, '1, 32'h1, "STATUS after clearing CORE_RESET");
    load_case("reset_post");
    configure(case_cores);
    start_traffic();
    wait_case_done();
    finish_case(case_pairs);

    // rst_n with the synchronizers bypassed, in the cycle in which a slot release is on its way
    // The pulse falls between two clock edges, so only the reset itself can clear that release.
    in_gap_percent = 0;
    out_mode = 0;
    random_arbiter = 0;
    reset_core_domain();
    send_lone_pair("small");
    wait (credit_cycle[0] >= 0);
    credit_delay = credit_cycle[0] - pair_end_cycle;
    wait_idle("lone pair of case small");
    if (picture_remaining[0] != 0)
      report_error($sformatf("lone pair of case small: %0d words of its picture never received",
                             picture_remaining[0]));
    $display("lone pair: credit %0d cycles after its last beat", credit_delay);

    reset_core_domain();
    reg_write(IRQ_ENABLE, 32'h6);
    send_lone_pair("small");
    release_edge = pair_end_cycle + credit_delay - 2;
    if (cycle > release_edge || credit_cycle[0] >= 0)
      finish_fail("the lone pair's credit came before rst_n could be placed in its release cycle");
    while (cycle <= release_edge) begin
      @(posedge clk);
      #(period_ns / 8.0);
    end
    test_mode = 1;
    #(period_ns / 16.0);
    rst_n = 0;
    clear_link();
    traffic_on = 0;
    watch_progress = 0;
    case_loaded = 0;
    #(period_ns / 8.0);
    rst_n = 1;
    $display("rst_n pulsed under test_mode after edge %0d, %0d blocks of the lone pair checked", release_edge,
             case_blocks);

    // Both synchronizers fill before test_mode falls, so no second reset follows.
    wait_cycles(16);
    test_mode = 0;
    reg_read(STATUS, value);
    if (value[1] !== 1'b1)
      report_error($sformatf("STATUS %08h after rst_n under test_mode: CORE_RESET not set", value));
    reg_expect(CTRL, '1, 32'h0, "CTRL after rst_n under test_mode");
    reg_expect(IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after rst_n under test_mode");
    wait_cycles(100);
    for (int c = 0; c < 4; c++)
      if (credit_seen[c])
        report_error($sformatf("credit returned to core %0d after rst_n under test_mode without CTRL.ENABLE", c));

    // recovery after the bypassed reset
    reg_write(STATUS, 32'h2);
    reg_expect(STATUS, '1, 32'h1, "STATUS after clearing CORE_RESET");
    in_gap_percent = 10;
    out_mode = 1;
    random_arbiter = 1;
    load_case("small");
    configure(case_cores);
    start_traffic();
    wait_case_done();
    finish_case(case_pairs);
  endtask

  task automatic run_core_change();
    int pairs_first;
    load_case("change_a");
    power_up();
    check_reset_values();
    configure(case_cores);
    start_traffic();
    wait_case_done();
    finish_case(case_pairs);
    pairs_first = case_pairs;

    load_case("change_b");
    reg_write(CTRL, 32'((case_cores - 1) << 1) | 32'h1);
    sequence_start = 1;
    reg_expect(CTRL, '1, 32'((case_cores - 1) << 1) | 32'h1, "CTRL after changing CORES while idle");
    start_traffic();
    wait_case_done();
    finish_case(pairs_first + case_pairs);
  endtask

  // rst_n across a register request
  // The host holds the request through the pulse. rst_n drops reg_ack, so a request that the host still holds
  // at the release, even one whose reg_ack had risen, is served once after it and sees the registers as rst_n
  // left them. One that the host had lowered was done before the reset and is not done again.
  task automatic cut_by_core_reset(input int k, inout string outcomes);
    logic [31:0] value;
    string kind;
    bit write;
    bit held;
    write = (k % 2) == 0;
    kind = "read";
    if (write)
      kind = "write";
    reg_write(CTRL, 32'h2);
    reg_write(IRQ_ENABLE, 32'h6);
    held = 0;
    fork
      reg_access(write, write ? IRQ_ENABLE : CTRL, 32'h4, value);
      begin
        @(posedge reg_req);
        #(CORE_CUT_OFFSETS[k]);
        rst_n = 0;
        clear_link();
        #(CORE_CUT_WIDTHS[k]);
        held = (reg_req === 1'b1);
        rst_n = 1;
      end
    join
    if (!write && value !== (held ? 32'h0 : 32'h2))
      report_error($sformatf("CTRL read %08h, cut by a %0.1f ns rst_n %0.1f ns after reg_req, expected %08h",
                             value, CORE_CUT_WIDTHS[k], CORE_CUT_OFFSETS[k], held ? 32'h0 : 32'h2));
    reg_expect(IRQ_ENABLE, '1, (write && held) ? 32'h4 : 32'h0,
               $sformatf("IRQ_ENABLE after a %s cut by rst_n %0.1f ns after reg_req", kind, CORE_CUT_OFFSETS[k]));
    reg_expect(CTRL, '1, 32'h0, "CTRL after rst_n");
    outcomes = {outcomes, held ? " after" : " before"};

    // request in the first reg_clk cycle after a release
    @(posedge reg_clk);
    #(4.0 + 4.3 * k);
    rst_n = 0;
    clear_link();
    #(CORE_CUT_WIDTHS[$size(CORE_CUT_WIDTHS) - 1 - k]);
    rst_n = 1;
    reg_expect(STATUS, '1, 32'h3, "STATUS in the first reg_clk cycle after rst_n");
    reg_expect(PAIR_COUNT, '1, 32'h0, "PAIR_COUNT after rst_n");
  endtask

  // reg_rst_n across a register request, in mid-traffic
  // Most requests are writes that the host drops with the pulse, each followed in the first reg_clk cycle
  // by a read of another register, which must not be answered from the cut write. Every fourth request is
  // a read that the host holds through the pulse.
  task automatic cut_by_register_reset(input int k, input logic [31:0] control, inout logic [31:0] enables,
                                       inout string outcomes);
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] first_expected;
    int first_address;
    real offset;
    real width;
    bit acked;
    offset = REG_CUT_FIRST + REG_CUT_STEP * k;
    width = REG_CUT_WIDTHS[k % $size(REG_CUT_WIDTHS)];
    if (words_pending == 0)
      report_error($sformatf("pixel traffic of case %s had ended before reg_rst_n cut %0d", case_name, k));

    // read held through the pulse
    if (k % 4 == 3) begin
      fork
        reg_read(CTRL, value);
        begin
          @(posedge reg_req);
          #(offset);
          reg_rst_n = 0;
          #(width);
          reg_rst_n = 1;
        end
      join
      if (value !== control)
        report_error($sformatf("CTRL read %08h, held through a %0.1f ns reg_rst_n %0.1f ns after reg_req, expected %08h",
                               value, width, offset, control));
      outcomes = {outcomes, " held"};
      return;
    end

    // write dropped with the pulse
    written = enables ^ 32'h4;
    @(posedge reg_clk);
    reg_req <= 1;
    reg_we <= 1;
    reg_addr <= 6'(IRQ_ENABLE);
    reg_wdata <= written;
    #(offset);
    acked = (acks_this_request != 0) && reg_req;
    reg_rst_n = 0;
    reg_req = 0;
    #(width);
    reg_rst_n = 1;
    first_address = (k % 2 == 0) ? VERSION : CTRL;
    first_expected = (k % 2 == 0) ? VERSION_VALUE : control;
    reg_read(first_address, value);
    if (value !== first_expected)
      report_error($sformatf("address %0d read %08h in the first reg_clk cycle after a %0.1f ns reg_rst_n %0.1f ns into a write, expected %08h",
                             first_address, value, width, offset, first_expected));
    reg_read(IRQ_ENABLE, value);
    if (acked && value !== written)
      report_error($sformatf("IRQ_ENABLE read %08h after an acknowledged write of %08h cut by reg_rst_n", value, written));
    else if (value !== enables && value !== written)
      report_error($sformatf("IRQ_ENABLE read %08h after a write of %08h cut by reg_rst_n, expected %08h or %08h",
                             value, written, enables, written));
    outcomes = {outcomes, value === written ? " done" : " dropped"};
    enables = value;
    if (reg_irq !== 1'b1)
      report_error("reg_irq fell with reg_rst_n while CORE_RESET was set and enabled");
  endtask

  function automatic bit outcomes_include(string outcomes, string word);
    for (int i = 0; i + word.len() <= outcomes.len(); i++)
      if (outcomes.substr(i, i + word.len() - 1) == word)
        return 1;
    return 0;
  endfunction

  // clk at the reference rate, as with the PLL bypassed
  task automatic run_reference_clock();
    logic [31:0] control;
    logic [31:0] enables;
    string outcomes;
    load_case("small");
    power_up();
    check_reset_values();
    $display("reference clock: clk %0.3f ns, reg_clk %0.3f ns", period_ns, 2.0 * REG_HALF_PERIOD);

    // CORE_RESET interrupt after power-up
    reg_write(IRQ_ENABLE, 32'h2);
    expect_irq(1, "CORE_RESET enabled after power-up");
    reg_write(STATUS, 32'h2);
    reg_expect(STATUS, '1, 32'h1, "STATUS after clearing CORE_RESET");
    expect_irq(0, "CORE_RESET cleared");

    // rst_n cuts
    outcomes = "";
    foreach (CORE_CUT_OFFSETS[k])
      cut_by_core_reset(k, outcomes);
    $display("requests cut by rst_n, done before or after it:%s", outcomes);
    if (!outcomes_include(outcomes, " before") || !outcomes_include(outcomes, " after"))
      report_error("the rst_n cuts did not span a register access");
    reg_write(IRQ_ENABLE, 32'h2);
    expect_irq(1, "CORE_RESET enabled after rst_n");

    // pair stream with reg_rst_n cuts
    configure(case_cores);
    control = 32'((case_cores - 1) << 1) | 32'h1;
    enables = 32'h2;
    start_traffic();
    wait (case_blocks > 0);
    outcomes = "";
    for (int k = 0; k < REG_CUTS; k++)
      cut_by_register_reset(k, control, enables, outcomes);
    $display("requests cut by reg_rst_n:%s", outcomes);
    if (!outcomes_include(outcomes, " done") || !outcomes_include(outcomes, " dropped"))
      report_error("the reg_rst_n cuts did not span a register write");
    reg_expect(STATUS, 32'h6, 32'h2, "STATUS.CORE_RESET after reg_rst_n");
    reg_write(STATUS, 32'h2);
    reg_expect(STATUS, 32'h6, 32'h0, "STATUS after clearing CORE_RESET");
    expect_irq(0, "CORE_RESET cleared after reg_rst_n");
    wait_case_done();
    finish_case(case_pairs);
  endtask

  // reset crossings
  // Accesses, restarts and the cycle of each reset fall come from the bound checkers. Without them, as on a
  // netlist, the checks that need these are left out.
  task automatic pulse_core_reset();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    clear_link();
    wait_cycles(4);
    #1.3;
    rst_n = 1;
  endtask

  // write dropped with a reset
  // The host lowers reg_req at the first reg_clk edge after the fall. After a short reg_rst_n that edge can
  // come after the release; the request is still not served again, because reg_hold_n is low by then.
  task automatic write_dropped_by_reset(input int address, input logic [31:0] data);
    @(posedge reg_clk);
    reg_req <= 1;
    reg_we <= 1;
    reg_addr <= 6'(address);
    reg_wdata <= data;
    if (address == CTRL && data[0])
      enable_requested = 1;
    wait (rst_n === 1'b0 || reg_rst_n === 1'b0);
    @(posedge reg_clk);
    reg_req <= 0;
  endtask

  // reset fall in the cycle aimed at
  // Edges are counted from reg_req: access is high after the second clk edge that follows the first reg_clk
  // edge, and finish after the second reg_clk edge that follows the fourth clk edge. Each count starts 1 ps
  // late, because an edge in the same time step still samples the old value.
  task automatic drop_reset_in_cycle(input bit core_cut, input real width);
    @(posedge reg_req);
    @(posedge reg_clk);
    #0.001;
    repeat (2) @(posedge clk);
    if (core_cut) begin
      repeat (2) @(posedge clk);
      #0.001;
      repeat (2) @(posedge reg_clk);
      #(2.0 * REG_HALF_PERIOD - CROSSING_LEAD);
      rst_n = 0;
      clear_link();
    end else begin
      #(period_ns - CROSSING_LEAD);
      reg_rst_n = 0;
    end
    #(width);
  endtask

  // one write cut by a reset
  task automatic cut_write(input bit core_cut, input bit held, input int address, input logic [31:0] old_value,
                           input logic [31:0] new_value, input real width);
    string what;
    string mode;
    string reset_name;
    logic [31:0] value;
    logic [31:0] expected;
    longint accesses_before;
    longint accesses_of_write;
    longint accesses_at_release;
    longint restarts_before;
    longint acks_at_release;
    int changes_before;
    bit landed;
    crossing_cuts++;
    mode = "dropped";
    if (held)
      mode = "held";
    reset_name = "reg_rst_n";
    if (core_cut)
      reset_name = "rst_n";
    what = $sformatf("%s write of %08h to address %0d cut by a %0.1f ns %s at %0.3f ns clk", mode, new_value, address,
                     width, reset_name, period_ns);

    // old value
    // A STATUS write clears the bits of new_value. CORE_RESET is set here for a reg_rst_n cut, any other bit
    // by the caller.
    if (address == STATUS) begin
      if (!core_cut && new_value[1])
        pulse_core_reset();
    end else begin
      reg_write(address, old_value);
      reg_expect(address, '1, old_value, {"before the ", what});
    end
    repeat (6) @(posedge reg_clk);
    accesses_before = accesses_taken;
    restarts_before = restart_pulses;
    changes_before = next_state_changes;
    cycle_aimed_at = 0;

    // cut
    fork
      if (held)
        reg_write(address, new_value);
      else
        write_dropped_by_reset(address, new_value);
      begin
        drop_reset_in_cycle(core_cut, width);
        if (core_cut && reg_req === 1'b1 && reg_addr == CTRL && reg_wdata[0])
          enable_requested = 1;
        accesses_at_release = accesses_taken;
        acks_at_release = acks_seen;
        if (core_cut)
          rst_n = 1;
        else
          reg_rst_n = 1;
      end
    join
    repeat (16) @(posedge reg_clk);
    if (design_watched && !cycle_aimed_at)
      report_error({core_cut ? "finish" : "access", " not high when the reset fell: ", what});

    // services after the release
    if (acks_seen - acks_at_release != longint'(held))
      report_error($sformatf("%0d acknowledges after the release, expected %0d: %s", acks_seen - acks_at_release,
                             held, what));
    if (design_watched && accesses_taken - accesses_at_release != longint'(held))
      report_error($sformatf("%0d accesses after the release, expected %0d: %s", accesses_taken - accesses_at_release,
                             held, what));

    // whole or not at all
    accesses_of_write = accesses_taken - accesses_before;
    reg_read(address, value);
    if (design_watched)
      landed = (accesses_of_write != 0);
    else
      landed = (address == STATUS) ? (value & new_value) == 32'h0 : value == new_value;
    if (address == STATUS)
      expected = (held || (landed && !core_cut)) ? 32'h0 : new_value;
    else if (core_cut)
      expected = held ? new_value : 32'h0;
    else
      expected = landed ? new_value : old_value;
    if (address == STATUS && (value & new_value) !== expected)
      report_error($sformatf("STATUS %08h after the %s, %0d accesses taken, expected %08h under mask %08h", value,
                             what, accesses_of_write, expected, new_value));
    else if (address != STATUS && value !== expected)
      report_error($sformatf("address %0d read %08h after the %s, %0d accesses taken, expected %08h", address, value,
                             what, accesses_of_write, expected));
    if (design_watched && address == CTRL && restart_pulses - restarts_before != longint'(landed))
      report_error($sformatf("%0d restart pulses with the %s, expected %0d", restart_pulses - restarts_before, what,
                             landed));
    if (next_state_changes != changes_before) begin
      report_error($sformatf("%0d next-state changes between clock edges with the %s", next_state_changes - changes_before,
                             what));
      crossing_changes += next_state_changes - changes_before;
    end
  endtask

  task automatic cut_writes(input bit core_cut);
    foreach (CROSSING_WIDTHS[w])
      for (int held = 0; held < 2; held++) begin
        cut_write(core_cut, held, CTRL, 32'h6, 32'h1, CROSSING_WIDTHS[w]);
        cut_write(core_cut, held, IRQ_ENABLE, 32'h0, 32'h6, CROSSING_WIDTHS[w]);
        cut_write(core_cut, held, STATUS, 32'h0, 32'h2, CROSSING_WIDTHS[w]);
      end
  endtask

  // reset crossing test
  // The host drives the port only at reg_clk edges here, so that the checkers see the design's own changes.
  task automatic run_reset_crossing();
    load_case("small");
    power_up();
    check_reset_values();
    next_state_checks_on = 1;
    if (!design_watched)
      $display("reset crossing: no next-state checker in the design, so accesses, restarts and next states go unchecked");

    // full rate
    $display("reset crossing: clk %0.3f ns", period_ns);
    cut_writes(0);
    cut_writes(1);

    // reference rate
    period_ns = REFERENCE_PERIOD;
    wait_cycles(4);
    $display("reset crossing: clk %0.3f ns", period_ns);
    cut_writes(0);
    cut_writes(1);
    $display("reset crossing: %0d writes cut, %0d accesses taken, %0d restart pulses, %0d next-state changes between edges",
             crossing_cuts, accesses_taken, restart_pulses, crossing_changes);
    next_state_checks_on = 0;

    // pair stream after the cuts
    reset_core_domain();
    load_case("small");
    configure(case_cores);
    start_traffic();
    wait_case_done();
    finish_case(case_pairs);
  endtask

  // reset releases
  // Latencies count reg_clk edges from the one at which the host raises reg_req, as the first, to the one at
  // which reg_ack rises. A host that samples at the edges sees it one edge later.
  function automatic int plain_latency_bound();
    return period_ns == REFERENCE_PERIOD ? 9 : 5;
  endfunction

  function automatic int release_latency_bound();
    return plain_latency_bound() + 2;
  endfunction

  task automatic raise_write(input int address, input logic [31:0] data);
    reg_req <= 1;
    reg_we <= 1;
    reg_addr <= 6'(address);
    reg_wdata <= data;
  endtask

  // access in the first reg_clk cycle after a release
  task automatic first_access(input bit write, input int address, input logic [31:0] data, input string what,
                              output logic [31:0] value);
    reg_access(write, address, data, value);
    if (ack_edges > release_latency_bound())
      report_error($sformatf("%s: reg_ack rose at edge %0d, bound %0d at %0.3f ns clk", what, ack_edges,
                             release_latency_bound(), period_ns));
    release_latency_worst = (ack_edges > release_latency_worst) ? ack_edges : release_latency_worst;
    release_accesses++;
  endtask

  task automatic expect_services(input longint acks_before, input longint accesses_before, input longint count,
                                 input string what);
    if (acks_seen - acks_before != count)
      report_error($sformatf("%0d acknowledges, expected %0d: %s", acks_seen - acks_before, count, what));
    if (design_watched && accesses_taken - accesses_before != count)
      report_error($sformatf("%0d accesses performed, expected %0d: %s", accesses_taken - accesses_before, count,
                             what));
  endtask

  task automatic plain_latency();
    logic [31:0] value;
    repeat (8) @(posedge reg_clk);
    reg_read(VERSION, value);
    if (ack_edges > plain_latency_bound())
      report_error($sformatf("plain read: reg_ack rose at edge %0d, documented %0d at %0.3f ns clk", ack_edges,
                             plain_latency_bound(), period_ns));
    $display("reset release: clk %0.3f ns, plain read acknowledged at edge %0d", period_ns, ack_edges);
  endtask

  // write raised while reg_rst_n is low and lowered before the release
  task automatic write_in_register_reset(input int address, input logic [31:0] old_value, input logic [31:0] data,
                                         input int edge_number);
    string what;
    logic [31:0] value;
    longint acks_before;
    longint accesses_before;
    what = $sformatf("write of %08h to address %0d raised at edge %0d after reg_rst_n fell, %0.3f ns clk", data,
                     address, edge_number, period_ns);
    if (address == STATUS)
      pulse_core_reset();
    else
      reg_write(address, old_value);
    repeat (4) @(posedge reg_clk);
    acks_before = acks_seen;
    accesses_before = accesses_taken;

    #(6.0 + 9.0 * edge_number);
    reg_rst_n = 0;
    repeat (edge_number) @(posedge reg_clk);
    raise_write(address, data);
    repeat (2) @(posedge reg_clk);
    reg_req <= 0;
    @(posedge reg_clk);
    #11.0;
    reg_rst_n = 1;
    repeat (12) @(posedge reg_clk);
    expect_services(acks_before, accesses_before, 0, what);

    // register unchanged
    reg_read(address, value);
    if (address == STATUS && value[1] !== 1'b1)
      report_error($sformatf("STATUS %08h after the %s: CORE_RESET cleared", value, what));
    else if (address != STATUS && value !== old_value)
      report_error($sformatf("address %0d read %08h after the %s, expected %08h", address, value, what, old_value));
  endtask

  // both resets low, released in the order given
  // The later release comes delay reg_clk cycles after the other. In mode 1 a write raised at the edge before the
  // later release is lowered at the next edge, and in mode 2 it is held over the release. In modes 0 and 1 a
  // request follows in the first reg_clk cycle after the release.
  task automatic release_both(input bit core_first, input int delay, input int mode);
    string what;
    string earlier;
    string later;
    string request_kind;
    logic [31:0] value;
    longint acks_before;
    longint accesses_before;
    longint accesses_at_release;
    int first_edge;
    int last_edge;
    int waited;
    realtime first_time;
    earlier = "reg_rst_n";
    later = "rst_n";
    if (core_first) begin
      earlier = "rst_n";
      later = "reg_rst_n";
    end
    request_kind = "no request before";
    if (mode == 1)
      request_kind = "request dropped before";
    else if (mode == 2)
      request_kind = "request held over";
    what = $sformatf("%s released %0d reg_clk cycles after %s, %s, %0.3f ns clk", later, delay, earlier, request_kind,
                     period_ns);
    repeat (4) @(posedge reg_clk);
    acks_before = acks_seen;
    accesses_before = accesses_taken;

    // falls
    #5.0;
    reg_rst_n = 0;
    #3.0;
    rst_n = 0;
    clear_link();

    // releases
    first_edge = 3;
    last_edge = first_edge + delay;
    for (int n = 1; n <= last_edge; n++) begin
      @(posedge reg_clk);
      if (mode != 0 && n == last_edge - 1)
        raise_write(IRQ_ENABLE, mode == 1 ? 32'h4 : 32'h6);
      if (mode == 1 && n == last_edge)
        reg_req <= 0;
      if (n == first_edge) begin
        #12.0;
        if (core_first)
          rst_n = 1;
        else
          reg_rst_n = 1;
      end
      if (n == last_edge) begin
        #((delay == 0) ? 2.0 : 14.0);
        if (core_first)
          reg_rst_n = 1;
        else
          rst_n = 1;
      end
    end
    accesses_at_release = accesses_taken;
    if (design_watched && accesses_at_release != accesses_before)
      report_error($sformatf("%0d accesses performed while a reset was low: %s", accesses_at_release - accesses_before,
                             what));

    // request after the release, or the held one served
    if (mode == 2) begin
      waited = 0;
      do begin
        @(posedge reg_clk);
        if (waited == 0)
          first_time = $realtime;
        waited++;
        if (waited > REG_TIMEOUT)
          finish_fail($sformatf("no reg_ack within %0d reg_clk cycles: %s", REG_TIMEOUT, what));
      end while (reg_ack !== 1'b1);
      reg_req <= 0;
      waited = edge_index(first_time, ack_rise_time);
      held_latency_worst = (waited > held_latency_worst) ? waited : held_latency_worst;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (waited > REG_TIMEOUT)
          finish_fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell: %s", REG_TIMEOUT, what));
      end while (reg_ack !== 1'b0);
    end else if (mode == 1) begin
      first_access(1, CTRL, 32'h6, what, value);
    end else begin
      first_access(0, VERSION, '0, what, value);
      if (value !== VERSION_VALUE)
        report_error($sformatf("VERSION read %08h: %s", value, what));
    end
    repeat (12) @(posedge reg_clk);
    expect_services(acks_before, accesses_before, 1, what);

    // values
    if (mode != 0) begin
      reg_read(IRQ_ENABLE, value);
      if (value !== (mode == 1 ? 32'h0 : 32'h6))
        report_error($sformatf("IRQ_ENABLE read %08h, expected %08h: %s", value, mode == 1 ? 32'h0 : 32'h6, what));
    end
    if (mode == 1) begin
      reg_read(CTRL, value);
      if (value !== 32'h6)
        report_error($sformatf("CTRL read %08h, expected 00000006: %s", value, what));
    end
  endtask

  // one reset alone, released at an offset from a reg_clk edge
  task automatic release_one(input bit core_cut, input real offset);
    string what;
    string reset_name;
    logic [31:0] value;
    reset_name = "reg_rst_n";
    if (core_cut)
      reset_name = "rst_n";
    what = $sformatf("first read after a %s released %0.1f ns after a reg_clk edge, %0.3f ns clk", reset_name, offset,
                     period_ns);
    repeat (4) @(posedge reg_clk);
    #7.0;
    if (core_cut) begin
      rst_n = 0;
      clear_link();
    end else begin
      reg_rst_n = 0;
    end
    repeat (3) @(posedge reg_clk);
    #(offset);
    if (core_cut)
      rst_n = 1;
    else
      reg_rst_n = 1;
    first_access(0, VERSION, '0, what, value);
    if (value !== VERSION_VALUE)
      report_error($sformatf("VERSION read %08h: %s", value, what));
  endtask

  // write in flight cut by reg_rst_n, then a read in the first reg_clk cycle after the release
  // The host lowers the write at the first edge after the fall, and every pulse spans that edge.
  task automatic write_cut_then_read(input real offset, input real width);
    string what;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    realtime fall_time;
    bit acked;
    what = $sformatf("read after a write cut by a %0.1f ns reg_rst_n %0.1f ns after reg_req, %0.3f ns clk", width,
                     offset, period_ns);
    reg_read(IRQ_ENABLE, old_value);
    new_value = old_value ^ 32'h4;
    repeat (4) @(posedge reg_clk);

    raise_write(IRQ_ENABLE, new_value);
    #(offset);
    acked = (acks_this_request != 0);
    reg_rst_n = 0;
    fall_time = $realtime;
    @(posedge reg_clk);
    reg_req <= 0;
    #(fall_time + width - $realtime);
    reg_rst_n = 1;
    first_access(0, VERSION, '0, what, value);
    if (value !== VERSION_VALUE)
      report_error($sformatf("VERSION read %08h: %s", value, what));

    // whole or not at all
    reg_read(IRQ_ENABLE, value);
    if (acked && value !== new_value)
      report_error($sformatf("IRQ_ENABLE read %08h after its write of %08h was acknowledged: %s", value, new_value,
                             what));
    else if (value !== old_value && value !== new_value)
      report_error($sformatf("IRQ_ENABLE read %08h, expected %08h or %08h: %s", value, old_value, new_value, what));
    flight_outcomes = {flight_outcomes, value === new_value ? " done" : " dropped"};
  endtask

  // read of STATUS cut by rst_n just before the edge that would acknowledge it
  // reg_rdata still holds the VERSION read when rst_n falls, and rst_n clears it.
  task automatic read_cut_by_core_reset();
    string what;
    logic [31:0] value;
    int changes_before;
    what = $sformatf("read of STATUS cut by rst_n at its acknowledge, %0.3f ns clk", period_ns);
    reg_expect(VERSION, '1, VERSION_VALUE, {"VERSION before the ", what});
    repeat (6) @(posedge reg_clk);
    changes_before = next_state_changes;
    cycle_aimed_at = 0;
    fork
      reg_read(STATUS, value);
      begin
        drop_reset_in_cycle(1, 0.0);
        #0.001;
        if (reg_rdata !== 32'h0)
          report_error($sformatf("reg_rdata %08h just after rst_n fell: %s", reg_rdata, what));
        repeat (3) begin
          @(posedge reg_clk);
          if (reg_rdata !== 32'h0)
            report_error($sformatf("reg_rdata %08h while rst_n is low: %s", reg_rdata, what));
        end
        #9.0;
        rst_n = 1;
      end
    join
    if (design_watched && !cycle_aimed_at)
      report_error({"finish not high when rst_n fell: ", what});
    if (value !== 32'h3)
      report_error($sformatf("STATUS read %08h after the release, expected 00000003: %s", value, what));
    if (next_state_changes != changes_before)
      report_error($sformatf("%0d next-state changes between clock edges: %s", next_state_changes - changes_before,
                             what));
  endtask

  // two requests near the end of a long reg_rst_n, then an access in the first reg_clk cycle after the release
  // The first request is held for held_cycles reg_clk cycles, the second for one, and the second is lowered lead
  // cycles before the release. The port takes neither, so the access after the release keeps its bound. A port
  // that loaded them would still be skipping both at the release, with no slot free for the access.
  task automatic requests_before_release(input int held_cycles, input int lead, input bit write);
    string what;
    logic [31:0] value;
    longint acks_before;
    longint accesses_before;
    int first_edge;
    what = $sformatf("%s after requests held %0d and 1 cycles in a %0d-cycle reg_rst_n, the second lowered %0d cycles before the release, %0.3f ns clk",
                     write ? "STATUS write" : "VERSION read", held_cycles, LONG_RESET_CYCLES, lead, period_ns);

    // old values
    if (write)
      pulse_core_reset();
    reg_write(IRQ_ENABLE, 32'h2);
    reg_write(CTRL, 32'h0);
    repeat (4) @(posedge reg_clk);
    acks_before = acks_seen;
    accesses_before = accesses_taken;

    // requests in the reset
    first_edge = LONG_RESET_CYCLES - held_cycles - 2 - lead;
    #7.0;
    reg_rst_n = 0;
    for (int n = 1; n <= LONG_RESET_CYCLES; n++) begin
      @(posedge reg_clk);
      if (n == first_edge)
        raise_write(IRQ_ENABLE, 32'h4);
      if (n == first_edge + held_cycles || n == first_edge + held_cycles + 2)
        reg_req <= 0;
      if (n == first_edge + held_cycles + 1)
        raise_write(CTRL, 32'h6);
    end
    #12.0;
    reg_rst_n = 1;

    // access after the release
    if (write) begin
      first_access(1, STATUS, 32'h2, what, value);
    end else begin
      first_access(0, VERSION, '0, what, value);
      if (value !== VERSION_VALUE)
        report_error($sformatf("VERSION read %08h: %s", value, what));
    end
    repeat (12) @(posedge reg_clk);
    expect_services(acks_before, accesses_before, 1, what);

    // values
    reg_read(IRQ_ENABLE, value);
    if (value !== 32'h2)
      report_error($sformatf("IRQ_ENABLE read %08h, expected 00000002: %s", value, what));
    reg_read(CTRL, value);
    if (value !== 32'h0)
      report_error($sformatf("CTRL read %08h, expected 00000000: %s", value, what));
    if (write) begin
      reg_read(STATUS, value);
      if (value[1] !== 1'b0)
        report_error($sformatf("STATUS read %08h, CORE_RESET not cleared: %s", value, what));
    end
  endtask

  // request over a short reg_rst_n pulse, then one in the first reg_clk cycle after the release
  // The host raises a write of IRQ_ENABLE or a read of VERSION at a reg_clk edge, and the pulse falls offset ns
  // after edge fall_edge, counting that one as the first. The host lowers that request 2 ps after the fall
  // (PULSE_LOWERED), so that the next-state checkers can tell its change from the reset's, or holds it over the
  // pulse (PULSE_HELD); in PULSE_IDLE it raises none. After the release it raises a read or write of CTRL at the
  // first reg_clk edge, or keeps the held request, whose edges then count from that edge.
  task automatic request_over_pulse(input int mode, input bit cut_write, input int fall_edge,
                                    input real offset, input real width, input bit next_write);
    string what;
    string cut_kind;
    string next_kind;
    logic [31:0] cut_enable;
    logic [31:0] next_control;
    logic [31:0] value;
    longint acks_before;
    longint acks_at_fall;
    longint accesses_before;
    longint accesses_at_fall;
    longint accesses_at_release;
    longint cut_before;
    longint cut_at_fall;
    longint cut_at_release;
    longint control_before;
    longint cut_count;
    longint control_count;
    int cut_address;
    int edges;
    int waited;
    bit acked;
    realtime first_time;
    cut_address = cut_write ? IRQ_ENABLE : VERSION;
    cut_enable = pulse_enable ^ 32'h6;
    next_control = pulse_control ^ 32'h6;
    cut_kind = "read of VERSION";
    if (cut_write)
      cut_kind = $sformatf("write of %08h to IRQ_ENABLE", cut_enable);
    next_kind = "read";
    if (next_write)
      next_kind = "write";
    if (mode == PULSE_IDLE)
      what = $sformatf("%s of CTRL after a %0.1f ns reg_rst_n %0.1f ns after a reg_clk edge on an idle port",
                       next_kind, width, offset);
    else if (mode == PULSE_LOWERED)
      what = $sformatf("%s of CTRL after a %0.1f ns reg_rst_n %0.1f ns after edge %0d of a %s, lowered at the fall",
                       next_kind, width, offset, fall_edge, cut_kind);
    else
      what = $sformatf("%s held over a %0.1f ns reg_rst_n %0.1f ns after its edge %0d", cut_kind, width, offset,
                       fall_edge);
    what = $sformatf("%s, %0.3f ns clk", what, period_ns);
    repeat (2) @(posedge reg_clk);
    acks_before = acks_seen;
    accesses_before = accesses_taken;
    cut_before = address_accesses[cut_address];
    control_before = address_accesses[CTRL];

    // request before the pulse
    @(posedge reg_clk);
    if (mode != PULSE_IDLE) begin
      if (cut_write) begin
        raise_write(IRQ_ENABLE, cut_enable);
      end else begin
        reg_req <= 1;
        reg_we <= 0;
        reg_addr <= 6'(VERSION);
        reg_wdata <= random_next();
      end
    end
    repeat (fall_edge - 1) @(posedge reg_clk);

    // pulse
    #(offset);
    acked = (mode != PULSE_IDLE) && (acks_this_request != 0);
    accesses_at_fall = accesses_taken;
    cut_at_fall = address_accesses[cut_address];
    reg_rst_n = 0;
    #0.002;
    acks_at_fall = acks_seen;
    if (reg_ack !== 1'b0)
      report_error($sformatf("reg_ack is %b 2 ps after reg_rst_n fell: %s", reg_ack, what));
    if (mode == PULSE_LOWERED) begin
      host_drive_time = $realtime;
      reg_req = 0;
    end
    #(width - 0.002);
    if (reg_ack !== 1'b0)
      report_error($sformatf("reg_ack is %b at the end of reg_rst_n: %s", reg_ack, what));
    accesses_at_release = accesses_taken;
    cut_at_release = address_accesses[cut_address];
    reg_rst_n = 1;
    if (design_watched && accesses_at_release - accesses_at_fall != cut_at_release - cut_at_fall)
      report_error($sformatf("%0d accesses performed while reg_rst_n was low, %0d of them the request in progress: %s",
                             accesses_at_release - accesses_at_fall, cut_at_release - cut_at_fall, what));

    // request after the release, or the held one served
    if (mode == PULSE_HELD) begin
      waited = 0;
      do begin
        @(posedge reg_clk);
        if (waited == 0)
          first_time = $realtime;
        waited++;
        if (waited > REG_TIMEOUT)
          finish_fail($sformatf("no reg_ack within %0d reg_clk cycles: %s", REG_TIMEOUT, what));
      end while (reg_ack !== 1'b1);
      value = reg_rdata;
      reg_req <= 0;
      edges = edge_index(first_time, ack_rise_time);
      if (edges > release_latency_bound())
        report_error($sformatf("%s: reg_ack rose at edge %0d after the release, bound %0d at %0.3f ns clk", what, edges,
                               release_latency_bound(), period_ns));
      if (!cut_write && value !== VERSION_VALUE)
        report_error($sformatf("VERSION read %08h: %s", value, what));
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (waited > REG_TIMEOUT)
          finish_fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell: %s", REG_TIMEOUT, what));
      end while (reg_ack !== 1'b0);
    end else begin
      first_access(next_write, CTRL, next_control, what, value);
      edges = ack_edges;
      if (!next_write && value !== pulse_control)
        report_error($sformatf("CTRL read %08h, expected %08h: %s", value, pulse_control, what));
    end
    pulse_requests++;
    if (edges > pulse_latency_worst[mode]) begin
      pulse_latency_worst[mode] = edges;
      pulse_worst_case[mode] = what;
    end
    repeat (12) @(posedge reg_clk);

    // services
    // The request after the pulse, or the held one, is acknowledged once. A cut request is not acknowledged after
    // the fall and is performed at most once; a held one may be performed before the pulse and is served once
    // after the release.
    if (acks_seen - acks_at_fall != 1)
      report_error($sformatf("%0d acknowledges after reg_rst_n fell, expected 1: %s", acks_seen - acks_at_fall, what));
    if (mode == PULSE_IDLE && acks_at_fall != acks_before)
      report_error($sformatf("%0d acknowledges before reg_rst_n fell on an idle port: %s", acks_at_fall - acks_before,
                             what));
    cut_count = address_accesses[cut_address] - cut_before;
    control_count = address_accesses[CTRL] - control_before;
    if (design_watched) begin
      if (mode == PULSE_IDLE && cut_count != 0)
        report_error($sformatf("%0d accesses to address %0d with no request to it: %s", cut_count, cut_address, what));
      if (mode == PULSE_LOWERED && cut_count > 1)
        report_error($sformatf("%0d accesses for the %s cut by reg_rst_n, expected at most 1: %s", cut_count, cut_kind,
                               what));
      if (mode == PULSE_LOWERED && acked && cut_count != 1)
        report_error($sformatf("%0d accesses for the %s acknowledged before reg_rst_n fell: %s", cut_count, cut_kind,
                               what));
      if (mode == PULSE_HELD && (cut_count < 1 || cut_count > 2 || address_accesses[cut_address] == cut_at_release))
        report_error($sformatf("%0d accesses for the held request, %0d after the release, expected 1 or 2 with 1 after: %s",
                               cut_count, address_accesses[cut_address] - cut_at_release, what));
      if (control_count != longint'(mode != PULSE_HELD))
        report_error($sformatf("%0d accesses to CTRL, expected %0d: %s", control_count, mode != PULSE_HELD, what));
      if (accesses_taken - accesses_before != cut_count + control_count)
        report_error($sformatf("%0d accesses, %0d of them to address %0d or CTRL: %s", accesses_taken - accesses_before,
                               cut_count + control_count, cut_address, what));
    end

    // whole or not at all
    if (cut_write && mode != PULSE_IDLE) begin
      reg_read(IRQ_ENABLE, value);
      if ((mode == PULSE_HELD || acked) && value !== cut_enable)
        report_error($sformatf("IRQ_ENABLE read %08h after its write of %08h was held or acknowledged: %s", value,
                               cut_enable, what));
      else if (value !== pulse_enable && value !== cut_enable)
        report_error($sformatf("IRQ_ENABLE read %08h, expected %08h or %08h: %s", value, pulse_enable, cut_enable,
                               what));
      else if (design_watched && (value === cut_enable) != (cut_count != 0))
        report_error($sformatf("IRQ_ENABLE read %08h with %0d accesses of its write: %s", value, cut_count, what));
      pulse_enable = value;
    end
    if (next_write && mode != PULSE_HELD) begin
      reg_read(CTRL, value);
      if (value !== next_control)
        report_error($sformatf("CTRL read %08h, expected %08h: %s", value, next_control, what));
      pulse_control = value;
    end
  endtask

  // Every pulse position and width, with the request before it raised one to six edges earlier. Held requests
  // come last, so that a miss among them stops the run after the others.
  task automatic short_pulses();
    int cases;
    int held;
    cases = $size(PULSE_WIDTHS) * $size(PULSE_OFFSETS) * (4 * PULSE_FALL_EDGES + 1);
    cycle_budget += longint'(80.0 * cases * 2.0 * REG_HALF_PERIOD / period_ns);
    pulse_requests = 0;
    pulse_latency_worst = '{0, 0, 0};
    pulse_worst_case = '{"", "", ""};
    reg_read(CTRL, pulse_control);
    reg_read(IRQ_ENABLE, pulse_enable);

    // request lowered at the fall, or none
    foreach (PULSE_WIDTHS[w])
      foreach (PULSE_OFFSETS[k]) begin
        request_over_pulse(PULSE_IDLE, 0, 1, PULSE_OFFSETS[k], PULSE_WIDTHS[w], k % 2);
        for (int fall_edge = 1; fall_edge <= PULSE_FALL_EDGES; fall_edge++)
          for (int cut_write = 1; cut_write >= 0; cut_write--)
            request_over_pulse(PULSE_LOWERED, cut_write, fall_edge, PULSE_OFFSETS[k], PULSE_WIDTHS[w],
                               (fall_edge + cut_write) % 2 == 0);
      end
    $display("reset release: clk %0.3f ns, %0d requests after reg_rst_n pulses of 10 to 30 ns, latest acknowledge at edge %0d with no request before, %0d with one lowered at the fall (bound %0d)",
             period_ns, pulse_requests, pulse_latency_worst[PULSE_IDLE], pulse_latency_worst[PULSE_LOWERED],
             release_latency_bound());
    $display("reset release: clk %0.3f ns, latest at edge %0d: %s", period_ns, pulse_latency_worst[PULSE_IDLE],
             pulse_worst_case[PULSE_IDLE]);
    $display("reset release: clk %0.3f ns, latest at edge %0d: %s", period_ns, pulse_latency_worst[PULSE_LOWERED],
             pulse_worst_case[PULSE_LOWERED]);

    // request held over the pulse
    held = pulse_requests;
    foreach (PULSE_WIDTHS[w])
      foreach (PULSE_OFFSETS[k])
        for (int fall_edge = 1; fall_edge <= PULSE_FALL_EDGES; fall_edge++)
          for (int cut_write = 1; cut_write >= 0; cut_write--)
            request_over_pulse(PULSE_HELD, cut_write, fall_edge, PULSE_OFFSETS[k], PULSE_WIDTHS[w], 0);
    $display("reset release: clk %0.3f ns, %0d requests held over reg_rst_n pulses of 10 to 30 ns, latest acknowledge at edge %0d after the release (bound %0d)",
             period_ns, pulse_requests - held, pulse_latency_worst[PULSE_HELD], release_latency_bound());
    $display("reset release: clk %0.3f ns, latest at edge %0d: %s", period_ns, pulse_latency_worst[PULSE_HELD],
             pulse_worst_case[PULSE_HELD]);
  endtask

  task automatic reset_releases();
    release_latency_worst = 0;
    held_latency_worst = 0;
    release_accesses = 0;
    $display("reset release: clk %0.3f ns", period_ns);
    plain_latency();

    // requests while reg_rst_n is low
    for (int k = 1; k <= 3; k++) begin
      write_in_register_reset(IRQ_ENABLE, 32'h2, 32'h4, k);
      write_in_register_reset(CTRL, 32'h0, 32'h6, k);
      write_in_register_reset(STATUS, 32'h0, 32'h2, k);
    end

    // both resets low
    for (int delay = 0; delay <= 3; delay++)
      for (int mode = 0; mode <= 2; mode++) begin
        release_both(1, delay, mode);
        release_both(0, delay, mode);
      end

    // requests near the end of a long reg_rst_n
    foreach (LONG_RESET_HOLDS[h])
      for (int lead = 0; lead <= 3; lead++) begin
        requests_before_release(LONG_RESET_HOLDS[h], lead, 0);
        requests_before_release(LONG_RESET_HOLDS[h], lead, 1);
      end

    // each reset alone
    foreach (RELEASE_OFFSETS[k]) begin
      release_one(0, RELEASE_OFFSETS[k]);
      release_one(1, RELEASE_OFFSETS[k]);
    end

    // write in flight
    flight_outcomes = "";
    foreach (FLIGHT_WIDTHS[w])
      foreach (FLIGHT_OFFSETS[k])
        write_cut_then_read(FLIGHT_OFFSETS[k], FLIGHT_WIDTHS[w]);
    $display("reset release: writes cut by reg_rst_n:%s", flight_outcomes);

    read_cut_by_core_reset();
    $display("reset release: clk %0.3f ns, %0d first accesses after a release, latest acknowledge at edge %0d (bound %0d), held requests served within %0d edges",
             period_ns, release_accesses, release_latency_worst, release_latency_bound(), held_latency_worst);

    // short reg_rst_n pulses
    short_pulses();
  endtask

  // reset release test
  // The host drives the port only at reg_clk edges, as in the reset crossing test.
  task automatic run_reset_release();
    load_case("small");
    power_up();
    check_reset_values();
    next_state_checks_on = 1;
    reset_releases();
    period_ns = REFERENCE_PERIOD;
    wait_cycles(4);
    reset_releases();
    next_state_checks_on = 0;
    $display("reset release: %0d next-state changes between edges", next_state_changes);

    // pair stream after the releases
    reset_core_domain();
    load_case("small");
    configure(case_cores);
    start_traffic();
    wait_case_done();
    finish_case(case_pairs);
  endtask

  // run selection
  // A run may name several tests, separated by commas, which follow one another from power-up in one
  // simulation. Each starts with its own clock period, link and egress settings and random numbers.
  task automatic run_test(input string name);
    int seed;
    test_name = name;
    random_state = 32'h2545F491;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) ^ 32'h2545F491;
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state ^ (32'(test_name.getc(i)) << (i % 24));
    if (random_state == 0)
      random_state = 1;
    period_ns = test_period(name);
    in_gap_percent = 0;
    random_arbiter = 0;
    out_mode = 0;
    out_ready_percent = 100;
    rst_n = 1;
    reg_rst_n = 1;
    case (test_name)
      "workload": begin
        out_mode = 0;
        run_workload();
      end
      "cores1": begin
        out_mode = 1;
        out_ready_percent = 90;
        random_arbiter = 1;
        run_plain("cores1");
      end
      "cores2": begin
        in_gap_percent = 20;
        random_arbiter = 1;
        run_plain("cores2");
      end
      "cores3": begin
        in_gap_percent = 10;
        out_mode = 1;
        out_ready_percent = 80;
        random_arbiter = 1;
        run_plain("cores3");
      end
      "boundary": begin
        out_mode = 1;
        out_ready_percent = 95;
        run_plain("boundary");
      end
      "backpressure": begin
        out_mode = 2;
        random_arbiter = 1;
        run_plain("backpressure");
      end
      "core_reset": begin
        in_gap_percent = 10;
        out_mode = 1;
        out_ready_percent = 85;
        random_arbiter = 1;
        run_core_reset();
      end
      "reg_reset": begin
        in_gap_percent = 30;
        out_mode = 1;
        out_ready_percent = 35;
        random_arbiter = 1;
        run_reg_reset();
      end
      "regs": begin
        in_gap_percent = 5;
        out_mode = 1;
        out_ready_percent = 90;
        random_arbiter = 1;
        run_regs();
      end
      "core_change": begin
        in_gap_percent = 10;
        out_mode = 1;
        out_ready_percent = 85;
        random_arbiter = 1;
        run_core_change();
      end
      "mixed": begin
        in_gap_percent = 25;
        out_mode = 1;
        out_ready_percent = 70;
        random_arbiter = 1;
        run_plain("mixed");
      end
      "small": begin
        in_gap_percent = 30;
        out_mode = 1;
        out_ready_percent = 60;
        random_arbiter = 1;
        run_plain("small");
      end
      "reference_clock": begin
        in_gap_percent = 30;
        out_mode = 1;
        out_ready_percent = 30;
        random_arbiter = 1;
        run_reference_clock();
      end
      "reset_crossing": begin
        in_gap_percent = 10;
        out_mode = 1;
        out_ready_percent = 80;
        random_arbiter = 1;
        run_reset_crossing();
      end
      "reset_release": begin
        in_gap_percent = 10;
        out_mode = 1;
        out_ready_percent = 80;
        random_arbiter = 1;
        run_reset_release();
      end
      default: finish_fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  initial begin
    string names;
    string tests [$];
    if (!$value$plusargs("test=%s", names))
      names = "";
    split_tests(names, tests);
    foreach (tests[t])
      run_test(tests[t]);
    test_name = names;
    end_run();
  end
endmodule

// next-state watch of one flip-flop
// A change of its D input needs a rising clock edge or an active clear in the same time step. The verdict
// waits 1 ps, so that either counts in whatever order the simulator ran them. A change in the time step in
// which the host drove the port between edges is the host's own, and the bench keeps that step apart from any
// reset edge.
module dbf_next_state_watch #(
  parameter int WIDTH = 1
) (
  input logic             clock,
  input logic             clear_n,
  input logic [WIDTH-1:0] next
);
  timeunit 1ns;
  timeprecision 1ps;

  realtime rise_time = -1.0;
  realtime clear_time = -1.0;
  realtime change_time;
  bit cleared;
  int changes = 0;

  always @(posedge clock)
    rise_time = $realtime;

  always @(negedge clear_n)
    clear_time = $realtime;

  always @(next) begin
    change_time = $realtime;
    cleared = (clear_n !== 1'b1);
    #0.001;
    if (dbf_tb.next_state_checks_on && !cleared && clear_n === 1'b1 && rise_time != change_time
        && clear_time != change_time && dbf_tb.host_drive_time != change_time) begin
      changes++;
      dbf_tb.next_state_changes++;
      if (changes <= 5)
        $display("ERROR at %0.3f ns: D input of %m changed with no rising edge of its clock and its clear inactive",
                 change_time);
    end
  end
endmodule

// register block checker
module dbf_regs_next_state_check (
  input logic        clk,
  input logic        rst_n,
  input logic        access,
  input logic        we,
  input logic [5:0]  addr,
  input logic [2:0]  wdata,
  input logic [31:0] read_value,
  input logic [31:0] rdata,
  input logic        idle,
  input logic        enable,
  input logic [1:0]  cores,
  input logic        restart,
  input logic [2:1]  irq_enable,
  input logic        core_reset_clear
);
  timeunit 1ns;
  timeprecision 1ps;

  logic ctrl_write;
  logic irq_enable_write;
  logic cores_change;

  // Write decode
  assign ctrl_write = access && we && addr == 6'd0;
  assign irq_enable_write = access && we && addr == 6'd2;
  assign cores_change = ctrl_write && idle && wdata[2:1] != cores;

  dbf_next_state_watch u_enable (.clock(clk), .clear_n(rst_n), .next(ctrl_write ? wdata[0] : enable));
  dbf_next_state_watch #(.WIDTH(2)) u_cores (.clock(clk), .clear_n(rst_n), .next(cores_change ? wdata[2:1] : cores));
  dbf_next_state_watch u_restart (.clock(clk), .clear_n(rst_n), .next(cores_change));
  dbf_next_state_watch #(.WIDTH(2)) u_irq_enable (
    .clock(clk), .clear_n(rst_n), .next(irq_enable_write ? wdata[2:1] : irq_enable));
  dbf_next_state_watch u_core_reset_clear (
    .clock(clk), .clear_n(rst_n), .next(access ? (we && addr == 6'd1 && wdata[1]) : core_reset_clear));
  dbf_next_state_watch u_done (.clock(clk), .clear_n(rst_n), .next(access));
  dbf_next_state_watch #(.WIDTH(32)) u_rdata (.clock(clk), .clear_n(rst_n), .next(access ? read_value : rdata));

  // Accesses and restarts
  always @(posedge clk) begin
    if (access === 1'b1) begin
      dbf_tb.accesses_taken++;
      dbf_tb.address_accesses[addr]++;
    end
    if (restart === 1'b1)
      dbf_tb.restart_pulses++;
  end
endmodule

// register port checker
// Every reg_clk flip-flop of the port that a reset leaves alone is watched under that reset, and the clk side's
// handshake under rst_n. Synchronizer stages are not watched.
module dbf_regport_next_state_check (
  input logic             reg_clk,
  input logic             clk,
  input logic             reg_rst_n,
  input logic             rst_n,
  input logic             core_reset_n,
  input logic             ack_reset_n,
  input logic             rst_n_sync,
  input logic             reg_open,
  input logic             reg_hold_n,
  input logic             reg_hold_last_n,
  input logic             reg_req,
  input logic             reg_we,
  input logic [5:0]       reg_addr,
  input logic [31:0]      reg_wdata,
  input logic [1:0]       done_seen,
  input logic             slot,
  input logic             loaded,
  input logic [1:0]       request,
  input logic [1:0]       go,
  input logic [1:0]       abandoned,
  input logic [1:0]       dropped,
  input logic             acked,
  input logic             reg_ack,
  input logic [1:0]       held_we,
  input logic [1:0][5:0]  held_addr,
  input logic [1:0][2:0]  held_wdata,
  input logic [31:0]      rdata,
  input logic [31:0]      reg_rdata,
  input logic             core_reset,
  input logic [1:0]       request_seen,
  input logic [1:0]       go_seen,
  input logic [1:0]       drop_seen,
  input logic [1:0]       request_taken,
  input logic [1:0]       done_level,
  input logic [1:0]       clear_level,
  input logic             turn,
  input logic             done_slot,
  input logic             done,
  input logic             core_reset_clear
);
  timeunit 1ns;
  timeprecision 1ps;

  logic            current;
  logic            current_next;
  logic            load;
  logic            acknowledge;
  logic            acked_next;
  logic            reg_hold_fall;
  logic [1:0]      idle_slot;
  logic [1:0]      free_slot;
  logic [1:0]      finish;
  logic [1:0]      request_next;
  logic [1:0]      abandoned_next;
  logic [1:0]      dropped_next;
  logic [1:0]      go_next;
  logic [1:0]      held_we_next;
  logic [1:0][5:0] held_addr_next;
  logic [1:0][2:0] held_wdata_next;
  logic            access;
  logic            skip;
  logic [1:0]      request_taken_next;
  logic [1:0]      done_level_next;
  logic [1:0]      clear_level_next;

  initial dbf_tb.design_watched = 1;

  // reg_clk side
  assign current = !slot;
  assign idle_slot = ~request & ~done_seen;
  assign free_slot = idle_slot | dropped;
  assign load = reg_req && reg_open && !acked && idle_slot[slot] && free_slot[current];
  assign finish = request & done_seen;
  assign acknowledge = finish[current] && reg_req && reg_hold_n && !abandoned[current];
  assign current_next = load ? slot : current;
  assign acked_next = (acknowledge || !reg_req || !reg_hold_n) ? acknowledge : acked;
  assign reg_hold_fall = reg_hold_last_n && !reg_hold_n;
  assign dropped_next = (dropped | (abandoned_next & ~abandoned) | (finish & ~({1'b0, acknowledge} << current))
                         | ({2{reg_hold_fall}} & ~request & done_seen))
                        & ~({1'b0, load} << slot);

  always_comb begin
    held_we_next = held_we;
    held_addr_next = held_addr;
    held_wdata_next = held_wdata;
    if (load) begin
      held_we_next[slot] = reg_we;
      held_addr_next[slot] = reg_addr;
      held_wdata_next[slot] = reg_wdata[2:0];
    end
    for (int s = 0; s < 2; s++) begin
      request_next[s] = (load && slot == 1'(s)) || (request[s] && !finish[s]);
      abandoned_next[s] = abandoned[s];
      if ((load && slot == 1'(s)) || finish[s])
        abandoned_next[s] = 1'b0;
      else if (request[s] && current == 1'(s) && (!reg_req || (reg_hold_fall && !loaded)))
        abandoned_next[s] = 1'b1;
      go_next[s] = request_next[s] && (go[s] || (current_next == 1'(s) && reg_req && !abandoned_next[s]));
    end
  end

  dbf_next_state_watch u_slot (.clock(reg_clk), .clear_n(core_reset_n), .next(load ? !slot : slot));
  dbf_next_state_watch u_loaded (.clock(reg_clk), .clear_n(core_reset_n), .next(load));
  dbf_next_state_watch #(.WIDTH(2)) u_request (.clock(reg_clk), .clear_n(core_reset_n), .next(request_next));
  dbf_next_state_watch #(.WIDTH(2)) u_abandoned (.clock(reg_clk), .clear_n(core_reset_n), .next(abandoned_next));
  dbf_next_state_watch #(.WIDTH(2)) u_dropped (.clock(reg_clk), .clear_n(core_reset_n), .next(dropped_next));
  dbf_next_state_watch u_acked (.clock(reg_clk), .clear_n(core_reset_n), .next(acked_next));
  dbf_next_state_watch #(.WIDTH(20)) u_held (
    .clock(reg_clk), .clear_n(core_reset_n), .next({held_we_next, held_addr_next, held_wdata_next}));
  dbf_next_state_watch #(.WIDTH(32)) u_reg_rdata (
    .clock(reg_clk), .clear_n(core_reset_n), .next((acknowledge && !held_we[current]) ? rdata : reg_rdata));
  dbf_next_state_watch u_core_reset (
    .clock(reg_clk), .clear_n(core_reset_n), .next(|(finish & clear_level) ? 1'b0 : core_reset));
  dbf_next_state_watch u_reg_hold_last_n (.clock(reg_clk), .clear_n(core_reset_n), .next(reg_hold_n));
  dbf_next_state_watch #(.WIDTH(2)) u_go (.clock(reg_clk), .clear_n(ack_reset_n), .next(go_next));
  dbf_next_state_watch u_reg_ack (.clock(reg_clk), .clear_n(ack_reset_n), .next(acked_next));

  // clk side
  assign access = request_seen[turn] && go_seen[turn] && !request_taken[turn];
  assign skip = request_seen[turn] && drop_seen[turn] && !go_seen[turn] && !request_taken[turn];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      request_taken_next[s] = request_seen[s] && (request_taken[s] || ((access || skip) && turn == 1'(s)));
      done_level_next[s] = request_seen[s]
                           && (done_level[s] || (skip && turn == 1'(s)) || (done && done_slot == 1'(s)));
      clear_level_next[s] = request_seen[s]
                            && (clear_level[s] || (done && done_slot == 1'(s) && core_reset_clear));
    end
  end

  dbf_next_state_watch u_turn (.clock(clk), .clear_n(rst_n_sync), .next((access || skip) ? !turn : turn));
  dbf_next_state_watch u_done_slot (.clock(clk), .clear_n(rst_n_sync), .next(access ? turn : done_slot));
  dbf_next_state_watch #(.WIDTH(2)) u_request_taken (
    .clock(clk), .clear_n(rst_n_sync), .next(request_taken_next));
  dbf_next_state_watch #(.WIDTH(2)) u_done_level (.clock(clk), .clear_n(rst_n_sync), .next(done_level_next));
  dbf_next_state_watch #(.WIDTH(2)) u_clear_level (.clock(clk), .clear_n(rst_n_sync), .next(clear_level_next));

  // Cycle of each reset fall
  always @(negedge reg_rst_n)
    dbf_tb.cycle_aimed_at = access;

  always @(negedge rst_n)
    dbf_tb.cycle_aimed_at = finish[current];
endmodule

// Checkers bound only where NEXT_STATE_CHECK is defined, in a run of the simulator by hand:
// the sign-off's bench must not reach inside the design, and a netlist has neither module.
`ifdef NEXT_STATE_CHECK
bind dbf_regs dbf_regs_next_state_check u_next_state_check (
  .clk(clk), .rst_n(rst_n), .access(access), .we(we), .addr(addr), .wdata(wdata), .read_value(read_value),
  .rdata(rdata), .idle(idle), .enable(enable), .cores(cores), .restart(restart), .irq_enable(irq_enable),
  .core_reset_clear(core_reset_clear)
);

bind dbf_regport dbf_regport_next_state_check u_next_state_check (
  .reg_clk(reg_clk), .clk(clk), .reg_rst_n(reg_rst_n), .rst_n(rst_n), .core_reset_n(core_reset_n),
  .ack_reset_n(ack_reset_n), .rst_n_sync(rst_n_sync), .reg_open(reg_open), .reg_hold_n(reg_hold_n),
  .reg_hold_last_n(reg_hold_last_n), .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr),
  .reg_wdata(reg_wdata), .done_seen(done_seen), .slot(slot), .loaded(loaded), .request(request), .go(go),
  .abandoned(abandoned), .dropped(dropped), .acked(acked), .reg_ack(reg_ack), .held_we(held_we),
  .held_addr(held_addr), .held_wdata(held_wdata), .rdata(rdata), .reg_rdata(reg_rdata), .core_reset(core_reset),
  .request_seen(request_seen), .go_seen(go_seen), .drop_seen(drop_seen), .request_taken(request_taken),
  .done_level(done_level), .clear_level(clear_level), .turn(turn), .done_slot(done_slot), .done(done),
  .core_reset_clear(core_reset_clear)
);
`endif
