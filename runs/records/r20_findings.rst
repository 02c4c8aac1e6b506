..
   ===========================================================================
   r20_findings.rst : phase mutant, arbiter wait, S5, R7 and R05
   ===========================================================================

===============================================================
R20 Findings settled: phase mutant, arbiter wait, S5, R7, R05
===============================================================

This record settles five findings that earlier records left open. The RTL
is unchanged.

Register-clock phase mutant
===========================

The top mutant that updates the status registers at every core edge, not
on the register clock's phase, survived R13's mutants check. The
``core_reset`` run now holds a START on its way while the core domain is in
reset, and releases ``core_rst_n`` 0 to 3 core edges before the edge that
decides the START, so both phases of ``csr_clk`` are met. The specification
states the rule that the test checks: a START is accepted only if the core
reset ended at least four core edges before the deciding edge, and answered
SLVERR otherwise (specification, section 4.1). The design answers OKAY,
SLVERR, SLVERR and SLVERR at 4, 3, 2 and 1 edges, in both simulators; the
mutant accepts the 3-edge case.

.. code-block:: text

   mutants check, own --out:   28 of 30 caught (93.3%), control 19 of 20 (95%)
   mutant 20 (register phase)  caught by test=core_reset
   survivors                   0, 7 and 104

No equivalence proof was needed.

Response arbiter order and wait bound
=====================================

The specification said that the response arbiter serves the rest "in the
order they were accepted", while the RTL rotates over the bank ports. The
specification (section 3.1) and the reference model now give the rotation,
and the model gained an arbiter with seven tests of its own.

The specification's section 6.7 derives the longest wait of a non-head
response. With no head response, a response is taken within 8 cycles. A head
response wins at once and restarts the rotation after its own port, and head
responses can come every fifth cycle, so a response five or more ports after
the head's port can be passed over again and again. Each cycle lost that way
fills another reorder slot of its slice, so the waiting response becomes its
slice's head within 2 x 255 lost cycles. At the pins the bound is 1 + 510 +
1 = 512 cycles, and 8 cycles while the head is held back. The bench's wait
check is now an assertion at 512 cycles, with 8 in the ``stalls`` run's
rotation case. The old 32-cycle bound was the bench's own; with 512 alone
three rotation mutants survived, and the 8-cycle case catches them again.
The longest wait seen in the bench is 11 cycles.

No response can starve, because it is served when it becomes its slice's
head. The arbiter is not fair, though: head wins move the rotation, and in
the case above a response waits up to about 510 cycles while its port's pins
stay blocked for other slices. This is listed as a weakness. The RTL is
frozen, and the RTL case itself was not simulated (reference model only).

S5: clock gates' test enable
============================

The scan shift simulation held ``scan_en`` and ``scan_mode`` both high, so it
passed whichever of them drove the clock gates' test enable. The chain map
now traces every clock gate's test enable back to ``scan_en`` through buffers
and inverters only, and the scan shift simulation gives one capture edge with
``scan_mode`` high and ``scan_en`` low, in which each gate must pulse exactly
when its functional enable is high. On R17's final netlists:

.. code-block:: text

   chain_map: 54 of 54 clock gates take their test enable from scan_en   (slice)
   chain_map: 229 of 229 clock gates take their test enable from scan_en (top)
   scan_shift_sim PASS: igu_slice 4/4 chains, capture 39 of 54 gates closed, 15 open;
                        igu_top 36/36 chains, capture 568 of 661 gates closed, 93 open

Both fail on a layout whose gates take their test enable from
``scan_mode``. S5 is closed in the design review.

R7: register port against csr_clk
=================================

R13's whole sign-off run timed all 65 input and 41 output register ports
against ``csr_clk`` at its pin in all four modes at three corners: setup
into the port +137.7 ps and out of it +213.1 ps (func, SS), hold +65.6 and
+45.9 ps (func, FF). R7 is closed in the design review on that run.

R05's descriptor assertion
==========================

R05's assertion fired in Verilator but not in the four-state simulator. The
later fix, which makes assertions wait for the first reset, does not explain
it, since the firing came long after reset. The cause is a fault of
Verilator 5.046: ``$past`` and ``$stable`` on a signal declared inside a
generate loop use the history of iteration 0 in every iteration. A copy of
the RTL at commit cfc6da8 fires at 393 ns in ``g_cfg_check[1]`` with slice
0's descriptor as the past value, and a 20-line case fails in Verilator and
passes in the four-state simulator. No RTL or bench code uses these
functions now.

Not run
=======

The new bench cases ran in the sign-off command's bench check and, for
``core_reset`` and ``stalls``, in the four-state simulator; the other nine
runs were not repeated there.
