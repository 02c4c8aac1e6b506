..
   ===========================================================================
   r29_top_closure.rst : the repaired top laid out again at 833 ps
   ===========================================================================

===============================================
R29 The repaired top laid out again at 833 ps
===============================================

Record R28 left release 1.2's repaired top 21.4 ps short of setup at
833 ps. Its routed capture-mode round took setup on the bank inputs from
-2.6 ps to -159.3 ps while it mended hold in that mode, and the last
functional round won back only part of it. This record finds the cause,
changes the grade's routed stage and ECO stage, and lays the top out once
more from the unchanged netlist of commit 46f512f's sources. Setup and hold
are then met at sign-off, and the whole run fails only its clocks check, by
small margins on two items, which an ECO of four cell swaps then mends. The
whole run of that layout, in the clean rebuild of record R30, ends in
SIGNOFF OPEN on the two listed rows alone. The slice is
unchanged (record R26's layout, whose whole run passed in record R28).

Cause
=====

The cause was found on the routed layout after the first functional
rounds, in scratch sessions with the grade's flow of commit ``f2ea83c``.
Each row of the following table starts from that layout, runs one
capture-mode round as given, and times the functional mode on a full
extraction.

================================================ ==================== =========================
Capture-mode round                               Cells added          Functional setup after
================================================ ==================== =========================
None (the layout as it stands)                                        +0.9 ps
As in the flow: slew, load and hold at 8 ps      161 buffers for slew, -161.3 ps
                                                 1,665 hold buffers
The same with the whole layout priced exactly    1,702 hold buffers   -161.3 ps
Slew and load alone                              161 buffers          +0.9 ps
================================================ ==================== =========================

The hold pass found 21 ends short of hold. Only four missed it, all copies
of the descriptor registers taken from the register domain, which capture
mode clocks through the core clock's bypass (worst -8.8 ps at
``cfg_elem_base_q[159]``). It nevertheless added 1,665 buffers and resized
801 cells, and the new worst functional path ran into an end whose hold
had read +14.0 ps in both modes before the round:

.. code-block:: text

   Startpoint: bank_rsp_tag[64] (input port clocked by core_clk)
   Endpoint: u_rsp_xbar.gen_store[5].kept_slice[0]$_DFF_P_
     33.7 1389.5 ^ hold70620/Y (BUFx2_ASAP7_75t_R)
     33.2 1422.7 ^ hold70621/Y (BUFx4_ASAP7_75t_R)
     34.2 1456.9 ^ hold70622/Y (BUFx4_ASAP7_75t_R)
   -161.3   slack (VIOLATED)

In capture mode the core clock's period is 10 ns, so no setup check bounds
what that pass adds, and it padded the bank inputs, the paths with the
narrowest window. With 564 ps of clock insertion at SS and 5% derates on
both sides, about 56 ps of each bank input's budget goes to derates, so an
input path must take at least about 70 ps and at most about 230 ps. A hold
margin of 8 ps at each stage spent that window too: attempt 12 below
carried seven hold buffers on ``bank_req_ready[3]`` into ``fill_q[3][3]``.

A second, smaller fault: the routed stage read its constraints before any
wire was extracted, so the port budgets counted from a register picked
without wires. On the same layout the routed repair read -3.0 ps where a
reading on the extraction read +0.9 ps.

Attempts
========

Attempts 12 to 21 follow R28's eleven, on the same netlist. Figures are
the functional mode's on the final extraction, read as sign-off reads
them (constraints read after the parasitics), setup at SS and hold at both
corners.

======= =============================================== ============ =====================
Attempt Flow                                            Setup        Hold
======= =============================================== ============ =====================
12      Capture-mode slew repair at placement, tree and -76.0 ps     +8.2 ps
        global route as well
13      Attempt 10 with a routed hold margin of 3 ps    -13.9 ps     +8.0 ps
14      Attempt 12 with the same                        -48.2 ps     +7.8 ps
15      Hold margin of 3 ps at every stage              -7.7 ps      +3.2 ps
16      Attempt 12 with the same                        -3.2 ps      +4.9 ps
17      Attempt 10, each routed mode read on a full     -25.4 ps     +9.0 ps
        extraction
