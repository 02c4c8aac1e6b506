..
   ===========================================================================
   integration.rst : what chip integration must provide and receives
   ===========================================================================

==========================================
Mullet-IGU integration notes
==========================================

1 Clocks
========

Mullet-IGU takes one clock, ``core_clk``, on its west edge, at 909 ps in
function and memory BIST and at 10 ns in the scan modes. The unit divides it
by two for its register port and returns that clock on the north output
``csr_clk``. The AXI4-Lite master must run on ``csr_clk``, and its budgets of
50% of the period count from that pin. ``tap_tck`` is asynchronous to both,
at 20 ns. The outside delays at every port are given in the Mullet-IGU
specification, section 8.1.

2 Resets
========

The four resets, their minimum lengths and what each does alone are given in
the Mullet-IGU interface, section 5.1. Integration must keep three rules.

- At power-on and after every joint reset, ``core_rst_n`` must be released at
  least eight core cycles before ``csr_rst_n``. The register clock stops while
  both are asserted and restarts two core cycles after the core release, so
  this order gives the register domain and the AXI4-Lite master four
  ``csr_clk`` edges in reset.
- The scratchpad banks and the index memory must be reset whenever
  ``core_rst_n`` and ``csr_rst_n`` are asserted together. That joint reset is
  the reset of the bank and index interfaces, and AXI4 requires both ends of
  an interface to share one reset.
- The execution array must share ``core_rst_n``, since the element streams
  lose their valid in a core reset.

The AXI4-Lite master shares ``csr_rst_n``, which resets the register domain
alone and leaves running streams intact.

3 Power
=======

The block takes one supply (VDD, with VSS) from bump pads on a 50 um pitch
over the whole block, VDD and VSS alternating. The pads feed the block's M8
and M9 straps, which are its supply pins. Timing is signed off at 0.63 V at the slow
corner. The heaviest load is sustained random gather, with each of the 24
macros counted at 2.0 mW, and the static drop inside the block is held to 3%
of the supply at 1.25 times that power.

4 Test
======

Scan is full, with 36 chains on ``scan_in`` and ``scan_out``. Chains 0 to 3
are the top's, and chain ``4 + 4s + k`` is chain ``k`` of slice ``s``, as the
Mullet-IGU interface, section 2.7, gives. The tester shifts and captures at
10 ns with ``scan_mode`` high throughout and ``scan_en`` high in shift. The
chain map, which lists each chain's flops in shift order, is handed off with
the views.

Memory BIST runs at core speed with ``core_clk`` at 909 ps, and is started and
read through the TAP. The instruction list, codes and register lengths are
those of the Mullet-IGU interface, section 6. A BIST run must not overlap a
stream, and START is refused while it runs.

5 Hand-off views
================

The views are given in the following table. All are built by ``make views``.

=========== ========================================================
View        Contents
=========== ========================================================
GDS         layout of the top with the slice and the macros merged
LEF         abstract of the top, pins and supply straps
Liberty     timing model of the top at each sign-off corner
Netlist     gate-level netlist of the top and of the slice
SPEF        extracted parasitics of the top and of the slice
SDC         constraints of the top for each mode
=========== ========================================================
