eco-6: both late changes on the recovered base
==============================================

Change A and change B (the fourth attempt, runs/eco-4.rst) rebuilt by their
released patches and stages on the base layout of runs/area-1.rst, which
keeps the 0.6 ns slew limit on clock paths alone. The first release run on
that base (commit 59a44a2, a fresh clone with a plain, empty build folder,
``make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=8 CHECK_THREADS=8``,
started 17:39 UTC on 2026-12-22) gave, for the base, **SIGNOFF PASS** (28
checks passed; ``lock`` not applicable, since that clone had no locked copy
beside it) and 15 of 15 own checks, utilization 46.3% among them. The
revision with both changes then failed two checks, and the run was stopped
during that revision's DRC deck, after 112 minutes:

.. code-block:: text

   change: 181 cells added, 0 removed, 0 resized
   change: u_regs.row_err$_DFFE_PP0P_ on clock leaf clknet_leaf_45_clock_trunk_net77788
   change: 51 cells for fanout, slew and load
   change: round 0, worst setup -2.276 ns at change_b._264_/C and hold 0.041 ns at u_regs.row_err$_DFFE_PP0P_/SCD, through 1346 pins
   change: round 3, worst setup -0.400 ns at change_b._189_/C1 and hold 0.103 ns at _175804_/A2, through 1706 pins
   change: 412 cells added and 0 moved, 0 removed

   FAIL  slack        38 of 39 items passed, 643 s
           fail setup/func/slow_1p08V_125C: -0.4217 ns (at least 0), u_regs.cores[0]$_DFFE_PP0P_/Q to u_ingress.row_error$_DFF_PP0_/D; 1 of 40723 endpoints miss, by 0.4217 ns in all
   FAIL  clocks       14 of 16 items passed, 993 s
           fail slew/func/typ_1p20V_25C: 181.68 ps (at most 150), u_regs.row_err$_DFFE_PP0P_/CLK; 1 of 19397 pins over

Change A was unaffected (4 cells added, 1 removed, scheduler loop +1.811 ns
at the stage's first timing). Every other check of the revision that had
reported before the stop passed (design, size, bench, structure, antenna,
crossings, equiv, coverage, placement, grid, frozen, gatesim, parasitics,
electrical, corners, macros, power, mutants, constrained, exceptions, sdc,
rtl, ir, routing, lvs).

Causes
------

Clock slew at ``u_regs.row_err``. The netlist step hung the new flip-flop on
``clknet_leaf_45``, whose only sink was the clock pin of pair-buffer bank 3,
370 um from the leaf's buffer. The stage keeps a new flip-flop on the leaf
that the netlist step gave it if that leaf serves one of the units allowed
to take new flip-flops, and it counted the units of every sink, the new
flip-flop's own among them; so the SRAM's leaf passed as a register-block
leaf. The stage now counts only the leaf's other sinks. The flip-flop then
goes to the register block's leaf ``clknet_leaf_49`` (6 sinks), as the
graft intended.

Setup into ``u_ingress.row_error``. The check beside the ingress control
adds the core count from the register block, about 900 um east
(``u_regs.cores`` at x = 1,025 um, the check at x = 140 um). On the
recovered base that signal crosses through inverters of the start sized for
their own loads (``rebuffer21644`` to ``rebuffer21648``, 1.36 ns from the
register's output), and the change's new nets, now at the library's slew
limit instead of 0.6 ns, began the repair 2.3 ns short. Three rounds of
setup repair, which may change only the change's cells, bought 1.9 ns with
231 cells and stopped at -0.40 ns.

Runs on the first release run's base
------------------------------------

Each run is ``make eco VARIANT=eco`` (4 threads) on the base and change A
databases of the first release run, in a clone of its own, with the change
named. Figures are the stage's log and the flow's final timing of the
change's database at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the stage
     - Repair rounds (worst setup at the change, ns)
     - Cells added (moved)
     - Flow's final setup WNS (ns)
   * - first release run
     - (as released)
     - -2.276, ..., -0.400
     - 412
     - -0.422
   * - e1
     - leaf choice from the leaf's other sinks
     - -2.419, -0.723, -0.592, -0.544
     - 420
     - not read
   * - e2
     - e1 and a 0.6 ns data slew on the change's nets for its design repair
     - -1.054, -0.300, -0.241, -0.222
     - 357
     - -0.216
   * - e3
     - e2 with setup repair allowed to rebuild cones of logic
     - as e2
     - 357
     - not read
   * - e4
     - e2 with pin swaps allowed
     - -1.054, -0.342, -0.332, -0.314
     - 357
     - not read
   * - e5
     - e3 with six rounds
     - as e3 to round 3, then -0.212 three times
     - 357
     - not read
   * - e6
     - e2 with the core count's measured arrival (2.1 ns) given to the change's synthesis
     - -1.400, -0.126, -0.165, -0.131
     - 402
     - -0.123
   * - e7
     - e2 with repair also free to size the start's buffers and inverters that feed the change
     - -1.054, +0.345
     - 327 (2 moved, 5 of the start resized)
     - met
   * - e8
     - e7, with the start's cells free for setup repair only, port buffers left out
     - -1.054, +0.359
     - 328 (1 moved; 4 of the start resized: ``_112964_``, ``rebuffer21644``, ``rebuffer21647``, ``rebuffer21648``)
     - met at each corner (0.000 reported as the worst of the met paths)

e3 to e5 show that the change's own cells had no more to give: rebuilding
cones of logic, pin swaps and more rounds left the path within 0.1 ns of
e2. In e2 the path from ``u_regs.cores[0]`` spent 1.36 ns in the start's
inverters before reaching the change's first gate. e6 gave the change's
synthesis that late arrival (an input delay in its constraints); synthesis
kept the adder's structure, the count rose to 402 and the miss stayed, so
it was dropped. e7 let setup repair size the start's buffers and inverters
on the way into the change (``feeding_buffers`` in ``flow/eco_procs.tcl``)
and met after one round with fewer cells than e2; in e7 hold repair also
turned ``input69670``, the buffer on the ``scan_en`` port, into a delay cell, so e8 frees those cells
for setup repair alone and stops the walk at a port buffer. e8 is the
stage as committed (5c1fadc): the leaf choice, the 0.6 ns data slew on the
change's nets and the sizing of the feeding cells.

Change B's count rises from 268 on release 1.1's base to 328 added and 1
moved: 114 cells of design repair on the change's nets against 81, where
the base's nets no longer carry a 0.6 ns slew limit, and about 33 of setup
and hold repair. The count stays over 250 and stays listed in
``signoff/pending``. The 30 new flip-flops stay on free-running leaves
(runs/eco-4.rst): ``u_regs.row_err`` on the register block's
``clknet_leaf_49`` with 6 sinks.

The runs' build folders and logs were kept only in the build cache; the
figures above were read from their logs. The equivalence proofs, the own
checks and sign-off of the e8 stage are those of the release run
(runs/release-4.rst).
