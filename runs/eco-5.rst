eco-5: change B's fifth attempt, on the recovered base
======================================================

Not released: change B stays the fourth attempt (runs/eco-4.rst), 268
cells at release-3. The fifth attempt checks the header on ``in_data`` in
its own accepted beat, while the skid buffer's clock gates (enabled by
``in_valid``) are open, so that the check's state runs on the skid
buffer's gated leaves with no enable widened. Its variants were built by
the late-change stage on the base of runs/area-1.rst (x4 layout) and on
release-3's base; the figures are the stage's count of added cells, read
from its log. The build folders were lost when the machine was shut down;
only the last variant's files survive, in ``eco/attempt-5/variant.patch``.

The cell budget by function was written in working notes before the stage
ran; those notes were lost with the build folders and are not
reconstructed here.

.. list-table::
   :header-rows: 1

   * - Variant
     - Base
     - Cells added
     - What limited it
   * - (a) header check wholly on ``in_data`` at accept
     - release-3
     - 300
     - bench of change B 16 of 16
   * - (d) a snapshot of the previous header, kept rows from ``in_data``
     - release-3 / recovered
     - 346 / 314
     - input path into the kept rows -1.31 ns, 16 levels
   * - (d') kept rows from skid entry 0 as beat 1 is accepted
     - release-3
     - 319 (graft 175, fanout 35, repair 109)
     - worst setup -0.283 ns into ``row_error`` before repair; bench 16 of 16
   * - (d2) kept rows loaded as beat 2 is accepted, the header's core copied
       into two gated flip-flops (the surviving files)
     - recovered
     - 316 (graft 184 with 34 flip-flops, 30 of them gated; fanout, slew and
       load 27; the rest timing and hold repair)
     - worst setup -0.488 ns at ``row_error`` before repair, +0.229 after
   
Each variant missed 250 and also missed the fourth attempt's 268: about a
third of each count is repair on long wires between the skid flip-flops on
the west edge, the ingress control and pins in the south-west, and the
register block in the east, to the stage's setup margin of 0.15 ns. The
equivalence proofs and own checks were not run on any fifth-attempt
variant, and (d2)'s bench was not run.
