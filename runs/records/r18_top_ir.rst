..
   ===========================================================================
   r18_top_ir.rst : where the top's IR check feeds each slice
   ===========================================================================

=====================================================
R18 Top IR: where the sign-off check feeds each slice
=====================================================

The top's IR check has read 3.6 to 3.7% at every slice since R10, against
the top's 1.6% share of the 3% budget, while the top's own cells drop less
than 1%. The pending row said that the check feeds each slice's current at
one node. That was inferred from the figures, and this record shows it from
the check's own output.

Evidence
========

The check writes every resistor of the grid with its current
(``ir/VDD.current.csv``) and every node with its voltage
(``ir/VDD.voltage.csv``). On R13's run, each slice's whole 47.69 mA
(33.38 mW at 0.70 V) enters at 11 nodes on M6, one on each of the slice's
11 supply straps, all at x = 116.664 um, the middle of the slice's outline
(55.104 to 177.144 um). These nodes have no via of their own. Each joins
only the two M6 stubs beside it, which carry the slice's whole current.

.. code-block:: text

   u_slice_7,VDD,M1,116.6640,30.1290,0.674170          terminal, 25.83 mV
   M6,111.9440,30.1290,M6,116.6640,30.1290,2.420e-03   stub west of the entry, 4.72 um
   M6,116.6640,30.1290,M6,122.7440,30.1290,2.065e-03   stub east of the entry, 6.08 um
   M6,111.9440,30.1290,M7,111.9440,30.1290,2.033e-03   via beside the entry
   M6,57.9440,30.1290,M7,57.9440,30.1290,1.873e-05     westmost via on the same strap
   M6,176.7440,30.1290,M7,176.7440,30.1290,1.010e-05   eastmost via

   u_slice_6,VSS,M1,116.6640,102.1290,0.021773         terminal, 21.77 mV
   M6,111.0800,102.1290,M6,116.6640,102.1290,2.004e-03
   M6,116.6640,102.1290,M6,121.8800,102.1290,2.054e-03

Every slice on both nets shows the same picture. Each slice has 132 M6 to
M7 vias (12 M7 columns over 11 straps), and the 22 vias beside the entry
column carry 79 to 83% of the current on VDD and 89 to 93% on VSS, while the
median via carries 0.02 to 0.07 mA. The top's cells within 12 um of a slice
read at most 4.5 mV on VDD and 4.6 mV on VSS, and the slices' terminals 23.6
to 25.8 mV (VDD) and 19.5 to 21.8 mV (VSS). About 12 to 18 mV of that lies
in the 5 to 6 um M6 stubs on either side of the entry, and most of the rest
in the two M7 straps beside it. That estimate takes M6 at 0.38 ohm a square,
since the check does not print its own layer resistances.

The drop therefore does not sit in the top's metal. The straps, the M6 to
M7 connections over the slices and the M7 pitch are those that the project's
own check ir_spread reads, and with each slice's current drawn through all
its supply pins the largest via carries 0.55% of it and the slices read 5.2
to 9.2 mV. The grid is left as it is, the row stays open as a fault of the
check with these lines, and ir_spread stands in.

The same check on R17's run reads 3.68% VDD at ``u_slice_7`` and 3.02% VSS
at ``u_slice_6``, again at each slice's centre (x = 116.508 um).

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 3541 s
           fail drop/VDD: 3.6799 % (at most 1.6), 25.8 mV at u_slice_7 (116.508, 30.129)
           fail drop/VSS: 3.0189 % (at most 1.6), 21.1 mV at u_slice_6 (116.508, 101.553)

M7 columns over the smaller slice
=================================

On R17, built on the 7,447 um2 slice, ir_spread read VDD 1.65% against 1.6%,
at the south slice (11.5 mV, 9.3 mV on R13). The slices' M6 pins now span
119.88 um, and the top's M7 straps at a fixed offset crossed them in twelve
VSS columns but only eleven VDD columns (242 VDD vias a slice against 264).
Twelve columns of both nets do not fit in that span, so the M7 offset is now
taken from the slices' pins and gives VDD, which has 33 bumps against VSS's
48, the twelve (commit fded811). R18 is the top rebuilt with it.

.. code-block:: text

   R17  u_slice_7  11.52 mV VDD  3.95 mV VSS  vias 242/264   ir_spread: FAIL, VDD 1.65%, VSS 1.25%
   R18  u_slice_7   9.26 mV VDD  5.01 mV VSS  vias 264/242   ir_spread: PASS, VDD 1.32%, VSS 1.04%

R18 has not had a whole sign-off run. Its run of the items parasitics,
slack, electrical, corners, routing, placement, grid and lvs (own folder,
49 minutes) passed them all, with setup +18.0 ps at SS and hold +7.3 ps at
FF.

Workload activity of the top's cells
====================================

ir_spread took the top's own cells at the default activity (60.9 mW on
R13). It now runs the sustained workload test on the final netlists, dumps
the top's nets over the bench's measured window (2,000 cycles) and gives
every pin of the top's cells its own activity (commit b1a0a56). On R13 the
top's cells then draw 48.6 mW and the check reads VDD 1.32% and VSS 0.99%
(1.45% and 1.19% at the default activity). The check fails when more than
5% of the top's pins lack activity, which a file with the ports alone shows.

Drop of both levels
===================

Static drop scales with current, so the figures at 1.25 times the
workload's power are 1.25 times those at the workload's power. The budget is
3% a rail, shared between the levels.

=========== ===================== ================ ================ ============== ============== ======
Rail        Slice (sign-off, R16) Top, ir_spread,  Top, ir_spread,  Sum at 1.25 x, Sum at 1.25 x, Budget
                                  R17              R18              R17            R18
=========== ===================== ================ ================ ============== ============== ======
VDD         0.67%                 1.65%            1.32%            2.90%          2.49%          3%
VSS         0.71%                 1.25%            1.04%            2.45%          2.19%          3%
=========== ===================== ================ ================ ============== ============== ======

The sum takes each level's worst point, wherever it is, so it bounds the
drop at any cell. With the sign-off's own top figure (3.69%) in place of
ir_spread's, VDD would read 5.44% on R17, which stands only while that item
is a fault of the check.
