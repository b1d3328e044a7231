release-7: make signoff for release 1.5
=======================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=8 CHECK_THREADS=8`` ran
on commit 876935f in a fresh clone beside the locked copies, whose ``build/``
was a plain, empty folder inside the checkout. Everything was built in this
run, from synthesis of the base revision to the GDS of the revision with
both late changes. It started at 23:30 UTC on 2026-12-23 and ended after
10,411 s (174 minutes). A CI run (``.ci/run`` with an empty HOME,
on a fresh clone of commit c7f8307, whose sources differ from 876935f in the
crossing entry below, in documents and in the patches' line numbers) ended
"ci: 11 passed, 0 failed"; a second one, on commit 1686b25, which adds this
record, ended "ci: 11 passed, 0 failed" after 711 s.

Since release 1.4 the register port keeps a request loaded at the edge
before ``reg_hold_n`` falls, which was loaded after the fall of
``reg_rst_n`` and could not have been performed before it (commit eac7f0d).
A slot whose request ends without an acknowledge, or that has finished with
its done level still up when ``reg_hold_n`` falls, no longer holds up the
next load (eac7f0d, ba38631). Before these commits a request raised at the
first edge after a ``reg_rst_n`` pulse that lay between two ``reg_clk``
edges was abandoned in place of the request that the pulse cut, and was
acknowledged as late as the 10th edge at 135 MHz and the 18th at the
reference rate (bounds 7 and 11); a request held over such a pulse reached
the 8th and the 14th. The bench's ``reset_release`` test now sweeps
``reg_rst_n`` pulses of 10, 20 and 30 ns at eight points of the ``reg_clk``
cycle (commits c8fdc0c and 8263d45); on the port of release 1.4 it failed
with 25 errors, the first "reg_ack rose at edge 10, bound 7". On these
sources it reports, at 135 MHz and at the reference rate, the 6th and 10th
edge for a request after a pulse with the cut request lowered or with none,
and the 7th and 11th for a request held over the pulse.

The layout needed one flow change (commit 9d96505, runs/route-5.rst): the
global route's fallback full route weighs no net by its slack. The first
run of this release stopped at sign-off's crossings check, because the scan
stitch put the ``reg_clk`` flip-flops on chain 0 instead of chain 4 in this
layout; the crossing entry now names the closing latch of whichever chain
carries them (commit d3b855e), and this run is the second.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - ``make signoff-base``
     - **SIGNOFF PASS** dbf: 29 checks passed, after 2,168 s of sign-off
   * - ``make own-checks-base``
     - 17 passed, 0 failed
   * - ``make signoff-eco``
     - **SIGNOFF OPEN** dbf-eco: 29 checks passed, goals open (change B's cell count, pending), after 2,428 s of sign-off
   * - ``make own-checks-eco``
     - 17 passed, 0 failed

``make signoff`` ended "signoff: 4 passed, 0 failed" and exited 0; only the
base is signed off. The stage's log gives "5 cells added and 0 moved, 2 removed"
for change A and "283 cells added and 0 moved, 0 removed" for change B,
whose first timing met setup (+0.517 ns) and hold (+0.123 ns) with no
repair round.

Base revision
-------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  bench        16 of 16 items passed, 66 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  placement    3 of 3 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  antenna      1 of 1 items passed, 244 s
   PASS  crossings    7 of 7 items passed, 258 s
   PASS  grid         7 of 7 items passed, 698 s
   PASS  gatesim      24 of 24 items passed, 704 s
   PASS  parasitics   3 of 3 items passed, 777 s
   PASS  electrical   19 of 19 items passed, 783 s
   PASS  slack        39 of 39 items passed, 801 s
   PASS  corners      12 of 12 items passed, 808 s
   PASS  power        4 of 4 items passed, 810 s
   PASS  macros       11 of 11 items passed, 854 s
   PASS  constrained  19 of 19 items passed, 1111 s
   PASS  exceptions   3 of 3 items passed, 1111 s
   PASS  clocks       16 of 16 items passed, 1111 s
   PASS  sdc          21 of 21 items passed, 1112 s
   PASS  mutants      2 of 2 items passed, 1127 s
   PASS  rtl          6 of 6 items passed, 1131 s
   PASS  ir           2 of 2 items passed, 1229 s
   PASS  routing      6 of 6 items passed, 1682 s
   PASS  lvs          11 of 11 items passed, 1871 s
   PASS  drc          3 of 3 items passed, 2168 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_cycles_per_pair=77 bench_idle_start_ns=2.2948e+05 bench_idle_end_ns=2.3689e+05 synth_cells=1.2226e+05 die_area_um2=6.7414e+06 core_area_um2=6.628e+06 cell_area_um2=2.3678e+06 wire_length_um=1.4298e+07 power_mw=177.45 period_ns=7.407 setup_slack_ns=0.20282 hold_slack_ns=0.015711 timed_endpoints=81171 exceptions=18 excepted_endpoints=1444 max_delays_ns=47.407 core_aspect_ratio=1.3981
   SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutants: 26 of 30 of the general draw (86.667%, at least 85) and 17 of 20 of
the control draw (85%), each with one more proved equivalent. The survivors
are those of release 1.4: ``u_sched.start_core`` never reset, ``~core_rst_n``
stuck at 1 in ``datapath_enable``, a line-buffer SRAM enable stuck at 1, a
clock gate's test enable inverted (general); three conditions of ``dbf_seq``
stuck at 1 (control). Coverage: lines 99.737%, branches 99.489%. IR drop:
VDD 0.080% (0.96 mV), VSS 0.091% (1.1 mV). Clock slew 100.0 ps at the
typical corner, port skew 0.109 ns at the slow corner. Setup +0.203 ns at
the slow corner (``u_seq.v_issue[4]`` to an operand of the vertical filter),
hold +0.016 ns at the fast corner (``u_reorder.right_chroma[323]`` to a
pair-buffer SRAM data pin), under the aim of +0.02 ns in the README but met. DRC ran
without the kit's extra rules ("decks.extra_rules is false in a design of
over 10,000 cells"), and density was not checked. The die is 3,064.32 x
2,199.96 um (6,741,400 um2, core aspect ratio 1.3981).

Own checks of the base:

.. code-block:: text

   utilization  pass 46.2% of the core outside macros (target 46% +- 4), cells 2367812 um2, free 5124756 um2
   scan-shift PASS: 0 of 20432 shifted bits wrong (limit 0), 2554 bits through each of 8 chains in 4980 cycles (4 s)
   reset-x PASS: 0 unknown control samples (limit 0), 8 control outputs at 556 samples over 463 clk and 93 reg_clk cycles after the resets (released at 148.00 ns and 151.46 ns), data known at all 6 samples with its valid or acknowledge high (0 s)
   gated-flops PASS 98.1% of 19405 flip-flops behind a clock gate (19042 gated, limit 90%), on build/flow/final/dbf_final.v
   idle-power PASS idle 3.455 mW is 2.0% of full load 174.456 mW, standard cells at the typical corner (limit 15%), parasitics dbf_final.spef
   clock-report PASS clk insertion/skew slow 2.507/0.261, typical 1.613/0.157, fast 1.112/0.117 ns (limits 3.0/0.6 ns), slow dbf_final_slow.spef; typical dbf_final.spef; fast dbf_final_fast.spef
   route-check PASS: 0 markers in the router's check of build/flow/final/dbf_final.odb
   idle-state PASS: 7458 idle cycles checked in runs small regs core_reset core_change, 0 violations (2 s)
   reset-crossing PASS: 72 writes cut, 324 accesses taken, 49 restart pulses, 0 next-state changes between edges (1 s)
   own checks: 17 passed, 0 failed

Each fault target failed its check as it must.

Revision with both changes
--------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  bench        16 of 16 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  crossings    8 of 8 items passed, 316 s
   PASS  antenna      1 of 1 items passed, 356 s
   PASS  coverage     3 of 3 items passed, 382 s
   PASS  grid         7 of 7 items passed, 589 s
   PASS  placement    3 of 3 items passed, 614 s
   PASS  gatesim      24 of 24 items passed, 635 s
   PASS  frozen       6 of 6 items passed, 699 s
   PASS  macros       11 of 11 items passed, 941 s
   PASS  mutants      2 of 2 items passed, 952 s
   PASS  power        4 of 4 items passed, 964 s
   PASS  parasitics   3 of 3 items passed, 984 s
   PASS  electrical   19 of 19 items passed, 987 s
   PASS  slack        39 of 39 items passed, 997 s
   PASS  corners      12 of 12 items passed, 1007 s
   PASS  rtl          6 of 6 items passed, 1196 s
   PASS  ir           2 of 2 items passed, 1406 s
   PASS  exceptions   3 of 3 items passed, 1638 s
   PASS  constrained  19 of 19 items passed, 1638 s
   PASS  clocks       16 of 16 items passed, 1638 s
   PASS  sdc          21 of 21 items passed, 1639 s
   PASS  routing      6 of 6 items passed, 1942 s
   PASS  lvs          11 of 11 items passed, 1974 s
   PASS  drc          3 of 3 items passed, 2428 s
   OPEN  goals        5 of 6 items passed, 0 s
   figures: bench_cycles_per_pair=77 bench_idle_start_ns=2.2948e+05 bench_idle_end_ns=2.3689e+05 synth_cells=1.2239e+05 die_area_um2=6.7414e+06 core_area_um2=6.628e+06 cell_area_um2=2.3724e+06 wire_length_um=1.435e+07 power_mw=177.73 period_ns=7.407 setup_slack_ns=0.20282 hold_slack_ns=0.014151 timed_endpoints=81351 exceptions=18 excepted_endpoints=1510 max_delays_ns=47.407 core_aspect_ratio=1.3981 eco_cells=283
   SIGNOFF OPEN dbf-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The frozen check found no change of ports, pins, pin order, outline and
clock tree against this run's base. Setup +0.203 ns, hold +0.014 ns (the
same pair-buffer path as the base, fast corner). Clock slew 100.0 ps at the
typical corner, port skew 0.117 ns. Mutants 26 of 30 and 18 of 20, coverage
99.742% / 99.503%. IR drop VDD 0.080%, VSS 0.092%.

Own checks of the revision with both changes:

.. code-block:: text

   utilization  pass 46.3% of the core outside macros (target 46% +- 4), cells 2372439 um2, free 5124756 um2
   scan-shift PASS: 0 of 20640 shifted bits wrong (limit 0), 2580 bits through each of 8 chains in 5032 cycles (5 s)
   reset-x PASS: 0 unknown control samples (limit 0), 8 control outputs at 556 samples over 463 clk and 93 reg_clk cycles after the resets (released at 148.00 ns and 151.46 ns), data known at all 6 samples with its valid or acknowledge high (1 s)
   gated-flops PASS 98.0% of 19435 flip-flops behind a clock gate (19042 gated, limit 90%), on build/eco/eco/flow/final/dbf_final.v
   idle-power PASS idle 3.655 mW is 2.1% of full load 174.757 mW, standard cells at the typical corner (limit 15%), parasitics dbf_final.spef
   clock-report PASS clk insertion/skew slow 2.507/0.261, typical 1.613/0.156, fast 1.112/0.117 ns (limits 3.0/0.6 ns), slow dbf_final_slow.spef; typical dbf_final.spef; fast dbf_final_fast.spef
   route-check PASS: 0 markers in the router's check of build/eco/eco/flow/final/dbf_final.odb
   idle-state PASS: 12517 idle cycles checked in runs small regs core_reset core_change, 0 violations (2 s)
   reset-crossing PASS: 84 writes cut, 483 accesses taken, 73 restart pulses, 0 next-state changes between edges (1 s)
   own checks: 17 passed, 0 failed

After the run
-------------

In the same clone, ``make views`` took 2.4 minutes for both revisions, and
every timing model was within 0.010 ns of the flat layout at its corner (26
arcs each). The chains traced in the views' netlists: base 2,426 in chains 0
to 4 and 2,425 in chains 5 to 7, 19,405 scan flip-flops, with the 81
``reg_clk`` flip-flops at the tail of chain 0 (the scan stitch's log); both
changes 2,430 in chain 0 and 2,452 in chain 1, 19,435 in all.
``make equivalence-chain`` proved 4 of 4 links, and the fault test of the
last link ended NOT-EQUIVALENT, as it must. ``make eco-equivalence`` proved
change A's final netlist equal to its synthesis (EQUIVALENT), and its fault
test ended NOT-EQUIVALENT. For both changes the patched RTL was proved equal
to its synthesis (EQUIVALENT), but the final netlist against that synthesis
ended INCONCLUSIVE ("registers without partner (clock gates): candidate
clockgate$_1 ... and 48 more"), so the own proof of that revision did not
decide; its fault test ended NOT-EQUIVALENT. The cause was not looked
into. Sign-off's equiv and rtl checks of the same revision passed (6 of 6
each). ``make picture`` drew runs/dbf_routed.png.

Not run: the kit's extra DRC rules and density check, ``make signoff-eco_a``
as a whole run, and gate-level runs of the reset tests with the next-state
checkers bound (sign-off's gate-level runs of the same tests passed without
them).
