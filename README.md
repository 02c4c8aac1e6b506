<!--
============================================================================
README.md : Mullet-IGU, what it is and where it stands
============================================================================
-->

# Mullet-IGU

Mullet-IGU is the indirect gather run-ahead unit of one compute cluster of a
sparse-tensor accelerator, in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C).
It holds eight copies of one hardened slice, `igu_slice`, and the top logic
`igu_top`. Each slice walks an index array over a shared AXI4 read port,
turns each index into a 40-bit element address, issues the requests to eight
scratchpad bank ports through a 48-entry issue window, and returns the 64-bit
responses in order through a 256-slot reorder buffer as an element stream. The
top holds the request and response crossbars, the bank allocator, the index
port arbiter, the AXI4-Lite descriptor registers, the TAP and the memory
BIST controller. The unit has 24 register-file macros, three in each slice.

![Routed slice (left) and top (right)](doc/pictures/routed.png)

The slice is **signed off**: its whole sign-off run on the routed GDS ends in
SIGNOFF PASS (record R10). The top is **not signed off**: its whole sign-off
run on the routed GDS of run R13 ends in SIGNOFF FAIL, with every miss listed
in [signoff/pending](signoff/pending) (record R12). The RTL is frozen at
commit `683465e`, with one later change to the slices' assertions that
failing gate-level runs called for (specification, section 13).

## Targets and results

The targets of the specification against the measured results are given
below. The figures come from the RTL and testbench of commit `3bc7135`, the
slice layout of commit `b253ce2` and the top layout of commit `4a905fd` (run
R13), in the run records named. Timing through the macros rests on their
typical-only Liberty, so it is an estimate.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup, all four modes, SS | met | +30.7 ps, sign-off | +6.9 ps, sign-off | R10, R13 |
| Hold, all four modes and corners | met | +12.0 ps, sign-off | +9.7 ps (FF), sign-off | R10, R13 |
| Slew, capacitance, port buffers | met | met, sign-off | met, sign-off | R10, R13 |
| Route faults, LVS | none | 0, clean, sign-off | 0 routing faults, LVS clean, DRC clean on the 228 windows drawn, sign-off | R10, R13 |
| SLVT share | at most 32% | 2.3% | 16.8% (7.7% with the slices) | R09 |
| Slice utilization, cells, taps and macros over the core | 54% | 53.4% | | R10 |
| Static IR drop at the workload's power | 0.8% slice, 1.6% top | 0.65% | sign-off 3.69% VDD, 3.11% VSS at the slices' single nodes (see pending); own check with the slices' current over their pins 1.45% VDD, 1.19% VSS | R08, R13 |
| Longest scan chain against the mean | within 5% | 4 x 1,097, 0% | 0.03% | R10 |
| Chains shift on the final netlists | 36 chains | 4 of 4 | 36 of 36 | R13 |
| BIST passes and reports per macro, with one injected fault named | pass | | 24 of 24, macro 13 named | R13 |
| No control output unknown after reset, final netlists | pass | | 0 unknown in 630,056 samples | R13 |
| Gate-level runs, synthesized and final netlists | pass | 22 of 22 | 22 of 22 | R13 |
| Mutants caught | 26 of 30 | passed | 90% (control 95%), sign-off | R13 |
| Flat timing across the levels | met | | setup +8.7 ps (func, slow), hold +8.4 ps (capture, fast) | R13 |
| Clock skew across the levels | within 45.5 ps of the mean | | 43.7 ps slow, 33.6 ps fast | R13 |
| Port registers against the mean clock arrival (clocks check) | within 45.5 ps | | not judged (audit time-out); 0 to +66 ps on flow parasitics (R12) | R13 |
| Conflict-free throughput | 8.0 elements a cycle | | 8.00 | R13 |
| Random throughput | at least 6.0 | | 7.39 | R13 |
| Head response, west pins to east edge | at most 9 cycles | | 8 cycles, longest | R03 |
| Coverage, lines and branches | 90% each | passed | 99.3% lines, 97.2% branches | R13 |
| Cells | about 21,000 and 17,000 | 14,884 synthesized | 31,707 synthesized | R10 |

