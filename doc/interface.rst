..
   ===========================================================================
   interface.rst : ports, registers and port behaviour of Mullet-IGU
   ===========================================================================

==========================================
Mullet-IGU interface
==========================================

Mullet-IGU is the indirect gather run-ahead unit of one compute cluster. This
document gives everything that is seen at its ports and registers: the top
level ``igu_top`` that chip integration connects, and the hardened slice
``igu_slice`` that the top instantiates eight times. It is written to be
verified from. Sizes and timing budgets are derived in the specification.

1 Conventions
=============

Every port is synchronous to ``core_clk`` unless its table says otherwise. A
valid/ready pair transfers on a rising edge at which both are high. Once a
valid is high, it and its payload stay unchanged until the transfer. Buses are
packed, port ``b`` of a group of eight occupying bits ``[W*b+W-1 : W*b]``. All
resets are active low, asserted asynchronously and released synchronously
inside the unit.

2 Top-level ports
=================

2.1 Clocks and resets
---------------------

The clock and reset ports are given in the following table.

============== ===== ===== ====================================================
Port           Dir   Width Description
============== ===== ===== ====================================================
core_clk       in    1     Core clock, 909 ps (10 ns in the scan modes)
core_rst_n     in    1     Core-domain reset
csr_rst_n      in    1     Register-domain reset, shared with the AXI4-Lite master
csr_clk        out   1     Forwarded register clock, ``core_clk`` divided by two
tap_tck        in    1     Test clock, 20 ns, asynchronous
tap_trst_n     in    1     TAP reset
============== ===== ===== ====================================================

2.2 Bank request ports (west)
-----------------------------

Eight request ports, one per scratchpad bank, are given below. A request on
port ``b`` always has ``addr[5:3] = b``.

================ ===== ===== ==================================================
Port             Dir   Width Description
================ ===== ===== ==================================================
bank_req_valid   out   8     Request valid, one bit a port
bank_req_ready   in    8     Bank accepts the request
bank_req_addr    out   320   40-bit byte address a port, 8-byte aligned
bank_req_tag     out   88    11-bit tag a port, ``{slice[2:0], slot[7:0]}``
================ ===== ===== ==================================================

2.3 Bank response ports (west)
------------------------------

The bank returns one response for every accepted request, on the port that
took the request, in any order and after any latency. The response ports are
given below.

================ ===== ===== ==================================================
Port             Dir   Width Description
================ ===== ===== ==================================================
bank_rsp_valid   in    8     Response valid
bank_rsp_ready   out   8     Unit accepts the response
bank_rsp_data    in    512   64-bit read data a port
bank_rsp_tag     in    88    The tag of the request that it answers
================ ===== ===== ==================================================

2.4 Index read port (west)
--------------------------

The index port is an AXI4 read-only master with single-beat, full-width
(32-byte) incremental reads. ARLEN, ARSIZE, ARBURST and RLAST would carry only
their default values and are left out. The ports are given below.

============== ===== ===== ====================================================
Port           Dir   Width Description
============== ===== ===== ====================================================
idx_arvalid    out   1     Read address valid
idx_arready    in    1     Read address ready
idx_araddr     out   40    Byte address, 32-byte aligned
idx_arid       out   3     Number of the requesting slice
idx_rvalid     in    1     Read data valid
idx_rready     out   1     Read data ready
idx_rdata      in    256   Eight 32-bit indices, index ``k`` in ``[32k+31:32k]``
idx_rid        in    3     ID of the read
idx_rresp      in    2     OKAY (0) or an error (2 or 3); 1 is taken as an error
============== ===== ===== ====================================================

The unit has at most 16 reads outstanding for each ID, 128 in all. Read
address handshakes of one ID are at least four cycles apart, also after a
stall on ``idx_arready``. Beats of one ID return in order, as AXI4 requires,
and beats of different IDs may interleave freely. Every beat is taken
whatever the ID of the beats before it. ``idx_rready`` leaves a register and
is low only while the 12 landing entries of the read data are full but for
at most one, and a beat waits with ``idx_rvalid`` high and ``idx_rready``
low for at most 11 cycles.

