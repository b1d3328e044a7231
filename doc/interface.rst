Arcachon-DBF interface
======================

This page describes everything that can be seen at the ports and registers
of ``dbf``, the MBAFF deblocking filter. It is meant to be complete enough to
write a testbench from. The filter arithmetic is that of ITU-T H.264, clause
8.7 (deblocking filter process), and the reference paper "A Very High
Throughput Deblocking Filter for H.264/AVC" (Kthiri et al., section 2) gives
the same equations in short form.

Ports
-----

All ports are single-bit scalars or packed vectors. Outputs are driven from
flip-flops except ``reg_rdata`` and ``reg_irq``, which come from flip-flops in
the ``reg_clk`` domain through no logic other than a register select.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, up to 135 MHz (7.407 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``reg_clk``
     - in
     - 1
     - 
     - register port clock, 27 MHz (37.037 ns), asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - ingress beat valid
   * - ``in_ready``
     - out
     - 1
     - clk
     - ingress beat accepted when high together with ``in_valid``
   * - ``in_data``
     - in
     - 128
     - clk
     - ingress beat (header or 4x4 block)
   * - ``in_credit``
     - out
     - 4
     - clk
     - one-cycle pulse on bit ``c`` when the slot of core ``c`` is free
   * - ``out_valid``
     - out
     - 1
     - clk
     - egress block valid
   * - ``out_ready``
     - in
     - 1
     - clk
     - egress block accepted when high together with ``out_valid``
   * - ``out_data``
     - out
     - 128
     - clk
     - filtered 4x4 block
   * - ``out_x``
     - out
     - 9
     - clk
     - block column in the component plane, in units of 4 samples
   * - ``out_y``
     - out
     - 11
     - clk
     - first line of the block in the component plane
   * - ``out_comp``
     - out
     - 2
     - clk
     - 0 luma, 1 Cb, 2 Cr
   * - ``out_field``
     - out
     - 1
     - clk
     - 1 when the block's lines are every other line of the frame
   * - ``out_pic``
     - out
     - 4
     - clk
     - picture tag from the pair's header
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - register request (four-phase)
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 6
     - reg_clk
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - register acknowledge (four-phase)
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``reg_irq``
     - out
     - 1
     - reg_clk
     - interrupt, level, high while an enabled status bit is set
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk
     - scan chain outputs (driven by the stitched chains)

``test_mode`` and ``scan_en`` must be held at 0 in functional use. In the
RTL the scan outputs are tied low, and the chains are stitched after
placement.

``clk`` can run at any rate up to 135 MHz. A chip starts with its PLL
bypassed, and ``clk`` then runs at the 27 MHz video reference, the rate of
``reg_clk``, at any phase to it. The two clocks are asynchronous at every
rate. Everything at the ``clk`` ports is counted in ``clk`` cycles, the
register port's latency in cycles of both clocks, and reset pulse widths in
time.

Picture and pair geometry
-------------------------

A picture is an MBAFF frame of ``W`` by ``H`` macroblock pairs (``W`` up to
120, ``H`` up to 34, so up to 1920 x 1088 luma samples). A pair at pair row
``R`` and pair column ``X`` covers luma columns ``16X`` to ``16X+15`` and luma
lines ``32R`` to ``32R+31``, and chroma columns ``8X`` to ``8X+7`` and chroma
lines ``16R`` to ``16R+15`` of each of Cb and Cr (4:2:0).

A pair holds two macroblocks (MB 0 and MB 1). In a frame pair, MB 0 is the
upper 16 lines and MB 1 the lower 16. In a field pair, MB 0 holds the even
lines of the pair (top field) and MB 1 the odd lines. Every macroblock has its
own line numbering: line ``k`` (0 to 15) of MB ``m`` is pair line ``16m+k`` in
a frame pair and pair line ``2k+m`` in a field pair. Chroma works the same way
with 8 lines per macroblock: chroma line ``k`` of MB ``m`` is pair chroma line
``8m+k`` (frame) or ``2k+m`` (field).

Ingress link
------------

A beat moves when ``in_valid`` and ``in_ready`` are both high at a rising edge
of ``clk``. A pair is 52 consecutive beats: four header beats, then 48 blocks.
The beats of one pair are never interleaved with those of another pair. A
core sends a pair only while it holds a credit (see below).

Blocks
~~~~~~

Every block beat is a 4x4 block in its macroblock's own line numbering. The
sample in block row ``r`` and block column ``c`` is at bits ``8*(4r+c)+7`` to
``8*(4r+c)``. Block beats come in this order (beat numbers count from 0, the
first header beat):

.. list-table::
   :header-rows: 1

   * - Beats
     - Content
   * - 4 to 19
     - MB 0 luma, block ``(j, i)`` (block row ``j``, block column ``i``) at beat ``4 + 4j + i``
   * - 20 to 23
     - MB 0 Cb, block ``(j, i)`` (``j``, ``i`` in 0 to 1) at beat ``20 + 2j + i``
   * - 24 to 27
     - MB 0 Cr, block ``(j, i)`` at beat ``24 + 2j + i``
   * - 28 to 51
     - MB 1, in the same order as beats 4 to 27

Header
~~~~~~

Fields are unsigned unless marked signed. Bits not listed are sent as 0 and
ignored.

.. list-table:: Header beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - core number ``c`` (0 to 3)
   * - 5:2
     - picture tag, copied to ``out_pic``
   * - 12:6
     - picture width ``W`` in pairs (1 to 120)
   * - 18:13
     - picture height ``H`` in pairs (1 to 34)
   * - 24:19
     - pair row ``R`` within the picture (0 to ``H``-1)
   * - 25
     - ``field``: this pair is a field pair
   * - 26
     - ``left_field``: the left pair (``X``-1) is a field pair, ignored at ``X`` = 0
   * - 27
     - ``upper_field``: the upper pair (``R``-1) is a field pair, ignored at ``R`` = 0
   * - 32:28
     - FilterOffsetA, signed (-12 to 12)
   * - 37:33
     - FilterOffsetB, signed (-12 to 12)
   * - 109:38
     - bS of the inner horizontal edges, 3 bits each, see below

.. list-table:: Header beat 1
   :header-rows: 1

   * - Bits
     - Field
   * - 107:0
     - 18 quantization parameters of 6 bits, at bit ``6*((3*(2*n + b)) + q)``

Here ``n`` is 0 for this pair, 1 for the left pair and 2 for the upper pair;
``b`` is 0 for the pair's MB 0 and 1 for its MB 1; ``q`` is 0 for QPY, 1 for
QPC of Cb and 2 for QPC of Cr. The cores send the chroma QPs already mapped
(QPC as clause 8.7.2.2 derives it from QPY and the chroma QP offsets), so the
block needs no offset register. Neighbour QPs are those of each neighbour
pair's own MB 0 and MB 1, whichever the field mode.

.. list-table:: Header beat 2
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - bS of the left edge for every luma line, at bit ``3*(16m + k)`` for line ``k`` of MB ``m``
   * - 107:96
     - bS of MB 0's top edge, for block columns 0 to 3 (the top-field edge in the mixed case)
   * - 119:108
     - bS of the bottom-field top edge in the mixed case (unused otherwise)

.. list-table:: Header beat 3
   :header-rows: 1

   * - Bits
     - Field
   * - 71:0
     - bS of the inner vertical edges, at bit ``3*(4*(3m + e - 1) + j)`` for edge ``e`` (1 to 3) of MB ``m`` and block row ``j``
   * - 83:72
     - bS of MB 1's top edge, for block columns 0 to 3

The inner horizontal edges of beat 0 sit at bit ``38 + 3*(4*(3m + e - 1) + i)``
for edge ``e`` (1 to 3, at MB lines 4, 8 and 12) of MB ``m`` and block column
``i``. All bS values are 0 to 4. The cores compute them as clause 8.7.2.1 does,
including every condition that switches an edge off (picture edges, slice
edges under disable_deblocking_filter_idc, transform_size_8x8_flag). The block
applies the bS it is given and never derives one, with one exception: it
takes bS as 0 for the left edge at ``X`` = 0 and, at ``R`` = 0, for every top
edge that lies on the picture's top line (MB 0's in a frame pair, both MBs' in
a field pair), whatever the header says.

