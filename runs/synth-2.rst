synth-2: where synthesis puts clock gates
=========================================

Commit 09fb070, four syntheses in scratch folders with one setting changed
each, to find why synthesis infers almost no clock gates. Its note was the
same in all four: 52 clock gates for 256 bits in module ``dbf``, all 256 of
which keep a multiplexer, and no gate for 43 bits in small sets and 1,024
bits with a late or untimed enable (log lines in ``tools/logs.rst``,
synth-2).

.. list-table::
   :header-rows: 1

   * - Change from the flow's script
     - Cells
     - Inferred gates
   * - none (flow's script)
     - 123,253
     - 52 (ingress skid)
   * - root gate of the datapath bypassed in a copy of ``dbf.sv``
     - 122,098
     - 52
   * - registers not kept by name (both register-keeping settings off)
     - 115,673
     - 52
   * - at least 4 and at most 64 bits per gate
     - 122,147
     - 32

So neither the instantiated root gate nor the register-keeping settings stop
the inference: the datapath's registers (97% of the flip-flops) are not
counted as candidates at all, and the note does not say why. Until this is
found, the only gates besides the ingress skid are the instantiated ones: the
datapath's root gate and the two pair-buffer capture gates. The target of 90%
of the flip-flops behind gates is therefore open, and so is the idle-power
target, which depends on it. The next step is to read the synthesis tool's
rules for enables that come through a module port and for enables shared by
very many registers (``step`` reaches nearly every datapath register), and
otherwise to put leaf gates into the RTL for the large stores.
