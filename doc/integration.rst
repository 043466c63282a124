.. ============================================================================
.. integration.rst: placing the execution cluster in the core
.. ============================================================================

############################
Nosing-EXU Integration Notes
############################

Nosing-EXU is delivered as one hardened block, nosing_exu, in three
revisions: the base, the ECO revision that bypasses load data to the base
address of a dependent load or store (Nosing-EXU Specification, section 12),
and the metal-only revision that adds a bit to turn that bypass off (section
14). All three have the same outline, pins, macros, power grid and clock tree,
and the metal-only revision has the ECO revision's cells in the same places.
A 900 MHz speed grade with the metal-only revision's function is a fresh
layout for the top bin of the processor, with the same outline and pins
(section 11). A low-power revision with the metal-only revision's function
gates every macro clock pin and is laid out afresh at 850 MHz, with the
same outline and pins (section 13). This document gives what the engineer
who places the block in the core needs beyond the Nosing-EXU Interface,
which specifies the ports and registers.

1 Views
=======

``make views`` writes the views of the base into ``build/views/base``,
``make eco-views`` those of the ECO revision into ``build/views/eco`` and
``make metal-views`` those of the metal-only revision into
``build/views/metal``; ``make signoff`` writes all three. ``make fast-views``
writes those of the 900 MHz grade into ``build/views/fast``, and
``make lp-views`` those of the low-power revision into ``build/views/lp``.
Table 1 lists them. Netlists, GDS and SPEF are built and never kept in the repository.

=========================  =============================  ===========================================================
View                       File                           Content
=========================  =============================  ===========================================================
Layout                     nosing_exu.gds                 merged GDS, the register-file macros as black boxes
Abstract                   nosing_exu.lef                 size, pins and obstructions of the block (section 3)
Netlist                    nosing_exu.v                   final netlist, without fill cells
Timing models              nosing_exu_ss.lib, _tt, _ff    one Liberty model a corner, each written in a session of
                                                          its own with only that corner loaded
Parasitics                 nosing_exu_ss.spef, _tt, _ff   extracted with the platform's one set of RC rules, so the
                                                          three files are the same
Constraints                nosing_exu_func.sdc,           one file a mode, which reads on its own (section 6)
                           nosing_exu_shift.sdc
=========================  =============================  ===========================================================

The timing models carry the 5% OCV of the specification. Their setup and
hold arcs hold the derated checks, and the late clock-to-output arcs hold the
block's clock tree, register and output path at the late derate (1.05), the
early ones (the groups with an ``sdf_cond``) at the early derate (0.95). The
model writer derates the checks but writes every delay arc without OCV,
whatever the constraints set, so ``flow/views_model.tcl`` scales the
clock-to-output tables by the derates of the hand-off constraints, and each
model states them in its ``comment`` attribute. The scaling is exact while
no output path passes through a register-file macro, whose derate is 10%,
and none does in either revision. The clock tree path arcs are left without
OCV, because a tree builder at the top level reads them as the block's
insertion delay.

The top level must therefore not derate the block's arcs again. It sets its
cell derate on the block's cell to 1.0, early and late
(``set_timing_derate -late -cell_delay 1.0 [get_lib_cells */nosing_exu]``
and the same for ``-early``), and no check derate, while its own cells and
nets keep their 5%. With ideal clocks the timer takes the clock tree path
arcs off the clock-to-output arcs, so before the top level's tree is built a
clock-to-output figure also keeps the OCV of the block's clock tree. The arcs
of core_rst_n hold its maximum delay as an ordinary setup arc and are not
compared by the check.

Each timing model is checked by ``make check-liberty``. Its pins and
directions must equal those of the abstract and of the netlist, and every
setup, hold and clock-to-output arc of a port must lie within 3 ps of the
routed block's own timing at that corner with OCV. The same check refuses a
model whose comment states other derates than the constraints, or one of
whose arcs lies nearer the block's timing without OCV than with it. The
largest difference seen on the base was 1.04 ps at SS over 3,476 arcs. Table
2 gives one clock-to-output arc of the base (complete0_status, rising, clock
slew 0 and 6.4 fF), against the block's own worst path to that output.

