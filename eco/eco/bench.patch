diff --git a/tb/dbf_tb.sv b/tb/dbf_tb.sv
--- a/tb/dbf_tb.sv
+++ b/tb/dbf_tb.sv
@@ -52,6 +52,10 @@
   localparam int PAIR_COUNT = 3;
   localparam int VERSION = 4;
   localparam logic [31:0] VERSION_VALUE = 32'h0DBF0100;
+  localparam real REG_PERIOD = 2.0 * REG_HALF_PERIOD;
+  localparam int PROBE_TAG = 15;
+  localparam int CLEAR_OFFSETS [35] = '{-60, -45, -30, -20, -14, -10, -8, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7,
+                                        8, 9, 10, 11, 12, 13, 14, 15, 16, 18, 20, 22, 25, 30};
 
   // ports
   logic clk;
@@ -205,6 +209,16 @@
   int ack_edges = 0;
   realtime request_time = 0.0;
   realtime ack_rise_time = 0.0;
+  real ack_time = 0.0;
+  longint ack_cycle = 0;
+  longint request_cycle = 0;
+  longint header_cycle = -1;
+  real pair_end_time = 0.0;
+
+  // row-order probes
+  bit probe_mode = 0;
+  bit probe_rows [64];
+  longint probe_blocks = 0;
 
   // reset crossing monitors
   bit design_watched = 0;
@@ -530,6 +544,7 @@
             finish_fail($sformatf("case %s: stream of core %0d holds a header of core %0d", case_name,
                                   link_core, in_data[1:0]));
           credit_held[link_core] = 0;
+          header_cycle = cycle;
         end
         if (first_in_cycle < 0)
           first_in_cycle = cycle;
@@ -538,6 +553,7 @@
         beats_sent++;
         if (link_count == PAIR_BEATS) begin
           pair_end_cycle = cycle;
+          pair_end_time = $realtime;
           slot_pair[link_core] = next_beat[link_core] / PAIR_BEATS - 1;
           link_busy = 0;
           link_count = 0;
@@ -616,12 +632,26 @@
                              out_pic, component_name(component), out_x, out_y));
   endfunction
 
