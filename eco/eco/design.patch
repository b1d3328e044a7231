diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -372,6 +372,77 @@
 nothing, so a picture cut short is cleared only by ``rst_n``, with the cores
 reset too.
 
+Row-order check
+~~~~~~~~~~~~~~~
+
+The block checks the row of every pair it receives against these rules and
+sets STATUS.ROW_ERR when a core breaks them. The pair itself is filtered and
+sent as its header says, so the bit only reports. Each core is checked on its
+own arrivals alone. The header's core number (beat 0, bits 1:0) selects the
+core, and the core's last pair since ``rst_n`` or since the last write that
+changed CTRL.CORES gives the rows that its next pair may carry.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Core's last pair
+     - Rows allowed for its next pair
+   * - none
+     - 0 to ``c``, for core ``c``
+   * - row ``R``, not at its last column
+     - ``R``
+   * - row ``R`` at its last column, ``R+N`` < ``H``
+     - ``R+N``
+   * - row ``R`` at its last column, ``R+N`` >= ``H``
+     - 0 to ``R+N-H``
+
+Here ``N`` is CTRL.CORES + 1 and ``H`` the height in the last pair's header.
+The block counts each core's columns itself. The count starts at 0 with the
+core's first pair and again after every last column, and the last column is
+``W``-1 for the width ``W`` in the previous pair's header. The count has seven
+bits, so it also starts again after column 127, which only a width that
+shrinks within a row can reach. The header's row
+field (beat 0, bits 24:19) is compared.
+
+Where a range is given, the row the rules expect depends on pictures that
+the core never sees. A picture of fewer than ``N`` rows can lie wholly in the
+other cores' rows, and each such picture moves the core's next row down by
+its height. Only the top of the range is therefore checked, although in a
+sequence of pictures that all have at least ``N`` rows the top is the only
+legal row. A core that sends a lower row there is not reported.
+
+Some examples, with four cores and pictures of 34 rows unless said
+otherwise:
+
+* core 2, after the last pair of row 30, may send row 0 of the next picture
+  only, and row 1 sets ROW_ERR;
+* core 3, after the last pair of row 31, may send row 0 or 1, and row 2 sets
+  ROW_ERR;
+* core 1 sends pair (5, 3) of a row 8 pairs wide and then a pair of row 9,
+  which sets ROW_ERR because the row is not yet complete;
+* core 1 sends row 2 as its first pair after ``rst_n``, which sets ROW_ERR;
+* with two cores and pictures of 1, 1 and 3 rows, core 0 sends row 0 of the
+  first picture and then row 0 of the third; 0 + 2 - 1 = 1 allows rows 0 and
+  1, so nothing is reported.
+
+The expectation always follows the last pair as it was received. A core that
+sends one wrong row and then goes on in order from it sets the bit once, at
+the first pair of that row.
+
+Within a row the block compares the row that each header leads to, its row
+plus ``N`` or the bound past the picture's end, rather than the row itself.
+For rows below the picture's height, which are all that a picture has, and a
+height that stays the same within the row, this is the same as comparing the
+rows. Otherwise the outcome is that of the reference model, which lists the
+pairs of a case that set the bit (``python3 model/dbf_model.py CASE
+--row-errors``).
+
+The check is made in the ``clk`` cycle after the one in which header beat 0
+is written into the core's slot, and ROW_ERR is set at the end of the cycle
+after the check. A STATUS read
+whose ``reg_req`` rises after the pair's last beat has been accepted returns
+ROW_ERR = 1.
+
 Egress link
 -----------
 
@@ -462,7 +533,7 @@
      - 2
      - W1C
      - 0
-     - ROW_ERR: reserved for the arrival check of a later revision; reads 0
+     - ROW_ERR: a pair broke the row order (Row-order check). Cleared by writing 1 and by ``rst_n``, not by ``reg_rst_n``
    * - 2
      - IRQ_ENABLE
      - 1
@@ -474,7 +545,7 @@
      - 2
      - RW
      - 0
-     - ROW_ERR interrupt enable (reserved, stored)
+     - ROW_ERR interrupt enable
    * - 3
      - PAIR_COUNT
      - 31:0
@@ -489,10 +560,22 @@
      - block version
 
 ``reg_irq`` is high while ``(STATUS & IRQ_ENABLE) & 0x6`` is not zero. CTRL,
