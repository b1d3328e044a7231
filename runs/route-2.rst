route-2: setup at the slow corner, the clock trunk and the flow's final timing
==============================================================================

The final layout of route-1 (commit 6fafbff) missed setup at sign-off's slow
corner, while the flow had read +0.37 ns there. This record covers the cause,
the flow changes of commit 7359e89 and the runs that chose between them. Every
run below is ``make route final final-timing`` from the same synthesized
netlist, at six threads; sign-off figures are from ``signoff run --only
slack,clocks`` on that run's final DEF.

Cause
-----

Sign-off extracts the routed layout once with the kit's rules, then reads the
capacitance 12% higher at the slow corner and 12% lower at the fast one (the
SPEF files differ only in ``*C_UNIT``: 1.12, 1 and 0.88 pF). The flow
extracted with the same rules but handed the nominal result to both corners,
and the route ECO repaired setup on it with a 0.3 ns margin. On long nets
behind weak cells that was not enough. signoff-2's worst path:

.. code-block:: text

     Cap      Slew     Delay      Time   Description
   109.1831  1.4309   1.2504    6.4430 ^ _153091_/Y (sg13g2_a22oi_1)
   146.4926  0.9268   1.0497    7.4928 ^ rebuffer34011/X (sg13g2_buf_1)
   190.3739  0.6087   0.5373    8.4865 ^ rebuffer34975/Y (sg13g2_inv_2)
   213.6623  0.6662   0.8632    9.3497 v rebuffer34977/Y (sg13g2_inv_2)
                                -0.2608   slack (VIOLATED)

The select of the line-buffer write assembly (``lb_assemble_bottom``, decoded
from ``u_seq.lb_kind``) fans out to 768 write-data bits across the band, and
its buffer tree had 1x cells on 100 to 210 fF of wire. Their slews of up to
1.4 ns were within the library's 2.5 ns limit, so no repair touched them.

The flow's own final report disagreed with sign-off for the same reason, and
because it timed with the layout constraints (``scan_en`` free) instead of
each mode's own.

Fixes
-----

- Wire values by corner: ``open_stage`` sets the platform's layer and wire
  values for each corner with the capacitance scaled by 1.12 (slow) and 0.88
  (fast), so placement, tree and global-route repair see each corner's wires.
- The route ECO repairs on an extraction with the slow corner's capacitance
  (a runtime copy of the rules with every capacitance scaled), and the
  shift-mode hold repair on one with the fast corner's.
- ``11_final`` writes ``dbf_final.spef`` (typical) and the slow and fast files
  as sign-off derives them. ``make final-timing`` times each mode and corner
  in a session of its own with that corner's SPEF and the mode's constraints.
- Layout keeps data slews to 0.6 ns (``flow/layout.sdc``), so that repair
  buffers long nets behind weak cells from placement on.
- Clock trunk: buffers 700 um apart instead of 350, and the trunk and the
  tree's upper nets (those that reach no register or macro) on Metal4 and
  Metal5 (``set_routing_layers -clock``). The old trunk ran on Metal2 and
  Metal3, and its seven buffers took 0.975 ns to the branch point, mostly
  their own delay. Five buffers now take 0.67 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Sign-off setup, slow
     - Hold, fast (func)
     - Clock max / skew, slow
     - Utilization, final
   * - signoff-2
     - route-1's final layout
     - 0
     - -0.261 ns, 66 endpoints
     - met
     - 3.313 / 0.635 ns
     - 
   * - A
     - all fixes above
     - 10 tracks over, pair buffer's east mouth (Metal3)
     - not routed
     - 
     - 
     - 
   * - C
     - as A, slew limit in the route ECO only
     - 0
     - +0.276 ns
     - +0.002 ns
     - 2.974 / 0.590 ns
     - 47.9%
   * - D
     - as B, slew limit 0.75 ns
     - 6 tracks over, in the band near (1,150, 1,120) um
     - not routed
     - 
     - 
     - 
   * - B (kept)
     - as A, pair-buffer channel sized for 16 more nets
     - 0
     - +0.208 ns
     - +0.029 ns
     - 2.788 / 0.478 ns
     - 50.3%

