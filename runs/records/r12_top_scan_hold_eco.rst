..
   ===========================================================================
   r12_top_scan_hold_eco.rst : scan-input hold, port nets, slew ECO
   ===========================================================================

=====================================================
R12 Scan-input hold, held port nets and the slew ECO
=====================================================

This record follows R11, whose layout missed hold by 80.7 ps on scan_in[0]
into a BIST flop's scan input, missed setup by 3.7 ps, and had lost the port
buffers of core_rst_n and scan_in[0].

Causes and fixes
================

The functional mode holds the scan inputs at 0 by case analysis. The flow
reads the capture mode over the functional one for its second hold pass,
and cleared the case analysis on scan_en only, so the scan inputs stayed
constant and their hold paths were never repaired. The mode switch now
clears it on the scan inputs too (commit fef527c).

Repair at the tree stage had removed the buffers at core_rst_n and
scan_in[0] and hung the loads on the port nets. The nets from the ports to
their buffers are now held with dont_touch from the placement stage on.

R12's sign-off items that were run (``--only parasitics,slack,electrical,clocks,placement``,
its own out folder) passed setup and hold in every mode and corner, and
found every input port buffered. Four pins on one net still read up to
329 ps against the 320 ps slew limit. The net is an inverter's output in the
fan-out of scan_mode, which every mode holds by case analysis, so no repair
had timed its slew.

.. code-block:: text

   _32518_/Y    INVx1_ASAP7_75t_R    342.6 ps (flow extraction, case analysis lifted)
   load_slew26741/A                  329.3 ps (sign-off, SS)

A new stage on the routed database, 9_eco, extracts the top, lifts the case
analysis on the scan ports, and swaps each driver that exceeds 300 ps to its
SLVT cell of the same footprint, which needs no new routing. On R13 it
swapped that one inverter.

R12 had also caught the supply ports in the dont_touch loop, so the fillers
and the forwarded clock's driver were left off VDD and VSS (1,725,018 supply
pins, found by the new static-drop check). The loop skips supply ports now,
and 9_eco fails on any unconnected supply pin. R13 (commit 4a905fd) is R12
rebuilt from its placement stage with both fixes.

Flow figures
============

The flow's own figures at SS and FF are given below.

=============================== ============ ============ ============
Stage                           R11          R12          R13
=============================== ============ ============ ============
Global route, setup (ps)        -49.3        -110.2       -110.2
Global route, hold (ps)         +5.9         +3.8         +3.8
Final, setup (ps)               -2.5         +3.8         +3.8
Final, hold (ps)                +8.2         +10.4        +10.4
Route markers, wiring faults    0, 0         0, 0         0, 0
Unconnected supply pins         not counted  1,725,018    0
Cell area, final (um2)                                    71,271
=============================== ============ ============ ============

The global-route miss of R12 and R13 is the BIST address bus to slice 7,
across the die from the test corner; the routed repair closed it.

Whole sign-off of R13
=====================

R13 had the whole sign-off run (``signoff run signoff/igu_top.toml -j 8 --record``,
commit 4a905fd, 177 minutes), which wrote its figures to runs/signoff.csv. It
ends in SIGNOFF FAIL, with 23 checks passed. The worst slacks are given in
the following table.

============ ============= ============= ============= =============
Corner       func          shift         capture       mbist
============ ============= ============= ============= =============
SS, setup    +6.9 ps       +1,758.8 ps   +1,758.8 ps   +6.9 ps
SS, hold     +11.7 ps      +11.7 ps      +11.7 ps      +11.7 ps
FF, hold     +9.7 ps       +9.7 ps       +9.7 ps       +9.7 ps
============ ============= ============= ============= =============

The items that did not pass are the following.

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 8762 s
         fail pending/*: nothing fails under the pending row igu_top:routing: remove the row
   ERROR sdc          0 of 1 items passed, 10606 s
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   OPEN  ir           0 of 2 items passed, 7886 s
         fail drop/VDD: 3.69 % (at most 1.6), 25.8 mV at u_slice_7 (116.664, 30.129)
         fail drop/VSS: 3.1104 % (at most 1.6), 21.8 mV at u_slice_6 (116.664, 102.129)

The routing check passed its own items. Its first pass found 94 markers in
the die's westmost strip, on zero-width boxes along strip edges, and its
re-check of each strip left none, so only the pending row, written before
the run, failed. The constraint audits (sdc, exceptions, constrained and
clocks) ran over their 60-minute time-out in every mode and were not judged,
so the sign-off file now raises every time-out sixfold. Electrical, slack,
LVS, parasitics, DRC on the 228 windows drawn, power (306.3 mW), grid,
placement, crossings, gate-level runs, coverage (99.3% of lines, 97.2% of
branches), mutants (90%, control 95%) and levels pass.

Own checks on R13
=================

The project's own checks were run on R13's final netlists and layout.

=================== ==================================================================
Check               Result
=================== ==================================================================
scan_shift_sim      36 of 36 top chains and 4 of 4 slice chains shift
mbist_netlist_sim   24 of 24 macros pass; the injected fault names macro 13
four_state_sim      0 unknown control outputs after reset
layout_figures      utilization, SLVT share and chain balance met
ir_spread           VDD 1.45%, VSS 1.19% against 1.6% (typical corner); slices 0.75 to 1.31%
clock_skew_levels   boundary registers within 43.7 ps (slow) and 33.6 ps (fast) of the mean, bar 45.5 ps
flat_timing         setup +8.7 ps (func, slow), hold +8.4 ps (capture, fast), 8 of 8 sessions
=================== ==================================================================

The static-drop check draws each slice's 33.38 mW through its own supply
pins, with the bumps' feed points as sources, and takes the top's own cells
at the default activity (60.9 mW, more than the workload's), since no
activity file of the top's workload is kept. With one feed point a net it
reads 225% and fails, as it must. Slice 7 reads highest (9.2 mV on VDD),
since its south-east part lies 35 to 40 um from the nearest VDD bumps.

Clock tree
==========

The port budgets count from the mean clock arrival of all registers. On
R12's flow parasitics at SS, the port registers lie 0 to +66 ps from it, and
the 640 registers of the response stores, behind their clock gates, 50 to
66 ps late, against the 45.5 ps (5% of the period) that the clocks check
allows. The tree builder balances each clock gate as a sink and then hangs a
subtree of two or three levels below it.

Two changes to the tree stage were tried on copies of R13's placement
(run R14, not kept, the scripts restored):

- The router's tree repair after the tree, with the skew limit of 30 ps and
  judged by skew, undid its only round (skew 70.8 ps before, 68.4 after,
  setup -157 ps at that point), so the tree stood as built.
- Bypassing the buffer right below each gate whose leaves lay over 25 ps
  after the mean, with the gate sized up to ICGx4, moved 42 of 108 such
  branches earlier and 66 later, since the gate then drives the whole
  subtree. The branches over 45 ps rose from 4 to 28, and the bank response
  inputs into the store gates' enables lost up to 70 ps of setup.

A fix needs the tree built with the gated subtrees' delay known, or the
port registers balanced against the mean by hand after the tree.