-IRQ_ENABLE and PAIR_COUNT are in the ``clk`` domain and are reset by
-``rst_n``. Writing CTRL.ENABLE to 0 stops the block from accepting beats and
-from starting pairs. Up to three pairs already started are finished and
-sent, and their credits can return after the write's ``reg_ack``.
+IRQ_ENABLE, PAIR_COUNT and STATUS.ROW_ERR are in the ``clk`` domain and are
+reset by ``rst_n``. STATUS.CORE_RESET is kept in the ``reg_clk`` domain and
+reaches ``clk`` through a two-flop synchronizer. Writing CTRL.ENABLE to 0
+stops the block from accepting beats and from starting pairs. Up to three
+pairs already started are finished and sent, and their credits can return
+after the write's ``reg_ack``.
+
+The CORE_RESET interrupt is formed in ``reg_clk`` from CORE_RESET and a
+synchronized copy of IRQ_ENABLE bit 1, as in the base revision. ROW_ERR and
+IRQ_ENABLE bit 2 are combined in a ``clk`` flip-flop, whose level reaches
+``reg_irq`` through a two-flop synchronizer and the ``reg_irq`` flip-flop.
+``reg_irq`` therefore follows a change of ROW_ERR or of IRQ_ENABLE bit 2
+within one ``clk`` cycle and four ``reg_clk`` cycles. A STATUS write that
+clears ROW_ERR takes effect by the time ``reg_ack`` rises, so a STATUS read
+after it returns the new value while ``reg_irq`` may still be high for that
+long. While ``rst_n`` is low ``reg_irq`` is low.
 
 Resets
 ------
@@ -506,7 +589,8 @@
 
 ``rst_n`` alone resets the ``clk`` domain: the ingress (including a pair that
 was being received), all slots, the scheduler's counters, the datapath, the
-egress and the registers CTRL, IRQ_ENABLE and PAIR_COUNT. Blocks that were in
+egress, the row-order check and the registers CTRL, IRQ_ENABLE, PAIR_COUNT
+and STATUS.ROW_ERR. Blocks that were in
 the egress are lost. While ``rst_n`` is low ``in_ready``, ``out_valid`` and
 ``reg_ack`` are low, a ``reg_ack`` that was high falls, ``reg_rdata`` is 0,
 and no request is performed. A register request that the host still holds
@@ -561,8 +645,8 @@
      - the slot's last block read and a new header from core ``c``
      - cannot meet: the core has no credit until the read has happened and ``in_credit[c]`` has pulsed
    * - STATUS bit
-     - a write-1-to-clear and a new event in the same cycle
-     - the bit stays set
+     - a write-1-to-clear and a new event in the same cycle (``rst_n`` low for CORE_RESET, for ROW_ERR the error of a pair that breaks the row order, two cycles after its header beat 0 is written)
+     - the bit stays set, and ``reg_irq`` stays high if the bit is enabled
    * - STATUS or PAIR_COUNT
      - a read and an update in the same cycle
      - the read returns the old or the new value; either is correct
@@ -595,3 +679,8 @@
 pairs in flight finish, so pairs that were already waiting in their slots
 when it was cleared become free together. They start one after another, the
 lowest row first, once ENABLE is set again.
+
+The revision also carries late change B, the row-order check (Row-order
+check), which makes STATUS.ROW_ERR and IRQ_ENABLE bit 2 live. The CORE_RESET
+interrupt keeps its path and its timing. Change B waits for the core team's
+sign-off of the header fields that it checks.
diff --git a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -68,7 +68,7 @@
      - Job
    * - Ingress writer
      - ``dbf_ingress``
