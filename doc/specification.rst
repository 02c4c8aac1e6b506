..
   ===========================================================================
   specification.rst : architecture, clocking and floorplan of Mullet-IGU
   ===========================================================================

==========================================
Mullet-IGU specification
==========================================

1 Design
========

Mullet-IGU is the indirect gather run-ahead unit of one compute cluster, built
in ASAP7 for a core clock of 909 ps (1.1 GHz at the slow corner, 0.63 V and
100 C). It contains eight copies of one hardened slice, each running one
gather stream, and the top logic that joins them to eight scratchpad bank
ports, one AXI4 index read port, eight element streams and an AXI4-Lite
register port. The unit delivers up to eight 64-bit elements a cycle. Its
ports, registers and port behaviour are given in the Mullet-IGU interface,
which this document does not repeat. Release 1.2 is a speed grade of the
same design at 833 ps (section 14).

1.1 Levels
----------

The design is built and signed off at the two levels given in the following
table.

=============== ============= ================================ ============= ==============
Level           Module        Instances                        Signal layers Supply layers
=============== ============= ================================ ============= ==============
Slice partition ``igu_slice`` ``u_slice_0`` to ``u_slice_7``,  M1 to M6      M1, M2, M5, M6
                              one GDS
Top             ``igu_top``   the unit                         M1 to M7      M7 to M9
=============== ============= ================================ ============= ==============

The size was first estimated at 21,000 cells per slice and 17,000 at the
top, about 185,000 in all, with 24 SRAM macros. The issue-window depth
``WINDOW_DEPTH`` (planned 32, accepted 16 to 48) moves the slice's size most,
and the first synthesis set it to 48, the largest accepted depth, as the one
nearest 21,000 cells. The planned size is corrected to the synthesized
design, as the following table gives.

======= ======== ============= ==============================================
Level   Estimate Planned       Reason
======= ======== ============= ==============================================
Slice   21,000   about 14,900  About 10,500 cells sit beside the flops, where
                               the estimate counted 16,600 (record R01).
Top     17,000   about 31,700  The request FIFOs, the response entries, the
                               slice boundary registers and the descriptors
                               hold about 11,000 flops, 856 of them in the
                               descriptor's register stage (records R01 and
                               R05).
Unit    185,000  about 151,000 Eight slices and the top.
======= ======== ============= ==============================================

A slice of 21,000 cells would need a window of about 84 entries, outside the
accepted range, so the slice stays below its estimate. The locked cell
ceilings are twice each estimate, 42,000 for the slice and 34,000 for the
top, and both levels lie within them. The top's larger size sets the width of
its west column (section 7.2).

1.2 Memories
------------

Every memory is the kit's 128x64 1R1W register file ``fakeregfile_128x64``
(8.36 x 33.6 um, all pins on its west edge on M4), used through the wrapper
``igu_sram_128x64`` and inside a BIST collar. Its only Liberty view is
typical, with 218 ps from clock to output and 50 ps of setup and of hold.
Sign-off adds a 10% derate to it, and timing figures through a macro are
marked as estimates. A read that meets a write to the same word in one
cycle returns the old word, and a read in the next cycle returns the new one.

2 Slice
=======

2.1 Units
---------

A slice fetches indices, turns them into bank requests and returns the
responses in stream order. Its units, in data-flow order, are given below.

================= ==================== ========================================================================
Unit              Module               Function
================= ==================== ========================================================================
Index fetcher     ``igu_idx_fetch``    Walks the index array in single-beat 32-byte reads, at most 16
                                       outstanding, each charged against eight indices of reserved queue space
                                       and sent against a fetch credit. Beats enter a two-beat staging buffer
                                       and are written into the queue as four 64-bit words, and a beat credit
                                       returns as each staging entry empties.
Index queue       ``igu_idx_queue``    256 32-bit indices in one macro, two to a word, with write and read
                                       pointers.
Address generator ``igu_addr_gen``     Reads one index a cycle, forms ``elem_base + (index << elem_shift)`` (40
                                       bits, 8-byte aligned), takes the bank from ``addr[5:3]`` and allocates
                                       the next reorder slot while credits remain.
Issue window      ``igu_issue_window`` ``WINDOW_DEPTH`` entries of address and slot in age order. It reports
                                       the bank of each new entry to the top, and on each grant it issues the
                                       oldest entry of the granted bank in the same cycle.
Reorder buffer    ``igu_reorder``      256 slots of 64 bits in two macros (even and odd slots), a 256-bit valid
                                       map and head and tail pointers. It writes one response a cycle and
                                       drains the head in order, one element a cycle, through a head mux and a
                                       three-entry skid buffer to the east output register. The head slot goes
                                       to the top as a registered field.
Slice control     ``igu_slice_ctrl``   Loads the descriptor on ``cfg_start``, counts the stream and reports
                                       busy, done and error.
BIST collars      ``igu_mbist_collar`` A mux on every macro input, the expected-data compare and a sticky fail
                                       flag, one collar per macro.
================= ==================== ========================================================================

2.2 Data flow
-------------

Run-ahead stops when the index queue is empty, the issue window is full or no
reorder credit is left. A reorder credit is a free slot, taken at address
generation and returned when the slot drains. The tag of a request is
``{slice[2:0], slot[7:0]}``. The slice drives only the slot and the top adds
the slice number, so the one hardened slice needs no strap or parameter
override.

Issue select takes one cycle, so that a slice can issue on consecutive cycles.
Its path runs from the grant register through the bank compare over all
entries, the oldest-first pick and the entry mux to the request register, and
the picked entry is removed in the same cycle. It is the longest path of the
slice, and it limits ``WINDOW_DEPTH`` together with the cell count.

An index beat with an error response ends the stream as the Mullet-IGU
interface, section 4.2, describes. The slice then issues no further bank
requests and drains the elements whose indices came before the failing beat.
Index reads that it requested before the beat reached it may still be
issued, and their beats are discarded.

3 Top logic
===========

3.1 Units
---------

The top holds the crossbars, the index port arbiter, the descriptor registers,
the clock divider and the test controller. Its units are given below.

==================== ================== ========================================================================
Unit                 Module             Function
==================== ================== ========================================================================
Bank allocator       ``igu_bank_alloc`` An 8x8 round-robin allocator over 64 six-bit entry counts, one for each
                                        slice and bank, raised by the slices' reports of new window entries and
                                        lowered by grants, so every grant finds an entry however late it
                                        arrives. It grants each bank to at most one slice and each slice at most
                                        one bank a cycle. Each bank has credits equal to its request FIFO depth,
                                        taken at a grant and returned when the request leaves the FIFO, so a
                                        grant is made only while the FIFO has room for all grants in flight.
Request crossbar     ``igu_req_xbar``   For each bank, the mux that takes the granted slice's request, an
                                        eight-entry FIFO and the bank port register.
Response crossbar    ``igu_rsp_xbar``   At each bank response port, two skid entries and one entry kept for a
                                        head response, all eligible. For each slice, an 8:1 arbiter and mux on
                                        the tag's slice field that takes one response a cycle, the one for the
                                        slice's head slot first and the rest by a rotation over the bank ports
                                        (section 6.7).
Index port arbiter   ``igu_idx_arb``    Issues at most one single-beat read a cycle (ARID is the slice number),
                                        round robin over the slices' fetch requests. A slice's read address
                                        handshakes are at least four cycles apart, the rate at which its
                                        staging buffer empties: the spacing count starts at the handshake, and
                                        a slice whose read waits in the address register is not granted. Each
                                        beat passes one input register and lands in any of 12 entries, and in
                                        each cycle the oldest entry whose slice has a beat credit is routed
                                        to its slice on a shared 256-bit bus, so beats of one ID keep their
                                        order and no beat waits behind one of a slice without credit. ``idx_rready`` leaves a register
                                        and is high while an entry is left for a beat taken in the next cycle.
