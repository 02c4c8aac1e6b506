..
   ===========================================================================
   r06_top_congestion.rst : top congestion at the north band
   ===========================================================================

=====================================
R06 Top congestion at the north band
=====================================

The placement of record R05 met timing, but its global-route estimate
overflowed by 23,080 tracks, with 5.8% of the die over 100% and the tightest
spot at (57.0, 544.9) um, where the north band meets the top of the west
column.

The cause was the region of the TAP and BIST controller. It covered the full
width of the west column over the band's 23 um height, 1,305 um2 for 52 um2
of cells, and the placer keeps other groups' cells out of a region. So the
descriptor registers of ``u_csr`` could not use the band above the column
(only 64 of its 1,094 cells lay west of x = 57 um), and all 856 descriptor
wires had to run west through the band to turn down the column. Slice 0
blocks M1 to M6 below the band, so the band's horizontal layers overflowed
(M2 6,887, M4 6,663 and M6 6,463 tracks).

The region is now sized from its own cells' area at a density of 25%, at the
band's west end, and is 10 um wide. The results before and after are given
below.

=============================== ================ ================
Figure                          Before           After
=============================== ================ ================
Global-route overflow estimate  23,080 tracks    280 tracks
Die over 100%                   5.8%             2.3%
Tightest spot                   1165%            112%
WNS / TNS, detailed placement   +29.3 / 0 ps     +15.4 / 0 ps
``u_csr`` cells west of x = 57  64 of 1,094      728 of 1,094
=============================== ================ ================

The remaining 280 tracks are vertical, at y = 540 to 560 um and x = 20 to
60 um, where the descriptor crosses from the band into the column. The
floorplan check passes. No detailed routing was run, so routability rests
on the estimate.

The top's four scan chains hold 2,729, 2,730, 2,730 and 2,730 flops, with one
lockup latch, since the descriptor's register stage (record R05) added 856
flops.
