route-1: clock tree and global route
====================================

The first runs past detailed placement, from commit 0215a15 with the flow
changes of this record, ``make route`` at 8 threads. Timing is at the slow
and fast corners together, with propagated clocks from the clock tree on,
5% derates and the layout constraints. Each row changed what the row before
it showed to be the cause; figures are those of the stage named.

Clock tree
----------

The first tree listed every gated clock net for the tree builder, so that
each net behind a gate got a tree of its own. Those trees were not balanced
against each other: the free-running leaves sat 1.3 ns of extra tree deep
ahead of the root gate, and the capture flops behind their own gates came
last.

.. code-block:: text

   Clock clk      min 1.037 (u_pb_ram.g_bank[1].u_sram/A_CLK)   max 5.601 (u_seq.capture[128]/CLK)

Built from the trunk's end as one clock, the tree balances the gated
branches with the rest. The registers then lay between 2.68 and 2.91 ns at
the slow corner on placement estimates, and the tree builder reported a
latency of 2,483.8 to 2,728.1 ps, a skew of 244.3 ps and a largest slew at a
register of 85.9 ps (log line in ``tools/logs.rst``, route-1).

Moving each SRAM clock pin one level up the tree, to clock the SRAMs early,
made them later: the net above a leaf is wide, and its wire to the macro's
pin added 0.13 ns, so a line-buffer read path went from met to -0.24 ns. It
was taken out.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - WNS after repair (ns)
     - Hold (ns)
   * - 1
     - adjustments 0.65, 0.5, 0.15, 0.15 on Metal2 to Metal5; capture region of the pair buffer from 200 um inside its channel
     - 17,546 (12,074 edges)
     - -0.347 (no repair at global route)
     - -0.259
   * - 2
     - adjustments 0.3, 0.2, 0.05, 0.05; capture region outside the channel; regions for the line buffer's capture cells in its channels
     - 537
     - -0.519
     - +0.065
   * - 3
     - east line-buffer macros MXR90 instead of R270
     - 232
     - -0.559
     - +0.067
   * - 4
     - line-buffer regions dropped; channels sized as before; legalization ahead of setup repair
     - 89
     - 0.000
     - +0.068
   * - 5
     - capture region 15 um off the pair buffer's east edge; 150 rounds of the router
     - 62
     - -0.163
     - +0.065
   * - 6
     - register-port, scan and test pins moved east of the capture region
     - 114
     - 0.000
     - +0.071
   * - 7
     - adjustments 0.25, 0.15, 0.05, 0.05; placement density 0.50 instead of 0.58; 300 rounds
     - 52
     - 0.000
     - +0.069
   * - 8
     - adjustments 0.2, 0.1, 0, 0
     - 28
     - 0.000
     - +0.067
   * - 9
     - pair buffer's channel sized for the nets of its east mouth (60 um instead of 53); corridor 40 um
     - 43
     - 0.000
     - +0.074
   * - 10
     - no cells in the last 200 um of the pair buffer's channel
     - 5
     - 0.000
     - +0.065
   * - 11
     - corridor 50 um
     - 0
     - 0.000
     - +0.069

Run 1 showed 17,546 tracks of overflow, most of it one or two tracks on an
edge (the congestion table's largest was 10), with the tightest area where
the clock corridor meets the pair buffer's channel. The adjustments were
taken from a rule of thumb for detailed routing speed; at 0.3, 0.2, 0.05 and
0.05 the same placement left 185 tracks.

The line buffer's read bits were the worst setup paths from run 2 on. A
read bit of a west macro (R90) and of its east neighbour (R270) had their
pins at opposite ends of the 784 um channel, and the multiplexer that
selects between the two macros was up to 780 um from one of them, behind a
``sg13g2_buf_1`` that repair had put on the long wire:

.. code-block:: text

   5.573    8.464 ^ u_lb_ram.g_row[2].u_sram/A_DOUT[62]
   1.037    9.501 ^ rebuffer66838/X (sg13g2_buf_1)
   0.585   10.086 ^ rebuffer73412/X (sg13g2_buf_1)
  -0.559   slack (VIOLATED)

Turning the east macros MXR90 puts every bit's two pins at the same height.
Regions that held the capture cells in the channels made things worse: the
narrower adjustments had shrunk the channels from 64 to 47 um, below the
52 um that a row needs to meet straps of both supplies, so the channels had
no rows, and once sized again the legalizer moved cells up to 950 um after
setup repair had sized them (-4.47 ns). The channel widths now come from
their own planning adjustments, legalization comes before setup repair, and
the line buffer's capture cells are placed by timing alone. A trial with the
regions kept on the corrected flow overflowed 23,088 tracks.

In run 5 the remaining overflow sat in the gcells at the pair buffer's east
end, and the congestion report named the register-port, scan and test nets
among those that crossed there. The south pins now start east of the
capture region. What was left in run 6 was one track on each of about 100
edges in the band between the pair buffer's east end and the two western
line-buffer channels, where the pair buffer's read data meets the line
stores' writes. A lower placement density and smaller adjustments (runs 7
and 8) spread that, and the adjustments now count all tracks of Metal4 and
Metal5 (a trial of these adjustments at the old density left 18). The router
still reports about 4% of the die above what detailed routing can fill,
whatever the adjustments, so detailed routing is the judge of them.

The pair buffer's mouth then showed about 240 nets leaving its east end,
against the 150 that the channel had been sized for at the corridor. The
channel is now sized for the 176 nets of the mouth, its last 200 um hold no
cells, whose wires to the band had filled the mouth, and the corridor is 50
um wide. Run 11 has no overflow, with setup met and hold at +0.069 ns on the
global route's parasitics, and goes on to detailed routing.

Detailed route
--------------

Run 11 routed in detail to six Metal2 spacing markers and one antenna
violation that a second pass did not clear. Every marker stood at a pin edge
of a west (R90) line-buffer macro, beside a cluster of read, write and mask
pins 0.25 um apart:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_000935_ net:net25119
           bbox = (2307.2600, 1671.7200) - (2307.4600, 1671.9200) on Layer Metal2

The pins are Metal2 shapes flush with the macro's edge at x = 2307.10 um,
and the first Metal2 track outside lay at 2307.36 um: a 0.2 um wire there is
0.16 um from the pins, under the 0.21 um spacing. The floorplan now sets
each pin edge 0.12 um past a track, so the first track outside lies 0.36 um
from the edge. A trial of that floorplan at 6 threads routed with no
marker and no antenna violation, and the scripted route ECO that follows
detailed routing found nothing to reroute.

ECO stages and the final layout
-------------------------------

The final flow (commit 6fafbff) adds, after detailed routing, two scripted
ECO stages on the routed database. ``flow/route_eco.tcl`` routes again the
wires at any marker left by detailed routing (none in the final run),
buffers the scan inputs that the stitch joined straight to a flip-flop (5),
and repairs on extracted wires with a 0.3 ns setup margin and 15% from the
load and slew limits (two rounds kept, setup slack +0.370 ns and hold
+0.052 ns on the flow's extraction). ``flow/shift_eco.tcl`` reads the shift
constraints alone, repairs hold, and gives four chain outputs one or two of
the shortest delay cells. Chain 4 now ends on a second lockup latch
(runs/signoff-1.rst). After the repair the whole design is routed globally
once more, which cleared a single track of overflow that the incremental
route had left beside the repaired nets. The final global route has no
overflow, and detailed routing and both ECO stages end with no marker and
no antenna violation. The routed netlist passes the scan shift through all
eight chains and the reset check, and the floorplan check reads 46.6% of
the core outside the macros.
