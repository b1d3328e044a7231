place-1: the full design through detailed placement
===================================================

Commits 197b115 and e7840d4, ``make place`` (synthesis, floorplan, power
grid, scan swap, global placement, scan stitch, detailed placement and the
placed report with a global route), 6 threads. Timing is at the slow corner
with ideal clocks, 5% derates and 0.22 ns setup uncertainty, under the
layout constraints (functional mode with ``test_mode`` and ``scan_en`` free).

Floorplan
---------

The outline is computed from the synthesized cell area (1,892,938 um2 plus
the scan swap's growth) at the planned utilization and a 1.4:1 aspect: core
3,049 x 2,181 um, about 1.5 times the planned 2,060 x 1,470 um because the
netlist is about four times the planned size. The floorplan check reads:

.. code-block:: text

   utilization  pass 44.4% of the core outside macros (target 46% +- 4), cells 2277533 um2, free 5131026 um2
   density      info band 48.4%, line-buffer channels 26% 28% 25% 26% 26% 27%, pair-buffer channel 17.6%
   keep-outs    pass no cell within 10 um of a macro back or in the corridor
   pin-sides    pass 387 pins: ingress and credits west, egress east, the rest south
   macros       pass 16 macros: six facing pairs R90/R270 on the north edge, pair buffer MX/R0 in the south-west
   scan-chains  pass 8 chains of 2421 2421 2421 2421 2421 2420 2420 2420 flops (spread 0.04%), tail clock on chain 4 behind a lockup latch, scan_en buffered
   layers       pass signal pins and the router's range Metal2-Metal5 (no wires yet) within Metal1 to Metal5
   clock-leaves open not yet judged: no clock tree (largest clock net by unit: u_regs 268, u_sched 268, u_ingress 268)

Timing
------

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - SRAM read paths (ns)
     - Scheduler loop (ns)
   * - first placement (no fence at the pair buffer's mouth)
     - -1.27
     - 
     - 
     - 
   * - read-data capture held at the east mouth
     - -0.253
     - -1.542
     - -0.007
     - +2.42
   * - capture registers behind their own gates (197b115)
     - -1.431
     - -34.34
     - +0.110
     - +1.78
   * - setup repair after the stitch (e7840d4)
     - met
     - 0
     - +0.559
     - +1.77

The first two rows are from the flow's development runs on the same RTL. The
worst path of the third row ran from the sequencer's flush state through the
reorder network's flush select to the egress push data: a long net with 1.6 ns
of slew that only electrical repair had seen. ``repair_timing`` after the
stitch sized 17,983 cells and inserted 5,354 buffers. The placed design then
has 140,964 components.

The recovery paths from ``test_mode`` through the reset bypass are timed in
these runs because the layout constraints leave ``test_mode`` free; they
meet with 1.8 ns or more.

Routability
-----------

The global route's estimate had 10,611 gcell edges over their adjusted
capacity by 15,002 tracks in all, each with free tracks left, and its
tightest area at (878.4, 201.6) to (907.2, 230.4) um at 135% of what
detailed routing can fill, with 0.7% of the die above 100% (log lines in
``tools/logs.rst``, place-1).

.. image:: dbf_placed_congestion.png
   :width: 480

The congestion map shows vertical wiring between the middle line-buffer
channels and the pair buffer's east end, in the pair buffer's clock
corridor, and at the channel mouths. The pair buffer's read data (128 bits)
feeds both the block store and the line stores in the band, and the line
stores' 32-bit channel transfers come down the same columns. Routing is not
started; these hot spots are the first work of the routing stage, together
with the cell count.

Not checked in this run: hold (no clock tree yet), clock insertion and skew,
the clock-leaf sizes, and anything after global route.
