checks-1: gated flip-flops, idle power and clock insertion on the final layout
==============================================================================

The project's own checks of ``tools/checks.mk``, with the changes of this
record, at one or two threads. They ran on two final layouts in turn,
because the flow rewrote ``build/flow/final`` during the run:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``dbf_final.def`` (sha256)
     - Parasitics
   * - route-1's final layout (commit 6fafbff)
     - ``9fc8d28c...``
     - sign-off's extraction of that layout, given on the command line
   * - route-2's final layout (commit fc15f7b, run B)
     - ``92ffccd7...``
     - the flow's own ``dbf_final_slow.spef``, ``dbf_final.spef`` and ``dbf_final_fast.spef`` (the defaults)

.. code-block:: text

   S=build/signoff/final-2/parasitics
   make clock-report CHECK_THREADS=1 CHECK_SPEF_SLOW=$S/slow_1p08V_125C.spef \
     CHECK_SPEF=$S/typ_1p20V_25C.spef CHECK_SPEF_FAST=$S/fast_1p32V_m40C.spef     # route-1
   make clock-report gated-flops gated-flops-fault clock-report-fault CHECK_THREADS=1   # route-2

Results
-------

.. list-table::
   :header-rows: 1

   * - Target
     - route-1's layout
     - route-2's layout
   * - ``gated-flops``
     - PASS, 98.3% of 19,365 flip-flops (limit 90%)
     - PASS, 98.3% of 19,365 flip-flops
   * - ``gated-flops-fault``
     - the check fails on the bypassed root gate, 2.6%
     - the same, 2.6%
   * - ``clock-report``
     - FAIL at the slow corner, insertion 3.155 ns and skew 0.604 ns
     - PASS, slow corner 2.728 / 0.459 ns
   * - ``clock-report-fault``
     - the check fails on the layout without clock buffers
     - the same
   * - ``idle-power``, ``idle-power-fault``
     - not reached (the full-load model was rebuilt after a bench change)
     - not finished when this record was written

Result lines on route-2's layout (logs in ``build/checks``:
``gated-flops.log``, ``clock-report.log`` with one log a corner in
``clock-report/``, and ``fault/gated-flops.log``, ``fault/clock-report.log``):

.. code-block:: text

   gated-flops PASS 98.3% of 19365 flip-flops behind a clock gate (19042 gated, limit 90%), on build/flow/final/dbf_final.v
   gated-flops FAIL 2.6% of 19365 flip-flops behind a clock gate (512 gated, limit 90%), on build/checks/fault/bypass.def
   clock-report info margin goals at the slow corner (insertion at most 2.85 ns, skew at most 0.55 ns) met: insertion 2.728 ns, skew 0.459 ns
   clock-report PASS clk insertion/skew slow 2.728/0.459, typical 1.728/0.271, fast 1.158/0.163 ns (limits 3.0/0.6 ns),
                slow dbf_final_slow.spef; typical dbf_final.spef; fast dbf_final_fast.spef
   clock-report FAIL clk insertion/skew slow 468.384/466.707, typical 315.066/313.744, fast 229.967/228.819 ns (limits 3.0/0.6 ns), ...:
                no clock tree on clk at the slow corner (a net drives 18547 sinks); clk insertion 468.384 ns at the slow corner, ...

On route-1's layout:

.. code-block:: text

   clock-report FAIL clk insertion/skew slow 3.155/0.604, typical 2.002/0.379, fast 1.350/0.250 ns (limits 3.0/0.6 ns),
                slow slow_1p08V_125C.spef; typical typ_1p20V_25C.spef; fast fast_1p32V_m40C.spef:
                clk insertion 3.155 ns at the slow corner, at u_seq.capture[178]$_DFF_P_/CLK; clk skew 0.604 ns at the slow corner

Clock insertion and skew
------------------------

Each corner is timed in a session of its own, with its own Liberty views and
extraction and without the constraints' derates. Arrival is that of the
clock's rising edge at every sink of ``clk``: 19,311 flip-flop and latch
clock pins and the 20 SRAM clock pins. The timer's own latency report gives
the same minimum and maximum at every corner.

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - Insertion (ns)
     - Earliest sink (ns)
     - Skew (ns)
   * - route-1
     - slow
     - 3.155
     - 2.551
     - 0.604
   * - route-1
     - typical
     - 2.002
     - 1.623
     - 0.379
   * - route-1
     - fast
     - 1.350
     - 1.100
     - 0.250
   * - route-2
     - slow
     - 2.728
     - 2.269
     - 0.459
   * - route-2
     - typical
     - 1.728
     - 1.458
     - 0.271
   * - route-2
     - fast
     - 1.158
     - 0.995
     - 0.163