-     - skid buffer, header parse, per-core arrival position, pair buffer port A (with the sequencer's left-context writes first), credits
+     - skid buffer, header parse, per-core arrival position, row-order check, pair buffer port A (with the sequencer's left-context writes first), credits
    * - Row scheduler
      - ``dbf_sched``
      - per-core column counters, leading-core pointer, lag check, pick of the lowest row
@@ -98,7 +98,7 @@
      - output FIFO with two push ports, valid/ready
    * - Register block
      - ``dbf_regs``
-     - CTRL, IRQ_ENABLE, PAIR_COUNT, status
+     - CTRL, IRQ_ENABLE, PAIR_COUNT, status, interrupt level
    * - Register port
      - ``dbf_regport``
      - four-phase handshake on ``reg_clk``, synchronizers, CORE_RESET
@@ -496,6 +496,11 @@
 are sampled in ``clk`` only after the slot's synchronized go level, so they
 need no synchronizer of their own.
 
+Late change B adds a second interrupt source in the ``clk`` domain. The
+register block registers ``ROW_ERR and its enable`` in ``clk``, and the port
+takes that level through a two-flop synchronizer of its own and ORs it into
+the ``reg_irq`` flip-flop. The CORE_RESET interrupt keeps its path.
+
 SRAM timing budgets
 -------------------
 
@@ -675,13 +680,66 @@
 because the lag flags are registered and the pick runs in every cycle in
 which the scheduler's start register is free.
 
+Late change B makes STATUS.ROW_ERR and its interrupt enable live. The ingress
+checks each header's row against the row order of its core (interface,
+Row-order check), and the register block holds ROW_ERR and the interrupt
+level. The change waits for the core team's sign-off of the header fields
+that it checks.
+
+The check needs one number per core: the row that the core must send once
+its current row is complete. Every header gives that row as its own row plus
+N, or, past the picture's end, a bound of 0 to 3, which we keep as 60 to 63
+because no picture has such rows. The number is never 0, so 0 marks a core
+that has sent no pair since ``rst_n`` or the last restart, and its bound is
+its core number. The ingress keeps the number of each core's last header in
+six flip-flops. The next header of the core is checked against it at the
+start of a row, and within a row it must give the same number, which holds
+only for the same row.
+
+The check runs in the cycle after header beat 0 has been written, from
+registers only. A pair has 52 beats and the skid buffer's write pointer
+starts at entry 0, so header beat 0 always lands in entry 0, and that entry
+is written again at the earliest at the end of the cycle after the beat has
+left. The check reads the row and height fields there. One flip-flop holds
+whether the previous cycle's head was beat 0, so the check's cycle is the
+first with beat 1 at the head. The pair's core is in ``pair_core``, and the
+core's column count has already moved on, so a count of 0 marks the start of
+a row. Nothing is added to the paths of the header beat. The row and height
+fields that the ingress keeps per core in the base design are read by
+nothing there, so synthesis removes them, and reading them would have cost
+48 flip-flops instead of 24.
+
+A core sees only its own rows, so across a picture end, and for its first
+pair, the check knows only the highest row that the core may send. Pictures
+with fewer rows than cores lie wholly in the other cores' rows and move that
+core's next row down (the bench's ``small`` and ``boundary`` cases hold such
+pictures). There the check reports only a row above that bound.
+
+The change adds 30 flip-flops: 26 in ``dbf_ingress``, 2 in ``dbf_regs``
+and the 2 of the interrupt synchronizer in ``dbf_regport``. The error is
+registered in the ingress and sets ROW_ERR a cycle later, so that no path of
+the check reaches the register block.
+
+As a late change it is made on the routed netlist. Its logic is synthesized
+alone and joined to the frozen netlist, whose cells and clock gates all stay.
+Its 30 flip-flops run on free-running leaves of ``dbf_ingress``,
+``dbf_regs`` and ``dbf_regport``, each with a multiplexer that holds it. No
+gated leaf can take them. The register block has no clock gate, and the
+only gates near the ingress control are those of the skid buffer, which open
+with ``in_valid``. The check's registers must also change in cycles in which
+no beat arrives, and widening those gates' enable does not serve, because
+synthesis dropped ``in_valid`` from the skid entries' own load condition, as
+the gate already holds them: with a wider gate the entries would load a
+stale beat (runs/eco-4.rst).
+
 Verification
 ------------
 
 The reference model (``model/dbf_model.py``) filters whole pictures in the
 standard's order, macroblock by macroblock, from the header fields of the
 interface, and knows nothing of the datapath's edge order. Its generator
-(``model/gen_cases.py``) writes the bench cases in ``tests/cases``. The
+(``model/gen_cases.py``) writes the bench cases in ``tests/cases``. The model
+also lists the pairs of a case's core streams that set STATUS.ROW_ERR. The
 testbench (``tb/dbf_tb.sv``) drives the four cores with credits, checks every
 egress sample against the model's pictures exactly once, and checks the
 ports' protocol rules.
diff --git a/model/dbf_model.py b/model/dbf_model.py
--- a/model/dbf_model.py
+++ b/model/dbf_model.py
@@ -560,6 +560,45 @@
     return pictures
 
 
