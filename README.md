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

![Routed slice (left) and top (right), runs R16 and R17](doc/pictures/routed.png)

The slice is **signed off**: its whole sign-off run on the routed GDS of run
R16 ends in SIGNOFF PASS, and so does its run with the release bars (record
R15). The top is **not signed off**: its whole sign-off run on the routed GDS of run R17 ends in SIGNOFF FAIL,
but only because four pending rows expected the constraint audits not to be
judged; every item of those checks passed, and the rows are removed. The one
other miss is the IR item, a fault of the check shown from its own output
(record R18). R17's own static-drop check missed by 0.05%, which the
current flow mends (run R18, not yet given a whole run; records R18, R19). The RTL is frozen at commit
`683465e`, with one later change to the slices' assertions that failing
gate-level runs called for (specification, section 13). Release 1.0 is not
made, because the top is not signed off and no clean rebuild has been run.

## Targets and results

The targets of the specification against the measured results are given
below. The figures come from the RTL and testbench of commit `cac9f23`, the
slice layout of commit `f48d669` (run R16) and the top layout of commit
`24ded92` (run R17), in the run records named. Timing through the macros
rests on their typical-only Liberty, so it is an estimate.

| Target | Limit | Slice (R16) | Top (R17) | Record |
|---|---|---|---|---|
| Setup, all four modes, SS | met | +35.7 ps, sign-off | +14.1 ps, sign-off | R15, R19 |
| Hold, all four modes and corners | met | +11.4 ps, sign-off | +8.9 ps (FF), sign-off | R15, R19 |
| Slew, capacitance, port buffers | met | met, sign-off | met, sign-off | R15, R19 |
| Route faults, LVS, DRC | none | 0, clean, clean | 0 routing faults, LVS clean, DRC clean on the windows drawn | R15, R19 |
| Die area, sign-off goal | 7,500 and 108,600 um2 | 7,446.9 um2 | 107,313 um2 | R15, R19 |
| Slice utilization, cells, taps and macros over the core | 54% | 54.3% (sign-off and own check) | | R15 |
| SLVT share | at most 32% | 3.1% | 15.6% (7.3% with the slices) | R19 |
| Static IR drop at the workload's power | 0.8% slice, 1.6% top | 0.67% VDD, 0.71% VSS, sign-off | sign-off 3.68% VDD, 3.02% VSS at the slices' single nodes (fault of the check, record R18); own check with the slices' current over their pins 1.65% VDD (miss), 1.25% VSS | R15, R18 |
| Static IR drop of both levels at 1.25 times the workload's power | 3% | | VDD 2.90%, VSS 2.45% (slice sign-off plus own top check) | R18 |
| Port registers against the mean clock arrival (clocks check) | within 45.5 ps | 12.0 ps, sign-off | 26.8 ps, sign-off (core_clk 13.7 ps at SS) | R17, R19 |
| Clock skew across the levels | within 45.5 ps of the mean | | 31.2 ps slow, 26.3 ps fast | R17 |
| Flat timing across the levels | met | | setup +27.6 ps (func, slow), hold +7.5 ps (capture, fast) | R19 |
| Longest scan chain against the mean | within 5% | 4 x 1,097, 0% | 0.03% | R19 |
| Chains shift on the final netlists, with a capture cycle | 36 chains | 4 of 4 | 36 of 36, all 661 gates right in capture | R20 |
| BIST passes and reports per macro, with one injected fault named | pass | | 24 of 24, macro 13 named | R19 |
| No control output unknown after reset, final netlists | pass | | 0 unknown in 630,056 samples | R19 |
| Gate-level runs, synthesized and final netlists | pass | 22 of 22 | 22 of 22 | R19 |
| Mutants caught | 26 of 30 | 28 of 30 | 28 of 30 (control 19 of 20) | R19, R20 |
| Coverage, lines and branches | 90% each | 98.9%, 98.7% | 99.3%, 97.2% | R19 |
| Conflict-free throughput | 8.0 elements a cycle | | 8.00 | R19 |
| Random throughput | at least 6.0 | | 7.39 | R19 |
| Head response, west pins to east edge | at most 9 cycles | | 8 cycles, longest | R03 |
| Non-head response wait at the pins | derived bound | | 512 cycles (8 with the head held back), assertion; 11 seen | R20 |
| Cells | about 21,000 and 17,000 | 14,884 synthesized | 31,699 synthesized | R10 |

