..
   ===========================================================================
   design_review.rst : faults found in the plan and their fixes
   ===========================================================================

==========================================
Mullet-IGU design review
==========================================

1 Findings
==========

The plan of Mullet-IGU was reviewed before design work by working concrete
cases through it, and every fault that could be shown with a failing case was
fixed in the Mullet-IGU specification. Findings R1 to R10 come from the first
review, S1 to S5 from a second review of the fixed plan, E1 to E5 from the
review of release 1.1's change to the response arbiter, which waits on an
older entry's port (specification, section 6.7), and G1 to G5 from the
review of release 1.2, the 1.2 GHz speed grade (specification, section 14).
Each fix is built as the specification describes, and each is covered by the
testbench run or run record named. The findings are given in the following
table.

=== ======== ======================================== ======================================== ====================== =====
Id  Severity Failing case                             Fix                                      Covered by             State
=== ======== ======================================== ======================================== ====================== =====
R1  high     A four-entry bank request FIFO against a The FIFO depth is the counted grant loop ``conflict_free``      closed
             grant loop of six cycles lets a bank be  plus one, and is built with eight
             granted at most four cycles in six, so   entries so that a trunk stage fits.
             conflict-free throughput falls to 5.3 to
             6.4 elements a cycle.
R2  high     Bank demand sent as a level over a loop  Each slice reports the bank of every new ``workload`` (every    closed
             of several cycles lets the allocator     window entry, and the allocator grants   grant finds an entry),
             grant a bank up to three more times for  only against 64 counts of reported       protocol model
             one window entry, wasting bank cycles,   entries, one for each slice and bank.
             and deadlocks if grants in flight retire
             only on a request.
R3  high     With one index beat outstanding per      Up to 16 single-beat reads are           ``idx_latency``        closed
             slice, the round trip for eight indices  outstanding per slice, each against
             is the memory latency plus six cycles,   reserved queue space, ``idx_rready`` is
             so a latency of 10 cycles gives 4.0      held while a slice has no staging room,
             elements a cycle.                        and the index-port latency bound is 100
                                                      cycles.
R4  high     After staggered bank stalls, round-robin Each slice sends its head slot to the    ``stalls``             closed
             response arbitration can serve a slice's top. The response arbiter serves the
             head response last, 10 to 13 cycles to   head response first and the rest by a
             the east edge, and more behind a blocked rotation over the bank ports, and both
             skid entry.                              skid entries are eligible.
R5  high     After a core reset alone in mid-traffic, The port stage is reset only in a joint  ``core_reset``         closed
             owed responses and beats set valid bits  reset. Through a core reset it completes
             of the new stream, and the reset         presented requests, discards every owed
             withdraws a presented request from a     response and beat, and keeps the slices
             slave that is not in reset.              idle until nothing is owed.
R6  medium   START sent as a toggle fires by itself   START is a pulse one register cycle long ``core_reset``,        closed
             after a reset of either domain alone,    whose rising edge the core domain        ``csr_reset``
             rerunning an old descriptor or starting  detects, both sides reset to 0, and it
             from reset values.                       is ignored while either domain is in
                                                      reset.
