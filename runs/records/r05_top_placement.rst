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
  ``cfg_*`` pins of slices 2 to 7, 500 um down the column. The descriptor
  changes only while its slice is idle, and the slice samples the copy that
  it loads one cycle after ``cfg_start``, so these paths get a multicycle of
  two core cycles. The RTL assertion ``descriptor_stable_while_busy`` checks
  this in every bench run, and it fired in the errors run when the busy
  refusal of descriptor writes was removed from a copy of the RTL.

The results before and after, at the slow corner with ideal clocks, are given
below.

================= ================ ===============
Stage             Before           After
================= ================ ===============
Global placement  -919 / -18,244   -102.2 / -877.7
Detailed placement -702.3 / -9,359 +15.6 / 0
================= ================ ===============

Figures are WNS / TNS in ps. The slice was unchanged at +35.1 ps. Hold, the
scan and BIST modes, and the fast corner were not timed at placement.

The change cost routability. The placement stage's global-route estimate
rose from 262 tracks of overflow to 33,501, with 7.3% of the die over 100%
and the tightest spot at (53.6, 544.9) um, where the north band's fenced
units meet the top of the west column and the descriptor buses turn down
towards the slices. The band's region must be given more room before the top
is routed.
