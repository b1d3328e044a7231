release-4: make signoff for release 1.2
=======================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=8 CHECK_THREADS=8`` ran
on commit 91d3938 in a fresh clone whose ``build/`` was a plain, empty folder
inside the checkout, as a new user or CI makes it. Everything was built in
this run, from synthesis of the base revision to the GDS of the revision
with both late changes, and nothing else ran on the machine. It started at
20:22 UTC on 2026-12-22 and ended at 23:10, after 168 minutes. An
earlier run of the same kind on commit 59a44a2 gave the same base and was
stopped in the revision with both changes, whose stage missed setup and
the clock slew limit; runs/eco-6.rst records it and the stage's repair.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - ``make signoff-base``
     - **SIGNOFF PASS** dbf: 29 checks passed, after 2,295 s of sign-off
   * - ``make own-checks-base``
     - 15 passed, 0 failed
   * - ``make signoff-eco``
     - **SIGNOFF OPEN** dbf-eco: 29 checks passed, goals open (change B's cell count, pending), after 2,403 s of sign-off
   * - ``make own-checks-eco``
     - 15 passed, 0 failed

``make signoff`` therefore ends "signoff: 4 passed, 0 failed" and exits 0:
an OPEN verdict on a pending item does not fail the step, and only the base
is signed off. The stage's log gives "4 cells added and 0 moved, 1 removed"
for change A and "328 cells added and 1 moved, 0 removed" for change B, as
run e8 of runs/eco-6.rst gave on the earlier run's base.

Base revision
-------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  bench        16 of 16 items passed, 31 s
   PASS  coverage     3 of 3 items passed, 33 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  antenna      1 of 1 items passed, 207 s
   PASS  crossings    7 of 7 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 263 s
   PASS  gatesim      24 of 24 items passed, 600 s
   PASS  mutants      2 of 2 items passed, 702 s
   PASS  placement    3 of 3 items passed, 739 s
   PASS  parasitics   3 of 3 items passed, 769 s
   PASS  electrical   19 of 19 items passed, 786 s
   PASS  slack        39 of 39 items passed, 801 s
   PASS  grid         7 of 7 items passed, 809 s
   PASS  corners      12 of 12 items passed, 811 s
   PASS  power        4 of 4 items passed, 858 s
   PASS  rtl          6 of 6 items passed, 883 s
   PASS  macros       11 of 11 items passed, 1136 s
   PASS  constrained  19 of 19 items passed, 1137 s
   PASS  exceptions   3 of 3 items passed, 1137 s
   PASS  clocks       16 of 16 items passed, 1137 s
   PASS  sdc          21 of 21 items passed, 1138 s
   PASS  ir           2 of 2 items passed, 1244 s
   PASS  routing      6 of 6 items passed, 1823 s
   PASS  lvs          11 of 11 items passed, 1967 s
   PASS  drc          3 of 3 items passed, 2295 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_cycles_per_pair=77 bench_idle_start_ns=2.2918e+05 bench_idle_end_ns=2.3659e+05 synth_cells=1.2229e+05 die_area_um2=6.7477e+06 core_area_um2=6.6343e+06 cell_area_um2=2.377e+06 wire_length_um=1.4706e+07 power_mw=179.25 period_ns=7.407 setup_slack_ns=0.14869 hold_slack_ns=0.049454 timed_endpoints=80786 exceptions=18 excepted_endpoints=1212 max_delays_ns=47.407 core_aspect_ratio=1.3995
   SIGNOFF PASS dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutants: 26 of 30 of the general draw (86.667%, at least 85) and 18 of 20 of
the control draw. Coverage: lines 99.728%, branches 99.482%. IR drop: VDD
0.110%, VSS 0.100%. Clock slew 93.8 ps at the typical corner, port skew
0.175 ns at the slow corner. Setup +0.149 ns at the slow corner
(``u_seq.flush_state[1]`` to ``u_seq.push0_data[116]``), hold +0.049 ns in
functional mode at the fast corner (``u_ingress.beat[2]`` to an address pin
of pair-buffer bank 1). DRC ran the kit's 590 rules without the extra rules,
and density was not checked ("the kit's extra rules were not run:
decks.extra_rules is false in a design of over 10,000 cells"). The lock
check compared ``tb/`` and the limits with the locked copies (3 of 3).

Own checks of the base:

.. code-block:: text

   utilization  pass 46.3% of the core outside macros (target 46% +- 4), cells 2377031 um2, free 5131026 um2
   scan-shift PASS: 0 of 20392 shifted bits wrong (limit 0), 2549 bits through each of 8 chains in 4970 cycles (5 s)
   reset-x PASS: 0 unknown control samples (limit 0), 8 control outputs at 556 samples over 463 clk and 93 reg_clk cycles after the resets (released at 148.00 ns and 151.46 ns), data known at all 6 samples with its valid or acknowledge high (1 s)
   gated-flops PASS 98.3% of 19365 flip-flops behind a clock gate (19042 gated, limit 90%), on build/flow/final/dbf_final.v
   idle-power PASS idle 3.167 mW is 1.8% of full load 176.507 mW, standard cells at the typical corner (limit 15%), parasitics dbf_final.spef
   clock-report PASS clk insertion/skew slow 2.675/0.338, typical 1.703/0.205, fast 1.159/0.141 ns (limits 3.0/0.6 ns), slow dbf_final_slow.spef; typical dbf_final.spef; fast dbf_final_fast.spef
   route-check PASS: 0 markers in the router's check of build/flow/final/dbf_final.odb
   idle-state PASS: 7438 idle cycles checked in runs small regs core_reset core_change, 0 violations (2 s)
   own checks: 15 passed, 0 failed

Each fault target failed its check as it must: scan shift (2,549 of 20,392
bits wrong on a broken chain), reset-x (556 unknown samples), gated flip-flops
(2.6% with the root gate bypassed), idle power (83.6%), the clock report
(no clock tree), the router's check (6 markers) and the idle state (A_MEN of
line-buffer macro 11, then the root gate's enable, held high).

Revision with both changes
--------------------------

.. code-block:: text

   PASS  size         2 of 2 items passed, 25 s
   PASS  bench        16 of 16 items passed, 91 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  antenna      1 of 1 items passed, 235 s
   PASS  crossings    8 of 8 items passed, 274 s
   PASS  coverage     3 of 3 items passed, 352 s
   PASS  equiv        6 of 6 items passed, 512 s
   PASS  gatesim      24 of 24 items passed, 710 s
   PASS  frozen       6 of 6 items passed, 765 s
   PASS  mutants      2 of 2 items passed, 825 s
   PASS  electrical   19 of 19 items passed, 879 s
   PASS  slack        39 of 39 items passed, 885 s
   PASS  power        4 of 4 items passed, 1033 s
   PASS  rtl          6 of 6 items passed, 1107 s
   PASS  clocks       16 of 16 items passed, 1189 s
   PASS  ir           2 of 2 items passed, 1455 s
   PASS  routing      6 of 6 items passed, 1830 s
   PASS  lvs          11 of 11 items passed, 1978 s
   PASS  drc          3 of 3 items passed, 2403 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail eco_cells: 329 (at most 250) [open: change B adds 328 cells and moves 1 on the recovered base ...]
   figures: bench_cycles_per_pair=77 bench_idle_start_ns=2.2918e+05 bench_idle_end_ns=2.3659e+05 synth_cells=1.226e+05 die_area_um2=6.7477e+06 core_area_um2=6.6343e+06 cell_area_um2=2.3822e+06 wire_length_um=1.4767e+07 power_mw=179.54 period_ns=7.407 setup_slack_ns=0.14868 hold_slack_ns=0.052836 timed_endpoints=80966 exceptions=18 excepted_endpoints=1278 max_delays_ns=47.407 core_aspect_ratio=1.3995 eco_cells=329
   SIGNOFF OPEN dbf-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The lines above are an excerpt; lock, design, grid, macros, placement,
parasitics, corners, constrained, exceptions and sdc passed as well. The
frozen check found 0 changes of ports, pins, pin order, outline and clock
tree, and every name under ``except`` matched a change. Setup +0.149 ns at
the slow corner (the base's path), hold +0.053 ns in functional mode at the
fast corner. Clock slew 110.6 ps at the typical corner at
``u_regs.cores[0]``, port skew 0.188 ns. Mutants 26 of 30 and 18 of 20,
coverage 99.734% / 99.496%. IR drop as the base's.

Own checks of the revision with both changes:

.. code-block:: text

   utilization  pass 46.4% of the core outside macros (target 46% +- 4), cells 2382182 um2, free 5131026 um2
   scan-shift PASS: 0 of 20600 shifted bits wrong (limit 0), 2575 bits through each of 8 chains in 5022 cycles (6 s)
   reset-x PASS: 0 unknown control samples (limit 0), 8 control outputs at 556 samples over 463 clk and 93 reg_clk cycles after the resets (released at 148.00 ns and 151.46 ns), data known at all 6 samples with its valid or acknowledge high (0 s)
   gated-flops PASS 98.2% of 19395 flip-flops behind a clock gate (19042 gated, limit 90%), on build/eco/eco/flow/final/dbf_final.v
   idle-power PASS idle 3.368 mW is 1.9% of full load 176.806 mW, standard cells at the typical corner (limit 15%), parasitics dbf_final.spef
   clock-report PASS clk insertion/skew slow 2.726/0.388, typical 1.739/0.240, fast 1.182/0.164 ns (limits 3.0/0.6 ns), slow dbf_final_slow.spef; typical dbf_final.spef; fast dbf_final_fast.spef
   route-check PASS: 0 markers in the router's check of build/eco/eco/flow/final/dbf_final.odb
   idle-state PASS: 12493 idle cycles checked in runs small regs core_reset core_change, 0 violations (2 s)
   own checks: 15 passed, 0 failed

Every fault target failed its check here too (the router's check with 6
markers, idle power 83.6%). The gated flip-flops are the base's 19,042; the
30 that change B adds run on free-running leaves (runs/eco-4.rst). The
scheduler's loop has +1.831 ns of slack at the slow corner on this layout
(the flow's timing of the final database, ``11_final_func_slow_scheduler.rpt``).

The record file ``runs/signoff.csv`` holds the figures of both sign-off
runs, written by ``--record``.

After the run, in the same clone:

* ``make views`` wrote the hand-off views of both revisions in 154 s. Every
  timing model read back within 0.010 ns of the flat layout at its corner
  ("views-check PASS: slow model, 26 arcs within 0.010 ns of the flat
  layout", and so for typical and fast, in each revision), the scan chains
  traced in the views' netlists are those of the own checks (2,447 flip-flops
  in chain 2 and 2,425 in chain 4 with both changes), and the two LEF
  abstracts are identical.
* ``make picture`` drew ``runs/dbf_routed.png`` from the base's final DEF.
* ``make eco-equivalence`` and ``make eco-equivalence-fault`` for each
  change (4 threads):

  .. code-block:: text

     RTL against build/eco/eco_a/flow/synth/dbf_synth: exit 0, 20 s, 4 threads: EQUIVALENT (exit 0)
     build/eco/eco_a/flow/final/dbf_final against build/eco/eco_a/flow/synth/dbf_synth: exit 0, 3 s, 4 threads: EQUIVALENT (exit 0)
     final netlist against synthesis with a planted fault: exit 1: NOT-EQUIVALENT (exit 1)
     RTL against build/eco/eco/flow/synth/dbf_synth: exit 0, 24 s, 4 threads: EQUIVALENT (exit 0)
     build/eco/eco/flow/final/dbf_final against build/eco/eco/flow/synth/dbf_synth: exit 0, 3 s, 4 threads: EQUIVALENT (exit 0)
     final netlist against synthesis with a planted fault: exit 1: NOT-EQUIVALENT (exit 1)

* ``make equivalence-chain`` on the base first proved 3 of its 4 links and
  failed the last: the proof netlist step read ``final/dbf_final.odb`` from
  the project's folder instead of the flow's, since a stage named with a
  slash was taken as a path (a late change's stages are named so). With
  that step reading a base stage from the flow folder first (commit
  56b15ac, in ``tools/``), the chain and change B's proofs ran again
  in the same clone:

  .. code-block:: text

     RTL against synth: exit 0, 22 s, 4 threads: EQUIVALENT (exit 0)
     6_detail_place against synth: exit 0, 2 s, 4 threads: EQUIVALENT (exit 0)
     10_detail_route against 6_detail_place: exit 0, 3 s, 4 threads: EQUIVALENT (exit 0)
     final/dbf_final against 10_detail_route: exit 0, 3 s, 4 threads: EQUIVALENT (exit 0)
     equivalence chain: 4 of 4 links proved
     RTL against build/eco/eco/flow/synth/dbf_synth: exit 0, 18 s, 4 threads: EQUIVALENT (exit 0)
     build/eco/eco/flow/final/dbf_final against build/eco/eco/flow/synth/dbf_synth: exit 0, 3 s, 4 threads: EQUIVALENT (exit 0)

  The chain's fault test (``make equivalence-fault``) was not run on this
  layout.

Not run: change A's own sign-off configuration as a whole run
(``make signoff-eco_a``), the kit's extra DRC rules and the density check.
The commits after 91d3938 on main change run records, documents and the
proof netlist step above; the sign-off run does not use that step.
