..
   ===========================================================================
   r09_top_first_pass.rst : top clock tree, routing and first whole sign-off
   ===========================================================================

====================================================
R09 Top clock tree, routing and first whole sign-off
====================================================

The top was taken from detailed placement to a routed GDS on the slice's
routed views of record R08, and the whole sign-off ran once on it. It does
not pass. This record gives the causes found on the way and what is left.

Clock select
============

The first tree, built one clock at a time, reported the register clock's
registers 772 ps apart and the core clock's 386 ps, and left setup at -268
ps and hold at -480 ps at the tree stage. Two faults of the netlist caused
most of it. Synthesis had built the clock select from one ``OA222`` gate, so
the core clock reached the register clock through the select in the
functional modes as well, adding that leg's latency and a false gating
check. The divider's output also fed 27 data loads through ``reg_phase``, so
repair put three buffers on the clock path. The select is now three NAND
gates and an inverter of the kit in ``igu_clk_mux``, which case analysis on
``scan_mode`` cuts cleanly, and a copy of the divider drives ``reg_phase``.
This is the last RTL change before the freeze (commit 683465e).

Clock tree
==========

With the select fixed, the tree builder still built the register clock's
tree from the select's output as a tree of its own and placed the divider at
a leaf of the core tree, 622 ps from the root, so that the register clock's
registers ran 736 ps behind the core clock's. Moving the divider to the root
by hand broke the divider's reset path (-250 ps), and moving the reset
synchronizer with it broke hold on the whole reset fan-out (13,045 hold
buffers). The stage now builds the tree with the select passing the core
clock, as in the scan modes, so that the register clock's branch is balanced
as a gated branch of the one tree, clocks the divider from the select's core
input, and drives ``csr_clk`` from a leaf of the register tree. The forwarded
clock had left from the select itself, 400 ps ahead of the registers that the
register port's budgets refer to, and hold repair had padded every register
input behind it.

The results at the clock-tree stage (slow setup, both-corner hold, with
estimated wires) are given below.

=================================== ============ ============ ============
Tree                                WNS (ps)     TNS (ps)     Hold (ps)
=================================== ============ ============ ============
One clock at a time                 -267.5       -49,126      -479.8
Select of kit gates                 -176.0       -500,608     -138.4
Capture-mode hold pass              -70.5        -2,962       +2.5
Balanced through the select         -20.4        -84.9        +8.0
=================================== ============ ============ ============

The second row timed scan_en free in the functional mode, which is no real
mode, and its setup misses are the scan enable's. The hold pass now reads
the capture mode's constraints instead.

Routing
=======

Global routing first failed (GRT-0232) with the descriptor registers in the
north band, with 5,214 nets across the 57 um top edge of the west column.
With the registers free to sit beside their slices it converged with 4,343
tracks over the adjusted capacity (all with free tracks), and 10,109 after
the repair's incremental route. The tightest spot is at the slices' west pin
edge near (57, 347) um, where 571 pins of each slice on M4 and M6 meet the
column's wires. Hold repair added about 18,000 buffers over the stages,
mostly on the bank and index ports' input paths, whose minimum delay is 0
against a tree whose registers spread from 320 to 570 ps.

Detailed routing was stopped after 30 minutes with 458 violations, almost all
on M2 and M4 in the column between x = 40 and 80 um and y = 300 and 350 um.
The routed repair was left out at the top, because each of its rounds routed
the column again for over ten minutes. The final stage found 355 route
markers and wiring faults, and extraction refused the layout's 129 shorts, so
the flow's own final timing is on global-route estimates: setup -102.5 ps
(TNS -4,646 ps) and hold -50.1 ps.

Sign-off
========

The whole run (``signoff run signoff/igu_top.toml --record -j 4``) took
over 95 minutes. The items that it had reported when this record was
written are given below; each open one has its row in ``signoff/pending``.

=============== ======= =====================================================
Check           Verdict Figure
=============== ======= =====================================================
design, bench   pass    15 of 15 bench items
equiv, rtl      pass
coverage        pass
crossings       pass    11 of 11 items; one pending row to remove
grid, macros    pass    one pending row to remove each
power           pass    one pending row to remove
gatesim         open    0 of 22, thermometer assertion at the first edge
structure       open    53 constant bank address bits, 4 unread CSR bits
placement       open    191 repair buffers outside their regions
lvs             open    55 shorts, 1 open
ir              open    10.8% VDD, 7.2% VSS, against 1.6%
parasitics      open    net26280 open at every corner
electrical      open    6 pins over 320 ps slew, scan_in[7:4] unbuffered
slack           open    setup -48.5 ps (SS), hold -45.8 ps (FF)
=============== ======= =====================================================

The project's own checks on the final netlists and layouts passed: scan
shift through 36 of 36 chains (1,097 to 2,731 a chain, four lockup
latches), BIST with 24 of 24 macros passing and the injected fault named at
macro 13, and no unknown control output in 630,056 samples. Flat timing on
the routed levels gave setup -45.8 ps and hold -45.8 ps, and the
cross-level skew kept every boundary register within 28.5 ps of its clock's
mean, but both fail, since the nets at the route's open have no parasitics.
The SLVT share is 16.8% at the top and 7.7% over the whole design.

The top's mutants fell to 25 of 30 (83.3%, bar 85%) with the new clock
select: ``phase_q`` stuck at 1 survives, since status registers that update
at every core edge give the same values in a zero-delay run.

What is left
============

- The column is too crowded at the slices' pin edges for a clean route. The
  next floorplan should widen the west column, space the slices' west pins
  over M2 as well as M4 and M6, or both.
- The tree is 13 levels deep, and its registers spread over 250 ps, which
  costs hold buffers on every port input. The register clock's branch sets
  its depth.
- The routed repair and an ECO round for the last violations are needed
  once the route closes.
- The top's M7 straps, 10.8 um apart, must be denser over the slices to
  bring the drop under 1.6%.
- Repair buffers must leave the north band's groups in every stage, as in
  stage 6.
