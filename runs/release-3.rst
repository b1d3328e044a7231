release-3: make signoff for release 1.1
=======================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=8 CHECK_THREADS=8`` ran
on commit bc44799 in a fresh clone whose ``build/`` was a plain, empty folder
inside the checkout, as a new user or CI makes it. Everything was built in
this run, from synthesis of the base revision to the GDS of the revision
with both late changes, and nothing else ran on the machine. It started at
00:35 and ended at 03:28 (UTC, 2026-12-22), after 173 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - ``make signoff-base``
     - **SIGNOFF PASS** dbf: 29 checks passed, after 2,099 s of sign-off
   * - ``make own-checks-base``
     - 14 passed, 1 failed: the floorplan check's utilization (pending)
   * - ``make signoff-eco``
     - **SIGNOFF OPEN** dbf-eco: 29 checks passed, goals open (change B's cell count, pending), after 2,439 s of sign-off
   * - ``make own-checks-eco``
     - 14 passed, 1 failed: the floorplan check's utilization (pending)

``make signoff`` therefore ends "signoff: 2 passed, 2 failed" and exits non-zero,
on the utilization alone. The late changes' sources came from
the patch step of ``eco/eco.mk`` in a build folder inside the work tree, so
change A's copy carried its change this time: the stage's log gives "4 cells
added and 0 moved, 1 removed" for change A and "268 cells added and 0 moved,
0 removed" for change B, as in runs/eco-4.rst.

Base revision
-------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  bench        16 of 16 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 37 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  antenna      1 of 1 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  crossings    7 of 7 items passed, 283 s
   PASS  grid         7 of 7 items passed, 449 s
   PASS  placement    3 of 3 items passed, 490 s
   PASS  gatesim      24 of 24 items passed, 682 s
   PASS  macros       11 of 11 items passed, 708 s
   PASS  mutants      2 of 2 items passed, 826 s
   PASS  parasitics   3 of 3 items passed, 840 s
   PASS  electrical   19 of 19 items passed, 844 s
   PASS  slack        39 of 39 items passed, 856 s
   PASS  corners      12 of 12 items passed, 867 s
   PASS  power        4 of 4 items passed, 868 s
   PASS  constrained  19 of 19 items passed, 1155 s
   PASS  exceptions   3 of 3 items passed, 1156 s
   PASS  clocks       16 of 16 items passed, 1156 s
   PASS  sdc          21 of 21 items passed, 1156 s
   PASS  rtl          6 of 6 items passed, 1158 s
   PASS  ir           2 of 2 items passed, 1428 s
   PASS  lvs          11 of 11 items passed, 1708 s
   PASS  routing      6 of 6 items passed, 1739 s
   PASS  drc          3 of 3 items passed, 2099 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_cycles_per_pair=77 cell_area_um2=2.5812e+06 power_mw=192.05 period_ns=7.407 setup_slack_ns=0.20844 hold_slack_ns=0.029016 core_aspect_ratio=1.3995
   SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutants: 26 of 30 of the general draw (86.667%, at least 85) and 18 of 20 of
the control draw. Coverage: lines 99.728%, branches 99.482%. IR drop: VDD
0.126%, VSS 0.102%. Clock slew 56 ps at the typical corner, port skew
0.137 ns. DRC ran the kit's 590 rules without the extra rules, and density
was not checked ("the kit's extra rules were not run: decks.extra_rules is
false in a design of over 10,000 cells").

Own checks of the base:

.. code-block:: text

   utilization  FAIL 50.3% of the core outside macros (target 46% +- 4), cells 2581184 um2, free 5131026 um2
   scan-shift PASS: 0 of 20392 shifted bits wrong (limit 0), 2549 bits through each of 8 chains in 4970 cycles (5 s)
   reset-x PASS: 0 unknown control samples (limit 0), 8 control outputs at 556 samples over 463 clk and 93 reg_clk cycles after the resets
   gated-flops PASS 98.3% of 19365 flip-flops behind a clock gate (19042 gated, limit 90%)
   idle-power PASS idle 3.342 mW is 1.8% of full load 190.504 mW, standard cells at the typical corner (limit 15%), parasitics dbf_final.spef
   clock-report PASS clk insertion/skew slow 2.728/0.459, typical 1.728/0.271, fast 1.158/0.163 ns (limits 3.0/0.6 ns)
   route-check PASS: 0 markers in the router's check of build/flow/final/dbf_final.odb
   idle-state PASS: 7438 idle cycles checked in runs small regs core_reset core_change, 0 violations (1 s)
   own checks: 14 passed, 1 failed

Each fault target failed its check as it must: scan shift (2,549 of 20,392
bits wrong on a broken chain), reset-x (556 unknown samples), gated flip-flops
(2.6% with the root gate bypassed), idle power (82.3%), the clock report
(no clock tree), the router's check (18 markers) and the idle state (A_MEN of
line-buffer macro 11, then the root gate's enable, held high).

Revision with both changes
--------------------------

.. code-block:: text

   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        16 of 16 items passed, 57 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  antenna      1 of 1 items passed, 214 s
   PASS  crossings    8 of 8 items passed, 293 s
   PASS  coverage     3 of 3 items passed, 337 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  gatesim      24 of 24 items passed, 647 s
   PASS  frozen       6 of 6 items passed, 661 s
   PASS  electrical   19 of 19 items passed, 784 s
   PASS  mutants      2 of 2 items passed, 786 s
   PASS  slack        39 of 39 items passed, 792 s
   PASS  power        4 of 4 items passed, 857 s
   PASS  clocks       16 of 16 items passed, 1113 s
   PASS  rtl          6 of 6 items passed, 1203 s
   PASS  ir           2 of 2 items passed, 1340 s
   PASS  routing      6 of 6 items passed, 1862 s
   PASS  lvs          11 of 11 items passed, 1986 s
   PASS  drc          3 of 3 items passed, 2439 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail eco_cells: 268 (at most 250) [open: change B adds 268 cells, over the limit of 250 ...]
   figures: cell_area_um2=2.5857e+06 power_mw=192.32 setup_slack_ns=0.20844 hold_slack_ns=0.029016 eco_cells=268
   SIGNOFF OPEN dbf-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The lines above are an excerpt; lock, design, grid, macros, placement,
parasitics, corners, constrained, exceptions and sdc passed as well. The
frozen check found 0 changes of ports, pins, pin order, outline and clock
tree, and every name under ``except`` matched a change. Clock slew 129.8 ps
at the typical corner at ``u_regs.row_err``, port skew 0.138 ns. Mutants 26
of 30 and 18 of 20, coverage 99.734% / 99.496%.

Own checks of the revision with both changes:

.. code-block:: text

   utilization  FAIL 50.4% of the core outside macros (target 46% +- 4), cells 2585691 um2, free 5131026 um2
   scan-shift PASS: 0 of 20616 shifted bits wrong (limit 0), 2577 bits through each of 8 chains in 5026 cycles (5 s)
   reset-x PASS: 0 unknown control samples (limit 0), 8 control outputs at 556 samples over 463 clk and 93 reg_clk cycles after the resets
   gated-flops PASS 98.2% of 19395 flip-flops behind a clock gate (19042 gated, limit 90%)
   idle-power PASS idle 3.542 mW is 1.9% of full load 190.795 mW, standard cells at the typical corner (limit 15%), parasitics dbf_final.spef
   clock-report PASS clk insertion/skew slow 2.728/0.459, typical 1.729/0.271, fast 1.158/0.163 ns (limits 3.0/0.6 ns)
   route-check PASS: 0 markers in the router's check of build/eco/eco/flow/final/dbf_final.odb
   idle-state PASS: 12493 idle cycles checked in runs small regs core_reset core_change, 0 violations (2 s)
   own checks: 14 passed, 1 failed

Every fault target failed its check here too (the router's check with 24
markers, idle power 82.3%). The gated flip-flops are the base's 19,042; the
30 that change B adds run on free-running leaves (runs/eco-4.rst), and the
clock report keeps the 2.85 ns and 0.55 ns kept at the slow corner. The
scheduler's loop has +2.376 ns of slack at the slow corner on this layout
(the flow's timing of the final database, ``11_final_func_slow_scheduler.rpt``).

The record file ``runs/signoff.csv`` holds the figures of both sign-off
runs, written by ``--record``.

After the run, ``make views`` in the same clone wrote the hand-off views of
both revisions in 2 minutes 45 seconds. Every timing model read back within
0.010 ns of the flat layout at its corner ("views-check PASS: slow model, 26
arcs within 0.010 ns of the flat layout", and so for typical and fast, in
each revision), the scan chains traced in the views' netlists are those of
the own checks, and the two LEF abstracts are identical.

Not run: change A's own sign-off configuration as a whole run
(``make signoff-eco_a``), the kit's extra DRC rules and the density check.
The commits after bc44799 on main change only run records and documents.