======  ======  ======================  ===================  ==========
Side    Corner  Block without OCV (ps)  Block with OCV (ps)  Model (ps)
======  ======  ======================  ===================  ==========
Late    SS      523.0                   549.2                549.8
Early   SS      502.2                   477.1                477.0
Late    FF      276.2                   290.0                290.4
Early   FF      265.8                   252.5                252.5
======  ======  ======================  ===================  ==========

``make check-liberty-fails`` shows the check refusing copies of the SS model
with a pin removed, a direction flipped, an arc moved by 50 ps, the
clock-to-output arcs taken back to the timing without OCV and a line out of
the syntax.

2 Outline and pins
==================

The die is 174.474 x 134.730 um and the core 172.314 x 132.570 um. Signal
pins lie on three edges, each bus with its bits together and in order of
index, four tracks apart:

* North, on M5: the decoded-op, redirect and completion ports, group 0 west of
  the centre and group 1 east of it, with core_clk at the centre.
* South, on M5: the LSU request ports toward the ends, and both load-return
  ports at the centre, under the pick unit.
* West, on M6: AHB-Lite, status_irq, hclk, the resets and the scan ports.

No signal pin lies on the east edge. Every pin shape lies inside the die, so
that nothing overlaps a block that abuts an edge; the floorplan and abstract
checks refuse a shape beyond it.

3 M7 reservation
================

The top level routes crossbar buses over the block on every third M7 track,
counted from the first track of the block's M7 grid (offset and pitch in the
DEF's TRACKS line for M7). The block routes no signal on those 909 tracks. The
abstract leaves them open and obstructs each of the other 1,817 M7 tracks over
the full height of the block, so the top level's router takes only the
reserved tracks. ``make check-abstract`` holds both abstracts to this.

4 Power
=======

VDD and VSS enter on M9, 16 pin shapes each, and M8 and M9 carry only supply.
The static drop inside the block, measured by sign-off from ideal supplies at
those pins with 2 mW per macro, is 2.76% (19.3 mV) on VSS and 2.72% on VDD of
the base (signoff-5). The limit of 3% per rail is shared between the levels,
since their drops add, so the top level's grid may drop at most 0.24% to the
block's pins. The figures rest on the macros' estimated power and are
estimates. The 900 MHz grade draws more and is expected to drop more
(section 11).

5 Clocks and port budgets
=========================

core_clk (850 MHz) enters at the centre of the north edge and hclk (400 MHz)
on the west edge. The two are asynchronous. Table 3 gives the clock arrival at
the registers of the base, measured by sign-off (signoff-5). The port budgets
of the Nosing-EXU Interface count from this mean arrival, and the hand-off
constraints name a register clock pin within 0.2 ps of it as their reference.

=========  =======  =======  =======
Clock      SS (ps)  TT (ps)  FF (ps)
=========  =======  =======  =======
core_clk   329.5    234.8    181.0
hclk       160.0    111.9    84.6
=========  =======  =======  =======

The top level balances the clocks it sends to the cluster's neighbours
against these arrivals. The 900 MHz grade has a clock tree of its own, and
its arrivals are those of its own timing models (section 11). The block's
own hold margin at FF is +6.7 ps, so hold across the boundary is left to
the top level's timing on the models.

6 Constraints
=============

The hand-off constraints source nothing from the sign-off installation. They
give the port budgets as numbers against the reference pins of section 5:
470 ps in on the decoded-op ports, 590 ps out on redirect and completion,
530 ps in and out on the LSU ports, 1,250 ps (half the hclk period) on
AHB-Lite and status, and 5 ns on every port in shift mode. They hold the
uncertainty of 35 ps for setup and 8 ps for hold, the 5% OCV and the macros'
10% derate. Every crossing wire and the path from core_rst_n are bounded to
1,105 ps without clock latency (Nosing-EXU Specification, section 8). The
clock ports have no driving cell, so that a model written from
them does not count one into its arcs. The 900 MHz grade's constraints
give its own period and budgets (section 11).

7 Resets
========

core_rst_n is asynchronous and synchronized in the block, and hresetn is
synchronous to hclk. Each domain's reset may be applied alone; the
Nosing-EXU Interface, section 8, gives what each does. The front end must leave
reset by edge 16 after core_rst_n is released, counted from the first core_clk
edge that samples it high, or it misses the first credits. No port accepts a
transfer while the logic behind it is in reset.