2.5 Element streams (east)
--------------------------

Slice ``s`` drives stream ``s``. The ports are given below.

============== ===== ===== ====================================================
Port           Dir   Width Description
============== ===== ===== ====================================================
elem_valid     out   8     Element valid
elem_ready     in    8     Execution array takes the element
elem_data      out   512   64-bit element a stream
============== ===== ===== ====================================================

2.6 Descriptor registers, AXI4-Lite (north)
-------------------------------------------

The register port is an AXI4-Lite slave on ``csr_clk``, with 32-bit data. The
protection signals are left out. The ports are given below.

============== ===== ===== ====================================================
Port           Dir   Width Description
============== ===== ===== ====================================================
csr_awvalid    in    1     Write address valid
csr_awready    out   1     Write address ready
csr_awaddr     in    12    Byte address
csr_wvalid     in    1     Write data valid
csr_wready     out   1     Write data ready
csr_wdata      in    32    Write data
csr_wstrb      in    4     Byte strobes
csr_bvalid     out   1     Write response valid
csr_bready     in    1     Write response ready
csr_bresp      out   2     OKAY (0), SLVERR (2) or DECERR (3)
csr_arvalid    in    1     Read address valid
csr_arready    out   1     Read address ready
csr_araddr     in    12    Byte address
csr_rvalid     out   1     Read data valid
csr_rready     in    1     Read data ready
csr_rdata      out   32    Read data
csr_rresp      out   2     OKAY (0) or DECERR (3)
============== ===== ===== ====================================================

2.7 Test ports (north)
----------------------

The TAP and scan ports are given below.

============== ===== ===== ====================================================
Port           Dir   Width Description
============== ===== ===== ====================================================
tap_tms        in    1     Test mode select, sampled on the rising edge of TCK
tap_tdi        in    1     Test data in, sampled on the rising edge of TCK
tap_tdo        out   1     Test data out, changes on the falling edge of TCK
scan_en        in    1     Scan shift enable
scan_mode      in    1     Scan test mode
scan_in        in    36    Scan chain inputs
scan_out       out   36    Scan chain outputs
============== ===== ===== ====================================================

Chains 0 to 3 are the top's. Chain ``4 + 4s + k`` is chain ``k`` of slice
``s``. ``tap_tdo`` is driven low outside the Shift-IR and Shift-DR states.

3 Descriptor registers
======================

Each slice has a block of eight registers at ``0x20 * s``; the common
registers follow at ``0x100``. The map is given in the following table.

======== ============= ====== =================================================
Offset   Name          Access Fields
======== ============= ====== =================================================
0x00     IDX_BASE_LO   RW     [31:5] index array address bits 31:5; [4:0] read 0
0x04     IDX_BASE_HI   RW     [7:0] index array address bits 39:32
0x08     IDX_COUNT     RW     [31:0] number of indices in the stream
0x0C     ELEM_BASE_LO  RW     [31:3] element base bits 31:3; [2:0] read 0
0x10     ELEM_BASE_HI  RW     [7:0] element base bits 39:32
0x14     ELEM_SHIFT    RW     [2:0] left shift applied to each index
0x18     CONTROL       W      [0] START, reads as 0
0x1C     STATUS        R      [0] BUSY, [1] DONE, [2] ERROR
0x100    ID            R      0x49475501
0x104    BUSY_ALL      R      [7:0] BUSY of each slice
======== ============= ====== =================================================

Every register resets to 0 with ``csr_rst_n``, except STATUS and BUSY_ALL,
which reflect the core domain and read 0 while it is in reset. Bits above a
field read as 0 and ignore writes. Write strobes apply byte by byte.

The responses are as follows.

- A write to an RW register of a slice whose BUSY is 1 returns SLVERR and
  changes nothing.
- A write of START = 1 returns SLVERR, and starts nothing, while the slice is
  busy, while the core domain is in reset (section 5.1), or while memory BIST
  runs. A write of START = 0, or without strobe 0, returns OKAY and does
  nothing. START is decided at the register edge after its write transfer.