R7  medium   The register clock is made inside the    The register clock leaves the north edge every run (bench on    closed
             unit and no port carries it, so the      as ``csr_clk``, and the register port's  ``csr_clk``), sign-off
             AXI4-Lite master can run on the other    budgets count from that pin.             timing of run R13
             phase of the divider and its 909 ps
             budget then falls on the capture edge.
R8  medium   With ``elem_ready`` registered at the    ``elem_ready`` drives the output         ``backpressure``       closed
             slice boundary, the east output register register's enable directly, with 562 ps
             overwrites an element that was not       of budget, and the drain skid has three
             taken, or the drain throttles to 5.3     entries, sized from its read loop.
             elements a cycle.
R9  medium   The outline assumed 0.14 um2 a cell, but The slice is first 128 x 64 um and the   floorplan run record   closed
             4,400 scan flops alone take 1,584 um2,   column about 600 um tall, both derived
             so a slice of 118 x 59 um would be 56%   again from the first synthesis.
             to 71% utilized instead of 54%.
R10 low      The plan did not say which cell count    The locked ceilings are 42,000 and       first synthesis run    closed
             the ceiling holds or where the window    34,000 cells, twice each estimate, and   record
             depth aims, which reads as a ceiling of  the window depth aims the synthesized
             21,000 cells that the clock tree and     slice at 21,000.
             hold buffers would break.
S1  high     A head response that waits at the bank   Each bank port samples a waiting         ``stalls``             closed
             pins while ``bank_rsp_ready`` is low is  response and, if it answers its slice's
             not counted until it is accepted, and    head slot, raises ready in the next
             can reach the east edge later than 9     cycle into a kept third entry that is
             cycles after it arrived.                 served first. The 9 cycles count from
                                                      the first edge at which
                                                      ``bank_rsp_valid`` is high.
S2  high     A joint reset clears the port stage's    The joint reset is the reset of the bank ``joint_reset``        closed
             owed counts while index reads and bank   and index interfaces, and must also
             requests are still outstanding, and      reset the scratchpad banks and the index
             their data can enter the next stream.    memory, as AXI4 requires both ends of an
                                                      interface to share one reset.
S3  medium   The register clock stops during a joint  The AXI4-Lite valid and ready outputs    ``reset_min``,         closed
             reset, so the register domain's          are gated asynchronously by the register ``joint_reset``
             synchronous resets get no edges, and a   reset and stay low until two ``csr_clk``
             ready output can stay high while the     edges after its release. Integration
             domain is in reset.                      releases ``core_rst_n`` at least eight
                                                      core cycles before ``csr_rst_n``, so
                                                      that a master with a synchronous reset
                                                      gets four ``csr_clk`` edges in reset.
S4  medium   A START written while the port stage     The START is held, BUSY reads 1, the     ``core_reset``         closed
             drains after a core reset can be lost.   descriptor stays locked, and the stream
                                                      starts when the drain ends.
S5  medium   With ``scan_mode`` as the test enable of The test enable is ``scan_en``, so each  scan shift simulation  closed
             the clock gates, every gate is open in   gate follows its functional enable in    with a capture cycle,
             every capture cycle, so a stuck enable   capture.                                 and the chain map's
             escapes test.                                                                     gate trace, run R17
E1  high     A rotation that waits on any entry that  Only the entry that a port offers        review case E1 in the  closed
             a port holds locks two slices. Port 1    without a head entry, its older skid     ``port_drain`` run,
             holds Y (slice 1, older) and R (slice    entry or its only one, counts in a       pin-wait assertion,
             0), port 3 holds X (slice 0, older) and  slice's rotation.                        reference model
             V (slice 1). Slice 0 waits on port 1,
             which offers Y, and slice 1 on port 3,
             which offers X, while banks 2 and 4 keep
             both slices busy, so neither port frees
             for up to about 250 cycles.
E2  medium   An older entry of another slice ahead at The stay in a skid entry has its own     review case E2 in the  closed
             the same port adds its own wait. Port 5  target of 128 cycles, and its derivation ``port_drain`` run,
             holds A (slice 2, older) and B (slice    counts the older entry ahead: 2W + 1 =   skid-stay assertion
             3), and B stays about 96 cycles in its   95 cycles.
             skid entry, above the pin-wait target of
             64.
E3  medium   The plan claimed that the older entry is The offer order stays. A waiting port's  review case E3 in the  closed
             offered at least one cycle in three. A   turn is derived as at most six cycles,   ``port_drain`` run,
             skid head of another slice, the kept     and the model's search of one port finds pin-wait assertion,
             entry and a second skid head can take    none longer.                             reference model
             the port ahead of it for three cycles in
             a row, and no fourth, because the kept
             entry is filled only after ready was low
             in the cycle before.
E4  medium   The plan gave a skid entry's stay as the W, the most cycles in which an older     skid-stay assertion on closed
             older entry's wait plus one rotation.    entry is passed over, is 47, from eight  the directed and
             Once it is the older entry it waits like turns of at most six cycles. The wait at random runs, reference
             any other. With heads of its slice in    the pins is at most W and the stay in a  model
             cycles 1 and 6 and seven ports ahead     skid entry at most 2W + 1 = 95 cycles.
             offering, it is taken in cycle 10, above
             one rotation of 8, and up to W with lost
             offers.
E5  medium   The plan did not say whether the         The starting point moves up to the       review case E5 in the  closed
             starting point moves up to the waiting   waiting port in every cycle that has     ``port_drain`` run,
             port. If it does not, a port between     one, and stays there until the rotation  pin-wait assertion,
             them whose older entry starts to count   serves it.                               reference model
             later becomes the waiting port, and the
             wait can restart.
G1  high     At 833 ps a boundary span has 806 ps     The slice's side is derived again as 261 flat timing at 833 ps  closed
             after uncertainty. The top's side keeps  ps behind the unchanged trunk, and the   on release 1.1's
             454 ps of trunk and 91 ps of             grade uses it. About 300 ps would need a layouts (record R25)
             clock-to-output, setup and skew between  trunk of about 415 ps. The slice's       and on the grade's
             the levels, which do not shrink with the constraints keep 545 ps on the top's     placed and routed
             period, so 300 ps on the slice's side    side at any period. Flat timing runs on  databases (record
             need 845 ps, 39 ps too many. Flat        both placed databases before routing,    R26), the slice's
             timing, +14.0 ps at 909 ps, falls to     and a trunk register stage comes last,   budgets in the
             about -62 ps, the largest miss, and a    because the head bound has no spare      specification
             slice signed off against 300 ps fails    cycle for it.
             only when both levels are routed.
