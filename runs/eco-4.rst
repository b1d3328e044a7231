eco-4: change B as logic joined to the frozen netlist
=====================================================

Change B came to 389 cells in release-2 (runs/eco-3.rst), over the late-change
limit of 250. That netlist was a resynthesis of the whole design with the
change, cut down to what differed, and its 40 flip-flops sat beside
free-running leaves far from the header logic, so the stage buffered the
wires between them (142 buffers).

This attempt differs in three ways:

* The patched RTL reads the header's row and height from skid entry 0 in the
  cycle after the header has left it, instead of holding them in twelve
  flip-flops. Header beat 0 always lands in entry 0 (a pair has 52 beats and
  the write pointer starts at 0), and that entry is written again at the
  earliest at the end of that cycle. A flip-flop that remembers whether the
  last head was beat 0 replaces the check's pulse flip-flop. The CORE_RESET
  interrupt keeps the base's path; ROW_ERR gets a synchronizer of its own.
  The bench of change B passed unchanged on the new RTL (16 of 16 items).
* The netlist change is the change's own logic (``eco/eco/netlist_change.sv``),
  synthesized alone and joined to the nets of change A's routed database by
  ``flow/eco_graft.py`` from ``eco/eco/netlist_change.json``. No existing cell
  is resynthesized, so every clock gate stays.
* The stage draws the new logic together before legalizing it: a few rounds
  to the weighted mean of its connections, then each cell beside the nearest
  new flip-flop (``draw_together`` in ``flow/eco_procs.tcl``).

Budget
------

The budget was written from the change's logic as synthesized alone (183
cells) after the first stage run of this attempt, not before it. It is
compared with the last run.

.. list-table::
   :header-rows: 1

   * - Function
     - Budget
     - Last run
   * - State: kept rows (24), check, error, ROW_ERR, interrupt level, synchronizer (2)
     - 30
     - 30
   * - Next-row update: hold multiplexers of the kept rows
     - 24
     - 24
   * - Next-row update (row plus cores, bound), compare, column test, status, register read, interrupt
     - 110
     - 127
   * - Buffers that the wire lengths and fanout call for
     - 45
     - 81
   * - Timing and hold repair
     - 5
     - 6
   * - Total
     - 214
     - 268

Flip-flops on gated leaves
--------------------------

The first runs put the ingress's 26 flip-flops on leaves of skid-buffer
gates near the ingress control and widened those gates' enable (``in_valid``)
on the data side to cover every cycle in which one of the new flip-flops may
change. That layout came to 258 cells, but the equivalence proof of the final
netlist against the change's synthesis failed:

.. code-block:: text

   build/eco/eco/flow/final/dbf_final against build/eco/eco/flow/synth/dbf_synth: exit 1, 5 s, 4 threads: NOT-EQUIVALENT (exit 1)
   diagnosis: points that differ, with registers paired by name or behaviour (38): u_ingress.skid[0]$_DFFE_PP_:data, ...
   leaves: in_valid 0, u_ingress.in_ready q 1, u_ingress.write_slot q 0, u_ingress.row_error q 1

Synthesis had taken ``in_valid`` out of each skid entry's load condition,
because the entry's gate only opens with ``in_valid``. With the wider gate an
entry loads ``in_data`` whenever ``in_ready`` and its write pointer are set,
with or without a beat. Keeping those entries would cost a multiplexer on
each of the 40 flip-flops behind the chosen gates, which puts the change
further over the limit. No other gate is open in the cycles in which the
check's flip-flops change, so all 30 new flip-flops run on free-running
leaves of ``dbf_ingress``, ``dbf_regs`` and ``dbf_regport``, each with its
own hold multiplexer. The register block and port have no gated leaf at all.
The 30 are ``u_ingress.row_after_kept[0]`` to ``[23]``,
``u_ingress.previous_header_beat``, ``u_ingress.row_error``,
``u_regs.row_err``, ``u_regs.row_error_irq`` and the two stages of
``u_regport.u_row_error_irq_sync``.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2 (eco-3)
     - gated leaves (proof failed)
     - free-running leaves
   * - Cells from the netlist change (flip-flops)
     - 255 (40)
     - 182 (30)
     - 181 (30)
   * - Buffers for fanout, slew and load
     - 142
     - 71
     - 81
   * - Timing and hold repair
     - 4
     - 5
     - 6
   * - Cells added and moved
     - 389
     - 258
     - 268
   * - Flip-flops behind a clock gate (own check)
     - 98.1%
     - 98.3%
     - 98.2%

