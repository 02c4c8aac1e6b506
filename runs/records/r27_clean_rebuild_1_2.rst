..
   ===========================================================================
   r27_clean_rebuild_1_2.rst : clean rebuild of release 1.2
   ===========================================================================

=============================================
R27 Clean rebuild of release 1.2
=============================================

``make signoff`` was run at commit d1d831a in a fresh clone with an
empty build folder and an empty HOME, laid beside the folder that holds the
locked limits, as the checkout is, so that every sign-off run compared the
lock. The environment held only PATH, HOME, TERM and the flow's path. The
run synthesized the grade's top at 833 ps, laid out both levels in
``build/flow_1200``, checked the floorplan and the drop-in, wrote the views
of both levels, ran the sign-off command on ``igu_slice-1200`` and
``igu_top-1200`` with ``--record``, traced the chain maps and ran the
project's own checks at 833 ps. Every step up to the sign-off passed in 17
minutes, and the slice's whole run ended in SIGNOFF PASS. The top's whole
run ended in SIGNOFF FAIL after 134 minutes, on its power and levels checks,
which ended in error for the reason given below. The script then wrote and
checked the views and ran the own checks on the sign-off's parasitics, and
every one passed; ``make signoff`` ended after 170 minutes with the top's
sign-off as its one failed step.

A first attempt at commit 75f0aca stopped after its layout steps: under
``GRADE=1200`` the make rule of release 1.1's slice netlist inherited the
grade's period and synthesized the slice again at 833 ps, whose routed
layout held 54.5% of its core and failed the layout figures. Commit d1d831a
clears the period in the earlier releases' synthesis rules, and the rebuild
was started again from an empty clone.

Rebuild against the build of record R26
=======================================

The rebuild is the same, file for file, as the build that record R26 read.

.. code-block:: text

   eco/synth/igu_slice/synth.v      d030d2a34d18c96d492c7be5015f844c   release 1.1's, R26 and rebuild
   flow_1200/igu_slice/final.def    1933af382e033b0b482b643c4ca2431b   R26 and rebuild
   flow_1200/igu_slice/final.gds    c3cd33c5e2c62c3476026d19f9b5eff0   R26 and rebuild
   flow_1200/igu_top/final.def      a8c093b551ff25a0e8e9d85d00885208   R26 and rebuild
   flow_1200/igu_top/final.gds      7cfa8dbdd063930a9a2d64a92689ac06   R26 and rebuild
   views_1200/igu_top/igu_top.lef   sha256 2d26f9f3...c35e             release 1.1's abstract

Steps
=====

The steps of the rebuild are given in the following table with the time
at which each ended.

=================== ========= =================================================
Step                Ended     Result
=================== ========= =================================================
eco_source          02:58:49  pass
grade_synth         02:59:02  pass
slice_layout        03:00:06  pass
top_layout          03:13:25  pass
floorplan           03:13:26  pass
dropin_grid         03:13:39  pass, 2,067 pins, 181.818 x 590.22 um
views_files         03:15:10  pass
dropin_views        03:15:11  pass, the routed top's abstract
chain_maps          03:15:14  pass
scan_shift_sim      03:15:33  pass, 4 of 4 and 36 of 36 chains
mbist_netlist_sim   03:15:49  pass, 24 of 24, macro 13 named
four_state_sim      03:16:11  pass, 0 unknown in 639,876 samples
layout_figures      03:16:26  pass, 3 of 3
slice_signoff       03:55     SIGNOFF PASS, 28 passed
top_signoff         05:29:51  SIGNOFF FAIL, 25 passed; power and
                              levels in error, IR and goals open
views               05:30:00  pass, views check 637 and 2,065 pins
own checks          05:51     pass: skew, flat timing, port margins,
                              ir_spread
=================== ========= =================================================

Sign-off
========

The slice's whole run (``igu_slice-1200``, with ``--record``) ends in
SIGNOFF PASS with 28 checks passed and compared the lock. Its figures at
833 ps are given in the following table against release 1.1's slice
(record R24).

================================= ================ ================
Figure                            Release 1.1      Release 1.2
================================= ================ ================
Period                            0.909 ns         0.833 ns
Setup / hold slack                +35.7 / +11.4 ps +27.6 / +9.1 ps
Port registers from the mean      12.0 ps          10.6 ps
Utilization                       54.3%            54.1%
Cell area                         2,962 um2        2,943.8 um2
Power at the workload             33.4 mW          35.8 mW
Static drop, sign-off (2.0 mW)    0.67% / 0.71%    0.71% / 0.76%
Mutants, all and control          29/30, 19/20     29/30, 19/20
Lines and branches                99.4%, 99.3%     99.4%, 99.3%
Throughput, conflict-free, random 8.00, 7.39       8.00, 7.39
================================= ================ ================

The top's whole run (``igu_top-1200``) started beside the slice's, as the
script then ran them. Its power check read the slice's report 33 minutes
(1,976 s) in, before the slice's run (about 40 minutes) had written it, and
ended in error; its IR check, which needs the same power, ended open on its
listed row with the same error.

.. code-block:: text

   ERROR power        0 of 1 items passed, 1976 s
           error run: macro.report: there is no file build/signoff/igu_slice-1200/report.json

Its levels check, which reads the same report, ended in error as well.
Every other check passed, 25 in all:

