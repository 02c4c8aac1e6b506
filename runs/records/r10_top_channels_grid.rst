..
   ===========================================================================
   r10_top_channels_grid.rst : routed top closure, bump grid, resized slice
   ===========================================================================

====================================================
R10 Routed top, bump grid and resized slice
====================================================

This record follows R09. The slice was resized for its utilization target,
and the top was rebuilt with empty channels, a new bump grid and the fixes
that R09 listed. Both levels then had a whole sign-off run.

Slice
=====

R08's routed slice held 58.6% of its core against the 54% target, since the
floorplan sized the core from the synthesized area. Taps, port buffers, the
tree and repair had grown the cell area by 13.5%, so the floorplan now sizes
the core for the grown area. The core is 120.96 x 59.40 um, and the routed
slice holds 53.4%. Its whole sign-off run
(``signoff run signoff/igu_slice.toml -j 4 --record``, commits b253ce2 to
3bc7135) ends in SIGNOFF PASS.

============================ ============ ============
Figure                       R08          R10
============================ ============ ============
Core (um)                    115.56x56.70 120.96x59.40
Utilization, routed          58.6%        53.4%
Setup, sign-off (ps)         +40.8        +30.7
Hold, sign-off (ps)          +12.7        +12.0
Power (mW)                   33.4         33.4
============================ ============ ============

Channels
========

R09's detailed route stopped with 458 violations, 432 of them within 20 um
of the west mouth of the channel between slices 2 and 3. The placer had put
2,984 cells into that channel and up to 2,248 into the others, and all their
wires left through the 10.8 um mouth beside the slices' pins. The rows inside
the channels are now cut back to the west column and the east rows. Global
routing then ends with 44 tracks over capacity (10,109 in R09), and detailed
routing ends clean in six minutes (stopped at 30 minutes in R09).

Power grid
==========

R09's drop was 10.8% on VDD, with single 1.6 um straps on M8 and M9, 50 um
apart, each bump given as one point. The kit allows M8 and M9 straps up to
2 um wide, and a strap carrying a bump's 13 mA through 0.4 ohm a square
drops several millivolts within a few micrometres. M8 now alternates 1.6 um
VDD and VSS straps 1 um apart, and each bump column has a bundle of five
1.6 um M9 straps of its rail under the 16 um pads. The grid generator drops
a strap closer than 2.4 um to one of its own net, which sets the bundle's
pitch of 4 um. Each bump is given as three rows of points across the straps
under its pad.

Ports, structure and placement
==============================

Every scan port now has a buffer (``scan_in[7:4]`` had none, since buffer
insertion skips ports under case analysis). The constant bank and index
address bits and the CSR byte offset are listed under ``[[allow]]`` with
their reasons, and the structure check passes. The placement check took all
161 cells of the test corner as misplaced, since they lay inside the north
band's region as well; the band's box now starts east of the test corner
(commit 2cc57b0, run R11).

Gate-level runs and mutants
===========================

The top's gate-level runs had all failed at the first clock edge. The
slices' reset passes through two registers without a reset of their own,
which start in any state, so a slice could look out of reset for two edges
while its assertions judged random state. The RTL bench failed in the same
way when started from random states. Each checked unit now keeps a
check-only bit that is set once the reset has been seen low (commit aabb41d,
a change after the freeze called for by the failing runs). All 22 runs pass.

Two bench cases were strengthened (commit 3bc7135): the arbiter rotation
case runs on every slice with its head response on a different bank, and a
register reset right after START must leave the stream running. The top's
mutants rise from 25 to 27 of 30.

Timing
======

The flow ended R10's top with setup at -139.8 ps at SS, on bank input paths
that carried up to eight hold buffers. Global route showed the cause. After
the functional hold pass setup was +1.8 ps, and after the capture-mode pass
-150 ps, since capture mode times setup at the scan clock and its hold pass
is free to delay functional paths. A functional setup repair after both
passes brought the same database to +10.2 ps with hold met in both modes.
The tree and global-route stages and the routed repair now end with a
functional round (commit 2cc57b0), which run R11 takes.

What is left
============

- The tree's registers spread from about 395 to 615 ps, so the port
  registers lie up to 80 ps from the mean arrival that the port budgets
  count from, and hold repair pads the bank inputs.

R11 Top with the functional setup pass
======================================

The top was rebuilt from its floorplan with the band's region clear of the
test corner and a functional setup repair after each capture-mode hold pass
(commit 2cc57b0). The flow's own figures at SS and FF are given below.

=============================== ============ ============
Stage                           R10          R11
=============================== ============ ============
Global route, setup (ps)        -145.1       -49.3
Global route, hold (ps)         +10.7        +5.9
Final, setup (ps)               -139.8       -2.5
Final, setup TNS (ps)           -21,303      -4.0
Final, hold (ps)                +13.2        +8.2
Route markers, wiring faults    0, 0         0, 0
=============================== ============ ============

A first whole run from a copy of the sign-off file that points at this
layout was stopped after 13 minutes, when memory ran short beside R10's run.
A second run (``--only slack,electrical,clocks,ir,parasitics,routing,lvs,placement``)
reported the items below; the sign-off figures of R10 are beside them.

=================== ============================== ==============================
Check               R10                            R11
=================== ============================== ==============================
placement           161 test-corner cells          pass
lvs, parasitics     pass                           pass
electrical          4 pins over 320 ps slew;       slew met; core_rst_n and
                    core_rst_n, scan_in[0] bare    scan_in[0] bare
slack, setup (SS)   -142.7 ps, 556 endpoints       -3.7 ps, 2 endpoints
slack, hold         -84.3 ps, 1 endpoint (scan_in) -80.7 ps, 1 endpoint (scan_in)
ir                  3.69% VDD, 3.11% VSS           3.69% VDD, 3.11% VSS
=================== ============================== ==============================

The IR check reports each slice as one node at its centre, and all eight
read 25.2 to 25.8 mV wherever they sit, while the top's own cells, those
between the slices included, drop at most 6.5 mV (0.93%). This points at
each slice's whole power being fed at one node, which was not proved; the
item stands open as a fault of the check. Repair removed the buffers of
core_rst_n and scan_in[0] that the flow had put at the ports. The cross-level
skew on R11's layout keeps every boundary register within 42.3 ps (slow) and
32.2 ps (fast) of its clock's mean, against 45.5 ps. Flat timing on R10's
layout gave setup -135.9 ps and hold -89.7 ps, and on R11's setup -3.2 ps and
hold -83.9 ps (capture mode, the scan input path). R10's DRC passes on the
228 windows that the deck drew.