- A START and a BIST start never both take effect. With START decided at
  core edge D and the BIST start level first sampled at core edge E
  (section 6.4), START is refused if E is D - 3 or earlier and the run
  starts. If E is D - 2 or later, START is answered as if no run were
  pending, and an accepted START makes the controller ignore the BIST start.
- A write to STATUS, ID or BUSY_ALL returns SLVERR. Any access to an unmapped
  address returns DECERR, and a read of one returns 0.
- The port takes one write and one read at a time. ``csr_awready`` and
  ``csr_wready`` rise together, once both valids are high and no write
  response waits. A read and a write accepted on the same edge are ordered
  read first, so the read returns the value before the write. A read
  accepted after the write transfer of an RW register returns the written
  value.

4 Streams
=========

4.1 Elements
------------

A stream is set by its descriptor. For ``i`` from 0 to ``IDX_COUNT - 1``, with
``index[i]`` the 32-bit unsigned word at ``IDX_BASE + 4i``, element ``i`` is
the 64-bit word that the bank ports return for the address

    ``addr[i] = (ELEM_BASE + (index[i] << ELEM_SHIFT)) mod 2^40``, with bits
    ``[2:0]`` cleared.

The elements leave on ``elem_data`` in the order of ``i``, each exactly once.
The index array is read in whole 32-byte beats from ``IDX_BASE`` upwards,
with addresses modulo 2^40, so a final partial beat is read whole and its
unused indices are dropped. Bank
requests may be issued in any order within the run-ahead window.

4.2 Start, done and errors
--------------------------

Writing START = 1 to an idle slice makes it busy. BUSY reads 1 on any read
issued after the write response. The slice then loads its descriptor, which
must not change until BUSY falls (writes are refused, as section 3 says). A
stream of zero indices finishes at once. DONE and ERROR are cleared by START
and set when the stream ends, as BUSY falls. BUSY, DONE and ERROR change at
the same register edge, so a read accepted at the edge that decides START
or earlier returns the previous status, and a read accepted later returns
BUSY = 1 with DONE and ERROR clear. A stream ends once its last
element has been taken at the east edge and, after an index error, every
beat still owed has returned.

An index beat with RRESP other than OKAY ends the stream with an error.
After the failing beat no further bank request is issued. Index reads that
the slice requested before the beat reached it may still be issued; their
beats are discarded, and BUSY stays 1 until they have returned. The slice
delivers every element whose index came before the failing beat, and then
sets DONE and ERROR.

4.3 Ordering where requests meet
--------------------------------

The cases in which requests meet on one address or resource are settled as
follows.

- Two responses for one slice in one cycle: both are accepted if the bank
  ports have room, and the slice takes one a cycle. The element order is set
  by the stream, never by arrival.
- A response for the slice's head slot is served before every other response
  for that slice, including one that waits at the pins with ``bank_rsp_ready``
  low (section 5.3).
- Two slices requesting one bank: the allocator grants the bank to one of them
  a cycle, by a priority that rotates every cycle, so the order between slices
  is free.
- Several slices reading the same element address: each gets its own request
  and response. The order of those requests at the bank is free.
- A descriptor write while the slice runs: refused with SLVERR.
- A START while the port stage drains after a core reset: held. The slice
  reads BUSY = 1 at once, and starts when the drain ends (section 5.4).
- A register reset after a START has been decided, while it runs or is held:
  the START is kept. Its stream runs with the descriptor written before
  START, and STATUS reads BUSY = 1 until the stream ends.
- A START and a BIST start close together: at most one takes effect, by the
  order of section 3.
- A read of STATUS during a core reset returns 0 from the fourth core edge
  after its assertion (section 5.1). A read during a register-domain reset
  is not accepted (its ready is low).

5 Reset and port behaviour
==========================

5.1 Resets
----------

Each reset and its minimum length are given below. A reset of one domain
alone leaves the others running.

============ =============== ==================================================
Reset        Minimum length  Effect
============ =============== ==================================================
core_rst_n   8 core cycles   Slices, allocator, crossbar queues, start logic
                             and BIST controller. Streams end without DONE. A
                             BIST start level still high at the release
                             starts no run.