+  // A probe pair is filtered as its header says, so its blocks lie in the rows that the probe headers gave.
+  function automatic void check_probe_block();
+    int row;
+    row = out_comp == 0 ? (int'(out_y) + 8) / 32 : (int'(out_y) + 4) / 16;
+    if (int'(out_pic) != PROBE_TAG || out_comp > 2 || row > 63 || !(probe_rows[row] || (row > 0 && probe_rows[row - 1])))
+      report_error($sformatf("probe phase: egress block tag %0d comp %0d x %0d y %0d lies in no probe row",
+                             out_pic, out_comp, out_x, out_y));
+    probe_blocks++;
+  endfunction
+
   function automatic void check_block();
     int p;
     int component;
     int step;
     component = int'(out_comp);
     step = out_field ? 2 : 1;
+    if (probe_mode) begin
+      check_probe_block();
+      return;
+    end
     if (!case_loaded) begin
       report_error($sformatf("egress block (pic %0d comp %0d x %0d y %0d) while no picture is expected",
                              out_pic, out_comp, out_x, out_y));
@@ -750,8 +780,10 @@
   end
 
   // register port handshake
-  always @(posedge reg_req)
+  always @(posedge reg_req) begin
     acks_this_request = 0;
+    request_cycle = cycle;
+  end
 
   // A request held through either reset is acknowledged again after the release, so it counts as new.
   always @(negedge reg_rst_n or negedge rst_n) begin
@@ -772,6 +804,8 @@
       if (acks_this_request != 0)
         report_error($sformatf("request to address %0d acknowledged a second time", reg_addr));
       acks_this_request++;
+      ack_time = $realtime;
+      ack_cycle = cycle;
     end
   end
 
@@ -1294,6 +1328,205 @@
     reg_write(CTRL, control);
     reg_expect(CTRL, '1, control, "CTRL restored");
     reg_expect(PAIR_COUNT, '1, 32'(case_pairs), "PAIR_COUNT at the end");
+    row_order_probes();
+  endtask
+
+  // A pair from the first pair of the loaded case, with the header fields that the row-order check reads
+  task automatic send_probe(input int core, input int row, input int width, input int height);
+    logic [127:0] header;
+    int base;
+    int waited;
+    if (core_beats[core] + PAIR_BEATS > MAX_BEATS)
+      finish_fail("probe phase: stream memory full");
+    base = core * MAX_BEATS + core_beats[core];
+    for (int k = 1; k < PAIR_BEATS; k++)
+      stream[base + k] = stream[k];
+    header = stream[0];
+    header[1:0] = 2'(core);
+    header[5:2] = 4'(PROBE_TAG);
+    header[12:6] = 7'(width);
+    header[18:13] = 6'(height);
+    header[24:19] = 6'(row);
+    stream[base] = header;
+    probe_rows[row] = 1;
+    core_beats[core] += PAIR_BEATS;
+    traffic_on = 1;
+    waited = 0;
+    while (next_beat[core] != core_beats[core] && waited < 5000) begin
+      wait_cycles(1);
+      waited++;
+    end
+    if (next_beat[core] != core_beats[core])
+      finish_fail($sformatf("probe phase: pair of core %0d row %0d not taken within 5000 cycles", core, row));
+  endtask
+
+  // ROW_ERR after a probe pair, and reg_irq five reg_clk cycles after its last beat
+  task automatic expect_row_error(input bit value, input bit irq, input string what);
+    reg_expect(STATUS, 32'h4, {29'b0, value, 2'b0}, {"STATUS.ROW_ERR after ", what});
+    expect_irq_from(pair_end_time, irq, what);
+  endtask
+
+  // reg_irq must hold its new value from five reg_clk cycles after the event at the given time
+  task automatic expect_irq_from(input real event_time, input bit value, input string what);
+    if ($realtime < event_time + 5.0 * REG_PERIOD + 1.0)
+      #(event_time + 5.0 * REG_PERIOD + 1.0 - $realtime);
+    repeat (4) begin
+      if (reg_irq !== value)
+        report_error($sformatf("%s: reg_irq is %b five reg_clk cycles on, expected %b", what, reg_irq, value));
+      @(negedge reg_clk);
+    end
+  endtask
+
+  task automatic write_and_expect_irq(input int address, input logic [31:0] data, input bit irq, input string what);
+    reg_write(address, data);
+    expect_irq_from(ack_time, irq, what);
+  endtask
+
+  task automatic pulse_reg_reset();
+    @(posedge reg_clk);
+    #5.3;
+    reg_rst_n = 0;
+    repeat (3) @(posedge reg_clk);
+    #9.1;
+    reg_rst_n = 1;
+  endtask
+
+  task automatic restart_rows(input int cores);
+    logic [31:0] control;
+    control = 32'((cores - 1) << 1) | 32'h1;
+    reg_write(CTRL, control);
+    reg_expect(CTRL, '1, control, "CTRL after a CORES write in the probe phase");
+    reg_expect(STATUS, 32'h4, 32'h0, "STATUS.ROW_ERR after a CORES write");
+  endtask
+
+  task automatic row_order_probes();
+    logic [31:0] value;
+    bit rst_n_irq_high;
+    int outcome_offset [$];
+    int outcome_set [$];
+    string outcomes;
+    traffic_on = 0;
+    watch_progress = 0;
+    probe_mode = 1;
+    write_and_expect_irq(IRQ_ENABLE, 32'h2, 0, "IRQ_ENABLE 0x2 before the probes");
+
+    // one core: a row skipped after a last column, and the rows that follow it
+    restart_rows(1);
+    send_probe(0, 0, 2, 3);
+    send_probe(0, 0, 2, 3);
+    expect_row_error(0, 0, "row 0 of a new sequence, columns 0 and 1");
+    send_probe(0, 2, 2, 3);
+    expect_row_error(1, 0, "row 2 after row 0, with ROW_ERR not enabled");
+    write_and_expect_irq(IRQ_ENABLE, 32'h6, 1, "IRQ_ENABLE 0x6 with ROW_ERR set");
+    write_and_expect_irq(IRQ_ENABLE, 32'h2, 0, "IRQ_ENABLE 0x2 with ROW_ERR set");
+    write_and_expect_irq(IRQ_ENABLE, 32'h4, 1, "IRQ_ENABLE 0x4 with ROW_ERR set");
+    write_and_expect_irq(STATUS, 32'h3, 1, "STATUS written with 0x3");
+    reg_expect(STATUS, 32'h6, 32'h4, "STATUS after a write of 0x3 with ROW_ERR set");
+    write_and_expect_irq(STATUS, 32'h4, 0, "ROW_ERR cleared");
+    reg_expect(STATUS, 32'h6, 32'h0, "STATUS after clearing ROW_ERR");
+    send_probe(0, 2, 2, 3);
+    expect_row_error(0, 0, "column 1 of the wrong row 2");
+
+    // past the picture's end, then inside a row
+    send_probe(0, 1, 2, 3);
+    expect_row_error(1, 1, "row 1 after the last row of a picture of 3 rows");
+    write_and_expect_irq(STATUS, 32'h4, 0, "ROW_ERR cleared");
+    send_probe(0, 0, 2, 3);
+    expect_row_error(1, 1, "row 0 in column 1 of row 1");
+    write_and_expect_irq(STATUS, 32'h4, 0, "ROW_ERR cleared");
+    send_probe(0, 1, 2, 3);
+    expect_row_error(0, 0, "row 1 after row 0");
+
+    // first pairs of four cores
+    wait_idle("probe pairs of one core");
+    restart_rows(4);
+    send_probe(1, 1, 2, 3);
+    send_probe(2, 0, 2, 3);
+    send_probe(3, 3, 2, 4);
+    expect_row_error(0, 0, "first pairs of cores 1 to 3 in rows 1, 0 and 3");
+    send_probe(0, 1, 2, 3);
+    expect_row_error(1, 1, "row 1 as the first pair of core 0");
+
+    // ROW_ERR through reg_rst_n, with an access in the first cycle after each release
+    pulse_reg_reset();
+    reg_expect(STATUS, 32'h4, 32'h4, "STATUS.ROW_ERR in the first cycle after reg_rst_n");
+    expect_irq(1, "ROW_ERR enabled after reg_rst_n");
+    pulse_reg_reset();
+    write_and_expect_irq(STATUS, 32'h4, 0, "ROW_ERR cleared in the first cycle after reg_rst_n");
+    reg_expect(STATUS, 32'h4, 32'h0, "STATUS.ROW_ERR after a clear in the first cycle after reg_rst_n");
+
+    // ROW_ERR through rst_n
+    send_probe(0, 2, 2, 3);
+    expect_row_error(1, 1, "row 2 in column 1 of row 1");
+    @(posedge clk);
+    #(period_ns / 4.0);
+    rst_n = 0;
+    traffic_on = 0;
+    rst_n_irq_high = 0;
+    repeat (40) begin
+      @(posedge clk);
+      rst_n_irq_high = rst_n_irq_high || reg_irq !== 1'b0;
+    end
+    if (rst_n_irq_high)
+      report_error("reg_irq not low while rst_n is low");
+    #1.3;
+    rst_n = 1;
+    reg_expect(STATUS, 32'h6, 32'h2, "STATUS.ROW_ERR and CORE_RESET in the first cycle after rst_n");
+    reg_expect(IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after rst_n");
+    reg_write(STATUS, 32'h2);
+    configure(1);
+    reg_write(IRQ_ENABLE, 32'h4);
+    send_probe(0, 0, 1, 34);
+    expect_row_error(0, 0, "row 0 as the first pair after rst_n");
+
+    // A clear of ROW_ERR against the next wrong row, from the pair's start well before the request to after
+    // reg_ack. Rows 5 and 10 alternate in a picture one pair wide, so every pair is wrong.
+    outcomes = "";
+    foreach (CLEAR_OFFSETS[k]) begin
+      int row;
+      int offset;
+      longint clear_request;
+      longint clear_ack;
+      row = k % 2 ? 10 : 5;
+      wait (credit_held[0]);
+      @(posedge reg_clk);
+      fork
+        begin
+          wait_cycles(80);
+          reg_write(STATUS, 32'h4);
+          clear_request = request_cycle;
+          clear_ack = ack_cycle;
+        end
+        begin
+          wait_cycles(80 + 4 + CLEAR_OFFSETS[k]);
+          send_probe(0, row, 1, 34);
+        end
+      join
+      reg_read(STATUS, value);
+      offset = int'(header_cycle - clear_request);
+      if (header_cycle > clear_ack && !value[2])
+        report_error($sformatf("ROW_ERR clear: row %0d came %0d cycles after reg_ack of the clear, and ROW_ERR is 0",
+                               row, header_cycle - clear_ack));
+      if (pair_end_cycle < clear_request && value[2])
+        report_error($sformatf("ROW_ERR clear: row %0d ended %0d cycles before reg_req of the clear, and ROW_ERR is 1",
+                               row, clear_request - pair_end_cycle));
+      foreach (outcome_offset[i])
+        if ((outcome_offset[i] <= offset && outcome_set[i] && !value[2])
+            || (outcome_offset[i] >= offset && !outcome_set[i] && value[2]))
+          report_error($sformatf("ROW_ERR clear: %0d with the header %0d cycles after reg_req, but %0d at %0d cycles",
+                                 value[2], offset, outcome_set[i], outcome_offset[i]));
+      outcome_offset.push_back(offset);
+      outcome_set.push_back(value[2]);
+      outcomes = {outcomes, $sformatf(" %0d:%0d", offset, value[2])};
+    end
+    $display("ROW_ERR after a clear, by header cycle from reg_req:%s", outcomes);
+    if (outcome_set.sum() == 0 || outcome_set.sum() == outcome_set.size())
+      report_error("ROW_ERR clear: the probes did not reach both sides of the clear");
+    write_and_expect_irq(STATUS, 32'h4, 0, "ROW_ERR cleared after the probes");
+    wait_idle("probe pairs after rst_n");
+    $display("probe phase: %0d egress blocks in probe rows", probe_blocks);
+    if (probe_blocks == 0)
+      report_error("probe phase: no egress block");
   endtask
 
   task automatic run_reg_reset();
@@ -1445,6 +1678,9 @@
     expect_irq(0, "CORE_RESET cleared");
     start_traffic();
 
+    wait (case_blocks >= 20 || words_pending == 0);
+    reg_expect(STATUS, 32'h4, 32'h0, "STATUS.ROW_ERR in case reset_pre before rst_n");
+
     // rst_n in mid-pair
     wait ((case_blocks >= 40 && link_busy && link_count >= 8 && link_count <= 40) || words_pending == 0);
     if (words_pending == 0)
@@ -1916,6 +2152,28 @@
       end
   endtask
 
+  // ROW_ERR clears cut by reg_rst_n
+  // Each clear follows a restart of the row sequence and a probe pair in row 1, which sets ROW_ERR. The probe
+  // pairs follow the loaded case's pairs in core 0's stream, which are therefore passed over.
+  task automatic cut_row_error_clears();
+    for (int c = 0; c < 4; c++)
+      next_beat[c] = core_beats[c];
+    probe_mode = 1;
+    foreach (CROSSING_WIDTHS[w])
+      for (int held = 0; held < 2; held++) begin
+        wait_idle("probe pair before a ROW_ERR clear");
+        restart_rows(4);
+        restart_rows(1);
+        send_probe(0, 1, 2, 3);
+        reg_expect(STATUS, 32'h4, 32'h4, "STATUS.ROW_ERR after row 1 as the first pair of a sequence");
+        cut_write(0, held, STATUS, 32'h0, 32'h4, CROSSING_WIDTHS[w]);
+        reg_write(STATUS, 32'h4);
+      end
+    traffic_on = 0;
+    wait_idle("probe pairs after the ROW_ERR clears");
+    probe_mode = 0;
+  endtask
+
   // reset crossing test
   // The host drives the port only at reg_clk edges here, so that the checkers see the design's own changes.
   task automatic run_reset_crossing();
@@ -1930,6 +2188,7 @@
     $display("reset crossing: clk %0.3f ns", period_ns);
     cut_writes(0);
     cut_writes(1);
+    cut_row_error_clears();
 
     // reference rate
     period_ns = REFERENCE_PERIOD;
@@ -1937,6 +2196,7 @@
     $display("reset crossing: clk %0.3f ns", period_ns);
     cut_writes(0);
     cut_writes(1);
+    cut_row_error_clears();
     $display("reset crossing: %0d writes cut, %0d accesses taken, %0d restart pulses, %0d next-state changes between edges",
              crossing_cuts, accesses_taken, restart_pulses, crossing_changes);
     next_state_checks_on = 0;
@@ -2803,18 +3063,22 @@
   input logic [1:0]  cores,
   input logic        restart,
   input logic [2:1]  irq_enable,
-  input logic        core_reset_clear
+  input logic        core_reset_clear,
+  input logic        row_error,
+  input logic        row_err
 );
   timeunit 1ns;
   timeprecision 1ps;
 
   logic ctrl_write;
   logic irq_enable_write;
+  logic status_write;
   logic cores_change;
 
   // Write decode
   assign ctrl_write = access && we && addr == 6'd0;
   assign irq_enable_write = access && we && addr == 6'd2;
+  assign status_write = access && we && addr == 6'd1;
   assign cores_change = ctrl_write && idle && wdata[2:1] != cores;
 
   dbf_next_state_watch u_enable (.clock(clk), .clear_n(rst_n), .next(ctrl_write ? wdata[0] : enable));
@@ -2826,6 +3090,8 @@
     .clock(clk), .clear_n(rst_n), .next(access ? (we && addr == 6'd1 && wdata[1]) : core_reset_clear));
   dbf_next_state_watch u_done (.clock(clk), .clear_n(rst_n), .next(access));
   dbf_next_state_watch #(.WIDTH(32)) u_rdata (.clock(clk), .clear_n(rst_n), .next(access ? read_value : rdata));
+  dbf_next_state_watch u_row_err (
+    .clock(clk), .clear_n(rst_n), .next((row_error || (status_write && wdata[2])) ? row_error : row_err));
 
   // Accesses and restarts
   always @(posedge clk) begin
@@ -2994,7 +3260,7 @@
 bind dbf_regs dbf_regs_next_state_check u_next_state_check (
   .clk(clk), .rst_n(rst_n), .access(access), .we(we), .addr(addr), .wdata(wdata), .read_value(read_value),
   .rdata(rdata), .idle(idle), .enable(enable), .cores(cores), .restart(restart), .irq_enable(irq_enable),
-  .core_reset_clear(core_reset_clear)
+  .core_reset_clear(core_reset_clear), .row_error(row_error), .row_err(row_err)
 );
 
 bind dbf_regport dbf_regport_next_state_check u_next_state_check (
