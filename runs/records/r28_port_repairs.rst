..
   ===========================================================================
   r28_port_repairs.rst : repairs at the ports of release 1.2
   ===========================================================================

=============================================
R28 Repairs at the ports of release 1.2
=============================================

Release 1.2's RTL, release 1.1's sources with the patches of ``eco/``,
broke six rules of the interface with legal input: START and a BIST start
close together both took effect, a START was lost in a register reset, a
BIST start level still high at a core reset's release started another run,
reads of one ID left the index port closer than four cycles apart and the
beats of one slice blocked the shared read-data channel, a STATUS read
racing START showed BUSY with the last stream's DONE, and the asynchronous
assertion of a reset reached registers that it does not clear as data. The
repairs are one further patch, ``eco/rtl_port_repairs.patch``, applied after
release 1.1's in ``build/eco/src_1_2``, and each has a case in a further
bench patch, ``eco/tb_port_cases.patch``, within the bench's twelve runs.
The slice's RTL and layout are unchanged. The top was laid out once more
from its new netlist at 833 ps.

Causes and repairs
==================

The causes found and the repairs made are given in the following table.

==== ======================================== ================================================
Item Cause                                    Repair
==== ======================================== ================================================
1    Each side saw the other's decision only  The BIST controller decides only at core edges
     once it reached a register: the register where the register clock falls, the register
     domain's running flag lagged a run by    domain's running flag is loaded at those edges
     several core cycles, and the BIST's busy from the controller's next state, and the
     test missed a decided START that was not controller counts a decided START (its pulse)
     yet in ``busy_q``.                       as busy. START decided at D is refused when the
                                              level is first sampled at E = D - 3 or earlier
                                              and the run starts; from E = D - 2 on, START is
                                              answered as if no run were pending.
2    The start logic dropped a START, and     The START pulse is sampled while the register
     cleared BUSY, while ``csr_reset_core_n`` reset's clocked copy is released, and nothing
     was low, because no copy of the          else in the start logic sees that reset. Each
     descriptor outlived the register reset.  slice's descriptor stage holds by an enable
                                              while its START is held, so the slice loads
                                              the descriptor written before START.
3    The BIST start synchronizer and its edge Both reset to 1, so only a rise after the
     register reset to 0, so a level high at  release starts a run.
     the release looked like a new edge.
4    The spacing count restarted when a read  The count starts at the AR handshake of the ID,
     was loaded into the address register,    and a slice whose read waits in the register is
     which holds on ``idx_arready``. Every    not granted. The shared skid is replaced by 12
     beat passed one shared two-entry skid,   landing entries behind one input register; in
     and routing stopped while the head       each cycle the oldest entry whose slice has a
     beat's slice had no credit.              credit is routed, so a beat waits behind no
                                              beat of another slice.
5    BUSY followed the START pulse at once,   DONE and ERROR are masked by the START pulse,
     while DONE and ERROR came from core      so they change at the register edge at which
     copies that cleared a register cycle     BUSY rises.
     later.
6    ``core_reset_n`` falls asynchronously    Each core-clock synchronizer has a clocked copy
     and gated loads of the port registers,   (an asynchronously cleared first stage and a
     the index address register and their     register without reset), which asserts at the
     owed counts, which it does not clear.    first core edge after the assertion. The bank
                                              ports' pop, the index port's request, the
                                              status copies and the discard take the copy,
                                              through a new input ``issue_rst_n`` where a
                                              module needs it. A request or read can still
                                              be presented at that first edge and is owed;
                                              none is presented from the second.
==== ======================================== ================================================

The repairs changed during the work, and each change is a commit of its
own. The first layout of the repaired top put the descriptor stage and the
landing entries behind clock gates and used the clocked copy as the reset
of the index port and the crossbars. Gate-level runs from all ones then
failed an assertion of the crossbar at the first edge (a register without
reset powers up released), so the modules take the synchronizers' output as
their reset again and the copy only where loads stop. The clock-gate
changes are in the layout section below.

Bench cases
===========

The cases were written from the interface and the defect reports. Each
fails on release 1.1's RTL (``make eco-base-bench-1.2``, seed 1, 7 of 12
runs failed, every failure from a new check) and passes on the repaired
RTL. Their first failing lines on release 1.1's RTL are as follows.

