<!--
============================================================================
README.md : Mullet-IGU, what it is and where it stands
============================================================================
-->

# Mullet-IGU

Mullet-IGU is the indirect gather run-ahead unit of one compute cluster of a
sparse-tensor accelerator, in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C),
and in a 1.2 GHz speed grade (833 ps) with the same function and pins.
It holds eight copies of one hardened slice, `igu_slice`, and the top logic
`igu_top`. Each slice walks an index array over a shared AXI4 read port,
turns each index into a 40-bit element address, issues the requests to eight
scratchpad bank ports through a 48-entry issue window, and returns the 64-bit
responses in order through a 256-slot reorder buffer as an element stream. The
top holds the request and response crossbars, the bank allocator, the index
port arbiter, the AXI4-Lite descriptor registers, the TAP and the memory
BIST controller. The unit has 24 register-file macros, three in each slice.

![Release 1.2 at 833 ps: routed slice (left, the layout of record R26) and the repaired top (right, record R29)](doc/pictures/routed_1200.png)

**Release 1.2** is the 1.2 GHz speed grade of release 1.1, with both
levels placed and routed again at 833 ps inside release 1.1's outline, pins
and bump grid (specification, section 14; release note
[Mullet-IGU release 1.2](doc/release_1.2.rst)). It also carries the repairs
at its ports (record R28): START against a BIST start, a START kept through
a register reset, the BIST start level across a core reset, the index
port's read spacing and its 12 landing entries, the STATUS view at START,
and a reset's assertion seen at a clock edge by the registers it does not
clear. They are a patch on release 1.1's sources, `eco/rtl_port_repairs.patch`,
with a case for each in `eco/tb_port_cases.patch`, and change the interface
where its sections say so. Releases 1.0 and 1.1 do not carry them.
Release 1.2 is **not marked as released**. With the repairs, the top was
laid out again at 833 ps and mended by an ECO of four cell swaps on its
routed database (records R29, R30). `make signoff` at commit `ff3bfad`
rebuilt the grade with an empty build folder, and every step passed in 167
minutes (record R30). The top's whole run ends in **SIGNOFF OPEN** with
its two listed rows alone, the IR check's fault and the skid-stay goal,
and setup +0.4 ps and hold +1.5 ps, the thinnest margins of any release.
The slice's layout is that of record R26, and its whole run ends in
SIGNOFF PASS. Before the repairs, the grade met 833 ps (records R26, R27). Release 1.1's arbiter
ECO on release 1.0's routed top (`flow/eco/`, `eco/rtl_rsp_arbiter.patch`),
which release 1.2's layouts do not need, stays in the tree outside the
grade's build and CI's layout steps; `make release-1.1` runs it, and ran in
full at commit `d9da683` (record R27).

**Release 1.0** is commit `99cbbec`. Its design, constraints, flow and
sign-off files are those of commit `28cb61d`, which `make signoff` rebuilt
from a fresh clone with an empty build and HOME (record R21). Between the
two, only documents, records, the pending row's wording and the port margin
report with its bad case changed. The release note,
[Mullet-IGU release 1.0](doc/release_1.0.rst), lists its views, figures and
open items. The commits after the release add two bench cases (record R22),
which the whole runs of release 1.1 included (records R23, R24).

**Release 1.1** is commit `856b0cc`. Its design, patches, constraints, flow
and sign-off files are those of commit `e6b72e1`, which `make signoff`
rebuilt from a fresh clone with an empty build and HOME, every step passing
in 185 minutes (record R24). It bounds the wait of a bank response that does
not answer its slice's head slot: at most 47 cycles at the pins and 95 in a
skid entry, derived in the specification (section 6.7), against 1,023 in
release 1.0. The change is confined to the response arbiter's starting
point, and it reaches the layout as a functional ECO on release 1.0's routed
top (record R23). The slice, its views and release 1.0's databases are
unchanged, and `make signoff-1.1` (`make signoff` before release 1.2)
rebuilds release 1.0 and checks it against its checksums before it applies
the ECO. The ECO top's whole run ends in SIGNOFF
OPEN with two open items: the IR check, with the same fault of the check as
release 1.0's top, and the skid-stay goal, which no run can measure at the
pins; with the release bars it fails on those two listed rows alone, and
the slice passes. Since `e6b72e1` only documents, records, the pending
list's wording, the top's chain map and the picture rule have changed. The
release note, [Mullet-IGU release 1.1](doc/release_1.1.rst), says what
changed and how each release is built.

