..
   ===========================================================================
   r05_top_placement.rst : top placement closed to positive slack
   ===========================================================================

===============================
R05 Top placement timing
===============================

After record R04 the top was re-synthesized on the current RTL (29,952
cells, 10,168 flops, 8.7% SLVT) and placed again. The first try gave -702 ps
at detailed placement; the fixes below brought it to +15.6 ps.

The failing paths and their fixes were as follows.

- Scan paths to the north scan ports were timed at 40% of 909 ps in the
  functional mode. Outside the scan modes ``scan_in`` is now analysed at 0,
  because no flop takes SI while ``scan_en`` is 0, and paths to
  ``scan_out`` are false, because nothing samples it. The scan modes keep
  their 40% budgets.
- The owed counts of the request crossbar were fed straight from
  ``bank_rsp_valid``. The RTL registers the accept first, and these paths
  met with +30 ps.
- The placer kept every cell outside the north band's group out of the band,
  so the descriptor and BIST logic landed in the west column and in the
  channel under slice 0, and legalization then moved repair buffers up to
  344 um. Only the band's own units now stay in its group, and the TAP and
  BIST controller have a region beside the TAP pins. This left -302 ps.
- The remaining 16 endpoints ran from the descriptor registers to the
  ``cfg_*`` pins of slices 2 to 7, 500 um down the column. A multicycle path
  of two core cycles was tried first, with an RTL assertion that the
  descriptor holds while its slice is busy. The assertion passed in the
  four-state simulator and fired in a copy of the RTL that accepted
  descriptor writes while busy, but in Verilator it fired at 393 ns in every
  run, at the first STARTs, and the cause was not found in the time
  available. The multicycle path and the assertion were therefore replaced by
  one register stage on the descriptor in the top, which halves the run and
  costs no cycle, because the slice samples the copy that it loads one cycle
  after ``cfg_start``. It adds 856 flops to the top (31,834 cells, 11,024
  flops, 8.1% SLVT).

The results before and after, at the slow corner with ideal clocks, are given
below.

================== ================ ===============
Stage              Before           After
================== ================ ===============
Global placement   -919 / -18,244   -144.4 / -4,280
Detailed placement -702.3 / -9,359  +29.3 / 0
================== ================ ===============

Figures are WNS / TNS in ps. The slice was unchanged at +35.1 ps. Hold, the
scan and BIST modes, and the fast corner were not timed at placement.

The fence cost routability. The placement stage's global-route estimate rose
from 262 tracks of overflow to 23,080, with 5.8% of the die over 100% and the
tightest spot at (57.0, 544.9) um, where the north band's fenced units meet
the top of the west column and the descriptor buses turn down towards the
slices. The band's region must be given more room before the top is routed.