8 Scan
======

The block has 12 scan chains on scan_in[11:0] and scan_out[11:0], with
scan_en shared. Chains 0 to 10 are on core_clk and chain 11 on hclk. Table 4
gives their lengths. Every stage passes its complement to the next, so a chain
of odd length returns its input inverted.

========  ====================  ====================
Chains    Base                  ECO revision
========  ====================  ====================
0 to 10   914 or 915 flops      914 to 917 flops
11        348 flops             348 flops
========  ====================  ====================

The lengths include the base's spare flops (Nosing-EXU Specification,
section 10.9), 50 on core_clk and 6 on hclk, and no chain ends on one. The
metal-only revision's chains are the ECO revision's, with four spare flops
now in use as registers.

9 The ECO revision
==================

The ECO revision keeps every port, pin, macro, supply shape and clock tree
buffer of the base. It bypasses load data to the base address of a dependent
load or store, so load-to-address falls from three cycles to two. The
dependent op is loaded into the R stage in the cycle of its load's transfer,
and the pick commits it one cycle later from a register. The ports show this
as follows (Nosing-EXU Interface, section 5.5):

* lsu<g>_load_valid and lsu<g>_load_tag reach, in the cycle in which they
  arrive, the group's commit register, the R stage's valid and, through the
  tag's thread bits, the R-stage fields and the read address of the second
  source. They reach no clock-gate enable and none of the pick's candidate, issue or order. This
  needs the LSU to launch them from a flop at its clock edge.
* The load data is still captured into the load-return buffer first and used
  from there, so its timing is that of the base.
* The request of an early op leaves three cycles after its load's transfer at
  the earliest.
* The credit of an early op shows on fe<g>_credit one cycle later than for an
  op picked by the base rules in the cycle of the transfer.
* In the commit cycle the group picks no op except a further early op.

The port budgets are those of the base. On the routed ECO revision the worst
path from lsu<g>_load_valid and lsu<g>_load_tag keeps +26.0 ps at SS in the
layout tool's timing of eco-12, and sign-off found +18.1 ps for the whole
revision (eco-signoff-7), on a path inside the pick.
The ECO revision's timing models hold the arcs of its routed layout.

The ECO revision adds 1,728 cells, 4 of them flops, so its views
differ from the base's in the netlist, the parasitics, the timing models and
the GDS. The abstracts have the same pins and M7 obstructions, and their
obstructions on the lower layers follow each revision's routing.

10 The metal-only revision
==========================

The metal-only revision adds CORE_CTRL (byte 0x014) to the register block.
Its bit 0, EARLY_DIS, turns off the ECO's early pick in both groups, so that
load-to-address returns to the base's three cycles while every other result
at the ports stays that of the ECO revision (Nosing-EXU Interface, section
5.8). The bit resets to 0, which leaves the early pick on.

Software that needs the base's latency writes 1 to CORE_CTRL and can rely on
the setting once 2 hclk plus 4 core_clk cycles have passed after the write's
data phase. It needs no drain of loads or traffic first, because an early op
that fired before the bit arrived completes as usual. A read of CORE_CTRL
right after the write returns the new value, but does not show that the core
has taken it.

An hresetn alone clears CORE_CTRL while the core runs on, and the early pick
comes back. Software that keeps the early pick off therefore writes
CORE_CTRL again after every hresetn, as it writes THREAD_EN again after one.
A core_rst_n alone leaves CORE_CTRL as it was, and the setting holds through
the core's reset.

The revision is built on the ECO revision's spare cells and changes wires
and vias on M1 to M7 alone, so its cells, places, pins, clock tree and power
grid are the ECO revision's. Its views differ from the ECO revision's in the
netlist, the parasitics, the timing models and the GDS, and its abstract has
the same pins and M7 obstructions.

11 The 900 MHz speed grade
==========================

