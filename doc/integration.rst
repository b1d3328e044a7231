Arcachon-DBF integration notes
==============================

``dbf`` is a hard block of 3,066.24 x 2,199.96 um in IHP SG13G2, with 16
SRAM macros inside, one supply pair and 387 signal pins on three edges. It
takes macroblock pairs from four decoding cores and sends filtered blocks
to the frame-store writer, as the interface document (Arcachon-DBF
interface) describes. These notes give what the chip needs to place, power,
clock, reset, time and test it. Measured figures name the run record in
``runs/`` that they come from, and positions, lengths and layers are read
from the views that ``make views`` writes from the final database.

The base revision is signed off (SIGNOFF PASS in release-7, README,
Status). The revision with both late changes is not: sign-off passes every
check but change B's cell count. The items in the table at the end apply
to every view handed over.

Supplies and layers
-------------------

The block uses every metal layer over its whole area, so the chip can route
no signal and no strap across it. Its abstract closes Metal1 to TopMetal2
over the full outline.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the block
   * - Metal1
     - standard-cell rails
   * - Metal2 to Metal5
     - signals (pins on Metal2 and Metal3), Metal5 straps over the pair buffer
   * - TopMetal1
     - vertical VDD and VSS straps, 2.2 um wide, each net every 50 um (every 40 um over the line buffer)
   * - TopMetal2
     - horizontal VDD and VSS straps, which are the supply pins

The supply pins are the TopMetal2 straps themselves: 29 for VDD and 29 for
VSS, each 2.2 um wide, running from x = 10.08 um to x = 3,056.16 um. VDD
straps are centred every 75.6 um from y = 30.24 um, and VSS straps every
75.6 um from y = 68.04 um, so the two nets alternate 37.8 um apart. There
is one supply domain at 1.20 V nominal (1.08 V at the slow corner, 1.32 V
at the fast one), and the SRAM array supply is tied to VDD inside the
block.

Because the straps are on the top metal, the chip cannot cross them with a
grid of its own. It has to join them in line at their east and west ends,
which stop 10.08 um inside the outline, or from the package above them. The
block's own figure below assumes that every strap is held at the ideal
supply.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply per rail, and the drops of the block and of
the chip add up.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Share of the 3% limit left to the chip
     - Run
   * - VDD
     - 0.96 mV (0.080%)
     - 2.92% (35.0 mV at 1.20 V)
     - release-7 (ir)
   * - VSS
     - 1.10 mV (0.091%)
     - 2.91% (34.9 mV at 1.20 V)
     - release-7 (ir)

The block's figure was measured on the final layout of the base revision,
fed over all 29 strap pins of each net with ideal supplies and no package
model. The
chip must therefore keep the drop from its supply to each of the block's
straps under the share above, and it should repeat the analysis with the
block's current in its own grid.

Pins
----

Signal pins are 0.2 by 0.72 um and stand on the die edge. Positions are pin
centres, as the abstract gives them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - west
     - Metal3
     - ``in_valid``, ``in_ready``, ``in_data[127:0]``, ``in_credit[3:0]``
     - y = 96.18 to 263.76, pitch 1.26
   * - east
     - Metal3
     - ``out_valid``, ``out_ready``, ``out_data[127:0]``, ``out_x``, ``out_y``, ``out_comp``, ``out_field``, ``out_pic``
     - y = 608.58 to 805.14, pitch 1.26
   * - south
     - Metal2
     - ``clk``
     - x = 888.00, below the pair buffer's clock corridor
   * - south
     - Metal2
     - ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, the register port
     - x = 1,850.88 to 1,941.12, pitch 0.96

The block's constraints, which sign-off times, assume an ``sg13g2_buf_4``
driving each input and 20 fF on each output. The timing models take the
chip's own drivers and loads.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Drives
   * - ``clk``
     - up to 135 MHz (7.407 ns), 27 MHz with the PLL bypassed, at any phase to ``reg_clk``
     - 25 MHz (40 ns)
     - everything except the register port
   * - ``reg_clk``
     - 27 MHz (37.037 ns)
     - 25 MHz (40 ns)
     - register port handshake and CORE_RESET

In functional mode the two clocks are asynchronous and may have any phase.
Every crossing between them passes a two-flop synchronizer or is read only
after one, inside the block, so the chip needs no relation between them. In
shift mode both pins carry the tester's shift clock and are timed together,
so the chip must drive them from one source with their edges aligned at the
pins.

Each clock has its own tree inside the block, which starts at its pin. The
insertion delay of each tree at each corner is given in the timing models
(``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins),
and the chip's tree must allow for it on the registers that talk to the
block. The specification's limits are 3.0 ns of insertion and 0.6 ns of
skew at every corner. On the base's final layout the ``clk`` tree measures
2.507 ns of insertion and 0.261 ns of skew at the slow corner, 1.613 and
0.157 ns at the typical one and 1.112 and 0.117 ns at the fast one, each
with its corner's parasitics (release-7, own clock report); with both
late changes it measures 2.507 and 0.261 ns, 1.613 and 0.156 ns, and 1.112 and 0.117 ns. The mean
arrival at the port registers is 2.360 ns at the slow corner. In shift
mode, where both pins see the same edge, the ``reg_clk`` flip-flops are
clocked about 1.6 ns before the core clock's mean arrival (0.769 against
2.360 ns at the slow corner, release-7, sign-off's port skew).

