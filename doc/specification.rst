Arcachon-DBF specification
==========================

Arcachon-DBF is the deblocking filter of a four-core H.264 decoder for
broadcast. Four decoding cores reconstruct whole macroblock-pair rows of one
MBAFF picture and send each pair to this block, which filters every edge as
clause 8.7 of ITU-T H.264 defines and sends the filtered samples to the
frame-store writer. It is one flat block, ``dbf``, in IHP SG13G2 with 16 of the
kit's SRAM macros, clocked at 135 MHz. The ports, header and registers are in
the interface document (Arcachon-DBF interface); this document covers how the
block works inside.

Normal operation
----------------

Software writes CTRL with the core count and ENABLE. The block then returns
one credit to each core. A core sends a pair (52 beats) into its own slot of
the pair buffer. The row scheduler decides which waiting pair may start, from
the lag rule below, and hands it to the edge sequencer. The sequencer reads
the header and the blocks from the pair buffer, the neighbours' samples from
the left context and the line buffer, drives the vertical and the horizontal
edge filter, and sends every block as soon as no later edge can change it.
The slot is freed (and its credit returned) once its last block is read, so
the core can send its next pair while the current one is still being
filtered.

A pair is filtered in two phases that overlap between pairs. The vertical
phase filters all vertical edges of MB 0, then of MB 1, and writes the
results into the block store. The horizontal phase reads the block store and
filters the horizontal edges of the same macroblock while the vertical phase
already works on the next macroblock.

Pairs and throughput
--------------------

Per pair, the vertical unit performs 48 block-edge operations (each MB: 16
luma, 8 chroma) and the horizontal unit 48, or 56 when MB 0 has the mixed top
edge. One operation filters four sample lines, so with ``FILTER_LINES`` = 4 an
operation takes one cycle (a step). The block store takes both results of an
operation in the same step, so no flush cycles are needed: a macroblock takes
24 steps in the vertical unit and 24 in the horizontal unit, or 32 for a mixed
MB 0.

Pair buffer port B is the binding resource (design review finding R14). It
delivers 64 words per pair: 12 left-context words, 4 header words and 48
blocks, in that order. The header registers serve both phases, so the next
pair's header is read only after the horizontal phase has decoded its last
operation, which costs about four steps per pair. The horizontal phase of a
macroblock starts at least 15 steps after its vertical phase, and the
vertical phase of the next macroblock ``STORE_LEAD`` = 8 steps after that (see
Block store). The workload run of the testbench measures 77 cycles per pair
with four cores (82 on the picture-boundary case, 138 with one core), against
a budget of 112 cycles per pair (1.2 million pairs per second at 135 MHz
against 0.98 million needed for eight 1080i60 services).

