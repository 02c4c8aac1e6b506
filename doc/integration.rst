..
   ===========================================================================
   integration.rst : what chip integration must provide and receives
   ===========================================================================

==========================================
Mullet-IGU integration notes
==========================================

1 Design
========

Mullet-IGU is handed off as one hard block, ``igu_top``, which contains eight
copies of the hardened slice ``igu_slice`` and 24 register-file macros. The
scratchpad banks and the index memory connect to its west edge, the execution
array abuts its east edge, and the register port, the TAP and the scan ports
are on its north edge. Its ports and registers are given in the Mullet-IGU
interface, and its clocking, resets and floorplan in the Mullet-IGU
specification.

The measured figures in this document come from release 1.0, the clean
rebuild of commit 28cb61d: the slice of run R16 (layout commit f48d669) and
the top of run R18 (layout commit fded811), each in a table that names its
run. The slice is signed off. The top's sign-off ends open on one item, the
static-drop check, which section 10 lists with its cause.

Release 1.1's top, the same top after the response arbiter's ECO, keeps
release 1.0's ports, pins, outline, placement, clock tree and slices. Its
figures come from the clean rebuild of commit e6b72e1 (run record R24), and
differ from release 1.0's only where this document says so: setup +16.8 ps
and hold +7.0 ps at sign-off, flat timing +14.0 ps and +8.5 ps, skew across
the levels 30.7 ps and 20.3 ps, power 304.8 mW, and ir_spread 1.32% VDD and
1.05% VSS. Its sign-off ends open on the static-drop check and on the
skid-stay goal, which no run can measure at the pins.

Release 1.2 is a speed grade of release 1.1 at 1.2 GHz, built again at both
levels and placed in the chip as a drop-in for it. Section 11 gives what
differs for integration.

2 Clocks
========

2.1 Clock ports
---------------

The unit takes two clocks and returns one, as the following table gives.

============ ===== ====================== ==================== ===========================
Port         Dir   func and mbist         shift and capture    Relation
============ ===== ====================== ==================== ===========================
core_clk     in    909 ps (1.1 GHz)       10 ns                the unit's clock
csr_clk      out   1,818 ps (550 MHz)     10 ns, as core_clk   ``core_clk`` divided by
                                                               two, synchronous
tap_tck      in    20 ns                  20 ns                asynchronous to both
============ ===== ====================== ==================== ===========================

The AXI4-Lite master must run on ``csr_clk`` itself. A divide-by-two of
``core_clk`` made outside the unit can start on the other core edge, and the
register port's budgets would then fall on the wrong edge. The port budgets
of the ``core_clk`` interfaces count from the core clock's mean arrival at
the unit's registers, so the chip's registers across those ports must be
clocked at about the arrival that section 2.2 gives. The budgets of the
register port count from the ``csr_clk`` pin (section 4).

2.2 Register clock phase
------------------------

The register clock comes from a flop in ``igu_clk_div`` that toggles at every
rising edge of ``core_clk`` and drives a clock select built from kit gates.
Each rising edge of ``csr_clk`` therefore follows a rising edge of
``core_clk``, one in every two, and each falling edge follows the rising core
edge in between. The falling edge of ``core_clk`` is not used. Which of the
two core edges starts a register cycle is set when a joint reset ends, since
the first rising edge of ``csr_clk`` follows the third core edge after the
first release (Mullet-IGU interface, section 5.2). The phase then holds
through any reset of one domain alone. In the scan modes the divider is
bypassed and ``csr_clk`` equals ``core_clk``.

In the layout, ``csr_clk`` is driven by a buffer from a leaf of the register
clock's tree, which is balanced as a gated branch of the core clock's tree
(Mullet-IGU specification, section 4.1). Its edge at the pin thus lies close
to the core clock's edge at the unit's registers. The arrivals measured by
sign-off in the functional mode are given in the following table, in ps after
the edge at the ``core_clk`` pin.

====== ================================ ================== ==========
Corner ``core_clk`` at the registers,   ``csr_clk`` at its Difference
       mean (R18)                       pin (R18)
====== ================================ ================== ==========
SS     548.0                            560.4              +12.4
TT     412.4                            409.5              -2.9
FF     334.5                            323.5              -11.0
====== ================================ ================== ==========

