// Control outputs of the layout netlist after both resets, from an unknown start state
module dbf_reset_x_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam real CLK_HALF_PERIOD = 3.7035;
  localparam real REG_HALF_PERIOD = 18.5185;
  localparam real REG_PHASE = 3.3;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 400;
  localparam int REG_TIMEOUT = 64;
  localparam int VERSION = 4;
  localparam logic [31:0] VERSION_VALUE = 32'h0DBF0100;
  localparam int CONTROLS = 8;
  localparam int REPORT_LIMIT = 10;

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

  // Control outputs
  // Data outputs (out_data and its tags, reg_rdata) may be unknown while their valid or acknowledge is low.
  function automatic logic [CONTROLS-1:0] controls();
    return {in_ready, in_credit, out_valid, reg_ack, reg_irq};
  endfunction

  function automatic string control_name(int index);
    case (index)
      7: return "in_ready";
      6: return "in_credit[3]";
      5: return "in_credit[2]";
      4: return "in_credit[1]";
      3: return "in_credit[0]";
      2: return "out_valid";
      1: return "reg_ack";
      default: return "reg_irq";
    endcase
  endfunction

  // Clocks, running from the start
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_PERIOD) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE);
    forever #(REG_HALF_PERIOD) reg_clk = ~reg_clk;
  end

  bit checking;
  int samples;
  int unknown_samples [CONTROLS];
  realtime first_unknown [CONTROLS];
  int reset_faults;
  int data_samples;
  int data_faults;
  int reported;
  int clk_cycles;
  int reg_cycles;

  // Samples at each falling edge, where every output of either domain is settled. The step from x to 0 at
  // time 0 is no edge.
  task automatic sample(string domain);
    logic [CONTROLS-1:0] values;
    if ($realtime == 0) begin
      return;
    end
    values = controls();
    if ((rst_n === 1'b0 && (in_ready !== 1'b0 || out_valid !== 1'b0)) || (reg_rst_n === 1'b0 && reg_ack !== 1'b0)) begin
      reset_faults++;
      if (reported < REPORT_LIMIT) begin
        $display("reset-x: %t in reset: in_ready %b, out_valid %b, reg_ack %b", $realtime, in_ready, out_valid,
                 reg_ack);
        reported++;
      end
    end
    if (!checking) begin
      return;
    end
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(values[index])) begin
        if (unknown_samples[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_samples[index]++;
        if (reported < REPORT_LIMIT) begin
          $display("reset-x: %t (%s falling edge): %s is %b", $realtime, domain, control_name(index), values[index]);
          reported++;
        end
      end
    end
    if (out_valid === 1'b1 || reg_ack === 1'b1) begin
      data_samples++;
    end
    if ((out_valid === 1'b1 && $isunknown({out_data, out_x, out_y, out_comp, out_field, out_pic}))
        || (reg_ack === 1'b1 && $isunknown(reg_rdata))) begin
      data_faults++;
      if (reported < REPORT_LIMIT) begin
        $display("reset-x: %t: data unknown while its valid or acknowledge is high", $realtime);
        reported++;
      end
    end
  endtask

  always @(negedge clk) begin
    clk_cycles++;
    sample("clk");
  end

  always @(negedge reg_clk) begin
    reg_cycles++;
    sample("reg_clk");
  end

  // Stimulus
  initial begin
    realtime core_release;
    realtime port_release;
    int start_clk;
    int start_reg;
    int waited;
    logic [31:0] read_value;

    $timeformat(-9, 2, " ns", 0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    samples = 0;
    reset_faults = 0;
    data_samples = 0;
    data_faults = 0;
    reported = 0;
    clk_cycles = 0;
    reg_cycles = 0;
    read_value = 'x;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_samples[index] = 0;
    end

    // Both resets from time 0, clocks running
    repeat (RESET_CYCLES) @(posedge clk);

    // Release, each away from its own clock's rising edge
    @(negedge clk);
    rst_n = 1'b1;
    core_release = $realtime;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    port_release = $realtime;
    checking = 1'b1;
    start_clk = clk_cycles;
    start_reg = reg_cycles;

    // Idle inputs
    repeat (IDLE_CYCLES) @(posedge clk);

    // One register read, for reg_rdata while reg_ack is high
    @(negedge reg_clk);
    reg_addr = 6'(VERSION);
    reg_we = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    read_value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    repeat (8) @(posedge reg_clk);
    @(negedge clk);

    // Results
    // The specification asks that no control output be unknown after reset. The interface's Resets section
    // keeps in_ready and out_valid low while rst_n is low, and reg_ack while reg_rst_n is low.
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("reset-x: %s unknown at %0d of %0d samples, first at %t", control_name(index),
                 unknown_samples[index], samples, first_unknown[index]);
      end
    end
    if (read_value !== VERSION_VALUE) begin
      $display("reset-x: VERSION read %h, expected %h", read_value, VERSION_VALUE);
    end
    if (samples == 0 || reset_faults != 0 || data_faults != 0 || read_value !== VERSION_VALUE
        || unknown_samples.sum() != 0) begin
      $error("reset-x FAIL: %0d unknown control samples, %0d reset faults, %0d data faults (limit 0), VERSION read %h",
             unknown_samples.sum(), reset_faults, data_faults, read_value);
    end else begin
      $display("reset-x PASS: 0 unknown control samples (limit 0), %0d control outputs at %0d samples over %0d clk and %0d reg_clk cycles after the resets (released at %t and %t), data known at all %0d samples with its valid or acknowledge high",
               CONTROLS, samples, clk_cycles - start_clk, reg_cycles - start_reg, core_release, port_release,
               data_samples);
    end
    $finish;
  end
endmodule
