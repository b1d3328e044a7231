eco-2: both late changes on the final base, and change B over the cell limit
============================================================================

Both changes were taken into the base's final database of this session
(commit 037360d, built from an empty folder, the same ``10_route_eco.def``
as route-2 run B by its hash). Change A went on the base and change B on
A, each with ``make eco`` at four threads. The stage is described in
runs/eco-1.rst. Change B's design patch is the reworked one, which checks
the header a cycle after it is written (specification, Late changes).

Change B, first pass
--------------------

The stage of eco-1 took B in, then stopped.

.. code-block:: text

   change: 255 cells added, 2 removed, 0 resized
   change: 92 cells for fanout, slew and load
   change: round 0, worst setup 0.091 ns at u_ingress.row_error$_DFF_PP0_/D and hold -0.152 ns at u_ingress.checked_height[0]$_DFF_P_/Q, through 1765 pins
   Error: eco.tcl, 95 dbNet_getWire: the object was destroyed.

With the touched nets kept by name it ran to the end with 402 cells added.
We sorted the 149 that the stage's repair added by the pins they serve.
Of the 57 hold cells, 55 sat on scan inputs (``SCD`` and ``SCE``) of the
new flops or of the flops after them. Each new flop had gone into the chain
between two datapath flops on gated leaves, so every hop met the skew
between a free-running leaf and a gated one with no logic in between.
About a dozen buffers served the scan enable and the reset, because the
netlist step puts a new pin on the root of a net that the base had already
buffered to its fanout limit.

Changes to the stage
--------------------

* A new cell's input that would push a buffered net past the fanout limit
  of 8 moves to the nearest net of the same buffer tree that has room.
  A new tie cell gives its pin to a nearby tie cell with room.
* The new flops of one unit go into one chain as one run, in
  nearest-neighbour order, so that only the run's two ends meet flops of
  other leaves.
* The stage reports a change over 250 cells and keeps its database, and
  sign-off's goal judges it.

The first version of the fanout search reached nets behind the cell that was
being moved. Sign-off's structure check then found a combinational loop
(``fail loop: 1 combinational loops not listed``): a new ``sg13g2_buf_1``
had its input on its own output net. The search now stops at the cell
itself, and the structure check passes on both changes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Change A
     - Change B, first pass
     - Change B
   * - Cells added by the netlist step
     - 1
     - 255
     - 255, then 5 tie cells shared away
   * - Buffers for fanout and slew
     - 3
     - 92
     - 100
   * - Hold cells
     - 0
     - 57
     - 11
   * - Cells added and moved in all
     - 4 and 0
     - 402 and 0
     - 361 and 0
   * - New flops, and the chain that took them
     - none
     - 40, all into chain 0
     - 38 into chain 1 and 2 into chain 3
   * - Scan chains (flops)
     - 2421 2421 2421 2421 2421 2420 2420 2420
     - 2458 2421 2423 2421 2422 2420 2420 2420
     - 2421 2459 2421 2423 2421 2420 2420 2420 (spread 1.59%)
   * - Router markers, antenna violations, nets without wire
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Scheduler loop, func, slow (ns)
     - +2.407 (``lead[1]`` to ``column[10]``)
     - 
     - +2.407

The scheduler loop figure is from the flow's own timing of each final
database with OpenROAD's parasitics scaled to the slow corner
(``11_final_func_slow_scheduler.rpt``). Change B leaves that loop as A left
it.

Change B's own cells are 40 flip-flops, 203 gates and 7 tie cells, 250 in
all, before any buffer. The flip-flops are the expected row of each core
(24), the header's row and height a cycle after the write (12), the check's
strobe, the registered error, ROW_ERR and the interrupt level. Change B
therefore cannot stay within 250 cells in this form. It is listed in
``signoff/pending`` with the three attempts: the first patch, whose
synthesis left out the skid buffer's 52 clock gates, the reworked patch at
402 cells, and the stage's changes above at 361.

Equivalence
-----------

``make eco-equivalence`` and ``make eco-equivalence-fault`` for each change,
at four threads, in the release build folder:

.. code-block:: text

   RTL against build/eco/eco_a/flow/synth/dbf_synth: exit 0, 30 s, 4 threads: EQUIVALENT (exit 0)
   build/eco/eco_a/flow/final/dbf_final against build/eco/eco_a/flow/synth/dbf_synth: exit 0, 5 s, 4 threads: EQUIVALENT (exit 0)
   final netlist against synthesis with a planted fault: exit 1: NOT-EQUIVALENT (exit 1)
   RTL against build/eco/eco/flow/synth/dbf_synth: exit 0, 32 s, 4 threads: EQUIVALENT (exit 0)
   build/eco/eco/flow/final/dbf_final against build/eco/eco/flow/synth/dbf_synth: exit 0, 4 s, 4 threads: EQUIVALENT (exit 0)
   final netlist against synthesis with a planted fault: exit 1: NOT-EQUIVALENT (exit 1)

The first run of these proofs stopped before the checker, because the
proof netlist step found no database at ``build/flow/../../build/eco/...``
where ``build/`` is a link. A change's stages are now named by their path
from the project's root.

Sign-off checks before the release run
--------------------------------------

On change B's layout, ``signoff run signoff/dbf-eco.toml --only
structure,placement,antenna,frozen,electrical,parasitics,slack,corners``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 116 s
   PASS  placement    3 of 3 items passed, 130 s
   PASS  antenna      1 of 1 items passed, 266 s
   FAIL  frozen       4 of 5 items passed, 337 s
           fail clock_tree: 40 changes: u_ingress.check$_DFF_PP0_ (added), ...
   PASS  electrical   19 of 19 items passed, 839 s
   PASS  parasitics   3 of 3 items passed, 841 s
   PASS  slack        39 of 39 items passed, 852 s
   PASS  corners      12 of 12 items passed, 852 s

The frozen check counts the 40 new flops as clock-tree changes, so
``signoff/dbf-eco.toml`` lists them under ``except``. An ``except`` entry
that matches no change fails the check, which it did on change A
(``fail listed: 5 frozen.except names that match no change``), so each
change now has a configuration of its own (``dbf-eco_a.toml``,
``dbf-eco.toml``) over the common ``dbf-late.toml``. With that the frozen
check passed on both (5 of 5 for A, 6 of 6 for B). The whole runs are in
runs/release-1.rst.

Not checked
-----------

* Change A's layout had no whole sign-off run in this session; its frozen
  check passed, and its other checks ran in eco-1 on a layout with the same
  cell changes.
* The hold cells at the ends of change B's scan run were not avoided; a run
  whose ends meet flops of the same leaf was not searched for.
