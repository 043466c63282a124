# Nosing-EXU

Nosing-EXU is the execution cluster of one core of an eight-thread in-order
server processor: two 64-bit integer pipelines fed by a pick unit that
chooses one thread of each four-thread group every cycle, a shared
double-precision FP adder and multiplier, one multiplier array of 27 columns,
a Montgomery modular-arithmetic unit with its scratchpad, an AHB-Lite register
block on its own clock, and 18 register-file macros. It is implemented in
ASAP7 as one flat block at 850 MHz, in three revisions: the base, which
carries 364 spare cells; an ECO revision that bypasses load data to the base
address of a dependent load or store; and a metal-only revision, built on the
ECO revision's spare cells by wires and vias alone, that adds a register bit
to turn that bypass off. A 900 MHz speed grade has the metal-only revision's
function, laid out afresh as a drop-in for the 850 MHz block, and so does a
low-power revision at 850 MHz that gates every macro clock pin. The specification is `doc/spec.rst`, the ports and
registers are in `doc/interface.rst`, the notes for placing the block in the
core are in `doc/integration.rst`, and the review of the plan is
`doc/design_review.rst`.

![Routed base layout](runs/pictures/base_routed.png)

## Targets and results

The table gives each target of the specification against the measured
figures of the three revisions, the 900 MHz grade and the low-power
revision. Base figures come from
the whole sign-off run signoff-9 on the layout of route-11, ECO figures from
eco-signoff-7 on eco-12, metal-only figures from metal-signoff-1 on metal-4,
the grade's from fast-signoff-3 on fast-3 at 1.111 ns, and the low-power
revision's from lp-signoff-1 on lp-1, unless another run is named. The
four 850 MHz configurations were signed off again with the 1,105 ps
crossing bound in signoff-10, eco-signoff-8, metal-signoff-2 and
lp-signoff-2 on the same layouts, with the same figures. Crossing paths
come from crossing-1. Run names are those of `runs/runs.csv`.

