release-6: make signoff for release 1.4
=======================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=8 CHECK_THREADS=8`` ran
on commit f043103 in a fresh clone beside the locked copies, whose ``build/``
was a plain, empty folder inside the checkout. Everything was built in this
run, from synthesis of the base revision to the GDS of the revision with
both late changes. It started at 17:30 UTC on 2026-12-23 and ended after
8,318 s (139 minutes). A CI run (``.ci/run`` with an empty HOME, on a
fresh clone of the same commit) ran beside its first ten minutes and ended
"ci: 11 passed, 0 failed" after 567 s. The commits after f043103 change
only documents and run records.

Since release 1.3 the register port was reworked so that no request is
taken while either reset is low (commit 05b5882): each request travels in
one of two slots with a go level that either reset clears at once, and
``reg_rst_n`` reaches the other ``reg_clk`` flip-flops only through
synchronizers. rst_n now clears ``reg_rdata``, the held fields and the
register block's read data. The bench gained the ``reset_release`` test
(commits 0ff6f04 and a4ee0fe), which the own reset-crossing check runs with
the next-state checkers (03a9282). Change B's netlist change takes the
access and the access fields of the new port (commit 30923fa), and
its own synthesis takes the core count and the restart as late inputs
(d09d535).

Before that last commit, change B on this base ended its three repair
rounds at -0.159 ns of setup on ``u_ingress.row_error``, from
``u_regs.cores[1]`` 900 um away, with 361 cells added and 4 moved; with
the late inputs one round reached +0.226 ns with 333 added and 4 moved
(stage logs of builds of those commits' sources, not kept).

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - ``make signoff-base``
     - **SIGNOFF PASS** dbf: 29 checks passed, after 1,712 s of sign-off
   * - ``make own-checks-base``
     - 17 passed, 0 failed
   * - ``make signoff-eco``
     - **SIGNOFF OPEN** dbf-eco: 29 checks passed, goals open (change B's cell count, pending), after 2,121 s of sign-off
   * - ``make own-checks-eco``
     - 17 passed, 0 failed

``make signoff`` ended "signoff: 4 passed, 0 failed" and exited 0; only the
base is signed off. The stage's log gives "23 cells added and 0 moved, 7
removed" for change A and "333 cells added and 4 moved, 0 removed" for
change B.

Base revision
-------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        16 of 16 items passed, 46 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 173 s
   PASS  crossings    7 of 7 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  placement    3 of 3 items passed, 450 s
   PASS  gatesim      24 of 24 items passed, 467 s
   PASS  parasitics   3 of 3 items passed, 609 s
   PASS  electrical   19 of 19 items passed, 609 s
   PASS  grid         7 of 7 items passed, 615 s
   PASS  slack        39 of 39 items passed, 622 s
   PASS  corners      12 of 12 items passed, 629 s
   PASS  power        4 of 4 items passed, 694 s
   PASS  rtl          6 of 6 items passed, 828 s
   PASS  macros       11 of 11 items passed, 899 s
   PASS  constrained  19 of 19 items passed, 899 s
   PASS  clocks       16 of 16 items passed, 899 s
   PASS  exceptions   3 of 3 items passed, 899 s
   PASS  sdc          21 of 21 items passed, 900 s
   PASS  ir           2 of 2 items passed, 922 s
   PASS  mutants      2 of 2 items passed, 1384 s
   PASS  routing      6 of 6 items passed, 1447 s
   PASS  lvs          11 of 11 items passed, 1555 s
   PASS  drc          3 of 3 items passed, 1712 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_cycles_per_pair=77 bench_idle_start_ns=2.2948e+05 bench_idle_end_ns=2.3689e+05 synth_cells=1.2215e+05 die_area_um2=6.7488e+06 core_area_um2=6.6353e+06 cell_area_um2=2.3895e+06 wire_length_um=1.4528e+07 power_mw=176.64 period_ns=7.407 setup_slack_ns=0.19808 hold_slack_ns=0.030502 timed_endpoints=81165 exceptions=18 excepted_endpoints=1442 max_delays_ns=47.407 core_aspect_ratio=1.3997
   SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutants: 26 of 30 of the general draw (86.667%, at least 85) and 17 of 20 of
the control draw (85%), each with one more proved equivalent. Survivors:
``u_sched.start_core`` never reset, ``~core_rst_n`` stuck at 1 in
``datapath_enable``, a line-buffer SRAM enable stuck at 1, a clock gate's
test enable inverted (general); three conditions of ``dbf_seq`` stuck at 1
(control). The register port's ``reg_open`` synchronizer stuck at 1, a
survivor of the draw on these sources before commit a4ee0fe, is caught by
``reset_release``. Coverage: lines 99.736%, branches 99.489%. IR drop:
VDD 0.084% (1.0 mV), VSS 0.117% (1.4 mV). Clock slew 90.7 ps at the typical
corner, port skew 0.104 ns at the slow corner. Setup +0.198 ns at the slow
corner (``u_seq.flush_state[1]`` to ``u_seq.push0_data[91]``), hold
+0.031 ns at the fast corner (``u_ingress.beat[2]`` to a pair-buffer SRAM
address). DRC ran without the kit's extra rules ("decks.extra_rules is false
in a design of over 10,000 cells"), and density was not checked. The die is
3,067.68 x 2,199.96 um (6,748,800 um2, core aspect ratio 1.3997).

Own checks of the base:

.. code-block:: text

   utilization  pass 46.6% of the core outside macros (target 46% +- 4), cells 2389463 um2, free 5132071 um2
   scan-shift PASS: 0 of 20432 shifted bits wrong (limit 0), 2554 bits through each of 8 chains in 4980 cycles (4 s)
   reset-x PASS: 0 unknown control samples (limit 0), 8 control outputs at 556 samples over 463 clk and 93 reg_clk cycles after the resets (released at 148.00 ns and 151.46 ns), data known at all 6 samples with its valid or acknowledge high (0 s)
   gated-flops PASS 98.1% of 19404 flip-flops behind a clock gate (19042 gated, limit 90%), on build/flow/final/dbf_final.v
   idle-power PASS idle 3.213 mW is 1.9% of full load 173.616 mW, standard cells at the typical corner (limit 15%), parasitics dbf_final.spef
   clock-report PASS clk insertion/skew slow 2.462/0.248, typical 1.587/0.170, fast 1.089/0.127 ns (limits 3.0/0.6 ns), slow dbf_final_slow.spef; typical dbf_final.spef; fast dbf_final_fast.spef
   route-check PASS: 0 markers in the router's check of build/flow/final/dbf_final.odb
   idle-state PASS: 7458 idle cycles checked in runs small regs core_reset core_change, 0 violations (1 s)
   reset-crossing PASS: 72 writes cut, 324 accesses taken, 49 restart pulses, 0 next-state changes between edges (0 s)
   own checks: 17 passed, 0 failed

Each fault target failed its check as it must, the reset-crossing one on a
next-state change of ``dbf_regs``' done pulse when both synchronized requests
are forced low at a fall of ``reg_rst_n``.

Revision with both changes
--------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  bench        16 of 16 items passed, 199 s
   PASS  placement    3 of 3 items passed, 216 s
   PASS  antenna      1 of 1 items passed, 263 s
   PASS  crossings    8 of 8 items passed, 304 s
   PASS  grid         7 of 7 items passed, 342 s
   PASS  coverage     3 of 3 items passed, 382 s
   PASS  equiv        6 of 6 items passed, 417 s
   PASS  gatesim      24 of 24 items passed, 620 s
   PASS  parasitics   3 of 3 items passed, 792 s
   PASS  electrical   19 of 19 items passed, 795 s
   PASS  slack        39 of 39 items passed, 808 s
   PASS  macros       11 of 11 items passed, 808 s
   PASS  corners      12 of 12 items passed, 810 s
   PASS  frozen       6 of 6 items passed, 822 s
   PASS  power        4 of 4 items passed, 829 s
   PASS  mutants      2 of 2 items passed, 982 s
   PASS  constrained  19 of 19 items passed, 1050 s
   PASS  clocks       16 of 16 items passed, 1051 s
   PASS  exceptions   3 of 3 items passed, 1051 s
   PASS  sdc          21 of 21 items passed, 1051 s
   PASS  rtl          6 of 6 items passed, 1159 s
   PASS  ir           2 of 2 items passed, 1322 s
   PASS  routing      6 of 6 items passed, 1601 s
   PASS  lvs          11 of 11 items passed, 1869 s
   PASS  drc          3 of 3 items passed, 2121 s
   OPEN  goals        5 of 6 items passed, 0 s
   figures: bench_cycles_per_pair=77 bench_idle_start_ns=2.2948e+05 bench_idle_end_ns=2.3689e+05 synth_cells=1.2299e+05 die_area_um2=6.7488e+06 core_area_um2=6.6353e+06 cell_area_um2=2.3949e+06 wire_length_um=1.4579e+07 power_mw=176.92 period_ns=7.407 setup_slack_ns=0.19808 hold_slack_ns=0.044695 timed_endpoints=81345 exceptions=18 excepted_endpoints=1508 max_delays_ns=47.407 core_aspect_ratio=1.3997 eco_cells=337
   SIGNOFF OPEN dbf-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The frozen check found no change of ports, pins, pin order, outline and
clock tree against this run's base. Setup +0.198 ns, hold +0.045 ns (shift
mode, fast corner). Clock slew 124.5 ps at the typical corner, port skew
0.122 ns. Mutants 26 of 30 and 18 of 20, coverage 99.742% / 99.503%. IR
drop VDD 0.086%, VSS 0.123%.

Own checks of the revision with both changes:

.. code-block:: text

   utilization  pass 46.7% of the core outside macros (target 46% +- 4), cells 2394930 um2, free 5132071 um2
   scan-shift PASS: 0 of 20640 shifted bits wrong (limit 0), 2580 bits through each of 8 chains in 5032 cycles (4 s)
   reset-x PASS: 0 unknown control samples (limit 0), 8 control outputs at 556 samples over 463 clk and 93 reg_clk cycles after the resets (released at 148.00 ns and 151.46 ns), data known at all 6 samples with its valid or acknowledge high (1 s)
   gated-flops PASS 98.0% of 19434 flip-flops behind a clock gate (19042 gated, limit 90%), on build/eco/eco/flow/final/dbf_final.v
   idle-power PASS idle 3.410 mW is 2.0% of full load 173.925 mW, standard cells at the typical corner (limit 15%), parasitics dbf_final.spef
   clock-report PASS clk insertion/skew slow 2.463/0.248, typical 1.587/0.167, fast 1.089/0.125 ns (limits 3.0/0.6 ns), slow dbf_final_slow.spef; typical dbf_final.spef; fast dbf_final_fast.spef
   route-check PASS: 0 markers in the router's check of build/eco/eco/flow/final/dbf_final.odb
   idle-state PASS: 12517 idle cycles checked in runs small regs core_reset core_change, 0 violations (1 s)
   reset-crossing PASS: 84 writes cut, 483 accesses taken, 73 restart pulses, 0 next-state changes between edges (1 s)
   own checks: 17 passed, 0 failed

After the run
-------------

In the same clone, ``make views`` took 2 minutes for both revisions, and
every timing model was within 0.010 ns of the flat layout at its corner (26
arcs each). The chains traced in the views' netlists: base 2,426 in chains 0
to 3 and 2,425 in chains 4 to 7, 19,404 scan flip-flops (chain 4: 2,345 on
``clk``, then 80 on ``reg_clk``); both changes 2,452 in chain 1 and 2,429 in
chain 4, 19,434 in all. ``make equivalence-chain`` proved 4 of 4 links, and
``make eco-equivalence`` proved each change's final netlist equal to its
patched RTL's synthesis (EQUIVALENT for change A and for both changes). The
fault tests of the proofs (``make equivalence-fault``, ``make
eco-equivalence-fault`` for each change) ended NOT-EQUIVALENT, as they must.
``make picture`` drew runs/dbf_routed.png.

Not run: the kit's extra DRC rules and density check, ``make signoff-eco_a``
as a whole run, and gate-level runs of the reset tests with the next-state
checkers bound (sign-off's gate-level runs of the same tests passed without
them).
