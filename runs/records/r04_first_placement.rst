..
   ===========================================================================
   r04_first_placement.rst : first placement of both levels
   ===========================================================================

==============================
R04 First placement
==============================

Both levels were placed from the committed flow on the netlists of record
R01, with timing-driven global placement, scan stitching, port buffers,
``repair_design``, ``repair_timing -setup`` and legalization, all at the
slow corner with ideal clocks.

The results are given below.

===================== =================== ===================
Figure                Slice               Top
===================== =================== ===================
Die                   117.72 x 58.86 um   186.3 x 572.9 um
Utilization           53.2% floorplan,    62.0% placed
                      55.6% placed
WNS after global      +77.9 ps            -179.1 ps
WNS after detailed    +35.1 ps            -86.6 ps
TNS after detailed    0                   -708 ps
Placement overflow    0.099               0.099
Global route estimate 26 tracks over      262 tracks over
Scan chains           4 x 1,097           2,452 x 3, 2,451
===================== =================== ===================

At first the top's west column was 40 um wide, as the plan says. Global
routing then overflowed by 38,800 tracks and WNS was -106 ps, because the
top has 2.5 times the planned cells (record R01). The column width is now
derived from the top's cell area at 20% column utilization, never below
40 um, which gives 63 um.

The top's -86.6 ps has two causes. Thirteen endpoints are scan paths from
slices 6 and 7 to the north scan ports, which the constraints timed at 40%
of 909 ps in the functional mode too; these are shift paths at 10 ns. Nineteen
endpoints in the request crossbar's owed counts were fed straight from
``bank_rsp_valid``, against the rule that every port is registered near its
pins; the RTL now registers the accept first.