| Target | Limit | Base | ECO revision | Metal-only revision | 900 MHz grade | Low-power revision |
|---|---|---|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns (grade 1.111 ns), slack >= 0 | +35.4 ps (func), +921.0 ps (shift) | +18.1 ps (func), +920.3 ps (shift) | +18.1 ps (func), +836.6 ps (shift) | +42.0 ps (func), +807.8 ps (shift) | +37.3 ps (func), +898.3 ps (shift) |
| Hold at FF and SS | slack >= 0 | +5.6 ps at FF, +25.5 ps at SS | +5.5 ps at FF, +25.1 ps at SS | +5.5 ps at FF, +25.1 ps at SS | +6.1 ps at FF, +20.5 ps at SS | +0.8 ps at FF, +13.7 ps at SS |
| Crossing and core_rst_n paths, without clock latency | 1,105 ps (grade 1,040 ps), the period less 56 ps of first-stage setup and a margin | longest 223.9 ps | longest 225.1 ps | longest 307.8 ps (EARLY_DIS) | longest 204.8 ps | longest 248.4 ps |
| Port budgets, uncertainty, derates | as the limits | sdc check passes | sdc check passes | sdc check passes | sdc check passes (444, 558, 501 ps) | sdc check passes |
| Outline | 1.3:1, 52% starting utilization, die at most 23,507 um2 | core 172.3 x 132.6 um (1.30), die 23,507 um2 | the base's, frozen | the base's, frozen | the base's; drop-in check passes | the base's; drop-in check passes |
| Pin edges | north, south, west, none east | held by the floorplan and abstract checks | held by the abstract check and frozen | held by the abstract check and frozen | the base's pins copied; drop-in check passes | the base's pins copied; drop-in check passes |
| Routing layers | M1 to M7, every third M7 track free | no signal shape on the 909 reserved tracks, all free in the abstract | the same (eco-12) | the same (metal-4); M8, V8 and M9 unchanged | the same (fast-3) | the same (lp-1) |
| SLVT share | at most 32% of cells | 3.0% of 57,561 cells (route-11) | 3.9% of 59,289 cells (eco-12) | 3.9% (metal-4) | 8.5% of 57,185 routed cells (fast-3) | 2.6% of 57,694 routed cells (lp-1) |
| Static IR drop per rail | within 3% | 2.76% (19.3 mV), estimate | 2.76% (19.3 mV), estimate | 2.76% (19.3 mV), estimate | 2.86% (20.0 mV), estimate | 1.38% (9.6 mV), estimate |
| Power at TT, workload run | at most 80 mW for the low-power revision | 135.8 mW, estimate | 136.3 mW, estimate | 136.2 mW, estimate | 141.6 mW, estimate | 71.7 mW, estimate |
| Integer ops per cycle, both groups ready | 2 (goal >= 1.98) | 2.00 | 2.00 | 2.00 | 2.00 | 2.00 |
| FP adds per cycle | 1 (goal >= 0.98) | 1.00 | 1.00 | 1.00 | 1.00 | 1.00 |
| FP multiplies per cycle x passes | 1 (goal >= 0.98) | 0.50 x 2 = 1.00 | 0.50 x 2 = 1.00 | 0.50 x 2 = 1.00 | 0.50 x 2 = 1.00 | 0.50 x 2 = 1.00 |
| Branch to redirect port | at most 6 cycles | 4 | 4 | 4 | 4 | 4 |
| Load to address | 3 in the base, at most 2 in the ECO | 3 | 2 | 2, and 3 with EARLY_DIS set | 2, and 3 with EARLY_DIS set | 2, and 3 with EARLY_DIS set |
| ECO: cells moved | at most 1% of the base's placed cells (575) | | 22 (eco-12) | | | |
| Metal-only: cells added, moved, resized, removed | 0 | | | 0, 0, 0, 0; 45 spares used, 97 nets routed again | | |
| Cells | about 50,000 planned | 48,389 synthesized, 57,561 placed (364 spares) | 48,818 synthesized, 59,289 placed (1,728 added by the ECO, 805 of them gates) | 48,740 synthesized, 59,289 placed | 47,187 synthesized, 57,185 routed | 47,222 synthesized, 57,694 routed |
| Coverage of lines and branches | 90% | 98.97% and 98.23% | 99.01% and 98.23% | 99.01% and 98.23% | 99.01% and 98.23% | 99.02% and 98.24% |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 |

Figures of power and IR drop rest on the macro's typical-only timing and
power view and the 2 mW per macro of the limits, so they are estimates.

## Status

The three 850 MHz revisions are signed off by whole sign-off runs: the base
in signoff-9, the ECO revision in eco-signoff-7 and the metal-only revision
in metal-signoff-1, each SIGNOFF PASS in both modes at every corner, and
again with the release bars in make-signoff-7 (release 1.5). The crossing
and core_rst_n bound of the 850 MHz constraints is 1,105 ps, below the
period by the first stage's setup and a margin (specification, section 8;
`runs/crossing_bound.rst`). The layouts are frozen, so synthesis and layout
keep the constraints they were built with (`constraints/frozen`) and
rebuild the released databases byte for byte, and sign-off holds them to
the new bound: signoff-10, eco-signoff-8, metal-signoff-2 and lp-signoff-2
each gave SIGNOFF PASS with `max_delays_ns` 1.105, and no crossing path
is longer than 307.8 ps (crossing-1), so no repair was needed. With the
release bars, each of the four gave SIGNOFF PASS again (bound-release-1).
No whole `make signoff RELEASE=1` has been run with the new bound. The project's
own checks passed on all three layouts (`runs/spare_cells.rst`,
`runs/metal_revision.rst`).

The base carries 28 islands of spare cells on a fixed grid (specification,
section 10.9). The ECO revision was rebuilt on it with every spare unused: its
patch holds 805 gates, moved 22 base cells and resized 275, 9 of them to a
faster Vt after routing. The metal-only revision adds CORE_CTRL.EARLY_DIS at
0x014 (specification, section 14). Its patch of 20 gates and 4 flops was
mapped onto 37 spare gates and 4 spare flops, with 4 spare buffers on long
nets, and changed the wiring of M1 to M7 alone.

