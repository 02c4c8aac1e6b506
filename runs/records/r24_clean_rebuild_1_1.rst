..
   ===========================================================================
   r24_clean_rebuild_1_1.rst : clean rebuild of release 1.1
   ===========================================================================

=============================================
R24 Clean rebuild of release 1.1
=============================================

``make signoff`` was run at commit e6b72e1 in a fresh clone with an empty
build folder and an empty HOME, laid beside the folder that holds the
locked limits, as the checkout is, so that every sign-off run compared the
lock. The environment held only PATH, HOME, TMPDIR and the paths of the
kit, the flow and the Python with the layout module. The run rebuilt
release 1.0's levels from the committed files, held them to release 1.0's
checksums, applied the arbiter ECO to release 1.0's routed top, wrote the
views of both levels, ran the sign-off command on the slice and on the ECO
top with ``--record``, traced the chain maps and ran the project's own
checks. Every step passed, in 185 minutes. Both levels were then run with
the release bars on the rebuilt layouts.

Rebuild against the build of record R23
=======================================

The rebuild is the same, file for file, as the build that record R23 read,
whose ECO steps had been run one at a time. ``checks/release_1_0.sh``
passed, with 24 files equal to release 1.0's clean rebuild (record R21),
among them the top's final DEF and the slice's GDS and views.

.. code-block:: text

   flow/igu_top/final.def           fcf7b58dcdae71d94c0bfca5d1884530   R21, R23 and rebuild
   eco/synth/igu_top/synth.v        6c08b9a0a790c755af899a7215e483dd   R23 and rebuild
   flow/igu_top_eco/final.def       e9fc7ff7aae033c1544a058318ee12fa   R23 and rebuild
   flow/igu_top_eco/final.gds       9da5d9ef2220ca50e178a24c055fab73   R23 and rebuild
   flow/igu_top_eco/final.v         9eed962d08d9e69e551bf61e785d8333   R23 and rebuild
   release_1_0: PASS, 24 files equal release 1.0's

The ECO's log gives 777 cells added and 140 removed, 0 start cells moved
after placement, repair, legalization and routing, and 0 after the second
round's repair. The views were made before any step wrote a tracked file,
so both manifests name the commit as
``e6b72e178300099051ea52c4f6b877cdb7a05887``, with no ``-dirty``. The run
then changed one tracked file in the clone, the top's chain map, which is
traced from the ECO top and is committed with this record. ``runs/signoff.csv``
was written again with the same figures.

Steps
=====

The steps and their times are given in the following table. Steps on one
line with a plus ran side by side.

======================================================= ========= =========
Step                                                    Start     Minutes
======================================================= ========= =========
synthesis of both levels                                18:00:54  0.2
equivalence of both netlists with the RTL               18:01:06  0.3
slice layout and its views                              18:01:22  1.1
top layout (release 1.0)                                18:02:30  13.3
floorplan check                                         18:15:48  0.0
patched copy of the sources and its synthesis           18:15:49  0.2
ECO on the routed top, two rounds                       18:15:58  5.0
views, before any tracked file is written               18:20:55  1.3
release 1.0 checksums                                   18:22:15  0.0
slice sign-off + ECO top sign-off + chain maps, scan,   18:22:16  29.2 + 143.5
BIST, four-state and layout figures                               + 0.9
views check                                             20:45:46  0.2
cross-level skew + flat timing + port margins +         20:45:58  19.9
ir_spread
whole run                                               18:00:54  185.0
======================================================= ========= =========

Verdicts
========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS igu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 433 s
   PASS  mutants      2 of 2 items passed, 2970 s
   OPEN  ir           0 of 2 items passed, 5595 s
           fail drop/VDD: 3.7243 % (at most 1.6), 26.1 mV at u_slice_7 (116.508, 30.129) [open: tool: ...]
           fail drop/VSS: 2.9557 % (at most 1.6), 20.7 mV at u_slice_6 (116.508, 101.553) [open: tool: ...]
   OPEN  goals        4 of 5 items passed, 0 s
           error bench_max_rsp_skid_stay: this run measured no figure bench_max_rsp_skid_stay
   SIGNOFF OPEN igu_top-eco (not signed off): 28 passed; open: ir, goals; not applicable: antenna, rebuilt, faults, record

Both runs compared the lock and passed it, the slice's included. The slice
reproduces release 1.0's figures exactly (``runs/signoff.csv`` is
unchanged). The ECO top passes every check but two. The IR check was run
again with the sign-off command of this machine (1.6d) and reads what
R18, R21 and R23 read, so its 'tool:' row stands. The skid-stay goal has no
figure, on its own pending row, so the run ends OPEN with two open items
rather than the IR row alone.

Mutants and coverage
====================

This is the first whole run that holds the bench cases of record R22, the
bist run that plants stuck bits through the macro model, and the two bench
cases for release 1.1's surviving crossbar mutants. The figures are given in
the following table.

