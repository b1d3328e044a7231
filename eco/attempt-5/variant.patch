Change B, fifth attempt, variant "d2 with the cores copied" (runs/eco-5.rst). Not part of the build.

This file was written by git diff of the work tree against commit d182571. It replaces change B's released
files (eco/eco/design.patch, netlist_change.sv, netlist_change.json, netlist_change.sdc) and adds to the
late-change stage (flow/eco_graft.py: joins through a port's buffer chain and at a named cell pin, per-bit
references, gated groups without an enable; flow/eco.tcl: a report a round, and a first round that only sizes).
To build it: git apply eco/attempt-5/variant.patch, then make signoff-eco.

diff --git a/eco/eco/design.patch b/eco/eco/design.patch
index 09ff211..6b30c8d 100644
--- a/eco/eco/design.patch
+++ b/eco/eco/design.patch
@@ -473,18 +473,19 @@ diff --git a/rtl/dbf.sv b/rtl/dbf.sv
 diff --git a/rtl/dbf_ingress.sv b/rtl/dbf_ingress.sv
 --- a/rtl/dbf_ingress.sv
 +++ b/rtl/dbf_ingress.sv
-@@ -1,7 +1,9 @@
+@@ -1,7 +1,10 @@
  // Ingress writer. Beats pass a two-entry skid buffer into the sending core's slot of the pair
  // buffer (word 64c + beat) on port A, in every cycle that the sequencer leaves the port free.
  // Header beat 0 gives the slot its picture size and row, and the arrival column is counted per
 -// core. Credits go out once after the first enable and then one for every slot release.
-+// core. In the cycle after a header has been stored, its row is checked against the row order
-+// that the core's previous header sets, and a mismatch is reported to the register block a cycle
-+// later. Credits go out once after the first enable and then one for every slot release.
++// core. Each header's row is checked against the row order that the core's previous header sets
++// as its beat 0 is accepted, and a mismatch is reported to the register block in the cycle after
++// that beat has been written into the slot. Credits go out once after the first enable and then
++// one for every slot release.
  module dbf_ingress (
    input  logic              clk,
    input  logic              rst_n,
-@@ -13,6 +15,7 @@
+@@ -13,6 +16,7 @@
  
    input  logic              enable,
    input  logic              restart,
@@ -492,7 +493,7 @@ diff --git a/rtl/dbf_ingress.sv b/rtl/dbf_ingress.sv
    input  logic              slot_release,
    input  logic [1:0]        slot_release_core,
  
-@@ -29,6 +32,7 @@
+@@ -29,6 +33,7 @@
    output logic [3:0][6:0]   slot_col,
    output logic [3:0][5:0]   slot_row,
    output logic [3:0][5:0]   slot_height,
@@ -500,95 +501,122 @@ diff --git a/rtl/dbf_ingress.sv b/rtl/dbf_ingress.sv
    output logic              idle
  );
  
-@@ -52,6 +56,21 @@
+@@ -52,6 +57,26 @@
    logic [3:0]        release_core;
    logic [3:0]        arrived;
    logic              credits_sent;
-+  logic              previous_header_beat;
-+  logic              check;
-+  logic [5:0]        checked_row;
-+  logic [5:0]        checked_height;
-+  logic [3:0]        column_zero;
++  logic              header_in;
++  logic [1:0]        header_core;
++  logic [5:0]        header_row;
++  logic [3:0]        row_start_of;
++  logic              first;
 +  logic              row_start;
-+  logic [6:0]        row_sum;
-+  logic [5:0]        row_after;
-+  logic [3:0][5:0]   row_after_kept;
 +  logic [5:0]        expected;
-+  logic              first;
 +  logic              bounded;
 +  logic [1:0]        bound;
-+  logic [5:0]        compared;
++  logic              start_mismatch;
++  logic              header_start_error;
++  logic              header_within_row;
++  logic [1:0]        kept_core;
++  logic [6:0]        row_sum;
++  logic [5:0]        row_after;
++  logic              beat_two_in;
++  logic [1:0]        header_cores;
++  logic [3:0][5:0]   row_after_kept;
 +  logic              row_mismatch;
++  logic              previous_header_beat;
  
    // Skid buffer
    assign accept = in_valid && in_ready;
-@@ -144,6 +163,66 @@
-       end
+@@ -145,6 +170,88 @@
      end
    end
-+
+ 
 +  // Row-order check