csr_rst_n    8 core cycles   Descriptor registers and the AXI4-Lite port.
                             Running streams continue, and a START already
                             decided runs.
tap_trst_n   1 TCK cycle     TAP controller and instruction register
both         8 core cycles   All of the above, the port stage and the divider
============ =============== ==================================================

The register domain sees a core reset by the fourth core edge after its
assertion. From then until the third core edge after the release, STATUS
and BUSY_ALL read 0 and START is refused. A START decided earlier in the
reset is answered OKAY, and the reset ends its stream without DONE.

While a domain is in reset, the ready outputs of its ports are low. The
AXI4-Lite valid and ready outputs fall asynchronously with ``csr_rst_n`` and
stay low until two ``csr_clk`` edges after its release, whether the register
clock runs or not.

5.2 The register clock
----------------------

``csr_clk`` is ``core_clk`` divided by two and runs through a reset of either
domain alone. It stops low while both resets are asserted, and its first
rising edge follows the third core edge after the first release. A master
that resets synchronously therefore needs ``core_rst_n`` released at least
eight core cycles (four ``csr_clk`` edges) before ``csr_rst_n`` at power-on
and after a joint reset. Integration must order the two releases so.

5.3 Port stage
--------------

The port stage is the bank request output registers, the bank response skid
buffers, the index read address register and the 12 landing entries of read
data, and a count of responses owed on each port. It is reset only while both
``core_rst_n`` and ``csr_rst_n`` are asserted. The scratchpad banks and the
index memory must be reset whenever that joint reset is asserted, since AXI4
requires both ends of an interface to share one reset.

Each bank response port holds two skid entries and one entry kept for a head
response. A response that waits with ``bank_rsp_ready`` low is sampled; if it
answers its slice's head slot, ``bank_rsp_ready`` is set at the next edge,
and the response is taken at the edge after, into the kept entry or a skid
entry that has emptied. A response that completes its slice's head slot
leaves on ``elem_data`` within 9 core cycles of the first edge at which its
``bank_rsp_valid`` is high, while ``elem_ready`` is high.

Any other response waits at its port with ``bank_rsp_valid`` high and
``bank_rsp_ready`` low for at most 47 cycles. Once accepted, it is held in a
skid entry for at most 95 cycles, counted from the edge at which the port
accepts it to the edge at which its slice's arbiter takes it. Both bounds hold
on every port for any bank traffic and any ``elem_ready`` pattern, and do not
depend on the reorder buffer's depth. They are release 1.1's. Release 1.0
bounds the wait at the pins only through the reorder buffer's depth, by 512
cycles in its documents, a figure that leaves out the cycles in which head
responses of other slices take the port first. Counted with them, its bound is
1,023 cycles (Mullet-IGU specification, section 6.7).

5.4 Core reset alone
--------------------

Through a core reset alone the port stage completes every request that it
presents, withdraws no valid, and then accepts and discards every response
and index beat still owed. A request is owed from the first cycle in which
the port presents it. A new bank request or index read can still be
presented at the first core edge after ``core_rst_n`` is asserted, and is
owed. None is presented from the second. The responses and beats that
already wait in the skid, kept and landing entries are discarded when the
core reset is asserted. START is held, and the slices stay idle, until all
counts of owed responses are zero. The execution array shares ``core_rst_n``,
since an element stream loses its valid in a core reset.

6 TAP instructions
==================

6.1 Registers
-------------

The TAP follows the IEEE 1149.1 state machine on ``tap_tck``. TDI and TMS
are sampled on the rising edge, and TDO changes on the falling edge. The
instruction register is 4 bits long, shifts least significant bit first,
captures 0b0001 in Capture-IR, and takes the new instruction at the rising
edge that leaves Update-IR. A TAP reset, by ``tap_trst_n`` or by
Test-Logic-Reset, selects IDCODE. Every data register shifts least
significant bit first, from TDI into its top bit and out of bit 0 to TDO.
The TAP has no boundary-scan register.