With ``FILTER_LINES`` = 2 every operation takes two cycles and the period
roughly doubles (149 cycles per pair on the workload), which rates the chip
for four services. ``FILTER_LINES`` = 3 also takes two cycles per operation.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingress writer
     - ``dbf_ingress``
     - skid buffer, header parse, per-core arrival position, pair buffer port A (with the sequencer's left-context writes first), credits
   * - Row scheduler
     - ``dbf_sched``
     - per-core column counters, leading-core pointer, lag check, round-robin pick
   * - Edge sequencer
     - ``dbf_seq``
     - pair context, vertical-phase and horizontal-phase sequencing, bS and QP per line, pair buffer port B, line-buffer requests, egress pushes
   * - Vertical edge filter
     - ``dbf_vfilt``
     - ``FILTER_LINES`` line filters on block rows
   * - Horizontal edge filter
     - ``dbf_hfilt``
     - ``FILTER_LINES`` line filters on block columns
   * - Edge filter lanes
     - ``dbf_edge_filter``
     - the line filters of either unit, spread over the cycles of a step when ``FILTER_LINES`` is below 4
   * - Line filter
     - ``dbf_line_filter``
     - one sample line: alpha, beta and tC0 tables, decisions, normal and strong filters
   * - Transposes
     - ``dbf_transpose``
     - block store between the units, column reads for the horizontal unit, forwarded partial blocks
   * - Reorder network
     - ``dbf_reorder``
     - line-buffer capture and staging, left, right and top line stores, field/frame line select, write-back assembly
   * - Egress
     - ``dbf_egress``
     - output FIFO with two push ports, valid/ready
   * - Register block
     - ``dbf_regs``
     - CTRL, IRQ_ENABLE, PAIR_COUNT, status
   * - Register port
     - ``dbf_regport``
     - four-phase handshake on ``reg_clk``, synchronizers, CORE_RESET
   * - Memory wrappers
     - ``dbf_pb_ram``, ``dbf_lb_ram``
     - SRAM instances, tie-offs
   * - Cell wrappers
     - ``dbf_clock_gate``, ``dbf_sync``, ``dbf_reset_sync``
     - clock gate, two-flop synchronizer, reset synchronizer

Memories
--------

Pair buffer
~~~~~~~~~~~

Four ``RM_IHPSG13_2P_256x32_c2_bm_bist`` side by side form one 256 x 128
memory (bank ``b`` holds bits ``32b+31`` to ``32b``). Port A writes, port B
reads. The bit mask is tied high.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - ``64c`` to ``64c+3``
     - header of the pair in slot ``c``
   * - ``64c+4`` to ``64c+51``
     - its 48 blocks, in link order
   * - ``64c+52`` to ``64c+57``
     - left context, luma: pair lines ``4w`` to ``4w+3``, columns 12 to 15, for word ``w`` = 0 to 5
   * - ``64c+58`` to ``64c+60``
     - left context, Cb: chroma lines ``4w`` to ``4w+3``, columns 4 to 7
   * - ``64c+61`` to ``64c+63``
     - left context, Cr, likewise

The left context is written by a core's pair ``(r, x)`` at its end and read
by the same core's next pair ``(r, x+1)`` at its start. It always holds frame
lines, whatever the field mode of either pair, and has the 4x4 block layout of
the link.

Line buffer
~~~~~~~~~~~

Twelve ``RM_IHPSG13_1P_256x64_c2_bm_bist``, one per pair line: macros 0 to 7
hold luma lines 24 to 31, macros 8 to 11 chroma lines 12 to 15. Words ``2x``
and ``2x+1`` belong to pair column ``x`` (240 of the 256 words are used).

.. list-table::
   :header-rows: 1

   * - Macro
     - Word ``2x``
     - Word ``2x+1``
   * - luma
     - columns 0 to 7 (column ``k`` in bits ``8k+7`` to ``8k``)
     - columns 8 to 15
   * - chroma
     - Cb columns 0 to 3 (bits 31:0), Cr columns 0 to 3 (bits 63:32)
     - Cb columns 4 to 7, Cr columns 4 to 7

So word ``2x+1`` holds exactly the samples that the left edge of pair
``x+1`` reads and changes (luma columns 12 to 15 in bits 63:32, chroma columns
4 to 7 in both halves). Per pair there are three reads and three writes.

.. list-table::
   :header-rows: 1

   * - Access
     - When
     - Condition
   * - read ``2x-1``
     - start of the vertical phase
     - ``x`` > 0
   * - read ``2x``, ``2x+1``
     - start of the horizontal phase
     - ``R`` > 0
   * - write ``2x-1`` under mask (luma bits 63:32, chroma all)
     - end of the vertical phase
     - ``x`` > 0 and ``R`` < ``H``-1
   * - write ``2x``, ``2x+1`` in full
     - end of the horizontal phase
     - always

The bottom rows are written in the last pair row too (design review R4 and
the second review's case 2), so the next pair's left edge finds columns 12
to 15 there. Row 0 of the next picture overwrites them later without reading
them.

Each macro's data crosses its channel 32 bits at a time. A read is captured
in a 64-bit register at the macro and moved to the band in two cycles; a
write is assembled in two cycles in a 64-bit register at the macro and
written in the third.

Datapath
--------

Line numbering
~~~~~~~~~~~~~~

The datapath works in each macroblock's own lines. Pair line numbering and
the mapping from macroblock lines are those of the interface document
(Picture and pair geometry). Blocks in the block store are 4x4 blocks of MB
lines. The left, right and top line stores and the bottom staging register
are indexed by pair line, which makes the field/frame conversion a choice of
index only.

Vertical phase
~~~~~~~~~~~~~~

For each macroblock the sequencer issues the luma operations in the order
edge ``e`` = 0 to 3, and within an edge block row ``j`` = 0 to 3, so that
consecutive operations of one block row are four cycles apart. Operation
``(e, j)`` takes q from block ``(j, e)`` of the pair buffer and p from the left
line store (``e`` = 0, the four pair lines of MB lines ``4j`` to ``4j+3``) or
from the forwarded result of operation ``(e-1, j)``. The p result of ``e`` = 0
goes back to the left line store, the other p results to block ``(j, e-1)``
of the block store, and the q results of ``e`` = 3 to block ``(j, 3)`` in the
same step. Chroma follows with ``e`` = 0 to 1 over the four chains (Cb row 0,
Cb row 1, Cr row 0, Cr row 1).

bS per line comes from the header as the interface document sets out, and is
forced to 0 at ``x`` = 0. QPs and indexA, indexB are computed per line by the
sequencer from the header.

Horizontal phase
~~~~~~~~~~~~~~~~

For each macroblock, operations run edge ``e`` = 0 to 3 over block columns
``i`` = 0 to 3, four cycles apart within a column. Operation ``(e, i)`` takes q
from block ``(e, i)`` of the block store and p from the top line store (top
edge), from the partial-block register (top edge of MB 1 in a frame pair), or
from the forwarded result of ``(e-1, i)``. In the mixed case the top-field
passes run first for all four columns (q from MB lines 0, 2, 4, 6 gathered
from blocks (0, i) and (1, i)), then the bottom-field passes (lines 1, 3, 5,
7), then the edges at line 4, 8 and 12. The field passes write their q lines
back into blocks (0, i) and (1, i) of the block store, and the edge at line 4
reads both its p and q from there. Chroma follows with the same rules on its
four chains (Cb column 0 and 1, Cr column 0 and 1).

Each p result is final for this pair and goes, by its pair lines and
columns, to one or more places:

* the top line store, for results of a top edge against the upper pair;
* the partial-block register, for MB 0's block row 3 in a frame pair;
* the right line store, for luma block column 3 and chroma block column 1 on
  pair lines 0 to 23 (chroma 0 to 11), when ``x`` < ``W``-1;
* the bottom staging register, for pair lines 24 to 31 (chroma 12 to 15);
* the chroma middle store, for chroma lines 8 to 11 of a field pair's block
  row 1, whose block also holds lines 12 to 15 that go to the line buffer;
  these lines leave as frame blocks after MB 1;
* the egress, for everything else, and also for bottom lines in the last
  pair row (except the right column unless ``x`` = ``W``-1).

Blocks from the left and top line stores leave as frame blocks. Results of
the horizontal unit keep their macroblock's mode (``out_field`` = 1 in field
pairs).

End of a pair
~~~~~~~~~~~~~

After the vertical phase the left line store's lines 0 to 23 are sent to the
egress (``x`` > 0), and lines 24 to 31 are written back into word ``2x-1``
(``R`` < ``H``-1) or sent to the egress (last row). After the horizontal phase
the top line store is sent to the egress (``R`` > 0), the right line store is
written into the slot's left context (``x`` < ``W``-1) or sent to the egress,
and the bottom staging register is written to words ``2x`` and ``2x+1``. The
pair is then fully filtered and the scheduler is told. The sequencer accepts
the next start while the current pair is still in its vertical phase (a
one-entry start buffer), and the scheduler holds its pick in a start
register until that buffer is free. Up to three started pairs can therefore
hold their slots at once: the one being read, the one in the start buffer
and the one in the scheduler's start register.

Block store
~~~~~~~~~~~

The block store holds the 24 blocks of one macroblock after vertical
filtering. The vertical phase writes block ``(j, i)`` about ``4(i+1) + j``
cycles after it starts; the horizontal phase reads it about ``4j + i`` cycles
after it starts (four more for luma in the mixed case, and chroma 24 cycles
later). Starting the next vertical phase ``STORE_LEAD`` = 8 steps after the
horizontal phase is therefore enough for every block to be read before it is
overwritten; 6 is the smallest value that still filters correctly. Two
assertions in ``dbf_transpose`` check that no block is overwritten before it
has been read and that none is read before it has been written; both were
seen to fire with the lead cut to 5 and the start delay raised to 14.

Stalls
~~~~~~

The egress FIFO has 16 entries and two push ports. When more than 8 entries
are taken, the whole datapath holds (sequencer state, filter pipelines, store
writes and SRAM requests). SRAM data already requested is captured as usual
and used when the datapath moves on. The egress link itself never waits for
the datapath.

Line filter
~~~~~~~~~~~

Each line filter computes, for one line of p3..p0, q0..q3, bS, indexA and
indexB, the filtered samples exactly as clause 8.7.2.3 and 8.7.2.4 define
(chromaStyleFilteringFlag for chroma). The pipeline is three steps deep
(operands; table lookups and decisions; filtered samples), so a result is
available three steps after its operation and can be forwarded to the
operation four steps later. With ``FILTER_LINES`` below 4 each line filter
takes one line per cycle over the cycles of a step.

Ordering
--------

Core ``c`` takes pair rows ``c``, ``c+N``, ``c+2N`` and so on of one row
sequence that runs across pictures. The scheduler keeps, per core, the column
of the next pair to start and the number of pairs of the current row that
are fully filtered, and a two-bit pointer to the leading core (the one with
the lowest row in progress).

A waiting pair ``(r, x)`` of core ``c`` may start when all of these hold:

* the core's previous pair is fully filtered, because the new pair reads its
  left context and line-buffer word;
* core ``c`` is the leading core, or the predecessor core (which holds row
  ``r-1``) has fully filtered at least ``x+2`` pairs of its row and ``x`` is
  not the last column of row ``r``.

The last pair of a row therefore starts only after the previous row is
complete, whatever the two widths, so rows always complete in sequence order
and the rows in progress stay consecutive (second review, case 1). When the
leading core's row completes, the pointer steps to the next core. Among the
pairs that may start, one is picked round-robin, searching from the core after
the one picked last; the lag check, the pick and the counter update close in
one cycle.

After ``rst_n`` and after every CTRL write that changes CORES, all counters and
the pointer clear, and the cores must start a new picture with core 0 at row
0, column 0 (second review, case 3). CORES can only change while the block is
idle.

After ``rst_n`` and after such a restart only the leading core, core 0, can
be ready, because every other core waits until its predecessor has fully
filtered two pairs of its row. The first pair to start is therefore always
core 0's pair (0, 0), whatever the round-robin position, and its blocks are
the first to reach the egress. The position is kept through a reset and a
restart, since it only matters when two cores are ready together.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Domain
   * - ``clk``
     - 7.407 ns or longer
     - 40 ns
     - everything except the register port
   * - ``reg_clk``
     - 37.037 ns
     - 40 ns
     - register port handshake and CORE_RESET

In functional mode ``clk`` can run at any rate up to 135 MHz. A chip that
carries the block starts with its PLL bypassed, and ``clk`` then runs at the
27 MHz video reference, the rate of ``reg_clk``, at any phase to it, with a
fifth of the throughput. The two clocks are asynchronous at every rate. The
block counts everything in ``clk`` cycles except the register port, whose
latency is counted in cycles of both clocks (interface, Four-phase
handshake), and reset pulse widths are counted in time (interface, Resets).
The testbench's watchdog counts ``clk`` cycles (20,000 without egress
progress, and a budget for each case), so at the reference rate it waits
five times as long in time, and its register time-out counts 64 ``reg_clk``
cycles. Its ``reference_clock`` run drives ``clk`` at 37.2 ns, so that the
phase to ``reg_clk`` walks through the run.

