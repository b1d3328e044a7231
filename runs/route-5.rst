route-5: the base layout after the register port's release mend
================================================================

The register port's release mend (commit eac7f0d) adds a flip-flop and a few
gates, and the base flow, unchanged since release-6, then stopped ahead of
detailed routing with one track of overflow in the global route. Each run
below is one build of the base from the same synthesized netlist, with the
flow's six threads, judged at global route. Overflow is counted against the
adjusted capacity; in every run the router reported that all overflowing
edges still had free tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (first / incremental / full route)
     - Where
     - Outcome
   * - r1
     - none (release-6's flow)
     - 1 / 1 / 1 track
     - Metal2 at the south-west corners of line-buffer macros 5 and 1
       (x 1,728 and 1,080 um, y 1,411 um), then Metal3 in the pair buffer's
       channel at x 1,418 um, y 187 um, beside the blocked last 200 um
     - stopped
   * - r2
     - Metal2 adjustment 0.15 and Metal3 0.05 (from 0.2 and 0.1)
     - 0 / 1 / 1 track
     - a gcell of 3 tracks under the south-east corner of line-buffer
       macro 2 (x 1,339 um, y 1,397 um), in its halo strip
     - dropped. Run on by hand past the check, detailed routing and both
       route ECO stages ended with 0 violations
   * - r3
     - Metal2 adjustment 0.1 and Metal3 0.05
     - 1 / 1 / 1 track
     - the same gcell as r2
     - dropped
   * - r4
     - macros widened by one gcell for the global router
       (``set_macro_extension 1``)
     - 28 / 25 / 35 tracks
     - the foot of line-buffer macro 2 (134% of capacity)
     - dropped
   * - r5
     - the full route after an incremental route with overflow weighs no
       net by its slack (``-critical_nets_percentage 0``)
     - 1 / 1 / 0 tracks
     - none. The tightest area is 113% at x 1,080 um, y 1,440 um, within
       what detailed routing can fill
     - kept

In r1 to r3 each route ends with a single track on a different edge, always
in a gcell that straddles a line-buffer macro's lower corner or the pair
buffer's blocked channel, where a strap's via stack and the macro edge leave
three to 28 tracks. The router's timing weights keep the most critical nets
on their shortest paths through those gcells. Wider adjustments only move the
track, and blocking a gcell more around each macro crowds the channels. In
r5 the route after repair, which is only the fallback when the incremental
route leaves overflow, routes for congestion alone.

Run r5 went on to the final database, with the flow's own reports:

.. code-block:: text

   global route:   wns max -0.124  worst slack min 0.048
   detail route:   Number of violations = 0 (and 0 after both route ECO stages)
   final, slow:    wns max 0.000
   final, fast:    worst slack min 0.044 (func), 0.062 (shift)

The r runs were built in folders of their own from the working tree of
commit eac7f0d with these changes. The kept setting is in
``flow/global_route.tcl``, and the whole sign-off of this layout is
runs/release-7.rst.