The slice is **signed off**: its whole run ends in SIGNOFF PASS, in both
releases' clean rebuilds (records R21, R24), and so does its run with the
release bars. Release 1.2's slice ends in SIGNOFF PASS at 833 ps before
the port repairs (record R27) and with them (records R28, R30). Release 1.2's top with
the repairs ends in **SIGNOFF OPEN** with the IR check's row and the
skid-stay goal's row (record R30). Release 1.0's top ends in **SIGNOFF OPEN**, with one open
item: the IR check, a fault of the check shown from its own output (records
R18 and R21). With the release bars it fails on that listed 'tool:' row
alone. Release 1.1's top ends in **SIGNOFF OPEN** with that row and the
skid-stay goal's row (record R24). The project's own static-drop check, which stands in for
it, passes. The RTL is frozen at commit `683465e`, with one later change to
the slices' assertions that failing gate-level runs called for
(specification, section 13).

## Targets and results

The results of release 1.2 with the port repairs are given in the
following table. They come from the clean rebuild of commit `ff3bfad`
(record R30): both whole runs with `--record` and the project's own checks
on the same layouts. The throughput at a varying index latency comes from
the bench case of record R28.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup at 833 ps, every mode, SS | met | +27.6 ps, sign-off | +0.4 ps, sign-off (a bank input) | R30 |
| Hold, every mode and corner | met | +9.1 ps, sign-off | +1.5 ps (func, SS, a bank input), sign-off | R30 |
| Sign-off verdict | PASS | SIGNOFF PASS, 28 checks | SIGNOFF OPEN, not signed off: 27 checks passed, ir and goals open on their listed rows | R30 |
| Port registers against the mean clock arrival | within 41.65 ps | 10.6 ps, sign-off | 34.3 ps, sign-off | R30 |
| Clock-pin slew at TT | at most 60 ps | 28.6 ps, sign-off | 52.9 ps, sign-off | R30 |
| Slew, capacitance, route faults, LVS, DRC | met, none | met, 0, clean, clean | met, 0 routing faults, LVS clean, DRC clean | R30 |
| Bench, twelve runs | pass | 15 of 15 items | 16 of 16 items | R30 |
| Coverage, lines and branches | 90% each | 99.4%, 99.3% | 99.6%, 97.7% | R30 |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 29 of 30, 19 of 20 | 30 of 30, 20 of 20; mutant 29 caught by `csr_reset` | R29, R30 |
| Gate-level runs, synthesized and final netlists | pass | 24 of 24 | 24 of 24 | R30 |
| Conflict-free and random throughput, index latency fixed or 90 to 100 cycles | 8.0, at least 7.32 | 8.00, 7.40 | 8.00, 7.36 to 7.40 | R28, R30 |
| Registers that a reset does not clear see it only at a clock edge | met | | own check passes on the routed netlist | R30 |
| Flat timing and skew across the levels | met, within 41.7 ps | | setup +10.8 ps, hold +1.4 ps (capture, fast); 35.1 ps slow, 31.6 ps fast | R30 |
| Port margins | met | | every interface positive in every mode and corner | R30 |
| Static IR drop, own figures (macros at 2.18 mW) | 1.6% top, 3% both at 1.25 times | 0.72% VDD, 0.77% VSS | ir_spread 1.49% VDD, 1.13% VSS; both levels 2.77% VDD, 2.38% VSS | R30 |
| Static IR drop, sign-off (macros at 2.0 mW) | 0.8% slice, 1.6% top | 0.76% | 4.00% VDD, 3.17% VSS at the slices' single nodes (fault of the check, open) | R30 |
| Power at the workload, 1.2 GHz, macros at 2.0 mW | | 35.8 mW | 340.3 mW, sign-off | R30 |
| BIST, four-state run, scan shift with capture, on the routed netlists | pass | | 24 of 24 with macro 13 named; 0 unknown; 36 of 36 chains | R30 |
| SLVT share, slice utilization, chain balance | 32%, 54% below 54.5%, 5% | 2.9%, 54.1%, 0% | 20.0% (9.3% whole), 0% | R30 |
| Views held to the top's sign-off | pass | | 637 slice and 2,065 top pins alike | R30 |

