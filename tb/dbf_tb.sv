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
  initial begin
    clk = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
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

  // A request held through reg_rst_n is acknowledged again after the release, so it counts as new.
  always @(negedge reg_rst_n) begin
    acks_this_request = 0;
    last_read_valid = 0;
  end

  always @(posedge reg_ack) begin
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
  end

  // register port driver
  task automatic reg_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] value);
    int waited;
    @(posedge reg_clk);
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

  // run selection
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) ^ 32'h2545F491;
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state ^ (32'(test_name.getc(i)) << (i % 24));
    if (random_state == 0)
      random_state = 1;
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
        out_ready_percent = 50;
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
      default: finish_fail($sformatf("unknown test '%s'", test_name));
    endcase
    end_run();
  end
endmodule