Resets
------

Both resets are active low. Each asserts asynchronously and is released by
a two-flop synchronizer in its own domain. ``rst_n`` is also synchronized
into ``reg_clk``, where it clears the register handshake.

At power-up we assert both resets together with both clocks running, hold
them for at least three ``reg_clk`` cycles, release ``reg_rst_n``, then
release ``rst_n``. This is the order the testbench runs. No clock edge is
needed while a reset is low, and a pulse of 10 ns or more is enough at any
``clk`` rate. The resets may be released in either order. A register request
made in the first ``reg_clk`` cycle after a release is acknowledged at most
two ``reg_clk`` edges later than from an idle port (interface, Resets).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``rst_n``
     - Resets the ``clk`` domain: ingress (a pair in flight is dropped), all slots, the scheduler's counters, the datapath, the egress (blocks in it are lost), CTRL, IRQ_ENABLE and PAIR_COUNT. While it is low ``in_ready``, ``out_valid`` and ``reg_ack`` are low, ``reg_rdata`` is 0 and no register request is performed. A request still held at the release is served once after it. STATUS.CORE_RESET is set. After the release the block waits for CTRL.ENABLE and then returns one credit to each core.
   * - ``reg_rst_n``
     - Resets only the register handshake in the ``reg_clk`` domain: ``reg_ack`` falls and stays low, and no request is performed while it is low. A request in progress is performed once or not at all, without an acknowledge, and a request still held at the release is served once after it. Registers, ``reg_rdata``, filtering and egress are not affected.

Rules for the cores
-------------------

The cores must follow the ordering rules of the interface document
(Credits, Ordering rules for the cores). In short:

* Each core owns one slot and holds one credit. It sends a pair (52 beats)
  only while it holds the credit, and ``in_credit[c]`` returns it. A pair
  sent without a credit has undefined effect.
* With N cores (CTRL.CORES + 1), core ``c`` sends pair rows ``c``, ``c+N``,
  ``c+2N`` and so on, each row from column 0 to ``W``-1. Rows run as one
  sequence across pictures.
* After ``rst_n`` the cores are reset with the block and hold no credit
  until CTRL.ENABLE is written. They restart at row 0, column 0 of a new
  picture, with core 0 first.
* CORES changes only while STATUS.IDLE is 1, and a write at another time
  leaves CORES as it was. Every change of CORES restarts the row sequence,
  so the cores must start a new picture with core 0 at row 0.
* Every picture must be sent whole. A picture cut short is cleared only by
  ``rst_n``, with the cores reset too.

Port budgets
------------

Budgets count from the mean arrival of the block's clock at its registers,
not from the clock pin. An input delay is the time the chip may take after
that edge to bring the signal to the pin. An output delay is the time the
chip keeps for itself before the next edge. Minimum delays are 0 ns
throughout.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``in_valid``, ``in_data``
     - ``clk``
     - 3.7
     - 
   * - ``in_ready``
     - ``clk``
     - 
     - 3.7
   * - ``in_credit``
     - ``clk``
     - 
     - 3.0
   * - ``out_ready``
     - ``clk``
     - 3.3
     - 
   * - ``out_valid``, ``out_data``, ``out_x``, ``out_y``, ``out_comp``, ``out_field``, ``out_pic``
     - ``clk``
     - 
     - 3.3
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 15.0
     - 
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - ``reg_clk``
     - 
     - 15.0
   * - ``scan_in``, ``scan_out`` (functional mode)
     - ``clk``
     - 3.0
     - 3.0
   * - ``scan_in``, ``scan_out`` (shift mode)
     - ``clk``
     - 10.0
     - 10.0

In shift mode the functional ports keep the budgets above. ``rst_n`` and
``reg_rst_n`` are bounded by one core cycle (7.407 ns) from the pin to the
synchronizers in functional mode and by one shift cycle in shift mode, and
have no hold relation to either clock. ``test_mode`` is static. On the
final layout of each revision sign-off passed setup and hold in both modes
at every corner, the chain outputs included (release-7).

Scan
----

The block has full scan in eight chains, stitched by location after
placement, with no inversion along any chain. Each chain runs from
``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops each
     - Lockup latches
   * - 0
     - 2,426 (2,345 on ``clk``, then 81 on ``reg_clk``)
     - two: ahead of the ``reg_clk`` flip-flops and at the tail
   * - 1 to 4
     - 2,426
     - none
   * - 5 to 7
     - 2,425
     - none