+# Row-order check (STATUS.ROW_ERR)
+
+def row_after(row, height, cores):
+    """Row that a core must send once `row` is complete: the row `cores` on, or past the picture's end a bound.
+
+    A bound b (any row from 0 to b) is kept as 60 + b, as the block keeps it, because the core does not see the
+    pictures that lie wholly in the other cores' rows.
+    """
+    total = row + cores
+    if total < height:
+        return total
+    return 60 + (total - height) % 4
+
+
+def row_order_errors(streams, cores):
+    """Pairs that set STATUS.ROW_ERR, as (core, pair index in its stream, header row), from rst_n or a CORES write.
+
+    The block keeps its state by the header's core number; the streams are taken to carry their own core's number.
+    """
+    errors = []
+    for core, stream in enumerate(streams):
+        arrived = False
+        column = width = kept = 0
+        for index in range(len(stream) // PAIR_BEATS):
+            header = decode_header(stream[PAIR_BEATS * index:PAIR_BEATS * index + HEADER_BEATS])
+            after = row_after(header.row, header.height, cores)
+            column_end = (column + 1) % 128 == width
+            column = 0 if not arrived or column_end else (column + 1) % 128
+            if column != 0:
+                wrong = after != kept
+            else:
+                expected = kept if arrived else 60 + header.core
+                wrong = header.row > expected - 60 if expected >= 60 else header.row != expected
+            if wrong:
+                errors.append((core, index, header.row))
+            width, kept, arrived = header.width, after, True
+    return errors
+
+
 # Case files
 
 def read_hex(path):
@@ -572,10 +611,9 @@
     return values
 
 
-def load_case(directory):
-    """Returns (cores, input pictures, expected words) of a tests/cases folder."""
+def load_streams(directory):
+    """Returns (cores, info words, the four core streams) of a tests/cases folder."""
     info = read_hex(os.path.join(directory, "info.hex"))
-    cores, count = info[0], info[1]
     lengths = info[2:6]
     streams = []
     for core in range(4):
@@ -583,6 +621,13 @@
         streams.append(beats[:lengths[core]])
         if len(streams[core]) != lengths[core]:
             raise ValueError("stream_c%d.hex holds fewer beats than info.hex says" % core)
+    return info[0], info, streams
+
+
+def load_case(directory):
+    """Returns (cores, input pictures, expected words) of a tests/cases folder."""
+    cores, info, streams = load_streams(directory)
+    count = info[1]
     pictures = decode_streams(streams, cores)
     described = [tuple(info[6 + 3 * p:9 + 3 * p]) for p in range(count)]
     actual = [(p.tag, p.width, p.height) for p in pictures]
@@ -624,8 +669,18 @@
     parser.add_argument("--picture", type=int, help="only this picture of the sequence")
     parser.add_argument("--pair", type=int, nargs=2, metavar=("ROW", "COLUMN"), help="only this pair (text format)")
     parser.add_argument("--output", help="write the dump here instead of standard output")
+    parser.add_argument("--row-errors", action="store_true",
+                        help="list the pairs whose header row sets STATUS.ROW_ERR, from a start after rst_n")
     args = parser.parse_args(argv)
 
+    if args.row_errors:
+        cores, _, streams = load_streams(args.case)
+        errors = row_order_errors(streams, cores)
+        for core, index, row in errors:
+            print("core %d pair %d: row %d not the expected row" % (core, index, row))
+        print("%d pairs set ROW_ERR" % len(errors))
+        return 0
+
     cores, pictures, expect = load_case(args.case)
 
     if args.check:
diff --git a/model/test_dbf_model.py b/model/test_dbf_model.py
--- a/model/test_dbf_model.py
+++ b/model/test_dbf_model.py
@@ -377,6 +377,73 @@
         self.assertEqual(rows, [1, 1, 1])
 
 
+def header_stream(rows, core=0, width=2, height=4):
+    """Beats of one core's pairs, one pair per (row, column) in `rows`, blocks left at 0."""
+    stream = []
+    for row, _ in rows:
+        header = model.PairHeader()
+        header.core, header.width, header.height, header.row = core, width, height, row
+        stream += model.encode_header(header) + [0] * 48
+    return stream
+
+
+class RowOrder(unittest.TestCase):
+    """The row-order check of STATUS.ROW_ERR."""
+
+    def errors(self, rows, cores, core=0, width=2, height=4):
+        streams = [[] for _ in range(4)]
+        streams[core] = header_stream(rows, core, width, height)
+        return [index for _, index, _ in model.row_order_errors(streams, cores)]
+
+    def test_legal_streams(self):
+        sizes = [[(3, 4), (2, 4)], [(1, 1), (2, 1), (1, 3)], [(2, 2), (1, 3), (3, 1), (2, 5)], [(120, 2), (90, 3)]]
+        for shape in sizes:
+            pictures = []
+            for tag, (width, height) in enumerate(shape):
+                picture = flat_picture(width, height)
+                picture.tag = tag
+                pictures.append(picture)
+            for cores in (1, 2, 3, 4):
+                with self.subTest(shape=shape, cores=cores):
+                    self.assertEqual(model.row_order_errors(model.core_streams(pictures, cores), cores), [])
+
+    def test_committed_cases(self):
+        for name in CASE_NAMES:
+            with self.subTest(case=name):
+                cores, _, streams = model.load_streams(os.path.join(CASES, name))
+                self.assertEqual(model.row_order_errors(streams, cores), [])
+
+    def test_within_picture(self):
+        # two cores, width 2: core 0 sends rows 0 and 2
+        self.assertEqual(self.errors([(0, 0), (0, 1), (2, 0), (2, 1)], 2), [])
+        self.assertEqual(self.errors([(0, 0), (1, 1), (2, 0)], 2), [1, 2])
+        self.assertEqual(self.errors([(0, 0), (0, 1), (3, 0), (3, 1)], 2), [2])
+        self.assertEqual(self.errors([(0, 0), (0, 1), (0, 0)], 2), [2])
+
+    def test_column_wrap(self):
+        # a width that shrinks within the row lets the count pass 127, and column 0 starts a row again
+        stream = header_stream([(0, 0)], width=100) + header_stream([(0, 0)] * 128, width=1)
+        self.assertEqual(model.row_order_errors([stream, [], [], []], 1), [(0, 128, 0)])
+
+    def test_first_pair(self):
+        # core 2 of four starts at row 2, or lower when the first pictures are short
+        self.assertEqual(self.errors([(2, 0)], 4, core=2), [])
+        self.assertEqual(self.errors([(0, 0)], 4, core=2), [])
+        self.assertEqual(self.errors([(3, 0)], 4, core=2), [0])
+        self.assertEqual(self.errors([(1, 0)], 2, core=0), [0])
+
+    def test_picture_end(self):
+        # four cores, height 34: after row 30 core 2 must go to row 0, after row 31 core 3 may go to row 0 or 1
+        core2 = [(row, 0) for row in range(2, 34, 4)]
+        core3 = [(row, 0) for row in range(3, 34, 4)]
+        self.assertEqual(core2[-1][0], 30)
+        self.assertEqual(self.errors(core2 + [(0, 0)], 4, core=2, width=1, height=34), [])
+        self.assertEqual(self.errors(core2 + [(1, 0)], 4, core=2, width=1, height=34), [8])
+        self.assertEqual(self.errors(core3 + [(1, 0)], 4, core=3, width=1, height=34), [])
+        self.assertEqual(self.errors(core3 + [(0, 0)], 4, core=3, width=1, height=34), [])
+        self.assertEqual(self.errors(core3 + [(2, 0)], 4, core=3, width=1, height=34), [8])
+
+
 class CaseFiles(unittest.TestCase):
     """The committed cases are consistent with the model and make the filter act."""
 
diff --git a/rtl/dbf.sv b/rtl/dbf.sv
--- a/rtl/dbf.sv
+++ b/rtl/dbf.sv
@@ -72,6 +72,8 @@
   logic        restart;
   logic        idle;
   logic [2:1]  irq_enable;
+  logic        row_error;
+  logic        row_error_irq;
   logic        core_reset_status;
   logic        core_reset_clear;
 
@@ -96,6 +98,7 @@
     .rdata(reg_access_rdata),
     .done(reg_access_done),
     .core_reset_irq_enable(irq_enable[1]),
+    .row_error_irq(row_error_irq),
     .core_reset_clear(core_reset_clear),
     .core_reset_status(core_reset_status)
   );