G2  medium   Integration was told that only the       The drop-in covers the outline, pin      the grade's            closed
             timing views change. The workload's      positions, pin layers, bumps and the     integration notes and
             power rises from 304.8 mW to about 332   behaviour in cycles that the testbench   power figure (records
             mW through the same bumps. An index      checks. The integration notes give the   R26, R27)
             memory that answers in 88 ns is 97       power at 1.2 GHz, the index-port latency
             cycles at 909 ps but 106 at 833 ps, past bound in ns and cycles (83.3 ns, 100
             the bound of 100 cycles, so 8.0 elements cycles) and the head latency in cycles.
             a cycle are no longer assured on the
             grade alone, and the testbench, which
             sets the latency in cycles, cannot show
             it. A trunk stage would move the head
             latency from 9 to 10 cycles, past the
             bound.
G3  medium   The grade restated the random throughput Random throughput is at least 7.32. A    ``workload`` and       closed
             goal as at least 6.0 while claiming      stage on the grant loop makes the        ``conflict_free`` on
             every target of release 1.1. Release     request FIFO's depth derived again, and  the grade's RTL and
             1.1's goal is within 1% of 7.39, at      eight entries cover one trunk stage.     netlists (records R26,
             least 7.32, so a grade at 7.2 would pass                                          R27)
             the restated goal and fail release
             1.1's.
G4  medium   The locked limits fix a macro's power at The project's own IR figures for the     the grade's own IR     closed
             2.0 mW, and a configuration cannot set   grade count 2.18 mW a macro and are      figures, the slice
             it again, so the grade's sign-off IR     taken from the closed databases. The     scaled, ir_spread and
             figure leaves out 0.18 mW a macro, 4.4   sign-off figure is stated as counting    both levels at 1.25
             mW in all. The slice's drop is expected  2.0 mW.                                  times (record R26)
             near 0.73% on VDD and 0.77% on VSS
             against its 0.8%.