Edge definitions
~~~~~~~~~~~~~~~~

The block filters as clause 8.7 does for an MBAFF frame, in an order of its
own that yields the same samples. The edges of a pair are these.

* Vertical edges: in each MB, the left edge (``e`` = 0) and the inner edges at
  luma columns 4, 8 and 12 and chroma column 4. Their samples lie on the
  MB's own lines. The left edge's p samples are the left pair's samples on
  the same picture line, whatever its field mode.
* Top edge of MB 0 in a frame pair under a frame pair: q0 is MB 0 line 0 and
  p0 the upper pair's line 31, as in a progressive picture.
* Top edge of MB 0 in a frame pair under a field pair (the mixed case): it
  is filtered twice, first with q0, q1, q2, q3 on pair lines 0, 2, 4, 6 and
  p0 to p3 on the upper pair's lines 30, 28, 26, 24 (bS from beat 2 bits
  107:96), then with q on lines 1, 3, 5, 7 and p on lines 31, 29, 27, 25 (bS
  from bits 119:108). Chroma is filtered the same way on chroma lines 0, 2
  and 1, 3 against upper chroma lines 14, 12 and 15, 13.
* Top edge of MB ``m`` in a field pair: q on the MB's own lines, p on the
  upper pair's lines 30, 28, 26, 24 for MB 0 and 31, 29, 27, 25 for MB 1
  (chroma 14, 12 and 15, 13), whatever the upper pair's mode.
