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
SIGNOFF PASS (record R08). The top is **not signed off**: it is routed to
GDS and its whole sign-off has run once, with the misses listed in
[signoff/pending](signoff/pending) (record R09). The RTL is frozen at commit
`683465e` (specification, section 13).

## Targets and results

The targets of the specification against the measured results are given
below. The figures come from the RTL of commit `683465e`, the slice layout
of commit `0fb56d9` and the top layout of commit `96bff60`, in the run
records named. Timing through the macros rests on their typical-only
Liberty, so it is an estimate.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup, all four modes, SS | met | +40.8 ps (func), sign-off | -48.5 ps (func, 72 endpoints), sign-off | R08, R09 |
| Hold, all four modes, FF | met | +12.7 ps, sign-off | -45.8 ps (18 endpoints), sign-off | R08, R09 |
| Route faults and DRC | none | 0 and 0 | 355 route faults; 55 shorts and 1 open | R08, R09 |
| SLVT share | at most 32% | 2.3% | 16.8% (7.7% with the slices) | R09 |
| Slice utilization, cells, taps and macros over the core | 54% | 58.6%, missed | | R08 |
| Static IR drop at the workload's power | 0.8% slice, 1.6% top | 0.65% | 10.8% VDD, 7.2% VSS, missed | R08, R09 |
| Longest scan chain against the mean | within 5% | 4 x 1,097, 0% | 2,729 to 2,730, 0.03% | R09 |
| Chains shift on the final netlists | 36 chains | 4 of 4 | 36 of 36 | R09 |
| BIST passes and reports per macro, with one injected fault named | pass | | 24 of 24, macro 13 named | R09 |
| No control output unknown after reset, final netlists | pass | | 0 of 630,056 samples | R09 |
| Flat timing across the levels | met | | setup -45.8 ps, hold -45.8 ps, partial (nets at the open unread) | R09 |
| Clock skew across the levels | see specification | | within 28.5 ps of the mean against 45.5 ps, partial | R09 |
| Conflict-free throughput | 8.0 elements a cycle | | 8.00 | R03 |
| Random throughput | at least 6.0 | | 7.39 | R03 |
| Head response, west pins to east edge | at most 9 cycles | | 8 cycles, longest | R03 |
| Coverage, lines and branches | 90% each | 98.8% and 98.6% | passed (sign-off coverage check) | R08, R09 |
| Cells | about 21,000 and 17,000 | 14,884 synthesized | 31,707 synthesized | R08, R09 |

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
  eleven runs pass in the sign-off command's simulator and in the four-state
  simulator.
- Synthesis of both levels, and the synthesized and placed netlists of both
  levels proved equal to the RTL.
- The slice from floorplan to GDS: clock tree, hold repair at both corners,
  routing on M2 to M6, fill, GDS and views for each corner, each written in a
  session of its own; its whole sign-off passes in every mode.
- The top from floorplan to a routed GDS, and its first whole sign-off run.
- The project's own checks on the final netlists and layouts: scan shift
  through all 36 chains, memory BIST through the TAP with and without an
  injected fault, the four-state run, and the SLVT share, utilization and
  chain balance. Each has been seen to fail on a bad input.
- Coverage and mutants at both levels, measured by the sign-off command.

Open, each with its figure in [signoff/pending](signoff/pending):

- The top does not pass its sign-off. The west column is too crowded at the
  slices' pin edges for a clean route, and the tree, 13 levels deep with its
  registers spread over 250 ps, costs about 18,000 hold buffers. Record R09
  gives the causes and the next steps.
- The top's static IR drop is 10.8% on VDD against 1.6%: its M7 straps feed
  the slices' M6 grid too sparsely.
- Flat timing and the cross-level skew ran on the routed top but miss the
  nets at the route's open, so both fail with partial figures.
- The first whole run of the top had not reported routing, DRC, clocks and
  levels when these figures were written; their rows stand in the pending
  list.
- A top mutant survives that only a timing-aware test could catch (status
  registers updating at every core edge), so the top's mutant score is 25 of
  30, under the 85% bar.
- The slice's utilization is 58.6% against the target of 54%, since the
  floorplan sizes the core from the synthesized area and the tree and repair
  add to it.
- The slice is 14,884 cells against an estimate of 21,000 at the largest
  accepted window depth, and the top 31,707 against 17,000, so the top's west
  column is 56.2 um wide, not the planned 40 um.

## Building and testing

Everything is built by `make` from the committed files into `build/`:

| Target | Result |
|---|---|
| `make synth` | both levels synthesized, `build/synth/` |
| `make equiv` | synthesized netlists proved equal to the RTL |
| `make slice-final`, `make slice-views` | the slice to GDS, and its abstract and timing views, `build/flow/igu_slice/` |
| `make top-final` | the top to GDS, `build/flow/igu_top/` |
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