The 900 MHz speed grade has the function of the metal-only revision,
CORE_CTRL.EARLY_DIS included, and is laid out afresh at 900 MHz as a new
tapeout of every layer (Nosing-EXU Specification, section 15). It is a
drop-in for the 850 MHz block. Its die is the same 174.474 x 134.730 um,
its signal pins have the same names on the same edges, layers and
positions, it leaves the same 909 M7 tracks to the top level, and VDD and
VSS enter on the same 16 pin shapes each on M9. A top's floorplan
therefore takes either block without change. Inside the block the clock tree,
the placement and the routing are the grade's own, and the abstract's
obstructions on M2 to M6 follow them. The macros, the power grid and the
spare islands stand where the 850 MHz revisions have them. The port behaviour of
sections 9 and 10 applies to the grade, so the LSU launches
lsu<g>_load_valid and lsu<g>_load_tag from a flop at its clock edge, and
software treats CORE_CTRL as in the metal-only revision.

Table 5 gives the revision that a top takes for each part of the
processor. The base and the ECO revision stay released, and their views
still build.

=====================  ======================  ==================
Part                   Revision                Views
=====================  ======================  ==================
Top bin, 900 MHz       900 MHz speed grade     build/views/fast
850 MHz parts          metal-only revision     build/views/metal
=====================  ======================  ==================

The grade has views of its own, with the names of Table 1. Its timing
models are ``build/views/fast/nosing_exu_ss.lib``, ``nosing_exu_tt.lib``
and ``nosing_exu_ff.lib``, and its constraints
``build/views/fast/nosing_exu_func.sdc`` and ``nosing_exu_shift.sdc``.
The models hold the arcs and the clock tree of the grade's routed layout,
and ``make fast-views`` runs the Liberty check of section 1 on them.

The top's clock constraints follow the grade's period. A top with the
grade runs core_clk at 1.111 ns, and the budgets toward the front end and
the LSU become 444 ps in on the decoded-op ports, 558 ps out on credit,
redirect and completion, and 501 ps in and out on the LSU ports, the same
fractions of the period as at 850 MHz (Nosing-EXU Interface, section 9).
hclk, the AHB-Lite budgets and scan shift are unchanged. The grade's tree
is built afresh, so the top balances its clocks against the grade's own
arrivals, which its models and constraints hold, and not against Table 3.

The grade draws 141.6 mW at TT in its sign-off run fast-signoff-3, about
202 mA per rail at 0.7 V, against 135.7 mW and 194 mA of the base. Its
static drop is 2.86% (20.0 mV), which leaves the top level's grid about
0.14% to the block's pins where the 850 MHz revisions leave 0.24%. Both
figures rest on the macros' typical-only view and the 2 mW per macro of the
limits, so they are estimates (Nosing-EXU Specification, section 15.6). The
grade keeps the released power grid.

The grade has the same 12 scan chains on the same ports, chains 0 to 10
on core_clk and chain 11 on hclk. They are stitched by location in the
grade's own placement, so their lengths are its own: 915 or 916 flops on
core_clk and 350 on hclk (fast-3). The stages of each synchronizer stand
side by side in the grade (section 12).

12 Synchronizers
================

Every signal that crosses between core_clk and hclk, and core_rst_n,
passes a two-flop synchronizer of SDFHx1 cells in the receiving domain. A
first stage that goes metastable has until the second stage's setup to
resolve. That time is the receiving clock's period less the first stage's
clock-to-output, the path to the second stage, the second stage's setup
and the setup uncertainty, plus the difference of the two stages' clock
arrivals. Table 6 gives it for each synchronizer of the four routed
layouts at SS, with the routed parasitics, the 5% OCV and the 35 ps setup
uncertainty in, together with the distance between the two stages' cell
centres (Manhattan). The figures are the setup slack from the first
stage's clock pin to the second stage's D pin, taken by
flow/sync_report.tcl (``make sync-report``) in run sync-2 on route-11
(base), eco-12, metal-4 and fast-3. The base, ECO and metal-only revisions
share one placement of these cells, so one distance column serves all
three.

======================  =========  =========  ========  ========  ==========  =========  ========
Synchronizer            Clock      850 MHz    Base      ECO       Metal-only  Grade      Grade
                                   um         ps        ps        ps          um         ps
