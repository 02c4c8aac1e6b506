..
   ===========================================================================
   r23_arbiter_eco.rst : the response arbiter's change by ECO on the top
   ===========================================================================

=====================================================
R23 Response arbiter change by ECO on the routed top
=====================================================

Release 1.0's response arbiter lets a response that does not answer its
slice's head slot wait at the bank pins until the reorder buffer fills. A
head win restarts each slice's rotation after the head's port, and a port
whose older skid entry is passed over for another slice's head falls behind
the starting point again. The wait is bounded only through the reorder
depth, by 1,023 cycles (specification, section 6.7), and while it lasts the
port holds the bank's responses for every slice.

Release 1.1 changes only the next state of the rotation's starting point,
the 64 registers ``u_rsp_xbar.after_last_q``. A port counts in a slice's
rotation while its older skid entry, or its only one, belongs to the slice.
The starting point moves up to the first counted port and stays there until
the rotation takes that port's entry, so the rotation's own first choice,
which is unchanged, is that port whenever it offers the entry. The port's
offer order, the head-first rule and every other register are as in release
1.0. The specification derives a pin wait of at most 47 cycles and a stay in
a skid entry of at most 95, against targets of 64 and 128.

Release 1.0's RTL, scripts and databases are kept. The change is a patch on
a copy of the sources, and an ECO on release 1.0's routed top database.

Bench
=====

The bench's bound on the pin wait drops from 512 to 64 cycles on every port,
and each run prints ``FIGURE rsp_pin_wait``. A watch in the arbiter's
assertion section fails any response held over 128 cycles in a skid entry.
It is built from windows of past values, because the synthesis tool refuses
an assertion that writes a variable and the simulator has no bounded
repetition. The stay cannot be seen at the top's pins, and the bench may not
reach inside the design, so no run prints the stay. That goal stays open in
``signoff/pending``.

Six directed cases close the ``port_drain`` run, one for the derivation's
worst traffic and one for each review case E1 to E5. On release 1.0's RTL,
with the bench patches applied, the worst-wait case fails both new checks.

.. code-block:: text

   [cycle 12262] CHECK FAILED: response on bank port 1 (tag 05a) offered for more than 64 cycles
   [11203000] %Error: igu_rsp_xbar.sv:350: Assertion failed in igu_tb.dut.u_rsp_xbar.gen_check_stay[2].gen_entry[1]: response held over 128 cycles in skid entry 1 of bank port 2

Run to its end without stopping, release 1.0's ``port_drain`` gives a pin
wait of 125 cycles and a stay of 161. The longest waits of each run are
given in the following table. The pin wait is the bench's figure. The stay
comes from a probe in a scratch copy of the RTL, which the committed bench
cannot hold.

============= =================== ===================
Run           Release 1.0         Release 1.1
              (pin wait / stay)   (pin wait / stay)
============= =================== ===================
workload      0 / 1               0 / 1
conflict_free 0 / 1               0 / 1
stalls        11 / 27             8 / 17
backpressure  7 / 14              7 / 14
idx_latency   0 / 1               0 / 1
errors        7 / 17              7 / 15
core_reset    8 / 14              7 / 15
csr_reset     8 / 17              7 / 14
reset_min     9 / 17              8 / 16
joint_reset   0 / 1               0 / 1
bist          0 / 1               0 / 1
port_drain    125 / 161 (fails)   9 / 19
============= =================== ===================

Throughput is unchanged: 8.00 elements a cycle conflict-free and 7.39 on
random traffic, for both releases. The directed cases reach a pin wait of 9
and a stay of 19, well below the derived 47 and 95, because the derived
worst case needs heads of other slices at every waiting port in turn, which
no case builds.

ECO
===

The patched copy synthesizes to 32,375 cells (release 1.0: 31,707). Its
fan-in cones of the 64 starting-point registers hold 1,971 cells. Copied
whole and repaired, they missed setup by 71 ps at global route, because the
placer could only find sites up to 30 um away. The ECO therefore takes from
the layout every net whose function it already has. Both netlists are
simulated on 4,096 random register states, with slot fields that often
agree and slice fields mostly one-hot, and a cone net whose values equal a
layout net's is taken from the layout. That keeps 127 of the layout's nets
and leaves 777 cells to add. The equivalence check confirms the result.

The ECO's steps are the following.

1. Copy the 777 cells, connect them to the taken nets and to the registers'
   D pins, and remove the 140 gates that then drive nothing.
2. Place each new cell at the mean of the pins it joins, taking a layout net
   by its driver alone and a D pin four times, and legalize with every start
   cell locked.
3. Repair the new cells alone, with every start cell locked and held, and
   every net that did not change held, then route again only the changed
   nets (1,381) and fill.
4. Extract, and repair a second round on those parasitics, which added 253
   buffers and rerouted 765 nets.

Placing the cells at the mean of all pins of each net drew them toward the
middle of large nets, so the last net before a D pin carried up to 12.7 fF
of wire, and the changed paths read -52.4 ps after routing. Repair's own legalizing moved 13 start cells by a site, which the
frozen placement forbids, until they were locked as well as held. The
changed paths read as given in the following table (the layout flow's
timing, slow corner for setup, both corners for hold).

