eco-1: late changes on the routed database
==========================================

Two late changes come after netlist freeze. Change A lets the scheduler
start the pair of the lowest row first (variant ``eco_a``, on the base).
Change B adds the sticky STATUS.ROW_ERR bit with its interrupt enable
(variant ``eco``, on A). Neither may rebuild the layout, so we take each
change into the routed database of the revision before it with
``make eco VARIANT=eco_a`` and ``make eco VARIANT=eco``. All runs were at
four threads, on the base's final database of 04:53 (the same DEF, by its
hash, as the ones of 03:58 and 04:37).

How the stage works
-------------------

The patched RTL is synthesized with the base's script. Its flops are then
swapped to the start's scan cells, by name, and joined in the start's chain
order with the start's lockup latches and port buffers (``flow/eco_target.tcl``,
from the chains that ``flow/eco_chains.tcl`` traces in the start). Without
that step the netlist step took the synthesized netlist literally: it
swapped all 19,365 scan flops back to plain ones and removed 5,110 cells of
the scan paths, the ``scan_en`` tree among them. With it, a throwaway change
of one flop in ``dbf_sched`` came in as 9 cells and nothing else.

``flow/eco.tcl`` then works on the start's final database. It takes the
fillers out, brings the netlist in through the layout tool's netlist step
(``tools/eco_netlist.tcl``), and stops if any clock cell of the start is
gone or resized or any clock pin of the start sits on another net. A new
flop stays on the clock leaf that the netlist step gave it if that leaf
serves ``dbf_regs``, ``dbf_sched`` or ``dbf_ingress`` and keeps eight sinks
at most, and otherwise joins the nearest leaf of the same origin that has
room. It goes into the scan chain where the detour is shortest, between two
flops of its own clock, so chain 4's tail latch stays last. New cells are
legalized with every other cell fixed. Fanout, slew and load are repaired
on the nets that the change touched, and those nets are routed
incrementally, globally and in detail. Setup and hold are then read on the
paths through the new cells and the touched nets, with the layout tool's
extraction scaled to each corner as sign-off scales it (1.12 slow, 0.88
fast). Below the flow's routed setup margin or its hold margin, repair runs
with everything else under ``dont_touch`` and fixed in place, and the
round is routed again. Antennas, fill and supplies follow, and the stage
fails when a net is left without wire or the change adds and moves more
than 250 cells. ``flow/eco_final.tcl`` writes the database, DEF, netlist
and constraints, OpenROAD extracts the three SPEF files from the DEF as for
the base, ``flow/eco_report.tcl`` times each mode and corner in a session
of its own, and the GDS comes from the base's merge rule.

Change A
--------

A changes the pick in ``dbf_sched`` only, and adds no register. The source
copy of A was made from the RTL part of A's patch, because its
documentation part no longer applies to the specification.

The netlist step reported that none of the 101,831 inputs of registers,
blocks and output ports gets another signal, no gate of the new netlist
comes in, and 21 inputs of gates move. The repair then found three fanout
violations and inserted three buffers (the log lines are in
``tools/logs.rst``, eco-1).

The 21 moved inputs land on the pointer flops. In the first run of A the
stage did not yet repair fanout, and sign-off's electrical check failed on
``u_sched.lead[0]`` driving 11 pins, ``lead[1]`` 9 and one gate 9, where
the cells allow 8. The repair of the touched nets added three buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base final
     - A
   * - Cells added, removed, moved
     - 
     - 4 (``sg13g2_buf_1``), 1 (``sg13g2_nor2_1``), 0
   * - New flops, clock leaves changed
     - 
     - none
   * - Scan chains (flops)
     - 2421 2421 2421 2421 2421 2420 2420 2420
     - the same, spread 0.04%
   * - Router markers, antenna violations, nets without wire
     - 0, 0, 0
     - 0, 0, 0
   * - Scheduler loop, func, slow (ns)
     - +1.675 (``start_core[0]`` to ``column[10]``)
     - +2.407 (``lead[1]`` to ``column[10]``)
   * - Worst setup, func, slow (ns)
     - +0.208
     - +0.208
   * - Worst hold, func slow / func fast / shift fast (ns)
     - +0.078 / 0.000 / 0.000
     - +0.078 / 0.000 / 0.000
   * - Fanout over 8
     - none
     - none (3 pins before the stage repaired fanout)

The timing rows come from the base's own timing step on both final
databases, with OpenROAD's parasitics and one session per mode and corner.
A moves none of the worst paths. The scheduler's loop gains 0.73 ns,
because the pick now starts from the pointer, a flop, rather than from the
core picked last.

