Arcachon-DBF design review
==========================

The plan was reviewed before the RTL by reading concrete cases through it.
Each row gives the failing case, its severity, what the design does about it
and the test or run that covers it. Bench runs are named as in the testbench
(``+test=NAME``). Rows R1 to R18 come from the first review of the plan, rows
S1 to S4 from a second review of the plan against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After reset every root gate is closed, so a register write from the host reaches flip-flops that get no clock edge, and ENABLE can never be set.
     - serious
     - The register block and the register port run on the free clock, behind leaf gates enabled by the synchronized request and by status events. The datapath's root gate also stays open while the egress holds blocks.
     - ``regs`` (configuration straight after reset, W1C after a long idle)
   * - R2
     - A read whose acknowledge is in flight when ``rst_n`` falls completes with a reset value, and a write in that window is acknowledged but lost. ``reg_rst_n`` can also clear a request that the ``clk`` side has already half seen.
     - serious
     - ``rst_n`` is synchronized into ``reg_clk`` and clears both sides of the handshake at once, ``reg_rdata`` and the held fields included. ``reg_rst_n`` clears only the go levels and ``reg_ack`` at once and never reaches ``clk``; ``clk`` performs a request only after its go level, so nothing raised while either reset is low is performed, and a request in flight is performed once or not at all, without an acknowledge, in a slot of its own. A request still held at the later release is served once.
     - ``core_reset``, ``reg_reset`` (access in the first cycle after each reset), ``reset_crossing`` and ``reset_release`` (releases, and ``reg_rst_n`` pulses at eight points of the cycle) with ``make reset-crossing``
   * - R3
     - ``rst_n`` in mid-traffic frees every slot without returning credits and leaves a core in the middle of a pair, whose next beat is then parsed as a header.
     - serious
     - The cores' link state is reset with ``rst_n`` (integration rule). After release, once enabled, the block returns all four credits, and STATUS.CORE_RESET records the reset.
     - ``core_reset``
   * - R4
     - At the last column the right-hand blocks wait for a next pair that never comes, so columns 1916 to 1919 are never sent and word 239 is never written in full.
     - serious
     - At ``x`` = ``W``-1 the right line store goes to the egress, and words ``2x`` and ``2x+1`` are always written in full.
     - ``boundary`` (W = 120 and 90), ``cores3`` (W = 9)
   * - R5
     - Egress beats are whole blocks, but only chroma columns 6 and 7 were kept as left context.
     - serious
     - The left context holds luma columns 12 to 15 of lines 0 to 23 and chroma columns 4 to 7 of lines 0 to 11 (12 words). Word ``2x+1`` supplies lines 24 to 31.
     - every run: the scoreboard checks each sample exactly once
   * - R6
     - Credits tied to the core count: after a change from two to four cores one core still holds two credits and blocks the link.
     - serious
     - One slot and one credit per core whatever the count; the count changes only while idle.
     - ``core_change``; the pair-protocol model
   * - R7
     - One width register for two pictures in flight cuts the old picture's last row short.
     - serious
     - Every header carries width, height and tag, and the egress carries the tag.
     - ``boundary``
   * - R8
     - Late change B compared against the scheduler's counter, which runs ahead of arrivals and across pictures.
     - serious
     - The ingress keeps each core's arrival position and the change compares against it.
     - late change B run (with that revision)
   * - R9
     - A full clock leaf cannot take a new flip-flop without a new buffer in a frozen tree.
     - serious
     - Leaves of ``dbf_regs``, ``dbf_sched`` and ``dbf_ingress`` are limited to six sinks.
     - floorplan and scan check script, after clock tree synthesis
   * - R10
     - Channel mouths had to pass about 277 nets against about 199 tracks.
     - serious
     - Each line-buffer macro's data crosses its channel 32 bits at a time in two cycles, about 150 nets a mouth.
     - global-route overflow and congestion map at placement
   * - R11
     - The pair buffer's channel opened away from the vertical unit.
     - serious
     - The vertical unit and the sequencer's read side sit at the east mouth, the ingress at the west mouth.
     - placed layout picture, port B read path slack
   * - R12
     - The band between the tiers would be 66 to 70% dense at a 46% average.
     - serious
     - Staging flip-flops move into the channels; band and channels are reported separately.
     - utilization report of the floorplan check script
   * - R13
     - A minimum over 16-bit row numbers wraps every 8 s.
     - serious
     - The scheduler keeps a two-bit leading-core pointer; late change A becomes a rotating priority from it.
     - pair-protocol model with the rotating pick; late change A run
   * - R14
     - The cycle budget was taken from the vertical unit, but pair buffer port B binds (64 words per pair).
     - minor
     - The budget is derived from port B and the block store's start rule; the workload measures 77 cycles per pair.
     - ``workload`` (FIGURE cycles_per_pair)
   * - R15
     - Address hold at the SRAMs was left out of the hold budget.
     - minor
     - Address pins are in the hold budget with the data and mask pins.
     - hold slack at slow and fast (routed design)
   * - R16
     - One BM net per half-word breaks fanout 8, and tie cells were not counted.
     - minor
     - Each half-word mask is delayed once and buffered at fanout 8; tie cells are counted.
     - electrical check (routed design)
   * - R17
     - The clock branch point lay on a macro.
     - minor
     - The trunk branches in the band.
     - clock insertion and skew (routed design)
   * - R18
     - The estimate falls short of 32,000 cells.
     - minor
     - The first synthesis decides ``FILTER_LINES``.
     - cell count of the first synthesis (runs/)
   * - S1
     - A narrower picture after a wider one: the first row of the new picture finishes before the last row of the old one, its core moves N rows on, and the rows in progress stop being consecutive, so the leading pointer names the wrong core and a pair filters against unwritten line-buffer words.
     - serious
     - The last pair of a row starts only after the previous row is complete, whatever the widths, so rows complete in sequence order.
     - ``boundary`` (120 then 90 pairs wide); the pair-protocol model with two widths
   * - S2
     - In the last pair row the bottom lines of pair ``x`` go to the egress before pair ``x+1``'s left edge changes their columns 12 to 15.
     - serious
     - Words ``2x`` and ``2x+1`` are written in every row. In the last row the next pair's left edge reads word ``2x+1`` and sends the changed columns to the egress; the other bottom blocks go to the egress at once.
     - ``small`` (H = 1 and 3), every run's last row
   * - S3
     - After a core-count change or a reset the leading pointer still names an old core, and neither active core can start.
     - serious
     - ``rst_n`` and every change of CORES clear all counters and the pointer; the cores restart at a new picture with core 0 at row 0.
     - ``core_change``, ``core_reset``; the pair-protocol model (counterexample with the pointer kept)
   * - S4
     - The header did not say whether the upper and left pairs are field pairs, so the QP of a top edge's p side could not be chosen.
     - serious
     - The header carries ``left_field`` and ``upper_field`` and the QPs of each neighbour pair's MB 0 and MB 1.
     - ``mixed`` (upper pairs with unequal QPs in both modes)
