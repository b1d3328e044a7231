mutants-1 and mutants-2: mutant runs on the RTL
===============================================

mutants-1 (commit b75fcd0): the check stopped before drawing a mutant,
because the bench failed on the RTL as the mutant flow reads it (elaborated
by Yosys's SystemVerilog reader), while it passed in the simulator on the
same sources. Substituting the elaborated form of one module at a time into
the simulator build isolated ``dbf_reorder``, and a lock-step comparison of
both forms of that module showed the top store and the line-buffer write
register never written in the elaborated form. Those writes went through a
part-select whose offset is a signal (``x[32 * half +: 32] <= ...``). The fix
writes each half or quarter under its own condition, which means the same in
both readings.

mutants-2 (commit 1ec7a58):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 367 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The control draw passed. The six survivors of the general draw are:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no test sees it
   * - ``u_sched.start_core`` never reset
     - it only sets the round-robin start of the first pick, and at that time only the leading core can be ready
   * - reset synchronizer stage of ``reg_rst_n`` into ``clk`` stuck at 1
     - the register port then does not hold its handshake during ``reg_rst_n``; a request can be served twice, which no register makes visible (no read or write has a side effect that repeats)
   * - ``~core_rst_n`` stuck at 1 in the root gate's enable
     - keeps the datapath clock running; power only
   * - line-buffer ``A_MEN`` stuck at 1
     - enables an idle SRAM with neither read nor write; power only
   * - root gate's test enable inverted
     - keeps the datapath clock running in functional mode; power only
   * - ``u_seq.slot_release`` never reset
     - the pulse register is rewritten on the first clock edge of reset, which the gate now lets through
       (caught since mutants-3, below)

Three survivors of the control draw (a step condition of a first-column
decode, the normal-pass select of the upper result, and the line-buffer read
request) still have to be read in detail. The general bar is missed by two
mutants; the item stays open in the pending list until tests or the
sign-off's set-aside analysis settle it.

mutants-3: a reset that no clock edge follows
---------------------------------------------

The ``core_reset`` run now ends with a pulse of ``rst_n`` between two clock
edges, with ``test_mode`` high so that the reset synchronizers are bypassed,
in the very cycle in which a lone pair's slot release is on its way to
``in_credit``. Only the reset itself can then clear the release. On the
mutant a credit leaves before CTRL.ENABLE is written again, and two checks of
the bench fire. The real RTL passes from zero, all-ones and random starts.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 83 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The control draw passed (18 of 20). The five survivors left are the first
five rows of the table above. None of them changes what the ports show: two
keep the datapath's clock running, one enables an idle SRAM, one only seeds
the first round-robin pick when no other core can be ready, and one lets a
write that ``reg_rst_n`` interrupts take effect, which the interface allows.
The sign-off's design check forbids a bench that reaches inside the design,
so the power-only survivors cannot be caught by a look at the gate enables
either. The item stays in the pending list.