Clock figures are the latest and earliest clock arrival at any register or
SRAM clock pin of ``clk`` at the slow corner with the slow SPEF, read by
OpenSTA. Run A's overflow sat where the channel meets the blocked last 200 um
before its mouth: the repair had added 15 hold cells at the SRAM inputs (hold
is now judged on the fast corner's smaller capacitance) and 14 buffers on the
read data. The channel is now sized for 192 nets at that mouth instead of 176,
which widened it from 60.48 to 68.04 um within the same outline.

``make route`` in the project folder at six threads gave run B's layout bit
for bit (same ``10_route_eco.def``), so that layout is the one in
``build/flow`` from commit 461316a on.

Flow and sign-off
-----------------

Run B, worst 20 setup endpoints at the slow corner, sign-off against
``make final-timing`` (``11_final_func_slow.rpt``). With the layout tool's own
extraction, eighteen agreed within 21 ps and two read 80 and 122 ps kinder
in the flow (``u_seq.push0_data[77]``: +0.636 ns against +0.514 ns). Timed by
OpenROAD's timer on each SPEF, that endpoint read +0.637 ns on the flow's and
+0.514 ns on sign-off's, through different branches of the flush select, so
the two extractions differ on some nets. The final SPEF now comes from
OpenROAD's extraction of the final DEF with the kit's rules
(``flow/final_spef.tcl``), as sign-off's does, and the twenty agree within
3 ps:

.. code-block:: text

   endpoint                               sign-off   flow    diff
   u_seq.push0_data[31]$_DFFE_PP_/D         0.208   0.208  -0.000
   u_seq.push0_data[72]$_DFFE_PP_/D         0.245   0.243  -0.002
   u_seq.push1_data[72]$_DFFE_PP_/D         0.385   0.383  -0.002
   u_seq.push1_data[31]$_DFFE_PP_/D         0.421   0.420  -0.001
   u_seq.push0_data[29]$_DFFE_PP_/D         0.442   0.441  -0.001
   u_seq.push0_data[99]$_DFFE_PP_/D         0.476   0.475  -0.001
   u_seq.push0_data[58]$_DFFE_PP_/D         0.491   0.490  -0.001
   u_seq.push0_data[24]$_DFFE_PP_/D         0.500   0.499  -0.001
   u_seq.push0_data[77]$_DFFE_PP_/D         0.514   0.513  -0.001
   u_seq.push0_data[20]$_DFFE_PP_/D         0.538   0.538  -0.000
   u_seq.push1_data[29]$_DFFE_PP_/D         0.556   0.555  -0.001
   u_seq.push0_data[79]$_DFFE_PP_/D         0.569   0.568  -0.001
   u_seq.push0_data[26]$_DFFE_PP_/D         0.581   0.579  -0.002
   u_seq.push1_data[43]$_DFFE_PP_/D         0.594   0.594   0.000
   u_seq.push0_data[90]$_DFFE_PP_/D         0.599   0.597  -0.002
   u_seq.push0_data[56]$_DFFE_PP_/D         0.599   0.598  -0.001
   u_seq.push1_data[58]$_DFFE_PP_/D         0.600   0.598  -0.002
   u_seq.push0_data[121]$_DFFE_PP_/D        0.602   0.599  -0.003
   u_reorder.capture[628]$_DFFE_PP_/D       0.602   0.602   0.000
   u_seq.push1_data[24]$_DFFE_PP_/D         0.610   0.609  -0.001

Hold at the fast corner agrees on register paths. On the input paths into
the skid's clock gates (``in_valid`` to ``clockgate$_28/GATE``) the flow reads
+0.000 ns where sign-off reads +0.052 ns: the port delays count from a
reference register that each session picks at the clock's mean arrival, and
the two sessions pick different ones. The flow is the pessimistic side there.

Sign-off's worst slacks on run B:

.. code-block:: text

   func   slow   setup +0.208   hold +0.078
   func   fast   setup +2.401   hold +0.029
   func   typ    setup +1.848   hold +0.068
   shift  slow   hold +0.183
   shift  fast   hold +0.048
   FAIL  slack   39 of 40 items passed, 940 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

Not checked, or open
--------------------

- The clock figures come from one layout each. Run C, with the same trunk,
  had the capture flops of the pair buffer 0.2 ns later than run B, because
  the tree builder hung their two gates at leaf level.
- Utilization of the final layout is 50.3% in run B (48.7% placed), against
  the floorplan check's 46% +- 4. The slew limit's buffers and the repair add
  about 5% of cell area over run C.