======================  =========  =========  ========  ========  ==========  =========  ========
core reset              core_clk   114.0      736.1     731.9     731.6       0.27       896.7
thread enable 0         core_clk   16.1       951.2     951.0     950.6       0.27       919.1
thread enable 1         core_clk   7.9        979.3     979.2     979.0       0.27       911.6
thread enable 2         core_clk   13.4       960.5     960.7     960.5       0.27       900.9
thread enable 3         core_clk   8.9        956.4     956.4     956.1       0.27       900.6
thread enable 4         core_clk   39.5       897.3     897.1     893.9       0.27       915.5
thread enable 5         core_clk   132.7      723.2     719.5     712.5       0.27       920.2
thread enable 6         core_clk   52.9       877.0     871.5     871.4       0.27       920.7
thread enable 7         core_clk   31.2       917.4     917.5     917.7       0.27       920.0
error acknowledge 0     core_clk   6.2        971.4     971.4     971.4       0.27       897.0
error acknowledge 1     core_clk   3.8        980.1     980.1     980.1       0.32       913.9
error acknowledge 2     core_clk   0.6        980.0     980.0     980.0       0.43       912.7
error acknowledge 3     core_clk   2.4        979.9     979.9     979.9       0.27       906.9
error acknowledge 4     core_clk   3.0        968.1     968.0     967.9       0.27       913.2
error acknowledge 5     core_clk   3.7        975.7     975.7     975.6       0.32       898.3
error acknowledge 6     core_clk   1.8        972.6     972.6     972.5       0.27       913.0
snapshot request        core_clk   0.7        986.2     986.2     986.2       0.27       918.2
EARLY_DIS               core_clk   30.7       --        --        906.3       0.27       903.1
error request 0         hclk       2.6        2305.1    2305.1    2305.1      0.49       2307.1
error request 1         hclk       0.6        2298.7    2298.7    2298.5      0.27       2311.1
error request 2         hclk       1.7        2295.0    2295.0    2295.0      0.27       2311.5
error request 3         hclk       2.6        2309.9    2309.9    2309.9      0.27       2304.1
error request 4         hclk       1.2        2298.5    2298.4    2298.4      0.27       2310.4
error request 5         hclk       1.7        2310.7    2310.7    2310.7      0.38       2301.5
error request 6         hclk       1.5        2308.6    2308.6    2308.6      0.54       2310.0
snapshot acknowledge    hclk       14.2       2269.0    2269.0    2268.7      0.27       2291.6
core reset state        hclk       1.4        2309.2    2309.2    2309.2      0.54       2309.3
======================  =========  =========  ========  ========  ==========  =========  ========

The 850 MHz revisions leave the placer free, which pulls each second stage
toward its loads. The core reset and thread enable 5 stages stand 114 and
133 um apart, and their wires take about 210 to 240 ps of the period, so
the least time to resolve is 712.5 ps (thread enable 5, metal-only
revision). The released revisions stay as they are. The grade places each
pair side by side and fixes it before the scan chains are stitched
(Nosing-EXU Specification, section 15.8), so that no stage is more than
0.54 um from its partner and the least time to resolve is 896.7 ps at the
shorter period. The low-power revision places its pairs the same way. In
lp-1 the stages stand at most 0.70 um apart, and the least time to resolve
is 937.5 ps (error acknowledge 6), from its own table in
``build/sync/lp.txt`` (``make lp-checks``).

No mean time between failures is given. The kit's Liberty views of its
flops hold setup, hold, recovery, removal, pulse width and clock-to-output
tables, but no metastability settling time constant, and none of the cited
references gives one for this kit. The resolution time above is therefore
the figure to set against the top level's own requirement.

13 The low-power revision
=========================

The low-power revision has the function of the metal-only revision and
puts a clock gate in front of each of the 36 macro clock pins (Nosing-EXU
Specification, section 16). It is laid out afresh at 850 MHz and is a
drop-in for the 850 MHz block: the same die, signal pins, reserved M7
tracks and supply pins, which ``make lp-checks`` holds against the base's
abstract. Its ports behave as the metal-only revision's, its constraints
are the base's, and its views have the names of Table 1 in
``build/views/lp``. Its clock tree is its own, so a top balances against
the revision's own arrivals, which its models and constraints hold.