6.2 Instructions
----------------

The instructions and the data register that each selects are given in the
following table. Every other code (0x0, 0x2 to 0x7 and 0xA to 0xE) selects
the bypass register, as BYPASS does.

============ ============== ================ ======= ============= ============================
Instruction  Code (binary)  Data register    Length  Capture-DR    Update-DR
============ ============== ================ ======= ============= ============================
IDCODE       0x1 (0001)     identification   32      0x100A7001    none
MBIST_START  0x8 (1000)     BIST start       1       0             bit 0 = 1 starts a BIST run
MBIST_STATUS 0x9 (1001)     BIST status      26      status        none
BYPASS       0xF (1111)     bypass           1       0             none
============ ============== ================ ======= ============= ============================

6.3 IDCODE
----------

The identification register reads 0x100A7001, with the fields given in the
following table.

======= ================= ========
Bits    Field             Value
======= ================= ========
[31:28] Version           0x1
[27:12] Part number       0x00A7
[11:1]  Manufacturer      0x000
[0]     Fixed             1
======= ================= ========

6.4 BIST start and status
-------------------------

An Update-DR of MBIST_START with bit 0 set raises the start level for one TCK
cycle. The BIST controller samples it through a two-flop synchronizer on
``core_clk``. With the level first sampled at core edge E, the controller
decides at E + 2 or E + 3, the first core edge from E + 2 on at which the
register clock falls. It starts a run if it is idle and no stream is
running, a stream counting as running from the edge that decides its START
(section 3). Otherwise the start is ignored and no status bit changes. A
start level still high when a core reset is released starts no run, and only
a rise after the release does. A run clears DONE and every FAIL bit and sets
RUNNING, runs March C- with a solid and a checkerboard background over all 24
macros in parallel, and at its end sets DONE, clears RUNNING and loads the
FAIL bits. The status bits are reset by ``core_rst_n``, not by the TAP
reset, and each passes a two-flop synchronizer on TCK before Capture-DR. The
run takes the macros over, so streams must not be started during it, and
START is refused from the register edge after the run starts until it ends.
The status register is given in the following table.

======= ======== ======================================================
Bit     Name     Meaning
======= ======== ======================================================
0       DONE     A run has ended since the last core reset or start
1       RUNNING  A run is in progress
2 + m   FAIL[m]  Macro ``m`` read a wrong word in the last run
======= ======== ======================================================

Macro ``m = 3s + k`` is macro ``k`` of slice ``s``. The bit of each macro
is given in the following table, with the macro's instance inside the slice.

===== ================================ ================================ ================================
Slice Index queue, k = 0               Even reorder, k = 1              Odd reorder, k = 2
      ``u_collar_idx.u_sram.u_macro``  ``u_collar_even.u_sram.u_macro`` ``u_collar_odd.u_sram.u_macro``
===== ================================ ================================ ================================
0     bit 2 (macro 0)                  bit 3 (macro 1)                  bit 4 (macro 2)
1     bit 5 (macro 3)                  bit 6 (macro 4)                  bit 7 (macro 5)
2     bit 8 (macro 6)                  bit 9 (macro 7)                  bit 10 (macro 8)
3     bit 11 (macro 9)                 bit 12 (macro 10)                bit 13 (macro 11)
4     bit 14 (macro 12)                bit 15 (macro 13)                bit 16 (macro 14)
5     bit 17 (macro 15)                bit 18 (macro 16)                bit 19 (macro 17)
6     bit 20 (macro 18)                bit 21 (macro 19)                bit 22 (macro 20)
7     bit 23 (macro 21)                bit 24 (macro 22)                bit 25 (macro 23)
===== ================================ ================================ ================================

FAIL is valid from the capture after the first one that shows DONE = 1. The
sequence that starts a run and reads its result is given in section 8.2.

7 Slice ports
=============

Every slice port but ``elem_ready`` leaves a register on one side and enters
one on the other. Single-bit pulses last one core cycle. The ports are given
below, west edge first.