-+  // It runs in the cycle after header beat 0 has been written, on registers alone, so nothing is
-+  // added to the paths of the header beat. A pair has an even number of beats and write_slot
-+  // starts at 0, so header beat 0 always lands in skid entry 0, and entry 0 is not written again
-+  // before the end of the cycle after the beat has left. pair_core then holds the pair's core and
-+  // slot_col the core's new column, which is 0 at the start of a row.
-+  always_ff @(posedge clk or negedge rst_n) begin
-+    if (!rst_n) begin
-+      previous_header_beat <= 1'b0;
-+    end else begin
-+      previous_header_beat <= header_beat;
++  // Each header is checked at the start of a row as its beat 0 is accepted, on in_data, while the
++  // skid buffer's clock gates are open, so the check's state loads only in accepted beats. The
++  // beat that arrives is the pair's beat `beat + skid_count`: the skid buffer holds skid_count
++  // beats from `beat` on, and it never holds two when in_ready is high. The core's column count
++  // and arrival flag are those that the header's own write will update, since the core's
++  // previous header left the skid buffer at least 50 beats earlier. A restart in the same cycle
++  // makes the header the core's first.
++  assign header_in = accept && (skid_count == 2'd0 ? beat == 6'd0 : beat == LAST_BEAT);
++  assign header_core = in_data[1:0];
++  assign header_row = in_data[24:19];
++
++  always_comb begin
++    for (int core = 0; core < 4; core++) begin
++      row_start_of[core] = !arrived[core] || slot_col[core] + 7'd1 == slot_width[core];
 +    end
 +  end
 +
-+  assign check = previous_header_beat && beat == 6'd1;
-+  assign checked_row = skid[0][24:19];
-+  assign checked_height = skid[0][18:13];
++  assign first = restart || !arrived[header_core];
++  assign row_start = first || row_start_of[header_core];
 +
