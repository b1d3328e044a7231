signoff-1: the first whole sign-off run
=======================================

``signoff run signoff/dbf.toml -j 8 --record`` on the layout of run 11 of
route-1 (commit 5bc6644 with the track alignment of commit 540ffd8, before
the route ECO stages), both modes at the slow, typical and fast corners.
The checks below had reported after 48 minutes. The kit's DRC deck with its
extra rules (one core a rule group) and the LVS comparison had not reported
after two hours, and the run was stopped then, so this run has no ``drc``,
``lvs``, ``routing`` or ``record`` line and wrote no ``report.json``. The
configuration now sets ``extra_rules = false``, as a release run does above
10,000 cells.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   FAIL  size         1 of 2 items passed
           fail cells: 1.1168e+05 cells (at most 96000), buffers and ties aside; 64000 planned
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  structure    4 of 6 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_4
           fail unread_input: 29 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[10], ...
   PASS  placement    3 of 3 items passed
   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: 289 crossings with no [[crossing]] entry: u_regport.addr[5] (reg_clk) to u_regs.restart (clk), ...
           fail synchroniser/reg_req: logic ahead of u_regport.reg_rdata[0] joins reg_req, u_regs.rdata[0] and can glitch ...
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   14 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer25761/X 336.5 fF (at most 300), ...
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[1], scan_in[7]
   PASS  macros       11 of 11 items passed
   FAIL  slack        33 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.22877 ns (at least 0), u_seq.flush_state[1]$_DFFE_PP0P_/Q to u_seq.push0_data[5]$_DFFE_PP_/D; 6 of 40662 endpoints miss, by 0.8152 ns in all
           fail hold/func/fast_1p32V_m40C: -0.016845 ns (at least 0), scan_in[7] to u_egress.storage[1][89]$_DFFE_PP_/SCD
           fail output_hold/shift/slow_1p08V_125C: -1.7848 ns (at least 0), u_regport.u_core_reset.stage[1]$_DFF_PN0_/Q to scan_out[4]
   PASS  corners      12 of 12 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 29 pin shapes on TopMetal2; VSS over its 29 pin shapes on TopMetal2
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed

Diagnosis and what followed
---------------------------

``size``: the synthesized netlist has 111,680 cells without buffers and
ties, against a bar of 96,000 (1.5 times the 64,000 that the limits plan).
The line stores, the block store and the egress FIFO are held in
flip-flops (runs/synth-1.rst); only a different storage architecture would
bring the count down, which is beyond RTL freeze. It stays in the pending
list.

``structure``: the lockup latch of chain 4 and the 29 upper bits of
``reg_wdata`` that no register stores were not listed. Both are now listed
with their reasons under ``[[allow]]``; the check then passed on the final
layout (signoff-2).

``crossings``: the configuration named ``reg_req`` as the synchronized
input, but the design registers the request in ``reg_clk`` first, and the
held address, data and read data had no entry. The register port's
crossings are now listed by scheme (synchronizer, qualified, and the scan
chain's tail as static in functional mode); the check then passed.

``electrical``: three repair buffers drove more than 300 fF on the
sign-off's wires, and the stitch had joined ``scan_in[1]`` and
``scan_in[7]`` straight to a flip-flop. ``slack``: six setup endpoints at
the slow corner missed by up to 0.229 ns, on the sequencer's flush select
into the egress push data, where a ``sg13g2_nand4_1`` drove 108 fF with a
1.94 ns slew; the flow's own extraction had read +0.22 ns there, because
sign-off's slow corner takes the maximum wire parasitics. Hold missed by
0.017 ns from ``scan_in[7]``, and by 1.785 ns at ``scan_out[4]`` in shift
mode, where chain 4 ends on the ``reg_clk`` flip-flops whose clock arrives
about 2 ns before the core clock's mean, from which the shift budgets count.

All of these are repaired by the two ECO stages on the routed database
(commit 97e60ab): ``flow/route_eco.tcl`` buffers the scan inputs and runs
the repair on extracted wires with a 0.3 ns setup margin, and
``flow/shift_eco.tcl`` reads the shift constraints alone, repairs hold
there, and puts the shortest delay cells on each chain output until its
hold slack is 0.7 ns on the flow's extraction. signoff-2 gives the figures
after them.

``mutants``: 25 of 30, as in runs/mutants-1.rst. ``ir``: 1.04 mV on VDD
(0.09%) and 1.23 mV on VSS (0.10%), fed over all 29 TopMetal2 pin shapes of
each net; with no package or bump model this shows little.

signoff-2: the final layout
---------------------------

``signoff run signoff/dbf.toml -j 8 --only structure,crossings,routing,antenna,corners,parasitics,slack,clocks,electrical``
on the final layout of commit 6fafbff (ECO stages, the second lockup latch
on chain 4, the full global route after repair):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   FAIL  crossings    5 of 7 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: scan_lockup_4_out (reg_clk) to scan_out[4] (clk)
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.2608 ns (at least 0), u_seq.lb_kind[1]$_DFFE_PP0P_/Q to u_reorder.lb_wdata[749]$_DFFE_PP_/D; 66 of 40663 endpoints miss, by 4.77 ns in all
   PASS  corners      12 of 12 items passed

The crossing entry for the scan chain's tail still named the flip-flop that
the new latch follows; it now names ``scan_lockup_4_out`` (a run of ``--only crossings`` then passed, 7 of 7 items). The run was
stopped by mistake before its ``routing`` and ``clocks`` lines, which were
run again on their own: ``clocks`` then passed (16 of
16 items); ``routing`` had not reported when this record was written. The router's own check found no
marker on the final layout..
Hold passes in both modes at every corner, the chain outputs included, and
so do slew, load and the port buffers. Setup misses at the slow corner on the
line-buffer write data: a ``sg13g2_a22oi_1`` drives 109 fF with a 1.43 ns
slew and a ``sg13g2_buf_1`` 146 fF. The flow's own extraction read +0.37 ns
there after repair with a 0.3 ns margin, so the gap to sign-off's maximum
wire parasitics is about 0.6 ns on these long nets. The next step is to
repair against sign-off's view: extraction with the maximum-parasitics rules
in the ECO stage, or the router's sign-off aim, and a margin taken from this
gap. It stays in the pending list.

Not judged on the final layout: equivalence and rtl by the sign-off (the
team's own proof of the routed netlist is in the README), the function
checks (unchanged RTL), power and drop, and DRC and LVS.
