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

![Placed slice (left) and top (right)](doc/pictures/placed.png)

The design is **not signed off**. Both levels end at detailed placement; clock
trees, routing, GDS and the full sign-off run are the next work.

## Targets and results

The targets of the specification against the measured results are given
below. The figures come from the RTL and scripts of commit `cf6eb67` and
the run records named; placed timing is at the slow corner with ideal clocks
and rests on the macros' typical-only Liberty, so it is an estimate.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup, all four modes | met | +35.1 ps placed, func | +15.4 ps placed, func | R04, R06 |
| Hold, all four modes | met | not yet measured | not yet measured | |
| SLVT share | at most 32% | 4.3% at synthesis | 8.1% at synthesis | R01, R05 |
| Slice utilization | 54% | 53.2% at floorplan, 55.8% placed | | R04 |
| Static IR drop at 1.25 x peak gather power | 3% (0.8% slice, 1.6% top at the workload) | not yet measured | not yet measured | |
| Longest scan chain against the mean | within 5% | 4 x 1,097, 0% | 2,729 / 2,730 / 2,730 / 2,730, 0.03% | R04, R06 |
| Chains shift, BIST passes and reports per macro, on final netlists | pass | not yet run | not yet run | |
| Conflict-free throughput | 8.0 elements a cycle | | 8.00 | R03 |
| Random throughput | at least 6.0 | | 7.39 | R03 |
| Head response, west pins to east edge | at most 9 cycles | | 8 cycles, longest | R03 |
| Coverage, lines and branches | 90% each | 98.8% lines, 98.6% branches | 99.2% lines, 96.9% branches | R07 |
| Cells | about 21,000 and 17,000 | 14,887 synthesized | 31,834 synthesized | R01, R05 |

Runs are recorded in [runs/](runs/README.rst).

## Closed and open

Closed:

- The specification, the interface, the integration notes and the design
  review table ([doc/](doc/)).
- The Murphi models of the grant, slot and reset protocol (`make model`),
  with seven fault variants that each must fail.
- The reference model and the throughput model ([model/](model/README.rst)).
- The whole RTL at full size, and the self-checking testbench, whose eleven
  runs pass in the sign-off command's simulator and in the four-state
  simulator.
- Synthesis of both levels, and the synthesized and placed netlists of both
  levels proved equal to the RTL.
- Floorplan, power grid, scan insertion and stitching, and placement of both
  levels from committed scripts, with placed setup slack positive at both
  levels, and the early sign-off of both placed levels.
- Coverage at both levels, measured by the sign-off command (record R07).
- Mutants at both levels: the top catches 26 of 30 and 18 of 20 in control
  logic, the slice 28 of 30 and 18 of 20, with the bench of the last commit.

Open, each with its figure in [signoff/pending](signoff/pending):

- Clock trees, hold, routing, GDS, the full sign-off in every mode,
  flat timing across the levels, and the scan, BIST and four-state
  simulations on the final netlists.
- The slice is 14,887 cells against an estimate of 21,000 at the largest
  accepted window depth, and the top 31,834 against 17,000, so the top's west
  column is 56.2 um wide, not the planned 40 um.

## Building and testing

Everything is built by `make` from the committed files into `build/`:

| Target | Result |
|---|---|
| `make synth` | both levels synthesized, `build/synth/` |
| `make equiv` | synthesized netlists proved equal to the RTL |
| `make slice-place`, `make top-place` | floorplan to detailed placement, `build/flow/` |
| `make floorplan-check` | floorplan and scan targets of both placed levels |
| `make bench` | the eleven testbench runs |
| `make bench-four-state` | the same runs in the four-state simulator |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the landing checks |

The test command, which CI runs, is `make ci`. It needs the sign-off command
`signoff`, which judges the design; the team's synthesis, layout, simulation
and equivalence tools, with their versions and the steps that each runs, are
listed in [tools/](tools/README.rst).