.. code-block:: text

   bist        BIST race at E = D - 3: START was taken and MBIST_STATUS DONE RUNNING changed from 10 to 01, so both took effect
   core_reset  STATUS 000 of slice 2 after a register reset during the drain: its held START was lost
   core_reset  START decided 8 core edges after a core reset with the BIST start level high (TCK running) returned 2: a BIST run followed the release
   csr_reset   register reset 0 core cycles after the edge that decided slice 0's START: STATUS 010 with no index read, so the stream ran from the reset descriptor
   stalls      index reads with ARID 2 accepted 1 cycles apart (address 0150123460), at most one every 4 cycles
   idx_latency unit-stride stream at index latency 90 to 100 6.22 elements a cycle, below 8.00
   errors      STATUS read accepted 2 register cycles after START's write transfer returned 011 response 0: BUSY with the previous stream's DONE or ERROR

The read-spacing check is always on in the index slave, so it also fired
in ``reset_min`` (4 failures). Item 6 has no bench case, since zero-delay
simulation cannot show it; the project's reset assertion check stands in
(below).

Protocol case M2 of ``core_reset`` took its snapshot of the bank ports at
the falling edge before the reset task, which waits for a rising edge and
then asserts ``core_rst_n``. On the repaired RTL a request loaded at that
rising edge, before the assertion, was counted as new (seed 1, port 4:
``bank_req_valid 11111111 after the reset, 11101111 when it was
asserted``). The bench patch takes the snapshot after the first core edge
that follows the assertion, from which edge the interface lets no new
request be presented, and keeps the earlier snapshot's check that some
request stands with ``bank_req_ready`` low. A port that loads at the second
edge while every port is full cannot be told apart by this case.

The ``idx_latency`` phases at an index latency that varies over 1 to 100
cycles run only with ``+index_latency_wide`` (``make eco-index-wide-1.2``).
The repaired design misses its goals there, and the run fails:

.. code-block:: text

   CHECK FAILED: unit-stride stream at index latency 1 to 100 7.63 elements a cycle, below 8.00
   CHECK FAILED: own-bank stream at index latency 1 to 100 7.82 elements a cycle, below 8.00
   CHECK FAILED: random stream at index latency 1 to 100 7.24 elements a cycle, below 7.32

A slice holds 16 reads outstanding and drains a beat into its queue in four
cycles, both inside the hardened slice. With latencies over 1 to 100
cycles and one ID's beats in order, a slow read holds back the fast ones
behind it, which then arrive as a burst that waits in the landing entries,
and the round trip passes the 128 cycles that 16 reads of eight indices
cover. This is listed as a miss of release 1.2.

The default phases give, on the repaired RTL at seed 1, 8.00 elements a
cycle conflict-free at an index latency of 100 and of 90 to 100, and 7.36
to 7.40 on random indices.

Reset assertion
===============

