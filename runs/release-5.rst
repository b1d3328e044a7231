release-5: make signoff for release 1.3
=======================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=8 CHECK_THREADS=8`` ran
on commit 1aa48d4 in a fresh clone beside the locked copies, whose ``build/``
was a plain, empty folder inside the checkout. Everything was built in this
run, from synthesis of the base revision to the GDS of the revision with
both late changes. It started at 09:00 UTC on 2026-12-23 and ended after
7,971 s (133 minutes). A CI run (``.ci/run`` with an empty HOME, on a fresh
clone of the same commit) ran beside its first ten minutes and ended "ci:
11 passed, 0 failed" after 521 s. The commits after 1aa48d4 change only
documents and run records.

Since release 1.2 the register port's resets were mended (commit 947ec43),
the layout's clock corridor, placement density and final global route
changed (runs/route-4.rst), and the own checks gained the reset-crossing
check and its fault test (17 a revision).

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - ``make signoff-base``
     - **SIGNOFF PASS** dbf: 29 checks passed, after 1,704 s of sign-off
   * - ``make own-checks-base``
     - 17 passed, 0 failed
   * - ``make signoff-eco``
     - **SIGNOFF OPEN** dbf-eco: 29 checks passed, goals open (change B's cell count, pending), after 1,809 s of sign-off
   * - ``make own-checks-eco``
     - 17 passed, 0 failed

``make signoff`` ended "signoff: 4 passed, 0 failed" and exited 0; only the
base is signed off. The stage's log gives "23 cells added and 0 moved, 7
removed" for change A and "313 cells added and 8 moved, 0 removed" for
change B, as run b5 of runs/route-4.rst gave.

Base revision
-------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  bench        16 of 16 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 43 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  placement    3 of 3 items passed, 106 s
   PASS  antenna      1 of 1 items passed, 169 s
   PASS  crossings    7 of 7 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  gatesim      24 of 24 items passed, 505 s
   PASS  grid         7 of 7 items passed, 564 s
   PASS  parasitics   3 of 3 items passed, 592 s
   PASS  electrical   19 of 19 items passed, 597 s
   PASS  slack        39 of 39 items passed, 605 s
   PASS  corners      12 of 12 items passed, 613 s
   PASS  mutants      2 of 2 items passed, 635 s
   PASS  power        4 of 4 items passed, 667 s
   PASS  rtl          6 of 6 items passed, 671 s
   PASS  macros       11 of 11 items passed, 795 s
   PASS  ir           2 of 2 items passed, 884 s
   PASS  constrained  19 of 19 items passed, 965 s
   PASS  clocks       16 of 16 items passed, 966 s
   PASS  exceptions   3 of 3 items passed, 966 s
   PASS  sdc          21 of 21 items passed, 966 s
   PASS  lvs          11 of 11 items passed, 1404 s
   PASS  routing      6 of 6 items passed, 1429 s
   PASS  drc          3 of 3 items passed, 1704 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_cycles_per_pair=77 bench_idle_start_ns=2.2918e+05 bench_idle_end_ns=2.3659e+05 synth_cells=1.2235e+05 die_area_um2=6.7456e+06 core_area_um2=6.6322e+06 cell_area_um2=2.3833e+06 wire_length_um=1.4463e+07 power_mw=176.16 period_ns=7.407 setup_slack_ns=0.24286 hold_slack_ns=0.033874 timed_endpoints=80793 exceptions=18 excepted_endpoints=1196 max_delays_ns=47.407 core_aspect_ratio=1.399
   SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutants: 26 of 30 of the general draw (86.667%, at least 85) and 18 of 20 of
the control draw, with the survivors of release-4. Coverage: lines 99.729%,
branches 99.484%. IR drop: VDD 0.100% (1.20 mV), VSS 0.088% (1.05 mV).
Clock slew 94.6 ps at the typical corner, port skew 0.158 ns at the slow
corner. Setup +0.243 ns at the slow corner (``u_seq.flush_state[0]`` to
``u_seq.push0_data[20]``), hold +0.034 ns. DRC ran without the kit's extra
rules ("decks.extra_rules is false in a design of over 10,000 cells"), and
density was not checked. The die is 3,066.24 x 2,199.96 um (6,745,600 um2,
core aspect ratio 1.399): the outline is sized from the synthesized netlist,
which is 0.96 um narrower than release 1.2's.

Own checks of the base:

.. code-block:: text

   utilization  pass 46.5% of the core outside macros (target 46% +- 4), cells 2383309 um2, free 5128936 um2
   scan-shift PASS: 0 of 20392 shifted bits wrong (limit 0), 2549 bits through each of 8 chains in 4970 cycles (4 s)
   reset-x PASS: 0 unknown control samples (limit 0), 8 control outputs at 556 samples over 463 clk and 93 reg_clk cycles after the resets (released at 148.00 ns and 151.46 ns), data known at all 6 samples with its valid or acknowledge high (0 s)
   gated-flops PASS 98.3% of 19366 flip-flops behind a clock gate (19042 gated, limit 90%), on build/flow/final/dbf_final.v
   idle-power PASS idle 3.197 mW is 1.8% of full load 173.062 mW, standard cells at the typical corner (limit 15%), parasitics dbf_final.spef
   clock-report PASS clk insertion/skew slow 2.523/0.302, typical 1.622/0.178, fast 1.108/0.113 ns (limits 3.0/0.6 ns), slow dbf_final_slow.spef; typical dbf_final.spef; fast dbf_final_fast.spef
   route-check PASS: 0 markers in the router's check of build/flow/final/dbf_final.odb
   idle-state PASS: 7458 idle cycles checked in runs small regs core_reset core_change, 0 violations (1 s)
   reset-crossing PASS: 72 writes cut, 325 accesses taken, 49 restart pulses, 0 next-state changes between edges (0 s)
   own checks: 17 passed, 0 failed

Each fault target failed its check as it must, the reset-crossing one on a
next-state change of ``dbf_regs``' done pulse when ``reg_rst_n`` clears the
clk side's request at once.

Revision with both changes
--------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  antenna      1 of 1 items passed, 185 s
   PASS  crossings    8 of 8 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  placement    3 of 3 items passed, 321 s
   PASS  coverage     3 of 3 items passed, 321 s
   PASS  frozen       6 of 6 items passed, 470 s
   PASS  grid         7 of 7 items passed, 522 s
   PASS  parasitics   3 of 3 items passed, 532 s
   PASS  electrical   19 of 19 items passed, 534 s
   PASS  slack        39 of 39 items passed, 570 s
   PASS  corners      12 of 12 items passed, 576 s
   PASS  gatesim      24 of 24 items passed, 576 s
   PASS  power        4 of 4 items passed, 704 s
   PASS  mutants      2 of 2 items passed, 726 s
   PASS  rtl          6 of 6 items passed, 778 s
   PASS  macros       11 of 11 items passed, 833 s
   PASS  constrained  19 of 19 items passed, 833 s
   PASS  exceptions   3 of 3 items passed, 833 s
   PASS  clocks       16 of 16 items passed, 833 s
   PASS  sdc          21 of 21 items passed, 834 s
   PASS  ir           2 of 2 items passed, 984 s
   PASS  routing      6 of 6 items passed, 1377 s
   PASS  lvs          11 of 11 items passed, 1511 s
   PASS  drc          3 of 3 items passed, 1809 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail eco_cells: 321 (at most 250) [open: change B adds 313 cells and moves 8 on the base of commit 80556cf (328 
   figures: bench_cycles_per_pair=77 bench_idle_start_ns=2.2918e+05 bench_idle_end_ns=2.3659e+05 synth_cells=1.2226e+05 die_area_um2=6.7456e+06 core_area_um2=6.6322e+06 cell_area_um2=2.389e+06 wire_length_um=1.4516e+07 power_mw=176.46 period_ns=7.407 setup_slack_ns=0.24286 hold_slack_ns=0.02926 timed_endpoints=80973 exceptions=18 excepted_endpoints=1262 max_delays_ns=47.407 core_aspect_ratio=1.399 eco_cells=321
   SIGNOFF OPEN dbf-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The frozen check found no change of ports, pins, pin order, outline and
clock tree against this run's base. Setup +0.243 ns, hold +0.029 ns. Clock
slew 107.6 ps at the typical corner, port skew 0.208 ns. Mutants 26 of 30
and 18 of 20, coverage 99.735% / 99.498%. IR drop VDD 0.100%, VSS 0.090%.

Own checks of the revision with both changes:

.. code-block:: text

   utilization  pass 46.6% of the core outside macros (target 46% +- 4), cells 2388955 um2, free 5128936 um2
   scan-shift PASS: 0 of 20600 shifted bits wrong (limit 0), 2575 bits through each of 8 chains in 5022 cycles (4 s)
   reset-x PASS: 0 unknown control samples (limit 0), 8 control outputs at 556 samples over 463 clk and 93 reg_clk cycles after the resets (released at 148.00 ns and 151.46 ns), data known at all 6 samples with its valid or acknowledge high (1 s)
   gated-flops PASS 98.2% of 19396 flip-flops behind a clock gate (19042 gated, limit 90%), on build/eco/eco/flow/final/dbf_final.v
   idle-power PASS idle 3.393 mW is 2.0% of full load 173.382 mW, standard cells at the typical corner (limit 15%), parasitics dbf_final.spef
   clock-report PASS clk insertion/skew slow 2.567/0.346, typical 1.626/0.182, fast 1.108/0.113 ns (limits 3.0/0.6 ns), slow dbf_final_slow.spef; typical dbf_final.spef; fast dbf_final_fast.spef
   route-check PASS: 0 markers in the router's check of build/eco/eco/flow/final/dbf_final.odb
   idle-state PASS: 12515 idle cycles checked in runs small regs core_reset core_change, 0 violations (2 s)
   reset-crossing PASS: 84 writes cut, 482 accesses taken, 73 restart pulses, 0 next-state changes between edges (0 s)
   own checks: 17 passed, 0 failed

After the run
-------------

In the same clone, ``make views`` took about three minutes for both
revisions, and every timing model was within 0.010 ns of the flat layout at
its corner (26 arcs each). The chains traced in the views' netlists: base 8
chains of 2,421 (six) and 2,420 (two), 19,366 scan flip-flops; both changes
2,447 in chain 2 and 2,425 in chain 4, 19,396 in all. ``make
equivalence-chain`` proved 4 of 4 links, and ``make eco-equivalence``
proved each change's final netlist equal to its patched RTL's synthesis
(EQUIVALENT for change A and for both changes). ``make picture`` drew
runs/dbf_routed.png.

Not run: the kit's extra DRC rules and density check, ``make signoff-eco_a``
as a whole run, and gate-level runs of the reset-crossing test.

The fault tests of the equivalence proofs, which ``make signoff`` does not
run, first stopped without a verdict on this build: they plant their fault
on ``u_regport.reg_ack`` under its old register name. With the name of
commit 2a98703 both changes' fault tests ended NOT-EQUIVALENT, as they must,
and so did the base's (``make equivalence-fault``: RTL against synthesis and
the final netlist against detailed routing, each with the planted fault).
