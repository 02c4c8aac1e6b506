..
   ===========================================================================
   release_1.0.rst : what release 1.0 of the block contains
   ===========================================================================

==========================================
Mullet-IGU release 1.0
==========================================

1 Release
=========

Release 1.0 of Mullet-IGU is the hard block ``igu_top``, with eight copies
of the hardened slice ``igu_slice`` and 24 register-file macros, in ASAP7 at
1.1 GHz. Its design, constraints, flow and sign-off files are those of commit
``28cb61d``. ``make signoff`` rebuilt both levels from that commit in a fresh
clone with an empty build and HOME, in 211 minutes, and every step passed
(run record R21). The layouts are the slice of run R16 and the top of run
R18, which the rebuild reproduced file for file.

The slice's sign-off ends in SIGNOFF PASS, with and without the release
bars. The top's ends in SIGNOFF OPEN, and with the release bars it fails on
the one listed open item of section 4 alone.

2 Views
=======

``make views`` writes the views of each level into ``build/views/`` with a
manifest of every file, its size and its checksum. The views of the release
are given in the following table, with their sizes in the rebuild.

============================== ================ ================
View                           igu_slice        igu_top
============================== ================ ================
GDS, merged with the kit       32.0 MB          211.7 MB
LEF abstract                   0.10 MB          0.33 MB
Netlist, and with supply pins  5.6 and 8.2 MB   43.9 and 67.5 MB
Liberty, slow, typical, fast   1.7 MB each      5.2 MB each
SPEF, one a corner             20.9 MB each     153.3 MB each
SDC, func, shift, capture and  0.31 MB each     1.02 MB each
mbist
============================== ================ ================

The views check holds the LEF's pins to the netlists' ports and the Liberty's
pins (637 at the slice and 2,065 at the top, at every corner), and the
slice's views to those that the top's flow and sign-off read. The kit's
extraction rules hold one corner, so the three SPEF files of a level carry
the same wires and differ only in rounding. Each Liberty view was written in
a session of its own, from an SDC without the ports' driving cells. The
manifests name the commit as ``28cb61d...-dirty``, because the rebuild had
written the top's chain map and the run table into the clone before the
views.

3 Figures
=========

The main figures of the release are given in the following table. Each
comes from the rebuild's runs (record R21).

=============================================== ================ ================
Figure                                          igu_slice (R16)  igu_top (R18)
=============================================== ================ ================
Setup slack, every mode, SS                     +35.7 ps         +18.0 ps
Hold slack, every mode and corner               +11.4 ps         +7.3 ps
Port registers from the mean clock arrival      12.0 ps          26.6 ps
Die                                             122.04 x         181.818 x
                                                61.02 um         590.220 um
Die area (goal)                                 7,446.9 um2      107,312.6 um2
                                                (7,500)          (108,600)
Power at the workload                           33.4 mW          304.4 mW
Static drop, sign-off check                     0.67% VDD,       3.72% VDD,
                                                0.71% VSS        2.96% VSS (open)
Static drop, the project's check                                 1.32% VDD,
                                                                 1.04% VSS
Flat timing of both levels, setup / hold                         +14.4 / +8.5 ps
Clock skew across the levels, slow / fast                        30.6 / 20.3 ps
Scan chains, shifted on the final netlist       4 of 4           36 of 36
Memory BIST, with one injected fault named                       24 of 24, macro
                                                                 13 named
Coverage, lines and branches                    98.9%, 98.7%     99.3%, 97.2%
Mutants caught                                  28 of 30         28 of 30
=============================================== ================ ================

4 Open items
============

The open items of the release and its known weaknesses are given in the
following table.

============================= =================================================
Item                          State
============================= =================================================
Top static drop, sign-off     3.72% VDD against 1.6%. The check feeds each
check                         slice's current at the slice's centre, as its own
                              output shows (records R18, R21). The project's
                              own check, which draws each slice's current
                              through its supply pins, stands in and passes.
Response arbiter              A non-head response can wait up to 512 cycles at
                              the pins while head responses keep winning. It
                              cannot starve, and the bound is asserted.
Surviving mutants             At the top a credit count's bit 9 and a drain
                              counter's bit 13 survive the release's bench, and
                              the BIST enable of the control draw. At the slice
                              a BIST address bit, a collar's compare enable and
                              two of the control draw survive.
Constraint audit time         About an hour a mode on the flat top, so the
                              sign-off file doubles the time-out.
Cell counts                   14,884 a slice and 31,699 at the top, against
                              planned 21,000 and 17,000 (specification,
                              section 1.1).
============================= =================================================

The integration notes give the clocks, resets, port margins, pins, power and
placement of the block, and the interface gives its ports, registers, TAP
instructions and test procedure.
