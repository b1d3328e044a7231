eco-bench-1: bench runs of the late changes
===========================================

The bench has new checks for both late changes. They come as patches that
``make eco-source`` applies after each change's design patch
(``eco/eco_a/bench.patch`` after change A, ``eco/eco/bench.patch`` on top of
it for change B). They touch ``tb/dbf_tb.sv`` alone. No case file is added,
because the bench reads its cases from ``tests/cases`` under the repository
root, and the sign-off runs it from there whatever copy of the sources the
design file names. The bench keeps its twelve runs. The new checks extend
runs that were already there.

Change A, start of the lowest row
---------------------------------

Runs ``cores2``, ``cores3``, ``backpressure`` and ``mixed`` now hold
CTRL.ENABLE low at points of their case, as the interface suggests (Late
changes). Before each hold the egress is held for a while, so that every
core with a credit fills its slot, and the link is left idle. With ENABLE
low the bench waits for a quiet spell of 600 cycles with the egress open and
checks that PAIR_COUNT equals the number of pairs whose credit came back.
Waiting for PAIR_COUNT alone was not enough: a pair in the sequencer's start
buffer returns its credit only when it is read, so a first version of the
test saw that credit after the release and took it for the first pick.

At the release the bench works out, from the pairs in the slots and the lag
rule of the specification (Ordering), which pairs may start. It then checks
that the first and the second credit after the release belong to the lowest
and the next lowest row, and that the first egress block lies in the pair
row of the first. It also works out the round-robin pick from the core whose
credit came back last, and counts the holds where that pick differs.

The first hold of each of these runs is directed. Core 0 alone sends (0, 0)
and (0, 1). Once (0, 1) has started, the egress is held, so that it cannot
finish, and core 0 sends (0, 2) and core 1 sends (1, 0). After the drain
both may start, and core 0 started last, so round-robin takes core 1 first
and the lowest row is core 0's. The run fails if the two picks agree there.
The other holds (eight in ``cores3``, ``backpressure`` and ``mixed``) come
at even steps through the case.

.. code-block:: text

   ENABLE held low: 2 ready: core 0 (0, 2) core 1 (1, 0), leading row 0, last start core 0, lowest row core 0, round-robin core 1
   ENABLE held low: 2 ready: core 1 (5, 5) core 3 (7, 1), leading row 4, last start core 2, lowest row core 1, round-robin core 3
   ENABLE held low 9 times, 2 with a round-robin pick that differs

The second line is a hold of ``mixed`` (not directed) where the picks
differ. In the 28 holds of the four runs, five had picks that differ: the
four directed ones and that one.

Change B, STATUS.ROW_ERR
------------------------

The ``regs`` run ends with a probe phase. The bench sends pairs whose header
it writes (core, tag 15, width, height and row, on the blocks of the case's
first pair), one at a time, and reads STATUS after each pair's last beat.
Each egress block of the phase must lie in a row that a probe gave, and at
least one must come. The phase covers:

* one core (CTRL.CORES written to 0, which restarts the rows): rows 0, 0,
  then 2 after the last column of row 0 (set), 2 again in column 1 (not
  set), 1 after the last row of a picture of three rows (set), 0 inside row
  1 (set), and 1 after the last column of row 0 (not set);
* the interrupt: with ROW_ERR set, IRQ_ENABLE 0x2 leaves ``reg_irq`` low,
  0x6 and 0x4 raise it and 0x2 drops it again, a STATUS write of 0x3 keeps
  ROW_ERR and ``reg_irq``, and a write of 0x4 clears both. ``reg_irq`` must
  hold its new value five ``reg_clk`` cycles after the write's ``reg_ack``,
  or after the last beat of the pair that set ROW_ERR;
* the first pairs after a restart to four cores: cores 1, 2 and 3 in rows 1,
  0 and 3 (not set), then core 0 in row 1 (set);
* ``reg_rst_n`` with ROW_ERR set, followed by a STATUS read in the first
  ``reg_clk`` cycle (ROW_ERR kept, ``reg_irq`` high again), and a second
  pulse followed by a clear in the first cycle;
* ``rst_n`` with ROW_ERR set and enabled: ``reg_irq`` is low in every
  ``clk`` cycle while ``rst_n`` is low, and a STATUS read in the first cycle
  after the release returns ROW_ERR 0 and CORE_RESET 1; row 0 as the first
  pair after it does not set ROW_ERR;
* a clear against a new error: 35 tries, each with a wrong row whose header
  beat 0 comes from 56 cycles before the clear's ``reg_req`` to 34 cycles
  after it. ROW_ERR must be 0 where the pair ended before ``reg_req`` and 1
  where the header came after ``reg_ack``, and the outcome must not fall
  back to 0 as the header comes later.

