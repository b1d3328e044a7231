diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -572,3 +572,26 @@
    * - Credit return and header
      - a credit pulse for one core and a header from another
      - independent
+   * - Start of a pair
+     - pairs of two or more cores that may start in the same cycle (Arcachon-DBF specification, section Ordering)
+     - the pair with the lowest row in the sequence starts first. Pairs start one at a time, so the credits return in the order in which the pairs start.
+
+Late changes
+------------
+
+This revision carries late change A, the start of the lowest row first
+(Where requests meet, start of a pair). No port or register changes, but the
+order in which pairs are filtered does, and with it the time from a pair's
+last beat to its blocks at the egress. The change waits for the customer's
+approval of that latency change.
+
+For example, when pair (0, 5) of core 0 and pair (1, 2) of core 1 may both
+start in the same cycle, (0, 5) starts first and core 0's credit returns
+first, even when core 0's previous pair was the last one to start. The
+round-robin pick of the previous revision took (1, 2) first in that case.
+
+Such a meeting is rare in streaming traffic. A test can make one with
+CTRL.ENABLE. While it is 0 no pair starts and no beat is accepted, but the
+pairs in flight finish, so pairs that were already waiting in their slots
+when it was cleared become free together. They start one after another, the
+lowest row first, once ENABLE is set again.
diff --git a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -71,7 +71,7 @@
      - skid buffer, header parse, per-core arrival position, pair buffer port A (with the sequencer's left-context writes first), credits
    * - Row scheduler
      - ``dbf_sched``
-     - per-core column counters, leading-core pointer, lag check, round-robin pick
+     - per-core column counters, leading-core pointer, lag check, pick of the lowest row
    * - Edge sequencer
      - ``dbf_seq``
      - pair context, vertical-phase and horizontal-phase sequencing, bS and QP per line, pair buffer port B, line-buffer requests, egress pushes
@@ -327,10 +327,18 @@
 The last pair of a row therefore starts only after the previous row is
 complete, whatever the two widths, so rows always complete in sequence order
 and the rows in progress stay consecutive (second review, case 1). When the
-leading core's row completes, the pointer steps to the next core. Among the
-pairs that may start, one is picked round-robin, searching from the core after
-the one picked last; the lag check, the pick and the counter update close in
-one cycle.
+leading core's row completes, the pointer steps to the next core.
+
+Among the pairs that may start, the one with the lowest pair row starts
+first. The rows in progress follow the leading core in core order, so that
+pair belongs to the first core, in rotating order from the pointer, whose
+pair may start. With three cores and the pointer at core 2, for example, the
+order is core 2, core 0, core 1. The scheduler therefore takes the pick from
+the pointer and the ready flags alone and compares no row numbers, and the
+lag check, the pick and the counter update still close in one cycle. Cores
+beyond the core count never hold a pair, so the rotation runs over all four
+cores. Up to late change A the pick was round-robin, starting after the core
+picked last.
 
 After ``rst_n`` and after every CTRL write that changes CORES, all counters and
 the pointer clear, and the cores must start a new picture with core 0 at row
@@ -340,9 +348,7 @@
 After ``rst_n`` and after such a restart only the leading core, core 0, can
 be ready, because every other core waits until its predecessor has fully
 filtered two pairs of its row. The first pair to start is therefore always
-core 0's pair (0, 0), whatever the round-robin position, and its blocks are
-the first to reach the egress. The position is kept through a reset and a
-restart, since it only matters when two cores are ready together.
+core 0's pair (0, 0), and its blocks are the first to reach the egress.
 
 Clocks, resets and modes
 ------------------------
@@ -655,6 +661,20 @@
 each core's arrival position (row and column), the scheduler keeps the
 leading-core pointer, and STATUS and IRQ_ENABLE reserve the ROW_ERR bits.
 
+Late change A lets the lowest row start first (Ordering). The pick takes its
+rotation from the leading-core pointer instead of the core picked last, so it
+adds no flip-flop and its loop gets no deeper. The change leaves every port
+and register as it was, but it changes when each pair is filtered and so the
+latency from a pair's arrival to its blocks at the egress. It waits for the
+customer's approval of that latency change.
+
+The pick differs from the round-robin one only when pairs of two cores become
+free to start in the same cycle. That never happened in the bench's runs,
+which therefore give the same figures as before (77 cycles per pair on the
+workload). One core's pair usually becomes free a cycle before another's,
+because the lag flags are registered and the pick runs in every cycle in
+which the scheduler's start register is free.
+
 Verification
 ------------
 
diff --git a/rtl/dbf_sched.sv b/rtl/dbf_sched.sv
--- a/rtl/dbf_sched.sv
+++ b/rtl/dbf_sched.sv
@@ -1,7 +1,8 @@
 // Row scheduler. Per core it counts the column of the next pair to start and the fully filtered
 // pairs of the current row, and a pointer marks the leading core, the one with the lowest row.
 // A waiting pair starts once its core's previous pair is done, if the core leads or its
-// predecessor is two pairs ahead and the pair is not the last of its row.
+// predecessor is two pairs ahead and the pair is not the last of its row. Of the pairs that may
+// start, the one with the lowest row goes first.
 module dbf_sched (
   input  logic            clk,
   input  logic            rst_n,
@@ -35,7 +36,7 @@
   logic [3:0]      ready;
   logic [7:0]      ready_twice;
   logic [3:0]      rotated;
-  logic [3:0]      first_after;
+  logic [3:0]      first_ready;
   logic [3:0]      pick;
   logic [1:0]      pick_core;
   logic            pick_any;
@@ -74,20 +75,23 @@
     end
   end
 
-  // Round-robin pick, starting after the core picked last
+  // Lowest row first
+  // The rows in progress run on from the leading core in core order, so the first ready core in
+  // rotating order from the pointer holds the lowest row, and no row number is compared. Cores
+  // beyond the core count never hold a pair, so the rotation can run over all four.
   assign ready_twice = {ready, ready};
-  assign rotated = 4'(ready_twice >> (start_core + 2'd1));
+  assign rotated = 4'(ready_twice >> lead);
 
   always_comb begin
-    first_after = 4'b0000;
+    first_ready = 4'b0000;
     if (rotated[0]) begin
-      first_after = 4'b0001;
+      first_ready = 4'b0001;
     end else if (rotated[1]) begin
-      first_after = 4'b0010;
+      first_ready = 4'b0010;
     end else if (rotated[2]) begin
-      first_after = 4'b0100;
+      first_ready = 4'b0100;
     end else if (rotated[3]) begin
-      first_after = 4'b1000;
+      first_ready = 4'b1000;
     end
   end
 
@@ -97,8 +101,8 @@
     pick = 4'b0000;
     pick_core = 2'd0;
     for (int offset = 0; offset < 4; offset++) begin
-      if (first_after[offset]) begin
-        pick_core = start_core + 2'd1 + 2'(offset);
+      if (first_ready[offset]) begin
+        pick_core = lead + 2'(offset);
       end
     end
     for (int core = 0; core < 4; core++) begin