================== ===== ===== ================================================
Port               Dir   Width Description
================== ===== ===== ================================================
core_clk           in    1     Core clock
core_rst_n         in    1     Synchronous core reset from the top
cfg_start          in    1     Pulse: load the descriptor and start
cfg_idx_base       in    35    Index array address bits 39:5, static
cfg_idx_count      in    32    Index count, static
cfg_elem_base      in    37    Element base bits 39:3, static
cfg_elem_shift     in    3     Index shift, static
stat_busy          out   1     Stream running
stat_done          out   1     Pulse: stream ended
stat_error         out   1     The ended stream had an index error
fetch_valid        out   1     Pulse: one index read request
fetch_addr         out   35    Its address bits 39:5
fetch_credit       in    1     Pulse: the top freed one fetch request entry
beat_valid         in    1     Pulse: one index beat
beat_data          in    256   Its eight indices
beat_error         in    1     The beat had an error response
beat_credit        out   1     Pulse: one staging entry freed
alloc_new_valid    out   1     Pulse: a window entry was added
alloc_new_bank     out   3     Its bank
alloc_grant_valid  in    1     Pulse: issue the oldest entry of a bank
alloc_grant_bank   in    3     That bank
req_valid          out   1     Pulse: a bank request
req_addr           out   37    Its address bits 39:3
req_slot           out   8     Its reorder slot
rsp_valid          in    1     Pulse: a response
rsp_slot           in    8     Its slot
rsp_data           in    64    Its data
rsp_head_slot      out   8     The slot at the reorder head
mbist_en           in    1     Collars select the BIST inputs
mbist_we           in    1     BIST write
mbist_re           in    1     BIST read
mbist_addr         in    7     BIST address
mbist_checker      in    1     Checkerboard background
mbist_value        in    1     Background value
mbist_compare      in    1     Compare the read that this command issues
mbist_clear        in    1     Clear the fail flags
mbist_fail         out   3     Sticky fail flag of each macro
scan_en            in    1     Scan shift enable
scan_mode          in    1     Scan test mode
scan_in            in    4     Chain inputs
scan_out           out   4     Chain outputs
elem_valid         out   1     Element valid (east)
elem_ready         in    1     Element ready (east), to the output enable
elem_data          out   64    Element (east)
================== ===== ===== ================================================

The top gives each slice two fetch credits and two beat credits after a core
reset. A grant for bank ``b`` is sent only against a reported entry of bank
``b`` that has not yet been granted, so every grant finds an entry.

8 Test procedure
================

8.1 Scan
--------

Scan is full, with four chains in each slice and four in the top's own
logic, 36 in all, numbered as section 2.7 gives. The pin settings of the two
scan modes are given in the following table.

================================ ====================== ======================
Pin                              Shift                  Capture
================================ ====================== ======================
``scan_mode``                    1                      1
``scan_en``                      1                      0
``core_clk``                     10 ns (100 MHz)        10 ns (100 MHz)
``core_rst_n``, ``csr_rst_n``    1                      1
``tap_trst_n``                   0                      0
``tap_tck``                      stopped                stopped
================================ ====================== ======================

With ``scan_mode`` high, the register clock follows ``core_clk`` through
its select and the reset synchronizers are held released. The TAP is off
the chains and is held in reset. Clock gates are open in shift and follow
their functional enables in capture.

The chain maps of both levels list every chain in shift order, with each
flop's instance, cell, clock and edge, and each lockup latch. They are
traced in the final layouts by ``make chain-maps`` and kept with these
documents (``chain_map_igu_slice.tsv`` and ``chain_map_igu_top.tsv``). The
scan shift check of the final netlists takes each chain's order, length and
inversion from them. Each scan flop passes its inverted output to the next
flop's scan input, so a chain with an odd number of flops returns its input
inverted. The chains of the top of run R18, whose slices are those of run
R16, are given in the following table.

