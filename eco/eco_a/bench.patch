diff --git a/tb/dbf_tb.sv b/tb/dbf_tb.sv
--- a/tb/dbf_tb.sv
+++ b/tb/dbf_tb.sv
@@ -8,6 +8,8 @@
   localparam int MAX_PICTURES = 256;
   localparam int INFO_WORDS = 6 + 3 * MAX_PICTURES;
   localparam int PAIR_BEATS = 52;
+  localparam int MAX_CORE_PAIRS = MAX_BEATS / PAIR_BEATS;
+  localparam int MAX_ROWS = 34 * MAX_PICTURES;
   localparam int ERROR_LIMIT = 25;
   localparam int STALL_LIMIT = 20000;
   localparam int REG_TIMEOUT = 64;
@@ -158,6 +160,27 @@
   longint pair_end_cycle = -1;
   longint credit_cycle [4] = '{-1, -1, -1, -1};
 
+  // pair starts, seen as credit returns
+  int pair_sequence_row [4][MAX_CORE_PAIRS];
+  int pair_column [4][MAX_CORE_PAIRS];
+  int row_picture [MAX_ROWS];
+  int row_in_picture [MAX_ROWS];
+  int row_width [MAX_ROWS];
+  int row_started [MAX_ROWS];
+  int slot_pair [4] = '{-1, -1, -1, -1};
+  int last_started = -1;
+  longint pairs_started = 0;
+  bit release_watch = 0;
+  int release_order [$];
+  bit release_block_seen = 0;
+  int release_block_tag = 0;
+  int release_block_row = 0;
+  int hold_count = 0;
+  int hold_differing = 0;
+  int case_rows = 0;
+  longint last_activity_cycle = 0;
+  logic [3:0] send_mask = 4'hF;
+
   // egress model
   int out_mode = 0;
   int out_ready_percent = 100;
@@ -378,6 +401,30 @@
       finish_fail($sformatf("case %s: %0d beats for %0d pairs", name, total_beats, case_pairs));
     case_words = base;
 
+    // sequence row of every pair in the order the cores send them
+    begin
+      int sequence_row;
+      int sent [4];
+      sequence_row = 0;
+      sent = '{0, 0, 0, 0};
+      for (int p = 0; p < case_pictures; p++)
+        for (int r = 0; r < picture_height[p]; r++) begin
+          int c;
+          c = sequence_row % case_cores;
+          row_picture[sequence_row] = p;
+          row_in_picture[sequence_row] = r;
+          row_width[sequence_row] = picture_width[p];
+          row_started[sequence_row] = 0;
+          for (int x = 0; x < picture_width[p]; x++) begin
+            pair_sequence_row[c][sent[c]] = sequence_row;
+            pair_column[c][sent[c]] = x;
+            sent[c]++;
+          end
+          sequence_row++;
+        end
+      case_rows = sequence_row;
+    end
+
     // expected pictures
     lines = need_lines({folder, "expect.hex"}, MAX_WORDS);
     if (lines != case_words)
@@ -419,7 +466,7 @@
     for (int k = 0; k < 4; k++) begin
       int c;
       c = (last_core + 1 + k) % 4;
-      if (credit_held[c] && next_beat[c] < core_beats[c]) begin
+      if (credit_held[c] && next_beat[c] < core_beats[c] && send_mask[c]) begin
         eligible[count] = c;
         count++;
       end
@@ -437,6 +484,7 @@
       credit_held[c] = 0;
       credit_seen[c] = 0;
       credit_last[c] = 0;
+      slot_pair[c] = -1;
     end
   endfunction
 
@@ -445,6 +493,7 @@
       in_valid <= 0;
       in_data <= '0;
       clear_link();
+      pairs_started = 0;
     end else begin
 
       // credit returns
@@ -459,6 +508,15 @@
           credit_held[c] = 1;
           credit_seen[c] = 1;
           credit_cycle[c] = cycle;
