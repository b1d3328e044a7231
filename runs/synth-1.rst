synth-1: first synthesis of the full design
===========================================

Commit 4a8be10, synthesis at the slow corner with the functional
constraints, 8 threads, once with each value of ``FILTER_LINES``. The very
first synthesis (RTL of commit b75fcd0) gave 123,370 cells and 19,437
registers; the figures below are from the current RTL.

.. list-table::
   :header-rows: 1

   * - ``FILTER_LINES``
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack (ns)
   * - 4
     - 123,253
     - 19,365
     - 1,891,860
     - -1.71
   * - 2
     - 115,659
     - 19,429
     - 1,817,739
     - -1.87

The count is about 3.9 times the planned 32,000 cells. Two changes of
``FILTER_LINES`` do not come near it: going from 4 to 2 lines saves only 6%
of the cells, because the filters are a small share. Most of the design is
storage held in flip-flops:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Largest parts
   * - ``dbf_reorder``
     - 8,484
     - left (2,048), top (1,536), bottom (1,536) and right (1,536) line stores, line-buffer capture and write registers (1,536)
   * - ``dbf_transpose``
     - 4,376
     - block store (3,072), partial-block register (1,024)
   * - ``dbf_egress``
     - 2,650
     - 16 entries of 155 bits
   * - ``dbf_seq``
     - 1,383
     - header and pair context of both phases
   * - ``dbf_vfilt``, ``dbf_hfilt``
     - 999 each
     - three pipeline stages of four line filters

``FILTER_LINES`` = 2 would also halve the throughput (149 cycles per pair on
the workload run, against the goal of 112), so the design stays at 4. The
count is above the sign-off's size bar (1.5 times the locked 64,000 cells
counts logic cells only, and is judged on the final flow), and the cell
budget is an open item: the stores are the place to save.

The worst paths of this estimate lie inside the line filters (from the
decision registers through the shared output adders). Synthesis's own
layout estimate counts the clock as met there; the report adds fan-out wires
and the 5% derate. Narrowing the stored deltas (commit 4a8be10) took 72 flops
away and moved the worst slack of that report from -1.94 to -1.71 ns; further
restructuring of the filter did not move it, because synthesis trades the
time it believes spare for area. Placement's repair and timing decide.

Clock gating: synthesis inferred no clock gates in this run (its note counts
299 bits in small sets and 1,024 bits with late enables, and none of the
datapath's registers, which sit behind the instantiated root gate). The
share of gated flip-flops is therefore far below the target of 90% and is an
open item for the clock-gating work.
