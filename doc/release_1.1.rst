..
   ===========================================================================
   release_1.1.rst : what release 1.1 of the block contains
   ===========================================================================

==========================================
Mullet-IGU release 1.1
==========================================

1 Release
=========

Release 1.1 of Mullet-IGU is the hard block ``igu_top`` of release 1.0 with
one functional change in the response crossbar, ``igu_rsp_xbar``, made by an
ECO on release 1.0's routed top. Its design, constraints, flow, patches and
sign-off files are those of commit ``e6b72e1``. ``make signoff`` rebuilt it
in a fresh clone with an empty build and HOME, in 185 minutes, and every
step passed (run record R24). Since that commit only documents, records,
the pending list's wording, the top's chain map traced by the rebuild, and
the picture rule, which now draws release 1.1's top, have changed.

The slice's sign-off ends in SIGNOFF PASS. The ECO top's ends in SIGNOFF
OPEN with two open items, both listed in section 6: the static-drop check,
with the same fault of the check as release 1.0's top, and the skid-stay
goal, which no run can measure. With the release bars the slice passes,
and the ECO top fails on those two listed rows alone (record R24).

The slice, its GDS and its views are release 1.0's, byte for byte. The ports,
pins, outline, placement and clock tree of the top are release 1.0's too; the
frozen check of the ECO top's sign-off holds them to release 1.0's database.

2 What changed since release 1.0
================================

Release 1.0's response arbiter let a bank response that does not answer its
slice's head slot wait at the bank pins, with ``bank_rsp_ready`` low, for up
to 1,023 cycles, and while it waited its port held the bank's responses for
every slice. Release 1.0's documents gave 512 cycles; that figure left out
the cycles in which other slices' head responses take the port first
(Mullet-IGU specification, section 6.7).

Release 1.1 changes only the next state of each slice's rotation starting
point, the 64 registers ``u_rsp_xbar.after_last_q``. A port counts in a
slice's rotation while its older skid entry, or its only one, belongs to the
slice. The starting point moves up to the first counted port and stays there
until the rotation takes that port's entry. The port offer order, the
head-first rule, every port and every other register are unchanged, so the
9-cycle head bound and its latency table hold as in release 1.0.

The specification derives, for any bank traffic and any ``elem_ready``
pattern and independent of the reorder buffer's depth:

- a wait at the bank pins of at most 47 cycles (target 64);
- a stay in a skid entry of at most 95 cycles (target 128).

The interface gives both as a bank sees them (Mullet-IGU interface, section
5.3), and the integration notes list them among the port behaviour.

The bench asserts a pin wait of at most 64 cycles on every bank port and
prints the longest as ``FIGURE rsp_pin_wait``. A watch in the crossbar's
assertion section fails any response held over 128 cycles in a skid entry.
Eight directed cases close the ``port_drain`` run: the derivation's worst
traffic, one case for each of the design review's findings E1 to E5, an
empty port whose stale entry names the slice, and a head that must pass
through the kept entry. On release 1.0's RTL with the bench patches applied,
``port_drain`` fails both new checks (record R23).

3 How each release is built
===========================

Both releases are built from the same checkout by ``make signoff``, which
runs the following steps in this order.

1. Release 1.0: synthesis and equivalence of both levels, the slice to GDS
   and its views, the top to GDS on those views, and the floorplan check.
   These steps read only release 1.0's files; ``checks/release_1_0.sh`` holds
   their results to the checksums of release 1.0's clean rebuild (record R21),
   24 files, the top's final DEF and the slice's GDS and views among them.
2. Release 1.1's sources: ``make eco-src`` applies the patches of ``eco/`` to
   a copy of the RTL and the bench under ``build/eco/src``, with its own
   design file, and the synthesis runs on that copy.
3. The ECO on release 1.0's routed top (``make eco-final``): the fan-in cones
   of the changed registers are taken from the patched synthesis; nets whose
   function the layout already has are taken from the layout; the new cells
   are added, the dead gates swept, the new cells placed beside the arbiter
   with every other cell locked, repaired, and only the changed nets routed
   again. A second round repairs on the first round's extraction. The result
   is ``build/flow/igu_top_eco/``.
4. The hand-off views of the slice and of release 1.1's top, before any step
   writes a tracked file, so that their manifests name the commit.
5. The sign-off command on the slice and on ``igu_top-eco`` side by side,
   with ``--record``, beside the chain maps and the netlist simulations, and
   then the project's own checks on the ECO top's netlist and parasitics.

Release 1.0 alone is built by the same steps at its commit, ``99cbbec``
(design files of ``28cb61d``), whose ``make signoff`` stops after its own
sign-off.

4 Views
=======

``make views`` writes the views of each level into ``build/views/`` with a
manifest of every file, its size, its checksum and the commit that built it.
The slice's views are release 1.0's. The top's views are made from the ECO
top, at the sizes given in the following table.