In shift mode both clock ports carry the tester's 25 MHz shift clock and are
timed together; the ``reg_clk`` flip-flops sit at the tail of one chain
between two lockup latches. The scan stitch puts them on the chain whose strip
of the die holds their mean position, so which chain that is follows the
placement (chain 0 in release 1.5's layout). Their clock arrives about 2 ns
before the core clock's mean, so the second latch lets that chain's
``scan_out`` change only at the falling edge; without it the output missed its hold in shift mode by 1.8 ns, and
delay cells that mended that broke the same path's functional budget
(runs/signoff-1.rst). A tester strobes the chain outputs in the second half
of the shift cycle. The scan ports have these budgets, counted like the others
from the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input and output budget
     - Reason
   * - ``scan_in``, ``scan_out``
     - shift (40 ns)
     - 10 ns
     - a quarter of the shift period on each side for the tester leaves about 30 ns for the paths from the south pins to the chains
   * - ``scan_in``, ``scan_out``
     - func
     - 3.0 ns
     - the pins carry nothing in functional use but stay timed
   * - functional ports
     - shift
     - as in func
     - the 40 ns period covers them easily

``test_mode`` and ``scan_en`` are held by case analysis (0 and 0 in func, 1
and 1 in shift). The layout steps leave both free, so that the reset bypass,
the shift paths and the ``scan_en`` tree are timed and repaired too.

Each reset asserts asynchronously and is released by ``dbf_reset_sync`` in its
own domain. ``rst_n`` is also synchronized into ``reg_clk``, where it clears
the register port's handshake and sets CORE_RESET; ``reg_rst_n`` does not
reach ``clk``. ``test_mode`` bypasses the reset synchronizers and holds the
SRAM enables off.

No reset's asynchronous assertion may change, between two edges of a
clock, the next state of a flip-flop on that clock that the reset does not
clear. Such a flip-flop would take the old value, the new one or neither,
each on its own, which zero-delay simulation never shows. Only the first
stage of a synchronizer samples a signal that changes between its edges. The
register port and the register block keep to this rule for every flip-flop:

* ``rst_n`` clears both sides of the handshake at once, through its copy in
  each domain: in ``reg_clk`` the slots' requests, flags and held fields, the
  acknowledge state, ``reg_ack``, ``reg_rdata`` and the done synchronizers; in
  ``clk`` the request, go and abandoned synchronizers, the turn, the done and
  clear levels, and the register block's read data. Every ``reg_clk``
  flip-flop that these feed is cleared or set by ``rst_n`` as well.
* ``reg_rst_n`` clears only two kinds of ``reg_clk`` flip-flop at once: the
  slots' go levels and ``reg_ack``. Nothing in ``reg_clk`` reads either. The
  rest of the ``reg_clk`` side sees ``reg_rst_n`` only as data, at its edges:
  ``reg_open``, a free-running two-flop synchronizer of the pin, stops new
  requests from two edges after the fall until the edge at which the reset
  synchronizer releases; the fall of ``reg_hold_n``, a synchronizer of the
  reset synchronizer's output, abandons the request in progress and clears the
  acknowledge state once per pulse, however short. A request loaded at the
  edge just before that fall is kept, because it was loaded after the pin fell
  (``reg_hold_n``'s first stage had already sampled the reset low), so its go
  level could not rise before the pulse. It rises after the release. ``reg_rst_n`` never
  reaches ``clk``: a go level is cleared only in ``reg_clk``, and ``clk``
  sees it through its own synchronizer, so an access is performed whole or
  not at all.

The data flip-flops without a reset, in the ingress skid buffer, the
sequencer, the filters, the transpose and reorder buffers and the egress,
are outside this rule: ``rst_n`` can change their next state between edges,
it discards what they hold, and they are loaded again before they are read.

A reset synchronizer releases its domain at the second rising clock edge
after its input rises, and the port takes a request from that edge on. After
``rst_n`` the ``reg_clk`` side can load a request before the ``clk`` side is
released; the request and its go are levels, so the ``clk`` side takes them at
its first edge after its own release. After ``reg_rst_n``, ``reg_open`` rises
at the same edge as the reset synchronizer's output, within one edge when the
two synchronizers resolve the rising pin differently. A pulse that lies
between two edges never reaches ``reg_open``, so a request raised at the first
edge after it loads at the next edge. That is the edge before ``reg_hold_n``
falls, and the request is kept. Its go level rises one edge after the load,
when the reset synchronizer has released. A request made in the first
``reg_clk`` cycle after either release is therefore acknowledged at most two
edges later than from an idle port.

Each request travels in one of two slots, loaded in turn. A slot holds its
write flag, address and the three writable data bits from the load until its
done level has returned, and passes three levels into ``clk``: the request,
go and abandoned. ``clk`` takes the slots in the order loaded. It performs a
slot's access once its go level has passed the synchronizer, and skips the
access, returning the done level without it, when the abandoned level passes
first. A request that the host lowers before ``reg_ack``, and one in progress
at a ``reg_rst_n`` pulse, is abandoned. Whatever ``clk`` does with it, the
next request loads into the other slot without waiting for its done level.
The same holds for a request whose done level returns without an
acknowledge, because the host has lowered it or ``reg_hold_n`` is low, and
for a slot that has finished but still has its done level up when
``reg_hold_n`` falls, since the pulse may have held its ``reg_ack`` low. A
request that the host holds over the pulse then loads again at once. Only
one request is in progress at a time, so a request that is acknowledged still
waits for the previous done level to clear, as the interface gives. A performed CORE_RESET clear returns with its slot's done level
(``clear_level``), since the other slot's access can follow before
``reg_clk`` sees the first.

The register port passes each request as levels: they are synchronized into
``clk``, the access is done once on a rising edge, and a done level is
synchronized back to raise ``reg_ack``. The held address, write flag and data
are sampled in ``clk`` only after the slot's synchronized go level, so they
need no synchronizer of their own.

SRAM timing budgets
-------------------

At the slow corner the SRAMs give their read data 5.15 to 5.4 ns after the
clock, so every SRAM output goes straight into a flip-flop next to the macro.
The read path then has 7.407 ns less 0.22 ns of uncertainty, the capture
flop's setup time (about 0.34 ns) and 5.4 ns with the 5% late derate (5.67
ns): about 1.2 ns for the wire from the pin to the flop. The pair buffer's two
capture registers each have their own clock gate, so no multiplexer sits in
that path. Clocking the macros up to 0.3 ns ahead of the flops adds that much
to the read budget and takes it off the hold budget below.

Hold at the SRAM inputs is long: 0.75 to 1.05 ns on DIN and BM and 0.85 to
0.94 ns on the address at the slow corner (0.25 to 0.41 ns at the fast
corner). Data, mask and address inputs therefore get delay cells in hold
repair. Each half-word of the line buffer's bit mask is delayed once, ahead of
its buffer tree of fanout 8, and the pair buffer's mask is tied high.

Floorplan
---------

The line buffer forms a tier along the north edge: its twelve macros are
turned and stand in six facing pairs, with a vertical channel between the two
macros of each pair that opens south onto the logic. The west macro of a pair
is turned R90 and the east one MXR90, a mirror image, so that bit ``i`` of
both macros has its pins at the same height on either side of the channel.
(With R270 the east macro's bits run the other way, and the multiplexer that
selects between the two macros' read bits ended up to 780 um from one of
them.) The macros' Metal2 pins lie flush with their pin edge, 0.25 um
apart, so each pin edge is set 0.12 um past a Metal2 track (0.36 um before
the next one), which lets a wire on the first track outside keep its
spacing to the pins. The pair buffer's capture cells stand just east of its
channel. West to
east the channels hold chroma lines 12 and 13, luma 24 and 25, 26 and 27, 28
and 29, 30 and 31, and chroma 14 and 15, so the frame lines 28 to 31 are
central. The pair buffer sits in the south-west as two rows of two macros,
pins facing each other across a horizontal channel that opens west to the
ingress pins and east to the vertical filter. Ingress and credit pins are on
the west edge, egress pins on the east edge, and the register port, test,
clock and reset pins on the south edge, the latter east of the pair buffer's
capture area. A 50 um corridor between the pair buffer's two macro columns
carries the clock trunk north from the south edge, together with the wires
between the channel and the band (30 and 40 um overflowed at global route).
The last 200 um of the pair buffer's channel hold no cells, so that all its
tracks serve the read data that leaves it there. Macro backs keep 10 um
halos.

A line-buffer channel's mouth passes about 150 nets: two macros' 32-bit read
and write transfers, address, enables, mask, clock and scan. The channels are
sized as if pin access took 65% of Metal2's tracks and 15% of Metal4's (more
than the global route assumes, because the macros' pins and the capture
cells crowd them), with a tenth in reserve, which gives 64 um. The pair
buffer's channel is sized the same way, on Metal3 and Metal5, for the 176
nets that leave its east mouth (the read data, addresses and enables of all
four banks) and 16 more for the hold cells and read-data buffers that repair
puts there, which gives 68 um.

The outline is computed from the synthesized netlist: the standard-cell area
with the growth of the scan swap and 10% for later buffers, divided by the
planned 46% utilization of the core outside the macros, plus the macro area,
on a 1.4:1 rectangle. For the frozen netlist (1,887,059 um2 of cells and
281,101 um2 of scan growth, with 1,503,233 um2 of macros) that gives a core
of 3,046.08 x 2,177.28 um and, with 10 um margins, a die of 3,066.24 x
2,199.96 um (6,745,600 um2, core aspect ratio 1.40). That is about 1.5 times
the plan's 2,060 x 1,470 um in each direction. The plan's estimate of 32,000
cells was corrected from the first synthesis (111,680 cells without buffers
and ties at four filter lines, runs/synth-1.rst) to about 112,000, and the
cell limit is twice that, 224,000. The line stores, the block store and the
egress FIFO are flip-flops, which is what makes the netlist that large. The
routed design fills 46.2% of the core outside the macros (runs/release-7.rst):
scan, the clock tree, hold cells and repair buffers add to the synthesized
area, and runs/area-1.rst counts them by kind. Utilization is measured by the floorplan check as
standard-cell area over the core area outside the macros; the band between
the tiers and each channel are reported too and should stay under about
60%.

Power grid
----------

TopMetal1 carries vertical and TopMetal2 horizontal straps; the block's
supply pins are on TopMetal2. Standard cells take their rails on Metal1. The
turned line-buffer macros' Metal4 supply pins run east-west and are reached
by stacked vias from TopMetal1. The pair buffer's upright Metal4 pins are
crossed by short Metal5 straps. Signals use Metal1 to Metal5 only. The static
IR drop must stay under 3% on each rail; it is measured at sign-off.

Clock tree
----------

The clock enters at the south edge below the pair buffer's corridor. A trunk
of ``sg13g2_buf_16`` cells, one every 700 um at most, runs up the corridor,
crosses the pair buffer's channel, leaves the pair buffer at its north side
and goes on to a branch point in the band: the mean place of the datapath's
registers, kept at least 100 um from the tiers. The datapath's root gate
stands at the branch point, so that while the datapath is idle only the
trunk and the free-running leaves (ingress, scheduler, register block and
register port) toggle. From the branch point the tree builder makes one tree
that balances the gated branches against the free-running leaves, with at
most six sinks on a leaf buffer (the cells' fanout limit is 8, so every leaf
can take two more flip-flops in a later change). The trunk cells are kept as
placed: repair may neither size nor remove them. The trunk and the tree's
upper nets, those that reach no register or macro, are routed on Metal4 and
Metal5. On Metal2 and Metal3 with a buffer every 350 um the trunk took
0.975 ns to the branch point at the slow corner, mostly in the buffers' own
delay; five buffers on the upper layers take 0.67 ns (runs/route-2.rst).

The farthest sink lies about 3.7 mm of Manhattan wire from the clock pin.
Insertion must stay under 3.0 ns and skew under 0.6 ns at every corner,
macro clock pins included. Moving each SRAM clock pin one level up the tree
was tried, to give the read paths and the hold at the SRAM inputs a
buffer's delay more, but the level above a leaf drives a wide net, and the
extra wire made the SRAM clock later instead (runs/route-1.rst). The SRAMs
are therefore balanced with the registers.

Clock gating
------------

Clock gates are ``sg13g2_slgcp_1`` cells behind ``dbf_clock_gate``, with their
test enable on ``scan_en``. A root gate stops the datapath's clock (sequencer,
filters, block store, reorder network, egress, the pair buffer's read port
and the line buffer) when no pair is waiting or in flight and the egress FIFO
is empty. It is also open while the core reset is applied and for one cycle
after each pulse that the datapath sends to the free-running side (pair done,
slot release), so that no pulse is held high by a stopped clock. The two
pair-buffer capture registers have gates of their own, so that the SRAM's
read data reaches them through no logic. The ingress skid, the scheduler, the
register port and the register block stay on the free clock. Synthesis adds
leaf gates only on the ingress skid (runs/synth-2.rst). On the routed netlist
98.3% of the flip-flops are behind a gate: 18,530 behind the root gate alone
and 512 behind the capture and ingress gates, while 323 run on the free
clocks. So the gating saves power when the datapath is idle, and none while
it filters. The leaves that serve ``dbf_regs``, ``dbf_sched``
and ``dbf_ingress`` are to carry at most six sinks, so that the late changes
can add flip-flops without a new clock buffer.

