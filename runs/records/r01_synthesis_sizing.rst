..
   ===========================================================================
   r01_synthesis_sizing.rst : first synthesis and the window depth
   ===========================================================================

=====================================
R01 First synthesis and window depth
=====================================

The first synthesis of both levels ran at the slow corner (SS, 0.63 V, 100 C)
with the mission clock of 909 ps, as ``make synth`` runs it. The slice was
then synthesized at every accepted window depth from a copy of the package,
to set ``WINDOW_DEPTH`` nearest the plan's 21,000 cells a slice.

The slice's cell and flop counts by window depth are given below.

===== ====== =====
Depth Cells  Flops
===== ====== =====
16     9,425 2,916
24    10,769 3,284
32    12,158 3,652
40    13,405 4,020
48    14,887 4,388
===== ====== =====

Each entry costs about 170 cells. The depth is set to 48, the largest that
the specification accepts. The slice is then 14,887 cells, 29% below the
estimate of 21,000, because the estimate counted 16,600 logic cells beside
the flops where the synthesized slice has about 10,500. Reaching 21,000 would
take about 84 entries, outside the accepted range, so the slice stays below
the estimate. Nothing was padded or cut.

The top synthesizes to 41,908 cells with 9,912 flops, against an estimate of
17,000. The request FIFOs (8 banks of 8 entries of 48 bits), the response
entries (8 ports of 3 entries of 77 bits), the per-slice boundary registers
and the descriptors fix about 9,900 flops on their own, and the crossbar muxes
and the allocator account for most of the logic. The count is within the
size check's 1.5 times the ceiling of 34,000 (51,000), but over the ceiling
itself, so the top's estimate does not hold. The unit comes to 161,000 cells
against 185,000.

SLVT cells are 4.3% of the slice and 6.2% of the top at synthesis. Both
netlists were proved equal to their RTL.
