// Idle activity of dbf: reset, enable four cores, offer no pair and trace a window of the idle clock
module dbf_power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF_PERIOD = 3.7035;
  localparam real REG_HALF_PERIOD = 18.5185;
  localparam real REG_PHASE = 3.3;
  localparam int REG_TIMEOUT = 64;
  localparam int CTRL = 0;
  localparam int STATUS = 1;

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

  string vcd_file = "idle.vcd";
  int settle_cycles = 1000;
  int window_cycles = 2000;
  int credits = 0;
  int faults = 0;
  bit watching = 0;

  initial begin
    clk = 0;
    forever #(CLK_HALF_PERIOD) clk = ~clk;
  end

  initial begin
    reg_clk = 0;
    #(REG_PHASE);
    forever #(REG_HALF_PERIOD) reg_clk = ~reg_clk;
  end

  function automatic void fail(string text);
    $display("POWER HARNESS FAIL: %s at %0.3f ns", text, $realtime);
    $finish(0);
  endfunction

  // Credits, and nothing but idle outputs once enabled
  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 4; c++)
        if (in_credit[c] === 1'b1)
          credits++;
      if (watching && (in_credit !== 4'b0 || out_valid !== 1'b0 || reg_irq !== 1'b0)) begin
        faults++;
        if (faults == 1)
          $display("idle fault: in_credit %b, out_valid %b, reg_irq %b at %0.3f ns", in_credit, out_valid, reg_irq,
                   $realtime);
      end
    end
  end

  task automatic reg_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] value);
    int waited;
    @(posedge reg_clk);
    reg_req <= 1;
    reg_we <= write;
    reg_addr <= 6'(address);
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("no reg_ack for address %0d", address));
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    reg_req <= 0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT)
        fail("reg_ack stays high");
    end while (reg_ack !== 1'b0);
  endtask

  initial begin
    logic [31:0] value;
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));

    // Power-up as the bench does it
    rst_n = 1;
    reg_rst_n = 1;
    in_valid = 0;
    in_data = '0;
    out_ready = 1;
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
    repeat (3) @(posedge reg_clk);
    #7.1;
    reg_rst_n = 1;
    repeat (6) @(posedge clk);
    #2.3;
    rst_n = 1;
    repeat (4) @(posedge reg_clk);

    // Four cores enabled, then no pair
    reg_access(1, CTRL, 32'h7, value);
    repeat (200) @(posedge clk);
    if (credits != 4)
      fail($sformatf("%0d credits returned after CTRL.ENABLE, expected 4", credits));
    reg_access(0, STATUS, '0, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS %08h is not idle after enable", value));

    // Window
    watching = 1;
    repeat (settle_cycles) @(posedge clk);
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    $display("idle window: from %0.3f ns", $realtime);
    repeat (window_cycles) @(posedge clk);
    $display("idle window: to %0.3f ns, %0d cycles", $realtime, window_cycles);
    $dumpflush;
    if (faults != 0)
      fail($sformatf("%0d cycles with a credit, an egress beat or an interrupt while idle", faults));
    $display("POWER HARNESS PASS");
    $finish(0);
  end
endmodule
