release-2: make signoff for release 1.0
=======================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=6`` ran on commit
2ae18e6, in a fresh clone on a machine whose build folder started empty:
everything was built in this run, from synthesis of the base revision to
the GDS of the revision with both late changes. It started at 14:15 and
ended at 19:17 (UTC, 2026-12-21), after 301 minutes.

``make signoff`` runs the whole sign-off of the base (``signoff/dbf.toml``),
the project's own checks on it, the two late changes on the base's final
database and the whole sign-off of the revision with both
(``signoff/dbf-eco.toml``), and the own checks on that.

Work in the same clone beside the run, each by its own make target at the
same commit and with the same thread counts as the run uses:

* ``make eco VARIANT=eco`` (with ``make eco-source``) built both late
  changes from 16:32 to 16:37, while the base's own checks ran. When
  ``make signoff-eco`` came to them, make found them up to date, so the
  layout that was signed off is the one that target built. Its log gives
  "389 cells added and 0 moved, 2 removed".
* ``make eco-equivalence VARIANT=eco`` and ``make eco-equivalence-fault
  VARIANT=eco`` ran at 16:44 on that layout (below).
* Builds of the power check's simulations for the revision with both changes
  were started at 16:44 and stopped at 17:00, when the machine's memory was
  43 of 47 GB in use during the sign-off run; no process was stopped by the
  kernel. ``make own-checks-eco`` built them again from the start.