Descriptor registers ``igu_csr``        The AXI4-Lite slave on the register clock, each slice's descriptor and
                                        status, and the start logic that sends ``cfg_start``.
Clock divider        ``igu_clk_div``    Divides ``core_clk`` by two to make the register clock, which also
                                        leaves the north edge as ``csr_clk``. The clock select
                                        (``igu_clk_mux``) is built from kit NAND gates, and a copy of the
                                        divider drives ``reg_phase``.
Test controller      ``igu_tap``,       The IEEE 1149.1 TAP and the March sequencer that drives all 24 collars
                     ``igu_mbist_ctrl`` in parallel at core speed.
==================== ================== ========================================================================

With equal bank latency each slice receives at most one response a cycle,
because it was granted at most one bank a cycle. Responses bunch only when
banks stall, and the response arbiters then hold the losing ports with
``bank_rsp_ready``.

A beat passes one input register and lands at the next edge, so
``idx_rready`` is high only while an entry is left for a beat taken in the
next cycle as well: two entries free, or one with no beat in the input
register. It is low only while the entries are full but for at most one.
If one of them has a slice with credit, it is routed at the next edge.
Otherwise every slice that they belong to holds both of its beat credits
out. The staging buffers drain without backpressure, because the element
streams never hold the index queue's writes, so each such slice regains a
credit within 9 cycles of its last route. With one cycle for the beat in
the input register to land and one for ready to rise, a beat waits with
``idx_rready`` low for at most 11 cycles. The entries and the input
register hold about 3,550 flops (13 of 260 data, ID and error bits, 144
age bits, and the valid and write-slot bits).

3.2 Port stage
--------------

The port stage is the logic at the bank and index interfaces that outlives a
core reset: the bank request port registers, the bank response skid and kept
entries, the index read address register, the 12 landing entries of read
data, and the counts of responses owed on each bank port and of beats owed
on the index port. A count rises when a request enters its port register and
falls when its response or beat is accepted. A bank port can owe up to 2,048
responses, one for each reorder slot of every slice, because a bank may
take requests while it holds its responses, so each count of owed
responses is 12 bits wide. The port stage is reset only while both
``core_rst_n`` and ``csr_rst_n`` are asserted.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The clocks are given below. Their names are the ones that the constraints and
the locked limits use.

========= ============================================== ======================== ====================
Clock     Source                                         Period                   Domain
========= ============================================== ======================== ====================
core_clk  port ``core_clk``                              909 ps (10 ns in scan)   both levels
reg_clk   ``core_clk`` divided by two in ``igu_clk_div`` 1818 ps (10 ns in scan)  ``igu_csr``
csr_clk   ``reg_clk`` forwarded on port ``csr_clk``      as ``reg_clk``           the AXI4-Lite master
tck       port ``tap_tck``                               20 ns, asynchronous      ``igu_tap``
========= ============================================== ======================== ====================

The register clock is generated at the divider wrapper's output and is
synchronous to the core clock, so its crossings are timed as single-cycle
paths at 909 ps and need no synchronizer. It leaves the north edge as the
forwarded clock ``csr_clk``, on which the AXI4-Lite master runs, and the
register port's budgets count from that pin. The descriptor reaches each slice
as static wires, which change only while the slice is idle, because writes are
refused while it is busy. They pass one register stage in the top, which
halves their 500 um run to the far slices and costs no cycle, since the slice
samples the copy that it loads one cycle after ``cfg_start``. A slice's
stage stops loading while its START is held, so that the slice loads the
descriptor written before START even after a register reset has cleared the
registers.

START crosses to the core domain as a pulse one register cycle long, whose
rising edge the core domain detects, with both sides reset to 0. The core
domain's busy, done, error, in-reset and BIST flags cross the other way
through registers loaded only at the core edges on which the register clock
falls, so that they never change at a register clock edge. A register edge
therefore sees the core domain as it stood at least one core cycle before.
A START is decided at the register edge after its write transfer. After a
core reset it is refused if that edge is the first, second or third core
edge after ``core_rst_n`` is released, and accepted from the fourth (two
edges for the synchronizer, one for the status register and one for the
register edge). After the assertion of a core reset it is refused from the
fourth core edge at the latest (the clocked reset copy of section 4.2 at
the first, the status register at the next edge on which the register clock
falls, and the register edge after it). A START decided before is answered
OKAY and ended by the reset. The start logic samples the START pulse
while the register reset's clocked copy is released, since the register
flops keep their start-up values until the register clock runs in their
reset, and sees that reset nowhere else. A START decided before the
register reset is asserted is sampled at the first core edge after it,
where the copy is still released, so it is never dropped.

START and the BIST start are decided against each other at one edge. The
BIST controller leaves its idle state only at the core edges on which the
register clock falls, the BIST flag is loaded at the same edges from the
controller's next state, and the controller counts the register domain's
START pulse as a busy slice. A START decided at register edge D is therefore
refused if a run starts at D - 1 or earlier, and makes the controller ignore
a start at D + 1 or later. With the start level first sampled at core edge
E, the run is decided at E + 2 or E + 3. A run started from E at D - 3 or
earlier therefore refuses START, and for E at D - 2 or later START is decided
as if no run were pending and, once accepted, makes the controller ignore the
BIST start.
Crossings from the TAP to the core domain pass two-flop synchronizers behind
the wrapper ``igu_sync``.

The clock select is three NAND gates and an inverter of the kit, instantiated
in ``igu_clk_mux``, so that case analysis on ``scan_mode`` stops the unused
leg. A select made by synthesis from one complex gate let the core clock reach
the register clock in the functional modes. The divider drives the select
alone, and its copy drives ``reg_phase``, so that no data load sits on the
clock path. In the layout the tree is built with the select passing the core
clock, so that the register clock's registers are balanced as a gated branch
of the one core clock tree. The divider is then clocked from the select's core
clock input, and ``csr_clk`` is driven from a leaf of the register clock's
tree, so that the register port's budgets count from the registers' own
clock.

4.2 Resets
----------

Each clock domain has its own reset, asserted asynchronously. The core and
register resets are released through two-stage synchronizers
(``igu_rst_sync``) on their own clocks, and datapath flops use synchronous
resets, because no ASAP7 scan flop has an asynchronous reset. The TAP's flops
are off the scan chains and reset asynchronously with ``tap_trst_n``. The
register reset's synchronizer drives the small register domain directly.
``csr_rst_n`` also passes a synchronizer on ``core_clk``, which with the core
reset's makes the joint reset. Each core-clock synchronizer has a clocked
copy, an asynchronously cleared first stage followed by a register without
reset, which asserts only at the first core edge after the reset is asserted
and releases at the same edge as the synchronizer. The synchronizer outputs
reset the divider and the top's registers, and reach each slice through a
reset register at the top and one input register in the slice. The clocked
copies stop the port stage's new bank requests and index reads, raise its
discard, load the status copies and gate the start logic's sample of START,
so that every register that a reset does not clear sees its assertion at
one edge.

A reset of one domain alone has the following effects.

- ``core_rst_n`` alone resets the slices, the allocator, the request FIFOs,
  the start logic and the BIST controller. Running streams end without DONE,
  a START pulse in flight is dropped, and a BIST run ends. The register clock
  keeps running. The port stage completes each request that it presents and
  withdraws no valid, drops the responses and beats held in its skid, kept
  and landing entries, and accepts and discards each response and beat still
  owed. A bank request or index read can still be loaded at the first core
  edge after the assertion, and is owed from the next. None is presented
  from the second edge. The slices stay idle until all owed counts are zero.
  STATUS reads 0 and START is refused from the fourth core edge after the
  assertion at the latest (section 4.1). A START written after the release
  while the port stage drains is held, BUSY reads 1 at once, the descriptor
  stays locked, and the stream starts when the drain ends. A start level of
  BIST that is still high at the release starts no run, because the BIST
  start synchronizer and its edge register reset to 1.
