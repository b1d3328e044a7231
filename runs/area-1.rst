area-1: where the base layout's repair area goes, and the clock-only slew limit
===============================================================================

Release 1.1's base layout fills 50.3% of the core outside the macros
(runs/release-3.rst), against the floorplan check's 46% +- 4. The outline,
die, macros, pins, power grid and the frozen RTL stayed as released; only
the layout's constraints changed. Each run below is one full build of the
base from its synthesized netlist to the final database, with the flow's
default thread count (six), on commit fef604e plus the one change named, in
a build folder of its own. Each answers one question, and each was judged
by the placer's own log line for its repair, the design area after the
clock repair and global-route overflow, before any detailed routing.

Runs x1 to x7 ran on 2026-12-22 before commit d182571. Their build folders
were lost when the machine was shut down, so their logs are not in this
record; the figures are those read from the logs at the time. The kept
change (x4) was built twice more from commit d182571: run "b12", whose own
checks are quoted below, and run "b13", whose final DEF gave the cell areas
and floorplan figures below (b12 and x4 gave the same design area and
utilization).

Where the repair goes (runs at placement)
-----------------------------------------

Release 1.1's timing-driven global placement runs the design repair inside
its loop; its log gives "repair_design delta area: 393430.882 um^2
(+17.92%)", with 1,113 slew and 782 load violations found by the repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Question and change
     - Placer's repair delta
     - Design area after clock repair (um2)
     - Global-route overflow
     - Outcome
   * - release-3
     - (base) data and clock slews held to 0.6 ns by ``set_max_transition 0.6``
     - +393k (+17.9%)
     - 4,066,053
     - 0
     - reference
   * - x1
     - the slew limit's share: no slew limit in the layout at all
     - +227k (+10.4%)
     - 3,879,857 (-186k)
     - 4 tracks
     - the limit is the repair's largest cause; but the clock tree's leaves
       were aimed at 83.6 ps with 17 levels and an estimated skew of 256 ps,
       setup at global route +1.173 ns (base +0.733). Not routed.
   * - x2
     - the placement loop's repair against one repair of the placed design
       with its real loads (``-keep_resize_below_overflow 0``), slew limit kept
     - one repair after placement inserted 31,927 buffers
     - 4,074,267 (+8k)
     - 156
     - no gain, routing worse; dropped
   * - x3
     - synthesis's own buffers: ``remove_buffers`` before placement
     - +402k (about 115k um2 of synthesis buffers removed first)
     - 4,050,672 (-15k)
     - 16
     - the layout buffers the same nets again; dropped
   * - x4
     - the 0.6 ns limit on clock paths alone
       (``set_max_transition 0.6 -clock_path [all_clocks]``), data nets at
       the library's limits
     - +253k (+11.5%)
     - 3,864,190 (-202k)
     - 0
     - kept (commit d182571)
   * - x5
     - the fanout limit's share: x4 with ``set_opt_config -default_max_fanout 0``
       in global placement
     - as x4
     - as x4
     - 0
     - identical layout: the repair found no fanout violation either way, so
       the fanout limit is not a driver
   * - x6
     - x4 without the repair inside the placement loop
     - none in the loop
     - 3,857,290 (-7k against x4)
     - 9
     - overflow; dropped
   * - x7
     - x4 with an area-recovery pass on the routed database
       (``repair_routed_timing -recover``)
     - as x4
     - as x4
     - 0
     - no change: the stage recovers only where setup exceeds its margin of
       0.15 ns plus 1% of the period, which no path did by enough

Setup repair against the electrical repair: in x4 the setup repair after
placement removed 8,381 buffers and inserted 4,235, a net 0.2% of the area,
so setup repair is not where the area goes; the placer's repair for slew and
load is.

The clock skew of route-2 run C
-------------------------------

