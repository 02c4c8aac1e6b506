..
   ===========================================================================
   r21_clean_rebuild_release.rst : clean rebuild and release runs
   ===========================================================================

=============================================
R21 Clean rebuild and the release runs
=============================================

``make signoff`` was run at commit 28cb61d in a fresh clone with an empty
build folder and an empty HOME, laid beside the folder that holds the
locked limits, as the checkout is. It rebuilt both levels from the committed
files, ran the sign-off command on each with ``--record``, wrote the views
and the chain maps, and ran the project's own checks. Every step passed,
and the run took 211 minutes. The top was then run with the release bars,
and the slice again with them, on the rebuilt layouts.

Two faults of ``make signoff`` were found on the way and fixed before the
run that counts. The synthesis script read ``FLOW_HOME`` from the shell, so
a first attempt with an empty environment stopped at once (the Makefile now
exports it). The steps also ran one after another, which would have taken
about 5.5 hours; the slice's sign-off now runs beside the top's layout, and
the netlist simulations beside the top's sign-off (commit 23231fb).

Rebuild against the checked-out build
=====================================

The rebuild is the same, file for file, as the build that the earlier runs
read. The slice equals R16, and the top equals R18, the layout of the
current flow (commit fded811), which had only a partial sign-off run
before.

.. code-block:: text

   synth/igu_slice/synth.v      d030d2a34d18c96d492c7be5015f844c   both builds
   synth/igu_top/synth.v        309706cfdc1d91ceafe14c5c74790665   both builds
   flow/igu_slice/final.def     f7f71106278fd621bc2826b6f02905d2   R16 and rebuild
   flow/igu_slice/igu_slice_slow.lib  ad9593886c0387c722b19d231452b6e0
   flow/igu_top/final.def       fcf7b58dcdae71d94c0bfca5d1884530   R18 and rebuild
   flow/igu_top/final.gds       bd3e9727610ce96cf31c04c2869718a2   R18 and rebuild

The top's chain map, the picture and ``runs/signoff.csv`` are the files that
the run changed in the clone. They are committed as 08f7460. The views'
manifests name the commit as ``28cb61d...-dirty`` for that reason.

Steps
=====

The steps and their times are given in the following table. Steps on one
line with a plus ran side by side.

======================================================= ========= =========
Step                                                    Start     Minutes
======================================================= ========= =========
synthesis of both levels                                06:17:26  0.3
equivalence of both netlists with the RTL               06:17:43  0.5
slice layout and its views                              06:18:11  2.0
top layout + slice sign-off                             06:20:09  17.4 + 31.4
floorplan check                                         06:37:30  0.0
top sign-off + chain maps, scan, BIST, four-state and   06:51:30  148.4 + 1.2
layout figures
views                                                   09:19:52  2.7
cross-level skew + flat timing + ir_spread              09:22:35  26.3
whole run                                               06:17:26  211.5
======================================================= ========= =========

The slice's sign-off ran before the lock was visible to the clone and reads
``N/A lock`` for that reason. The top's sign-off and both release runs
compared the lock and passed it.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS igu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 5876 s
   SIGNOFF OPEN igu_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's only open item is the IR check, whose pending row gives its fault
(record R18). The check was tried again here as well and reads the same
picture on R18: each slice's current enters at the slice's centre, now at
x = 116.508 um, through two M6 stubs, while the westmost via of the same
strap carries 19 uA.

.. code-block:: text

   fail drop/VDD: 3.7243 % (at most 1.6), 26.1 mV at u_slice_7 (116.508, 30.129)
   fail drop/VSS: 2.9557 % (at most 1.6), 20.7 mV at u_slice_6 (116.508, 101.553)
   u_slice_7,VDD,M1,116.5080,30.1290,0.673930
   M6,110.9400,30.1290,M6,116.5080,30.1290,2.142e-03
   M6,116.5080,30.1290,M6,121.7400,30.1290,2.328e-03
   M6,56.9400,30.1290,M7,56.9400,30.1290,1.890e-05

With the release bars, which let nothing stay open, the top fails only on
that listed 'tool:' row. Its 147-minute run also compared its figures with
``runs/signoff.csv`` and passed that item.

.. code-block:: text

   SIGNOFF FAIL igu_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The slice's release run on the rebuilt layout, with the lock visible,
passes in 43 minutes, and its record item compares its figures with
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS igu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures against the README
==========================

The rebuilt top differs from R17, whose figures the README gave, by the M7
strap offset of commit fded811 and the routing that followed it. The
figures are given in the following table. The slice's figures equal R16's.

=============================================== ============= =============
Figure                                          R17           R18 (rebuild)
=============================================== ============= =============
Setup, worst mode, SS (ps)                      +14.1         +18.0
Hold, worst mode and corner (ps)                +8.9          +7.3
Port registers from the mean, worst (ps)        26.8          26.6
Power (mW)                                      304.2         304.4
Cell area (um2)                                 9,915.5       9,860.3
Wire length (um)                                1,008,240     1,007,671
IR, sign-off check, VDD / VSS                   3.68 / 3.02%  3.72 / 2.96%
IR, ir_spread, VDD / VSS                        1.65 / 1.25%  1.32 / 1.04%
Both levels at 1.25 times the workload, VDD/VSS 2.90 / 2.45%  2.49 / 2.19%
Cross-level skew, own check, slow / fast (ps)   31.2 / 26.3   30.6 / 20.3
Flat timing, own check, setup / hold (ps)       +27.6 / +7.5  +14.4 / +8.5
SLVT share, top / with the slices               15.6 / 7.3%   16.8 / 7.7%
Mutants, control                                93.3%, 95%    93.3%, 95%
Verdict                                         FAIL, stale   OPEN, ir only
                                                rows
=============================================== ============= =============

Flat setup fell from +27.6 to +14.4 ps. The worst flat path is now the same
bank response input as at sign-off (``bank_rsp_valid[1]`` into a response
skid gate's enable), so flat timing and sign-off agree within 3.6 ps at
that port. Every own check passed: scan shift 36 of 36 chains with 563 of
661 clock gates closed and 98 open in the capture cycle as the map expects,
BIST 24 of 24 with macro 13 named in the fault case, the four-state run with
no unknown output in 171,774 and 458,282 samples, the views check (637 slice
and 2,065 top pins alike), and the layout figures.

Not run
=======

The slice's own whole run in the clone did not compare the lock, as said
above. No bench case was added in this run, so the three surviving top
mutants and the slice's survivors stand as before.