- ``csr_rst_n`` alone resets the descriptor registers and the AXI4-Lite port,
  and running streams continue with the descriptor that they loaded at start.
  The port's valid and ready outputs fall asynchronously with the reset and
  stay low until two ``csr_clk`` edges after its release. A START that has
  been decided is kept, because its pulse runs its full length (the register
  flops reset only at a register clock edge), the start logic samples it
  at the first core edge after the reset's assertion (section 4.1), and a
  held START keeps its descriptor in its slice's descriptor stage. Its stream starts, at once or when a drain ends, and
  STATUS reads BUSY = 1 until it ends.
- ``tap_trst_n`` alone resets the TAP controller and its instruction
  register, which selects IDCODE. A BIST run in progress continues.

When both ``core_rst_n`` and ``csr_rst_n`` are asserted, the reset is joint.
It resets the port stage as well, and the divider flop, which takes its
reset from the two core-clock synchronizers, so ``reg_clk`` and ``csr_clk``
stop low at the first core edge. The register clock's first rising edge
follows the third core edge after the first release, as its synchronizer
lets go.
Because the register clock has no edges during a joint reset, the register
domain's flops take their synchronous reset only after it restarts, and its
AXI4-Lite outputs are held low asynchronously until then. Integration must
therefore release ``core_rst_n`` at least eight core cycles before
``csr_rst_n`` at power-on and after each joint reset.

The joint reset is the reset of the bank and index interfaces, so it must also
reset the scratchpad banks and the index memory, as AXI4 requires both ends of
an interface to share one reset. No response or beat is owed after it.

4.3 Minimum reset lengths
-------------------------

The minimum lengths are those of the Mullet-IGU interface, section 5.1. The
following table gives, for each reset, what it must clear and the time that
takes, counted from the assertion with the reset held at the pin.

========== ============= ================================================================== ==============
Reset      Minimum       What it must clear                                                 Needed
========== ============= ================================================================== ==============
core_rst_n 8 core cycles The top's flops and the slice reset registers at the first core    4 core cycles
                         edge, straight from the synchronizer. The slice input register at
                         the second and the slice flops at the third. The register domain
                         sees the core's in-reset flag by the fourth core edge, so that
                         STATUS reads 0 and START is refused before the release.
csr_rst_n  8 core cycles The register flops at the first ``reg_clk`` edge, at most two core 2 core cycles,
                         cycles after assertion. A master that resets synchronously on      4 master edges
                         ``csr_clk`` needs four edges, which eight core cycles give. The
                         start logic and the slices' descriptor stage are not reset, so a
                         START already decided is kept.
tap_trst_n 1 TCK cycle   The TAP flops, which are off the chains and reset asynchronously.  the flops'
                         The TAP's crossing into the core is a level that two core flops    reset pulse
                         sample within two core cycles, far inside one TCK cycle of 22 core width
                         cycles.
Joint      8 core cycles The divider and the port stage at the first core edge, through the 3 core cycles
                         two core-clock synchronizers, and the slices at the third. The
                         register domain after the core release, in the four ``csr_clk``
                         edges that the release order gives, of which it needs one.
========== ============= ================================================================== ==============

Each figure in the last column is within its minimum length. Release needs
no margin at the pin, because each synchronizer holds its output for two
edges after the release and each port's ready stays low until the logic
behind it is out of reset. In the scan modes the reset synchronizers are held
released, so that scan controls all flops.

4.4 Modes
---------

The four modes are given in the following table.

======== ========= ======================== ========= ======== ===========================
Mode     core_clk  reg_clk                  scan_mode scan_en  Macro inputs
======== ========= ======================== ========= ======== ===========================
func     909 ps    1818 ps, divided         0         0        functional
shift    10 ns     10 ns, divider bypassed  1         1        functional
capture  10 ns     10 ns, divider bypassed  1         0        functional
mbist    909 ps    1818 ps, divided         0         0        collars, under TAP control
======== ========= ======================== ========= ======== ===========================

TCK runs at 20 ns in all modes. Setup and hold are met in all four modes,
with 27 ps of setup and 8 ps of hold uncertainty on all clocks.

5 Response latency
==================

A response that completes its slice's head slot must be taken at the east
edge within 9 core cycles. The bound counts from edge 0, the first core edge
at which its ``bank_rsp_valid`` is high, to the edge at which the execution
array takes the element. It applies to a response whose slot is the oldest of
its slice not yet delivered at edge 0, while ``elem_ready`` stays high. A
response that waits at the pins with ``bank_rsp_ready`` low is sampled at
edge 0, and if it answers its slice's head slot, ``bank_rsp_ready`` is set at
the next edge, and the response is taken at the edge after, into the kept
entry or a skid entry that has emptied. Both paths are given in the
following table, the waiting one in its longest case.

==== ============================================ ============================================
Edge Response taken at once                       Response waiting with ready low
==== ============================================ ============================================
0    Taken into a skid entry at the west pins     Tag sampled for the head-slot compare
1    Tag decode, head-first arbitration and 8:1   ``bank_rsp_ready`` register set
     mux into the per-slice output register
2    Trunk to the slice, slice input register     Taken into a skid entry that has emptied
3    Reorder macro write, valid bit set           Another slice's head response offered
                                                  first from skid entry 0
4    Head seen valid, macro read                  Per-slice output register
5    Head mux into the east output register       Trunk to the slice, slice input register
6    Element taken at the east edge               Reorder macro write, valid bit set
7                                                 Head seen valid, macro read
8                                                 Head mux into the east output register
9                                                 Element taken at the east edge
==== ============================================ ============================================

A head response stored in a skid entry beside another slice's head response
is offered a cycle later, so the longest head response takes 9 cycles and no
cycle is spare. A stage on the trunk, across the slice or at the output
would take the waiting path to 10 cycles, so none may be added unless
another stage is removed.

The top compares against its registered copy of each slice's head slot, which
lags the slice's head pointer by at most two edges. The head pointer moves
when the previous element is read from the macro, at least two edges before
that element can be taken at the east edge, so the copy is current whenever
the bound applies.

6 Derived depths
================

The buffer depths and credits follow from the loops that they cover, and are
derived below.

6.1 Bank request FIFO
---------------------

A bank can be granted every cycle only if its FIFO credits cover all grants
still in flight. The grant loop is given in the following table, with the
grant decided in cycle 0.

==== ========================================
Edge Step
==== ========================================
1    top grant register
2    slice grant register, entry picked
3    slice request register
4    top input register
5    FIFO write
6    FIFO pop, entry and credit freed
==== ========================================

The credit is held for five edges until the request reaches the FIFO, plus
one for the pop, so the FIFO must hold six entries. A repeater stage on the
trunk adds one edge to the grant and one to the request, which makes eight.
The FIFO is built with eight entries, so that one trunk stage needs no
change to its depth. The depth is counted again whenever a stage is added to
this loop.

6.2 Response skid entries
-------------------------

``bank_rsp_ready`` leaves a register, so it can still be high at the edge
after the last free entry was filled. Two skid entries let a port take one
response a cycle without loss. Both are eligible, so that a head response is
not held behind an entry whose slice is busy. The kept entry takes only a
response that answers its slice's head slot while the skid entries are full.
It is emptied at the next edge, because the slice's arbiter serves it first
and a slice has only one head slot.

6.3 Index reads and the index-port latency bound
------------------------------------------------

