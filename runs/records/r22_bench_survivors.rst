..
   ===========================================================================
   r22_bench_survivors.rst : bench cases for the surviving mutants
   ===========================================================================

=============================================
R22 Bench cases for the surviving mutants
=============================================

Release 1.0 left seven mutants alive, three at the top and four at the
slice. This record adds two bench cases, after the release, and says why
the others stay. The RTL and the mutant draw are unchanged.

Cases
=====

Mutant 0 of the top holds bit 9 of a bank port's count of owed responses
at 0 in its decrement, so it can only show once a port owes 512 or more. A
port can owe up to 2,048 (8 slices of 256 reorder slots each), because a
bank may take requests while it holds its responses, and no earlier run
held a bank. The new run ``port_drain`` holds two banks' responses while
four slices fill every reorder slot on each, so that each port owes 1,024
when a core reset comes. A START written after the release must read BUSY,
the stream must make no index read while anything is owed, and it must
finish. Four rounds cover all eight ports, and a core reset and a START
then follow.

Mutant 7 compares the count of index beats left with 2 with its bit 13
held at 0, so the last-beat decision comes 8,192 beats early. It matters
only where the last beat is partial, and every long walk of the bench had
a whole number of beats. The ``errors`` run now also starts, on every slice,
a walk of 65,537 to 65,559 indices that an error in beat 5 cuts short.

The two cases were first checked by switching each mutation into a scratch
copy of the RTL. ``port_drain`` failed with the count mutant moved to each
of the eight banks in turn, after 11,114 cycles on bank 5:

.. code-block:: text

   CHECK FAILED: streams 00000001 still busy after 4000 cycles (BUSY_ALL 00000001)
   CHECK FAILED: stream 5 element 22: expected f45df82d16a1e0d8 (address fc5f638f48), got 2a6707f9e4bfad95

The second line is ``errors`` with mutant 7, after 3,638 cycles.

Mutants that stay
=================

Three BIST mutants survive because the bench cannot plant a macro fault:
the top's BIST enable held at 0 (control draw), and at the slice a collar's
compare enable and its read strobe (control draw). With every macro
fault-free, a BIST run that never writes or never compares also reports
PASS. A bench case with a stuck read bit killed all three in a scratch run,
but it bound a fault model into the macros inside the design, which the
sign-off command's bench rules forbid, so it is not kept. The project's own
BIST check of the final netlists does plant such a fault (macro 13, read bit
17) and reads its FAIL bit, but the sign-off's mutants are not run through
it.

The slice's mutant 2 inverts bit 0 of the BIST address on writes and reads
alike. That swaps the order of words 2k and 2k+1 inside each March
element, so every word still gets its own data, and the run takes the same
2,569 cycles. The macro model has no fault that depends on the order of
neighbouring words, so no test can tell the two apart at the ports.

The slice's mutant 98 (control draw) lets the slice change its
``alloc_new_bank`` output in cycles where ``alloc_new_valid`` is low. The
top's bank allocator reads the bank only together with the valid, so the
two designs agree at the top's ports, and the slice is judged with the
top's bench. Both arguments are read from the RTL and were not proved with
the equivalence checker.

Results
=======

The sign-off command's bench, coverage, gate-level and mutants checks were
run with ``--only`` on the rebuild's layouts (commit 28cb61d plus these
cases, out folders ``igu_top_bench12`` and ``igu_slice_bench12``). They are
no sign-off. Their figures are given in the following table.

=============================================== ============= =============
Figure                                          Release 1.0   With the cases
=============================================== ============= =============
Top mutants caught, all                         28 of 30      30 of 30
Top mutants caught, control                     19 of 20      19 of 20
Slice mutants caught, all / control             28 of 30 /    28 of 30 /
                                                18 of 20      18 of 20
Bench runs a level                              11            12, the most
                                                              a bench may
                                                              hold
Gate-level runs a level                         22 of 22      24 of 24
Coverage at the top, lines / branches           99.3 / 97.2%  99.3 / 97.2%
=============================================== ============= =============

.. code-block:: text

   mutants all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   0,all,caught,test=port_drain,"rtl/igu_req_xbar.sv:177: bit 9 of 'owed_q[b]' stuck at 0 ..."
   7,all,caught,test=errors,"rtl/igu_idx_fetch.sv:193: ... drain_beats_left[13] stuck at 0 ..."
   104,control,survived,,rtl/igu_mbist_ctrl.sv:156: u_mbist_ctrl.mbist_en stuck at 0

The slice's mutant numbers moved with the new bench (its compare-enable
mutant is now number 25), and the same four survive. Neither level has had
a whole sign-off run with these cases, so release 1.0's figures stand as
its own; the next whole run takes them in. The sign-off's simulation of the
twelve runs at the top took 20.9 s (12.0 s for the release's eleven), within
the 40 s that the sign-off command asks all runs to stay under.