18      Attempt 15 with the same                        -11.5 ps     +4.4 ps
19      Attempt 16 with the same                        -6.5 ps      +4.9 ps
20      Attempt 18, the capture-mode round without its  **+6.8 ps**  **+3.8 ps**, +3.8 ps
        hold pass, and delay buffers at the few         TNS 0        in capture mode
        capture-mode ends short of 3 ps (kept)
21      Attempt 19 with the same                        -3.5 ps      +3.3 ps
======= =============================================== ============ =====================

Every attempt's capture-mode round still sets the scan enable's slew, so
no mode has a slew or load miss. Attempt 12's early capture-mode repair
did not pay, and it is not in the flow.

Fix
===

The grade's settings (commit ``4c048f3``, with the router hook's option in
``53f611f``):

- ``routed_capture_skip_hold``: the routed capture-mode round repairs slew
  and load alone.
- ``eco_capture_hold_margin`` of 3 ps: the ECO stage times capture mode on
  its full extraction and puts a delay buffer in front of each end short
  of the margin, up to three deep. On attempt 20 it added six, all at the
  descriptor copies' inputs, whose functional paths run from the register
  domain at half rate:

.. code-block:: text

   9_eco: capture hold cfg_elem_base_q[266]$_DFFE_PP_/D -9.3 ps, capture_hold64980 added
   9_eco: capture hold cfg_elem_base_q[103]$_DFFE_PP_/D -7.9 ps, capture_hold64981 added
   9_eco: capture hold cfg_elem_base_q[106]$_DFFE_PP_/D -4.0 ps, capture_hold64982 added
   9_eco: capture hold cfg_elem_base_q[108]$_DFFE_PP_/D -3.6 ps, capture_hold64983 added
   9_eco: capture hold cfg_idx_count_q[71]$_DFFE_PP_/D +2.0 ps, capture_hold64984 added
   9_eco: capture hold cfg_elem_base_q[266]$_DFFE_PP_/D +2.0 ps, capture_hold64985 added
   9_eco: 6 hold cells added, 11 nets routed again

- ``routed_reference_extracted``: each mode of the routed stage is read on
  a full extraction.
- Hold margins of 3 ps in place of 8 at the tree, global route and routed
  stages. Sign-off has read hold above the flow's routed figure on this
  grade (+7.3 against +4.8 ps, records R26 and R27).

Every new setting defaults to release 1.0's and 1.1's values, so their
flows are unchanged. The layout of attempt 20 is the build's. Its stages up
to detailed placement are R28's, and the tree and global route stages were
run once with the grade's settings.

Sign-off
========

The top's whole run (``igu_top-1200``, ``--record``, eight jobs, 134
minutes) on attempt 20's layout, with the sources of commit ``804ee40``
and the flow of ``4c048f3``, ends in **SIGNOFF FAIL** on one check. Setup,
hold, slew, routing, LVS and DRC pass in every mode and corner, and the
two open items are the listed rows (the IR check's fault and the skid-stay
goal):

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   OPEN  ir           0 of 2 items passed
   FAIL  clocks       38 of 44 items passed
         fail port_skew/func/SS/core_clk: 0.041914 ns (at most 0.04165), u_rsp_xbar.gen_store[7].kept_data[56]$_DFF_P_/CLK at 0.5261, mean 0.568; 3 of 3175 port registers over
         fail slew/func/TT: 84.122 ps (at most 60), u_csr.start_q[3]$_SDFF_PP0_/CLK; 6 of 14058 pins over
   OPEN  goals        5 of 6 items passed
   SIGNOFF FAIL igu_top-1200 (not signed off): 26 passed; failed: clocks; open: ir, goals

The figures are given in the following table against the grade's top
before the repairs.

=============================================== ================ ================
Figure                                          R27 (no repairs) R29
=============================================== ================ ================
Setup slack, every mode, SS                     +5.0 ps          +5.3 ps
Hold slack, every mode and corner               +7.3 ps          +4.1 ps (FF)
Standard-cell area                              9,794.7 um2      12,039.7 um2
Cells after synthesis                           32,417           45,029
Power at the workload, macros at 2.0 mW         329.6 mW         340.3 mW
Static drop, sign-off check (open row)          3.99% / 3.17%    4.00% / 3.17%
Coverage, lines and branches                    99.5%, 97.5%     99.6%, 97.7%
Random throughput, bench                        7.39             7.40
=============================================== ================ ================