@@ -118,6 +121,8 @@
     .idle(idle),
     .pair_done(pair_done),
     .irq_enable(irq_enable),
+    .row_error(row_error),
+    .row_error_irq(row_error_irq),
     .core_reset_status(core_reset_status),
     .core_reset_clear(core_reset_clear)
   );
@@ -147,6 +152,7 @@
     .in_credit(in_credit),
     .enable(enable),
     .restart(restart),
+    .cores(cores),
     .slot_release(slot_release),
     .slot_release_core(slot_release_core),
     .seq_a_wen(seq_a_wen),
@@ -160,6 +166,7 @@
     .slot_col(slot_col),
     .slot_row(slot_row),
     .slot_height(slot_height),
+    .row_error(row_error),
     .idle(ingress_idle)
   );
 
diff --git a/rtl/dbf_ingress.sv b/rtl/dbf_ingress.sv
--- a/rtl/dbf_ingress.sv
+++ b/rtl/dbf_ingress.sv
@@ -1,7 +1,9 @@
 // Ingress writer. Beats pass a two-entry skid buffer into the sending core's slot of the pair
 // buffer (word 64c + beat) on port A, in every cycle that the sequencer leaves the port free.
 // Header beat 0 gives the slot its picture size and row, and the arrival column is counted per
-// core. Credits go out once after the first enable and then one for every slot release.
+// core. In the cycle after a header has been stored, its row is checked against the row order
+// that the core's previous header sets, and a mismatch is reported to the register block a cycle
+// later. Credits go out once after the first enable and then one for every slot release.
 module dbf_ingress (
   input  logic              clk,
   input  logic              rst_n,
@@ -13,6 +15,7 @@
 
   input  logic              enable,
   input  logic              restart,
+  input  logic [1:0]        cores,
   input  logic              slot_release,
   input  logic [1:0]        slot_release_core,
 
@@ -29,6 +32,7 @@
   output logic [3:0][6:0]   slot_col,
   output logic [3:0][5:0]   slot_row,
   output logic [3:0][5:0]   slot_height,
+  output logic              row_error,
   output logic              idle
 );
 