Runs are recorded in [runs/](runs/README.rst), and the sign-off figures of
each level's recorded run in [runs/signoff.csv](runs/signoff.csv).

## Closed and open

Closed:

- The specification, the interface with the TAP instruction list and the
  test procedure, the integration notes, and the design review table
  ([doc/](doc/)), where every finding is closed by a named run.
- The Murphi models of the grant, slot and reset protocol (`make model`),
  with seven fault variants that each must fail, and the reference model,
  which now holds the response arbiter's rotation.
- The whole RTL at full size, frozen, and the self-checking testbench, whose
  runs pass in the sign-off command's simulator, on both netlists of both
  levels, and in the four-state simulator.
- The slice on its 7,447 um2 outline (218 rows), with each macro under two
  M5 strap pairs, to GDS and its views; its whole sign-off and its release
  run pass (R16).
- The top on R16's slice, with a clock-branch step after the tree that moves
  gates and slice clock pins off the mean back towards it (R17). Its whole
  sign-off run passes setup (+14.1 ps) and hold (+8.9 ps) in every mode and
  corner, slew and port buffers, LVS, parasitics, power, grid, placement,
  crossings, gate-level runs, coverage and mutants.
- The project's own checks on R17's final netlists and layouts: scan shift
  through all 36 chains with a capture cycle, the clock gates' test enables
  traced to `scan_en`, memory BIST through the TAP with and without an
  injected fault, the four-state run, the SLVT share, utilization and chain
  balance, flat timing across the levels and the skew across them. Each has
  been seen to fail on a bad input.
- The hand-off views of both levels (`make views`) with manifests and a
  consistency check, and the chain maps traced from the final layouts.
- The phase mutant of the register clock is caught, and the arbiter's wait
  bound is derived and asserted (R20).

Open, each with its figure in [signoff/pending](signoff/pending):

- The top's whole run (R17) ends in SIGNOFF FAIL on four stale pending rows
  alone; no whole run has yet been seen with them removed.
- The top's IR check reads 3.68% VDD and 3.02% VSS against 1.6%, because it
  feeds each slice's current at one point; the check's own output shows it
  (record R18). The project's check ir_spread stands in.
- ir_spread read VDD 1.65% on R17 against 1.6%: the top's M7 straps met the
  smaller slice in eleven VDD columns. The flow now shifts them (commit
  `fded811`), and its layout R18 reads 1.32% and passes the timing, routing,
  LVS and grid items of sign-off, but has had no whole run. The README's top
  figures are R17's, not those of the current flow.
- `make signoff` has not been run in a fresh clone with an empty build, and
  the release bars were applied to the slice only, so release 1.0 is not
  made.
- The response arbiter's rotation is not fair: a non-head response can wait
  up to 512 cycles at the pins while head responses keep winning (record
  R20). It cannot starve, and the RTL is frozen.
- Three mutants survive at the top (a 12-bit credit count's bit 9, a drain
  counter's bit 13, and the BIST enable without a macro fault).
- The constraint audits take 62 to 73 minutes a mode on the flat top, from
  the audit's searches over 10 million paths, so the sign-off file doubles
  the time-out (record R19).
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
| `make views` | the hand-off views of both levels with their manifests, `build/views/` |
| `make chain-maps` | the chain maps of both final layouts, `doc/chain_map_*.tsv` |
| `make pictures` | the picture above |
| `make bench` | the eleven testbench runs |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make model` | the Murphi models (outside CI) |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, the views, the chain maps and the project's own checks |
| `make bad-cases` | the project's own checks on their bad inputs, each of which must fail |
| `make ci` | the landing checks |

The test command, which CI runs, is `make ci`. It needs the sign-off command
`signoff`, which judges the design; the team's synthesis, layout, simulation
and equivalence tools, with their versions and the steps that each runs, are
listed in [tools/](tools/README.rst).