The clocks check fails on two items, both on the clock tree:

- Port skew: three registers of one clock gate copy
  (``u_rsp_xbar.gen_store[7].u_kept_gate.u_icg_copy2``, 20 registers that
  capture bank port 7's response data) arrive 41.7 to 41.9 ps before the
  mean of 568.0 ps at SS, against a bar of 41.65 ps (5% of the period), so
  by 0.06 to 0.26 ps. The whole copy arrives at 526.1 to 527.0 ps.
- Clock-pin slew at TT: the register clock's leaf ``clknet_leaf_22_csr_clk``
  (a BUFx4 driving ``u_csr.arready_q``, ``u_csr.start_q[3]`` to ``[7]``
  and the forwarded clock's driver ``csr_clk_out`` at the north edge) gives
  77 to 84 ps at its six registers, against 60 ps. The forwarded clock's
  long wire to its port hangs on this leaf.

A scratch session on the routed layout tried cell swaps. The copy's gate
in RVT (``ICGx5p33DC_ASAP7_75t_R``) moves its registers 8 ps later, but
setup falls to -6.3 ps, since the gate's enable then has less time. Its
only feeding leaf (``clkbuf_leaf_16_core_clk``, a BUFx8 with the gate as
its one load) in RVT moves them 7.6 ps later with setup and hold
unchanged. The register-clock leaf as a BUFx4f in SLVT, on the same site,
still gives 72 ps; as a BUFx8 it gives 36 to 47 ps, on a larger site.

ECO on the routed top
=====================

The ECO stage takes both swaps from the grade's ``eco_clock_cells``
(commit ``17938e6``). It lets only those two cells move, and routes their
nets again with those of the capture-mode hold buffers (15 nets). On the
flow's final extraction, setup stays +6.8 ps and hold +3.8 ps, with no
slew or load miss and no route marker. The copy's registers then arrive
32.3 ps before the mean, and the register clock's worst clock pin reads
51.6 ps at TT (``u_csr.start_q[3]``, 82.0 ps before). The views, the
drop-in check, the chain map (unchanged) and the netlist checks were run
again on the ECO's layout, and all pass.

A whole run on the layout with the clock swaps failed its slack check on
one end and was stopped after it:

.. code-block:: text

   fail setup/func/SS: -0.00087 ns (at least 0), bank_rsp_tag[73] to u_rsp_xbar.gen_store[6].gen_skid[1].slot_q[7]$_DFF_P_/D; 1 of 32068 endpoints miss, by 0.00087 ns in all

The path is the input buffer and six hold buffers, and the end has 39.5 ps
of hold in hand on the flow's reading, where its setup reads +7.7 ps. The
run's reference register for the port budgets had moved to one 2 ps later
than before the swaps, and its extraction prices the slow corner with the
maximum RC, so its reading of this end is 8.6 ps below the flow's. Two of
the hold buffers (``hold19677`` and ``hold63884``) take their LVT twins on
the same sites (commit ``f28a57f``): the end's setup reads +25.9 ps and its
hold +34.7 ps, and the layout's worst setup and hold are unchanged (+6.8
and +3.8 ps, 18 nets routed again).

A third whole run, on the layout after all four swaps, was cut off by a
stop of the machine. The clean rebuild of record R30 ran the whole run of
that layout to its end: SIGNOFF OPEN with 27 checks passed, the clocks
check among them (port registers within 34.3 ps of the mean, clock-pin
slew 52.9 ps at TT), and setup +0.4 ps and hold +1.5 ps.

Bench case for top mutant 29
============================

R28's function checks left top mutant 29 (``start_prev_q[4]`` read
inverted) alive. With it, slice 4's start edge fires at the second core
cycle of the START pulse, so a pulse that the core domain samples once is
lost. Case B of the ``csr_reset`` run, a register reset 0 to 3 core cycles
after the edge that decided START, ran on slices 0 to 3 alone, one slice for
each delay. It now runs on every slice at every delay (commit ``804ee40``,
32 trials in the same run). A hand-made copy of the mutant fails it at
delays 0 and 1, with the repaired RTL passing all twelve runs (26.6 s):