On route-1's layout the latest sinks are the pair-buffer capture registers
(``u_seq.capture[178]`` and its neighbours) and the earliest the line-buffer
macros ``u_lb_ram.g_row[10]`` and ``[11]``. The README's figures for it
(2.953 / 0.564 ns at the slow corner) came from one session with all three
corners and the flow's nominal extraction for each. With sign-off's slow
extraction in a session of its own the slow corner reads 0.2 ns later and
misses both limits; how much of that is the extraction and how much the
shared session was not separated. route-2's
figure for the same layout, 3.313 / 0.635 ns, is this one with the
constraints' 5% late derate. On route-2's layout the latest sinks are
``u_reorder.left_luma`` registers and the earliest still the line-buffer
macros (``g_row[7]`` and ``[6]``), and the slow corner meets the margin
goals too.

Idle power
----------

Gate-level activity comes from three Verilator models of the final netlist
(full load, idle, and idle with the root gate bypassed), each 25 to 50
minutes to build at one thread. All three were built for route-1's
netlist, and the idle harness passed on it (2,000 cycles from 9,574.8 ns,
no credit, egress beat or interrupt while idle). Before the full-load run,
make found the netlist and the bench (``tb/dbf_tb.sv``) changed in the work
tree and began the builds again for route-2's netlist. So there is no
idle-power figure in this record; those builds were still running when it
was written.

Changes to the checks
---------------------

The clock report took every corner in one session and, where a corner had no
extraction of its own, the slow one's. It now starts one session a corner
and judges the three logs together. It reads the sinks from the clock
network in the layout and their arrival from the timer, lists the five
latest and earliest sinks, and prints whether the slow corner meets the
margin goals. A SPEF that leaves more than 1% of the drivers without
parasitics stops the check. That was seen three times: the flow's nominal
SPEF read onto the placed design left 5,060 of 143,557 drivers bare, and
sign-off's extraction of route-1's layout, read onto route-2's, left 87,834
of 167,698, while each layout's own extraction leaves 166 and 181.
The Liberty lists come from the flow's settings.

``flow/flow.mk`` gives ``CHECK_DEF`` the placed design for the floorplan
check, so ``make idle-power`` or ``make clock-report`` without arguments
read the placed DEF with the final netlist and parasitics. The checks now
take the final layout unless ``CHECK_DEF`` is given on the command line.
They also no longer list layout files as make prerequisites. With the flow's
files changed in the work tree, a first ``make gated-flops-fault`` started
synthesis and the flow's first five stages from its prerequisite
``dbf_final.def`` and was stopped during detailed placement. Layout files
are now hashed into the checks' own stamps instead, so a changed layout still
renews the fault inputs and simulation builds, and a missing one makes the
check fail as unable to run.

The power check now times with propagated clocks, so that its transition
guard sees the clock tree's slews and not the ideal clock's, and it refuses a
trace whose activity at the first load of ``clk`` is not twice the clock
frequency within 1% (the VCD reader counts from the trace's first time, so a
window that starts late is not diluted). The gated-flop check counts a gate
whose enable is tied high as no gate. The simulation builds no longer
rebuild when only their thread count changes.

Not checked, or open
--------------------

- Idle power: no figure, and its fault target has not run (see above).
- The transition guard of the power check was not run on a layout without a
  clock tree after the change to propagated clocks.
- The clock report was run before its layout-reading steps moved into a
  shared procedure, and its result line rounds the figures twice (2.7275 ns
  shows as 2.727 in the corner's line and 2.728 in the result).
- The tied-high rule of the gated-flop check found no such gate, and no
  fault input exercises it.
- The clock report judges ``reg_clk`` against the same limits as ``clk``.
- The power figures will come from two-state simulation with random start
  values and zero delays, so glitch power is missing from both states.
- The power check reads the idle trace over the full-load one, so a pin
  missing from the idle trace keeps its full-load activity.