============================== ================ ================
View                           igu_slice        igu_top
============================== ================ ================
GDS, merged with the kit       32.0 MB          215.4 MB
LEF abstract                   0.10 MB          0.33 MB
Netlist, and with supply pins  5.6 and 8.2 MB   43.8 and 67.4 MB
Liberty, slow, typical, fast   1.7 MB each      5.2 MB each
SPEF, one a corner             20.9 MB each     155.7 MB each
SDC, func, shift, capture and  0.31 MB each     1.02 MB each
mbist
============================== ================ ================

The views check holds the LEF's pins to the netlists' ports and the
Liberty's pins (637 at the slice and 2,065 at the top, at every corner), and
the slice's views to those that the top's flow and sign-off read. Each
Liberty view was written in a session of its own, from an SDC without the
ports' driving cells. Both manifests name the commit as
``e6b72e178300099051ea52c4f6b877cdb7a05887``: the rebuild made the views
before any step wrote a tracked file.

5 Figures
=========

The main figures of release 1.1's top are given in the following table,
beside release 1.0's. Release 1.1's come from the clean rebuild (record R24),
and release 1.0's from its clean rebuild (record R21).

=============================================== ================ ================
Figure                                          Release 1.0      Release 1.1
                                                (R21)            (R24)
=============================================== ================ ================
Setup slack, every mode, SS                     +18.0 ps         +16.8 ps
Hold slack, every mode and corner               +7.3 ps          +7.0 ps
Port registers from the mean clock arrival      26.6 ps          26.6 ps
Flat timing of both levels, setup / hold        +14.4 / +8.5 ps  +14.0 / +8.5 ps
Clock skew across the levels, slow / fast       30.6 / 20.3 ps   30.7 / 20.3 ps
Logic cells                                     31,639           32,307
Cell area                                       9,860.3 um2      9,952.7 um2
Power at the workload                           304.4 mW         304.8 mW
Static drop, sign-off check                     3.72% VDD,       3.72% VDD,
                                                2.96% VSS (open) 2.96% VSS (open)
Static drop, the project's check                1.32% VDD,       1.32% VDD,
                                                1.04% VSS        1.05% VSS
Wait at the bank pins, non-head response        1,023 cycles     47 cycles
(derived)
Longest wait at the bank pins, bench            11 cycles        9 cycles
Stay in a skid entry (derived)                  not stated       95 cycles
Conflict-free and random throughput             8.00, 7.39       8.00, 7.39
Scan chains, shifted on the final netlist       36 of 36         36 of 36
Memory BIST, with one injected fault named      24 of 24, macro  24 of 24, macro
                                                13 named         13 named
Coverage, lines and branches                    99.3%, 97.2%     99.5%, 97.5%
Mutants caught, all and control                 28 of 30,        30 of 30,
                                                19 of 20         20 of 20
=============================================== ================ ================

The frozen check of the ECO top counts 1,156 cells added, 140 removed (each
listed with its reason), 0 resized, 0 moved and 3,959 nets rerouted, with no
change to the ports, pins, pin order, outline or clock tree. Equivalence
with the patched copy's synthesis and with the patched RTL passes. The
slice's figures are release 1.0's; its whole run in the same rebuild ends in
SIGNOFF PASS, and catches 29 of 30 mutants and 19 of 20 of the control draw.

6 Open items
============

The open items of the release and its known weaknesses are given in the
following table.

============================= =================================================
Item                          State
============================= =================================================
Top static drop, sign-off     3.72% VDD against 1.6%, as in release 1.0. The
check                         check feeds each slice's current at the slice's
                              centre, as its own output shows (records R18,
                              R21, R24). The project's own check, which draws
                              each slice's current through its supply pins,
                              stands in and passes.
Stay in a skid entry          No run prints a figure: the stay cannot be seen
                              at the top's pins, and the bench may not reach
                              inside the design. The RTL's watch fails any
                              stay over 128 cycles, and the specification
                              derives at most 95. The sign-off's goal for it
                              is on the pending list.
Derived bounds against runs   The directed cases reach a pin wait of 9 cycles,
                              against a derived 47; no case builds the
                              derivation's worst traffic, which needs heads of
                              other slices at every waiting port in turn.
Surviving slice mutants       Mutant 2, a BIST address bit that changes the
                              macro's read address, survives. Mutant 98 of the
                              control draw is proved equivalent at the slice's
                              ports in two parts, joined by one step read from
                              the RTL, not proved.
Constraint audit time         About an hour a mode on the flat top, so the
                              sign-off file doubles the time-out.
Cell counts                   14,884 a slice and 32,367 at the top, against
                              planned 21,000 and 17,000 (specification,
                              section 1.1).
============================= =================================================

The integration notes give the clocks, resets, port margins, pins, power and
placement of the block, and the interface gives its ports, registers, TAP
instructions, test procedure and the response waits that a bank sees.
