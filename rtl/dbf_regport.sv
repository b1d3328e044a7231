// Four-phase register port. A request is captured on reg_clk with its write flag, address and
// data and passed to clk as a level, clk performs the access once on its rising edge, and a done
// level returns to raise reg_ack. rst_n clears the handshake on both sides at once, and reg_rst_n
// reaches it through a synchronizer, so that no reset changes, between two clock edges, the next
// state of a flip-flop that keeps its value through that reset.
module dbf_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_sync,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        access,
  output logic        we,
  output logic [5:0]  addr,
  output logic [2:0]  wdata,
  input  logic [31:0] rdata,
  input  logic        done,
  input  logic        core_reset_irq_enable,
  input  logic        core_reset_clear,
  output logic        core_reset_status
);

  logic reg_reset_n;
  logic core_reset_n;
  logic reg_hold_n;
  logic ack_reset_n;
  logic done_seen;
  logic request;
  logic start;
  logic finish;
  logic acknowledge;
  logic acked;
  logic abandoned;
  logic core_reset;
  logic irq_enable_seen;
  logic request_seen;
  logic request_taken;
  logic done_level;

  // Resets as seen in reg_clk
  dbf_reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_reset_n)
  );

  dbf_reset_sync u_core_reset (
    .clk(reg_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  // reg_rst_n once more through a synchronizer, so that it holds the handshake from an edge of
  // reg_clk: reg_hold_n follows reg_reset_n two edges later.
  dbf_sync #(
    .RESET_VALUE(1'b1)
  ) u_reg_hold_sync (
    .clk(reg_clk),
    .rst_n(core_reset_n),
    .d(reg_reset_n),
    .q(reg_hold_n)
  );

  // reg_ack falls with either reset; nothing in the block reads it
  assign ack_reset_n = reg_reset_n & core_reset_n;

  // Done level into reg_clk
  dbf_sync u_done_sync (
    .clk(reg_clk),
    .rst_n(core_reset_n),
    .d(done_level),
    .q(done_seen)
  );

  // Request and acknowledge
  // acked is reg_ack as the handshake sees it. reg_hold_n clears it, so a request still held after
  // reg_rst_n looks new.
  assign start = reg_req && reg_hold_n && !request && !acked && !done_seen;
  assign finish = request && done_seen;
  assign acknowledge = finish && reg_req && reg_hold_n && !abandoned;

  always_ff @(posedge reg_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request <= 1'b0;
      acked <= 1'b0;
    end else begin
      if (start || finish) begin
        request <= start;
      end
      if (acknowledge || !reg_req || !reg_hold_n) begin
        acked <= acknowledge;
      end
    end
  end

  always_ff @(posedge reg_clk or negedge ack_reset_n) begin
    if (!ack_reset_n) begin
      reg_ack <= 1'b0;
    end else if (acknowledge || !reg_req) begin
      reg_ack <= acknowledge;
    end
  end

  // A request that the host lowers, or that reg_rst_n holds, before it is done still completes in
  // clk, but without an acknowledge, which would belong to the next request.
  always_ff @(posedge reg_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      abandoned <= 1'b0;
    end else if (start || finish || !reg_req || !reg_hold_n) begin
      abandoned <= request && !finish && (!reg_req || !reg_hold_n);
    end
  end

  // The host holds these until reg_ack; clk samples them only after the synchronized request.
  // No register has a writable bit above bit 2, so only those bits are held.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      we <= reg_we;
      addr <= reg_addr;
      wdata <= reg_wdata[2:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (acknowledge && !we) begin
      reg_rdata <= rdata;
    end
  end

  // CORE_RESET, set while rst_n is low, and the interrupt
  always_ff @(posedge reg_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_reset <= 1'b1;
    end else if (finish && core_reset_clear) begin
      core_reset <= 1'b0;
    end
  end

  dbf_sync u_irq_enable_sync (
    .clk(reg_clk),
    .rst_n(core_reset_n),
    .d(core_reset_irq_enable),
    .q(irq_enable_seen)
  );

  always_ff @(posedge reg_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= core_reset && irq_enable_seen;
    end
  end

  // clk side of the handshake
  dbf_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n_sync),
    .d(request),
    .q(request_seen)
  );

  assign access = request_seen && !request_taken;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      request_taken <= 1'b0;
      done_level <= 1'b0;
    end else begin
      request_taken <= request_seen;
      if (done || !request_seen) begin
        done_level <= done;
      end
    end
  end

  dbf_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_status_sync (
    .clk(clk),
    .rst_n(rst_n_sync),
    .d(core_reset),
    .q(core_reset_status)
  );

endmodule