.. code-block:: text

   [cycle 7330] CHECK FAILED: register reset 0 core cycles after the edge that decided slice 4's START: STATUS 010 with no index read, so the stream never started or ran from the reset descriptor

Release 1.1's RTL still fails the case at delays 0 and 1 on every slice.
The copy was built at -O0 only.

Own checks on the new layout
============================

The project's checks ran on attempt 20's routed netlists and database,
with the chain map traced again and committed:

.. code-block:: text

   reset_assertion: u_core_rst_sync: 1209 register pins reached, 1209 cleared by the reset or allowed, 0 others
   reset_assertion: u_csr_rst_sync: 217 register pins reached, 217 cleared by the reset or allowed, 0 others
   reset_assertion: PASS
   scan_shift_sim PASS: ... igu_top 36/36 chains shifted, length 1097-3487, lockups 4, capture 622 of 827 gates closed, 205 open
   mbist_netlist_sim PASS: pass case 24/24 macros reported, failing none, DONE after 2590 cycles; fault case macro 13 bit 17 stuck at 0, failing 13 (slice 4 even reorder)
   four_state_sim PASS: workload 171153 samples, 0 unknown; reset_min 477177 samples, 0 unknown
   dropin_lef: PASS, 2067 pins, outline 181.818 x 590.22 um

The project's checks that read the sign-off's netlists and parasitics ran
beside the whole run:

.. code-block:: text

   clock_skew_levels: PASS, boundary registers from the mean: core_clk slow 35.1 ps (bar 41.7, 0 of 7647 over), core_clk fast 31.6 ps (bar 41.7, 0 of 7647 over), slice means -26.3 to +18.1 ps from the top's, clocks propagated
   flat_timing: PASS, worst setup +9.5 ps (func, slow), worst hold +1.4 ps (capture, fast), 8 of 8 sessions read, clocks propagated
   port_margins: PASS, every interface timed in every mode and corner with positive slack
   ir_spread: PASS, VDD 1.49% (10.42 mV at u_rsp_xbar.gen_store\[1\].gen_skid\[0\].u_gate.u_icg_copy2), VSS 1.13% (7.92 mV at u_rsp_xbar.gen_store\[6\].gen_skid\[1\].u_gate.u_icg_copy1), limit 1.6%, slices 0.83 to 1.44 %, top cells 63.3 mW at the workload's activity, slices at 36.357 mW (3 macros at 2.18 mW)
   ir_spread: slice VDD 0.72%, VSS 0.77% (sign-off 0.71%, 0.76% times 1.0151), limit 0.8%; both levels at 1.25 times VDD 2.77%, VSS 2.38%, limit 3%
   slvt_share: PASS, SLVT over standard cells (fill, taps and decaps left out): slice 2.9%, top 20.0%, whole with 8 slices 9.3%, limit 32% (final)
   chain_balance: PASS, flops a chain: slice {1097 1097 1097 1097} 0.00% from the mean, top {3486 3486 3486 3486} 0.00% from the mean, limit 5% (final)

The flat hold figure (+1.4 ps, capture mode, fast corner) is the thinnest
margin of the layout; the top alone reads +4.1 ps at sign-off. The views
were written (``make GRADE=1200 views-files``) before any tracked file,
and the top's abstract passed the drop-in check against release 1.1's.

A fresh clone of commit ``9c04e59`` rebuilt both levels' layouts with
``make GRADE=1200 slice-final slice-views top-final`` in 20 minutes, and
its slice DEF, GDS and slow Liberty and the top's DEF and netlist at every
stage from the tree on equal the build's (final DEF ``9b158441...``).

Not run
=======

- The views check (``make GRADE=1200 views``) against the top's sign-off,
  and a clean rebuild with ``make signoff``: both ran in record R30.
- The slice's whole run again: its RTL and layout are unchanged since its
  pass in record R28. Its function checks with the new bench case
  (``--only lock,design,bench,coverage,mutants``) pass: bench 15 of 15
  items, coverage 99.4% and 99.3%, mutants 29 of 30 and 19 of 20.
- The mutant copy of the new case was built at -O0 only; the sign-off's
  own mutant run on the top caught mutant 29 with ``csr_reset``.
