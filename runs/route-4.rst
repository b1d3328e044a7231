route-4: the base layout after the register port's reset change
================================================================

The register port's reset change (commit 947ec43) alters a few dozen cells
of the netlist, and the base flow, unchanged since release-4, then stopped
ahead of detailed routing with overflow in the global route. Each run below
is one build of the base from the same synthesized netlist (122,370 cells,
19,366 registers) with the flow's six threads, judged at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow after repair (incremental / full route)
     - Where
     - Outcome
   * - b1
     - none (release-4's flow)
     - 2 / 3 tracks
     - three vertical gcell edges at x 864 to 878 um, y 216 to 230 um, where
       the clock corridor between the pair buffer's macro columns meets the
       upper row
     - stopped
   * - b2
     - corridor 57.6 um instead of 50 (one more gcell)
     - 2 / 2 tracks
     - one gcell inside the corridor (x 871 um, y 346 um) with 18 tracks
       instead of 27
     - stopped: the wider corridor kept two row pieces, whose rails take a
       TopMetal1 strap's via stack
   * - b3
     - b2, with the rows in the corridor removed
     - 1 / 1 track
     - the Metal2 gcell edge at x 569 um, y 1397 um, beside the south-west
       corner of line-buffer macro 8, with a strap's via stack (18 tracks)
     - stopped; corridor clean
   * - b4
     - b3 with Metal2's adjustment at 0.15 instead of 0.2
     - 1 / 1 track
     - the same gcell edge as b3
     - dropped
   * - b5
     - b3 with a placement density of 0.48 instead of 0.50
     - 0 / 1 track
     - the full route put one track on a horizontal edge at x 662 um,
       y 2182 um, at the top of the line buffer
     - kept, with the full route only after an incremental route that left
       overflow

Run b5 went on to the final database: detailed routing ended with 0
violations, and so did the functional and shift ECO stages' routes. On that
layout sign-off's slack, electrical, clocks and crossings checks passed
(``signoff run signoff/dbf.toml --only slack,electrical,clocks,crossings``):

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 64 s
   PASS  electrical   19 of 19 items passed, 331 s
   PASS  slack        39 of 39 items passed, 332 s
   PASS  clocks       16 of 16 items passed, 543 s
   figures: period_ns=7.407 setup_slack_ns=0.24286 hold_slack_ns=0.033874

On b5's final database the late-change stage gave 23 cells added and 7
removed for change A, and 313 added and 8 moved for change B (180 of its own
logic, 80 for fanout, slew and load, the rest in setup and hold repair).

The b runs were built in folders of their own from the working tree of
commit 947ec43 with these changes; the kept settings are commit 80556cf.
The whole sign-off of this layout is runs/release-5.rst.

The corridor rule (``flow/floorplan.tcl``): ``cut_rows`` removes row pieces
narrower than a strap pitch plus a strap, which kept the 50 um corridor free
of rows. At 57.6 um the pieces between the halos are 53.6 um wide, so the
script now removes the rows inside the corridor by position. The corridor
carries the trunk and the wires from the channel to the band, and b1's three
tracks were there.

The route rule (``flow/global_route.tcl``): the stage routes, repairs on the
routes' parasitics, and updates the repaired nets by an incremental route.
The full route that followed was added for the track or two that an
incremental route can leave beside the repaired nets. In b5 the incremental
route was clean and the full route added a track of its own, so the full
route now runs only when the incremental route has stored congestion
markers.
