..
   ===========================================================================
   r30_rebuild_1_2_repaired.rst : release 1.2 with its port repairs, rebuilt
   ===========================================================================

======================================================
R30 Clean rebuild of release 1.2 with its port repairs
======================================================

``make signoff`` ran at commit ``ff3bfad`` on a new machine, in a checkout
laid anew and with an empty build folder (HOME was not emptied). It built
release 1.2 with the port repairs from the committed files alone: the
patched sources, both levels at 833 ps, the ECO stage of record R29 with
its four cell swaps and its capture-mode hold buffers, the views, both
whole sign-off runs with ``--record``, and the project's own checks. Every
step passed, in 167 minutes (00:21 to 03:08). The top's whole run ends in
**SIGNOFF OPEN** with its two listed rows alone (the IR check's fault and
the skid-stay goal), and the slice's in **SIGNOFF PASS**.

Steps
=====

================== =========== ===================================================
Step               Minutes     Result
================== =========== ===================================================
eco_source,        0.2         patched copy; slice on release 1.1's netlist, top
grade_synth                    45,037 cells synthesized at 833 ps
slice_layout       0.8         slice to GDS and views
top_layout         12.4        top to GDS, ECO stage included
reset_assertion    0.2         PASS, 1,209 and 217 register pins, 0 others
floorplan,         0.4         PASS
dropin_grid
views_files,       1.3         views written, manifests name ``ff3bfad``; drop-in
dropin_views                   check PASS on the routed top's abstract
slice_signoff      25.3        SIGNOFF PASS, 28 passed (four jobs, beside the next
                               four steps)
chain_maps and     0.8         chain maps equal to the committed ones; scan, BIST,
netlist checks                 four-state and layout figures PASS
top_signoff        111.7       SIGNOFF OPEN, 27 passed; open ir and goals (eight
                               jobs)
views              0.1         PASS, 637 slice and 2,065 top pins alike
flat, skew, port   14.8        PASS, side by side
margins, ir_spread
================== =========== ===================================================

The ECO stage's log shows the swaps and buffers of record R29:

.. code-block:: text

   9_eco: clkbuf_leaf_16_core_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R
   9_eco: clkbuf_leaf_22_csr_clk BUFx4_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL
   9_eco: hold19677 BUFx4_ASAP7_75t_R -> BUFx4_ASAP7_75t_L
   9_eco: hold63884 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
   9_eco: 6 hold cells added, 18 nets routed again

The top's final DEF has SHA-256 ``604f7185fe218c81...``. No committed
file changed in the rebuild except ``runs/signoff.csv``, whose slice rows
are unchanged. The picture was drawn again from this layout afterwards
(``make GRADE=1200 pictures``).

Sign-off
========