The 900 MHz grade (specification, section 15; `runs/speed_grade.rst`) is
signed off at 1.111 ns by the whole sign-off run fast-signoff-3 on fast-3:
SIGNOFF PASS in both modes at every corner, setup +42.0 ps at SS, hold
+6.1 ps at FF, IR drop 2.86%, DRC and LVS clean, with the bench and the
gate-level simulation of every run at its own period, 99.01% and 98.23%
coverage and 29 of 30 and 20 of 20 mutants caught. Its drop-in check
against the base's abstract and its own checks pass. The grade's patch
schedules the testbench's sweep of CORE_CTRL landings from the two clock
periods, which meets the fire and commit cycles at every core period
from 1.0 to 1.25 ns (fast-landing-1), where the locked schedule missed
at 1.111 ns. The grade holds each synchronizer's two stages side by side,
with at least 896.7 ps to resolve at SS (integration notes, section 12).

The low-power revision (specification, section 16; `runs/low_power.rst`)
puts a clock gate in front of each of the 36 macro clock pins, with every
gate enable computed from registers, and is laid out afresh at 850 MHz as
a drop-in for the 850 MHz block. It is signed off by the whole sign-off run
lp-signoff-1 on lp-1, and again with the release bars in make-signoff-7:
SIGNOFF PASS in both modes at every corner, 71.7 mW
at TT on the workload run against the 80 mW limit and 136.2 mW of the
metal-only revision, setup +37.3 ps at SS, hold +0.8 ps at FF, IR drop
1.38%, DRC and LVS clean. Its RTL with the gates taken as transparent is
proved equal to the metal-only revision's RTL, an assertion in every bench
run checks each gate open whenever its port is enabled, and the lockstep
against the metal-only revision passes with no mismatch. Its own checks,
the drop-in check against the base's abstract among them, pass.

Open or weak: the ECO's patch is larger than the 150 cells planned and
takes about 100 ps from the base's pick paths, so the ECO and metal-only
revisions keep +18.1 ps of setup slack; hold at FF keeps +5.5 ps (+6.1 ps
in the grade); no mutant of sign-off's draws falls in the metal-only
revision's new logic, which faulted copies of its RTL test instead; the
released revisions' synchronizer stages stand up to 133 um apart, with
712.5 ps to resolve at the least, and EARLY_DIS's two spare flops 23 um
apart; the released revisions keep the locked testbench, whose landing
sweep depends on the 1.176 ns period; the grade's spare grid has not been
moved with its macros; and an early op may fire in the commit cycle of
another, which the reviewed structure did not allow; the low-power
revision keeps only +0.8 ps of hold at FF, on a scan input, its read
supersets cost 7.55 mW, and a mutant that holds one gate open survives,
since no output can show it (specification, sections 13.4, 15.9 and
16.7).

## Release 1.5

Release 1.5 is the commit that adds this section. It holds the three 850 MHz
revisions as released, the 900 MHz grade of release 1.4 and the new
low-power revision (`runs/release_1_5.rst`).

- One `make signoff RELEASE=1` (make-signoff-7, 200 minutes) ran on a
  clean checkout of commit 3112c56 beside the lock, so every lock check
  compared and passed. It rebuilt the base, the ECO and the metal-only
  revisions and the grade byte for byte the same as a rebuild of release
  1.4's commit (the grade as fast-3), and the low-power revision the same
  as the first release run.
- With the release bars all five configurations gave SIGNOFF PASS: the
  base (29 passed), the ECO revision (30), the metal-only revision (30),
  the grade (29) and the low-power revision (29). Every proof, own check,
  drop-in check, lockstep simulation, landing sweep, gate fault and view
  check passed.
- The first release run, make-signoff-6 on commit 7dba130, signed the
  grade and the low-power revision off side by side and ran the machine
  out of memory in the low-power revision's routing check. make signoff
  now runs the last three configurations one at a time.
- The landing test passed 28 of 28 steps in three lanes side by side on
  clean clones: in 19 minutes on commit 7dba130, and in 13 minutes on
  commit 4e927f2, which holds the release run's commit.
