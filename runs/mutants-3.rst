mutants-3: the general draw with the reference-rate run
=======================================================

``signoff run signoff/dbf.toml -j 4 --only mutants`` on the work tree of
this record, with the testbench of runs/bench-2.rst (``reference_clock``
in place of ``small`` in the run list):

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 415 s
           fail pending/*: nothing fails under the pending row dbf:mutants: remove the row
           note: survivor 1 (all): rtl/dbf_sched.sv:118: u_sched.start_core is never reset
           note: survivor 6 (all): rtl/dbf.sv:196: '~core_rst_n' stuck at 1, in the logic of datapath_enable
           note: survivor 13 (all): rtl/dbf_lb_ram.sv:20: u_lb_ram.enable stuck at 1 at pin A_MEN of u_lb_ram.g_row[11].u_sram
           note: survivor 16 (all): rtl/dbf_clock_gate.sv:9: u_seq.g_capture[0].u_gate.test_enable inverted at pin SCE of u_datapath_gate.u_cell

The two draws passed (the general draw 26 of 30, 86.667% against 85%, and
the control draw 18 of 20, 90% against 70%), and the check failed only on the pending row, which
is removed with this record. Survivor 5 of runs/mutants-2.rst, the
``reg_rst_n`` synchronizer into ``clk`` with its second stage stuck at 1, is
caught by ``reference_clock`` alone (runs/bench-2.rst).

The late changes' configurations gave the same draws on their patched RTL
(``--only mutants``, change B's RTL of runs/eco-4.rst): 26 of 30 and 18 of
20 for ``dbf-eco`` and for ``dbf-eco_a``, each failing only on the pending
row ``dbf-eco*:mutants``, which is removed as well. The same four survive.

Four survivors remain, with the arguments of runs/mutants-2.rst: the
round-robin position that the first pick overwrites (1), the datapath's
clock kept running during the core reset (6), an idle line-buffer SRAM
enabled (13) and the root gate's test enable inverted (16). None changes a
port in specified use. The last three change the idle state, which the own
check ``make idle-state`` holds (runs/bench-2.rst); its fault inputs are
survivors 13 and, in effect, 6. Since the draw passes, no run with a larger
``patience`` was made for the set-aside analysis of survivors 13 and 16.