The datapath is idle when no slot holds a complete pair, no pair is started
or being filtered, no pair-done or slot-release pulse is on its way, and the
egress FIFO and its output register are empty. In that state the root gate
and both capture gates are closed, and the SRAM enables are low: ``A_MEN``,
``A_WEN`` and ``A_REN`` of every line-buffer macro, and ``B_MEN`` and
``B_REN`` of the pair buffer. The pair buffer's write port is enabled only in
a cycle that writes an ingress beat or a left-context word, and the ingress
skid's gates open only for an arriving beat. With no beat arriving either
(STATUS.IDLE = 1), only the free-running leaves toggle: ingress and
scheduler control, the register block, the register port and the pair
buffer's write clock. The idle-power target rests on this state.

None of this shows at the ports. An idle datapath holds still, so its outputs
are the same whether its clock runs or not, and an SRAM enable with neither
a read nor a write changes nothing in the macro. The testbench sees only the
ports and cannot check the idle state. The idle-power check on the layout
(``make idle-power``) measures the standard-cell power that the state leaves,
and its fault input bypasses the root gate. The idle-state check
(``make idle-state``) repeats four of the testbench's runs on the RTL with a
checker bound into the design. In every cycle in which the datapath is idle,
judged from the units' state and not from the root gate's enable, it fails on
an open gate or on any of the SRAM enables above.

