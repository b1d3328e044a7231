eco-3: change B's new flops beside free-running clock leaves
============================================================

In release-1 the revision with both changes failed two clock figures. The
whole sign-off failed the clock slew at the typical corner in both modes,
and the own clock report failed the skew at every corner:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 2065 s
           fail slew/func/typ_1p20V_25C: 201.47 ps (at most 150), u_ingress.checked_row[4]$_DFF_P_/CLK; 20 of 19407 pins over
           fail slew/shift/typ_1p20V_25C: 201.47 ps (at most 150), u_ingress.checked_row[4]$_DFF_P_/CLK; 20 of 19407 pins over
   clock-report FAIL clk insertion/skew slow 2.789/0.938, typical 1.787/0.610, fast 1.221/0.424 ns (limits 3.0/0.6 ns)

The netlist step puts a new flop beside the logic that it joins, and the
stage then hangs it on the nearest free-running leaf of ``dbf_ingress``,
``dbf_sched`` or ``dbf_regs`` with room. Those leaves stand among the
units' other flops, away from the header logic that change B's flops read,
so the leaf wires crossed the band and slowed the edge at the far flops.
The clock cells are frozen, so no leaf driver could grow.

We moved each new flop to the middle of its leaf's other sinks before it is
legalized (``move_to_leaf`` in ``flow/eco_procs.tcl``). The slew then
passed, but the own clock report read 0.876 ns of skew at the slow corner,
with two new flops clocked at 1.852 ns. They had joined a free-running leaf
that clocks the skid buffer's gates. Such a net sits above the gated
branches and arrives about 0.9 ns before the registers' leaves. A leaf that
clocks a gate is now passed over (``drives_clock_gates``).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1 (eco-2)
     - flops beside their leaves
     - and no leaf that clocks a gate
   * - Cells added: logic, flops, tie cells
     - 203, 40, 7
     - 203, 40, 2
     - 203, 40, 0
   * - Buffers for fanout and slew, hold cells
     - 100, 11
     - 131, 0
     - 142, 4
   * - Cells added and moved in all
     - 361 and 0
     - 376 and 0
     - 389 and 0
   * - Clock slew, typical (sign-off)
     - 201 ps on 20 pins (limit 150)
     - passed (clocks 16 of 16)
     - 130 ps worst, passed (clocks 16 of 16)
   * - Clock insertion / skew, slow (own report)
     - 2.789 / 0.938 ns
     - 2.728 / 0.876 ns
     - 2.728 / 0.459 ns
   * - Scheduler loop, func, slow (flow)
     - +2.407 ns
     - +2.390 ns
     - +2.349 ns

The data wires from the header logic to the flops are longer now, so the
stage's repair adds more buffers, and change B is further over the cell
limit. The scan chains are 2421 2421 2461 2421 2421 2420 2420 2420 (spread
1.67%), all 40 new flops in chain 2.

Checks of the last layout (commit 4b1524c), on ``build/eco/eco``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 101 s
   PASS  frozen       6 of 6 items passed, 344 s
   PASS  electrical   19 of 19 items passed, 801 s
   PASS  slack        39 of 39 items passed, 803 s
   PASS  clocks       16 of 16 items passed, 1310 s
   figures: period_ns=7.407 setup_slack_ns=0.13349 hold_slack_ns=0.029016
   clock-report PASS clk insertion/skew slow 2.728/0.459, typical 1.729/0.271, fast 1.162/0.167 ns (limits 3.0/0.6 ns)
   utilization  FAIL 50.4% of the core outside macros (target 46% +- 4), cells 2587135 um2, free 5131026 um2
   scan-shift PASS: 0 of 20712 shifted bits wrong (limit 0), 2589 bits through each of 8 chains in 5050 cycles (15 s)
   scan-shift-fault PASS: the check failed on both faults
   reset-x PASS: 0 unknown control samples (limit 0), 8 control outputs at 556 samples over 463 clk and 93 reg_clk cycles after the resets
   gated-flops PASS 98.1% of 19405 flip-flops behind a clock gate (19042 gated, limit 90%)
   route-check PASS: 0 markers in the router's check of build/eco/eco/flow/final/dbf_final.odb
   RTL against build/eco/eco/flow/synth/dbf_synth: exit 0, 36 s, 4 threads: EQUIVALENT (exit 0)
   build/eco/eco/flow/final/dbf_final against build/eco/eco/flow/synth/dbf_synth: exit 0, 5 s, 4 threads: EQUIVALENT (exit 0)
   final netlist against synthesis with a planted fault: exit 1: NOT-EQUIVALENT (exit 1)

The worst setup path is change B's own, ``u_regs.cores[0]`` to
``u_ingress.row_error`` (+0.133 ns), and the worst clock-pin slew at the
typical corner is 130 ps at ``u_regs.row_err``. ``make views-eco`` built and
checked the views of this layout (26 arcs of each corner's model within
0.010 ns of the flat layout).

Not checked: none of these is a whole sign-off run. Sign-off's DRC, LVS,
routing, antenna, IR-drop, gate-level, power and goal checks were not run on
this layout, and neither was the own power check. The router's own check
(``make route-check``) stands in for the routing check and found no marker.
