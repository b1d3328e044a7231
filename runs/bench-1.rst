bench-1: first runs of the bench on the integrated RTL
======================================================

Commit b75fcd0, ``signoff run signoff/dbf.toml --only lock,design,bench``.

The first run failed all twelve runs with "no egress progress for 20000
cycles". A trace showed the sequencer stuck waiting for its header register
to be free: the register had never seen its reset. The datapath sits behind
the root clock gate, whose enable was low during reset, and the simulator
applies an asynchronous reset only on an edge of the reset or of the clock.
At power-up the reset is low from time zero, so neither edge came. The same
build with the gate bypassed passed.

Fix: the root gate's enable also holds the gate open while the core reset is
applied, so the datapath's registers see clock edges during reset, as they
would need for any synchronous part anyway.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - bench runs passed
     - 0 of 12
     - 12 of 12
   * - ``cycles_per_pair`` (workload, four cores)
     - not reached
     - 77

The budget is 112 cycles per pair. With one core a pair takes 138 cycles, and
82 on the picture-boundary case.

The same bench passed again on commit 197b115, after the pair-buffer capture
registers got their own clock gates: 12 of 12 runs, 77 cycles per pair.
