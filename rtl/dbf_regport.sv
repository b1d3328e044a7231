// Four-phase register port. A request is captured on reg_clk in one of two slots, each with its
// write flag, address and data, and passed to clk as a level with a go level beside it; clk
// performs the slots' accesses once each, in the order loaded, when go has arrived, and a done
// level returns to raise reg_ack. Only one request is in progress at a time; the second slot
// lets a request start while an abandoned one still completes. rst_n clears the handshake on both
// sides at once. reg_rst_n clears go and reg_ack at once and reaches the rest of the reg_clk side
// only through synchronizers, so that no reset changes, between two clock edges, the next state
// of a flip-flop that it does not clear.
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

  logic       reg_reset_n;
  logic       core_reset_n;
  logic       ack_reset_n;
  logic       reg_open;
  logic       reg_hold_n;
  logic       reg_hold_last_n;
  logic       reg_hold_fall;
  logic       slot;
  logic       current;
  logic       current_next;
  logic       load;
  logic       loaded;
  logic       acknowledge;
  logic       acked_next;
  logic       acked;
  logic [1:0] request;
  logic [1:0] request_next;
  logic [1:0] go;
  logic [1:0] abandoned;
  logic [1:0] abandoned_next;
  logic [1:0] dropped;
  logic [1:0] done_seen;
  logic [1:0] finish;
  logic [1:0] idle_slot;
  logic [1:0] free_slot;
  logic [1:0] held_we;
  logic [1:0][5:0] held_addr;
  logic [1:0][2:0] held_wdata;
  logic       core_reset;
  logic       irq_enable_seen;
  logic [1:0] request_seen;
  logic [1:0] go_seen;
  logic [1:0] drop_seen;
  logic [1:0] request_taken;
  logic [1:0] done_level;
  logic [1:0] clear_level;
  logic       turn;
  logic       done_slot;
  logic       skip;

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

  // go and reg_ack are the only reg_clk flip-flops that reg_rst_n clears, and nothing else in reg_clk reads them
  assign ack_reset_n = reg_reset_n & core_reset_n;

  // reg_rst_n as data: reg_open follows the pin two edges later and rises at the edge at which reg_reset_n is
  // released. No reset, so that it follows reg_rst_n while rst_n is low as well.
  dbf_sync_free u_reg_open_sync (
    .clk(reg_clk),
    .d(reg_rst_n),
    .q(reg_open)
  );

  // reg_reset_n as data: low for at least one edge after every reg_rst_n pulse, however short
  dbf_sync u_reg_hold_sync (
    .clk(reg_clk),
    .rst_n(core_reset_n),
    .d(reg_reset_n),
    .q(reg_hold_n)
  );

  always_ff @(posedge reg_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reg_hold_last_n <= 1'b0;
    end else begin
      reg_hold_last_n <= reg_hold_n;
    end
  end

  // One edge per reg_rst_n pulse, two or three edges after its fall. A request loaded at the edge before it was
  // loaded after the fall, since reg_hold_n's first stage had already sampled reg_reset_n low, and it could not
  // raise go before then; every request loaded earlier may have been performed before the pulse.
  assign reg_hold_fall = reg_hold_last_n && !reg_hold_n;

  // Done levels into reg_clk
  dbf_sync #(
    .WIDTH(2)
  ) u_done_sync (
    .clk(reg_clk),
    .rst_n(core_reset_n),
    .d(done_level),
    .q(done_seen)
  );

  // Request and acknowledge
  // Each slot carries a request through a whole round trip with clk, which performs it once go has passed and
  // skips it if abandoned passes first. A request loaded before a reg_rst_n pulse is abandoned at reg_hold_fall,
  // so that a held request is served once after it. One loaded after the fall (loaded) is kept, and its go rises
  // after the release. A slot whose request ends without an acknowledge no longer holds up the next load, nor
  // does one that has finished but whose done level is still up at reg_hold_fall, since the pulse may have held
  // its reg_ack low. No reset reaches the slots' requests, flags and fields between edges: reg_rst_n clears go at
  // once, and reaches the rest only through reg_open and reg_hold_n.
  assign current = !slot;
  assign idle_slot = ~request & ~done_seen;
  assign free_slot = idle_slot | dropped;
  assign load = reg_req && reg_open && !acked && idle_slot[slot] && free_slot[current];
  assign finish = request & done_seen;
  assign acknowledge = finish[current] && reg_req && reg_hold_n && !abandoned[current];
  assign current_next = load ? slot : current;
  // reg_hold_n holds off and clears the acknowledge, so a request still held after reg_rst_n looks new
  assign acked_next = (acknowledge || !reg_req || !reg_hold_n) ? acknowledge : acked;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      request_next[s] = (load && slot == 1'(s)) || (request[s] && !finish[s]);
      abandoned_next[s] = abandoned[s];
      if ((load && slot == 1'(s)) || finish[s]) begin
        abandoned_next[s] = 1'b0;
      end else if (request[s] && current == 1'(s) && (!reg_req || (reg_hold_fall && !loaded))) begin
        abandoned_next[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      slot <= 1'b0;
      request <= 2'b00;
      abandoned <= 2'b00;
      dropped <= 2'b00;
      acked <= 1'b0;
      loaded <= 1'b0;
    end else begin
      if (load) begin
        slot <= !slot;
      end
      request <= request_next;
      abandoned <= abandoned_next;
      dropped <= (dropped | (abandoned_next & ~abandoned) | (finish & ~({1'b0, acknowledge} << current))
                  | ({2{reg_hold_fall}} & ~request & done_seen))
                 & ~({1'b0, load} << slot);
      acked <= acked_next;
      loaded <= load;
    end
  end

  // go: the slot's request may be performed. It rises with the request, or after a reset release for a request
  // that the host still holds, and stays up until the round trip ends.
  always_ff @(posedge reg_clk or negedge ack_reset_n) begin
    if (!ack_reset_n) begin
      go <= 2'b00;
      reg_ack <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        go[s] <= request_next[s] && (go[s] || (current_next == 1'(s) && reg_req && !abandoned_next[s]));
      end
      reg_ack <= acked_next;
    end
  end

  // The host holds these until reg_ack; clk samples a slot's fields only after its synchronized go.
  // No register has a writable bit above bit 2, so only those bits are held.
  always_ff @(posedge reg_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      held_we <= 2'b00;
      held_addr <= '0;
      held_wdata <= '0;
    end else if (load) begin
      held_we[slot] <= reg_we;
      held_addr[slot] <= reg_addr;
      held_wdata[slot] <= reg_wdata[2:0];
    end
  end

  // rst_n clears the read data
  always_ff @(posedge reg_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      reg_rdata <= 32'd0;
    end else if (acknowledge && !held_we[current]) begin
      reg_rdata <= rdata;
    end
  end

  // CORE_RESET, set while rst_n is low, and the interrupt
  always_ff @(posedge reg_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_reset <= 1'b1;
    end else if (|(finish & clear_level)) begin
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
  dbf_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n_sync),
    .d(request),
    .q(request_seen)
  );

  dbf_sync #(
    .WIDTH(2)
  ) u_go_sync (
    .clk(clk),
    .rst_n(rst_n_sync),
    .d(go),
    .q(go_seen)
  );

  dbf_sync #(
    .WIDTH(2)
  ) u_drop_sync (
    .clk(clk),
    .rst_n(rst_n_sync),
    .d(abandoned),
    .q(drop_seen)
  );

  // The slots are taken in the order loaded: turn names the next one. Each round trip is performed once if go
  // arrives, or skipped if only abandoned does. clear_level returns a performed CORE_RESET clear with the done
  // level, since the other slot's access may follow before reg_clk sees it.
  assign access = request_seen[turn] && go_seen[turn] && !request_taken[turn];
  assign skip = request_seen[turn] && drop_seen[turn] && !go_seen[turn] && !request_taken[turn];
  assign we = held_we[turn];
  assign addr = held_addr[turn];
  assign wdata = held_wdata[turn];

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      turn <= 1'b0;
      done_slot <= 1'b0;
      request_taken <= 2'b00;
      done_level <= 2'b00;
      clear_level <= 2'b00;
    end else begin
      if (access || skip) begin
        turn <= !turn;
      end
      if (access) begin
        done_slot <= turn;
      end
      for (int s = 0; s < 2; s++) begin
        request_taken[s] <= request_seen[s] && (request_taken[s] || ((access || skip) && turn == 1'(s)));
        done_level[s] <= request_seen[s]
                         && (done_level[s] || (skip && turn == 1'(s)) || (done && done_slot == 1'(s)));
        clear_level[s] <= request_seen[s]
                          && (clear_level[s] || (done && done_slot == 1'(s) && core_reset_clear));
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
