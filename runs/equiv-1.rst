equiv-1: equivalence of the final netlist
=========================================

The proof of the final netlist against the RTL (``make equivalence
PROOF_STAGE=final/dbf_final``) had ended without an answer, so the final
layout was not covered. This record finds the cause and adds the chain of
stage proofs that covers the final netlist now. Every proof of this record
except the first ran on four threads, each started only with the machine's
one-minute load under 9.
The layout was built twice while this record was made, so each result
names its build by the final database:

.. list-table::
   :header-rows: 1

   * - Build
     - Flow
     - ``final/dbf_final.odb`` (sha256)
   * - A
     - commit 6fafbff
     - bb9c5528a938...
   * - B
     - commits 7359e89 and 461316a
     - 935440d9cced...

The synthesized netlist is the same in both (16213984acc5...).

Cause
-----

The first suspect was a layout stage that loses or renames registers, so
that the checker has to search for their partners. It is not the case.
The sequential instances of the synthesized netlist were compared by name
with those of every stage's DEF, the final netlist and the proof's own
copy of it:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flip-flops
     - Clock gates
     - SRAMs
     - Latches
     - Names lost
   * - synthesis
     - 19,365 (``dfrbpq``)
     - 55
     - 16
     - 0
     - 
   * - 3_scan_swap
     - 19,365 (``sdfrbpq``)
     - 55
     - 16
     - 0
     - 0
   * - 5_scan_stitch to 10_shift_eco, final
     - 19,365 (``sdfrbpq``)
     - 55
     - 16
     - 2
     - 0

The scan swap keeps each name and changes the cell, and the stitch adds the
two lockup latches of chain 4 (``scan_lockup_4``, ``scan_lockup_4_out``).
No stage clones or renames a register, and all netlists write the names
alike (``\u_egress.out_y[0]$_DFFE_PP_``). Build B gives the same counts.

The proof of the same RTL against the netlist of each stage then showed
where the answer is lost:

.. list-table::
   :header-rows: 1

   * - Netlist (build A)
     - Result
     - Wall time
   * - 6_detail_place
     - EQUIVALENT (exit 0)
     - 40 s
   * - 10_detail_route
     - EQUIVALENT (exit 0)
     - 40 s
   * - 10_route_eco
     - INCONCLUSIVE (exit 2), budget of 600 s used
     - 591 s
   * - 10_route_eco with the pin swaps put back
     - EQUIVALENT (exit 0)
     - 40 s
   * - final, with 10_detail_route added to the hints
     - INCONCLUSIVE (exit 2), budget of 900 s used
     - 860 s

The route ECO's routed repair runs ``repair_timing`` without
``-skip_pin_swap``, which every other repair in the flow has. In build A
its setup repair swapped the inputs of 101 gates, each between pins of the
same function (``A`` and ``B`` of a ``nand2``, ``A1`` and ``A2`` of an
``a21oi``, ``B1`` and ``B2`` of an ``a221oi`` and so on). With only those
swaps put back, and the 185 resized cells, hold cells and scan input
buffers of the stage kept, the proof passed in 40 seconds. The open points
of the original run were the data inputs of the registers that the repair
had worked on:

.. code-block:: text

   diagnosis: not decided (no-proof): _9235_[0]:data (5734 gates over 730 inputs and registers), ... and 255 more
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2890 s

Here ``_9235_`` is ``u_seq.push0_data``, and the repair's worst endpoints
were ``u_seq.push0_data[34]`` and ``u_seq.push1_data[6]``. The swaps are
correct: the proof with the registers paired by name passed on that final
netlist in 5 seconds. The free-register search alone cannot relate the
registers behind them within the budget.

Fix
---

``make equivalence-chain`` now proves the final netlist in four links:
synthesis against the RTL with the hints of synthesis, then each stage
against the one before with the registers paired by name (``tools/README.rst``,
section Equivalence). Two further changes were needed for the paired
proofs:

