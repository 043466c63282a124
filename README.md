# Nosing-EXU

Nosing-EXU is the execution cluster of one core of an eight-thread in-order
server processor: two 64-bit integer pipelines fed by a pick unit that
chooses one thread of each four-thread group every cycle, a shared
double-precision FP adder and multiplier, one multiplier array of 27 columns,
a Montgomery modular-arithmetic unit with its scratchpad, an AHB-Lite register
block on its own clock, and 18 register-file macros. It is implemented in
ASAP7 as one flat block at 850 MHz. The specification is `doc/spec.rst`, the
ports and registers are in `doc/interface.rst`, and the review of the plan is
`doc/design_review.rst`.

![Routed base layout](runs/pictures/base_routed.png)

## Targets and results

The table gives each target of the specification against the measured
figure of the routed base, from the whole sign-off run signoff-4 at commit
8117d69 unless another run is named. Run names are those of
`runs/runs.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV | 1.176 ns, slack >= 0 | +39.8 ps (func), +751.6 ps (shift) | signoff-4 |
| Hold at FF and SS | slack >= 0 | +5.2 ps at FF, +12.8 ps at SS | signoff-4 |
| Port budgets, uncertainty, derates | as the limits | sdc check passes | signoff-4 |
| Outline | 1.3:1, 52% starting utilization | core 172.3 x 132.6 um (1.30), 52.2% at the floorplan | place-10 |
| Pin edges | north, south, west, none east | held by the floorplan and abstract checks | place-10, route-6 |
| Routing layers | M1 to M7, every third M7 track free | no signal shape on the 909 reserved tracks, all free in the abstract | route-6 |
| SLVT share | at most 32% of cells | 4.8% of 55,447 cells | route-6 |
| Static IR drop per rail | within 3% | 2.76% (19.3 mV), estimate | signoff-4 |
| Integer ops per cycle, both groups ready | 2 (goal >= 1.98) | 2.00 | signoff-4 bench |
| FP adds per cycle | 1 (goal >= 0.98) | 1.00 | signoff-4 bench |
| FP multiplies per cycle x passes | 1 (goal >= 0.98) | 0.50 x 2 = 1.00 | signoff-4 bench |
| Branch to redirect port | at most 6 cycles | 4 | signoff-4 bench |
| Cells | about 50,000 planned | 46,824 synthesized, 51,990 placed | place-10 |
| Coverage of lines and branches | 90% | 98.97% and 98.23% | signoff-4 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff-4 |

Figures of power and IR drop rest on the macro's typical-only timing and
power view and the 2 mW per macro of the limits, so they are estimates.

## Status

The base revision is signed off: the whole sign-off run signoff-4 on the routed layout of route-6 gave SIGNOFF PASS in both modes at every corner, with `signoff/pending` empty, and the project's own checks passed on the same layout (`runs/second_review_fixes.rst`). That layout carries the fixes of a second review of the plan: the first credits are granted 14 cycles later, so that a front end which leaves reset after the cluster still receives them, and an op held only by its completion slot now holds back longer ops of its group, so that an FP add stream cannot lock an integer op out (`doc/design_review.rst`, Table 2). The first signed-off layout (route-4, signoff-2) is recorded in `runs/signoff_base_pass.rst`.

Open: the functional ECO (load-data bypass to the base address) and the
hand-off views of both revisions (GDS, LEF abstract, Liberty, netlist,
SPEF, SDC) as make targets of their own. The base's LEF abstract is built
(`make abstract`) and checked (`make check-abstract`): all 909 reserved M7
tracks are free, all 1,817 other M7 tracks are obstructed over the full height,
and no pin lies on the east edge. The ECO's wake-up rule and its test plan are
in the specification (sections 12 and 13.5). The hold margin at FF, +5.2 ps, is
thin. The block is one flat level, so there is no flat timing across a
hierarchy to run.

## RTL freeze

The RTL was frozen at commit f292ee5 and changed once since, at commit
82a2f6e, for the two design faults that the second review showed. Later RTL
changes need a reason from a report, a review or a failing test. The outline
is held by the floorplan script: a die of 174.474 x 134.730 um (23,507 um2)
and a core of 172.314 x 132.570 um (22,844 um2).

## Building and testing

The project needs the machine's EDA tools, among them the sign-off command
`signoff` (1.6d). `tools/README.rst` lists every tool with its version and
the step it runs; all their command lines are in `tools/tools.mk`.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off of lock, design, bench, mutants and coverage, the flow through global placement, equivalence of the placed netlist, the early sign-off run, the floorplan and scan checks, a scan shift through every chain and the four-state reset run |
| `make place` | synthesis, floorplan, scan swap and placement into `build/flow` |
| `make gds` | clock tree, routing, fill, final views and the GDS |
| `make signoff` | the whole layout, the sign-off command, then the project's own checks (floorplan and scan targets, the routed M7 reservation, the LEF abstract, scan shift, reset) |
| `make sim` | every bench run in the four-state simulator |

CI runs `.ci/run`, which calls `make test`. `build/` is a work folder and is
never committed. `runs/` keeps the table of runs, a record of each run that
decided something, excerpts of sign-off reports and the layout pictures.