Stage log of the last run (commit of this record):

.. code-block:: text

   change: 181 cells added, 0 removed, 0 resized
   change: 26 new flops of u_ingress into scan chain 2 ahead of u_seq.header1\[45\]$_DFFE_PP_
   change: 2 new flops of u_regport into scan chain 4 ahead of u_regport.reg_rdata\[1\]$_DFFE_PP_
   change: 2 new flops of u_regs into scan chain 2 ahead of u_seq.header0\[28\]$_DFFE_PP_
   change: scan chains of 2421 2421 2449 2421 2423 2420 2420 2420 flops, spread 1.18%
   change: 151 new logic cells drawn together
   change: 81 cells for fanout, slew and load
   change: round 2, worst setup 0.165 ns at u_ingress.row_error$_DFF_PP0_/D and hold 0.121 ns at hold98545/A, through 1395 pins
   change: 268 cells added and moved, over the limit of 250

Equivalence of the last layout (``make eco-equivalence VARIANT=eco`` and its
fault target):

.. code-block:: text

   RTL against build/eco/eco/flow/synth/dbf_synth: exit 0, 16 s, 4 threads: EQUIVALENT (exit 0)
   build/eco/eco/flow/final/dbf_final against build/eco/eco/flow/synth/dbf_synth: exit 0, 2 s, 4 threads: EQUIVALENT (exit 0)
   final netlist against synthesis with a planted fault: exit 1: NOT-EQUIVALENT (exit 1)

Sign-off's checks of the last layout (``signoff run signoff/dbf-eco.toml -j 8
--only structure,frozen,crossings,equiv,rtl,goals,placement,clocks,slack,electrical,routing``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 72 s
   PASS  placement    3 of 3 items passed, 92 s
   PASS  crossings    8 of 8 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  frozen       6 of 6 items passed, 373 s
   PASS  electrical   19 of 19 items passed, 417 s
   PASS  rtl          6 of 6 items passed, 418 s
   PASS  slack        39 of 39 items passed, 419 s
   PASS  clocks       16 of 16 items passed, 834 s
   PASS  routing      6 of 6 items passed, 1241 s
   FAIL  goals        eco_cells: 268 (at most 250)
   figures: cell_area_um2=2.5857e+06 setup_slack_ns=0.20844 hold_slack_ns=0.029016 eco_cells=268

The own checks on the same layout, each run alone with the variables that
``make own-checks-eco`` gives:

.. code-block:: text

   gated-flops PASS 98.2% of 19395 flip-flops behind a clock gate (19042 gated, limit 90%)
   clock-report PASS clk insertion/skew slow 2.728/0.459, typical 1.729/0.271, fast 1.158/0.163 ns (limits 3.0/0.6 ns)
   scan-shift PASS: 0 of 20616 shifted bits wrong (limit 0), 2577 bits through each of 8 chains in 5026 cycles (5 s)
   reset-x PASS: 0 unknown control samples (limit 0), 8 control outputs at 556 samples over 463 clk and 93 reg_clk cycles after the resets
   idle-state PASS: 12493 idle cycles checked in runs small regs core_reset core_change, 0 violations (2 s)
   route-check PASS: 0 markers in the router's check of build/eco/eco/flow/final/dbf_final.odb

The clock figures stay within the 2.85 ns insertion and 0.55 ns skew kept
at the slow corner. The gated flip-flops are the base's 19,042, so apart
from the 30 new ones, which the record names above, the gated share is the
base's (98.3% of 19,365). Not run on this layout: sign-off's DRC, LVS, antenna,
IR drop, gate-level and power checks of the revision, and the own
power and floorplan checks; the next release run makes them.

Of the 87 buffers and repair cells of the last run, 21 are on the twelve
header-field nets from the skid flip-flops on the west edge (888 to
1,406 um up) to the check beside the ingress control, 33 on existing nets
whose fanout or load the change took past its limit (reset and scan-enable
trees, ``beat``, ``pair_core``, ``slot_col``), 10 on the outputs of new
flip-flops whose free-running leaves lie up to 700 um from the check, and 23
between the change's own gates. Change B stays over the limit, and the row
stays in ``signoff/pending`` with this figure and the four attempts.