Table 7 gives the power by part at TT from sign-off's power check, for the
metal-only revision and this one, on the workload run and on the random
run with seed 1. The fixed share is the 2 mW per macro of the limits.

=====================  ===============  ==========  ===============  ==========
Part, mW               metal-signoff-1  lp-signoff  metal-power-     lp-power-
                       workload         -1 workload random1          random1
=====================  ===============  ==========  ===============  ==========
Clock tree             3.68             3.54        3.64             3.51
Registers              6.46             6.45        6.48             6.49
Logic                  5.21             4.91        5.70             5.39
Macros, own view       84.81            20.80       84.80            22.32
Macros, fixed share    36.00            36.00       36.00            36.00
Total                  136.16           71.70       136.62           73.71
=====================  ===============  ==========  ===============  ==========

Table 8 gives each macro's clock rate over the workload run in
lp-signoff-1, as a fraction of core_clk's cycles, against the rate of its
port enable, and the power that the gate's enable costs over an exact one
at 2.287 mW per pin at full rate (1.345 pJ an edge). The write and
scratchpad gates take their enables exactly.

=============  ======  ======  =====  ======  ======
Macro          rclk    ren_in  Extra  wclk    wen_in
                                      mW
=============  ======  ======  =====  ======  ======
u_irf_b0_a     0.337   0.217   0.27   0.133   0.133
u_irf_b0_b     0.288   0.134   0.35   0.133   0.133
u_irf_b1_a     0.327   0.203   0.28   0.132   0.132
u_irf_b1_b     0.287   0.136   0.35   0.132   0.132
u_irf_b2_a     0.335   0.216   0.27   0.133   0.133
u_irf_b2_b     0.271   0.136   0.31   0.133   0.133
u_irf_b3_a     0.329   0.213   0.27   0.134   0.134
u_irf_b3_b     0.304   0.134   0.39   0.134   0.134
u_frf_b0_a     0.412   0.152   0.59   0.087   0.087
u_frf_b0_b     0.480   0.192   0.66   0.087   0.087
u_frf_b1_a     0.401   0.150   0.58   0.082   0.082
u_frf_b1_b     0.472   0.188   0.65   0.082   0.082
u_frf_b2_a     0.429   0.157   0.62   0.090   0.090
u_frf_b2_b     0.492   0.195   0.68   0.090   0.090
u_frf_b3_a     0.420   0.154   0.61   0.088   0.088
u_frf_b3_b     0.488   0.192   0.68   0.088   0.088
u_mau.u_spad0  0.077   0.077   0      0.009   0.009
u_mau.u_spad1  0.079   0.079   0      0.019   0.019
=============  ======  ======  =====  ======  ======

The 36 pins draw 18.32 mW at these rates, against 10.77 mW at exact
enables and 82.35 mW ungated, so the read supersets cost 7.55 mW. On the
random run with seed 1 they draw 19.86 mW against 9.59 mW at exact
enables, and the supersets cost 10.27 mW.

Table 9 gives the current per rail and the static drop at TT on the
workload run, at 0.7 V. The current is the sum of the currents into the
grid from M9, and equals the power over the supply.

====  ===============================  ===============================
Rail  Metal-only (metal-signoff-1)     Low-power (lp-signoff-1)
====  ===============================  ===============================
VDD   194.5 mA, 2.73% (19.1 mV)        102.4 mA, 1.38% (9.64 mV)
VSS   194.5 mA, 2.76% (19.3 mV)        102.4 mA, 1.31% (9.18 mV)
====  ===============================  ===============================

The top level's grid may therefore drop up to 1.62% to the block's pins
with this revision, against 0.24% with the others. Each macro clock gate
stands 2.7 to 3.6 um from its pin (lp-1), and at the clock-tree step every
pin's arrival lies within 11.7 ps of its target at SS, rclk level with its
read launch and wclk 40 ps ahead of its write launch (Specification,
Table 54). The figures rest on the macros' typical-only view and are
estimates.

14 Estimates
============

Paths through the register-file macros rest on their typical-only timing
view with a 10% derate at every corner, and power and IR drop on the macro's
Liberty power and the 2 mW per macro of the limits. Figures that rest on them
are marked as estimates here and in the specification.
