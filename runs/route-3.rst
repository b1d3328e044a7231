route-3: where the final layout's cell area comes from, and shared tie cells
===========================================================================

The floorplan check reads 50.3% utilization on the final layout, against
46% +- 4 (route-2 run B). The outline is the specification's (Floorplan),
so the cells are what can move. We counted the final netlist of the base
(commit 037360d, built from an empty folder in this session, the same
``10_route_eco.def`` as route-2 run B by its hash) by cell kind, with the
areas of the kit's LEF.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Share
   * - scan flip-flops
     - 19,365
     - 1,236,719
     - 48.1%
   * - other logic
     - 72,595
     - 710,719
     - 27.6%
   * - inverters
     - 37,057
     - 277,004
     - 10.8%
   * - buffers
     - 27,190
     - 231,418
     - 9.0%
   * - clock buffers
     - 3,989
     - 64,380
     - 2.5%
   * - tie cells
     - 5,506
     - 39,960
     - 1.6%
   * - hold cells
     - 791
     - 12,516
     - 0.5%

Synthesis gave 20,000 inverters and 10,600 buffers. Of the final ones,
21,822 inverters and 20,681 buffers are named ``rebuffer``: timing-driven
global placement runs the design repair inside its loop and keeps it, and
its log gives the cost.

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 393430.882 um^2 (+17.92%)
   [INFO GPL-1013] Total timing-driven delta area: 372583.43 (+16.97%)

The placer's own message puts that area into buffers and sizes for the
clock and for the limits of slew, load and fanout. The fanout limit is 8 on
every net in sign-off's electrical check, and the layout constraints hold
data slews to 0.6 ns. The floorplan allowed 10% growth from the synthesized
netlist for all layout cells, and the layout grew by about 20%, which is
where the final 50.3% comes from.

Shared tie cells (run E)
------------------------

The netlist ties the reset of every flip-flop without one, and
``repair_tie_fanout`` gives each tied pin its own tie cell (21,630). We
tried grouping them after global placement, up to eight pins a tie within
squares of 20 um, in ``flow/global_place.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 run B
     - Run E
   * - Tie cells after global placement
     - 5,509 (the placer's repair already removed 16,121)
     - 3,927 (10,677 grouped, then 6,750 removed by the repair)
   * - Design area after the clock repair (um2)
     - 4,066,053
     - 4,079,661
   * - Global-route overflow
     - 0
     - 1 track on Metal2, near (1,050, 1,280) um

The layout tool's repair already shares tie cells between neighbours, so
the grouping saved only about 1,600 cells, and the longer tie nets cost
more in later repair than they saved. Run E stopped before detailed
routing, and the change was dropped. Utilization stays open with its best
figure, 50.3%, after four attempts (route-2 runs B, C and D, and run E).

Not checked: how the placer's repair divides between setup and the three
limits was not measured one limit at a time.