- The lockup latches are bridged from input to loads. Without that, the
  paired proof stopped with ``INCONCLUSIVE (exit 2): unmatched-registers``
  at ``scan_lockup_4``, whose output feeds a scan data input only.
- The guard against pulses is off, as in the RTL proof. With it on, the
  proof stopped at ``control-hazard``, because the scan chain reads
  ``u_regport.u_request_sync.stage``, a synchronizer output.

In build B the routed repair found setup met on the extracted wires and
swapped no pins (0 swapped gates between 10_detail_route and the final
netlist). The hazard stays for the next route ECO that repairs setup, so
the route ECO should stop swapping pins, and the direct proof then keeps
its answer. That change belongs to the routed repair hook of the route ECO
(``-repair_args {-skip_pin_swap}``), whose setup gain in build A came
from 184 resized cells and 106 swaps together.

Results
-------

The four links of the chain and the direct proof of build B all passed.
The direct proof passes there because the route ECO of build B swapped no
pins. The bridged lockup latches do not decide it: the RTL proof passed
on 6_detail_place without the bridge and on 10_detail_route with it. The
commands were ``make equivalence-chain``, ``make equivalence-fault`` and
``make equivalence PROOF_STAGE=final/dbf_final``, each with ``make -o`` on
the stage databases. The after run replaced the folder of the before run,
whose lines are quoted in the section Cause.

.. list-table::
   :header-rows: 1

   * - Proof
     - Netlist
     - Result
     - Wall time
     - Threads
   * - final against the RTL, before
     - A
     - INCONCLUSIVE (exit 2)
     - 2,893 s
     - 8
   * - final against synth, registers paired
     - A
     - EQUIVALENT (exit 0)
     - 5 s
     - 4
   * - synth against the RTL
     - B
     - EQUIVALENT (exit 0)
     - 40 s
     - 4
   * - 6_detail_place against synth
     - B
     - EQUIVALENT (exit 0)
     - 4 s
     - 4
   * - 10_detail_route against 6_detail_place
     - B
     - EQUIVALENT (exit 0)
     - 5 s
     - 4
   * - final against 10_detail_route
     - B
     - EQUIVALENT (exit 0)
     - 7 s
     - 4
   * - final against the RTL, after
     - B
     - EQUIVALENT (exit 0)
     - 35 s
     - 4

The fault test (``make equivalence-fault``) lets the flip-flop of
``reg_ack`` load a 1 at every clock edge. Both proofs found it:

.. code-block:: text

   RTL against synth with a planted fault: exit 1: NOT-EQUIVALENT (exit 1)
     diagnosis: suspect: u_regport.reg_ack$_DFFE_PP0P_ (sg13g2_dfrbpq_1) net at its data
   final/dbf_final against 10_detail_route with a planted fault: exit 1: NOT-EQUIVALENT (exit 1)
     diagnosis: suspect: u_regport.reg_ack$_DFFE_PP0P_ (sg13g2_sdfrbpq_1) net at its data, ...

The RTL proof took 433 s for it, the paired proof 7 s. Two faults tried
first were stopped after two to three minutes without an answer of the RTL
proof: ``out_y[0]`` holding its value, which shows only after a pair has
passed the block, and ``reg_ack`` holding its reset value.

Open points
-----------

- The chain claims the functional mode only: ``scan_en`` is held at 0, the
  scan outputs are taken off and the lockup latches bridged in the proof
  copies. The shift path is covered by ``make scan-shift`` alone.
- The guard against pulses is off in every proof, so glitches on clocks and
  resets and the clock-domain crossings are not checked by equivalence.
- The paired links pair the registers by name or behaviour. A later stage
  that copies registers leaves them without a partner, and the link then
  stops without an answer.
- The name comparison of this record was a one-off script, not a check of
  the flow.
- In this run ``make -o`` kept the databases of build B, because uncommitted
  flow changes in the work tree would otherwise have rebuilt the whole layout
  before the proofs.