Route-2 run C dropped the slew limit altogether and paid 0.590 ns of
pair-buffer clock skew. The tree builder's log in x1, x4 and the release-3
base shows where the tree differs. With no limit (x1) it aimed its leaves at
83.6 ps and built 17 levels, for an estimated skew of 256 ps; with the
global limit (release-3) it also aimed at 83.6 ps, with 15 levels and
241 ps; with the limit on clock paths alone (x4) it aimed at 167.2 ps, built
15 levels and estimated 198.5 ps, and the routed x4 layout read 0.338 ns of
skew at the slow corner in the own clock report. Run C's skew therefore goes
with the tree's depth when nothing limits clock slews, a clock-tree matter
that the clock-path limit serves without binding data nets. x1 was not
routed, so run C's 0.590 ns itself was not reproduced.

Cell area by kind, before and after
-----------------------------------

As runs/route-3.rst counts it (``scripts/cell_area_by_kind.py`` on the
final DEF with the kit's LEF, macros taken out of other logic; filler, decap and antenna cells left out;
clock gates counted with the clock buffers, which route-3 counted with other
logic, and about 8,500 um2 of cells that route-3's table left unnamed now
counted by their master). Before: release-3's base; after: b13.

.. list-table::
   :header-rows: 1

   * - Kind
     - Before: cells
     - Before: area (um2)
     - After: cells
     - After: area (um2)
   * - scan flip-flops
     - 19,365
     - 1,236,719
     - 19,365
     - 1,230,791
   * - other logic
     - 
     - 719,088
     - 72,611
     - 715,668
   * - inverters
     - 37,057
     - 277,004
     - 25,163
     - 151,462
   * - buffers
     - 27,190
     - 231,418
     - 22,857
     - 180,384
   * - clock buffers and gates
     - 3,992
     - 64,473
     - 4,335
     - 45,652
   * - tie cells
     - 
     - 39,960
     - 5,539
     - 40,200
   * - hold cells
     - 
     - 12,516
     - 816
     - 12,857
   * - total
     - 
     - 2,581,178
     - 150,686
     - 2,377,015

The gain is 204,163 um2 (7.9%), nearly all in inverters and buffers
(-176,576 um2) and clock buffers (-18,821 um2).

Floorplan check
---------------

``scripts/check_floorplan.tcl`` on b13 (0 failed at each stage):

.. code-block:: text

   placed (6_detail_place.def):
   utilization  pass 44.8% of the core outside macros (target 46% +- 4), cells 2299329 um2, free 5131026 um2
   density      info band 47.7%, line-buffer channels 26% 25% 24% 23% 23% 23%, pair-buffer channel 19.2%
   final (dbf_final.def):
   utilization  pass 46.3% of the core outside macros (target 46% +- 4), cells 2377031 um2, free 5131026 um2
   density      info band 49.1%, line-buffer channels 33% 29% 30% 28% 26% 28%, pair-buffer channel 19.4%

Release-3 read 48.7% placed and 50.3% final.

Timing, clock and power of the kept layout
------------------------------------------

Sign-off on x4's final database, ``signoff run --only
slack,electrical,clocks`` (its own output folder): all three PASS, setup
+0.149 ns at the slow corner (release-3: +0.208) and hold +0.049 ns. The
flow's final timing read setup +0.147 ns and fast-corner hold +0.022 ns. The
own clock report read insertion/skew 2.675/0.338 ns slow, 1.703/0.205
typical and 1.159/0.141 fast (release-3: 2.728/0.459 slow in the revision
with both changes). The own checks of the base on the rebuilt x4 layout
(b12, ``make own-checks-base CHECK_THREADS=4``): scan shift passed (0 of 20,392
mismatches), reset-x passed, gated flip-flops 98.3% (19,042), each fault
target failed its check, and idle power passed: "idle 3.167 mW is 1.8% of
full load 176.507 mW" at the typical corner, against release-3's base idle
3.342 mW of 190.504 mW full load. The log of that run was lost with its
build folder before the route check and idle-state results were read, so
those two are not claimed here.

Not run on this layout: the whole sign-off, DRC, LVS, IR drop and the
gate-level bench. Setup is +0.149 ns, within the aim of +0.05 ns; the
issue of the flow's extraction reading more slack than sign-off's maximum-RC
corner (runs/release-3.rst) stands.
