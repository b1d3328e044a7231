bench-2: the testbench at the reference rate, and the idle-state check
======================================================================

A chip that carries the block starts with its PLL bypassed, so ``clk`` runs
at the 27 MHz video reference, the rate of ``reg_clk``, at any phase to it.
The specification and the interface now state the range (``clk`` at any
rate up to 135 MHz, asynchronous to ``reg_clk``) and what is counted in
cycles and what in time (interface, Four-phase handshake and Resets;
specification, Clocks, resets and modes).

The testbench's new ``reference_clock`` run drives ``clk`` at 37.2 ns, so
that its phase to ``reg_clk`` (37.037 ns) walks through the run, and every
other run keeps the 135 MHz period. It checks the reset values and the
CORE_RESET interrupt, cuts held reads and writes with eight ``rst_n`` pulses
and 32 ``reg_rst_n`` pulses at offsets from 6 to 392 ns into the request,
reads in the first ``reg_clk`` cycle after each release, and streams the
``small`` case (2 cores, 6 pairs) through ingress and egress with every
egress sample, the link rules and PAIR_COUNT checked as in the other runs.

Sign-off allows at most twelve bench runs (``fail bench/runs: 13 runs (at
most 12)`` with a thirteenth), so ``reference_clock`` takes the place of
``small`` in ``design.json``. It streams the same case, and ``core_reset``
still runs that case at 135 MHz. ``small`` stays in the testbench.

.. code-block:: text

   signoff run signoff/dbf.toml -j 4 --only lock,design,bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 27 s
   test reference_clock: 288 blocks and 1152 words checked, 312 beats sent, 129 register accesses, 0 errors

Mutant 5 of the general draw, the second stage of the ``reg_rst_n``
synchronizer into ``clk`` (``u_regport.u_reg_reset_clk.stage[1]``) stuck at
1, survived every earlier run (runs/mutants-2.rst). On a copy of the RTL with
that mutation the new run fails, while the other eleven pass:

.. code-block:: text

   fail run/test=reference_clock: BENCH FAIL: 3 errors
   address 4 read 00000002 in the first reg_clk cycle after a 27.0 ns reg_rst_n 116.0 ns into a write, expected 0dbf0100

With the ``clk`` side of the handshake no longer held by ``reg_rst_n``, the
done level of the cut access outlasts a short pulse at the reference rate,
and the next request is acknowledged with the cut access's data. The same
run at 7.407 ns shows no error on the mutant. Three of the 32 cuts land in
that window, so the catch rests on the run's fixed phase walk. A reversed
IRQ_ENABLE expectation gave ``BENCH FAIL: 8 errors`` and a stalled egress
``no egress progress for 20000 cycles``, so the run's checks were each seen
to fail.

The idle-state check (``make idle-state``) runs ``small``, ``regs``,
``core_reset`` and ``core_change`` in the simulator with
``tb/dbf_idle_check.sv`` bound into the design. It judges the datapath idle
from the units' state (no full slot, no pair started or in flight, no
pair-done or slot-release pulse, an empty egress FIFO and output register),
not from the root gate's enable, and fails on an open root or capture gate
or any line-buffer or pair-buffer SRAM enable in such a cycle.

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Both changes
   * - ``make idle-state``
     - PASS, 7,438 idle cycles, 0 violations
     - PASS, 12,493 idle cycles, 0 violations
   * - fault: line-buffer macro 11's A_MEN held high
     - FAIL, first at 162.976 ns in run small
     - FAIL, same first violation
   * - fault: root gate's enable held high
     - FAIL, first at 162.976 ns in run small
     - FAIL, same first violation

The testbench passes on both faults, so no port test sees them; the first
is mutant 13 of the general draw. The revision with both changes is its RTL
of runs/eco-4.rst (``make idle-state`` and ``make idle-state-fault`` with
``IDLE_DESIGN=build/eco/eco/design.json``).

Noticed and left alone: with random start values
(``+verilator+rand+reset+2``, seeds 9 and 20) the egress's overflow assertion
fires before the reset has acted, in ``small`` and ``reg_reset`` as well. The
bench runs that sign-off makes start from known values and do not show it.
The ``rst_n`` cuts of ``reference_clock`` are made before its pair stream,
not during it.