* Top edge of MB 1 in a frame pair: against MB 0's lines 15 to 12.
* Inner horizontal edges: at MB lines 4, 8, 12 (luma) and 4 (chroma), on the
  MB's own lines.

QP average. For each line filtering, qPp is the QP of the macroblock that
holds p0 and qPq that of the macroblock that holds q0 (QPY for luma, the
component's QPC for chroma). For a left-edge line, the macroblock of the
left pair is found from the picture line of the sample: in a frame left
pair, MB 0 for pair lines 0 to 15 (chroma lines 0 to 7); in a field left
pair, MB 0 for even pair lines (even chroma lines). For a top edge, the macroblock of the upper pair that holds p0 is
found the same way from its line. qPav = (qPp + qPq + 1) >> 1, indexA =
Clip3(0, 51, qPav + FilterOffsetA) and indexB = Clip3(0, 51, qPav +
FilterOffsetB), for each line.

Chroma bS. Chroma line ``k`` of a macroblock's left edge uses the bS of luma
line ``2k`` of the same macroblock. The chroma inner vertical edge (column 4)
uses the luma edge at column 8, block row ``j`` taken from luma line ``2k``. A
chroma horizontal edge at chroma column ``c`` uses the bS of the luma edge at
the same position (top edge, or the luma edge at line 8 for the chroma edge
at line 4) for luma block column ``c / 2``.

Filtering order. The result equals that of clause 8.7: macroblock pairs in
raster order, MB 0 before MB 1, and within a macroblock all vertical edges
from left to right before the horizontal edges from top to bottom.

Credits
~~~~~~~

Each core ``c`` owns one slot in the block and holds one credit for it. The
block pulses ``in_credit[c]`` high for one cycle when the slot's last block
has been read. Sending a pair uses the credit. After ``rst_n`` is released,
the block pulses ``in_credit[c]`` for all four cores once, in the cycle after
``CTRL.ENABLE`` is first set; until then no core has a credit. A pair sent
without a credit has undefined effect.

Ordering rules for the cores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``N`` cores (``CTRL.CORES`` + 1), core ``c`` sends pair rows ``c``,
``c+N``, ``c+2N`` and so on, each row from column 0 to ``W``-1. Rows are
counted as one sequence across pictures: after the last row of a picture,
the next row in sequence is row 0 of the next picture. A sequence starts at
row 0 of a picture with core 0, after ``rst_n`` and after every write that
changes ``CTRL.CORES``; both restart the block's row and column counters. A
write of the same value restarts nothing. The cores must be reset together
with ``rst_n`` and must start a new picture after it.

Every picture must be sent whole. If the cores stop in the middle of a
picture, a pair can wait in its slot for an upper-right neighbour that never
comes. STATUS.IDLE then stays 0, a CORES write is ignored and ENABLE frees
nothing, so a picture cut short is cleared only by ``rst_n``, with the cores
reset too.

Egress link
-----------

A block moves when ``out_valid`` and ``out_ready`` are high at a rising edge
of ``clk``. ``out_valid`` stays high and the egress outputs stay stable until
the block moves. Each block is 4x4 samples of one component, in the same bit
layout as the ingress. Its samples are at columns ``4*out_x`` to
``4*out_x+3`` of the component plane and at lines ``out_y + r`` for block row
``r`` when ``out_field`` is 0, or ``out_y + 2r`` when it is 1. Every sample of
every picture is sent exactly once, after all filtering that touches it. The
order of blocks is free within these rules, and the picture tag tells
pictures apart. A picture's last blocks can be sent after the first blocks of
the next picture. The rows in progress are consecutive and number at most N
(``CTRL.CORES`` + 1), and a row's blocks enter the egress before the next
row of the same core starts, so blocks of up to N consecutive pictures can
be open together: four, with four cores and pictures one pair row high. The
tags of any N consecutive pictures must differ. After ``rst_n`` and after a
write that changes ``CTRL.CORES``, the first block sent belongs to pair
(0, 0) of the first picture, the first pair of core 0.

Register port
-------------

Four-phase handshake
~~~~~~~~~~~~~~~~~~~~

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
valid and holds them until ``reg_ack`` rises. The block performs the access
once and raises ``reg_ack``, with ``reg_rdata`` valid for a read. The host
then lowers ``reg_req``, and the block lowers ``reg_ack``. ``reg_rdata``
holds the read value until the next read completes or ``rst_n`` clears it to
0. The request and the
acknowledge are each synchronized into the other clock domain, so an access
is counted in cycles of both clocks. A host that raises ``reg_req`` at a
``reg_clk`` edge sees ``reg_ack`` high about four ``reg_clk`` cycles and four
``clk`` cycles later, which is the fifth edge with ``clk`` at 135 MHz and the
eighth or ninth with ``clk`` at the reference rate. A request cannot start
until the previous access's done level has cleared, about three ``clk``
cycles and two ``reg_clk`` cycles after the previous ``reg_ack`` rises. A
request raised in the cycle after ``reg_ack`` falls is therefore acknowledged
one edge later at the reference rate (the tenth), and later still with
``clk`` slower than ``reg_clk``. ``reg_ack`` falls at the first ``reg_clk``
edge after ``reg_req`` falls. A request that the host lowers before
``reg_ack`` rises is performed once or not at all, without an acknowledge, and
the next request does not wait for it.

Registers
~~~~~~~~~

Addresses are word addresses on ``reg_addr``. Reads of unlisted addresses
return 0 and writes to them are ignored. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0
     - CTRL
     - 0
     - RW
     - 0
     - ENABLE: accept pairs and start filtering
   * - 
     - 
     - 2:1
     - RW
     - 0
     - CORES: number of cores minus one. A write that changes it takes effect only while STATUS.IDLE is 1 and is otherwise ignored. Every write that changes it restarts the row sequence, and a write of the same value restarts nothing.
   * - 1
     - STATUS
     - 0
     - RO
     - 1
     - IDLE: no beat of a pair is held, no slot holds a pair, no pair is being filtered and the egress is empty
   * - 
     - 
     - 1
     - W1C
     - 1
     - CORE_RESET: sticky, set while ``rst_n`` is low; kept in the ``reg_clk`` domain and not cleared by ``reg_rst_n``
   * - 
     - 
     - 2
     - W1C
     - 0
     - ROW_ERR: reserved for the arrival check of a later revision; reads 0
   * - 2
     - IRQ_ENABLE
     - 1
     - RW
     - 0
     - CORE_RESET interrupt enable
   * - 
     - 
     - 2
     - RW
     - 0
     - ROW_ERR interrupt enable (reserved, stored)
   * - 3
     - PAIR_COUNT
     - 31:0
     - RO
     - 0
     - pairs fully filtered since ``rst_n``, wrapping
   * - 4
     - VERSION
     - 31:0
     - RO
     - 0x0DBF0100
     - block version

``reg_irq`` is high while ``(STATUS & IRQ_ENABLE) & 0x6`` is not zero. CTRL,
IRQ_ENABLE and PAIR_COUNT are in the ``clk`` domain and are reset by
``rst_n``. Writing CTRL.ENABLE to 0 stops the block from accepting beats and
from starting pairs. Up to three pairs already started are finished and
sent, and their credits can return after the write's ``reg_ack``.

Resets
------

Both resets assert asynchronously and are released through a two-flop
synchronizer in their own domain. ``test_mode`` bypasses the synchronizers.
A reset pulse is counted in time, not in clock cycles, because no clock edge
is needed while the reset is low and each synchronizer holds its domain for
two more edges after the release. A pulse of 10 ns or more is enough at any
``clk`` rate.

``rst_n`` alone resets the ``clk`` domain: the ingress (including a pair that
was being received), all slots, the scheduler's counters, the datapath, the
egress and the registers CTRL, IRQ_ENABLE and PAIR_COUNT. Blocks that were in
the egress are lost. While ``rst_n`` is low ``in_ready``, ``out_valid`` and
``reg_ack`` are low, a ``reg_ack`` that was high falls, ``reg_rdata`` is 0,
and no request is performed. A register request that the host still holds
when ``rst_n`` is released is served once after the release and acknowledged
then, even if it had been acknowledged before ``rst_n`` fell. A request that
the host lowered before the release is not done. STATUS.CORE_RESET is set.
After the release the block waits for CTRL.ENABLE (which ``rst_n`` cleared)
and then returns the four credits.

``reg_rst_n`` alone resets the register port's handshake in the ``reg_clk``
domain. ``reg_ack`` falls at once and stays low while ``reg_rst_n`` is low.
From the moment ``reg_rst_n`` falls no request is performed: a request raised
while it is low is not done while it is low, and never if the host lowers it
before the release. A request in progress when ``reg_rst_n`` falls is
performed once or not at all, so a write takes effect whole or not at all, and
it is not acknowledged. A read performed this way may load ``reg_rdata``. A request that the host holds when ``reg_rst_n`` is
released is served once after the release and acknowledged then, even if it
was already served before the pulse, so a write-1-to-clear repeated this way
also clears an event that came in between. The register contents,
``reg_rdata``, the filtering and the egress are not affected.

With both resets low, a request that the host holds is served once after the
later release, in either order of release, and one that it lowers before then
is not done. A request made in the first ``reg_clk`` cycle after the release
of either reset, or of the later of the two, is acknowledged at most two
``reg_clk`` edges later than from an idle port: by the seventh edge with
``clk`` at 135 MHz and by the eleventh at the reference rate, counting the
edge at which it is raised as the first. This holds with a request in
progress at a ``reg_rst_n`` pulse too, and a request that the host holds over
the pulse is acknowledged by the same edges, counting the first ``reg_clk``
edge after the release as the first.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - Pair buffer port A
     - an ingress beat and a left-context write of the datapath
     - the left-context write goes first; the ingress beat waits in its skid buffer and ``in_ready`` may fall
   * - Pair buffer port B
     - header, block and left-context reads
     - one requester (the sequencer); no meeting
   * - Line buffer port
     - the reads of the pair starting and the writes of the pair finishing
     - writes first; the order is free because the scheduler never lets two pairs that share a word overlap
   * - Slot of core ``c``
     - the slot's last block read and a new header from core ``c``
     - cannot meet: the core has no credit until the read has happened and ``in_credit[c]`` has pulsed
   * - STATUS bit
     - a write-1-to-clear and a new event in the same cycle
     - the bit stays set
   * - STATUS or PAIR_COUNT
     - a read and an update in the same cycle
     - the read returns the old or the new value; either is correct
   * - CTRL.CORES
     - a write while a pair is held or in flight
     - the write to CORES is ignored; ENABLE is written as usual
   * - Credit return and header
     - a credit pulse for one core and a header from another
     - independent