G5  medium   A tolerance of one point on utilization  No tolerance. The outline stays and      the floorplan check's  closed
             would let the grade's slice carry 75 um2 utilization stays at 54%, below 54.5%.   utilization and the
             more cells (2.3%) on the same outline    Vt swaps, which keep the footprint, come die-area goal in the
             and report 55% against 54%. A larger     first, and area added by upsizing is     grade's slice run
             outline of about 7,640 um2 breaks the    recovered by downsizing elsewhere. A     (record R26)
             locked die-area goal of 7,500 um2, which miss is listed with its figure.
             binds the grade too.
=== ======== ======================================== ======================================== ====================== =====

The state of a finding becomes closed when the run that covers it passes.
For R1 to R10 and S1 to S5, the bench runs passed on the RTL of the commit
that closed them, both in Verilator and in the four-state simulator. E1 to
E5 are closed by the whole sign-off run of release 1.1's clean rebuild
(record R24), in which ``port_drain`` with its directed cases passed on the
patched RTL, with the pin-wait bound and the skid-stay watch asserted, and
on the synthesized and final netlists of the ECO top. G1 to G5 are
closed by the grade's runs. G1: flat timing of both levels ran on their
placed databases before either was routed (-1.5 ps on wires estimated from
placement), and on the routed levels passes at 833 ps, setup +3.2 ps and
hold +7.2 ps (record R26); no register stage was added to the trunk. G2:
the integration notes give the grade's power (333.9 mW with 2.18 mW macros,
329.6 mW in the sign-off check), the index-port bound of 100 cycles as
83.3 ns, and the head latency (Mullet-IGU integration notes, section 11;
record R27). G3: the locked bench on the grade's RTL at 833 ps gives 8.00
elements a cycle conflict-free and 7.39 on random indices, against 7.32, in
the slice's whole run of record R27. G4: the project's own figures with
2.18 mW macros are 0.72% and 0.77% in the slice, 1.44% and 1.24% at the top
and 2.71% and 2.52% for both levels at 1.25 times (record R26). G5: the
routed slice holds 54.1% of its core, below 54.5%, on release 1.1's
outline, and the die-area goal passes in the slice's whole run (7,446.9
um2, record R27). The top laid out again with the port repairs (records
R29, R30) reads, in its clean rebuild (R30), flat timing +10.8 ps setup and
+1.4 ps hold, 344.6 mW with 2.18 mW macros (340.3 mW in the sign-off
check), and 1.49% and 1.13% at the top and 2.77% and 2.38% for both levels
at 1.25 times.

R7 was closed by the top's whole sign-off run R13. Its timing check times
every register port against ``csr_clk`` at the pin, with the outside delay
of 909 ps (50% of the register period) in the functional and BIST modes, on
the routed layout in all four modes and at every corner. The results are
given in the following table. The run's constraint audits (sdc, constrained,
exceptions) stopped at their time-out, so no audit has yet judged these
budgets against the specification.

========= ====================================== =========================================
Direction Worst setup (func, SS)                 Worst hold (func, FF)
========= ====================================== =========================================
In        +137.7 ps, ``csr_arvalid`` to the read +65.6 ps, ``csr_rready`` to the read valid
          data register                          register
Out       +213.1 ps, the read data register to   +45.9 ps, the write response valid
          ``csr_rdata[30]``                      register to ``csr_bvalid``
========= ====================================== =========================================

S5 was closed on the final netlists of run R17. The chain map traces the
test enable of every clock gate back to ``scan_en`` through buffers and
inverters only (54 of 54 in the slice, 229 of 229 at the top). The scan
shift simulation then gives one capture edge with ``scan_mode`` high and
``scan_en`` low, and every gate pulses exactly when its functional enable
is high (slice 39 of 54 gates closed, top 568 of 661 with the slices'
gates). Both checks fail on a layout whose gates take their test enable
from ``scan_mode``.