A slice consumes one index a cycle at full rate, which is one eight-index
beat every 8 cycles. The eight slices together need one beat a cycle, the
index port's whole rate. With 16 reads outstanding, a slice covers 16 x 8 =
128 cycles of round trip. The pipeline takes the following from that: the
fetch register and top input register (2), the wait at the arbiter behind
the other slices (up to 7), the read address register (1), the wait on the
shared read-data channel (up to 7), the input register, landing entry, top
beat register and slice input register (4), four staging writes (4) and the
queue's write-to-read delay (2). That is 27 cycles, which leaves 101 for the
index memory, and the bound is stated as 100 cycles. The 16 reads reserve 128
indices of queue space, within the queue's 256. The bound that the reference
model measures for the built window depth is in the run records.

The count holds while a slice's beats arrive about as far apart as its
reads. A slice takes a beat at most every four cycles, as its staging buffer
empties, so beats of one slice that arrive closer together wait in the
landing entries, and the wait adds to the round trip. The throughput goals
of section 11 are met, 8.0 conflict-free and at least 7.32 on random
indices, while each beat returns within 100 cycles of the acceptance of its
read, at a fixed or varying latency and with the beats of different IDs in
any order.

6.4 Reorder slots
-----------------

At one element a cycle, a slot stays allocated from address generation until
it drains, and the slots in flight equal that time in cycles. It is made of
the address generator to the window (2), the stay in a full window (up to
32), the grant to the bank port register (4), the wait in a full request FIFO
(up to 8), the bank latency L, the response to its valid bit (3), and the
drain and the credit's return (2). That is 51 + L slots. The 256 slots
sustain full rate at a fixed bank latency up to about 200 cycles, and below
that the rest of them hold completed slots behind a late head response, which
random indices need.

6.5 Drain skid
--------------

``elem_ready`` drives the enable of the east output register directly, and
the read of the next element is decided from a registered count of free skid
entries. The drain's read loop is three cycles: the read is issued to the
macro, its data is taken into the skid or the output register, and the count
is updated. Three entries let the drain run at one element a cycle and hold
each element already read when ``elem_ready`` falls.

6.6 Fetch and beat credits
--------------------------

A fetch credit leaves the slice with a read request and returns when the top
issues the read. Its loop is five cycles (slice register, top input register,
issue, credit register, slice input register), and up to twelve when the
arbiter serves the seven other slices first. Two credits give at least two
reads in twelve cycles, above the one in eight that a slice needs.

A beat credit is held by the top for each entry of the slice's staging buffer
and returns when the entry's fourth word is written. Its loop is ten cycles
(three registers to the slice, four word writes, three registers back). Two
credits give two beats in ten cycles, again above one in eight. After a
core reset each slice holds two fetch credits and the top holds two beat
credits for each slice.

6.7 Response arbitration and wait
---------------------------------

Each bank response port offers one entry a cycle: the kept entry, else a skid
entry that answers its slice's head slot (entry 0 before entry 1), else the
older skid entry, or the only one. A response stored beside a waiting entry
is written into the free skid entry, and the older-entry flag keeps pointing
at the entry already there, so an entry that has become the older entry stays
so until it leaves. Each slice's arbiter takes an offered head response in the
cycle in which it is offered. A slice has one head slot, so a head response
offered at a port always leaves in that cycle.

The other responses go by a rotation over the ports, which in release 1.1
waits for its slice's entry. A port counts in a slice's rotation while the
entry that it offers without a head entry, its older skid entry or its only
one, belongs to that slice. The first counted port from the starting point
upwards, wrapping from port 7 to port 0, is the slice's waiting port. In every
cycle that has a waiting port, the starting point moves up to it, and in the
cycle in which the rotation takes the waiting port's entry it moves to the
next port. A head win, or a win at another port, leaves it at the waiting
port, and with no counted port it stays where it is. In a cycle without a head
response the slice takes the first port from the starting point that offers
it an entry, so it still takes one response a cycle while its waiting port
offers another. That port is the waiting port itself whenever the waiting port
offers the slice's entry, because a port that offers a slice an entry that is
not a head response counts in that slice's rotation. Only the older entry
counts, so that no slice waits on a port whose offer belongs to another
slice. Two slices whose older entries stand at each other's ports would
otherwise wait on each other (design review, E1). Because the starting point
stays at the waiting port, a port before it that starts to count later cannot
take its place (design review, E5).

In release 1.0 the rotation starts after the port that the slice served last,
and every win, a head response's included, moves the starting point. When the
slice's head responses come every five cycles, a response five or more ports
after the head's port is passed over each time, so its wait is bounded only
through the reorder buffer. Each cycle in which it is offered and loses takes
a response for another slot of its slice, of which there are at most 2 x 255
= 510, because the head cannot pass its slot. Release 1.0's documents bound
the wait at the pins by 1 + 510 + 1 = 512 cycles, counting these cycles
alone. The cycles in which heads of other slices take the port first (step 1
below) come on top. The reference model's search of one port finds at most
one of them for each offered cycle and three more, so release 1.0 bounds the
wait at the pins by 2 x 510 + 3 = 1,023 cycles (step 4).

Release 1.1 changes only the next state of the starting point, which chooses
among responses that are not head responses. The ports offer the same entries
in the same cycles as in release 1.0, and an offered head response is still
taken in the cycle in which it is offered, so the 9-cycle bound of section 5
and both paths of its latency table hold unchanged.

The bounds of release 1.1 hold for any bank traffic and any ``elem_ready``
pattern, and they do not depend on the reorder buffer's depth. They follow
one slice s and one of its responses at port P. W is the largest number of
cycles in which an entry is the older entry of its port, or its only one, and
is not taken. The derivation is made in the following steps.

1. The older entry is left out of its port's offer only when the port offers a
   head response instead, the kept entry or the other skid entry, which leaves
   in the same cycle. A skid head cannot be offered in two cycles in a row.
   The ready register is set from the room that a cycle leaves, so while both
   skid entries are full, ``bank_rsp_ready`` is high only to fill the kept
   entry, and the skid entry that a head leaves is filled in the next cycle at
   the earliest and offered in the one after. The kept entry is offered at
   most every third cycle. Its fill rule needs the sample register to have
   seen the response waiting with ready low, and ready low again in the cycle
   before the fill, so a fill in cycle c, which has ready high, leaves the
   sample register empty in c + 1, and the next fill is in c + 3 at the
   earliest. The longest run of lost cycles is therefore a skid head, the kept
   entry and a second skid head, in cycles n + 1 to n + 3 (design review, E3).
   After it the port holds the older entry alone, with ready high and the kept
   entry's mode off.

