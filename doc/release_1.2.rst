..
   ===========================================================================
   release_1.2.rst : what release 1.2 of the block contains
   ===========================================================================

==========================================
Mullet-IGU release 1.2
==========================================

1 Release
=========

Release 1.2 of Mullet-IGU is a 1.2 GHz speed grade of release 1.1, with
both levels placed and routed again for a core clock of 833 ps at the slow
corner (SS, 0.63 V, 100 C), and with repairs at its ports. Release 1.1
stays the 1.1 GHz product, and releases 1.0 and 1.1 are rebuilt at the head
by targets of their own. Neither carries the port repairs.

Release 1.2 is **not marked as released**. With the port repairs its top
was laid out again at 833 ps and mended by an ECO of four cell swaps on the
routed database (run record R29). ``make signoff`` at commit ``ff3bfad``
rebuilt the grade with an empty build folder, and every step passed
(record R30). The top's whole run ends in SIGNOFF OPEN with its two listed
rows alone, the IR check's fault and the skid-stay goal, with setup
+0.4 ps and hold +1.5 ps; the slice's ends in SIGNOFF PASS. With the
release bars the slice passes and the top fails on those two rows alone.
Before the
repairs, ``make signoff`` rebuilt the grade at commit ``d1d831a`` (record
R27) with the layouts of record R26, and the grade met 833 ps at both
levels.

The grade is a drop-in for release 1.1. Its top's outline (181.818 x 590.22
um), pin positions, pin layers, supply straps and bump grid are release
1.1's: the top's abstract is byte for byte release 1.1's, and the project's
drop-in check passes on the grid stage and on the routed top.

2 What changed since release 1.1
================================

The RTL is release 1.1's with the port repairs, a patch of its own
(``eco/rtl_port_repairs.patch``), and the testbench is release 1.1's with a
further patch of cases (``eco/tb_port_cases.patch``), within the same
twelve runs. The repairs are as follows; the interface and the
specification give the behaviour at the ports.

- START and a BIST start never both take effect: the BIST controller
  decides at the core edges where the register clock falls, against every
  START already decided.
- A START already decided is kept through a register reset, and its
  stream runs with the descriptor written before it.
- A BIST start level still high at a core reset's release starts no run.
- The index port spaces the read handshakes of one ID at least four cycles
  apart, and lands beats in 12 entries behind one input register, so that
  the beats of one slice no longer hold the channel for the others.
- BUSY, DONE and ERROR change at the same register edge.
- The registers that a reset does not clear see its assertion through a
  clocked copy of the synchronizer's output.

The run list and the constraint files are release 1.1's. The constraints take the period from
the variable ``CORE_PERIOD`` (833 for the grade, 909 by default), and the
slice's west ports keep the top's absolute share of 545 ps, so the slice's
side of a boundary span is 261 ps behind the unchanged trunk (Mullet-IGU
specification, section 14). The layouts differ from release 1.1's as
follows.

- The slice is release 1.1's netlist, laid out again at 833 ps; the flow's
  repair closes it by threshold swaps and sizing, at 54.1% of its core.
  Synthesized at 833 ps it held 54.5% and failed its limit (record R26).
- The top is the patched sources synthesized at 833 ps, laid out again on
  the grade's slice, inside release 1.1's west column and with release 1.1's
  pin table.
- Repair may change the threshold and size of the top's scan flops and
  clock gates, and the functional hold pass may add buffers up to 50% of
  the cells, so that the capture-mode pass no longer delays functional
  paths.
- Every clock gate of the top that drives more than 24 registers is copied
  before the tree, one copy for each cluster of its registers (198 copies).
  The gates' clocks no longer run 186 ps ahead of the port registers.
- The routed stage reads each mode on a full extraction, and its
  capture-mode round repairs slew and load alone. The ECO stage on the
  routed top puts a delay buffer before each of the capture mode's few
  ends short of 3 ps of hold (six), and swaps four cells on their sites:
  two clock-tree leaves, for the port registers' skew and the register
  clock's pin slew, and two hold buffers on one bank input (record R29).

No register stage was added on the response or request paths, so the head
latency (9 cycles longest, exactly the bound), the request FIFO's depth,
the wait at the pins (derived 47 cycles) and the stay in a skid entry
(derived 95) are release 1.1's. A beat from the index memory reaches its
slice one cycle later, through the landing entries' input register.

3 How each release is built
===========================

The three releases are built from the same checkout.

================ ====================== ===================================================
Release          Target                 What it runs
================ ====================== ===================================================
1.2              ``make signoff``       the grade's synthesis, both levels at 833 ps in
                                        ``build/flow_1200``, the drop-in and floorplan
                                        checks, the views, the sign-off command on
                                        ``igu_slice-1200`` and ``igu_top-1200`` with
                                        ``--record``, the chain maps, the netlist
                                        simulations at 833 ps and the project's own checks
1.1              ``make release-1.1``   release 1.0's levels, the patched copy, the ECO top
                                        and the views, compared with the checksums of
                                        release 1.1's clean rebuild (R24, 39 files) and of
                                        release 1.0's (R21, 24 files)
1.1, signed off  ``make signoff-1.1``   the same, with release 1.1's whole sign-off runs
                                        and own checks
1.0              ``make release-1.0``   release 1.0's levels and slice views, compared with
                                        release 1.0's checksums
================ ====================== ===================================================

``make release-1.1`` ran at commit ``d9da683`` in a fresh clone with an
empty build and HOME, in 21 minutes: both comparisons passed, 39 and 24
files (record R27).