The sign-off crossing check stops at the synchronizer stages that a raw
reset clears and does not follow a stage's clear to its output. On the
unrepaired top it passed, with six reset crossings, all into synchronizer
stages, as it will after the repair, so it cannot list the assertion paths.
Its reset entry now names the synchronizers as its only destinations.
``checks/reset_assertion.py`` stands in. It follows each core-clock
synchronizer's output through the final netlist and fails on every
register it reaches that it does not clear (a data pin that the reset
neither leaves alone nor holds at one value, over 256 random values of the
cone's other inputs, which is a test and not a proof), except the slices'
reset registers and the divider. Its bad case fails a netlist whose
synchronizer gates a load that holds its value in reset.

.. code-block:: text

   unrepaired top (R27's layout)
   reset_assertion: u_core_rst_sync: 1908 register pins reached, 1271 cleared by the reset or allowed, 637 others
     reached u_idx_arb.araddr_q[1]$_DFFE_PP_ pin D, which the reset does not clear
   reset_assertion: u_csr_rst_sync: 227 register pins reached, 211 cleared by the reset or allowed, 16 others
     reached done_q[0]$_SDFFE_PP0P_ pin D, which the reset does not clear
   reset_assertion: FAIL

   repaired top (commit 241c53b's RTL, its layout of attempt 8 below)
   reset_assertion: u_core_rst_sync: 1209 register pins reached, 1209 cleared by the reset or allowed, 0 others
   reset_assertion: u_csr_rst_sync: 217 register pins reached, 217 cleared by the reset or allowed, 0 others
   reset_assertion: PASS

The top's layout at 833 ps
==========================

The slice is release 1.2's of record R26, unchanged (its DEF and GDS equal
R26's sums). The top was synthesized from the repaired copy and laid out
with the grade's flow. Before the repairs the same flow reproduced record
R26's top file for file (final DEF ``a8c093b5...``, +11.0 ps setup and +4.8
ps hold at the flow's routed report). The attempts are given in the
following table, with the flow's own figures (func mode, slow corner for
setup, fast for hold).

======= ============================================ ================= ==========================
Attempt RTL or flow                                  After the tree    Routed
======= ============================================ ================= ==========================
1       first repaired RTL: landing entries and      +0.2 ps           -33.3 ps (TNS -8.05 ns),
        descriptor stage behind clock gates, the                       hold +9.7 ps
        modules' resets on the clocked copy
2       landing entries ungated, each sampling the   stopped [1]
        pins
3       the same                                     -40.0 ps          stopped
4       descriptor stage ungated (15fc752)           -26.8 ps          -56.6 ps (TNS -49.6 ns);
                                                                       24,279 hold buffers
                                                                       against 19,664 before
                                                                       the repairs
5       one input register before the landing        +3.9 ps           +9.2 ps setup, hold
        entries (0a572a5)                                              -5.1 ps (TNS -12.6 ps)
6       modules' resets on the synchronizers again,  -9.9 ps           -226.2 ps after a hold
        the copy only through ``issue_rst_n``                          ECO in the functional and
        (241c53b); hold ECO in two modes                               capture modes (2,340
                                                                       buffers)
7       the same; hold ECO in the functional mode    -9.9 ps           -97.4 ps (1,096 buffers)
        alone (feb5137)
8       the same, without the hold ECO               -9.9 ps           -97.4 ps (TNS -190.2 ns),
                                                                       hold +8.1 ps
9       START sampled only with the register reset   +12.5 ps          -162.7 ps, hold +9.0 ps
        released (46f512f)
10      the same; the last functional round of the   +12.5 ps          -21.4 ps (TNS -3.38 ns),
        routed repair takes every gain (f2ea83c)                       hold +9.0 ps
11      the same, with a hold margin of 2 ps in the  +12.5 ps          -25.5 ps (TNS -0.88 ns),
        capture-mode round (not kept)                                  hold +9.0 ps
======= ============================================ ================= ==========================

[1] The clock tree stage read a net that a pruned buffer had left (fixed in
commit 925d03a).

The descriptor stage behind clock gates came out of the tree up to 170 ps
late (666 ps against a mean near 560) and moved the mean arrival, to which
the ports are timed, 41 ps later; the bank ports' input paths missed. With
each read-data bit captured by all twelve landing entries, hold repair
padded 3,120 input paths and filled the rows beside the bank ports. The
input register cured both, and attempt 5 met setup.

Attempt 5's RTL failed the slice's gate-level runs from all ones: the
crossbar's and the index port's resets were the clocked copy, whose
register without reset powers up released, and their assertions fired at
the first edge. Attempt 6 therefore put the modules' resets back on the
synchronizers. Its tree ended at -9.9 ps, but with global-route wires the
launch reference of the ports, the register nearest the core clock's mean
arrival, sat at 644 ps against 551 ps at the bank ports' registers, and
setup fell to -100.5 ps at global route and -96.6 ps after detailed
routing. The cause of that spread is not found. The hold ECO of attempts 6
and 7 made it worse and is not used; its script stays in the ECO stage,
off unless ``eco_hold_margin`` is set.

Attempt 9's RTL differs from attempt 8's by one AND gate on the start
pulse, and its tree came out at +12.5 ps. Its routed repair reached -2.6 ps
in its functional rounds; the capture-mode round, which times setup at the
scan clock, then took it to -159.3 ps while it repaired hold (-8.8 ps in
that mode), and the last functional round declined to run, with setup too
far from its target for new wires to pay. With every gain allowed in that
round (attempt 10, the grade alone), it reached -18.0 ps, and the routed
top ends at -21.4 ps on a bank input path that carries hold buffers:

.. code-block:: text

   Startpoint: bank_req_ready[3] (input port clocked by core_clk)
   Endpoint: u_req_xbar.fill_q[3][2]$_SDFFE_PP0P_
     594.9  clock network delay (propagated), the ports' reference register
     518.2  clock network delay at the endpoint
     hold72292, hold70604, hold68130, hold68134 on the path
     -21.4  slack (VIOLATED)

Attempt 11 tested whether the capture round's margin caused the padding.
That round found 24 ends short of hold and, with its margin of 8 ps,
inserted 1,723 hold buffers and 160 buffers for 2,689 pins over their
limits. With 2 ps it still took setup to -170.0 ps, so the margin is not
the cause, and the change was not kept.

The top is therefore **not closed at 833 ps** with the repaired RTL: the
routed layout of the final RTL (commit 46f512f, flow of f2ea83c) misses
setup by 21.4 ps. The results swing with small netlist changes (attempts 5,
8 and 9 differ by a few gates), the bank ports' input paths are the limit
in every attempt, and the capture-mode hold repair is what delays them
after routing. The top's sign-off was not run.

Sign-off runs
=============

The slice's whole run (``igu_slice-1200``, with ``--record``) on the
sources of commit 46f512f ends in **SIGNOFF PASS**, 28 checks passed, with
the lock compared:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     (99.4% of lines, 99.3% of branches)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (29 of 30, 19 of 20; survivors 2 and 98)
   PASS  slack        72 of 72 items passed (setup +27.6 ps, hold +9.1 ps)
   SIGNOFF PASS igu_slice-1200: 28 passed

Its IR drop is 0.76% and its power 35.8 mW. The run before it, on commit
0a572a5's sources, ended in SIGNOFF FAIL with 27 checks passed; its rows in
``runs/signoff.csv`` were not kept. Its gate-level check failed on the
``errors`` run alone, from random starts (seeds 2 and 3, and all ones), on
both slice netlists:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 1304 s
         fail synth/test=errors: fails from seed2, seed3, ones: BENCH FAIL
         fail final/test=errors: fails from seed2, seed3, ones: BENCH FAIL
   [cycle 274] CHECK FAILED: STATUS after START = 0: read of 07c returned 00000002 response 0, expected 00000000 response 0

Slice 3's STATUS read DONE before any stream had run on it. The same run
at RTL from random initial values failed alike, and a trace showed
``busy_q`` set at the release of the joint reset: the register domain's
start flops keep their start-up values until its clock runs in its reset,
and the start logic, which the repair had freed of the register reset,
took them as STARTs. Release 1.1's logic had gated the START with the
register reset's synchronizer. Commit 46f512f samples the pulse while the
register reset's clocked copy is released, which still takes a START
decided before that reset (the first core edge after the assertion sees
the copy released). An earlier run on the same layout, with the bench patch of commit
15fc752, failed the bench, coverage, mutants and gate-level checks: its BIST
race case assumed 45 core edges per two TCK cycles, true at 909 ps but not
at the sign-off's 833 ps (fixed in commit 504a592).

The top's function checks (``--only lock,design,bench,coverage,mutants``,
on commit 241c53b's sources) passed: bench 16 of 16 items, coverage, and
mutants 2 of 2 items. One new survivor is listed, mutant 29, which inverts
``start_prev_q[4]`` in the start logic; it awaits a better case.

Own checks on attempt 10's layout
=================================

The project's netlist simulations and layout figures ran on attempt 10's
routed top, which is not closed, with chain maps traced from it into the
build folder (the committed maps stay those of record R27's layout):

.. code-block:: text

   mbist_netlist_sim PASS: pass case 24/24 macros reported, failing none, DONE after 2590 cycles; fault case macro 13 bit 17 stuck at 0, failing 13 (slice 4 even reorder)
   four_state_sim PASS: workload 171153 samples, 0 unknown; reset_min 477177 samples, 0 unknown
   scan_shift_sim PASS: igu_slice 4/4 chains shifted; igu_top 36/36 chains shifted, length 1097-3487, lockups 4, capture 622 of 827 gates closed, 205 open
   layout_figures: PASS, 3 of 3 figures met (SLVT top 19.9%, whole 9.4%; slice 54.1%; chains 0.00% from the mean, 3,486 flops in each of the top's own chains)

Against the committed maps the scan check failed, as it must, since the
top's own chains grew from 2,731 to 3,487 flops with the landing entries.

Not run
=======

The top's whole sign-off, its views, committed chain maps, flat timing,
skew, port margins and static drop, and a clean rebuild with ``make
signoff``, since the top is not closed.
The twelve runs of ``tb/run.sh`` on the final sources ran in a quick build
at -O0 (all pass at 833 ps, and five of them from random initial values at
three seeds); the sign-off's own bench ran on the slice's configuration.