The targets of release 1.2 before the port repairs against its measured
results are given below. The figures come from the clean rebuild of commit
`d1d831a` (record R27), whose layouts are those of record R26, unless the
run column names another. Timing through the macros rests on their
typical-only Liberty, so it is an estimate.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Period of `core_clk`, func and mbist | at most 0.8334 ns (goal) | 0.833 ns, goal met | 0.833 ns | R27 |
| Setup, all four modes, SS | met | +27.6 ps, sign-off | +5.0 ps, sign-off | R27 |
| Hold, all four modes and corners | met | +9.1 ps, sign-off | +7.3 ps (FF), sign-off | R27 |
| Slew, capacitance, route faults, LVS, DRC | met, none | met, 0, clean, clean | met, 0 routing faults, LVS clean, DRC clean | R27 |
| Die area, sign-off goal | 7,500 and 108,600 um2 | 7,446.9 um2 | 107,312.6 um2 | R27 |
| Outline, pins, pin layers and bump straps of release 1.1 | equal | | equal; the abstract is byte for byte release 1.1's | R26, R27 |
| Slice utilization, cells, taps and macros over the core | 54%, below 54.5% | 54.1% | | R27 |
| SLVT share | at most 32% | 2.9% | 19.2% (8.2% with the slices) | R27 |
| Static IR drop, sign-off (macros at the locked 2.0 mW) | 0.8% slice, 1.6% top | 0.76% | 3.99% VDD, 3.17% VSS at the slices' single nodes (fault of the check, open) | R27 |
| Static IR drop, own figures (macros at 2.18 mW) | 0.8% slice, 1.6% top, 3% both at 1.25 times | 0.72% VDD, 0.77% VSS (sign-off's figure times 1.0151) | ir_spread 1.44% VDD, 1.24% VSS; both levels 2.71% VDD, 2.52% VSS | R26, R27 |
| Port registers against the mean clock arrival | within 41.7 ps | 10.6 ps, sign-off | 25.6 ps, sign-off (clocks check, 44 items) | R27 |
| Clock skew across the levels | within 41.7 ps of the mean | | 19.7 ps slow, 23.0 ps fast (own check) | R26, R27 |
| Flat timing across the levels | met | | setup +3.2 ps (func, slow), hold +7.2 ps (capture, fast) | R26, R27 |
| Port margins | met | | every interface positive; tightest the bank inputs, +3.2 ps setup and +7.2 ps hold | R26, R27 |
| Longest scan chain against the mean | within 5% | 0% | 0.03% | R27 |
| Chains shift on the final netlists, with a capture cycle | 36 chains | 4 of 4 | 36 of 36, 777 of 859 gates closed and 82 open as the map gives | R27 |
| BIST in the mbist mode at 833 ps, with one injected fault named | pass | | 24 of 24 in 2,590 cycles, macro 13 named | R27 |
| No control output unknown after reset, final netlists, 833 ps | pass | | 0 unknown in 639,876 samples | R27 |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 29 of 30, 19 of 20 | check passed: 27 caught and 3 hung of 30, 19 caught and 1 hung of 20, one more proved equivalent | R27 |
| Coverage, lines and branches | 90% each | 99.4%, 99.3% | 99.5%, 97.5% | R27 |
| Conflict-free and random throughput | 8.0, at least 7.32 | 8.00, 7.39 | 8.00, 7.39 | R27 |
| Head response, west pins to east edge | at most 9 cycles | | asserted in every run; release 1.1's RTL, 9 cycles longest (derived) | R27 |
| Wait at the pins, non-head response | at most 64 cycles | | 9 cycles longest (`port_drain`), asserted | R27 |
| Stay in a skid entry | at most 128 cycles | | derived 95; asserted by the RTL's watch, not printed (open) | R27 |
| Power at the workload, 1.2 GHz | | 35.8 mW (macros at 2.0 mW) | 329.6 mW, sign-off, macros at 2.0 mW; 333.9 mW with 2.18 mW | R27 |


The targets of release 1.0 against its measured results are given
below. Every figure comes from the clean rebuild of commit `28cb61d` (record
R21), whose layouts are R16 (slice, layout commit `f48d669`) and R18 (top,
layout commit `fded811`), unless the record column names another run.
Timing through the macros rests on their typical-only Liberty, so it is an
estimate.

| Target | Limit | Slice (R16) | Top (R18) | Record |
|---|---|---|---|---|
| Setup, all four modes, SS | met | +35.7 ps, sign-off | +18.0 ps, sign-off | R21 |
| Hold, all four modes and corners | met | +11.4 ps, sign-off | +7.3 ps (FF), sign-off | R21 |
| Slew, capacitance, port buffers | met | met, sign-off | met, sign-off | R21 |
| Route faults, LVS, DRC | none | 0, clean, clean | 0 routing faults, LVS clean, DRC clean | R21 |
| Die area, sign-off goal | 7,500 and 108,600 um2 | 7,446.9 um2 | 107,312.6 um2 | R21 |
| Slice utilization, cells, taps and macros over the core | 54% | 54.3% (sign-off and own check) | | R21 |
| SLVT share | at most 32% | 3.1% | 16.8% (7.7% with the slices) | R21 |
| Static IR drop at the workload's power | 0.8% slice, 1.6% top | 0.67% VDD, 0.71% VSS, sign-off | sign-off 3.72% VDD, 2.96% VSS at the slices' single nodes (fault of the check, records R18, R21); own check with the slices' current over their pins 1.32% VDD, 1.04% VSS | R21 |
| Static IR drop of both levels at 1.25 times the workload's power | 3% | | VDD 2.49%, VSS 2.19% (slice sign-off plus own top check) | R21 |
| Port registers against the mean clock arrival (clocks check) | within 45.5 ps | 12.0 ps, sign-off | 26.6 ps, sign-off (core_clk 19.1 ps) | R21 |
| Clock skew across the levels | within 45.5 ps of the mean | | 30.6 ps slow, 20.3 ps fast | R21 |
| Flat timing across the levels | met | | setup +14.4 ps (func, slow), hold +8.5 ps (capture, fast) | R21 |
| Longest scan chain against the mean | within 5% | 4 x 1,097, 0% | 0.03% | R21 |
| Chains shift on the final netlists, with a capture cycle | 36 chains | 4 of 4 | 36 of 36, 563 of 661 gates closed and 98 open as the map gives | R21 |
| BIST passes and reports per macro, with one injected fault named | pass | | 24 of 24, macro 13 named | R21 |
| No control output unknown after reset, final netlists | pass | | 0 unknown in 630,056 samples | R21 |
| Gate-level runs, synthesized and final netlists | pass | 22 of 22 | 22 of 22 | R21 |
| Mutants caught | 26 of 30 | 28 of 30 (control 18 of 20) | 28 of 30 (control 19 of 20) | R21 |
| Coverage, lines and branches | 90% each | 98.9%, 98.7% | 99.3%, 97.2% | R21 |
| Conflict-free throughput | 8.0 elements a cycle | | 8.00 | R21 |
| Random throughput | at least 6.0 | | 7.39 | R21 |
| Head response, west pins to east edge | at most 9 cycles | | 9 cycles longest (derived), 8 seen | R03 |
| Non-head response wait at the pins | derived bound | | 512 cycles (8 with the head held back), assertion; 11 seen | R20 |
| Power at the workload | | 33.4 mW | 304.4 mW, of which 267.0 mW in the slices | R21 |
| Cells | about 21,000 and 17,000 | 14,884 synthesized | 31,699 synthesized | R10 |

The ECO top of release 1.1 against the same targets is given below, from
its whole sign-off run and the project's own checks on its layout in the
clean rebuild of commit `e6b72e1` (record R24), whose layout is the same
file as that of record R23. Every other figure of the table above is
release 1.0's, and the slice's figures are the same in both rebuilds.

| Target | Limit | Top after the ECO (R24) |
|---|---|---|
| Setup, all four modes, SS | met | +16.8 ps, sign-off (release 1.0: +18.0) |
| Hold, all four modes and corners | met | +7.0 ps (FF), sign-off (release 1.0: +7.3) |
| Route faults, LVS, DRC, slew, capacitance | none, met | 0 routing faults, LVS clean, DRC clean, electrical met |
| Layout kept from release 1.0 (frozen ports, pins, pin order, outline, placement, clock tree) | unchanged | unchanged; 1,156 cells added, 140 removed and listed, 0 resized, 0 moved, 3,959 nets rerouted |
| Equivalence with the patched synthesis, and with the patched RTL | pass | pass, pass |
| Wait at the pins, non-head response | at most 64 cycles, asserted | derived 47; longest seen 9 (`FIGURE rsp_pin_wait`) |
| Stay in a skid entry | at most 128 cycles, asserted | derived 95; asserted in the RTL's watch, not printed (open) |
| Head response, west pins to east edge | at most 9 cycles | asserted as before |
| Conflict-free and random throughput | 8.0, and within 1% of 7.39 | 8.00, 7.39 |
| Static IR drop | 1.6% top | sign-off 3.72% VDD, 2.96% VSS (fault of the check); own check ir_spread 1.32% VDD, 1.05% VSS |
| Clock skew across the levels | within 45.5 ps of the mean | 30.7 ps slow, 20.3 ps fast |
| Flat timing across the levels | met | setup +14.0 ps (func, slow), hold +8.5 ps (capture, fast) |
| Scan, BIST, four-state run, layout figures | pass | 36 of 36 chains; 24 of 24 with macro 13 named; 0 unknown; 3 of 3 met |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 (slice in the same rebuild: 29 of 30 and 19 of 20) |
| Coverage, lines and branches | 90% each | 99.5%, 97.5% (slice 99.4%, 99.3%) |
| Gate-level runs, synthesized and final netlists | pass | 24 of 24 (slice 24 of 24) |

Runs are recorded in [runs/](runs/README.rst), and the sign-off figures of
each level's recorded run in [runs/signoff.csv](runs/signoff.csv).

## Closed and open

Closed:

- The specification, the interface with the TAP instruction list and the
  test procedure, the integration notes, and the design review table
  ([doc/](doc/)), where every finding is closed by a named run.
- The Murphi models of the grant, slot and reset protocol (`make model`),
  with seven fault variants that each must fail, and the reference model,
  which holds the response arbiter's rotation.
- The whole RTL at full size, frozen, and the self-checking testbench, whose
  runs pass in the sign-off command's simulator, on both netlists of both
  levels, and in the four-state simulator.
- The slice on its 7,447 um2 outline (218 rows), with each macro under two
  M5 strap pairs, to GDS and its views; its whole run and its release run
  pass.
- The top on that slice, with a clock-branch step after the tree and the M7
  straps offset from the slices' pins (R18). Its whole run passes every check
  but IR, in every mode and corner, the four constraint audits included.
- `make signoff` from a fresh clone with an empty build and HOME: every step
  passes, in 211 minutes for release 1.0 (record R21) and 185 for release
  1.1 (record R24), and each rebuild equals the build that the records read,
  file for file. In release 1.1's rebuild every sign-off run compared the
  lock, the slice's included, and the views' manifests name the exact
  commit.
- Release 1.1: the response arbiter's starting point, as patches on a copy
  of the sources, and the ECO on release 1.0's routed top, with its own
  sign-off file. Its frozen check holds release 1.0's ports, pins, outline,
  placement and clock tree; equivalence with the patched synthesis and RTL
  passes; every release 1.0 target holds (record R24).
- The project's own checks on the rebuilt netlists and layouts: scan shift
  through all 36 chains with a capture cycle, the clock gates' test enables
  traced to `scan_en`, memory BIST through the TAP with and without an
  injected fault, the four-state run, the SLVT share, utilization and chain
  balance, flat timing and skew across the levels, and ir_spread. Each has
  been seen to fail on a bad input.
- The hand-off views of both levels (`make views`) with manifests and a
  consistency check, and the chain maps traced from the final layouts.
- The phase mutant of the register clock is caught, and the arbiter's wait
  bound is derived and asserted (R20).

- Release 1.2's implementation at 833 ps (records R25, R26): release 1.1's
  layouts were timed at 833 ps and their failing paths sorted by class; the
  slice closes on release 1.1's netlist by threshold swaps (54.1%), and the
  top after its clock gates are copied for each cluster of their registers.
  Flat timing ran on both placed levels before either was routed. No RTL
  changed. The drop-in check passes on the grid stage and the routed top.
- CI covers the grade: its function at 833 ps with coverage and mutants,
  its early checks, the slice's floorplan and the top's drop-in on its grid
  stage, with the check's bad cases.
- Release 1.2's port repairs in the RTL and the bench (record R28): each of
  the bench's new cases fails on release 1.1's RTL and passes on the
  repaired RTL, and the reset assertion check fails on the unrepaired top
  and passes on the repaired one. The documents give the repaired behaviour.
- Release 1.2's repaired top at 833 ps (record R29): the routed
  capture-mode round now repairs slew and load alone, and the ECO stage
  mends that mode's few hold misses with delay buffers, since its hold pass
  had padded the bank inputs. Setup and hold are met at sign-off in every
  mode and corner, and the project's own checks pass on the layout. The
  bench case of a register reset after a decided START runs on every
  slice, and catches top mutant 29. The ECO stage swaps four cells of the
  routed top for the clocks check and one bank input.
- Release 1.2's clean rebuild with the port repairs (record R30): `make
  signoff` at commit `ff3bfad` passes every step. The slice's whole run
  ends in SIGNOFF PASS and the top's in SIGNOFF OPEN on its two listed rows
  alone; the views check, the drop-in check and the project's own checks
  pass on the rebuilt layouts. With the release bars the slice passes and
  the top fails on those two listed rows alone.

Open, each with its figure in [signoff/pending](signoff/pending) or here:

- Release 1.2 is not marked as released. Its top's sign-off margins are
  +0.4 ps setup and +1.5 ps hold, both at bank inputs of the response
  crossbar, where the flow's own reading of the layout is +6.8 ps and
  +3.8 ps (record R30).
- The flat hold margin of the repaired layout is +1.4 ps (capture mode,
  fast corner), the thinnest of any release.
- The sign-off crossing check does not follow a reset synchronizer's clear
  to its output, so it cannot list the paths of a reset's assertion; the
  project's check `checks/reset_assertion.sh` stands in, and it is a random
  test of each register's cone, not a proof (record R28).
- Protocol case M2 of the bench cannot tell apart a port that presents a
  new request at the second edge of a core reset while every port is full.
- CI runs coverage and mutants on the configurations of all three releases.
  Its five function steps run in two lanes beside the layout steps. `.ci/run`
  in a fresh clone at commit `3fda46d` with an empty HOME passed 21 of 21
  steps in 24 minutes 41 seconds, against a budget of 20.
- The grade's top IR check reads 4.00% VDD and 3.17% VSS with the same fault
  of the check as release 1.1's, and counts the locked 2.0 mW a macro; it
  was tried again with sign-off 1.6d on the repaired top, in the clean
  rebuild too, and still feeds each slice at its centre. ir_spread at
  2.18 mW stands in and passes (records R27, R29, R30).

- The top's IR check reads 3.72% VDD and 2.96% VSS against 1.6%, because it
  feeds each slice's current at one point; the check's own output shows it
  (records R18, R21). The project's check ir_spread stands in and passes.
- Release 1.0's response arbiter is not fair: a non-head response can wait
  up to 1,023 cycles at the pins while head responses keep winning. Its
  documents gave 512, which left out the cycles that other slices' heads
  take at the port (specification, section 6.7). Release 1.1 fixes it.
- Release 1.1's skid-stay goal has no figure: the stay cannot be seen at the
  top's pins, and the bench may not reach inside the design. A watch in the
  RTL's assertion section fails any stay over 128 cycles in every run, and
  failed on release 1.0 (record R23); the specification derives at most 95.
- Slice mutants 2 and 98 at the grade: the equivalence checker did not
  decide mutant 2 under the BIST rule (a wrapped slice, 527 s) or the step
  that joins mutant 98's two proofs (four runs, 268 to 1,312 s), since it
  takes no assumption beyond constants; both stay listed
  (tools/README.rst). Mutant 2 reorders each BIST address pair, which the
  bench and three mid-run resets in a scratch copy of the bench could not
  tell apart at the top's pins.
- Mutants: release 1.1's whole runs (record R24) catch 30 of 30 and 20 of 20
  at the top, with release 1.1's two crossbar survivors of R23 and release
  1.0's three top survivors now caught. At the slice 29 of 30 and 19 of 20
  are caught. Slice mutant 98 is proved equivalent at the ports in two parts
  joined by one step read from the RTL; slice mutant 2 changes the macro's
  read address and is not equivalent at the slice's ports, and no bench case
  catches it (tools/README.rst).
- The constraint audits take about an hour a mode on the flat top, from the
  audit's searches over 10 million paths, so the sign-off file doubles the
  time-out (record R19).
- Release 1.0's clean rebuild (R21) read `N/A` for the slice's lock, and
  its views' manifests name `28cb61d-dirty`. Release 1.1's rebuild (R24)
  has neither fault; release 1.0's views stay as built.
- The slice is 14,884 cells against an estimate of 21,000 at the largest
  accepted window depth, and the top 31,699 against 17,000 (specification,
  section 1.1).

## Building and testing

Everything is built by `make` from the committed files into `build/`:

| Target | Result |
|---|---|
| `make synth` | both levels synthesized, `build/synth/` |
| `make equiv` | synthesized netlists proved equal to the RTL |
| `make slice-final`, `make slice-views` | the slice to GDS, and its abstract and timing views, `build/flow/igu_slice/` |
| `make top-final` | the top to GDS, `build/flow/igu_top/` |
| `make top-bump-sources` | the bumps' feed points of the top's grid written into its sign-off file |
| `make floorplan-check` | floorplan and scan targets of both placed levels |
| `make eco-src`, `make eco-base` | release 1.1's patched copy of the sources, and release 1.0's RTL with only the bench patches, `build/eco/` |
| `make eco-bench`, `make eco-base-bench` | the bench on each copy (the new checks must fail on the second) |
| `make eco-final` | release 1.1's top: the arbiter ECO on release 1.0's routed top, `build/flow/igu_top_eco/` |
| `make eco-frozen` | the ECO sign-off file's frozen table, from the ECO's list of removed cells |
| `make mutant-proof` | equivalence proofs of the described mutants at a level's ports |
| `make views` | the hand-off views of the slice and of release 1.1's top with their manifests, `build/views/` |
| `make chain-maps` | the chain maps of both final layouts, `doc/chain_map_*.tsv` |
| `make pictures` | the picture above |
| `make bench` | the twelve testbench runs (eleven in release 1.0) |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | release 1.2: the grade's synthesis, both levels at 833 ps, the floorplan and drop-in checks, the views, the sign-off command on `igu_slice-1200` and then `igu_top-1200`, the chain maps and the project's own checks at 833 ps |
| `make release-1.1`, `make release-1.0` | an earlier release rebuilt at the head and compared with its recorded checksums (39 and 24 files) |
| `make signoff-1.1` | release 1.1 rebuilt, with its whole sign-off runs and own checks |
| `make GRADE=1200 TARGET` | the flow's targets above for the 1.2 GHz grade, into `build/flow_1200`, `build/views_1200` and `doc/grade_1200` |
| `make GRADE=1200 flat-placed` | flat timing of both levels after their trees, before routing, on wires estimated from placement |
| `make GRADE=1200 dropin-floorplan`, `make GRADE=1200 dropin-check` | the grade top's abstract, on its grid stage and routed, against release 1.1's |
| `checks/port_margins.sh` | each interface's worst port slack in the flat timing of both levels, for the integration notes |
| `make bad-cases` | the project's own checks on their bad inputs, each of which must fail |
| `make ci` | the landing checks |

The test command, which CI runs, is `make ci`. It needs the sign-off command
`signoff`, which judges the design; the team's synthesis, layout, simulation
and equivalence tools, with their versions and the steps that each runs, are
listed in [tools/](tools/README.rst).