=================================== ============== ============== ==============
Figure                              Slice (R21)    Slice (R24)    ECO top (R24)
=================================== ============== ============== ==============
Mutants, all                        28 of 30       29 of 30       30 of 30 [1]
Mutants, control                    18 of 20       19 of 20       20 of 20
Lines covered                       98.9%          99.4%          99.5%
Branches covered                    98.7%          99.3%          97.5%
Bench runs                          11 of 11       12 of 12       12 of 12
Gate-level runs                     22 of 22       24 of 24       24 of 24
=================================== ============== ============== ==============

[1] One more mutant of the draw, a case match in the slice controller, was
proved equivalent by the sign-off command and is not counted.

At the top, the crossbar's mutants 2 (new logic) and 23 (kept-entry logic)
are caught by ``port_drain``, and the BIST enable (104) by the bist run with
the planted faults. At the slice the survivors are mutant 2, a BIST address
bit that changes the macro's read address and is not equivalent at the
slice's ports, and mutant 98 of the control draw, which the project's own
proof shows equivalent at the ports in two parts joined by one step read
from the RTL (``make mutant-proof``, tools/README.rst).

Figures
=======

The ECO top's figures equal R23's, since the layout is the same file. They
are given in the following table with release 1.0's clean rebuild.

============================================ ============== ==============
Figure                                       Release 1.0    Release 1.1
                                             (R21)          (R24)
============================================ ============== ==============
Setup, worst mode, SS (ps)                   +18.0          +16.8
Hold, worst mode, FF (ps)                    +7.3           +7.0
Port registers from the mean arrival (ps)    26.6           26.6
Flat timing across the levels, setup (ps)    +14.4          +14.0
Flat timing across the levels, hold (ps)     +8.5           +8.5
Skew across the levels, slow and fast (ps)   30.6, 20.3     30.7, 20.3
Logic cells                                  31,639         32,307
Cell area (um2)                              9,860.3        9,952.7
Power at the workload (mW)                   304.4          304.8
Static drop, sign-off check (VDD, VSS)       3.72%, 2.96%   3.72%, 2.96%
Static drop, ir_spread (VDD, VSS)            1.32%, 1.04%   1.32%, 1.05%
SLVT share, top and whole                    16.8%, 7.7%    17.4%, 8.0%
Longest pin wait, bench (cycles)             11 [2]         9
Conflict-free and random throughput          8.00, 7.39     8.00, 7.39
Frozen: cells added, removed, resized,                      1,156, 140, 0,
moved, nets rerouted                                        0, 3,959
============================================ ============== ==============

[2] Release 1.0's bench, which printed it as a result line (record R20).

The project's own checks on the ECO top passed with the figures below.

.. code-block:: text

   scan_shift_sim PASS: igu_slice 4/4 chains shifted; igu_top 36/36 chains shifted, length 1097-2731, lockups 4, capture 563 of 661 gates closed, 98 open
   mbist_netlist_sim PASS: pass case 24/24 macros reported, failing none, DONE after 2681 cycles; fault case macro 13 bit 17 stuck at 0, failing 13 (slice 4 even reorder)
   four_state_sim PASS: workload 171774 samples, 0 unknown; reset_min 464242 samples, 0 unknown
   layout_figures: PASS, 3 of 3 figures met (final)
   views_check: PASS, 637 slice and 2065 top pins alike in LEF, netlists and Liberty at 3 corners
   clock_skew_levels: PASS, core_clk slow 30.7 ps, fast 20.3 ps (bar 45.5)
   flat_timing: PASS, worst setup +14.0 ps (func, slow), worst hold +8.5 ps (capture, fast), 8 of 8 sessions read
   port_margins: PASS, every interface timed in every mode and corner with positive slack
   ir_spread: PASS, VDD 1.32% (9.26 mV at u_slice_7), VSS 1.05% (7.34 mV), limit 1.6%

Each level's Liberty view was written in a session of its own from an SDC
without the ports' driving cells. The slice's views, which the top reads,
give a clock-to-output of 356.7, 250.5 and 190.3 ps at the slow, typical and
fast corners on the first rising-edge arc, so the fast view does not carry
the slow corner's delays.

Release runs
============

Both levels were then run with the release bars, which let nothing stay
open, on the rebuilt layouts in the same clone, each into a folder of its
own. The slice passes in 32 minutes, and its record item compares its
figures with ``runs/signoff.csv``. The ECO top fails only on its two listed
rows, the IR check's 'tool:' row and the skid-stay goal, in 133 minutes;
its record item passes too.

.. code-block:: text

   SIGNOFF PASS igu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL igu_top-eco (not signed off): 29 passed; failed: ir, goals; not applicable: antenna, rebuilt, faults

Open
====

- The IR check's 'tool:' row stands on both top configurations; ir_spread
  stands in.
- The skid-stay goal has no figure: the stay cannot be seen at the top's
  pins and the bench may not reach inside the design. The RTL's watch
  asserts it in every run, and the specification derives at most 95 cycles.
- Slice mutant 2 survives; slice mutant 98 is proved in two parts, not as a
  whole.