2. A waiting port's turn, from the first cycle in which it is the waiting port
   to the cycle in which the rotation takes its entry or it stops counting,
   lasts at most six cycles. Let x be the first cycle of the turn in which the
   port offers the older entry, at most three cycles after the turn begins. If
   slice s wins no head response in x, the rotation takes the entry in x.
   Otherwise, whether that head win took this entry or one at another port, s
   wins its next head response in x + 5 at the earliest (output register,
   slice input register, valid bit, head read and slice head register, then
   the top's copy of the head slot), and the port's older entry is taken at
   its next offer. A run of two or three lost cycles before x has a skid head
   leave in x - 1 or x - 2, which leaves ready high with the kept entry's mode
   off in the cycle after. The kept entry then cannot be filled before ready
   has been low for two cycles, and the one skid entry stored meanwhile sets
   ready low, so at most one more cycle is lost after x. After a run of one
   lost cycle or none, at most three are lost after x. The turn is therefore
   at most 3 + 1 + 1 + 1 or 1 + 1 + 3 + 1 = 6 cycles.

3. The starting point moves only up to the waiting port, and past it only when
   the rotation serves it. From the cycle in which an entry becomes the older
   entry of P, the waiting ports of its slice therefore follow each other in
   port order up to P, each at most once, and at most seven of them come
   before P. With at most eight turns of at most six cycles, an older entry is
   taken within 48 cycles of becoming the older entry, so W = 47.

4. A response waits at the pins with ``bank_rsp_ready`` low only while both
   skid entries of its port are full. If it answers its slice's head slot, it
   is taken two cycles later (section 5). Otherwise, when it starts to wait
   in cycle m, the older entry was already in place in m - 1, because the
   other skid entry can only have been filled while there was room beside
   it. The older entry is taken by cycle m - 1 + W, and ready rises in the
   next cycle, so the response waits at most W = 47 cycles.

5. A response is held in a skid entry from the edge at which it is accepted to
   the edge at which it enters its slice's output register. If it is stored as
   the only entry, it is at once the older entry and is held for at most W + 1
   cycles. Otherwise the older entry beside it, which can belong to another
   slice (design review, E2), was already the older entry in the cycle of the
   store and is taken at most W cycles later. The response is then the older
   entry for at most W + 1 cycles, so it is held for at most 2W + 1 = 95
   cycles.

The longest turn of a waiting port (step 2) is given in the following table,
with its cycles numbered from the start of the turn.

===== ================================ ==========================================
Cycle Port offers                      Because
===== ================================ ==========================================
1     Skid head of another slice       That slice's head slot reached it
2     Kept entry, another slice's head Filled in cycle 1 from a response that
                                       waited with ready low in the two cycles
                                       before
3     Skid head of another slice       Stored in cycle 2, into the room left in
                                       cycle 1
4     Older entry, not taken           Slice s wins a head response at another
                                       port
5     Skid head of another slice       Stored in cycle 4
6     Older entry, taken               Slice s wins no head response before
                                       cycle 9
===== ================================ ==========================================

The response arbitration model (Mullet-IGU reference models, section 4)
searches one port over every input, with heads of other slices in any cycle
and heads of slice s at the rate above. It finds no run of more than three
lost cycles and no turn longer than six cycles, and eight turns in a row, with
the head wins of slice s among them, take at most 48 cycles. For an older
entry that is taken within d cycles of becoming the older entry, it finds a
wait at the pins of at most d - 1 cycles and a stay in a skid entry of at most
2d - 1 cycles, as steps 4 and 5 give. With its slice's head response held back
and no other slice at the ports, no cycle is lost and every turn lasts one
cycle, so W is 7 and a response waits at most 7 cycles at the pins.

The bounds are given in the following table, against the targets of release
1.1.

================================================ =========== ====== ================
Figure                                           Release 1.1 Target Release 1.0
================================================ =========== ====== ================
Cycles in which an older entry is passed over, W 47                 1,023
Wait at the pins, ``bank_rsp_valid`` high and    47          64     1,023 (512 in
``bank_rsp_ready`` low                                              its documents)
Stay in a skid entry, acceptance to the slice's  95          128    not stated
output register
Head response, west pins to east edge            9           9      9
================================================ =========== ====== ================

7 Floorplan
===========

7.1 Slice
---------

The slice is a 2:1 rectangle, wide, with its crossbar and index pins on the
west edge and the element stream on the east edge, routed on M1 to M6. The
first outline is derived from the cell estimate at 54% utilization, as the
following table gives.

============ ======= =============== ==========
Item         Count   Area each (um2) Area (um2)
============ ======= =============== ==========
Scan flops   4,400   0.36            1,584
Other cells  16,600  about 0.12      1,992
Macros       3       281             843
Total                                4,420
============ ======= =============== ==========

At 54%, 4,420 um2 needs 8,190 um2, which is a core of 128 x 64 um. The outline
is derived again from the synthesized slice: 2,640 um2 of cells, with flops
counted as their scan twins, and 843 um2 of macros. The utilization target
holds for the routed slice. Taps, port buffers, the clock tree and repair
grew the cell area by 13.5% from synthesis to the first routed slice (record
R08), so the floorplan sizes the core for 2,997 um2 of cells. The die must
also meet the die-area goal of the sign-off limits, at most 7,500 um2, so
rows then come off in pairs until it does. The planned outline is given in
the following table against that of run R10, whose slice was routed at 53.4%.

====================================== ================ ================
Figure                                 R10              Planned
====================================== ================ ================
Rows                                   220              218
Core (um)                              120.96 x 59.40   119.88 x 58.86
Die (um)                               123.12 x 61.56   122.04 x 61.02
Die area (um2)                         7,579            7,447
Grown cells and macros over the core   53.4%            54.4%
====================================== ================ ================

The routed figures of the planned outline come from the layout being rebuilt
on it, and are kept in the run records.

All three macros sit against the slice's north edge. The index-queue macro is
in the west third with its pins facing west, towards the fetcher. The two
reorder macros are in the east third, mirrored so that their pins face each
other across a logic channel that holds the write, read and head-mux logic,
with the output register at the east edge. The issue window and the address
generator fill the centre, and requests leave from the west edge. The
crossbar, index, descriptor, BIST and scan pins are on the west edge on M4 and
M6, and the element stream pins on the east edge.

7.2 Top
-------

The top is a rectangle routed on M1 to M7. The eight slices are stacked in
one column, slice 0 at the north, with channels of at most 12 um between
them. Eight slices 61.02 um tall and seven channels of 10.8 um make the
column 563.8 um tall (568.1 um with the slices of run R10). The slices' east
edges lie a few micrometres inside the die's east edge, which leaves rows for
the element port buffers. The rows in the channels between slices are cut
back to the west column and the east rows, so that no cell sits inside a
channel. Cells placed there could reach the
column only through the channel's narrow west mouth beside the slices' pins,
where detailed routing did not close (record R09).

A west column holds the crossbars, the allocator and the index arbiter at
mid-height, where the bank and index pins and ``core_clk``
enter, so that no trunk is longer than half the column. A north band holds the
descriptor registers, the clock divider, the TAP, the BIST controller and the
scan ports. Long vertical buses to the slices run on M5 and M7, and may cross
the slices on M7. The plan gave the west column about 40 um for 17,000
cells. The synthesized top has about 31,700 (section 1.1), and at 40 um the
global routing of its first placement overflowed by 38,800 tracks (record
R04), so the column's width is derived from the top's cell area at 20%
utilization, never below 40 um.

The top's outline is given in the following table, for run R13 and as
planned on the smaller slice. The planned die lies within the die-area goal
of the sign-off limits, 108,600 um2. Its routed figures come from the layout
being rebuilt, and are kept in the run records.

====================================== ================ ===================
Figure                                 R13              Planned
====================================== ================ ===================
Slice column (um)                      568.1            563.8
West column (um)                       53.9             about 54.3
Die (um)                               182.5 x 594.5    about 181.8 x 590.2
Die area (um2)                         108,515          about 107,300
====================================== ================ ===================

8 Port budgets
==============

8.1 Top port budgets
--------------------

The outside delays at the top's ports are given in the following table. They
are the specification's and stand in the locked limits.

================================ ===== ======== ==============================
Ports                            Edge  Clock    Outside delay, in and out
================================ ===== ======== ==============================
``bank_req_*``, ``bank_rsp_*``   west  core_clk 500 ps
``idx_*``                        west  core_clk 410 ps
``elem_*``                       east  core_clk 320 ps
``csr_*``                        north csr_clk  50% of its period
``tap_*``                        north tck      40% of its period
``scan_*``                       north core_clk 40% of its period, scan modes
================================ ===== ======== ==============================

Every port is driven from or captured by a register near its pins, and each
valid/ready output register holds its data on the incoming ready directly.
The bank ports' 500 ps leave 382 ps of the period after uncertainty, so each
west input goes straight into a register at the pins, and the head-slot
compare of a waiting response works on the sampled tag.

8.2 Slice port budgets
----------------------

Every slice port but ``elem_ready`` leaves a register on one side of the
boundary and enters one on the other, so each is one wire span with no logic.
The 882 ps left of the period after uncertainty are split between the top's
side and the slice's side of each span. The top's side is the longer, a trunk
of up to about 580 um from the north band to slice 7 on M7 (about 454 ps with
repeaters), so it takes 60% of the period as the slice's outside delay, and
the slice keeps 337 ps. ``elem_ready`` passes from the east pin
through a top buffer to the enable of the slice's output register, and
909 - 320 - 27 = 562 ps are left for that path. The top's port buffer takes
60 ps of it, so the slice's outside delay on the element stream is 380 ps. The budgets are given in the
following table.

.. table:: Slice port budgets

   ============ ============================== ======================================== =========================
   Group        Ports                          Path                                     Outside delay
   ============ ============================== ======================================== =========================
   West inputs  all west inputs but the scan   top register to slice register           545 ps, 6,000 ps in scan 
                ports, ``core_rst_n`` included
   West outputs all west outputs but           slice register to top register           545 ps, 6,000 ps in scan 
                ``scan_out``
   Scan         ``scan_*``                     register to register, scan modes         6,000 ps                 
   East outputs ``elem_valid``, ``elem_data``  slice register to the east pin           380 ps                   
   East input   ``elem_ready``                 east pin to the output register's enable 380 ps                   
   ============ ============================== ======================================== =========================

9 Power
=======

The slice grid has M1 and M2 rails and M5 and M6 straps, and its supply pins
are its M6 straps. The top's grid has M7 straps over the whole die, which join
the slices' M6 straps and the top's own rails, and M8 and M9 straps fed at
bump pads on a 50 um pitch over the whole block, VDD and VSS alternating.
Sign-off is given the bumps as the power sources.

The top's straps are given in the following table. M8 and M9 may be at most
2 um wide, so a bump's 16 um pad lands on a bundle of five M9 straps of its
own rail, which runs the die's height under its column of bumps. M8 carries
the current sideways to M7 from every bundle. The first grid, with single
1.6 um straps on M8 and M9 50 um apart, dropped 10.8% (record R09).

===== ============ ============ =========== ==================================
Layer Direction    Width (um)   Pitch (um)  Nets
===== ============ ============ =========== ==================================
M7    vertical     0.544        10.8        VDD and VSS, 0.32 um apart
M8    horizontal   1.6          5.2         VDD and VSS alternating, 1 um apart
M9    vertical     1.6          4.0         bundles of five a rail, 25 um apart
===== ============ ============ =========== ==================================

Each bump is given to sign-off as three rows of points across the M9 straps
of its rail under its pad, from the list that the grid stage writes.

The heaviest load is sustained random gather with all macros reading and
writing, and each macro counts 2.0 mW. The limit is 3% static drop on each
rail at 1.25 times that peak gather power. Static drop scales with current,
so the limit is 3% / 1.25 = 2.4% at the workload's power, which the analysis
uses. Because the drops of the two levels add, it is shared as 0.8% inside
the slice and 1.6% at the top. The workload's power comes from the activity
of the testbench's sustained workload, and the figure is in the run records.

10 Test
=======

10.1 Scan
---------

Scan is full, with four chains in each slice and four at the top, each within
5% of its level's mean length. Chains are ordered by placement after the
first global placement and numbered as the Mullet-IGU interface, section 2.7,
gives. They are listed in the following table.

======= ================ ======================== ====================
Level   Chains           Scan ports               Length
======= ================ ======================== ====================
Top     0 to 3           ``scan_in[3:0]``         in the run records
Slice s 4s + 4 to 4s + 7 ``scan_in[4s+7:4s+4]``   about 1,100 flops
======= ================ ======================== ====================

A lockup latch (``DLLx1``, which timing repair may size up) follows each point at which a top chain passes
between ``core_clk`` and ``reg_clk`` flops. The following logic stays off the
chains:

- the TAP controller and its registers, on TCK,
- the reset synchronizers, held released in the scan modes,
- the clock divider, bypassed in the scan modes.

Clock gates are the kit's integrated clock gate behind the wrapper
``igu_clk_gate``, with the test enable driven by ``scan_en``. In shift all
gates are open, and in capture each gate follows its functional enable. With
``scan_mode`` as the test enable the gates would be open in every capture
cycle, and a stuck enable would escape test.

10.2 Memory BIST
----------------

The BIST controller runs March C- on all 24 macros in parallel at core speed,
once with a solid and once with a checkerboard background. It broadcasts a
registered command bus (the ``mbist_*`` slice ports), which each slice retimes
once before its collars. The elements are given in the following table, in
which 0 and 1 are the background value.

======= ============= ================
Element Address order Operations
======= ============= ================
M0      either        write 0
M1      up            read 0, write 1
M2      up            read 1, write 0
M3      down          read 0, write 1
M4      down          read 1, write 0
M5      either        read 0
======= ============= ================

The collar writes, and compares each read against, the word

    ``data(addr) = checker ? ({32{2'b01}} ^ {64{addr[0] ^ value}}) : {64{value}}``

in which ``checker`` and ``value`` are the command's background fields. A
compare that fails sets the macro's sticky fail flag, which ``mbist_clear``
clears at the start of a run. Macro ``m = 3s + k`` is macro ``k`` of slice
``s`` (0 the index queue, 1 the even reorder macro, 2 the odd one). Runs are
started and read through the TAP with the instructions of the Mullet-IGU
interface, section 6, and MBIST_STATUS reports done and one fail bit per
macro.

11 Throughput goals
===================

The throughput goals are given in the following table.

==================================== ============================================ ====
Figure                               Stream                                       Goal
==================================== ============================================ ====
``conflict_free_elements_per_cycle`` the smaller of a unit-stride stream and a    8.0
                                     stream that keeps each slice on its own bank
``random_elements_per_cycle``        uniformly random indices                     6.0
==================================== ============================================ ====

Both are measured by the testbench on all eight slices in steady state, with
the banks always ready and a fixed bank latency of 1 to 150 cycles, and are
printed as FIGURE lines. The reference model measures both for the chosen
window depth before the RTL is frozen.

12 Protocol model results
=========================

Two Murphi models check the tag, slot, credit and grant protocol, and
``make model`` runs them. The message model covers two slices, two banks, a
window of two and two slots a slice, with banks that answer out of order, a
core reset alone and the joint reset (569,321 states, 46 s). The pipeline
model runs one slice cycle by cycle with the counted grant loop of section 6
and the drain with ``elem_ready`` backpressure (116,724 states, 47 s). Both
check slot ownership, data, order, the entry counts, the FIFO credits, stale
responses after a reset, deadlock, and that every outstanding request can
still complete.

The counterexamples that the models found set the rules in the following
table. Each stays in its model as a fault switch that ``make model`` must see
fail, and each is a directed case of the testbench, named after its Id in the
run's messages (M1 in ``stalls``, M2 and M3 in ``core_reset``, M4 in
``joint_reset``, P1 in ``conflict_free`` and ``idx_latency``, P2 and P3 in
``backpressure``).

==== ====================================================================
Id   Rule
==== ====================================================================
M1   The allocator keeps one credit per bank, set to the FIFO depth. A
     grant takes a credit in the cycle in which it is decided, and the
     FIFO pop returns it.
M2   A request is owed from the first cycle in which the port presents it.
M3   A core reset empties the skid entries and the kept entry of every
     bank response port.
M4   The banks reset with the joint reset. A response on a port that owes
     none is a protocol error, which the testbench asserts on.
P1   An entry count falls in the cycle in which its grant is decided.
P2   A head read issues only while the output register, the drain skid
     and the read in flight hold fewer than the skid depth plus one,
     counted from registers, never from ``elem_ready``.
P3   ``elem_ready`` drives the enable of the output register directly.
==== ====================================================================

The message model leaves out the index port and its owed beats, the 9-cycle
bound, throughput, fairness, and the start and end of a stream. The pipeline
model has one slice, no reset, and a response path of one register. Three
slots a slice in the message model did not finish within five minutes, so
two are used.

13 RTL freeze
=============

The RTL is frozen at commit 683465e, whose last change built the register
clock's select from kit gates and gave ``reg_phase`` a register of its own
(record R09). Later changes need a reason from a sign-off or layout report,
a review or a failing test, and the commit that makes one names it.

The changes after the freeze are listed in the following table.

======= ================================================= ==========================================
Commit  Change                                            Reason
======= ================================================= ==========================================
aabb41d The assertions of the issue window, index fetch,  Every gate-level run of the top failed at
        index queue and reorder unit wait until their     the first edge: the slices' reset passes
        unit's reset has been seen low once (check-only   two registers without reset, which start
        bit, no design logic)                             in any state (record R10)
======= ================================================= ==========================================

14 Release 1.2 speed grade
==========================

Release 1.2 is release 1.1's design built again for a core clock of 833 ps
(1.2 GHz at the slow corner). Its ports and registers are release 1.1's,
and so is its behaviour in cycles, except at the index port, the START and
BIST handshakes and a reset's assertion, which sections 3.1, 4.1 and 4.2
give. Both levels are placed and routed again at the new period inside
release 1.1's outlines, with release 1.1's pin positions, pin layers and
bump grid, so that the grade takes release 1.1's place in the chip with new
timing and power views. Release 1.1 stays the 1.1 GHz product, and
both are built from the same checkout.

14.1 Clocks
-----------

The clocks of the grade are given in the following table against those of
release 1.1.

================== ================ ============ ============
Clock              Modes            Release 1.1  Release 1.2
================== ================ ============ ============
core_clk           func, mbist      909 ps       833 ps
reg_clk, csr_clk   func, mbist      1,818 ps     1,666 ps
core_clk, reg_clk  shift, capture   10 ns        10 ns
tck                all              20 ns        20 ns
================== ================ ============ ============

The uncertainty stays at 27 ps for setup and 8 ps for hold on every clock,
and the derates at 5%, with 10% on the register-file macros. The locked
limits give each period as the longest allowed, so the same limits bind the
grade at 833 ps. The register clock is still the core clock divided by two,
so a crossing between the two clocks remains a single-cycle path at the core
period and has 806 ps after uncertainty. Paths within the register domain
have 1,639 ps. The minimum reset lengths and the release order of section 4.3
are counted in core cycles and do not change. One TCK cycle is now 24 core
cycles, which still covers the TAP's two-flop crossing.

14.2 Port windows
-----------------

The outside delays of the bank, index and element ports are wire across the
cluster, which does not scale with the clock, so they stay as given in
section 8.1 and the window left inside the unit loses the whole 76 ps. The
north ports keep their percentages of their own clock's period, and the
register port's 50% becomes 833 ps. The windows after uncertainty are given
in the following table.

====================================== ============= ========= =========
Path                                   Outside delay 909 ps    833 ps
====================================== ============= ========= =========
Register to register, core clock                     882 ps    806 ps
Crossings of core and register clocks                882 ps    806 ps
Bank request and response ports        500 ps        382 ps    306 ps
Index read port                        410 ps        472 ps    396 ps
Element streams                        320 ps        562 ps    486 ps
Register port, 50% of ``csr_clk``      909, 833 ps   882 ps    806 ps
====================================== ============= ========= =========

The TAP and scan ports are timed on clocks that do not change, and keep
their windows.

Release 1.1's layouts lose 76 ps on every path timed at the core period.
Their expected worst slack at 833 ps, before a clock tree or placement is
built for the grade, is given in the following table with the figures of
those layouts timed at 833 ps (record R25).

============================== ============ =============== ==================
Figure                         909 ps (R24) 833 ps, derived 833 ps (R25)
============================== ============ =============== ==================
Setup, top                     +16.8 ps     -59.2 ps        -59.2 ps
Setup, slice                   +35.7 ps     -40.3 ps        -40.3 ps
Flat timing of both levels     +14.0 ps     -62.0 ps        -62.0 ps
============================== ============ =============== ==================

The top's worst path at 909 ps runs from ``bank_rsp_valid[1]`` into the
enable of a response skid entry's clock gate, on a port window that shrinks
from 382 ps to 306 ps.

14.3 Slice port budgets
-----------------------

A boundary span is one wire between a register on each level (section 8.2),
and at 833 ps it has 806 ps after uncertainty. The top's side takes 545 ps.
Of these, 454 ps are the trunk of up to about 580 um, and 91 ps are the
clock-to-output of the launching register, the setup of the capturing one
and the clock skew between the levels. The 91 ps do not shrink with the
period. Behind the unchanged trunk, the slice's side is therefore 806 - 545 =
261 ps, against 337 ps at 909 ps. A trunk of about 415 ps, with stronger
repeaters and its registers placed again, would leave about 300 ps to the
slice, and 300 ps on the slice's side behind the unchanged trunk would need
845 ps, 39 ps more than the span has.

The grade uses the unchanged trunk, and the slice's side is 261 ps. The
slice's constraints keep 545 ps as the outside delay of the west ports in
the functional modes at any period, so the slice is timed against exactly
this share. A faster trunk is taken only if the slice cannot meet 261 ps,
and the slice's outside delay is then derived again from the trunk that the
top's layout reaches. Flat timing of both levels runs on their placed
databases before either is routed, because a span can fail only where both
of its sides are joined.

``elem_ready`` leaves 833 - 320 - 27 = 486 ps from the east pin to the
enable of the slice's output register. The top's port buffer keeps its 60
ps, so the slice's outside delay on the element stream stays at 380 ps and
its own side becomes 426 ps. The slice's budgets at 833 ps are given in the
following table.

.. table:: Slice port budgets at 833 ps

   ============ ======================================== ========================= ======================
   Group        Path                                     Outside delay             Slice's side (909 ps)
   ============ ======================================== ========================= ======================
   West inputs  top register to slice register           545 ps, 6,000 ps in scan  261 ps (337 ps)
   West outputs slice register to top register           545 ps, 6,000 ps in scan  261 ps (337 ps)
   Scan         register to register, scan modes         6,000 ps                  unchanged
   East outputs slice register to the east pin           380 ps                    426 ps (502 ps)
   East input   east pin to the output register's enable 380 ps                    426 ps (502 ps)
   ============ ======================================== ========================= ======================

The margin is taken from the implementation first, in the following order:

- SLVT cells on the critical paths, since they keep the footprint,
- sizing,
- the skid entries' clock gates or enable registers placed at the west pins,
- the placement of the port registers and of the trunk repeaters.

Useful skew at the port registers is limited by the clocks check, which
holds them within 5% of the period from the mean clock arrival, 41.7 ps at
833 ps (release 1.1: 26.6 ps against 45.5 ps). The RTL is changed only where a
report shows that no placement or sizing closes a path, and the change must
keep release 1.1's behaviour at the pins in every cycle that the testbench
checks. A register stage on the trunk comes last, because the head bound has
no spare cycle for it.

14.4 Latency and depths
-----------------------

The head-response table of section 5 holds unchanged in cycles. The bound
is 9 cycles, now 7.50 ns, and the longest head response, on the waiting
path, takes 9 cycles. One added stage on the response trunk would take the
waiting path to 10 cycles and break the bound.

The request FIFO covers the grant loop of section 6.1. A trunk stage adds
one edge on the way to the slice and one on the way back, as the following
table gives, with the grant decided in cycle 0.

==== ============================== ==============================
Edge Without a trunk stage          With one trunk stage
==== ============================== ==============================
1    top grant register             top grant register
2    slice grant register           trunk stage
3    slice request register         slice grant register
4    top input register             slice request register
5    FIFO write                     trunk stage
6    FIFO pop, credit freed         top input register
7                                   FIFO write
8                                   FIFO pop, credit freed
==== ============================== ==============================

The credit is held until the FIFO write and one edge more for the pop, so
the loop needs six entries without a trunk stage and eight with one. The
FIFO keeps its eight entries in the grade. Each further register on
this loop needs one entry more, and the depth is derived again whenever one
is added.

The index-port latency bound of section 6.3 is counted in cycles. The
derivation leaves 102 cycles to the index memory, and the bound is stated
as 100 cycles. The testbench sets the index latency in cycles, so it cannot
show a memory whose latency is fixed in nanoseconds crossing the bound at
the faster clock. The bound and an example are given in the following
table.

========================================== ============ ============
Figure                                     909 ps       833 ps
========================================== ============ ============
Index-port latency bound, 100 cycles       90.9 ns      83.3 ns
Index memory that answers in 88 ns         97 cycles    106 cycles
Head-response bound, 9 cycles              8.18 ns      7.50 ns
========================================== ============ ============

Eight elements a cycle therefore need the index memory to answer within
100 cycles of the grade's clock, that is 83.3 ns, with a spread of latency
that section 6.3 allows. A memory that met the bound at 909 ps with 88 ns
misses it at 833 ps.

14.5 Power and static drop
--------------------------

Release 1.1's workload power is 304.8 mW (record R24). Its sign-off power
report gives 3.3 mW of it as leakage, nearly all of it in the 24 macros,
and 301.5 mW as dynamic power. Dynamic power scales with the clock, by 1.2 /
1.1 = 1.09, to 328.9 mW, so the workload's power at the grade is about 332
mW before the grade's own resizing. Each macro counts 2.0 x 1.2 / 1.1 = 2.18
mW. At the typical corner, at which power is analysed, an SLVT cell leaks
about 10 nW against 0.15 nW for an RVT cell, so even the 32% cap on SLVT
cells adds less than 0.5 mW.

The locked limits fix the macro power of the sign-off check at 2.0 mW, and
a configuration cannot set it again. The sign-off IR figure of the grade
therefore counts 0.55 mW a slice too little, 4.4 mW over the unit, and is
stated as counting 2.0 mW a macro. The project's own figures count 2.18 mW:
the slice's sign-off drop scaled by the ratio of its current with 2.18 mW
macros to its current with 2.0 mW macros, the top's drop from ir_spread,
and both levels together at 1.25 times the workload's power. All three are
taken from the closed databases of both levels. The top's sign-off check
keeps the fault of release 1.1 (it feeds each slice's current at the
slice's centre), so ir_spread stands in for it as before.

The shares of section 9 stay at 0.8% inside the slice and 1.6% at the top
at the workload's power, and both levels together at most 3% at 1.25 times
it. Static drop scales with current, so release 1.1's figures give the
expected drops in the following table.

================================ ====== ============== ==============
Figure                           Limit  Release 1.1    Expected, 1.2
                                        (VDD, VSS)     (VDD, VSS)
================================ ====== ============== ==============
Slice, sign-off                  0.8%   0.67%, 0.71%   0.73%, 0.77%
Top, ir_spread                   1.6%   1.32%, 1.05%   1.44%, 1.15%
Both levels at 1.25 times        3%     2.49%, 2.19%   2.72%, 2.39%
================================ ====== ============== ==============

The slice's VSS rail is expected closest to its share, at 0.77% against
0.8%. The grade's layouts measure as expected: the workload's power is
333.9 mW with 2.18 mW macros (329.6 mW in the sign-off check at 2.0 mW), the
slice drops 0.72% on VDD and 0.77% on VSS, the top 1.44% and 1.24%, and
both levels at 1.25 times the workload's power 2.71% and 2.52% (records R26
and R27, whose layouts are the same files). The top laid out again with the
port repairs, which has 23% more standard-cell area, draws 344.6 mW and
drops 1.49% and 1.13%, and both levels 2.77% and 2.38% (records R29 and
R30).

14.6 Utilization and threshold voltages
---------------------------------------

The locked die-area goal of 7,500 um2 binds the grade's slice too. Release
1.1's slice is 122.04 x 61.02 um (7,446.9 um2), and a pair of rows would add
65.9 um2 and make 7,512.8 um2, so the outline cannot grow. It stays release
1.1's, and so does the slice column of the top.

Utilization stays at 54%, that is below 54.5%, with no tolerance. Release
1.1's slice is at 54.3% of a core of 7,056.1 um2, so the grade can add
about 14 um2 of cells in all. Vt swaps keep the footprint and cost no area,
so they come first, and cell area added by upsizing is recovered by
downsizing paths with slack elsewhere in the slice. SLVT cells stay at most
32% of the cells of each level (release 1.1: 3.1% in the slice, 17.4% at the
top and 8.0% over the whole design). A miss is listed with its figure.

14.7 Implementation
-------------------

Both levels are built by release 1.1's flow scripts from release 1.1's
sources (the patched copy), with the grade's settings in a file of their
own. The constraint files are release 1.1's, with the period given by the
variable ``CORE_PERIOD``. The differences from release 1.1 are given in the
following table, each with the run that justifies it.

================================ ========================== =========================================
Item                             Release 1.1                Release 1.2
================================ ========================== =========================================
Slice netlist                    synthesized at 909 ps      the same netlist; the layout swaps
                                                            thresholds (synthesized at 833 ps, the
                                                            routed slice held 54.5% of its core,
                                                            record R26)
Top netlist                      release 1.0's, with the    the patched sources synthesized at
                                 arbiter change by ECO      833 ps
Top outline and signal pins      from the floorplan         release 1.1's west column (54.324 um)
                                                            and pin table
Scan flops and clock gates       RVT, size 1, as placed     may change threshold and size in repair
Hold buffers, functional pass    at most 20% of the cells   at most 50% of the cells
Clock gates                      one for each RTL gate      one copy for each cluster of at most 24
                                                            of its registers (198 copies)
================================ ========================== =========================================

The clock-gate copies close the largest class of record R25. A gate that
drives 80 to 260 registers heads a subtree of its own, so its clock ran
186 ps ahead of the port registers and left the bank inputs no time into
its enable. Each copy drives one cluster, placed at the cluster's centre,
and its clock arrives close to its registers'. The copies have the same
enable and test enable, so the gated clocks are unchanged. The top needs no
register stage on the trunk, so the head latency and the request FIFO's
depth are release 1.1's.

14.8 Sign-off and tests
-----------------------

The grade has its own sign-off configurations, ``igu_slice-1200`` and
``igu_top-1200``. They include the same locked limits and add a goal on the
period of at most 0.8334 ns. The top's configuration reads the grade's
slice, whose own whole run must pass.

The testbench, release 1.1's two bench patches and release 1.1's run list
are used unchanged, at 833 ps. Every target of release 1.1 holds at 833 ps:
setup and hold in all four modes, the SLVT share, utilization, static drop,
chain balance, the scan and BIST simulations on the final netlists, the
four-state run, mutants, coverage, the head bound, the pin wait and the skid
stay, flat timing, skew and the port margins. The throughput goals are 8.0
elements a cycle conflict-free and at least 7.32 on random indices, which is
within 1% of release 1.1's 7.39 and above the 6.0 of section 11.

``make signoff`` builds and signs off the newest release. Releases 1.0 and
1.1 keep targets that rebuild them at the head, and their files still equal
their recorded checksums.