Runs are recorded in [runs/](runs/README.rst), and the sign-off figures of
each level's recorded run in [runs/signoff.csv](runs/signoff.csv).

## Closed and open

Closed:

- The specification, the interface, the integration notes and the design
  review table ([doc/](doc/)).
- The Murphi models of the grant, slot and reset protocol (`make model`),
  with seven fault variants that each must fail.
- The reference model and the throughput model ([model/](model/README.rst)).
- The whole RTL at full size, frozen, and the self-checking testbench, whose
  eleven runs pass in the sign-off command's simulator, on both netlists of
  both levels, and in the four-state simulator.
- Synthesis of both levels, and the synthesized and placed netlists of both
  levels proved equal to the RTL.
- The slice from floorplan to GDS at its 54% utilization target, with views
  for each corner written in sessions of their own; its whole sign-off passes
  in every mode (R10).
- The top from floorplan to a routed GDS with no route markers, empty
  channels between the slices, bump straps bundled under each pad, port
  buffers held through repair, and a slew ECO on the routed database. Its
  whole sign-off run (R13) passes setup (+6.9 ps) and hold (+9.7 ps) in every
  mode and corner, slew and port buffers, LVS, parasitics, power, grid,
  placement, crossings, gate-level runs, coverage and mutants.
- The project's own checks on R13's final netlists and layouts: scan shift
  through all 36 chains, memory BIST through the TAP with and without an
  injected fault, the four-state run, the SLVT share, utilization and chain
  balance, flat timing across the levels (setup +8.7 ps, hold +8.4 ps), the
  skew across the levels, and the static drop with each slice's current
  drawn through its own supply pins (1.45% VDD, 1.19% VSS). Each has been
  seen to fail on a bad input.
- Coverage and mutants at both levels, measured by the sign-off command.

Open, each with its figure in [signoff/pending](signoff/pending):

- The top's whole sign-off run (R13) ends in SIGNOFF FAIL. Routing failed
  only on the stale pending row that expected it to fail (its own items
  passed, and the row is gone). The constraint audit of each mode stopped at
  the 60-minute time-out, so sdc, exceptions, constrained and clocks were not
  judged; the time-out is raised sixfold in the sign-off file and these
  checks have not been run again.
- The top's IR check reads 3.69% at the slices against 1.6%, while the top's
  own cells drop at most 0.93%; the check reports each slice as one node. The
  project's own check, with each slice drawing through its supply pins,
  reads 1.45% and stands in, while the sign-off item stays open.
- The top's clock tree hangs a subtree below each clock gate after
  balancing the gate as a sink, so the response stores' port registers lie
  50 to 66 ps after the mean arrival against 45.5 ps allowed (flow figures).
  Two fixes tried in run R14 made it no better (record R12).
- A top mutant survives that only a timing-aware test could catch (status
  registers updating at every core edge).
- The specification says the response arbiter serves the rest "in the order
  they were accepted", while the RTL rotates over the bank ports; neither
  gives a wait bound, and the bench's 32-cycle bound is its own.
- The slice is 14,884 cells against an estimate of 21,000 at the largest
  accepted window depth, and the top 31,707 against 17,000, so the top's west
  column is 53.9 um wide, not the planned 40 um.
- The static-drop check of the project takes the top's own cells at the
  default activity (60.9 mW, more than the workload's), since no activity
  file of the top's workload is kept.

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
| `make pictures` | the picture above |
| `make bench` | the eleven testbench runs |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and the project's own checks |
| `make ci` | the landing checks |

The test command, which CI runs, is `make ci`. It needs the sign-off command
`signoff`, which judges the design; the team's synthesis, layout, simulation
and equivalence tools, with their versions and the steps that each runs, are
listed in [tools/](tools/README.rst).