=================================== ============ ============ ============
Figure                              Release 1.0  ECO round 1  ECO round 2
=================================== ============ ============ ============
Worst setup, changed paths (ps)     +60.1 [1]    -2.7         +34.0
Worst setup, whole top (ps)         +10.2        -2.7         +9.9
Worst hold, whole top (ps)          +9.7         +9.7         +9.7
Start cells moved                                0            0
=================================== ============ ============ ============

[1] The worst path into the starting point's registers, release 1.0's own
cone.

Sign-off
========

The ECO top's whole sign-off run, with ``--record``, read the layout and the
patched copy of the sources of commit 37e52db, whose bench predates the bist
run's planted faults (commit d999948). Its items
are given below, with release 1.0's whole run (R21) for comparison.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 754 s
           note: placement: frozen.except allows 140 changes
   PASS  slack        84 of 84 items passed, 3571 s
   FAIL  ir           0 of 2 items passed, 3854 s
           fail drop/VDD: 3.7243 % (at most 1.6), 26.1 mV at u_slice_7 (116.508, 30.129)
           fail drop/VSS: 2.9557 % (at most 1.6), 20.7 mV at u_slice_6 (116.508, 101.553)
   PASS  mutants      2 of 2 items passed, 4620 s
   PASS  sdc          39 of 39 items passed, 10016 s
   OPEN  goals        4 of 5 items passed, 0 s
           error bench_max_rsp_skid_stay: this run measured no figure bench_max_rsp_skid_stay
   SIGNOFF FAIL igu_top-eco (not signed off): 28 passed; failed: ir; open: goals; not applicable: antenna, rebuilt, faults, record

The run took 167 minutes. Every check passed but two. The IR check fails as
on release 1.0's top, for the same fault of the check (record R18): the
ECO top keeps release 1.0's slices and grid, and reads the same figures.
Its pending row named ``igu_top``, which does not cover a configuration of
another name, so the run ends in FAIL, not OPEN. A row for ``igu_top-eco``
is now in ``signoff/pending``; the run has not been repeated with it. The
skid-stay goal is open on its own row.

============================================ ============== ==============
Figure                                       Release 1.0    ECO top
                                             (R21)          (R23)
============================================ ============== ==============
Setup, worst mode, SS (ps)                   +18.0          +16.8
Hold, worst mode, FF (ps)                    +7.3           +7.0
Flat timing across the levels, setup (ps)    +14.4          +14.0
Flat timing across the levels, hold (ps)     +8.5           +8.5
Skew across the levels, slow and fast (ps)   30.6, 20.3     30.7, 20.3
Logic cells                                  31,639         32,307
Cell area (um2)                              9,860.3        9,952.7
Power at the workload (mW)                   304.4          304.8
Coverage, lines and branches (%)             99.3, 97.2     99.3, 97.2
Longest pin wait, bench (cycles)             11 [2]         9
Mutants, all and control                     28/30, 19/20   28/30, 19/20
============================================ ============== ==============

[2] Release 1.0's bench, which printed it as a result line (record R20).

The frozen check's figures are 1,156 cells added, 140 removed (each listed
under except), 0 resized, 0 moved and 3,959 nets rerouted, more than the 1,381 and 765 nets whose wires the two
rounds removed, because the router also redraws wires of neighbouring nets.

The changed paths are not among the worst at sign-off: the worst setup path
is the core reset synchronizer's input, as in release 1.0. On the flow's
extraction the changed paths hold +34.0 ps of setup, and hold is +9.7 ps at
the fast corner on every path, as before the ECO.

The project's own checks on the ECO layout and netlist pass: scan shift
through all 36 chains with a capture cycle (563 of 661 gates closed, as the
map gives), BIST 24 of 24 with macro 13 named in the injected-fault case,
the four-state run with 0 unknown outputs, the layout figures (3 of 3),
cross-level skew, flat timing and the port margins. ir_spread reads
VDD 1.32% and VSS 1.05% against 1.6% (release 1.0: 1.32%, 1.04%). The top's chain map traced from the ECO layout differs from
release 1.0's only in chain 0's repeater count (2,264 against 2,204),
because the ECO's repair buffered register outputs that also feed the
chain.

The mutant draw of the patched copy leaves two survivors in the response
crossbar. Mutant 2 reads a port's valid bits from the port two away when it
decides whether the port counts, which is release 1.1's new logic, and
mutant 23 writes a port's sampled tag into the port two away, which is
release 1.0's kept-entry logic. The BIST enable (104) survived this run's
bench, which predates the planted-fault bist run that catches it.

Open
====

- The skid-stay goal has no figure (``signoff/pending``), and the IR check
  stays a 'tool:' row.
- Mutants 2 and 23 of the draw each have a bench case since the run: an
  empty port whose stale entry names the slice ("empty port case", mutant 2
  waits 160 cycles at port 0 and fails the 64-cycle bound) and a head that
  must go through the kept entry ("kept head case", mutant 23 leaves after
  13 cycles and fails the 9-cycle bound). Both were checked on hand-made
  copies of the mutations in the bench's own script (all 12 runs pass
  unmutated, 28.0 s); no sign-off mutant run has included them yet.
- No clean rebuild of release 1.1 has run, so the run above is not yet a
  release run, and the ECO's scripts have run step by step rather than
  through ``make signoff``.
