Runs
====

One line per run that decided something. Slack figures are at the slow
corner (1.08 V, 125 C) with 5% derates and 0.22 ns setup uncertainty. Area
is the standard-cell area in um2 (macros add 1,503,233 um2). Each run has a
record below that names its commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - Area
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
   * - `synth-1 <synth-1.rst>`_
     - synthesis, ``FILTER_LINES`` = 4
     - 123,253
     - 1,891,860
     - -1.71 (synthesis report)
     - -196.1
     - not timed
     - not routed
     - not routed
   * - `synth-1 <synth-1.rst>`_
     - synthesis, ``FILTER_LINES`` = 2
     - 115,659
     - 1,817,739
     - -1.87 (synthesis report)
     - -185.1
     - not timed
     - not routed
     - not routed
   * - `synth-2 <synth-2.rst>`_
     - synthesis, clock-gating trials
     - 115,673 to 123,253
     - 
     - 
     - 
     - not timed
     - not routed
     - not routed
   * - `place-1 <place-1.rst>`_
     - detailed placement, global route
     - 140,964 components
     - 2,277,533
     - met (repaired)
     - 0
     - not timed (no tree)
     - 10,611 edges, 15,002 tracks
     - not routed
   * - `route-1 <route-1.rst>`_
     - clock tree, global and detailed route (run 11)
     - 148,672 components at the tree
     - 
     - 0.000 at global route
     - 0
     - +0.069 at global route
     - 0
     - 0 markers, 0 antenna violations
   * - `signoff-1 <signoff-1.rst>`_
     - whole sign-off run on route-1's layout
     - 111,680 logic cells
     - 
     - -0.229 (6 endpoints)
     - -0.815
     - -1.785 (shift, scan_out[4])
     - 0
     - see the record
   * - `signoff-2 <signoff-1.rst>`_
     - sign-off checks on the final layout, after the ECO stages
     - 111,680 logic cells
     - 
     - -0.261 (66 endpoints)
     - -4.77
     - met, both modes
     - 0
     - 0 in the router's own check
   * - `route-2 <route-2.rst>`_ run B
     - final layout, sign-off slack and clocks (commit 7359e89 flow, 461316a in the project)
     - 111,680 logic cells
     - 2,581,184 (50.3% of the core outside the macros)
     - +0.208 (sign-off, slow)
     - 0
     - +0.029 (sign-off, func fast)
     - 0
     - 0 in the router's own check
   * - `route-3 <route-3.rst>`_ run E
     - global route, with tie cells shared after global placement (dropped)
     - 
     - 4,079,661 after the clock repair, macros included (4,066,053 in run B)
     - 
     - 
     - 
     - 1 track on Metal2
     - not routed
   * - `eco-2 <eco-2.rst>`_ change A
     - change A on the base's final database (commit 0cd13f4 and later)
     - 4 added, 1 removed
     - 
     - +2.407 on the scheduler loop (flow, slow)
     - 
     - 
     - 0
     - 0 router markers, 0 antenna violations
   * - `eco-2 <eco-2.rst>`_ change B
     - change B on change A's final database
     - 361 added, 2 removed (limit 250)
     - 2,586,699 (50.4%)
     - +0.174 through the change (flow, slow)
     - 
     - +0.129 through the change (flow)
     - 0
     - 0 router markers, 0 antenna violations
   * - `release-1 <release-1.rst>`_ base
     - ``make signoff`` on commit dc3816c: SIGNOFF OPEN (mutants)
     - 111,680 logic cells
     - 2,581,184 (50.3%)
     - +0.208 (sign-off, slow)
     - 0
     - +0.029 (sign-off, func fast)
     - 0
     - DRC and LVS clean, 0 routing violations
   * - `release-1 <release-1.rst>`_ both changes
     - whole sign-off stopped by the memory limit after 3,289 s; clocks failed
     - 361 added by change B
     - 2,586,699 (50.4%)
     - passed (value not kept)
     - 0
     - passed
     - 0
     - not reported
   * - `eco-3 <eco-3.rst>`_
     - change B with its flops beside free-running leaves (commit 4b1524c)
     - 389 added by change B
     - 2,587,135 (50.4%)
     - +0.133 (sign-off, slow)
     - 0
     - +0.029 (sign-off)
     - 4 gcell edges over the adjusted capacity, with free tracks
     - 0 router markers; sign-off's decks not run
   * - `release-2 <release-2.rst>`_ base
     - ``make signoff`` on commit 2ae18e6 from an empty build folder: SIGNOFF OPEN (mutants)
     - 111,680 logic cells
     - 2,581,184 (50.3%)
     - +0.208 (sign-off, slow)
     - 0
     - +0.029 (sign-off, func fast)
     - 0
     - DRC and LVS clean, 0 routing violations
   * - `release-2 <release-2.rst>`_ both changes
     - the same run: SIGNOFF OPEN (mutants, change B's cell count)
     - 389 added by change B (4 by change A)
     - 2,587,135 (50.4%)
     - +0.133 (sign-off, slow)
     - 0
     - +0.029 (sign-off, func fast)
     - 4 gcell edges over the adjusted capacity, with free tracks (the stage's log, as eco-3)
     - DRC and LVS clean, 0 routing violations

   * - `eco-4 <eco-4.rst>`_
     - change B as its own logic joined to change A's routed database, flops on free-running leaves
     - 268 added by change B
     - 2.5857e6 (sign-off figure)
     - +0.208 (sign-off, slow)
     - 0
     - +0.029 (sign-off)
     - not reported
     - 0 router markers, 0 routing violations (sign-off); DRC and LVS not run

   * - `release-3 <release-3.rst>`_ base
     - ``make signoff`` on commit bc44799 from a plain, empty build folder: SIGNOFF PASS
     - 111,680 logic cells
     - 2,581,184 (50.3%)
     - +0.208 (sign-off, slow)
     - 0
     - +0.029 (sign-off, func fast)
     - 0
     - DRC and LVS clean, 0 routing violations
   * - `release-3 <release-3.rst>`_ both changes
     - the same run: SIGNOFF OPEN (change B's cell count)
     - 268 added by change B (4 by change A)
     - 2,585,691 (50.4%)
     - +0.208 (sign-off, slow)
     - 0
     - +0.029 (sign-off, func fast)
     - not reported
     - DRC and LVS clean, 0 routing violations
   * - `area-1 <area-1.rst>`_ run x4
     - base final layout with the 0.6 ns slew limit on clock paths alone (commit d182571); sign-off's slack, electrical and clocks checks only
     - 150,686 components by kind (b13)
     - 2,377,015 (46.3%)
     - +0.149 (sign-off, slow)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0 router markers; sign-off's decks not run
   * - `eco-5 <eco-5.rst>`_
     - change B's fifth attempt, four variants (not released)
     - 300 to 346 added by change B
     - 
     - 
     - 
     - 
     - not reported
     - not run
   * - `eco-6 <eco-6.rst>`_ run e8
     - both changes on the recovered base, the stage's leaf choice, change's slew and feeding-cell sizing (commit 5c1fadc)
     - 328 added and 1 moved by change B (4 by change A)
     - 
     - met at each corner (flow's final timing)
     - 0
     - met (flow)
     - not reported
     - 0 router markers; sign-off's decks in release-4
   * - `release-4 <release-4.rst>`_ base
     - ``make signoff`` on commit 91d3938 from a plain, empty build folder: SIGNOFF PASS
     - 111,680 logic cells
     - 2,377,031 (46.3%)
     - +0.149 (sign-off, slow)
     - 0
     - +0.049 (sign-off, func fast)
     - 0
     - DRC and LVS clean, 0 routing violations
   * - `release-4 <release-4.rst>`_ both changes
     - the same run: SIGNOFF OPEN (change B's cell count)
     - 328 added and 1 moved by change B (4 by change A)
     - 2.3822e6 (sign-off figure); 46.4%
     - +0.149 (sign-off, slow)
     - 0
     - +0.053 (sign-off, func fast)
     - not reported
     - DRC and LVS clean, 0 routing violations
   * - `route-4 <route-4.rst>`_ runs b1 to b5
     - base on the register port's new netlist: corridor, density and final global route (commit 80556cf)
     - 122,370 (synthesis)
     - 
     - 0.000 after repair (global route)
     - 0.000
     - 
     - 3, 2, 1, 1, then 0
     - 0 violations (b5)
   * - `release-5 <release-5.rst>`_ base
     - ``make signoff`` on commit 1aa48d4 from a plain, empty build folder: SIGNOFF PASS
     - 111,745 logic cells
     - 2,383,309 (46.5%)
     - +0.243 (sign-off, slow)
     - 0
     - +0.034 (sign-off)
     - 0
     - DRC and LVS clean, 0 routing violations
   * - `release-5 <release-5.rst>`_ both changes
     - the same run: SIGNOFF OPEN (change B's cell count)
     - 313 added and 8 moved by change B (23 added, 7 removed by change A)
     - 2,388,955 (46.6%)
     - +0.243 (sign-off, slow)
     - 0
     - +0.029 (sign-off)
     - 0
     - DRC and LVS clean, 0 routing violations
   * - `release-6 <release-6.rst>`_ base
     - ``make signoff`` on commit f043103 from a plain, empty build folder: SIGNOFF PASS
     - 111,390 logic cells
     - 2,389,463 (46.6%)
     - +0.198 (sign-off, slow)
     - 0
     - +0.031 (sign-off)
     - 0
     - DRC and LVS clean, 0 routing violations
   * - `release-6 <release-6.rst>`_ both changes
     - the same run: SIGNOFF OPEN (change B's cell count)
     - 333 added and 4 moved by change B (23 added, 7 removed by change A)
     - 2,394,930 (46.7%)
     - +0.198 (sign-off, slow)
     - 0
     - +0.045 (sign-off)
     - 0
     - DRC and LVS clean, 0 routing violations
   * - `route-5 <route-5.rst>`_ runs r1 to r5
     - base on the mended register port: adjustments, macro extension and the fallback full route without slack weights (commit 9d96505)
     - 
     - 
     - -0.124 at global route (r5)
     - 
     - 
     - 1, 1, 1, 35, then 0
     - 0 violations (r2 by hand, r5)
   * - `release-7 <release-7.rst>`_ base
     - ``make signoff`` on commit 876935f from a plain, empty build folder: SIGNOFF PASS
     - 112,328 logic cells
     - 2,367,812 (46.2%)
     - +0.203 (sign-off, slow)
     - 0
     - +0.016 (sign-off)
     - 0
     - DRC and LVS clean, 0 routing violations
   * - `release-7 <release-7.rst>`_ both changes
     - the same run: SIGNOFF OPEN (change B's cell count)
     - 283 added and none moved by change B (5 added, 2 removed by change A)
     - 2,372,439 (46.3%)
     - +0.203 (sign-off, slow)
     - 0
     - +0.014 (sign-off)
     - 0
     - DRC and LVS clean, 0 routing violations

Records of runs that checked function, equivalence or the decks rather than
a layout: `bench-1 <bench-1.rst>`_, `bench-2 <bench-2.rst>`_,
`coverage-1 <coverage-1.rst>`_, `mutants-1 <mutants-1.rst>`_,
`mutants-2 <mutants-2.rst>`_, `mutants-3 <mutants-3.rst>`_,
`checks-1 <checks-1.rst>`_, `equiv-1 <equiv-1.rst>`_, `decks-1 <decks-1.rst>`_,
`eco-1 <eco-1.rst>`_ and `eco-bench-1 <eco-bench-1.rst>`_.