* ``make views`` ran from 17:57 to 18:01, after the second sign-off run
  and beside the own checks of the revision with both changes, and wrote
  the views of both revisions (below).

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - ``make signoff-base``
     - SIGNOFF OPEN: 28 checks passed, mutants open (pending), after 3,575 s
   * - ``make own-checks-base``
     - 12 passed, 1 failed: the floorplan check's utilization (pending)
   * - ``make signoff-eco``
     - SIGNOFF OPEN: 28 checks passed, mutants and goals open (both pending; the goal is change B's cell count), after 3,520 s
   * - ``make own-checks-eco``
     - 12 passed, 1 failed: the floorplan check's utilization (pending)

Base revision
-------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 55 s
   PASS  bench        16 of 16 items passed, 65 s
   PASS  structure    7 of 7 items passed, 142 s
   PASS  antenna      1 of 1 items passed, 376 s
   PASS  placement    3 of 3 items passed, 401 s
   PASS  equiv        6 of 6 items passed, 408 s
   PASS  crossings    7 of 7 items passed, 412 s
   PASS  grid         7 of 7 items passed, 791 s
   PASS  gatesim      24 of 24 items passed, 950 s
   PASS  macros       11 of 11 items passed, 1192 s
   PASS  power        4 of 4 items passed, 1243 s
   PASS  electrical   19 of 19 items passed, 1362 s
   PASS  parasitics   3 of 3 items passed, 1367 s
   PASS  slack        39 of 39 items passed, 1375 s
   PASS  corners      12 of 12 items passed, 1375 s
   PASS  lvs          11 of 11 items passed, 2392 s
   OPEN  mutants      1 of 2 items passed, 2469 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see build/signoff/dbf/mutants/mutants.csv [open: 83% of the general draw caught (25 
   PASS  rtl          6 of 6 items passed, 2594 s
   PASS  ir           2 of 2 items passed, 2674 s
   PASS  exceptions   3 of 3 items passed, 2755 s
   PASS  clocks       16 of 16 items passed, 2756 s
   PASS  constrained  19 of 19 items passed, 2756 s
   PASS  sdc          21 of 21 items passed, 2756 s
   PASS  drc          3 of 3 items passed, 3044 s
   PASS  routing      6 of 6 items passed, 3575 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dbf (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Figures of the run (``runs/signoff.csv`` holds the recorded ones). They
equal release-1's, which was built from the same inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow
     - +0.208 ns (``u_seq.flush_state[1]`` to ``u_seq.push0_data[31]``)
   * - hold slack, worst of all modes and corners
     - +0.029 ns (func, fast: ``u_reorder.lb_wdata[293]`` to a line-buffer SRAM's ``A_DIN[37]``)
   * - clock slew, typical
     - 56 ps (limit 150)
   * - port skew, clk, slow
     - 0.137 ns about a mean arrival of 2.477 ns (limit 0.5)
   * - static IR drop
     - VDD 0.126% (1.51 mV), VSS 0.102% (1.23 mV)
   * - workload power, typical
     - 192.0 mW (macros 19.2 mW)
   * - cells (sign-off's count, buffers and ties aside)
     - 111,680 of 224,000
   * - die area, core aspect ratio
     - 6,747,717 um2, 1.3995
   * - mutants, general / control draw
     - 83.3% (25 of 30) / 90% (18 of 20)
   * - line / branch coverage
     - 99.73% / 99.48%
   * - LVS
     - 838,852 instances, 167,706 nets and 389 ports compared, no mismatch

Revision with both changes
--------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  bench        16 of 16 items passed, 156 s
   PASS  crossings    7 of 7 items passed, 415 s
   PASS  equiv        6 of 6 items passed, 484 s
   PASS  coverage     3 of 3 items passed, 507 s
   PASS  grid         7 of 7 items passed, 805 s
   PASS  placement    3 of 3 items passed, 843 s
   PASS  parasitics   3 of 3 items passed, 917 s
   PASS  electrical   19 of 19 items passed, 918 s
   PASS  frozen       6 of 6 items passed, 932 s
   PASS  slack        39 of 39 items passed, 939 s
   PASS  corners      12 of 12 items passed, 942 s
   PASS  antenna      1 of 1 items passed, 1030 s
   PASS  gatesim      24 of 24 items passed, 1068 s
   PASS  exceptions   3 of 3 items passed, 1456 s
   PASS  constrained  19 of 19 items passed, 1456 s
   PASS  clocks       16 of 16 items passed, 1456 s
   PASS  sdc          21 of 21 items passed, 1457 s
   PASS  power        4 of 4 items passed, 1522 s
   PASS  macros       11 of 11 items passed, 2650 s
   PASS  rtl          6 of 6 items passed, 2658 s
   PASS  lvs          11 of 11 items passed, 2703 s
   PASS  ir           2 of 2 items passed, 3074 s
   OPEN  mutants      1 of 2 items passed, 3159 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see build/signoff/dbf-eco/mutants/mutants.csv [open: the late changes' RTL keeps the
   PASS  drc          3 of 3 items passed, 3234 s
   PASS  routing      6 of 6 items passed, 3520 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 6 items passed, 0 s
           fail eco_cells: 389 (at most 250) [open: change B adds 389 cells, over the limit of 250 (change A adds 4): its netlist brings 255 cells (40 flip-flops, 24 of them the cores' expected rows and 
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dbf-eco (not signed off): 28 passed; open: mutants, goals; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added and moved (goal ``eco_cells``, at most 250)
     - change B: 389 added, 0 moved, 2 removed, counted from change A's final database; change A: 4 added, 0 moved, 1 removed from the base's (its stage's log)
   * - frozen
     - ports, pins, pin order, outline and the clock tree's cells and places: 0 changes
   * - setup slack, func, slow
     - +0.133 ns (``u_regs.cores[0]`` to ``u_ingress.row_error``, a path of change B)
   * - hold slack, worst of all modes and corners
     - +0.029 ns (the base's path)
   * - clock slew, typical
     - 130 ps at ``u_regs.row_err`` (limit 150)
   * - port skew, clk, slow
     - 0.138 ns about a mean arrival of 2.478 ns (limit 0.5)
   * - static IR drop
     - VDD 0.126% (1.51 mV), VSS 0.102% (1.23 mV), at the same clock buffer as the base
   * - workload power, typical
     - 192.6 mW (macros 19.2 mW)
   * - cells (sign-off's count, buffers and ties aside)
     - 111,363 of 224,000
   * - mutants, general / control draw
     - 83.3% (25 of 30) / 90% (18 of 20)
   * - line / branch coverage
     - 99.73% / 99.50%
   * - scheduler loop (change A), func, slow
     - +2.349 ns (``u_sched.lead[0]`` to ``u_sched.column[10]``; the flow's timing of the final database with the slow corner's parasitics, ``11_final_func_slow_scheduler.rpt``)
   * - LVS
     - 837,633 instances, 168,096 nets and 389 ports compared, no mismatch

Change B's count is sign-off's, from the ``[frozen]`` start of
``signoff/dbf-eco.toml``, which is change A's final database. The own proof
of the final netlist (``make eco-equivalence VARIANT=eco``, 4 threads)
gave:

.. code-block:: text

   RTL against build/eco/eco/flow/synth/dbf_synth: exit 0, 27 s, 4 threads: EQUIVALENT (exit 0)
   build/eco/eco/flow/final/dbf_final against build/eco/eco/flow/synth/dbf_synth: exit 0, 4 s, 4 threads: EQUIVALENT (exit 0)
   final netlist against synthesis with a planted fault: exit 1: NOT-EQUIVALENT (exit 1)

Own checks
----------

On the base. Each check with a fault input was seen to fail on it in this
run (``scan-shift-fault``, ``reset-x-fault``, ``gated-flops-fault``,
``idle-power-fault``, ``clock-report-fault``, ``route-check-fault``).

.. code-block:: text

   utilization  FAIL 50.3% of the core outside macros (target 46% +- 4), cells 2581184 um2, free 5131026 um2
   scan-chains PASS: 8 chains of 2421 2421 2421 2421 2421 2420 2420 2420 flops (19365 scan flops), 0 0 0 0 2 0 0 0 lockup latches, spread 0.04% (limit 5.00%)
   scan-shift PASS: 0 of 20392 shifted bits wrong (limit 0), 2549 bits through each of 8 chains in 4970 cycles (6 s)
   reset-x PASS: 0 unknown control samples (limit 0), 8 control outputs at 556 samples over 463 clk and 93 reg_clk cycles after the resets
   gated-flops PASS 98.3% of 19365 flip-flops behind a clock gate (19042 gated, limit 90%), on build/flow/final/dbf_final.v
   idle-power PASS idle 3.342 mW is 1.8% of full load 190.504 mW, standard cells at the typical corner (limit 15%), parasitics dbf_final.spef
   idle-power FAIL idle 158.022 mW is 82.3% of full load 191.988 mW (the fault: the root gate bypassed in the layout)
   clock-report PASS clk insertion/skew slow 2.728/0.459, typical 1.728/0.271, fast 1.158/0.163 ns (limits 3.0/0.6 ns)
   route-check PASS: 0 markers in the router's check of build/flow/final/dbf_final.odb
   route-check FAIL: 18 markers in the router's check of build/flow/final/dbf_final.odb (the fault)

On the revision with both changes:

.. code-block:: text

   utilization  FAIL 50.4% of the core outside macros (target 46% +- 4), cells 2587135 um2, free 5131026 um2
   pin-sides    pass 387 pins: ingress and credits west, egress east, the rest south
   scan-chains  pass 8 chains of 2421 2421 2461 2421 2421 2420 2420 2420 flops (spread 1.67%), tail clock on chain 4 behind a lockup latch, scan_en buffered
   clock-leaves pass largest leaf by unit: u_regs 6, u_sched 8, u_ingress 8 (limit 8)
   scan-shift PASS: 0 of 20712 shifted bits wrong (limit 0), 2589 bits through each of 8 chains in 5050 cycles (7 s)
   reset-x PASS: 0 unknown control samples (limit 0), 8 control outputs at 556 samples over 463 clk and 93 reg_clk cycles after the resets
   gated-flops PASS 98.1% of 19405 flip-flops behind a clock gate (19042 gated, limit 90%), on build/eco/eco/flow/final/dbf_final.v
   idle-power PASS idle 3.625 mW is 1.9% of full load 191.072 mW, standard cells at the typical corner (limit 15%), parasitics dbf_final.spef
   idle-power FAIL idle 158.306 mW is 82.3% of full load 192.462 mW (the fault: the root gate bypassed in the layout)
   clock-report PASS clk insertion/skew slow 2.728/0.459, typical 1.729/0.271, fast 1.162/0.167 ns (limits 3.0/0.6 ns)
   route-check PASS: 0 markers in the router's check of build/eco/eco/flow/final/dbf_final.odb
   route-check FAIL: 17 markers in the router's check of build/eco/eco/flow/final/dbf_final.odb (the fault)

Each check with a fault input was seen to fail on it on this revision too.
``make signoff`` ended with "signoff: 2 passed, 2 failed": the two own-check
steps fail on utilization alone, and make exits 1.

Views
-----

``make views`` wrote, for each revision, the GDS, the LEF abstract, the
netlist, the SDC of each mode, the SPEF and the Liberty timing model of each
corner (each model in a session of its own) and the scan chains. It read
each model back and compared it with the flat layout at its corner:

.. code-block:: text

   views of base: abstract, netlist and constraints written
   scan-chains PASS: 8 chains of 2421 2421 2421 2421 2421 2420 2420 2420 flops (19365 scan flops), 0 0 0 0 2 0 0 0 lockup latches, spread 0.04% (limit 5.00%)
   views-check PASS: slow model, 26 arcs within 0.010 ns of the flat layout
   views-check PASS: typical model, 26 arcs within 0.010 ns of the flat layout
   views-check PASS: fast model, 26 arcs within 0.010 ns of the flat layout
   views of eco: abstract, netlist and constraints written
   scan-chains PASS: 8 chains of 2421 2421 2461 2421 2421 2420 2420 2420 flops (19405 scan flops), 0 0 0 0 2 0 0 0 lockup latches, spread 1.67% (limit 5.00%)
   views-check PASS: slow model, 26 arcs within 0.010 ns of the flat layout
   views-check PASS: typical model, 26 arcs within 0.010 ns of the flat layout
   views-check PASS: fast model, 26 arcs within 0.010 ns of the flat layout

The two LEF abstracts are the same file byte for byte (``cmp``), as the
frozen pins and outline require.

Not run
-------

* Sign-off's DRC ran without the kit's extra rules (``decks.extra_rules =
  false``, as a release run does above 10,000 cells), and it noted that the
  density rules were not checked.
* Change A alone had no whole sign-off run (``make signoff-eco_a``); its
  frozen check passed in runs/eco-2.rst.
* The base's own equivalence chain (``make equivalence-chain``) was not run
  again; sign-off's ``equiv`` and ``rtl`` passed on the final netlist of
  each revision in this run.
