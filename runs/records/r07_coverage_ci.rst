..
   ===========================================================================
   r07_coverage_ci.rst : coverage and the landing checks
   ===========================================================================

====================================
R07 Coverage and the landing checks
====================================

The sign-off command measured coverage of the eleven bench runs on the RTL
(``--only coverage`` at each level). The figures are given below; the bars
are 90% of lines and 90% of branches.

========== ======= ========
Level      Lines   Branches
========== ======= ========
igu_slice  98.8%   98.6%
igu_top    99.2%   96.9%
========== ======= ========

The landing checks (``make ci``) then ran in a fresh clone with an empty
build folder and an empty home. The function check with mutants took 260 s
at the slice and about 12 minutes at the top, and every other step passed:
the slice flow through placement with its checks (22 s), equivalence of the
placed slice (5 s), the early sign-off of the placed slice (61 s) and of the
synthesized top (86 s), and the floorplan check on the slice and on its bad
case. The first attempt at the top's function check failed only because an
earlier run had left files in its output folder; run again into an empty
folder it passed design, bench (15 of 15) and mutants (26 of 30 and 17 of 20).

A second run of the whole ``make ci`` in a fresh clone passed all nine steps
in 25 minutes: 322 s for the slice's function check, 902 s for the top's,
and under five minutes for the rest.