.. code-block:: text

   SIGNOFF PASS igu_slice-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  slack        84 of 84 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.997 % (at most 1.6), 28 mV at u_slice_7 (116.508, 30.129) [open: tool: ...]
         fail drop/VSS: 3.1724 % (at most 1.6), 22.2 mV at u_slice_6 (116.508, 101.553) [open: tool: ...]
   PASS  clocks       44 of 44 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        5 of 6 items passed
   SIGNOFF OPEN igu_top-1200 (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures against its first whole run in record R29, on the layout
before the four swaps, are given in the following table.

=============================================== ==================== ====================
Figure                                          R29, first run       R30
=============================================== ==================== ====================
Setup slack, every mode, SS                     +5.3 ps              +0.4 ps
Hold slack, every mode and corner               +4.1 ps              +1.5 ps (func, SS)
Port registers from the mean arrival, SS        41.9 ps (3 over)     34.3 ps
Clock-pin slew at TT                            84.1 ps (6 over)     52.9 ps
Static drop, sign-off check (open row)          4.00% / 3.17%        4.00% / 3.17%
Power at the workload, macros at 2.0 mW         340.3 mW             340.3 mW
Standard-cell area                              12,039.7 um2         12,039.8 um2
Bench, coverage (lines, branches)               16 of 16, 99.6%,     16 of 16, 99.6%,
                                                97.7%                97.7%
Mutants, all and control                        30 of 30, 20 of 20   30 of 30, 20 of 20
Gate-level runs                                 24 of 24             24 of 24
=============================================== ==================== ====================

Both worst ends are bank inputs of the response crossbar:

.. code-block:: text

   setup/func/SS: 0.000433 ns (at least 0), bank_rsp_data[313] to u_rsp_xbar.gen_store[4].gen_skid[1].data_q[57]$_DFF_P_/D
   hold/func/SS: 0.001489 ns (at least 0), bank_rsp_data[227] to u_rsp_xbar.gen_store[3].kept_data[35]$_DFF_P_/D
   hold/func/FF: 0.002058 ns (at least 0), bank_req_ready[3] to u_req_xbar.port_valid_q[3]$_SDFFE_PP0P_/D

The setup path is the input buffer and six hold buffers. Its input budget
counts from the clock of a port register, which the report gives as
``u_rsp_xbar.gen_store[3].kept_data[36]`` at 609.6 ps at SS. The flow's
own reading of the layout is +6.8 ps setup and +3.8 ps hold, and sign-off
reads the bank inputs lower, as record R29 found for one end (8.6 ps).
These are the thinnest sign-off margins of any release, and the
documents list them.

Own checks
==========

.. code-block:: text

   clock_skew_levels: PASS, boundary registers from the mean: core_clk slow 35.1 ps (bar 41.7, 0 of 7647 over), core_clk fast 31.6 ps (bar 41.7, 0 of 7647 over), slice means -26.3 to +18.1 ps from the top's, clocks propagated
   flat_timing: PASS, worst setup +10.8 ps (func, slow), worst hold +1.4 ps (capture, fast), 8 of 8 sessions read, clocks propagated
   port_margins: PASS, every interface timed in every mode and corner with positive slack
   ir_spread: PASS, VDD 1.49% (10.42 mV at u_rsp_xbar.gen_store\[1\].gen_skid\[0\].u_gate.u_icg_copy2), VSS 1.13% (7.92 mV at u_rsp_xbar.gen_store\[6\].gen_skid\[1\].u_gate.u_icg_copy1), limit 1.6%, slices 0.83 to 1.44 %, top cells 63.3 mW at the workload's activity, slices at 36.357 mW (3 macros at 2.18 mW)
   ir_spread: slice VDD 0.72%, VSS 0.77% (sign-off 0.71%, 0.76% times 1.0151), limit 0.8%; both levels at 1.25 times VDD 2.77%, VSS 2.38%, limit 3%
   scan_shift_sim PASS: ... igu_top 36/36 chains shifted, length 1097-3487, lockups 4, capture 622 of 827 gates closed, 205 open
   mbist_netlist_sim PASS: pass case 24/24 macros reported, failing none, DONE after 2590 cycles; fault case macro 13 bit 17 stuck at 0, failing 13 (slice 4 even reorder)
   four_state_sim PASS: workload 171153 samples, 0 unknown; reset_min 477177 samples, 0 unknown
   slvt_share: PASS, SLVT over standard cells (fill, taps and decaps left out): slice 2.9%, top 20.0%, whole with 8 slices 9.3%, limit 32% (final)
   views_check: PASS, 637 slice and 2065 top pins alike in LEF, netlists and Liberty at 3 corners; the slice's views are those that the top's flow and sign-off read

Release bars
============

After the rebuild, both levels ran again with the release bars
(``--release``, each with its own ``--out``), the slice with four jobs and
the top with eight, side by side:

.. code-block:: text

   SIGNOFF PASS igu_slice-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL igu_top-1200 (not signed off): 28 passed; failed: ir, goals; not applicable: frozen, antenna, rebuilt, faults

The top fails on its two listed rows alone, as release 1.1's top did
(record R24); its record check compares the whole run's figures (21 of
21), and its slack and clocks checks read as in the whole run. The top's
run took 132 minutes.

Not run
=======

- A fresh ``git clone``: the checkout was laid anew by the machine's set-up,
  not cloned by this run, and HOME held the set-up's files.
- The top's abstract is the routed top's, held to release 1.1's by the
  drop-in check; the views' manifests name ``ff3bfad``, which has no local
  change.