Crossings between the register and core clocks are timed as single-cycle
paths of 909 ps and need no synchronizer. Crossings between ``tck`` and
``core_clk`` pass two-flop synchronizers.

3 Resets
========

3.1 Order and lengths
---------------------

Every reset is active low, asserted asynchronously and released through a
synchronizer on its own clock. The minimum lengths and the release order are
those of the Mullet-IGU specification, sections 4.2 and 4.3, and are given in
the following table.

=================================================== ============= =====================================
Reset                                               Minimum       Release
=================================================== ============= =====================================
``core_rst_n`` alone                                8 core cycles at any time
``csr_rst_n`` alone                                 8 core cycles at any time
``tap_trst_n``                                      1 TCK cycle   with ``tap_tms`` held high
Joint, ``core_rst_n`` and ``csr_rst_n`` together    8 core cycles ``core_rst_n`` at least 8 core
                                                                  cycles before ``csr_rst_n``
=================================================== ============= =====================================

The joint order also applies at power-on. It gives the register domain and
an AXI4-Lite master with a synchronous reset four ``csr_clk`` edges in reset,
because the register clock stops during a joint reset. Integration must also
keep the following rules.

- The scratchpad banks and the index memory must be reset whenever
  ``core_rst_n`` and ``csr_rst_n`` are asserted together. The joint reset
  resets the unit's end of the bank and index interfaces, and AXI4 requires
  both ends of an interface to share one reset.
- The execution array shares ``core_rst_n``, since the element streams lose
  their valid in a core reset.
- The AXI4-Lite master shares ``csr_rst_n``.
- ``tap_trst_n`` must be asserted at power-on, because the TAP's flops have
  no other reset.

In the scan modes the reset synchronizers are held released, so that scan
controls every flop.

3.2 A reset of one domain alone
-------------------------------

What each reset does at the ports is given in the following table. The
effects inside the unit are given in the Mullet-IGU specification, section
4.2, and the port stage in the Mullet-IGU interface, section 5.

============== ==================== ====================================================
Reset          Ports                At the ports
============== ==================== ====================================================
``core_rst_n`` bank, index          Each request already presented completes, and no
                                    valid is withdrawn. A request can still be presented
                                    at the first core edge after the assertion, and none
                                    from the second. Responses and beats still owed are
                                    accepted and discarded. New requests wait until
                                    nothing is owed.
``core_rst_n`` element streams      ``elem_valid`` falls within three core cycles of the
                                    assertion.
``core_rst_n`` register port        ``csr_clk`` keeps running. From the fourth core edge
                                    after the assertion to the third after the release,
                                    START = 1 returns SLVERR and STATUS reads 0. A START
                                    written while the port stage drains after the
                                    release is held, BUSY reads 1, and the stream starts
                                    when the drain ends.
``core_rst_n`` TAP                  A BIST run ends, and a start level still high at the
                                    release starts none.
``csr_rst_n``  register port        The valid and ready outputs fall asynchronously and
                                    stay low until two ``csr_clk`` edges after the
                                    release. The descriptor registers reset to 0.
``csr_rst_n``  all others           Running streams continue with the descriptor that
                                    they loaded, and a START already decided runs with
                                    the descriptor written before it. ``csr_clk`` keeps
                                    running.
``tap_trst_n`` TAP                  The controller enters Test-Logic-Reset with IDCODE
                                    selected, and ``tap_tdo`` is low. A BIST run
                                    continues.
Joint          bank, index          The port stage is reset, its valid and ready outputs
                                    fall, and nothing is owed afterwards.
Joint          element streams, TAP As for ``core_rst_n``.
Joint          register port        ``csr_clk`` stops low at the first core edge, and
                                    its first rising edge follows the third core edge
                                    after the first release.
                                    The valid and ready outputs stay low as for
                                    ``csr_rst_n``.
============== ==================== ====================================================

4 Port budgets and margins
==========================

The outside delays of the Mullet-IGU specification, section 8.1, are given
in the following table against the worst slack on the paths that start or
end at the ports of each interface. The slack is that of the flat timing of
both levels on the final netlists and parasitics of release 1.0 (R16 and
R18), from the project's port margin report (``checks/port_margins.sh``).
Setup slack is taken at the slow corner in the modes in which the budget
applies (func and mbist, or shift and capture for the scan ports). Hold
slack is the worst over all modes and corners, which is the fast corner for
every group. Minimum outside delays are 0.