- Open after 1.5: the items under Status above.

## Release 1.4

Release 1.4 is the commit that adds this section. It holds the three 850 MHz
revisions as released and the 900 MHz grade, now signed off at 1.111 ns
(`runs/release_1_4.rst`).

- One `make signoff RELEASE=1` (make-signoff-5, 132 minutes) ran on a clean
  checkout of commit 9b9545c beside the lock, so every lock check compared
  and passed. It rebuilt the base, the ECO and the metal-only revisions byte
  for byte the same as released, and the grade the same as fast-3.
- With the release bars all four configurations gave SIGNOFF PASS: the base
  (29 passed), the ECO revision (30), the metal-only revision (30) and the
  grade (29). Every proof, own check, drop-in check, lockstep simulation,
  landing sweep and view check passed.
- The grade's patch schedules the testbench's landing sweep from the clock
  periods (fast-landing-1), and its synchronizer stages stand side by side
  (fast-3, sync-2). The integration notes give each synchronizer's time to
  resolve in all four layouts.
- The landing test passed in 19 minutes on a clean clone.
- Open after 1.4: the items under Status above.

## Release 1.3

Release 1.3 is the commit that adds this section. It holds the three 850 MHz
revisions as released in 1.2 and the 900 MHz grade, which is listed and not
signed off (`runs/release_1_3.rst`).

- One `make signoff RELEASE=1` (make-signoff-4, 138 minutes) ran on a clean
  checkout of commit 71cd6af beside the lock, so every lock check compared
  and passed. It rebuilt the base, the ECO and the metal-only revisions byte
  for byte the same as released, and the grade the same as fast-1.
- With the release bars the base (29 passed), the ECO revision (30 passed)
  and the metal-only revision (30 passed) gave SIGNOFF PASS, and their
  proofs, own checks and views passed.
- The grade gave SIGNOFF FAIL under the release bars on its four listed
  items (the testbench's sweep check in the hazards run at 1.111 ns, and the
  gate-level simulation, coverage and mutants that need that run) and on
  its record, which fast-signoff-2 has since written. Its timing, IR drop,
  DRC, LVS and every other check passed, and so did its proofs, own checks,
  drop-in check, lockstep simulation and views.
- The commits after 71cd6af change documents and records, print each step's
  time in the landing test, and name the 850 MHz constraints in the ECO and
  metal-only layout stamps. That last fix stops a make call of the grade
  from making the next call lay out the ECO and metal-only revisions again,
  which make-signoff-4 did once with the same files; it changes no output.
- Open after 1.3: the items of the status above.

## Release 1.2

Release 1.2 is the commit that adds this section, which changes only
documents and records after commit 79f81f0. All three revisions are signed
off and released (`runs/release_1_2.rst`).

- From clean checkouts with an empty build folder and environment, the base,
  the ECO revision and the metal-only revision were rebuilt byte for byte the
  same as the ones signed off here (runs make-signoff-3 and release-metal-1).
- With the release bars (`signoff run --release`), under which no item may
  be open and every main figure must match `runs/signoff.csv`: the base gave
  SIGNOFF PASS (28 passed) in make-signoff-3, and the ECO revision
  (30 passed) and the metal-only revision (30 passed) SIGNOFF PASS in
  release-metal-1. Every own check and view check passed.
- make-signoff-3 (`make signoff RELEASE=1` on commit a0c096a) ran outside the
  project's folder, so its lock check had nothing to compare, and its ECO run
  was stopped for want of memory beside two other sign-off runs; the ECO's
  release run was then made in release-metal-1.
- Open after 1.2: the items of the status above.

Release 1.1 (commit c26b7ad) held the base and the deferred-commit ECO
revision, and release 1.0 (commit 881a306) the base with the first ECO
revision open (`runs/release_1_1.rst`, `runs/release_1_0.rst`).

## Building and testing