-+  always_comb begin
-+    for (int core = 0; core < 4; core++) begin
-+      column_zero[core] = slot_col[core] == 7'd0;
++  // At the start of a row the header's row is compared with the row that the core's previous
++  // header leads to. Where the core has sent no pair since rst_n or the last restart, its bound
++  // is its number.
++  assign expected = row_after_kept[header_core];
++  assign bounded = first || expected[5:2] == 4'b1111;
++  assign bound = first ? header_core : expected[1:0];
++  assign start_mismatch = row_start
++                        && (bounded ? header_row > {4'd0, bound} : header_row != expected);
++
++  // These registers, like the kept rows, load only in accepted beats and need no reset. A core's
++  // kept row counts only while its arrival flag is set, which only a header of the core sets, and
++  // beat 2 of that header's pair has loaded the row before the core's next header comes. The
++  // results are loaded by every header before they are read. CTRL.CORES is taken with the
++  // header; it changes only while the ingress is idle, so it is the same in the later cycles in
++  // which the header's row is formed.
++  always_ff @(posedge clk) begin
++    if (header_in) begin
++      header_start_error <= start_mismatch;
++      header_within_row <= !row_start;
++      header_cores <= cores;
 +    end
 +  end
 +
-+  assign row_start = column_zero[pair_core];
++  // Row that the header leads to, once its row is complete: N rows on, or past the picture's end
++  // a bound of 0 to 3, kept as 60 to 63. Header beat 0 always lands in skid entry 0 (a pair has
++  // an even number of beats and write_slot starts at 0), and entry 0 is written again only by
++  // beat 2. The skid buffer holds two beats, so beat 2 is accepted at the earliest in the cycle
++  // after beat 0 has been written into the slot, and it lands in entry 0 at the end of its cycle.
++  // The row is therefore formed from entry 0 in that cycle after the write, where it is compared
++  // with the core's kept row, and in the cycle that accepts beat 2, where the kept row takes it.
++  assign kept_core = skid[0][1:0];
++  assign row_sum = {1'b0, skid[0][24:19]} + {5'd0, header_cores} + 7'd1;
++  assign row_after = row_sum < {1'b0, skid[0][18:13]}
++                   ? row_sum[5:0] : {4'b1111, 2'(row_sum - {1'b0, skid[0][18:13]})};
++  assign beat_two_in = accept && (skid_count == 2'd0 ? beat == 6'd2 : beat == 6'd1);
 +
-+  // Row that the core must send once this row is complete: N rows on, or past the picture's end
-+  // a bound of 0 to 3, kept as 60 to 63. The value is never 0, so 0 stands for no pair since
-+  // rst_n or the last restart, whose bound is the core number.
-+  assign row_sum = {1'b0, checked_row} + {5'd0, cores} + 7'd1;
-+  assign row_after = row_sum < {1'b0, checked_height}
-+                   ? row_sum[5:0] : {4'b1111, 2'(row_sum - {1'b0, checked_height})};
++  for (genvar core = 0; core < 4; core++) begin : g_row_after
++    always_ff @(posedge clk) begin
++      if (beat_two_in && kept_core == 2'(core)) begin
++        row_after_kept[core] <= row_after;
++      end
++    end
++  end
 +
-+  // At the start of a row the header's row is compared, within a row the row that it leads to
-+  assign expected = row_after_kept[pair_core];
-+  assign first = expected == 6'd0;
-+  assign bounded = first || expected[5:2] == 4'b1111;
-+  assign bound = first ? pair_core : expected[1:0];
-+  assign compared = row_start ? checked_row : row_after;
-+  assign row_mismatch = row_start && bounded ? checked_row > {4'd0, bound} : compared != expected;
++  // The error is reported in the cycle after header beat 0 has been written into the slot, as a
++  // pulse from a flip-flop, so that no path of the check reaches the register block. pair_core
++  // then holds the header's core. Within a row the header must lead to the same row as the
++  // core's previous header.
++  assign row_mismatch = header_start_error
++                      || (header_within_row && row_after != row_after_kept[pair_core]);
 +
-+  // The error is registered here, so that its path to the register block starts at a flip-flop.
 +  always_ff @(posedge clk or negedge rst_n) begin
 +    if (!rst_n) begin
++      previous_header_beat <= 1'b0;
 +      row_error <= 1'b0;
 +    end else begin
-+      row_error <= check && row_mismatch;
++      previous_header_beat <= header_beat;
++      row_error <= previous_header_beat && beat == 6'd1 && row_mismatch;
 +    end
 +  end
 +
-+  for (genvar core = 0; core < 4; core++) begin : g_row_after
-+    always_ff @(posedge clk or negedge rst_n) begin
-+      if (!rst_n) begin
-+        row_after_kept[core] <= 6'd0;
-+      end else if (restart || (check && pair_core == 2'(core))) begin
-+        row_after_kept[core] <= restart ? 6'd0 : row_after;
-+      end
-+    end
-+  end
- 
    // Credits
    always_ff @(posedge clk or negedge rst_n) begin
+     if (!rst_n) begin
 diff --git a/rtl/dbf_regport.sv b/rtl/dbf_regport.sv
 --- a/rtl/dbf_regport.sv
 +++ b/rtl/dbf_regport.sv
diff --git a/eco/eco/netlist_change.json b/eco/eco/netlist_change.json
index 23f4fee..5de811a 100644
--- a/eco/eco/netlist_change.json
+++ b/eco/eco/netlist_change.json
@@ -2,9 +2,12 @@
   "module": "dbf_change_b",
   "prefix": "change_b",
   "registers": {
+    "row_after_kept": "u_ingress.row_after_kept",
+    "header_cores": "u_ingress.header_cores",
+    "header_start_error": "u_ingress.header_start_error",
+    "header_within_row": "u_ingress.header_within_row",
     "previous_header_beat": "u_ingress.previous_header_beat",
     "row_error": "u_ingress.row_error",
-    "row_after_kept": "u_ingress.row_after_kept",
     "row_err": "u_regs.row_err",
     "row_error_irq": "u_regs.row_error_irq",
     "u_row_error_irq_sync.": "u_regport.u_row_error_irq_sync."
@@ -12,13 +15,21 @@
   "inputs": {
     "clk": {"port": "clk"},
     "reg_clk": {"port": "reg_clk"},
-    "rst_n": {"pin": "u_regs.restart/RESET_B"},
+    "rst_n": {"pin": "u_ingress.arrived[0]/RESET_B"},
+    "regs_rst_n": {"pin": "u_regs.restart/RESET_B"},
     "reg_side_rst_n": {"pin": "u_regport.u_irq_enable_sync.q/RESET_B"},
+    "in_valid": {"buffered_port": "in_valid"},
+    "in_ready": {"pin": "u_ingress.in_ready/Q"},
+    "header_core": {"buffered_port": "in_data[{bit}]"},
+    "header_row": {"buffered_port": "in_data[{bit}]", "offset": 19},
+    "entry_core": {"pin": "u_ingress.skid[{bit}]/Q"},
+    "entry_row": {"pin": "u_ingress.skid[{bit}]/Q", "offset": 19},
+    "entry_height": {"pin": "u_ingress.skid[{bit}]/Q", "offset": 13},
+    "skid_count": {"pin": "u_ingress.skid_count[{bit}]/Q"},
     "beat": {"pin": "u_ingress.beat[{bit}]/Q"},
     "pair_core": {"pin": "u_ingress.pair_core[{bit}]/Q"},
-    "slot_col": {"pin": "u_ingress.slot_col[{bit}]/Q"},
-    "header_row": {"pin": "u_ingress.skid[{bit}]/Q", "offset": 19},
-    "header_height": {"pin": "u_ingress.skid[{bit}]/Q", "offset": 13},
+    "arrived": {"pin": "u_ingress.arrived[{bit}]/Q"},
+    "column_end_n": {"cell_pin": ["_116278_/Y", "_111775_/Y", "_142707_/Y", "_133235_/Y"]},
     "cores": {"pin": "u_regs.cores[{bit}]/Q"},
     "restart": {"pin": "u_regs.restart/Q"},
     "request_seen": {"pin": "u_regport.u_request_sync.q/Q"},
@@ -32,8 +43,17 @@
     "status_read_bit": {"pin": "u_regs.rdata[2]/D", "output": "status_read_bit_changed"},
     "reg_irq_next": {"pin": "u_regport.reg_irq/D", "output": "reg_irq_next_changed"}
   },
+  "gated": {
+    "registers": ["u_ingress.row_after_kept", "u_ingress.header_cores", "u_ingress.header_start_error", "u_ingress.header_within_row"],
+    "sinks": "u_ingress.skid",
+    "near": ["u_ingress.arrived", "u_ingress.skid_count", "u_ingress.in_ready"],
+    "leaf_limit": 8
+  },
   "beside": {
+    "u_ingress.previous_header_beat": "u_ingress.skid_count[0]",
+    "u_ingress.row_error": "u_ingress.skid_count[0]",
     "u_regs.row_err": "u_regs.irq_enable[2]",
+    "u_regs.row_error_irq": "u_regs.irq_enable[2]",
     "u_regport.u_row_error_irq_sync.": "u_regport.u_irq_enable_sync.q"
   }
 }
diff --git a/eco/eco/netlist_change.sdc b/eco/eco/netlist_change.sdc
index 1c048c2..e3fd250 100644
--- a/eco/eco/netlist_change.sdc
+++ b/eco/eco/netlist_change.sdc
@@ -2,3 +2,5 @@
 create_clock -name clk -period 7.407 [get_ports clk]
 create_clock -name reg_clk -period 37.037 [get_ports reg_clk]
 set_clock_groups -asynchronous -group clk -group reg_clk
+# The header fields and in_valid come from the ingress port, 3.7 ns into the cycle (integration notes, Port budgets)
+set_input_delay 3.7 -clock clk [get_ports {in_valid header_core* header_row*}]
diff --git a/eco/eco/netlist_change.sv b/eco/eco/netlist_change.sv
index 032a88c..bf420a7 100644
--- a/eco/eco/netlist_change.sv
+++ b/eco/eco/netlist_change.sv
@@ -1,17 +1,37 @@
 // Logic that change B adds to the frozen netlist. The change's stage synthesizes this module alone and joins
-// its ports to the nets of the routed database (eco/eco/netlist_change.tcl), so no existing cell is
-// resynthesized. The equivalence proofs hold it to the patched RTL of dbf_ingress, dbf_regs and dbf_regport.
+// its ports to the nets of the routed database (flow/eco_graft.py, by eco/eco/netlist_change.json), so no
+// existing cell is resynthesized. The equivalence proofs hold it to the patched RTL of dbf_ingress, dbf_regs and
+// dbf_regport.
+//
+// The check's state loads only in accepted beats, so its flip-flops join the skid buffer's gated clock leaves,
+// whose gates open with in_valid; each keeps its value through one multiplexer. The start of a row is checked
+// on in_data as header beat 0 is accepted, and CTRL.CORES is taken there too, so that the register block's far
+// flip-flops lie on no path of the check. The row that the header leads to is formed from skid entry 0, which
+// holds the header, so that its adder lies on no path from the port: within a row it is compared with the core's
+// kept row in the cycle after the header has been written into the slot, and the kept row takes it as beat 2 is
+// accepted, which is never before that cycle. The column test of each core is the frozen netlist's own
+// (column_end_n), and the core's first pair is known from its arrival flag, so a restart touches none of the
+// check's flip-flops, and these need no reset. rst_n and regs_rst_n are two nets of the design's rst_n tree, one
+// beside the ingress and one beside the register block.
 module dbf_change_b (
   input  logic            clk,
   input  logic            reg_clk,
   input  logic            rst_n,
+  input  logic            regs_rst_n,
   input  logic            reg_side_rst_n,
 
+  input  logic            in_valid,
+  input  logic            in_ready,
+  input  logic [1:0]      header_core,
+  input  logic [5:0]      header_row,
+  input  logic [1:0]      entry_core,
+  input  logic [5:0]      entry_row,
+  input  logic [5:0]      entry_height,
+  input  logic [1:0]      skid_count,
   input  logic [5:0]      beat,
   input  logic [1:0]      pair_core,
-  input  logic [27:0]     slot_col,
-  input  logic [5:0]      header_row,
-  input  logic [5:0]      header_height,
+  input  logic [3:0]      arrived,
+  input  logic [3:0]      column_end_n,
   input  logic [1:0]      cores,
   input  logic            restart,
 
@@ -28,105 +48,160 @@ module dbf_change_b (
 );
 
   localparam logic [5:0] ADDR_STATUS = 6'd1;
+  localparam logic [5:0] LAST_BEAT = 6'd51;
 
-  logic              header_beat;
-  logic              previous_header_beat;
-  logic              check;
-  logic [3:0]        column_zero;
+  logic              header_in;
+  logic [3:0]        row_start_of;
+  logic              arrived_selected;
+  logic              row_start_selected;
+  logic              first;
   logic              row_start;
+  logic [5:0]        expected;
+  logic              bounded;
+  logic [1:0]        bound;
+  logic              start_mismatch;
+  logic              header_start_error;
+  logic              header_start_error_next;
+  logic              header_within_row;
+  logic              header_within_row_next;
   logic [6:0]        row_sum;
   logic [5:0]        row_after;
+  logic              beat_two_in;
+  logic [1:0]        header_cores;
+  logic [1:0]        header_cores_next;
+  logic [5:0]        pair_kept;
   logic [3:0][5:0]   row_after_kept;
-  logic [5:0]        row_after_cleared;
-  logic [3:0]        row_after_load;
   logic [3:0][5:0]   row_after_next;
-  logic [5:0]        expected;
-  logic              first;
-  logic              bounded;
-  logic [1:0]        bound;
-  logic [5:0]        compared;
   logic              row_mismatch;
+  logic              previous_header_beat;
   logic              row_error;
   logic              access;
   logic              row_err;
   logic              row_error_irq;
   logic              row_error_irq_seen;
 
-  // Row-order check
-  assign header_beat = beat == 6'd0;
+  // Start of a row, in the cycle that accepts header beat 0
+  assign header_in = in_valid && in_ready && (skid_count == 2'd0 ? beat == 6'd0 : beat == LAST_BEAT);
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      previous_header_beat <= 1'b0;
-    end else begin
-      previous_header_beat <= header_beat;
+  always_comb begin
+    for (int core = 0; core < 4; core++) begin
+      row_start_of[core] = !arrived[core] || !column_end_n[core];
     end
   end
 
-  assign check = previous_header_beat && beat == 6'd1;
+  // The selections by core are four-input multiplexer cells, where synthesis would build each from three.
+  sg13g2_mux4_1 u_arrived_select (
+    .A0(arrived[0]), .A1(arrived[1]), .A2(arrived[2]), .A3(arrived[3]),
+    .S0(header_core[0]), .S1(header_core[1]), .X(arrived_selected)
+  );
+
+  sg13g2_mux4_1 u_row_start_select (
+    .A0(row_start_of[0]), .A1(row_start_of[1]), .A2(row_start_of[2]), .A3(row_start_of[3]),
+    .S0(header_core[0]), .S1(header_core[1]), .X(row_start_selected)
+  );
 
-  always_comb begin
-    for (int core = 0; core < 4; core++) begin
-      column_zero[core] = slot_col[7 * core +: 7] == 7'd0;
-    end
+  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_select
+    sg13g2_mux4_1 u_expected (
+      .A0(row_after_kept[0][bit_index]), .A1(row_after_kept[1][bit_index]),
+      .A2(row_after_kept[2][bit_index]), .A3(row_after_kept[3][bit_index]),
+      .S0(header_core[0]), .S1(header_core[1]), .X(expected[bit_index])
+    );
   end
 
-  assign row_start = column_zero[pair_core];
-  assign row_sum = {1'b0, header_row} + {5'd0, cores} + 7'd1;
-  assign row_after = row_sum < {1'b0, header_height}
-                   ? row_sum[5:0] : {4'b1111, 2'(row_sum - {1'b0, header_height})};
-  assign expected = row_after_kept[pair_core];
-  assign first = expected == 6'd0;
+  assign first = restart || !arrived_selected;
+  assign row_start = first || row_start_selected;
   assign bounded = first || expected[5:2] == 4'b1111;
-  assign bound = first ? pair_core : expected[1:0];
-  assign compared = row_start ? header_row : row_after;
-  assign row_mismatch = row_start && bounded ? header_row > {4'd0, bound} : compared != expected;
+  assign bound = first ? header_core : expected[1:0];
+  assign start_mismatch = row_start
+                        && (bounded ? header_row > {4'd0, bound} : header_row != expected);
+
+  // The results at the start of a row, on gated leaves: the hold path of each bit is one multiplexer cell.
+  sg13g2_mux2_1 u_start_error_hold (
+    .A0(header_start_error),
+    .A1(start_mismatch),
+    .S(header_in),
+    .X(header_start_error_next)
+  );
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      row_error <= 1'b0;
-    end else begin
-      row_error <= check && row_mismatch;
-    end
+  sg13g2_mux2_1 u_within_row_hold (
+    .A0(header_within_row),
+    .A1(!row_start),
+    .S(header_in),
+    .X(header_within_row_next)
+  );
+
+  // CTRL.CORES as the header is accepted, kept beside the check: it changes only while the ingress is idle
+  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_cores
+    sg13g2_mux2_1 u_hold (
+      .A0(header_cores[bit_index]),
+      .A1(cores[bit_index]),
+      .S(header_in),
+      .X(header_cores_next[bit_index])
+    );
   end
 
-  // The hold path of each kept bit is one multiplexer cell, where synthesis would build two.
-  assign row_after_cleared = restart ? 6'd0 : row_after;
+  always_ff @(posedge clk) begin
+    header_start_error <= header_start_error_next;
+    header_within_row <= header_within_row_next;
+    header_cores <= header_cores_next;
+  end
 
-  for (genvar core = 0; core < 4; core++) begin : g_row_after
-    assign row_after_load[core] = restart || (check && pair_core == 2'(core));
+  // Row that the header in skid entry 0 leads to, and the core's kept row, loaded as beat 2 is accepted
+  assign row_sum = {1'b0, entry_row} + {5'd0, header_cores} + 7'd1;
+  assign row_after = row_sum < {1'b0, entry_height}
+                   ? row_sum[5:0] : {4'b1111, 2'(row_sum - {1'b0, entry_height})};
+  assign beat_two_in = in_valid && in_ready && (skid_count == 2'd0 ? beat == 6'd2 : beat == 6'd1);
 
+  for (genvar core = 0; core < 4; core++) begin : g_row_after
     for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_bit
       sg13g2_mux2_1 u_hold (
         .A0(row_after_kept[core][bit_index]),
-        .A1(row_after_cleared[bit_index]),
-        .S(row_after_load[core]),
+        .A1(row_after[bit_index]),
+        .S(beat_two_in && entry_core == 2'(core)),
         .X(row_after_next[core][bit_index])
       );
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
-      if (!rst_n) begin
-        row_after_kept[core] <= 6'd0;
-      end else begin
-        row_after_kept[core] <= row_after_next[core];
-      end
+    always_ff @(posedge clk) begin
+      row_after_kept[core] <= row_after_next[core];
     end
   end
 
-  // ROW_ERR and its interrupt level
-  assign access = request_seen && !request_taken;
+  // The error pulse, in the cycle after header beat 0 has been written into the slot, on free-running leaves.
+  // pair_core then holds the header's core, whose kept row is still the previous header's.
+  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_pair_kept
+    sg13g2_mux4_1 u_pair_kept (
+      .A0(row_after_kept[0][bit_index]), .A1(row_after_kept[1][bit_index]),
+      .A2(row_after_kept[2][bit_index]), .A3(row_after_kept[3][bit_index]),
+      .S0(pair_core[0]), .S1(pair_core[1]), .X(pair_kept[bit_index])
+    );
+  end
+
+  assign row_mismatch = header_start_error || (header_within_row && row_after != pair_kept);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      previous_header_beat <= 1'b0;
+      row_error <= 1'b0;
+    end else begin
+      previous_header_beat <= beat == 6'd0;
+      row_error <= previous_header_beat && beat == 6'd1 && row_mismatch;
+    end
+  end
+
+  // ROW_ERR and its interrupt level
+  assign access = request_seen && !request_taken;
+
+  always_ff @(posedge clk or negedge regs_rst_n) begin
+    if (!regs_rst_n) begin
       row_err <= 1'b0;
     end else if (row_error || (access && we && addr == ADDR_STATUS && status_clear)) begin
       row_err <= row_error;
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge regs_rst_n) begin
+    if (!regs_rst_n) begin
       row_error_irq <= 1'b0;
     end else begin
       row_error_irq <= row_err && irq_enable;
diff --git a/flow/eco.tcl b/flow/eco.tcl
index e4f0ddb..202a0da 100644
--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -138,6 +138,9 @@ while 1 {
     lassign [pin_slack $observed] setup setup_pin hold hold_pin
     puts [format "change: round %d, worst setup %.3f ns at %s and hold %.3f ns at %s, through %d pins" \
         $round $setup $setup_pin $hold $hold_pin [llength $observed]]
+    report_checks -path_delay max -through [get_pins $setup_pin] -fields {cap slew fanout} -digits 3 \
+        > $reports/eco_round$round.rpt
+    report_checks -path_delay min -through [get_pins $hold_pin] -digits 3 >> $reports/eco_round$round.rpt
     if {($setup >= $routed_setup_margin && $hold >= $hold_margin) || $round == $eco_rounds} break
     incr round
 
@@ -145,7 +148,10 @@ while 1 {
     set before [cell_snapshot]
     set held [hold_all_but $added [live_nets $touched]]
     set fixed [fix_all_but $added]
-    if {$setup < $routed_setup_margin} {
+    # The first round only sizes the new cells, which adds none; later rounds may also buffer.
+    if {$setup < $routed_setup_margin && $round == 1} {
+        repair_timing -setup -setup_margin $routed_setup_margin -sequence size
+    } elseif {$setup < $routed_setup_margin} {
         repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap
     }
     repair_timing -hold -hold_margin $hold_margin
diff --git a/flow/eco_graft.py b/flow/eco_graft.py
index 569ca67..e949c50 100644
--- a/flow/eco_graft.py
+++ b/flow/eco_graft.py
@@ -3,8 +3,14 @@
 The change's logic is a module synthesized alone. Its inputs are joined to nets of the start, its spliced outputs
 take over a pin of the start from the net that drove it, and its flip-flops become scan flops named as the
 change's synthesis of the whole design names them. Flops listed as gated are put on leaves of clock gates whose
-sinks are all named alike, nearest the registers that they serve, and those gates take the change's widened
-enable; flops listed as beside a register take that register's leaf. Every other cell of the start is written back as it was.
+sinks are all named alike, nearest the registers that they serve; where the spec names an enable input and output,
+those gates take the change's widened enable, and else they keep their own, which must then open in every cycle in
+which the flops load. Flops listed as beside a register take that register's leaf. Every other cell of the start is
+written back as it was.
+
+An input is joined to a clock or port net ("port"), to the net behind a port's input buffer ("buffered_port"), to
+the net on a register's pin ("pin") or to the net on the pin of any other cell of the start ("cell_pin"), where
+"{bit}" in the reference counts from "offset" and a list gives one reference per bit.
 """
 
 import argparse
@@ -61,14 +67,37 @@ class Netlist:
             raise SystemExit("eco-graft: %d registers named %s in the netlist" % (len(names), base))
         return names[0]
 
-    def pin_net(self, reference):
+    def pin_net(self, reference, register=True):
         instance, pin = reference.rsplit("/", 1)
-        name = self.register(instance)
+        if register:
+            name = self.register(instance)
+        elif instance in self.instances:
+            name = instance
+        else:
+            raise SystemExit("eco-graft: no cell %s in the netlist" % instance)
         net = self.instances[name][1].get(pin)
         if net is None:
             raise SystemExit("eco-graft: %s has no net on %s" % (name, pin))
         return name, net
 
+    def buffered_port(self, port):
+        """The net at the end of the chain of buffers behind a port (hold buffers, then its input buffer), or the
+        port's own net where it has none."""
+        if port not in self.ports and port.split("[", 1)[0] not in self.ports:
+            raise SystemExit("eco-graft: no port %s" % port)
+        if not hasattr(self, "loads"):
+            self.loads = {}
+            for name, (kind, pins) in self.instances.items():
+                for pin, value in pins.items():
+                    if pin not in ("X", "Y", "Q"):
+                        self.loads.setdefault(value, []).append((kind, pins))
+        net = port
+        while True:
+            loads = self.loads.get(net, [])
+            if len(loads) != 1 or not loads[0][0].startswith("sg13g2_buf_"):
+                return net
+            net = loads[0][1]["X"]
+
 
 def read_positions(path):
     positions = {}
@@ -115,8 +144,9 @@ def clock_leaves(start):
     return gates
 
 
-def choose_leaves(start, positions, gated, count):
-    """Leaves for `count` flops: under gates that clock only the named sinks, nearest the named registers."""
+def choose_leaves(start, positions, gated, count, taken):
+    """Leaves for `count` flops: under gates that clock only the named sinks, nearest the named registers, less
+    the room that earlier groups took (`taken`, by leaf net)."""
     near = [positions[name] for name in start.instances
             if any(name.startswith(prefix) for prefix in gated["near"]) and name in positions
             and "Q" in start.instances[name][1]]
@@ -128,7 +158,10 @@ def choose_leaves(start, positions, gated, count):
         if not leaves or not all(sink.startswith(gated["sinks"]) for _, _, sinks in leaves for sink in sinks):
             continue
         for net, driver, sinks in leaves:
-            room = gated["leaf_limit"] - len(sinks)
+            # The layout step takes leaves behind a clock buffer, not a gate's own output.
+            if driver == gate:
+                continue
+            room = gated["leaf_limit"] - len(sinks) - taken.get(net, 0)
             if room > 0 and driver in positions:
                 x, y = positions[driver]
                 candidates.append((math.hypot(x - centre[0], y - centre[1]), gate, net, room))
@@ -165,11 +198,20 @@ def main(argv):
     for port, join in spec["inputs"].items():
         direction, width = change.ports[port]
         for bit, name in enumerate(bit_names(port, width)):
-            if "port" in join:
-                nets[name] = join["port"]
+            kind, reference = [(key, value) for key, value in join.items() if key != "offset"][0]
+            if isinstance(reference, list):
+                if len(reference) != max(width, 1):
+                    raise SystemExit("eco-graft: %s lists %d references for %d bits" % (port, len(reference), width))
+                reference = reference[bit]
+            reference = reference.replace("{bit}", str(bit + join.get("offset", 0)))
+            if kind == "port":
+                nets[name] = reference
+            elif kind == "buffered_port":
+                nets[name] = start.buffered_port(reference)
+            elif kind in ("pin", "cell_pin"):
+                nets[name] = start.pin_net(reference, register=kind == "pin")[1]
             else:
-                reference = join["pin"].replace("{bit}", str(bit + join.get("offset", 0)))
-                nets[name] = start.pin_net(reference)[1]
+                raise SystemExit("eco-graft: input %s has an unknown join %s" % (port, kind))
     rewired = {}
     for port, splice in spec["splices"].items():
         instance, pin = splice["pin"].rsplit("/", 1)
@@ -195,23 +237,34 @@ def main(argv):
         if names[name] in start.instances:
             raise SystemExit("eco-graft: %s is already in the start" % names[name])
 
-    # Clock leaves of the gated registers, and the gates whose enable widens
+    # Clock leaves of the gated registers, and the gates whose enable widens. "gated" is one group or a list of
+    # groups, each with its registers, the sinks that its gates must clock alone and the registers it stands near.
     leaf_of = {}
     gates = []
-    centre = None
-    chosen = []
-    gated = spec.get("gated")
-    if gated:
+    gates_kept = []
+    placed = []
+    groups = spec.get("gated", [])
+    if isinstance(groups, dict):
+        groups = [groups]
+    taken = {}
+    for gated in groups:
         flops = sorted(name for name in change.instances if any(
             base_name(names[name]).startswith(register) for register in gated["registers"]))
-        centre, chosen = choose_leaves(start, positions, gated, len(flops))
-        leaf_of = {flop: net for flop, (gate, net, reach) in zip(flops, chosen)}
-        gates = sorted(set(gate for gate, net, reach in chosen))
-        enable_nets = set(start.instances[gate][1]["GATE"] for gate in gates)
-        nets[gated["input"]] = sorted(enable_nets)[0]
-        nets[gated["output"]] = prefix + "." + gated["output"]
-        for gate in gates:
-            rewired[(gate, "GATE")] = nets[gated["output"]]
+        centre, chosen = choose_leaves(start, positions, gated, len(flops), taken)
+        for gate, net, reach in chosen:
+            taken[net] = taken.get(net, 0) + 1
+        leaf_of.update({flop: net for flop, (gate, net, reach) in zip(flops, chosen)})
+        group_gates = sorted(set(gate for gate, net, reach in chosen))
+        if "output" in gated:
+            enable_nets = set(start.instances[gate][1]["GATE"] for gate in group_gates)
+            nets[gated["input"]] = sorted(enable_nets)[0]
+            nets[gated["output"]] = prefix + "." + gated["output"]
+            for gate in group_gates:
+                rewired[(gate, "GATE")] = nets[gated["output"]]
+            gates += group_gates
+        else:
+            gates_kept += group_gates
+        placed.append((len(flops), centre, chosen))
 
     # Other flops take the leaf of a register that they stand beside
     for name in change.instances:
@@ -261,9 +314,12 @@ def main(argv):
         len(change.instances), sum("Q" in pins for _, pins in change.instances.values()), args.change))
     print("eco-graft: %d pins of the start rewired, clock gates widened: %s" % (
         len(rewired), " ".join(gates) if gates else "none"))
-    if chosen:
-        print("eco-graft: gated flops on %d leaves around (%.0f, %.0f) um, farthest leaf %.0f um away" % (
-            len(set(net for _, net, _ in chosen)), centre[0], centre[1], max(reach for _, _, reach in chosen)))
+    if gates_kept:
+        print("eco-graft: gated flops on leaves of %d gates whose enables stay: %s" % (
+            len(gates_kept), " ".join(sorted(set(gates_kept)))))
+    for count, centre, chosen in placed:
+        print("eco-graft: %d gated flops on %d leaves around (%.0f, %.0f) um, farthest leaf %.0f um away" % (
+            count, len(set(net for _, net, _ in chosen)), centre[0], centre[1], max(reach for _, _, reach in chosen)))
     for flop in sorted(leaf_of):
         print("eco-graft: %s on %s" % (names[flop], leaf_of[flop]))
     return 0
