mutants-4: tests for the five survivors of the general draw
===========================================================

Work tree on commit 067132f, RTL as frozen at 09fb070, with the testbench and
the two documents changed as below. ``signoff run signoff/dbf.toml -j 2
--only lock,design,bench,mutants,coverage``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 168 s
   OPEN  mutants      1 of 2 items passed, 1125 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 1 (all): rtl/dbf_sched.sv:118: u_sched.start_core is never reset
           note: survivor 5 (all): rtl/dbf_reset_sync.sv:11: u_regport.u_reg_reset_clk.stage[1] stuck at 1
           note: survivor 6 (all): rtl/dbf.sv:196: '~core_rst_n' stuck at 1, in the logic of datapath_enable
           note: survivor 13 (all): rtl/dbf_lb_ram.sv:20: u_lb_ram.enable stuck at 1 at pin A_MEN of u_lb_ram.g_row[11].u_sram
           note: survivor 16 (all): rtl/dbf_clock_gate.sv:9: ... test_enable inverted at pin SCE of u_datapath_gate.u_cell

The draw is that of the mutant check in signoff-1, mutant for mutant, and
the same five survive. The control draw passed again (18 of 20). The bar is still missed by
one mutant, and no test that keeps to the ports can close it.

How we looked
-------------

Each survivor was built side by side with the RTL in the simulator, both fed
by the testbench, and every output was compared in every cycle, together with
the nets between the datapath's units. The harness reaches inside the design,
which the sign-off bench may not do, so it stayed in the build folder
(``build/tb-h/lock``) and is not part of the project. Over the twelve runs,
from zero and from all-ones starts, no output of any survivor differed from
the RTL, except where the new ``reg_reset`` segment below lets a register
write end the other allowed way. A second harness swept ``reg_rst_n`` over
400 positions and widths across a register write.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Why no port and no specified behaviour shows it
   * - ``start_core`` never reset
     - the round-robin position after ``rst_n``
     - The position only steers a pick when two cores are ready together.
       After ``rst_n`` the pointer, the done counts and the lag flags are
       cleared, so core 0 alone can be ready until it has fully filtered two
       pairs, and its first pick writes the position in both designs. The
       sequencer reads ``start_core`` only with ``start_valid``. No reachable
       state differs.
   * - ``reg_rst_n`` synchronizer into ``clk``, stage 1 stuck at 1
     - the ``clk`` side of the register handshake is not held by
       ``reg_rst_n``
     - That side is free two ``clk`` cycles after the release, long before
       the ``reg_clk`` side can pass a request, and while ``reg_rst_n`` is low
       the request level is low, so the side empties itself within three
       ``clk`` cycles. What remains is a write whose request has entered the
       ``clk`` synchronizer when ``reg_rst_n`` falls: the RTL drops it and the
       mutant still does it. In the sweep this happened for 20 of 400
       pulses, all falling 43 to 57 ns after ``reg_req``, and ``reg_ack``
       never differed. The interface allows both outcomes. Only with a ``clk``
       period of 25 ns or more, far outside the stated clocks, did
       ``reg_ack`` differ.
   * - ``~core_rst_n`` stuck at 1 in the root gate's enable; the root gate's
       test enable inverted
     - the datapath's clock runs while the datapath is idle (the second only
       while ``scan_en`` is 0)
     - The idle datapath holds still. Side by side, the extra edges changed
       only values that nothing reads: operands of filter lanes with no valid
       operation, the line-buffer address and kind with no request, and
       ``seq_ready``, which the closed gate leaves at its reset value after
       ``rst_n``. The gate opens with the slot-full flag, a cycle before the
       scheduler can raise ``start_valid``, so ``seq_ready`` is set in time.
   * - line-buffer ``A_MEN`` of macro 11 stuck at 1
     - the macro is enabled with neither a read nor a write
     - In functional use ``A_WEN`` and ``A_REN`` are loaded from the same
       request as the enable, and the kit's model does nothing on an enable
       alone. Only with ``test_mode`` high could the macro be accessed, and
       then the pair buffer is disabled too, so the filtered samples are
       undefined and only ``rst_n`` makes the block defined again. After
       ``rst_n`` every SRAM word is written before it is read.

The idle state (root gate and capture gates closed, SRAM enables low) is now
stated in the specification (Clock gating). A bench that sees only ports
cannot check it, and sign-off's design check rules out a bench that reaches
inside the design, which a bound checker or a probe of the SRAM wrappers
would do. The macro models are the kit's, so a testbench model of the macros
would test a different memory. The side-by-side harness checked the
statement on the RTL: in the 436 to 3,780 cycles per run in which the root
gate was closed, no line-buffer enable, pair-buffer read enable or capture
enable was high. The idle-power check on the layout (``make idle-power``)
tests the gates' part of the state by its standard-cell power, and it has not
yet been seen to fail on its fault input. No check covers the SRAM enables.

Tests added
-----------

* First pick. Every run checks that the first egress block after ``rst_n``,
  and after a CORES change, comes from pair (0, 0) of the first picture
  (specification, Ordering; interface, Egress link). On a copy of the RTL
  without the lag rule, 11 of 12 runs failed, and in the ``small`` run this
  check was the only error: the first block came from pair (0, 0) of the
  second picture. It cannot catch the ``start_core`` survivor, whose first
  pick is the same.
* Writes cut by ``reg_rst_n``. The ``reg_reset`` run now pulses ``reg_rst_n``
  at eleven points from 12 to 230 ns after a write's ``reg_req``, in
  mid-traffic, and reads the register in the first ``reg_clk`` cycle after
  each release. An acknowledged write must have taken effect, and any other
  must have left the old or the new value. On the RTL the first five writes
  were dropped and the other six done. On a copy of the RTL that ignores
  IRQ_ENABLE writes with bit 2 set, the run failed with exactly two errors,
  both from the new check at 160 and 230 ns, which no earlier check of the run
  had reported. On the synchronizer survivor (side by side, with the first
  nine points) 45 samples of ``reg_rdata`` and ``reg_irq`` differ from the RTL,
  but the run passes, because a dropped and a done write are both allowed.

The bench keeps its twelve runs. They take 1.9 s in all, and passed locally
from zero, all-ones and random starts as well as in sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - mutants-3
     - mutants-4
   * - general draw caught
     - 25 of 30 (83%)
     - 25 of 30 (83%)
   * - control draw caught
     - 18 of 20
     - 18 of 20
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - line and branch coverage
     - 99.7% / 99.4%
     - 99.728% / 99.482%

Not checked
-----------

The idle state is checked by no bench. The idle-power check covers only its
clock gates and has not yet failed on its fault, and nothing covers the SRAM
enables. The side-by-side comparison covers the twelve runs and
the sweep, not every input. The arguments for the ``start_core`` and
gate-enable survivors are reachability arguments, not proofs: sign-off's own
proof gave no answer within its time, and its set-aside analysis did not
settle the ``A_MEN`` survivor on a design of this size. The check on writes
cut by ``reg_rst_n`` was seen to fail in its acknowledged-write branch only;
its old-or-new branch repeats the rule of the single cut write before it,
which did fail on a copy that stores a wrong IRQ_ENABLE value.