============ ======= ======== ======= ====== ========= =========
Chains       Flops   core_clk reg_clk Lockup Position  Inverting
============ ======= ======== ======= ====== ========= =========
0            2,729   2,371    358     1      2,371     yes
1            2,730   2,340    390     1      2,340     no
2            2,730   2,682    48      1      2,682     no
3            2,730   2,562    168     1      2,562     no
4 to 35      1,097   1,097    0       0                yes
============ ======= ======== ======= ====== ========= =========

Every flop takes the rising edge of its clock. In each top chain the
``core_clk`` flops come first, then a lockup latch on ``core_clk`` (``DLL``,
open while the clock is low) at the position given, counted from the scan
input, and then the ``reg_clk`` flops. A full load takes 2,730 shift
cycles, 27.3 us at 10 ns.

8.2 Memory BIST
---------------

Memory BIST runs at core speed with ``core_clk`` at 909 ps, ``scan_mode``
and ``scan_en`` low, the core out of reset and no stream running. It is
started and read through the TAP with TCK at 20 ns, with the instructions of
section 6. The sequence is given in the following table, in which
instructions and data shift least significant bit first.

==== ======================================= ==========================================
Step TAP operation                           Result
==== ======================================= ==========================================
1    ``tap_trst_n`` low, or TMS high for     Test-Logic-Reset, IDCODE selected
     five TCK cycles, then Run-Test/Idle
2    Shift-DR, 32 bits                       0x100A7001
3    Shift-IR 0x8 (MBIST_START)              0b0001 captured
4    Shift-DR, 1 bit of value 1, Update-DR   run started
5    Shift-IR 0x9 (MBIST_STATUS)             0b0001 captured
6    Run-Test/Idle until 120 TCK cycles      run ended
     after the Update-DR of step 4
7    Shift-DR, 26 bits                       bit 0 DONE = 1, bit 1 RUNNING = 0,
                                             bits 2 to 25 FAIL, 0 for a macro that passed
==== ======================================= ==========================================

A run is one March C- pass with each of two backgrounds, solid and
checkerboard. Its six elements make ten operations a word (one write, four
read-and-write pairs and one read), each taking one core cycle, so 128 words
take 1,280 cycles a background and 2,560 for the run. One clear cycle
before and eight flush cycles after give 2,569 cycles with RUNNING high.
DONE rises 2,571 or 2,572 core cycles after the first core edge that
samples the start level, which comes within one core cycle of the TCK edge
that leaves Update-DR. That is 2.34 us at 909 ps, and with the two TCK edges of the
status synchronizers 120 TCK cycles (2.4 us) cover it. In place of the wait,
step 7 may be repeated with 2 bits until DONE reads 1, and then once with
26.

8.3 Results on the final netlists
---------------------------------

The scan and BIST runs of the final netlists of release 1.0, the clean
rebuild of commit ``28cb61d`` (slice R16, top R18), in the simulator with
the kit's cell models, are recorded in the run record R21, Clean rebuild
and the release runs. Their results are given in the following table.

=============== ==================================================================
Run             Result
=============== ==================================================================
Scan shift      4 of 4 slice chains and 36 of 36 top chains shift a 256-bit
                random pattern at 10 ns with the length and inversion that the
                chain map gives, in chains of 1,097 to 2,731 entries with 4
                lockup latches, and one capture cycle then closes 563 of the
                661 clock gates and leaves 98 open, as their enables give
BIST, no fault  24 of 24 macros pass, and DONE is read at the poll that begins
                2,681 core cycles after the start (polls 154 core cycles apart)
BIST, one fault macro 13 (slice 4, even reorder), with read bit 17 stuck at 0, is
                the only failing macro
Testbench BIST  the testbench's own BIST run passes
=============== ==================================================================

The same runs on release 1.1's top, the ECO top of the clean rebuild of
commit ``e6b72e1`` (run record R24, Clean rebuild of release 1.1), give the
same results. Its chain map differs from release 1.0's only in chain 0's
count of repeaters (2,264 against 2,204), since the ECO's repair buffered
register outputs that also feed that chain.

The scan shift check, reading the chain maps traced from the same layouts,
again shifts 36 of 36 top chains and 4 of 4 slice chains. It fails on a map
with two neighbouring flops swapped and on a map with a chain one flop
short.