That is 19,405 scan flip-flops in all. With both late changes chain 0 has 2,430 (the change's two register-block flip-flops on ``clk`` and its two interrupt synchronizer flip-flops on ``reg_clk`` added) and chain 1 has 2,452, 19,435 in all. The
lengths were traced by
``scripts/scan_chains.tcl`` in the netlist that ``make views`` writes from
the final database, and the routed netlist of each revision shifts through
all eight chains in simulation (runs/release-7.rst). Latches hold no shift cycle of their own, so
every chain needs as many shift clocks as it has flip-flops.

The scan stitch puts the ``reg_clk`` flip-flops on the chain whose strip
holds their mean position, chain 0 in this layout. The latch at its tail
lets ``scan_out[0]`` change only at the
falling edge of the shift clock, because the ``reg_clk`` flip-flops are
clocked early. The tester must strobe every chain output in the second half
of the shift cycle.

``test_mode`` and ``scan_en`` are both 0 in functional use and both 1 for
shift. ``test_mode`` bypasses both reset synchronizers, so that the reset
pins act directly, and holds the SRAM enables off. ``scan_en`` selects the
scan input of every flip-flop and opens every clock gate. The SRAMs are not
on the chains, and their BIST ports are tied off.

Late changes
------------

Two changes come after netlist freeze. Each may add or move at most 250
cells of the frozen layout, keeps the pins, macros and clock tree, and adds
its flip-flops to existing gated leaves and scan chains. Neither changes a
port, so the abstract and the pin positions stay the same.

.. list-table::
   :header-rows: 1

   * - Change
     - What it does
     - State
   * - A
     - When two or more cores are ready, the scheduler starts the pair with the lowest pair row instead of picking round-robin. This keeps the leading row from stalling and changes the latency of a pair. It adds 5 cells and removes 2.
     - waits for the customer's approval of the latency change
   * - B
     - STATUS.ROW_ERR (bit 2, write 1 to clear) becomes a sticky bit, set when a core delivers a pair that is not its expected next row, and IRQ_ENABLE bit 2 lets it raise ``reg_irq``. In the base revision it reads 0. Its logic is joined to the frozen netlist and adds 283 cells and moves none, over the limit of 250 (release-7), among them 30 flip-flops: 26 of the ingress in chain 1, and in chain 0 two of the register block and the interrupt's two-flop synchronizer.
     - waits for the core team's sign-off of the header

``make views`` builds the views of the base revision and of the revision
with both changes. Until both changes are approved the chip should use the
base revision's views. With change B the CORE_RESET interrupt keeps its
path and timing, and ROW_ERR reaches ``reg_irq`` through a synchronizer of
its own within one ``clk`` cycle and four ``reg_clk`` cycles (the interface
document in change B's patch, Registers).

Views
-----

Each revision's views are built by ``make views`` from its final database.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dbf.gds``
     - layout, cells and macros merged
   * - ``dbf.lef``
     - abstract: outline, pins, supply straps, and every layer closed over the outline
   * - ``dbf.v``
     - netlist without fill cells
   * - ``dbf_func.sdc``, ``dbf_shift.sdc``
     - the block's constraints of each mode, with the port budgets resolved against one register near the mean clock arrival at the slow corner
   * - ``dbf_slow.lib``, ``dbf_typical.lib``, ``dbf_fast.lib``
     - timing models of the functional mode at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
   * - ``dbf_slow.spef``, ``dbf_typical.spef``, ``dbf_fast.spef``
     - parasitics, where the slow and fast files take the typical extraction's wire capacitance 12% higher and lower
   * - ``dbf_scan_chains.txt``
     - the cells of each chain in shift order from ``scan_in``

Each corner's model is written in a session of its own, with only that
corner's libraries and parasitics, and with the constraints' port drivers
left out. The models hold the clock-to-output arcs without derate and the
setup and hold values at the inputs as the block's own timing gives them,
so the chip must read them with the block's 5% derates and its clock
uncertainty. ``make views`` reads each model back that way and compares
setup, hold and clock-to-output at 13 ports with the flat layout at the
same corner, and it fails on any difference over 0.01 ns. All three
corners rest on the kit's characterized SRAM views, so none of the models
is an estimate.

Open items and limits
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Run
   * - Change B's size
     - 283 cells added and none moved, against 250 for a late change (268 on release 1.1's base)
     - release-7
   * - Sign-off verdicts
     - SIGNOFF PASS for the base revision; SIGNOFF OPEN for the revision with both changes, every check passed but change B's size
     - release-7
   * - DRC
     - clean without the kit's extra rules, which a release run leaves out above 10,000 cells; the density rules were not checked
     - release-7
   * - Static IR drop
     - with ideal supplies on every strap pin and no package model
     - release-7
   * - Scan capture
     - Only shift is constrained and simulated. Capture timing and test patterns are not part of this hand-off.
     - 
   * - Timing models
     - They cover the functional mode only, and shift mode is timed with the block's shift constraints. They leave out the clock-to-clock exceptions of the constraints, so a path across the register port can read tighter than in the block's own timing.
     - 
   * - Supply connection at the chip
     - not tried, with the straps on the top metal and every layer closed over the outline in the abstract
     - 
   * - Fast corner
     - the kit characterizes the SRAMs at -55 C and the cells at -40 C, and both views are used together, as sign-off does
     - 
