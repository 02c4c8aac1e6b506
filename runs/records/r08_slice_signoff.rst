..
   ===========================================================================
   r08_slice_signoff.rst : routed slice and its first whole sign-off
   ===========================================================================

=============================================
R08 Routed slice and its first whole sign-off
=============================================

The slice was taken from detailed placement through the clock tree, global
and detailed routing, routed repair, fill and GDS by stages 7 to 10 of the
layout flow, and its views were written from the routed database, one corner
a session. The whole sign-off then ran once on that GDS.

The first detailed route left 701 violations, all on M4 and V5 at the pin
edges of the three register-file macros (127 at the odd bank, 125 at the
index queue, 28 at the mirrored even bank). The macro's M4 pins are 24 nm
squares on its west edge, 24 nm from the ends of its M4 supply bars. The
router entered most pins with a via from an M5 track over the pin, and the
via's M4 landing broke spacing and end-of-line rules to the bars and to the
macro's obstruction. A V4 keep-out 0.12 um deep over each macro's pin edge,
added in the floorplan stage, makes the router reach each pin along M4 from
outside, and the route then closed with no violation.

The first whole run found these items open, each of which was cured before
the run recorded below:

- gatesim: every gate-level run stopped at the first clock edge with two
  requests for one bank. The bench held its resets low from time zero, so
  the reset synchronizers' asynchronous flops never saw an edge and kept
  their random start value. The bench now starts its resets high.
- structure: the slice's scan_mode port has no load, since the slice holds no
  reset synchronizer or clock select. It is listed under ``[[allow]]`` with
  that reason.
- slack: hold in capture mode at the fast corner missed by 0.4 ps, from
  scan_en to the scan enable of ``beat_data_q[72]``. The flow repaired hold
  in the functional mode only, where scan_en is held low. Hold is now
  repaired a second time in capture mode, in the clock-tree, global-route
  and routed-repair stages.

The recorded run ended in SIGNOFF PASS, with 27 checks passed and the rest
not applicable. Its main figures, from ``runs/signoff.csv``, are given below.

=============================== ===================
Figure                          Value
=============================== ===================
Setup slack, func SS            +40.8 ps
Hold slack, func and capture FF +12.7 ps
Clock latency / skew (SS)       202 ps / 19.3 ps
Clock-pin slew                  29.8 ps
Power (workload)                33.4 mW
IR drop                         0.65% (4.6 mV)
Cell area                       2,969 um2
Utilization (signoff)           58.6%
Router violations / DRC         0 / 0
Wire length                     124,101 um
=============================== ===================

The layout flow's own figures for the same database are setup +31.8 ps and
hold +13.2 ps (``final.rpt``), on its extraction at both corners. The run
took 17 minutes.

The layout that passed was made by the flow at an intermediate version,
whose routed repair held scan_en free in the functional mode in place of
reading the capture-mode constraints. The committed flow makes a slightly
different database, which the sign-off of ``make signoff`` judges afresh
against this record.