+          last_activity_cycle = cycle;
+          if (slot_pair[c] >= 0) begin
+            row_started[pair_sequence_row[c][slot_pair[c]]]++;
+            pairs_started++;
+            last_started = c;
+            slot_pair[c] = -1;
+            if (release_watch)
+              release_order.push_back(c);
+          end
         end else if (in_credit[c] !== 1'b0) begin
           report_error($sformatf("in_credit[%0d] is unknown", c));
         end
@@ -480,6 +538,7 @@
         beats_sent++;
         if (link_count == PAIR_BEATS) begin
           pair_end_cycle = cycle;
+          slot_pair[link_core] = next_beat[link_core] / PAIR_BEATS - 1;
           link_busy = 0;
           link_count = 0;
         end
@@ -624,6 +683,12 @@
       end
       if (out_valid === 1'b1 && out_ready) begin
         check_block();
+        last_activity_cycle = cycle;
+        if (release_watch && !release_block_seen) begin
+          release_block_seen = 1;
+          release_block_tag = int'(out_pic);
+          release_block_row = out_comp == 0 ? (int'(out_y) + 8) / 32 : (int'(out_y) + 4) / 16;
+        end
         last_out_cycle = cycle;
         last_progress_cycle = cycle;
       end
@@ -948,6 +1013,172 @@
     finish_case(case_pairs);
   endtask
 
+  // Start order of pairs that become free together
+  // The predicted picks use the lag rule, with every started pair filtered once the block has drained.
+  task automatic hold_enable(input logic [31:0] control, input bit directed);
+    logic [31:0] value;
+    int ready [$];
+    int leading;
+    int first;
+    int second;
+    int round_robin;
+    int first_row;
+    int second_row;
+    int waited;
+    int saved_mode;
+
+    // Every core with a credit sends a pair while the egress is held, and no pair is on the link when
+    // ENABLE falls. A pair in the sequencer's start buffer shows no credit until it is read, so the drain
+    // waits for a quiet spell with the egress open rather than for PAIR_COUNT alone.
+    saved_mode = out_mode;
+    if (directed) begin
+
+      // Core 0 alone sends pairs (0, 0) and (0, 1). Once (0, 1) has started, the egress is held, so that it
+      // cannot finish, and core 0 sends (0, 2) and core 1 sends (1, 0). Both wait for (0, 1), and core 0
+      // started last, so a round-robin pick would take core 1 first.
+      send_mask = 4'b0001;
+      start_traffic();
+      wait (row_started[0] >= 2);
+      out_hold_low = 1;
+      send_mask = 4'b0011;
+      waited = 0;
+      while (!(slot_pair[0] == 2 && slot_pair[1] == 0) && waited < 3000) begin
+        wait_cycles(1);
+        waited++;
+      end
+      if (!(slot_pair[0] == 2 && slot_pair[1] == 0))
+        report_error("directed hold: pairs (0, 2) and (1, 0) not both waiting within 3000 cycles");
+    end else begin
+      out_hold_low = 1;
+      wait_cycles(400);
+    end
+    traffic_on = 0;
+    wait (!link_busy);
+    reg_write(CTRL, control & ~32'h1);
+    out_mode = 0;
+    out_hold_low = 0;
+    waited = 0;
+    while (cycle - last_activity_cycle < 600 && waited < 20000) begin
+      wait_cycles(1);
+      waited++;
+    end
+    reg_read(PAIR_COUNT, value);
+    if (longint'(value) != pairs_started || cycle - last_activity_cycle < 600) begin
+      report_error($sformatf("ENABLE held low: PAIR_COUNT %0d, %0d pairs started, %0d cycles quiet", value,
+                             pairs_started, cycle - last_activity_cycle));
+      reg_write(CTRL, control);
+      out_mode = saved_mode;
+      send_mask = 4'hF;
+      traffic_on = 1;
+      return;
+    end
+
+    // pairs that may start
+    leading = 0;
+    while (leading < case_rows - 1 && row_started[leading] == row_width[leading])
+      leading++;
+    for (int k = 0; k < 4; k++) begin
+      int row;
+      int column;
+      if (slot_pair[k] < 0)
+        continue;
+      row = pair_sequence_row[k][slot_pair[k]];
+      column = pair_column[k][slot_pair[k]];
+      if (row == leading || (row > 0 && row_started[row - 1] >= column + 2 && column != row_width[row] - 1))
+        ready.push_back(k);
+    end
+    hold_count++;
+    if (ready.size() == 0) begin
+      reg_write(CTRL, control);
+      out_mode = saved_mode;
+      send_mask = 4'hF;
+      traffic_on = 1;
+      return;
+    end
+    first = ready[0];
+    foreach (ready[i])
+      if (pair_sequence_row[ready[i]][slot_pair[ready[i]]] < pair_sequence_row[first][slot_pair[first]])
+        first = ready[i];
+    second = -1;
+    foreach (ready[i])
+      if (ready[i] != first && (second < 0
+          || pair_sequence_row[ready[i]][slot_pair[ready[i]]] < pair_sequence_row[second][slot_pair[second]]))
+        second = ready[i];
+    round_robin = -1;
+    for (int k = 1; k <= 4 && round_robin < 0; k++)
+      foreach (ready[i])
+        if (ready[i] == (last_started + k) % 4)
+          round_robin = ready[i];
+    first_row = pair_sequence_row[first][slot_pair[first]];
+    second_row = second < 0 ? -1 : pair_sequence_row[second][slot_pair[second]];
+    if (round_robin != first)
+      hold_differing++;
+    else if (directed)
+      report_error($sformatf("directed hold: round-robin and lowest-row picks agree on core %0d", first));
+    $display("ENABLE held low: %0d ready:%s, leading row %0d, last start core %0d, lowest row core %0d, round-robin core %0d",
+             ready.size(), ready_rows(ready), leading, last_started, first, round_robin);
+
+    // release
+    release_order.delete();
+    release_block_seen = 0;
+    release_watch = 1;
+    reg_write(CTRL, control);
+    send_mask = 4'hF;
+    traffic_on = 1;
+    waited = 0;
+    while ((release_order.size() < 2 || !release_block_seen) && waited < 3000) begin
+      wait_cycles(1);
+      waited++;
+    end
+    release_watch = 0;
+    out_mode = saved_mode;
+    if (release_order.size() == 0) begin
+      report_error("no pair started within 3000 cycles of ENABLE set again");
+      return;
+    end
+    if (release_order[0] != first)
+      report_error($sformatf("first start after ENABLE held low was core %0d, expected core %0d (sequence row %0d)",
+                             release_order[0], first, first_row));
+    if (second >= 0 && (release_order.size() < 2 || release_order[1] != second))
+      report_error($sformatf("second start after ENABLE held low was core %0d, expected core %0d (sequence row %0d)",
+                             release_order.size() < 2 ? -1 : release_order[1], second, second_row));
+    if (!release_block_seen)
+      report_error("no egress block within 3000 cycles of ENABLE set again");
+    else if (release_block_tag != picture_tag[row_picture[first_row]]
+             || release_block_row != row_in_picture[first_row])
+      report_error($sformatf("first egress block after ENABLE held low is of tag %0d pair row %0d, expected tag %0d pair row %0d",
+                             release_block_tag, release_block_row, picture_tag[row_picture[first_row]],
+                             row_in_picture[first_row]));
+  endtask
+
+  function automatic string ready_rows(int ready [$]);
+    string text;
+    text = "";
+    foreach (ready[i])
+      text = {text, $sformatf(" core %0d (%0d, %0d)", ready[i], pair_sequence_row[ready[i]][slot_pair[ready[i]]],
+                              pair_column[ready[i]][slot_pair[ready[i]]])};
+    return text;
+  endfunction
+
+  task automatic run_holds(input string name, input int holds);
+    logic [31:0] control;
+    load_case(name);
+    power_up();
+    check_reset_values();
+    configure(case_cores);
+    control = 32'((case_cores - 1) << 1) | 32'h1;
+    hold_enable(control, 1);
+    for (int k = 1; k <= holds; k++) begin
+      wait (case_blocks * (holds + 1) >= longint'(case_words / 4) * k || words_pending == 0);
+      if (words_pending == 0)
+        break;
+      hold_enable(control, 0);
+    end
+    wait_case_done();
+    finish_case(case_pairs);
+    $display("ENABLE held low %0d times, %0d with a round-robin pick that differs", hold_count, hold_differing);
+  endtask
+
   task automatic run_workload();
     longint span;
     load_case("workload");
@@ -2416,14 +2647,14 @@
       "cores2": begin
         in_gap_percent = 20;
         random_arbiter = 1;
-        run_plain("cores2");
+        run_holds("cores2", 0);
       end
       "cores3": begin
         in_gap_percent = 10;
         out_mode = 1;
         out_ready_percent = 80;
         random_arbiter = 1;
-        run_plain("cores3");
+        run_holds("cores3", 8);
       end
       "boundary": begin
         out_mode = 1;
@@ -2433,7 +2664,7 @@
       "backpressure": begin
         out_mode = 2;
         random_arbiter = 1;
-        run_plain("backpressure");
+        run_holds("backpressure", 8);
       end
       "core_reset": begin
         in_gap_percent = 10;
@@ -2468,7 +2699,7 @@
         out_mode = 1;
         out_ready_percent = 70;
         random_arbiter = 1;
-        run_plain("mixed");
+        run_holds("mixed", 8);
       end
       "small": begin
         in_gap_percent = 30;
