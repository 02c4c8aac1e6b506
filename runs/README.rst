..
   ===========================================================================
   README.rst : table of the runs of Mullet-IGU
   ===========================================================================

==========================
Mullet-IGU runs
==========================

Each run that decided something has a record in ``records/``. The figures
are at the slow corner (SS, 0.63 V, 100 C) with ideal clocks unless a record
says otherwise, and timing through the macros rests on their typical-only
Liberty, so it is an estimate.

The runs are given in the following table. Area is the standard-cell area
without macros, and hold, overflow and DRC are empty until the clock tree,
global routing and detailed routing exist.

=== ========= ================ ======== ======== ==== ================= === ==========
Run Level     Stage reached    WNS (ps) TNS (ps) Hold Overflow          DRC Area (um2)
=== ========= ================ ======== ======== ==== ================= === ==========
R01 igu_slice synthesis        met      0                                   3,146
R01 igu_top   synthesis        -494 [1]                                     n/a
R04 igu_slice detailed place   +35.1    0             26 tracks [2]
R04 igu_top   detailed place   -86.6    -708          262 tracks [2]
R05 igu_top   synthesis        n/a [1]                                      n/a
R05 igu_top   detailed place   +29.3    0             23,080 tracks [2]
R06 igu_top   detailed place   +15.4    0             280 tracks [2]
R08 igu_slice routed, sign-off +40.8    0        met  0 [3]             0   2,969
R09 igu_top   routed, sign-off -48.5    -1,002   miss 10,109 [3]        458 n/a
R10 igu_slice routed, sign-off +30.7    0        met  n/a               0   2,967
R10 igu_top   routed (flow)    -139.8   -21,303  met  44 [3]            0   n/a
R11 igu_top   routed (flow)    -2.5     -4.0     met  n/a               0   n/a
R12 igu_top   routed (flow)    +3.8     0        met  n/a               0   n/a
R13 igu_top   routed, sign-off +6.9     0        met  n/a               0   10,315
R15 igu_slice routed, sign-off +51.9    0        met  27 [3]            0   3,012
R15 igu_top   routed (flow)    +13.9    0        met  43 [3]            0   n/a
R16 igu_slice routed, sign-off +35.7    0        met  37 [3]            0   2,962
R16 igu_top   routed (flow)    -12.3    -14.4    met  n/a               0   n/a
R17 igu_top   routed, sign-off +14.1    0        met  n/a               0   9,916
R18 igu_top   routed, partial  +18.0    0        met  n/a               0   n/a
R18 igu_top   routed, sign-off +18.0    0        met  n/a               0   9,860 [4]
R23 igu_top   ECO, sign-off    +16.8    0        met  n/a               0   9,953 [5]
R24 igu_top   ECO, sign-off    +16.8    0        met  n/a               0   9,953 [6]
R25 igu_slice R24's, at 833 ps -40.3    -358     met  n/a               0   2,962 [7]
R25 igu_top   R24's, at 833 ps -59.2    -38,620  met  n/a               0   9,953 [7]
R26 igu_slice routed, sign-off +27.6    0        met  n/a               0   2,944 [8]
R26 igu_top   routed, sign-off +5.0     0        met  n/a               0   9,794 [8]
R27 igu_slice routed, sign-off +27.6    0        met  n/a               0   2,944 [9]
R27 igu_top   routed, partial  +5.0     0        met  n/a               0   9,794 [10]
R28 igu_slice routed, sign-off +27.6    0        met  n/a               0   2,944 [11]
R28 igu_top   routed (flow)    -21.4    -3,378   met  n/a               0   n/a [12]
R29 igu_top   routed, sign-off +5.3     0        met  n/a               0   12,040 [13]
R30 igu_slice routed, sign-off +27.6    0        met  n/a               0   2,944 [14]
R30 igu_top   routed, sign-off +0.4     0        met  n/a               0   12,040 [14]
=== ========= ================ ======== ======== ==== ================= === ==========

[1] Synthesis timed the register-clock logic at the core period, since it
cannot follow the divider's clock mux; every core-clock path met.

[2] The global-route estimate of the placement stage, not a global route.

[3] Tracks over the adjusted capacity after the global-route stage's repair.

[4] The clean rebuild of commit 28cb61d, release 1.0 (record R21).

[5] Release 1.1's top, the arbiter ECO on R18 (record R23).

[6] The clean rebuild of commit e6b72e1, release 1.1, whose ECO top is the
same file as R23's (record R24).

[7] Release 1.1's routed layouts timed at 833 ps by the project's own
sessions, not laid out again (record R25).

[8] Release 1.2 at 833 ps, sign-off timing alone (``--only``), with the
slice on release 1.1's netlist and the top's clock gates copied (record
R26).

[9] The clean rebuild of commit d1d831a, release 1.2, whose layouts are the
same files as R26's (record R27).

[10] The clean rebuild's top, the same layout as R26's, whose sign-off
figure this is; its whole run passed the slack check, and its power check
ended in error (record R27).

[11] Release 1.2's slice with the port repairs in its bench's sources, the
layout of R26; the whole run of commit 46f512f passed (record R28).

[12] Release 1.2's top with the port repairs, the flow's routed report of
the final RTL; no sign-off run (record R28).

[13] Release 1.2's top with the port repairs, laid out again with the
grade's capture-mode hold by delay buffers; its whole run of commit
804ee40's sources ended in SIGNOFF FAIL on the clocks check alone, three
port registers 0.06 to 0.26 ps past the skew bar and one register-clock
leaf over the clock-pin slew limit (record R29).

[14] The clean rebuild of commit ff3bfad, release 1.2 with the port repairs
and R29's ECO of four cell swaps; the slice's whole run ends in SIGNOFF
PASS and the top's in SIGNOFF OPEN on its two listed rows (record R30).

The records are the following, one a section of its own.

- R01, First synthesis and window depth
- R02, Throughput model and read spacing
- R03, First testbench runs
- R04, First placement
- R05, Top placement timing
- R06, Top congestion at the north band
- R07, Coverage and the landing checks
- R08, Routed slice and its first whole sign-off
- R09, Top clock tree, routing and first whole sign-off
- R10, Routed top, bump grid and resized slice (R11 is its last section)
- R12, Scan-input hold, held port nets and the slew ECO (R13 and R14 are in it)
- R15, Slice outline to its die-area goal (R16 is in it)
- R17, Top clock branches against the mean arrival
- R18, Top IR: where the sign-off check feeds each slice
- R19, Constraint audit of the top and the whole runs of R16 and R17
- R20, Findings settled: the phase mutant, the arbiter's wait, S5, R7 and R05
- R21, Clean rebuild and the release runs
- R22, Bench cases for the surviving mutants
- R23, Response arbiter change by ECO on the routed top
- R24, Clean rebuild of release 1.1
- R25, Release 1.1's layouts timed at 833 ps
- R26, Release 1.2: both levels at 833 ps
- R27, Clean rebuild of release 1.2
- R28, Repairs at the ports of release 1.2
- R29, The repaired top laid out again at 833 ps
- R30, Clean rebuild of release 1.2 with its port repairs