Late changes
------------

The base design carries what the two late changes need: the ingress keeps
each core's arrival position (row and column), the scheduler keeps the
leading-core pointer, and STATUS and IRQ_ENABLE reserve the ROW_ERR bits.

Verification
------------

The reference model (``model/dbf_model.py``) filters whole pictures in the
standard's order, macroblock by macroblock, from the header fields of the
interface, and knows nothing of the datapath's edge order. Its generator
(``model/gen_cases.py``) writes the bench cases in ``tests/cases``. The
testbench (``tb/dbf_tb.sv``) drives the four cores with credits, checks every
egress sample against the model's pictures exactly once, and checks the
ports' protocol rules.

Two Murphi models (``model/pair_protocol.m`` and ``model/sched_pipeline.m``,
run by ``make model``) check the credit, slot and lag protocol and the
scheduler's one-cycle loop with two and three cores, two picture widths in
either order, both pick rules, core-count changes and core resets. The
protocol as specified showed no counterexample. Three switches that take out
one rule each gave the expected failures, and each has a bench run:

.. list-table::
   :header-rows: 1

   * - Rule taken out
     - Counterexample
     - Bench run
   * - pointer cleared on a core-count change
     - hang: two active cores each wait for the other
     - ``core_change``
   * - lag check on the first row of a picture
     - a new picture's first row overwrites the line-buffer words that the old picture's last row still reads
     - ``workload``, ``boundary``
   * - last pair of a row waits for the previous row
     - with a narrower picture after a wider one, a row completes before the row above it
     - ``boundary``