.. code-block:: text

   SIGNOFF FAIL igu_top-1200 (not signed off): 25 passed; failed: power, levels; open: ir, goals
   PASS  slack        84 of 84 items passed       setup +4.97 ps (func, SS), hold +7.30 ps (FF)
   PASS  clocks       44 of 44 items passed       port registers within 25.6 ps of the mean
   PASS  exceptions, constrained (33), sdc (39), crossings (11), electrical (25), corners (17)
   PASS  bench (16), coverage (99.5% lines, 97.5% branches), gatesim (24), mutants (100%, 100%)
   PASS  equiv, rtl, lvs, drc, routing, grid, macros, parasitics, placement, structure, size
   OPEN  goals        5 of 6 items passed         bench_max_rsp_skid_stay: no figure (listed)

Its mutants file counts 27 caught and 3 hung of the 30 drawn, 19 caught and
1 hung of the control draw's 20, and one more proved equivalent. The bench's
runs give 8.00 elements a cycle conflict-free, 7.39 on random indices, and a
longest wait at the bank pins of 9 cycles. The goal period_ns of at most
0.8334 passed in both runs. ``checks/signoff.sh``
now starts the top's run after the slice's has ended (commit aa09c1a).

Its power and IR checks were run again with ``--only power,ir,goals`` once
the slice's report stood, in 26 minutes: power passed (4 of 4, 329.62 mW,
each slice counted with the 35.79 mW of its own run), and IR stayed open on
its listed row, 3.99% VDD and 3.17% VSS at the slices' single nodes (the
check's fault of records R18 and R24). The goals check of that partial run
found none of the bench's figures, since its bench did not run.

.. code-block:: text

   PASS  power        4 of 4 items passed, 735 s
   OPEN  ir           0 of 2 items passed, 1536 s
         fail drop/VDD: 3.9929 % (at most 1.6), 27.9 mV at u_slice_7 (116.508, 30.129) [open: tool: ...]
         fail drop/VSS: 3.1691 % (at most 1.6), 22.2 mV at u_slice_6 (116.508, 101.553) [open: tool: ...]

Own checks
==========

The checks that read the layouts and netlists ran beside the slice's
sign-off and passed, at 833 ps where a period applies.

.. code-block:: text

   scan_shift_sim PASS: igu_slice 4/4 chains shifted, length 1097-1097, lockups 0, capture 44 of 54
     gates closed, 10 open; igu_top 36/36 chains shifted, length 1097-2731, lockups 4, capture 777 of
     859 gates closed, 82 open
   mbist_netlist_sim PASS: pass case 24/24 macros reported, failing none, DONE after 2590 cycles;
     fault case macro 13 bit 17 stuck at 0, failing 13 (slice 4 even reorder); bench run
     +test=bist +macro_fault=2,13,21 BENCH PASS
   four_state_sim PASS: workload 171771 samples, 0 unknown; reset_min 468105 samples, 0 unknown
     (period 0.833 ns)
   slvt_share: PASS, slice 2.9%, top 19.2%, whole with 8 slices 8.2%, limit 32%
   slice_utilization: PASS, 54.1% of the 7056.1 um2 core, limits 50.0% to 54.5%
   chain_balance: PASS, slice {1097 1097 1097 1097} 0.00%, top {2729 2730 2730 2730} 0.03%

The checks that read the sign-off's netlists and parasitics (flat timing,
clock skew across the levels, port margins and ir_spread) follow the top's
run in the script, and all four passed in this rebuild, with the same
figures as on the build of record R26:

.. code-block:: text

   flat_timing: PASS, worst setup +3.2 ps (func, slow), worst hold +7.2 ps (capture, fast),
     8 of 8 sessions read, clocks propagated
   clock_skew_levels: PASS, core_clk slow 19.7 ps (bar 41.7, 0 of 7647 over), fast 23.0 ps
   port_margins: PASS, every interface timed in every mode and corner with positive slack
     (bank max in +3.2 ps, bank min in +7.2 ps, index max in +10.2 ps)
   ir_spread: PASS, VDD 1.44%, VSS 1.24%, limit 1.6%, slices at 36.325 mW (3 macros at 2.18 mW)
   ir_spread: slice VDD 0.72%, VSS 0.77% (sign-off 0.71%, 0.76% times 1.0151), limit 0.8%;
     both levels at 1.25 times VDD 2.71%, VSS 2.52%, limit 3%

CI ran at commit d1d831a in a fresh clone with an empty HOME: 20 steps
passed, none failed, in 38 minutes on the machine loaded by this rebuild
(release 1.1's CI: 24 minutes).

Release 1.1 at the head
=======================

``make release-1.1`` was run at commit d9da683 in a fresh clone with an
empty build and HOME. It rebuilt release 1.0's levels and slice views, the
patched copy, its synthesis, the ECO top and the views, in 21 minutes, and
both sum checks passed.

.. code-block:: text

   release_1_0: PASS, 24 files equal the recorded ones
   release_1_1: PASS, 39 files equal the recorded ones

Not run
=======

``make signoff`` ended after 170 minutes with one failed step, the top's
sign-off (``signoff: 1 failed: top_signoff``); every other step passed. A
clean rebuild with the fixed script is to run again, and release 1.2 is not marked until its whole
runs end in SIGNOFF PASS, or OPEN with only the IR row and the skid-stay
row. ``signoff run --release`` was not run on the grade.
