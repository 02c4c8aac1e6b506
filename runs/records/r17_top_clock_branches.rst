..
   ===========================================================================
   r17_top_clock_branches.rst : top clock branches against the mean arrival
   ===========================================================================

===================================================
R17 Top clock branches against the mean arrival
===================================================

The clocks check holds every register on a port path within 45.5 ps (5% of
the period) of the mean clock arrival, at every corner. R12's probe read the
640 response-store registers behind their clock gates 50 to 66 ps late, and
the project's cross-level skew check read 43.7 ps on R13, with no margin.
R16 is the top rebuilt on R16's slice with the tree of R13, and R17 is R16
from its placement stage with the fix below.

Cause
=====

The probe compared each register's late arrival, which carries the 5% late
derate (27 to 37 ps at these latencies), with a mean of midpoints between the
early and late arrival, which is how the port budgets take the mean. Read at
the midpoint, R13's response stores were 23.5 ps late at SS and 19.4 ps at
FF on flow parasitics, inside the bar. The 50 to 66 ps were the probe's.

The tree did leave a few branches well off the mean. The builder takes each
clock gate and each slice's clock pin as one sink and balances the trunk to
those pins, not to the registers below them. On R13's placement it clocked
slice 2 23 ps ahead of the other slices, and routing widened that to 32 ps.
The slices' boundary registers set the cross-level figure, which is why it
read 43.7 ps.

Fix
===

A new step after the tree, in the tree stage (commit 24ded92), measures each
branch in the functional mode at the slow corner against the top registers'
mean arrival:

- a clock gate whose registers average more than 8 ps off the mean moves
  its clock pin to a tree net within 30 um, with fewer than 32 loads, whose
  arrival makes up at least half of the gap, and keeps the move only if the
  gate lands nearer;
- a slice clock pin is measured against the slices' median at both corners.
  A late one moves as a gate does, and an early one gets a clock buffer,
  whose size is tried at each step and kept only if the pin lands nearer at
  both corners;
- buffers left with no load are removed.

Latency, ideal clocks and uncertainty are untouched. Tree builder options
were tried first on R13's placement, on the same measures, and none helped:
``-no_timing`` spread the slices to 74 ps, ``-useful_skew 0`` and
``-max_skew 10`` gave the same tree, ``-max_skew 80`` 47.6 ps,
``-apply_ndr full`` no change, ``-distance_between_buffers 60`` 624 to
893 ps of insertion, ``-clone_clock_gates`` copied no gate, and a 5 ps
limit in the new step piled gates onto the same nets.

Figures
=======

On R13's placement, run to the end with the R10 slice, the step moved five
gates and gave slice 2 a buffer. Times are in ps, at SS and FF, on flow
parasitics.

============================================== =================== ===================
Figure                                         R13's tree          with the new step
============================================== =================== ===================
Port registers from the mean, midpoints        -17.5..+23.5 /      -15.9..+14.5 /
                                               -19.7..+19.4        -19.2..+11.1
Slice clock pins, spread                       46.1 / 35.6         9.4 / 19.5
Cross-level skew (own check, flow parasitics)  40.4 / 30.9         18.8 / 18.9
Hold buffers                                   28,278              25,226
Clock slew at registers, most                  48.6 / 27.0         44.9 / 25.2
============================================== =================== ===================

On the rebuilt top, the step moved one response-store gate by 7.3 ps. Slices
6 and 7 stayed 30 and 32 ps late at the tree stage, because no tree net
within reach arrives early enough, and routing brought them back near the
others. R16 missed setup in the flow by 12.3 ps at a bank input, whose
register the tree clocked early against the port reference; R17 met it.

============================================== ============= =============
Figure                                         R16           R17
============================================== ============= =============
Flow, global route, setup (ps)                 -40.8         -30.3
Flow, final, setup / hold (ps)                 -12.3 / +8.5  +10.7 / +8.3
Hold buffers                                   24,800        22,963
Cross-level skew, sign-off parasitics (ps)                   31.2 / 26.3
============================================== ============= =============

The sign-off clocks check on R17 is in record R19.

Not checked
===========

One run does not separate the step's effect from the routing's variation
from run to run, and the step judges branches on placement estimates, which
were a poor guide to single branches (slice 7 moved 28 ps at global route
from an unrelated change and came back after detailed routing).