4 Views
=======

``make GRADE=1200 views`` writes the grade's views into ``build/views_1200``,
one folder a level, with a manifest of every file, its size, its checksum
and the commit that built it. In the clean rebuild both manifests name
``d1d831a`` with no local change. The set is release 1.1's: GDS, LEF, Liberty at
the slow, typical and fast corners (each written in a session of its own
from an SDC without the ports' driving cells), the netlist with and without
supply pins, SPEF a corner and SDC a mode, with ``core_clk`` at 833 ps in
the functional and BIST modes. The views check holds them to the netlists, to each other and to what the
top's sign-off read, and passes (637 slice and 2,065 top pins alike, record
R27).

5 Figures
=========

The main figures of release 1.2 before the port repairs are given in the
following table, beside release 1.1's. Release 1.2's come from its clean
rebuild (record R27) and release 1.1's from its own (record R24). The
figures with the repairs follow the table.

=============================================== ================ ================
Figure                                          Release 1.1      Release 1.2
                                                (R24)            (R26, R27)
=============================================== ================ ================
Period of ``core_clk``                          909 ps           833 ps
Setup slack, every mode, SS, slice / top        +35.7 / +16.8 ps +27.6 / +5.0 ps
Hold slack, every mode and corner, slice / top  +11.4 / +7.0 ps  +9.1 / +7.3 ps
Flat timing of both levels, setup / hold        +14.0 / +8.5 ps  +3.2 / +7.2 ps
Clock skew across the levels, slow / fast       30.7 / 20.3 ps   19.7 / 23.0 ps
Slice utilization                               54.3%            54.1%
SLVT share, slice / top / whole                 3.1 / 17.4 /     2.9 / 19.2 /
                                                8.0%             8.2%
Clock gates at the top                          229              427
Power at the workload                           304.8 mW         329.6 mW (2.0
                                                                 mW macros),
                                                                 333.9 mW (2.18)
Static drop, slice, own figure                  0.67% / 0.71%    0.72% / 0.77%
Static drop, top, ir_spread                     1.32% / 1.05%    1.44% / 1.24%
Both levels at 1.25 times the power             2.49% / 2.19%    2.71% / 2.52%
Static drop, top, sign-off check (open)         3.72% / 2.96%    3.99% / 3.17%
Conflict-free and random throughput             8.00, 7.39       8.00, 7.39
Longest wait at the bank pins, bench            9 cycles         9 cycles
Scan chains, shifted on the final netlist       36 of 36         36 of 36
Memory BIST, mbist mode at the period           24 of 24, macro  24 of 24, macro
                                                13 named         13 named
Four-state run, unknown control outputs         0                0
=============================================== ================ ================

The setup and hold slacks of the top are those of its sign-off timing with
``--only`` on the layouts of record R26, which the clean rebuild reproduced
file for file; the top's whole run in the clean rebuild read the same
figures (+4.97 and +7.30 ps) and passed its slack check (84 items). The flat, skew and static-drop figures come from the
project's own checks on the same layouts.

With the port repairs, the clean rebuild of commit ``ff3bfad`` (record R30)
reads, in the top's whole run, setup +0.4 ps and hold +1.5 ps in every
mode, port registers within 34.3 ps of the mean arrival, 52.9 ps of
clock-pin slew at TT, 340.3 mW at the workload with 2.0 mW macros, and
12,039.8 um2 of standard cells, and its bench catches 30 of 30 and 20 of
20 mutants. The project's own checks on that layout read flat timing
+10.8 ps setup and +1.4 ps hold, skew across the levels 35.1 ps slow and
31.6 ps fast, ir_spread 1.49% VDD and 1.13% VSS, both levels at 1.25 times
the power 2.77% VDD and 2.38% VSS, and an SLVT share of 20.0% at the top
(9.3% whole). Scan shifts 36 of 36 chains, BIST names macro 13, and the
four-state run has no unknown output.

6 Open items
============

The open items of the release and its known weaknesses are given in the
following table.

============================= =================================================
Item                          State
============================= =================================================
Release                       Not marked. The clean rebuild with the port
                              repairs ends in SIGNOFF OPEN on the top's two
                              listed rows (record R30).
Top sign-off margins          Setup +0.4 ps and hold +1.5 ps, at bank
                              inputs of the response crossbar, where the
                              flow reads +6.8 ps and +3.8 ps.
Flat hold                     +1.4 ps in capture mode at the fast corner,
                              the thinnest margin of the repaired layout.
Top static drop, sign-off     4.00% VDD against 1.6%, with the same fault of
check                         the check as release 1.1's, and at the locked
                              2.0 mW a macro. ir_spread, at 2.18 mW a macro,
                              stands in and passes.
Stay in a skid entry          No figure, as in release 1.1: the RTL's watch
                              fails any stay over 128 cycles, and the
                              specification derives at most 95.
Index memory latency          The bound of 100 cycles is 83.3 ns at the
                              grade; a memory that met it at 1.1 GHz with
                              88 ns misses it (integration notes, section
                              11.4).
Surviving slice mutants       Mutant 2 survives, and mutant 98's joining
                              step is read from the RTL; the equivalence
                              checker left both undecided (tools notes).
CI time                       CI runs coverage and mutants on every
                              release's configurations, in two lanes: 21 of
                              21 steps passed in 24 minutes 41 seconds
                              (fresh clone at ``3fda46d``), against 20.
============================= =================================================

The integration notes give the grade's clocks, power, latency bounds in
nanoseconds and cycles, and views (Mullet-IGU integration notes, section
11).
