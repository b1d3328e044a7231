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