The project needs the machine's EDA tools, among them the sign-off command
`signoff` (1.6d) and the SAT solver z3. `tools/README.rst` lists every tool
with its version and the step it runs; all their command lines are in
`tools/tools.mk`.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off of lock, design, bench, mutants and coverage, the flow through global placement, equivalence of the placed netlist, the early sign-off run, the floorplan and scan checks, a scan shift through every chain, the four-state reset run, the lock, design and bench of the ECO, metal-only and 900 MHz configurations on their patched copies, the grade's RTL proofs, lockstep simulation, flow through global placement and early sign-off run, and the low-power revision's lock, design and bench, RTL proofs with the gates transparent, lockstep, flow through global placement and early sign-off run, in three lanes side by side |
| `make place` | synthesis, floorplan, scan swap and placement into `build/flow` |
| `make gds` | clock tree, routing, fill, final views and the GDS |
| `make views` | the base's hand-off views in `build/views/base` |
| `make eco` | the ECO revision on the routed base, in `build/eco` |
| `make eco-views` | the ECO revision's hand-off views in `build/views/eco` |
| `make metal` | the metal-only revision on the routed ECO revision's spare cells, in `build/metal` |
| `make metal-views` | the metal-only revision's hand-off views in `build/views/metal` |
| `make fast` | the 900 MHz grade from the metal-only revision's sources and `eco/nosing_exu_fast.patch`, synthesis to GDS, in `build/fast` |
| `make fast-views` | the grade's hand-off views in `build/views/fast` |
| `make fast-rtl-equivalence`, `make fast-lockstep` | the grade's RTL proved equal to the metal-only RTL through its synthesis, and both RTL copies run side by side with every output compared in every cycle |
| `make fast-checks`, `make fast-paths` | the grade's own checks, the drop-in check against the base's abstract among them, and its worst path of each group placed and routed |
| `make fast-landing`, `make fast-landing-fault` | the hazards run alone on the grade's RTL at five core periods from 1.0 to 1.25 ns with the four landing counts of each, and a faulted copy that only a commit-cycle landing exposes, refused by the grade's sweep |
| `make lp` | the low-power revision from the metal-only revision's sources and `eco/nosing_exu_lp.patch`, synthesis to GDS, in `build/lp` |
| `make lp-views` | the low-power revision's hand-off views in `build/views/lp` |
| `make lp-rtl-equivalence`, `make lp-rtl-equivalence-fails` | the revision's RTL proved equal to the metal-only RTL with the 36 macro clock gates taken as transparent, and the proof's refusal of a faulted copy |
| `make lp-gate-faults` | the bench on three faulted copies whose gate enable misses a port enable, each refused by the wrapper's assertion |
| `make lp-lockstep`, `make lp-lockstep-fails` | the revision's RTL and the metal-only RTL side by side with every output compared in every cycle, and its refusal of the faulted copies that an output shows |
| `make lp-checks`, `make lp-paths` | the revision's own checks, the drop-in check and the synchronizer table among them, and its worst path of each group, the gate enables among them, placed and routed |
| `make lp-power-random`, `make metal-power-random`, `make lp-figures` | sign-off's power check alone on the random run of seed 1, each in its own folder, and the tables of power by part, macro clock rates and rail currents |
| `make sync-report` | each synchronizer's stage distance and time to resolve at SS in the four routed layouts |
| `make crossing-report`, `make crossing-report-fails` | every crossing and core_rst_n path of the five routed layouts at SS against their constraints' bound (1,105 ps at 850 MHz, 1,040 ps for the grade), and the report's refusal of a bound below the base's longest path |
| `make signoff` | all three revisions, the grade and the low-power revision from their sources, the sign-off command on all five configurations (the base and the ECO revision side by side, then the metal-only revision, the grade and the low-power revision one at a time), the project's own checks, the views and the crossing report; `RELEASE=1` applies the release bars |
| `make eco-paths`, `make metal-paths` | the worst setup paths at SS from the load-return ports and through the pick, on the base and the ECO revision, or on the ECO and metal-only revisions |
| `make sim` | every bench run in the four-state simulator |

CI runs `.ci/run`, which calls `make test`. `build/` is a work folder and is
never committed. `runs/` keeps the table of runs, a record of each run that
decided something, excerpts of sign-off reports and the layout pictures.