@@ -52,6 +56,21 @@
   logic [3:0]        release_core;
   logic [3:0]        arrived;
   logic              credits_sent;
+  logic              previous_header_beat;
+  logic              check;
+  logic [5:0]        checked_row;
+  logic [5:0]        checked_height;
+  logic [3:0]        column_zero;
+  logic              row_start;
+  logic [6:0]        row_sum;
+  logic [5:0]        row_after;
+  logic [3:0][5:0]   row_after_kept;
+  logic [5:0]        expected;
+  logic              first;
+  logic              bounded;
+  logic [1:0]        bound;
+  logic [5:0]        compared;
+  logic              row_mismatch;
 
   // Skid buffer
   assign accept = in_valid && in_ready;
@@ -145,6 +164,66 @@
     end
   end
 
+  // Row-order check
+  // It runs in the cycle after header beat 0 has been written, on registers alone, so nothing is
+  // added to the paths of the header beat. A pair has an even number of beats and write_slot
+  // starts at 0, so header beat 0 always lands in skid entry 0, and entry 0 is not written again
+  // before the end of the cycle after the beat has left. pair_core then holds the pair's core and
+  // slot_col the core's new column, which is 0 at the start of a row.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      previous_header_beat <= 1'b0;
+    end else begin
+      previous_header_beat <= header_beat;
+    end
+  end
+
+  assign check = previous_header_beat && beat == 6'd1;
+  assign checked_row = skid[0][24:19];
+  assign checked_height = skid[0][18:13];
+
+  always_comb begin
+    for (int core = 0; core < 4; core++) begin
+      column_zero[core] = slot_col[core] == 7'd0;
+    end
+  end
+
+  assign row_start = column_zero[pair_core];
+
+  // Row that the core must send once this row is complete: N rows on, or past the picture's end
+  // a bound of 0 to 3, kept as 60 to 63. The value is never 0, so 0 stands for no pair since
+  // rst_n or the last restart, whose bound is the core number.
+  assign row_sum = {1'b0, checked_row} + {5'd0, cores} + 7'd1;
+  assign row_after = row_sum < {1'b0, checked_height}
+                   ? row_sum[5:0] : {4'b1111, 2'(row_sum - {1'b0, checked_height})};
+
+  // At the start of a row the header's row is compared, within a row the row that it leads to
+  assign expected = row_after_kept[pair_core];
+  assign first = expected == 6'd0;
+  assign bounded = first || expected[5:2] == 4'b1111;
+  assign bound = first ? pair_core : expected[1:0];
+  assign compared = row_start ? checked_row : row_after;
+  assign row_mismatch = row_start && bounded ? checked_row > {4'd0, bound} : compared != expected;
+
+  // The error is registered here, so that its path to the register block starts at a flip-flop.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      row_error <= 1'b0;
+    end else begin
+      row_error <= check && row_mismatch;
+    end
+  end
+
+  for (genvar core = 0; core < 4; core++) begin : g_row_after
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        row_after_kept[core] <= 6'd0;
+      end else if (restart || (check && pair_core == 2'(core))) begin
+        row_after_kept[core] <= restart ? 6'd0 : row_after;
+      end
+    end
+  end
+
   // Credits
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/dbf_regport.sv b/rtl/dbf_regport.sv
--- a/rtl/dbf_regport.sv
+++ b/rtl/dbf_regport.sv
@@ -29,6 +29,7 @@
   input  logic [31:0] rdata,
   input  logic        done,
   input  logic        core_reset_irq_enable,
+  input  logic        row_error_irq,
   input  logic        core_reset_clear,
   output logic        core_reset_status
 );
@@ -63,6 +64,7 @@
   logic [1:0][2:0] held_wdata;
   logic       core_reset;
   logic       irq_enable_seen;
+  logic       row_error_irq_seen;
   logic [1:0] request_seen;
   logic [1:0] go_seen;
   logic [1:0] drop_seen;
@@ -235,11 +237,19 @@
     .q(irq_enable_seen)
   );
 
+  // ROW_ERR and its enable arrive as one level from clk
+  dbf_sync u_row_error_irq_sync (
+    .clk(reg_clk),
+    .rst_n(core_reset_n),
+    .d(row_error_irq),
+    .q(row_error_irq_seen)
+  );
+
   always_ff @(posedge reg_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
       reg_irq <= 1'b0;
     end else begin
-      reg_irq <= core_reset && irq_enable_seen;
+      reg_irq <= (core_reset && irq_enable_seen) || row_error_irq_seen;
     end
   end
 
diff --git a/rtl/dbf_regs.sv b/rtl/dbf_regs.sv
--- a/rtl/dbf_regs.sv
+++ b/rtl/dbf_regs.sv
@@ -19,6 +19,8 @@
   input  logic        pair_done,
 
   output logic [2:1]  irq_enable,
+  input  logic        row_error,
+  output logic        row_error_irq,
   input  logic        core_reset_status,
   output logic        core_reset_clear
 );
@@ -32,6 +34,8 @@
 
   logic        ctrl_write;
   logic        irq_enable_write;
+  logic        status_write;
+  logic        row_err;
   logic        cores_change;
   logic [31:0] pair_count;
   logic [31:0] read_value;
@@ -39,6 +43,7 @@
   // Write decode
   assign ctrl_write = access && we && addr == ADDR_CTRL;
   assign irq_enable_write = access && we && addr == ADDR_IRQ_ENABLE;
+  assign status_write = access && we && addr == ADDR_STATUS;
   assign cores_change = ctrl_write && idle && wdata[2:1] != cores;
 
   // CTRL
@@ -73,6 +78,25 @@
     end
   end
 
+  // ROW_ERR, where a new error wins over a clear in the same cycle
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      row_err <= 1'b0;
+    end else if (row_error || (status_write && wdata[2])) begin
+      row_err <= row_error;
+    end
+  end
+
+  // ROW_ERR interrupt level
+  // It is registered because it goes straight into the register port's synchronizer.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      row_error_irq <= 1'b0;
+    end else begin
+      row_error_irq <= row_err && irq_enable[2];
+    end
+  end
+
   // PAIR_COUNT
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -82,11 +106,11 @@
     end
   end
 
-  // Read select, ROW_ERR reads 0
+  // Read select
   always_comb begin
     case (addr)
       ADDR_CTRL: read_value = {29'd0, cores, enable};
-      ADDR_STATUS: read_value = {29'd0, 1'b0, core_reset_status, idle};
+      ADDR_STATUS: read_value = {29'd0, row_err, core_reset_status, idle};
       ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable, 1'b0};
       ADDR_PAIR_COUNT: read_value = pair_count;
       ADDR_VERSION: read_value = VERSION;
