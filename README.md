# Nosing-EXU

Nosing-EXU is the execution cluster of one core of an eight-thread in-order
server processor: two 64-bit integer pipelines fed by a pick unit that
chooses one thread of each four-thread group every cycle, a shared
double-precision FP adder and multiplier, one multiplier array of 27 columns,
a Montgomery modular-arithmetic unit with its scratchpad, an AHB-Lite register
block on its own clock, and 18 register-file macros. It is implemented in
ASAP7 as one flat block at 850 MHz, in two revisions: the base, and an ECO
revision that bypasses load data to the base address of a dependent load or
store. The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the notes for placing the block in the core are in
`doc/integration.rst`, and the review of the plan is `doc/design_review.rst`.

![Routed base layout](runs/pictures/base_routed.png)

## Targets and results

The table gives each target of the specification against the measured
figures of both revisions. Base figures come from the whole sign-off run
signoff-8 on the layout of route-10, and ECO figures from the whole sign-off
run eco-signoff-5 on the layout of eco-7, unless another run is named. Run
names are those of `runs/runs.csv`.

| Target | Limit | Base | ECO revision |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns, slack >= 0 | +42.7 ps (func), +966.2 ps (shift) | +23.8 ps (func), +966.2 ps (shift) |
| Hold at FF and SS | slack >= 0 | +6.3 ps at FF, +26.4 ps at SS | +6.3 ps at FF, +26.3 ps at SS |
| Port budgets, uncertainty, derates | as the limits | sdc check passes | sdc check passes |
| Outline | 1.3:1, 52% starting utilization, die at most 23,507 um2 | core 172.3 x 132.6 um (1.30), die 23,507 um2 | the base's, frozen |
| Pin edges | north, south, west, none east | held by the floorplan and abstract checks | held by the abstract check and frozen |
| Routing layers | M1 to M7, every third M7 track free | no signal shape on the 909 reserved tracks, all free in the abstract | the same (eco-7) |
| SLVT share | at most 32% of cells | 2.7% of 57,349 cells (route-10) | 3.2% of 58,780 cells (eco-7) |
| Static IR drop per rail | within 3% | 2.76% (19.3 mV), estimate | 2.76% (19.3 mV), estimate |
| Integer ops per cycle, both groups ready | 2 (goal >= 1.98) | 2.00 | 2.00 |
| FP adds per cycle | 1 (goal >= 0.98) | 1.00 | 1.00 |
| FP multiplies per cycle x passes | 1 (goal >= 0.98) | 0.50 x 2 = 1.00 | 0.50 x 2 = 1.00 |
| Branch to redirect port | at most 6 cycles | 4 | 4 |
| Load to address | 3 in the base, at most 2 in the ECO | 3 | 2 |
| ECO: cells moved | at most 1% of the base's placed cells (574) | | 3 (eco-7) |
| Cells | about 50,000 planned | 48,389 synthesized, 57,349 placed | 48,818 synthesized, 58,780 placed (1,431 added by the ECO, 799 of them gates) |
| Coverage of lines and branches | 90% | 98.97% and 98.23% | 99.01% and 98.23% |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 |

Figures of power and IR drop rest on the macro's typical-only timing and
power view and the 2 mW per macro of the limits, so they are estimates.

## Status

Both revisions are signed off. The base (route-10) gave SIGNOFF PASS in
signoff-8, and the ECO revision (eco-7) gave SIGNOFF PASS in eco-signoff-5,
both in both modes at every corner with `signoff/pending` empty. The
project's own checks passed on both layouts (`runs/eco_deferred_commit.rst`).

The ECO now commits its early pick a cycle late (specification, section
12.2): the load-return port reaches only a commit register, the R stage's
valid, its fields and the B-side read, and the pick's own logic commits the
op in the next cycle with the group's pick held. The base gained named
points for this (the pick's own candidate, issue and slots, with the pick
module's borders kept), with its function unchanged. The patch holds 799
gates, moved 3 base cells and resized 11, against 2,851 gates, 162 and 5,226
in the first ECO revision, which missed setup at SS by 171.5 ps.

Open or weak: the patch is larger than the 150 cells planned; the ECO takes
about 100 ps from the base's pick paths, so the ECO revision keeps +23.8 ps of
setup slack; hold at FF keeps +6.3 ps; and an early op may fire in the commit
cycle of another, which the reviewed structure did not allow (specification,
section 13.4).

## Release 1.1

Release 1.1 is the commit that adds this section, which changes only
documents and records after commit 2cf2dc7. Both revisions are signed off and
released.

- `make signoff RELEASE=1` from a clean checkout of commit 2cf2dc7 rebuilt
  the base and the ECO revision, both byte for byte the same as the ones
  signed off here, and ran both sign-off runs with the release bars
  (`signoff run --release`), under which no item may be open and every main
  figure must match `runs/signoff.csv`. It gave SIGNOFF PASS for the base (29 passed) and for the ECO revision
  (30 passed), with the lock and the record passing, in 86 minutes. Every own check
  and view check passed (`runs/release_1_1.rst`).
- Open after 1.1: the items of the status above. After the release, the
  ECO's testbench gained a case that catches mutant 19 of the ECO's mutation
  runs (the write-port bypass of an early store's data), which the release
  runs predate (specification, section 13.4).

Release 1.0 (commit 881a306) held the base signed off and the first ECO
revision with setup at SS open at -171.5 ps (`runs/release_1_0.rst`).

## Building and testing

The project needs the machine's EDA tools, among them the sign-off command
`signoff` (1.6d) and the SAT solver z3. `tools/README.rst` lists every tool
with its version and the step it runs; all their command lines are in
`tools/tools.mk`.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off of lock, design, bench, mutants and coverage, the flow through global placement, equivalence of the placed netlist, the early sign-off run, the floorplan and scan checks, a scan shift through every chain, the four-state reset run, and the ECO configuration's lock, design and bench on the patched copy |
| `make place` | synthesis, floorplan, scan swap and placement into `build/flow` |
| `make gds` | clock tree, routing, fill, final views and the GDS |
| `make views` | the base's hand-off views in `build/views/base` |
| `make eco` | the ECO revision on the routed base, in `build/eco` |
| `make eco-views` | the ECO revision's hand-off views in `build/views/eco` |
| `make signoff` | both revisions from their sources, the sign-off command on both configurations, the project's own checks and the views; `RELEASE=1` applies the release bars |
| `make eco-paths` | the worst setup paths at SS from the load-return ports and through the pick, on both routed revisions |
| `make sim` | every bench run in the four-state simulator |

CI runs `.ci/run`, which calls `make test`. `build/` is a work folder and is
never committed. `runs/` keeps the table of runs, a record of each run that
decided something, excerpts of sign-off reports and the layout pictures.