Sign-off of A ran with ``signoff run signoff/dbf-eco.toml -D variant=eco_a
-D root=build/eco-trial/A -j 4`` on the groups below, into
``build/signoff/eco_a-h`` (the ``root`` variable points at the folder of
A's runs, see the last section). The first run
failed electrical on the fanout of the pointer flops; this one is on the
layout with the three fanout buffers.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen (ports, pins, pin order, outline, clock tree)
     - 5 of 5 passed: 4 cells added, 1 removed, 0 moved or resized, 13 nets rerouted
   * - structure, crossings, placement, antenna, parasitics
     - 7/7, 7/7, 3/3, 1/1, 3/3 passed
   * - slack, electrical, clocks, sdc, constrained, exceptions
     - 39/39, 19/19, 16/16, 21/21, 19/19, 3/3 passed
   * - routing
     - 6 of 6 passed: no opens, shorts or rule violations in 167,699 nets
   * - goals
     - 5 of 6: eco_cells = 4 (limit 250), die area and aspect ratio passed;
       the cycles per pair were not measured, because the bench was left
       out, so that item is an error

Sign-off's slack is +0.208 ns for setup (func, slow) and +0.029 ns for hold
(func, fast); the base's own sign-off reads the same +0.208 ns for setup.

Equivalence of A (``make eco-equivalence VARIANT=eco_a``, three threads)
follows the base's chain: the patched RTL against A's synthesis, then that
synthesis against A's final netlist, register by register.

.. code-block:: text

   RTL against .../eco_a/flow/synth/dbf_synth: exit 0, 43 s, 3 threads: EQUIVALENT (exit 0)
   .../eco_a/flow/final/dbf_final against .../eco_a/flow/synth/dbf_synth: exit 0, 7 s, 3 threads: EQUIVALENT (exit 0)
   final netlist against synthesis with a planted fault: exit 1: NOT-EQUIVALENT (exit 1)

The last line is ``make eco-equivalence-fault``, which plants the base's
fault (``u_egress.out_y[0]`` holding its value) in A's final netlist.

The chains of A's final netlist trace and shift clean with the project's
own check (``make scan-shift NETLIST=...``): 0 of 20,392 bits wrong, chain 4
ending on ``scan_lockup_4_out``. The same check passed on the throwaway
change, whose new flop went into chain 0 (2,422 flops).


Change B
--------

The stage refuses B as it is patched now. Its synthesis puts in none of
the 52 clock gates of the ingress skid that the base has (its report counts
0 clock gates, against 52 for 256 bits in the base), and reports the clock met with
0.20 ns to spare against 0.03 ns. The synthesis tool builds again without
gates when the build with them misses the clock on late enables, and that
build stood. The netlist step would take out the 52 gates and put
multiplexers on 256 flops, so the stage stops at the clock-tree check:

.. code-block:: text

   change: 230 cells added, 76 removed, 0 resized
   Error: eco.tcl, 39 the change alters the clock tree in 52 places: {clock cell clockgate$_3} ...

Run to the end before that check was in the stage, the same netlist took
684 cells (repair included), left the skid flops on the bare clock port
with -4.0 ns of setup and -1.5 ns of hold, and was over the limit of 250.
An earlier version of the patch kept the gates but needed 53 new flops,
48 of them ``slot_row`` and ``slot_height``, which the base's synthesis
dropped because nothing read them, and came to 330 cells before routing.

B also renames the interrupt's synchronizer (``u_irq_enable_sync`` to
``u_irq_sync``), so two registers lose their names; the stage counts them
as removed and added, and puts the new ones on the leaves that the old
ones left.

Checks of the stage on bad inputs
---------------------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - B's netlist, which drops 52 clock gates
     - stops: the change alters the clock tree in 52 places
   * - the throwaway change with the cell limit set to 5
     - stops: the change adds and moves 13 cells, more than 5
   * - A with the chain balance set to 0
     - stops: scan chains differ by more than 0.0%
   * - the throwaway change with the hold margin raised to 0.4 ns
     - four delay cells on the new nets take the change's worst hold from 0.21 to 0.39 ns; no other cell moves or changes

Misses and what was not checked
-------------------------------

* B has no layout. It needs a synthesis that keeps the base's clock gates,
  registers that keep their names, and a patch within 250 cells.
* The direct proof of A's final netlist against the RTL, without the
  synthesis between, was not run: on the base it ended without an answer.
* The source copy of A under ``build/eco/eco_a`` could not be made, because
  the documentation part of A's patch no longer applies. A's runs used a
  copy of the RTL with the RTL part of the patch, in ``build/eco-trial/A``
  (``make eco VARIANT=eco_a ECO_ROOT=build/eco-trial/A``); the outputs
  under ``build/eco/eco_a/flow`` are from an earlier run of the stage, with
  the fanout miss.
* The except list of the frozen check is empty: A adds no clock sink, and
  B's new flops are not final.
* The stage decides on repair with the layout tool's extraction, which read
  up to 0.12 ns kinder than sign-off's on the base (route-2); the final
  reports use OpenROAD's.
* DRC and LVS decks, power and IR drop, gate-level simulation and the bench
  on the patched RTL were not run here.