=========================== ===== ============================= ========== ========== ========= =========
Interface                   Edge  Outside delay, in and out     Setup in   Setup out  Hold in   Hold out
                                                                (ps, R18)  (ps, R18)  (ps, R18) (ps, R18)
=========================== ===== ============================= ========== ========== ========= =========
Bank requests and responses west  500 ps, ``core_clk``          +14.4      +125.0     +19.4     +57.0
Index read port             west  410 ps, ``core_clk``          +23.8      +228.6     +24.4     +72.4
Element streams             east  320 ps, ``core_clk``          +24.9      +278.5     +13.8     +65.2
Descriptor registers        north 909 ps, 50% of ``csr_clk``    +20.6      +200.5     +65.6     +41.6
TAP                         north 8 ns, 40% of ``tck``          +11,502.1  +1,755.8   +15.4     +10,071.2
Scan                        north 4 ns, 40% of ``core_clk`` in  +3,491.3   +4,636.5   +23.5     +43.5
                                  the scan modes
Resets                      west, one core period, maximum      +515.2
                            north
=========================== ===== ============================= ========== ========== ========= =========

The bank response inputs use their whole budget. Their worst path, from
``bank_rsp_valid`` into a response skid entry's clock gate enable, is also
the top's worst setup path, so the banks must hold to the 500 ps. The
sign-off timer reads the same port at +18.0 ps, with the slices as timing
views. The register port's worst input path runs from ``csr_arvalid`` into
the read data register, +20.6 ps in both timers (it was +111.3 ps in R17,
before the top's M7 straps moved), so the AXI4-Lite master must also hold
to its budget. The element stream's input ends at each slice's
``elem_ready`` pin, whose timing view holds the path to the output
register's enable. The TAP's output leaves on the falling edge of TCK, which
sets its margins.

Release 1.1's top keeps every budget. Its margins, from the same report on
the ECO top of the clean rebuild (R24), are given in the following table.
Every margin under 100 ps moves by at most 1.3 ps from release 1.0's, and
the others by at most 7.9 ps (the resets' setup, with over 500 ps to spare),
since the ECO's new cells and rerouted nets lie beside the response
arbiter.

=========================== ========== ========== ========= =========
Interface                   Setup in   Setup out  Hold in   Hold out
                            (ps, R24)  (ps, R24)  (ps, R24) (ps, R24)
=========================== ========== ========== ========= =========
Bank requests and responses +14.0      +125.3     +18.2     +58.3
Index read port             +22.8      +229.1     +23.3     +73.7
Element streams             +24.8      +278.8     +12.7     +66.5
Descriptor registers        +20.3      +198.9     +65.6     +41.6
TAP                         +11,502.1  +1,755.8   +15.4     +10,071.2
Scan                        +3,486.0   +4,636.7   +22.4     +44.8
Resets                      +507.3
=========================== ========== ========== ========= =========

The budgets assume every input driven by ``BUFx4_ASAP7_75t_R`` and 10 fF on
every output, with 4 fF on the element outputs, since the execution array
abuts the east edge. The three resets are bounded to one core period from the
pin to their first flops. Outside the scan modes ``scan_in`` is held at 0
and ``scan_out`` is not timed.

5 Pins and layers
=================

5.1 Top
-------

The top's pins are placed by the floorplan stage on the edges and layers
given in the following table. The spans are those of R18's layout, with
``y`` from the south edge and ``x`` from the west edge.

=================================================== ===== ======== ========================================
Ports                                               Edge  Layers   Span (R18)
=================================================== ===== ======== ========================================
``bank_*``, ``idx_*``, ``core_clk``, ``core_rst_n`` west  M4, M6   within 300 um about mid-height,
                                                                   y = 156 to 439 um
``elem_*``                                          east  M4, M6   stream s beside slice s,
                                                                   y = 18 to 528 um
``csr_*``, ``tap_*``, ``scan_*``                    north M5, M7   x = 2 to 57 um, above the west column
``VDD``, ``VSS``                                    die   M9       straps under the bump columns
=================================================== ===== ======== ========================================

The four address bits that the register port does not decode
(``csr_araddr[1:0]`` and ``csr_awaddr[1:0]``) carry no net, and were placed at
the north-east corner in R18.

5.2 Slice
---------

The slice is placed only by the top's floorplan. Its pins are given in the
following table, from its abstract.

================================================ ===== ======== =====================================
Ports                                            Edge  Layers   Span (R16)
================================================ ===== ======== =====================================
all but ``elem_*`` and the supply                west  M4, M6   y = 2 to 59 um
``elem_valid``, ``elem_ready``, ``elem_data``    east  M4, M6   below the odd reorder macro,
                                                                y = 17 to 24 um
``VDD``, ``VSS``                                 die   M6       straps across the width, 5.4 um
                                                                pitch
================================================ ===== ======== =====================================

6 Power
=======

6.1 Bumps and supply
--------------------

The block takes one supply, VDD with VSS, from bumps over the whole block on
a 50 um pitch for each rail. The VSS bumps lie at (13.58 + 50i, 13.58 + 50j)
um from the die's south-west corner, and the VDD bumps 25 um further on both
axes, wherever a 16 um pad fits inside the core. Each pad lands on a bundle
of five 1.6 um M9 straps of its own rail, 4 um apart, which runs the die's
height under its column of bumps. These straps are the block's supply pins.
Timing is signed off at 0.63 V at the slow corner, and static drop is given
as a share of the 0.7 V typical supply.

The bumps and the load are given in the following table.

==================================== ==========================================
Figure                               Value (R18)
==================================== ==========================================
VSS bumps                            48, in 4 columns of 12
VDD bumps                            33, in 3 columns of 11
Power at the workload                304.4 mW, of which 267.0 mW in the slices
Mean current of a VDD bump           13.2 mA
==================================== ==========================================

The planned outline of section 7 holds the same bumps. Each of the 24 macros
counts 2.0 mW, and the specification's limit of 3% at 1.25 times the peak
gather power is 2.4% at the workload's power.

6.2 Grid and static drop by level
---------------------------------

The grid of each level and its static drop at the workload's power are given
in the following table, against its share of the 2.4% (Mullet-IGU
specification, section 9).

========================== ============================================= ====== ==================== ========
Level                      Grid                                          Share  Static drop          Run
========================== ============================================= ====== ==================== ========
Slice, sign-off            M1 and M2 rails, M5 and M6 straps at 5.4 um,  0.8%   0.67% VDD, 0.71% VSS R16
                           supply pins on M6
Top, sign-off check        M7 straps at 10.8 um, M8 at 5.2 um            1.6%   3.72% VDD, 2.96%     R18
                           alternating, M9 bundles at 25 um, supply             VSS, open
                           pins on M9
Top, the project's check   as above, each slice drawing through its own  1.6%   1.32% VDD, 1.04% VSS R18
                           supply pins
Slice and top              the slice's sign-off and the project's check  2.4%   1.99% VDD, 1.75% VSS R16, R18
========================== ============================================= ====== ==================== ========

The sign-off check feeds each slice's current at one point, its centre, and
reads about the same drop at every slice wherever it sits (record R18). The
project's own check draws each slice's current through its M6 supply pins,
with the bumps as sources, and stands in for the sign-off check until that
item is closed (section 10). The top's M7 straps are offset from the
slice's pins, so that VDD meets each slice in twelve columns. At 1.25 times
the workload's power, both levels together drop 2.49% on VDD and 2.19% on
VSS against the 3% of the specification.

7 Placing the top
=================

The top is a rectangle of 181.818 x 590.220 um (107,313 um2) in R18
(Mullet-IGU specification, section 7.2). It is placed unrotated, with its west edge towards the scratchpad
banks and its east edge against the execution array. The block uses M1 to
M7 for signals and M7 to M9 for supply over its whole outline, so no chip
wiring crosses it. Its signal pins are reached at the die edge, and its
supply pins from the bumps above. The bump grid of section 6.1 counts from
the die's south-west corner, so the chip's bumps over the block must keep
that grid.

The abstract for placement is the top's LEF among the hand-off views
(section 8). It gives the outline, the pins of section 5.1 and the M9 supply
straps, and blocks each layer that the block uses over the whole outline.

8 Hand-off views
================

``make views`` writes the views of each level into ``build/views/igu_slice/``
and ``build/views/igu_top/`` from the final routed databases. Each file is
named after its level, with the corner or mode appended. The views of each
level are given in the following table.

========== ================================================================
View       Contents
========== ================================================================
GDS        layout, with the slices and the macros merged at the top
LEF        abstract, with the pins and the supply straps
Liberty    timing model at the slow, typical and fast corners
Netlist    gate-level netlist, and a power netlist with the supply
           connections
SPEF       extracted parasitics, one file a corner
SDC        constraints, one file a mode (func, shift, capture, mbist)
Manifest   every file of the folder with its checksum
========== ================================================================

Timing through the register-file macros rests on their typical-only Liberty
with a 10% derate, so the Liberty views' figures through a macro are
estimates. The kit's extraction rules hold one corner, so the three SPEF
files of a level carry the same wires and differ only in rounding. The chain map of each level, which lists each chain's flops in
shift order, is kept with these documents and is rebuilt from the final
layouts by ``make chain-maps``. The TAP instructions are those of the
Mullet-IGU interface, section 6.

9 Test
======

Scan is full, with 36 chains on ``scan_in`` and ``scan_out``. Chains 0 to 3
are the top's, and chain ``4 + 4s + k`` is chain ``k`` of slice ``s``
(Mullet-IGU interface, section 2.7). The tester shifts and captures at 10 ns
with ``scan_mode`` high throughout and ``scan_en`` high in shift.

Memory BIST runs at core speed with ``core_clk`` at 909 ps, and is started and
read through the TAP. The instruction list, codes and register lengths are
those of the Mullet-IGU interface, section 6. A BIST run must not overlap a
stream, and START is refused while it runs. The scan settings, the chains
and the BIST sequence are given in the Mullet-IGU interface, section 8.

10 Open items
=============

The top's whole sign-off run on the clean rebuild ends in SIGNOFF OPEN with
one open item, and with the release bars it fails on that item alone. The
open items and the known weaknesses of the block are given in the following
table, each with its figure and cause.

=================================== ============================ =============================================
Item                                Figure                       Cause
=================================== ============================ =============================================
Static drop, sign-off check         3.72% VDD, 2.96% VSS against The check feeds each slice's current at its
                                    1.6% (R18)                   centre, as its own output shows. The
                                                                 project's own check stands in and reads
                                                                 1.32% VDD, 1.04% VSS.
Response arbiter, release 1.0       up to 1,023 cycles at the    A head response restarts the rotation after
                                    pins (its documents gave     its own port, so a non-head response can be
                                    512)                         passed over until it becomes its slice's
                                                                 head. Release 1.1 bounds the wait at the
                                                                 pins by 47 cycles and the stay in a skid
                                                                 entry by 95 (specification, section 6.7).
Mutants                             With release 1.0's bench, 2  At the top a credit count's bit 9, a drain
                                    of 30 and 1 of 20 control    counter's bit 13 and the BIST enable; at the
                                    survive at the top, 2 and 2  slice a BIST address bit, a collar's compare
                                    at the slice                 enable and two of the control draw. Later
                                                                 bench cases catch all at the top and all
                                                                 but two at the slice (records R22, R23).
=================================== ============================ =============================================

11 Release 1.2
==============

11.1 Drop-in
------------

Release 1.2 is release 1.1 placed and routed again at both levels for a core
clock of 833 ps (1.2 GHz). It takes release 1.1's place in the chip without
a change to the chip's floorplan. Its outline (181.818 x 590.220 um), pin
positions, pin layers, supply straps and bump grid equal release 1.1's, and
its ports behave in every core cycle as release 1.1's do, except at the
index port, the START and BIST handshakes and a reset's assertion
(Mullet-IGU interface, sections 2.4, 3, 4, 5 and 6.4). The module names
stay ``igu_top`` and ``igu_slice``. Its timing, power and layout views are
new, since both levels are laid out again.

What the chip must change for the grade is given in the sections below: the
clocks, the power drawn through the same bumps, and the index memory's
latency, which is bounded in core cycles and so becomes shorter in
nanoseconds.

11.2 Clocks and budgets
-----------------------

The unit's clocks at the grade are given in the following table.

============ ===== ====================== ==================== ===========================
Port         Dir   func and mbist         shift and capture    Relation
============ ===== ====================== ==================== ===========================
core_clk     in    833 ps (1.2 GHz)       10 ns                the unit's clock
csr_clk      out   1,666 ps (600 MHz)     10 ns, as core_clk   ``core_clk`` divided by
                                                               two, synchronous
tap_tck      in    20 ns                  20 ns                asynchronous to both
============ ===== ====================== ==================== ===========================

The register clock's phase follows section 2.2, and crossings between the
register and core clocks are single-cycle paths of 833 ps. The minimum
reset lengths and the release order of section 3 are counted in core
cycles and do not change, so eight core cycles are now 6.7 ns. Memory BIST
runs with ``core_clk`` at 833 ps.

The outside delays of section 4 hold in picoseconds: 500 ps at the bank
ports, 410 ps at the index port and 320 ps at the element streams. The
chip's paths to these ports must therefore fit the same delays within the
shorter period. The register port's delay stays at 50% of ``csr_clk``,
which is 833 ps, and the TAP's and scan ports' delays are unchanged.

11.3 Power
----------

The workload's power at 1.2 GHz is 344.6 mW (release 1.1: 304.8 mW at 1.1
GHz), counting each of the 24 macros at 2.18 mW, its 2.0 mW at 1.1 GHz
scaled with the clock. The sign-off power check, which counts the locked
2.0 mW a macro, reads 340.3 mW on the repaired top, and 24 times 0.18 mW
comes on top (records R29, R30). It is drawn through the bumps of section 6.1,
so the mean current of a VDD bump is 15.0 mA (release 1.1: 13.2 mA). Both
levels together drop 2.77% on VDD and 2.38% on VSS at 1.25 times this
power, against 3% (records R29, R30). The top's sign-off check of static drop
keeps release 1.1's fault (section 10), and the project's own check
stands in for it.

11.4 Latency
------------

The unit delivers eight elements a cycle on conflict-free indices, and at
least 7.32 on random ones, while the index memory returns each beat within
100 core cycles of the acceptance of its read address, at a fixed or varying
latency and with the beats of different IDs in any order (Mullet-IGU
specification, section 6.3). The latency
bound is set in cycles, so it shortens in nanoseconds at the grade, as the
following table gives.

======================================= ================ ================
Figure                                  Release 1.1      Release 1.2
                                        (909 ps)         (833 ps)
======================================= ================ ================
Index-port latency bound, 100 cycles    90.9 ns          83.3 ns
Index memory that answers in 88 ns      97 cycles        106 cycles
Head-response bound, 9 cycles           8.18 ns          7.50 ns
======================================= ================ ================

An index memory that answers in 88 ns therefore meets release 1.1's bound
and misses the grade's, and eight elements a cycle are then not assured.

A response that answers its slice's head slot is taken at the east edge
within 9 core cycles of the first edge at which its ``bank_rsp_valid`` is
high. The grade's response path is release 1.1's, whose longest head
response takes 9 core cycles, exactly the bound (Mullet-IGU specification,
section 5), and every run of the grade's bench asserts the bound. The bounds
that a bank sees hold in cycles as in release 1.1, at most 47 cycles of wait
at the pins and 95 cycles of stay in a skid entry.

11.5 Views
----------

The grade's views are the set of section 8, written by ``make GRADE=1200
views`` into ``build/views_1200/igu_slice/`` and ``build/views_1200/igu_top/``,
and each file is named after its level with the corner or mode appended. They are
given in the following table against release 1.1's.

========== ===================================================================
View       Release 1.2
========== ===================================================================
GDS        new layout of both levels, in release 1.1's outline
LEF        outline, pins and supply straps equal to release 1.1's (the top's
           abstract is byte for byte release 1.1's, record R26)
Liberty    new, timed at 833 ps, at the slow, typical and fast corners
Netlist    new, with the power netlist
SPEF       new, one file a corner
SDC        new, ``core_clk`` at 833 ps in func and mbist, one file a mode
Manifest   every file of the folder with its checksum and the grade's commit
========== ===================================================================

The cell names are ``igu_top`` and ``igu_slice`` as in release 1.1, so the
grade's views replace release 1.1's one for one, and a chip reads one
release or the other. Timing through the register-file macros remains an
estimate, as section 8 says.