.. code-block:: text

   ROW_ERR after a clear, by header cycle from reg_req: -56:0 -41:0 ... 4:0 5:0 6:1 7:1 ... 30:1 34:1
   probe phase: 2064 egress blocks in probe rows

That no legal sequence sets ROW_ERR was already checked at the end of every
case (STATUS read in ``wait_idle``), so the runs ``boundary`` and ``small``
(pictures shorter than the core count, height changes at the picture end),
``core_change`` (four cores, then two) and ``core_reset`` (``rst_n`` in
mid-pair, then a new case) cover it. ``core_reset`` now also reads ROW_ERR
before its ``rst_n``, which would clear it.

Runs
----

Verilator 5.046, built as the sign-off builds the bench, in
``build/eco-tb``, every run with ``+verilator+seed+1 +period_ns=7.407``.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - Result
   * - base bench
     - base, change A, change B
     - 12 of 12 pass on each
   * - with change A's patch
     - base (round-robin)
     - 8 pass; ``cores2``, ``cores3``, ``backpressure``, ``mixed`` fail, each at its directed hold
   * - with change A's patch
     - change A
     - 12 of 12 pass
   * - with both patches
     - change A (no ROW_ERR)
     - 11 pass; ``regs`` fails (stopped after 25 errors, the first at the first wrong row)
   * - with both patches
     - change A and B, first design patch
     - 12 of 12 pass

On the round-robin RTL the directed hold fails in all four runs the same
way:

.. code-block:: text

   ERROR at 11560.184 ns (cycle 1560): first start after ENABLE held low was core 1, expected core 0 (sequence row 0)
   ERROR at 11560.184 ns (cycle 1560): second start after ENABLE held low was core 0, expected core 1 (sequence row 1)
   ERROR at 11560.184 ns (cycle 1560): first egress block after ENABLE held low is of tag 0 pair row 1, expected tag 0 pair row 0

On change A alone the probe phase fails from its first wrong row on:

.. code-block:: text

   ERROR at 41726.607 ns (cycle 5633): STATUS.ROW_ERR after row 2 after row 0, with ROW_ERR not enabled: address 1 read 00000000, expected 00000004 under mask 00000004
   ERROR at 42209.096 ns (cycle 5698): IRQ_ENABLE 0x6 with ROW_ERR set: reg_irq is 0 five reg_clk cycles on, expected 1

The runs above used change B's first design patch, which checked the row
in the cycle in which header beat 0 is written. That patch was reworked: the
check now runs a cycle later from registers (the specification's section on
the change says why). The sign-off's bench on the reworked patch, with both
bench patches (``signoff run signoff/dbf-eco.toml -D variant=eco --only
lock,design,bench``, ``build/signoff/eco-bench``), passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 54 s
   figures: bench_cycles_per_pair=77 bench_idle_start_ns=2.2918e+05 bench_idle_end_ns=2.3659e+05

The bench's own runs of the table above were not repeated on the reworked
patch, so the failure of the ``regs`` run on change A alone is shown for the
first patch only.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Base (signoff-1)
     - Change A
     - Change A and B
   * - bench
     - 16 of 16
     - 16 of 16
     - 16 of 16 (reworked design patch)
   * - line / branch coverage
     - 99.7% / 99.5%
     - 99.73% / 99.48%
     - not run here: see the release run
   * - mutants, general / control draw
     - 83% / 90%
     - 83.3% (25 of 30) / 90%
     - not run here: see the release run

The change A run (``build/signoff/eco_a-bench``) fails only the general
mutant bar, with the five survivors of the base (runs/mutants-1.rst): the
start-buffer core ``u_sched.start_core`` never reset, the ``reg_rst_n``
synchronizer stage into ``clk`` stuck at 1, and three that only cost power.
With change A ``start_core`` is written by every pick, and the sequencer
reads it only with a pick's start, so its reset value reaches no port. The
two control survivors are the base's as well.

Not checked
-----------

* A clear and a new error in exactly the same cycle. No port shows the
  ``clk`` cycle in which the clear is done, so the sweep only shows that the
  outcome turns from 0 to 1 once across the handshake. A block where the
  clear wins in that one cycle would pass.
* Change A's random holds find a differing pick rarely (one in 24); the
  directed hold is the test of the change. Only pairs that may start at the
  release are predicted, and only the first two starts are checked.
* The probe pairs' samples are not compared, only their rows and tag. The
  row-order rule for a height that changes within a row is not probed.