The models also settled three points. Every row writes its bottom lines to
the line buffer, the last row included, because the next pair's left edge
reads word ``2x+1``. The horizontal phase takes the header from the
sequencer's register and never from the slot, because the slot can be
refilled from the cycle after its credit pulse. A predecessor's pair could
count as done at the end of its vertical phase, but the full-pair rule is
kept. The models leave out samples, the link's beats, port arbitration, the
register port and late change B; ``model/models.rst`` lists what else they
leave out.

The bench's ``reset_crossing`` and ``reset_release`` tests share a run with
``reg_reset``, since sign-off takes at most twelve bench runs.
``reset_crossing`` drops ``reg_rst_n`` in the access cycle of CTRL,
IRQ_ENABLE and STATUS writes, and ``rst_n`` in the ``reg_clk`` cycle in which
the done level completes a write, with ``clk`` at 135 MHz and at the
reference rate and pulses of 10, 45 and 160 ns. It checks that each write
lands whole or not at all (ENABLE, CORES and the restart together), that
``reg_ack`` rises only while both resets are high, and that a request held at
a release is served once after it. ``reset_release``, at both rates, raises
writes at each of the first three ``reg_clk`` edges after ``reg_rst_n`` falls
and lowers them before the release; releases both resets in either order, 0
to 3 cycles apart, with requests raised just before (and lowered) and just
after the later release, and with one held over it; measures the first
access after each reset alone and after a pulse that cuts a write in flight;
raises and lowers two requests near the end of a long ``reg_rst_n``; cuts
a read with ``rst_n`` just before its acknowledge; and applies ``reg_rst_n``
pulses of 10, 20 and 30 ns at eight points of the ``reg_clk`` cycle, after a
read or write raised one to six edges earlier that the host lowers at the
fall or holds over the pulse, or with no request, then raises a request at
the first edge after the release. Nothing raised during a
reset may take effect, a held request must take effect once, and the first
access after a release must be acknowledged by the seventh edge at 135 MHz
and the eleventh at the reference rate.

Sign-off's bench may not reach into the design, so the next-state checkers
that ``tb/dbf_tb.sv`` binds into ``dbf_regs`` and ``dbf_regport`` are compiled
only with ``NEXT_STATE_CHECK``, and the own check ``make reset-crossing`` runs
the three tests with them; they also count the accesses. A checker fails when
the next state of a watched flip-flop changes between edges of its clock
while its asynchronous clear is inactive. It watches every flip-flop of the
register block, and every flip-flop of the register port that is not a
synchronizer stage, each against the clear that the RTL gives it.

RTL freeze
----------

The RTL is frozen at commit ba38631, the last change under ``rtl/``, which
with commit eac7f0d keeps the first request after a short ``reg_rst_n`` pulse
within the release bound (Clocks, resets and modes). The
first routed layout and its sign-off run (runs/route-1.rst, runs/signoff-1.rst)
called for no RTL change: their misses were mended in the layout, the scan
stitch and the sign-off configuration, except the netlist's size, which needs
a different storage architecture, and the mutants that no port shows. From
the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and CI runs the coverage check.

