.. ============================================================================
.. speed_grade.rst: the 900 MHz grade from synthesis to sign-off
.. ============================================================================

##################################
The 900 MHz speed grade
##################################

Runs fast-place-1, fast-place-2, fast-1, fast-signoff-1, fast-signoff-2,
fast-bench850-1, fast-landing-1, fast-2, fast-3, sync-1, sync-2 and
fast-signoff-3 of ``runs.csv``, and released-rebuild-1 for the released
revisions. The
grade is the metal-only revision's function laid out afresh at 1.111 ns
(Nosing-EXU Specification, section 15).

1 Source and proofs
===================

eco/nosing_exu_fast.patch takes the 14 keep and dont_touch attributes of
the two released patches off the metal-only copy and changes no logic.
Synthesis of the copy keeps no ECO point and no border around the pick,
and the floorplan keeps no point driver. The synthesized netlist has 47,205
cells and 11,035 um2, against 48,758 cells and 11,111 um2 for the
metal-only revision, whose synthesis rebuilds the ECO's selects gate for
gate.

``make fast-rtl-equivalence`` proves the grade's synthesized netlist
equal to the grade's RTL and equal to the metal-only revision's RTL, so the
two RTL sources are equal::

    equivalence: build/fast/synth/nosing_exu.v against the RTL
    Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 18

The same proof against a copy of the grade's RTL with CORE_CTRL's read term
inverted ends NOT-EQUIVALENT (``make fast-rtl-equivalence-fails``). No RTL
change beyond the attributes was needed, so the grade's patch stays at the
attributes. The lockstep simulation (``make fast-lockstep``) still runs on
it and passes: 0 mismatches on 33 outputs over the six runs, 50,150 core_clk
cycles in all. It refuses a copy that drives hrdata during a write's data
phase, which the bench alone passes, and a copy whose early store of thread
3 leaves a cycle late.

2 Placement and routing
=======================

Every figure in this section is the flow's own timing at SS: placement with
ideal clocks and placement estimates, the routed layout with its extracted
parasitics and propagated clocks. Table 1 gives the worst setup path of each
group (``make fast-paths``, flow/group_paths.tcl), with metal-4 at 1.176 ns
for reference.

=========================  ============  ============  =======  ============
Group                      fast-place-1  fast-place-2  fast-1   metal-4
                           placed        placed        routed   at 1.176 ns
=========================  ============  ============  =======  ============
whole design               -52.5         51.2          28.0     6.2
pick state                 -52.5         55.8          35.9     6.2
wake-up to read address    161.2         131.7         96.1     20.1
read address, select       73.1          108.7         59.8     20.1
operand registers          57.7          51.2          45.9     18.4
ALU bypass loop            61.4          51.2          45.9     57.1
FP adder                   46.2          77.1          45.6     35.4
FP multiplier              98.5          92.2          192.0    167.0
multiplier array           41.0          60.2          28.0     45.5
MAU                        70.6          89.4          66.0     51.4
macro reads                562.3         562.3         555.9    518.4
macro writes               25.5          52.1          40.3     44.9
clock-gate enables         113.5         241.2         74.2     7.9
fe inputs                  18.0          55.8          35.9     44.5
load returns               -52.5         60.0          48.3     26.0
LSU request ready          62.1          88.8          49.8     45.4
credits out                208.4         227.9         230.3    308.6
redirect out               186.6         198.9         145.6    219.6
completion out             204.9         204.9         129.7    227.7
LSU requests out           204.1         192.0         149.6    298.5
=========================  ============  ============  =======  ============

fast-place-1 placed the grade with the released place stage, which repairs
design rules but not setup. Five endpoints failed, all from the load-return
tag ports into the pick's load registers of group 1 and its MAU state. The
worst ran from lsu1_load_tag[4], in at 501 ps, through the port buffer and a
buffer tree for the tag's 37 compares, then seven AO and OR gates, mostly
RVT::

    501.0  501.0 v input external delay
     35.8  541.0 v input368/Y (BUFx2_ASAP7_75t_R)
     94.0  721.2 ^ load_slew7107/Y (BUFx3_ASAP7_75t_R)
     49.7  799.1 v u_pick._19054_/Y (AO32x1_ASAP7_75t_R)
     69.2  868.3 v u_pick._19055_/Y (AO33x2_ASAP7_75t_R)
     61.9 1057.5 v u_pick._19224_/Y (OR5x1_ASAP7_75t_R)
     38.3 1095.8 v u_pick._19225_/Y (AO33x2_ASAP7_75t_SL)
    -52.5   slack (VIOLATED)   u_pick.g_group[1].load_wants_q

The pick's own loop from load_wants_q to mau_state_q (-29.7 ps) was the
second cause. The pick paths of the released layout (metal-4: +6.2 ps at
1.176 ns) were not the worst any more. With the ECO's keeps and points
gone, the whole pick, the operand selects and the R stage's clock-gate
enables kept 58 to 161 ps.

The first lever of the plan, setup repair at placement with a margin for
the placement-to-routing loss, fixes both causes: flow/fast_settings.tcl
repairs setup at placement to a 30 ps margin. fast-place-2 kept +51.2 ps
with the SLVT share going from 6.4% to 7.1% of cells and the placed
utilization from 54.59% to 54.58%. With more than the 20 to 30 ps margin
kept, it was routed as it stood (fast-1). Routing cost 23.2 ps, from +51.2
to +28.0 ps, now in the multiplier array's product register, and left 0
router violations and 12 global-route cells over their adjusted capacity.
No placement of the pick or of the early compare, no further SLVT cells and
no RTL change were needed, and no ECO stage on the routed database.

3 Sign-off
==========

fast-signoff-1 ran the whole configuration on fast-1. Table 2 sets it
against the released revisions.

=============================  ============  ===============  ==============
Figure                         signoff-9     metal-signoff-1  fast-signoff-1
                               base, 850     metal-only, 850  grade, 900
=============================  ============  ===============  ==============
Setup at SS                    +35.4 ps      +18.1 ps         +35.9 ps
Hold at FF                     +5.6 ps       +5.5 ps          +4.6 ps
IR drop                        2.76%         not recorded     2.87% (20.1 mV)
Power (workload)               135.8 mW      136.2 mW         141.6 mW
Placed cells                   57,561        59,289           57,610
Utilization                    56.04%        56.70%           56.35%
=============================  ============  ===============  ==============

Its last lines::

    PASS  slack        36 of 36 items passed, 396 s
    PASS  ir           2 of 2 items passed, 1598 s
    PASS  drc          3 of 3 items passed, 1644 s
    OPEN  bench        15 of 16 items passed, 1243 s
    ERROR coverage     1 of 2 items passed, 1258 s
    ERROR mutants      0 of 1 items passed, 1561 s
    FAIL  gatesim      22 of 24 items passed, 1610 s
    SIGNOFF FAIL nosing_exu_fast (not signed off): 24 passed; failed: coverage,
    mutants, gatesim; open: bench

Every check of the layout passes: slack in both modes at every corner, the
port budgets, equivalence, crossings, IR drop, DRC, LVS, goals (load to
address 2, and 3 with EARLY_DIS set). The bench fails one check of its own
in the hazards run::

    BENCH FAIL cycle 12246: group 0: CORE_CTRL writes reached the fire cycle
    5 and 5 times and the commit cycle 1 and 0 times (set, cleared), each
    needs one

The hazards run places each CORE_CTRL write by the bench's own AHB timing
against core_clk, and at 1.111 ns none of the writes that clear EARLY_DIS
lands in the commit cycle. The metal-only revision's RTL fails the same
check at 1.111 ns and passes it at 1.176 ns, and the lockstep simulation
shows the grade's outputs equal to the metal-only revision's in every cycle
of the run, so the check depends on the bench and its period, not on the
grade. Every load-to-address check of the sweep passes. Because the bench is
locked, the failing run is listed in signoff/pending, and so are the items
that need every run to pass: gate-level simulation of the hazards run on
both netlists, coverage and mutants. fast-signoff-2 ran the whole configuration again on the same layout with
those rows in place, and its figures are the ones in ``runs/signoff.csv``::

    SIGNOFF OPEN nosing_exu_fast-grade (not signed off): 24 passed; open: bench,
    coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The configuration's variant bench850
runs the bench, coverage and mutants on the grade's RTL with the bench at
1.176 ns (fast-bench850-1, ``make fast-bench-850``). There every run of the
bench passes, coverage is 99.01% of lines and 98.23% of branches, and 29 of
30 mutants and 20 of 20 control mutants are caught, as in metal-signoff-1.
The survivor is mutant 21 in the MAU's accumulator index, which the
specification's section 13.1 argues for the base.

4 Released revisions
====================

The per-build point lists, the copied pins, the stage settings and the
views' constraint folder change flow scripts that the released revisions
run. released-rebuild-1 rebuilt the base, the ECO and the metal-only
revision in the project's build folder after these changes, and every
netlist, DEF, GDS and abstract came out byte for byte as before (MD5 of 13
files, among them build/flow/6_final.gds ``de422306f3eb714ac8f013b1b17cc97c``
and build/metal/flow/6_final.gds ``ad3e084ab706382ed6c6eb35398ea5cd``). The
ECO's patch was computed again on the way, and came out the same.
make-signoff-4, from a clean checkout of 71cd6af, rebuilt the same 13 files
byte for byte again, and the grade's netlist, DEF, GDS and abstract the same
as fast-1 (run record Release 1.3).

5 Landing sweep at any period
=============================

The sweep check that failed in section 3 counts the writes whose new
value of EARLY_DIS reaches the fire cycle and the commit cycle. The
released testbench posts each write a fixed number of core cycles before
the fire cycle and starts each of its three sweeps one core cycle later.
At 1.111 ns nine core cycles last 9.999 ns against four hclk cycles of
10 ns, so hclk edges fall at only four places in the core cycle, and the
cycles that the sweep happens to start from left group 0's clearing
writes out of the commit cycle.

The grade's patch now carries hunks of tb/nosing_exu_tb.sv that replace
that schedule (specification, section 15.7). Each sweep ends the write's
data phase in a chosen cycle after its post cycle, the cycles are those
that any phase of the two measured periods can reach, and the fire cycle
and the post time follow. The hazards run alone on the grade's RTL,
fast-landing-1 (``make fast-landing``), gave::

    1.000 ns pass: group 0 fire 3 3 commit 3 3; group 1 fire 3 3 commit 3 3;
    1.060 ns pass: group 0 fire 3 3 commit 3 3; group 1 fire 3 3 commit 3 3;
    1.111 ns pass: group 0 fire 3 3 commit 3 3; group 1 fire 3 3 commit 3 3;
    1.176 ns pass: group 0 fire 3 3 commit 3 3; group 1 fire 3 3 commit 3 3;
    1.250 ns pass: group 0 fire 3 3 commit 3 3; group 1 fire 3 3 commit 3 3;

with the counts in the order fire set, fire cleared, commit set, commit
cleared, against 5, 5, 1 and 0 for group 0 with the released schedule at
1.111 ns. No figure of the schedule was set from these runs: the guard of
0.1 ns and the three sweeps at least were chosen before them.

``make fast-landing-fault`` puts a fault into a copy of the grade's RTL:
group 0's base pick loses its candidate in the cycle in which the
synchronized EARLY_DIS falls, which only a clearing write landing in the
commit cycle meets. Under the released schedule at 1.111 ns the hazards
run fails only the sweep's own check, exactly as on the unfaulted RTL, so
the fault is unseen::

    BENCH FAIL cycle 12246: group 0: CORE_CTRL writes reached the fire cycle
    5 and 5 times and the commit cycle 1 and 0 times (set, cleared), each
    needs one

Under the grade's schedule it fails on the dropped pick::

    BENCH FAIL cycle 11042: port 0: unexpected request kind 1 tag 02 addr be57ef1ed7d34a1f ...
    BENCH FAIL cycle 11050: group 0 EARLY_DIS cleared, written from 6 cycles
    before the fire cycle: store requested in cycle 11041 with address ...

A first copy of the fault in both groups was seen by the released schedule
too, in group 1, whose sweep did meet the commit cycle, so the fault was
narrowed to group 0. The released schedule cannot pass the hazards run at
1.111 ns on any RTL, so the fault passes every check there but the sweep's
own.

The lockstep simulation against the metal-only RTL runs the grade's
testbench, and no longer lets any bench check fail. All six runs pass with
0 mismatches (hazards 14,142 core cycles) and both faulted copies are still
refused.

6 Synchronizers
===============

``make sync-report`` (flow/sync_report.tcl) gives the distance between
each synchronizer's stages and the setup slack from the first to the
second stage at SS with routed parasitics, OCV and uncertainty. sync-1
read fast-2 and the released layouts, and sync-2 fast-3 and the released
layouts. In fast-1 the placer had left the stages of thread enable 5
129 um apart and those of the core reset 101 um apart.

fast-2 joined each first stage to its second after the timing-driven
placement and fixed the pair. Every pair then stood within 0.92 um, but
the least time to resolve fell to 553.1 ps, on error acknowledge 1::

    error acknowledge 1  core_clk 0.38 0.54 1111  91.6 379.1 51.9 -49.4 49.1  553.1

Its first stage had kept the scan successor of its old place, and the long
scan wire on its output took two repair inverters that also lay on the
path to the second stage. Thread enable 5 lost 288 ps to a slew buffer the
same way. fast-3 joins the pairs right after the first placement and the
spare islands, before the chains are stitched, so each first stage scans
into a near flop. Table 6 gives the result.

=========================  ===========  ===========  ===========
Figure                     fast-2       fast-3       metal-4
=========================  ===========  ===========  ===========
Stages furthest apart      0.92 um      0.54 um      132.7 um
Least time to resolve      553.1 ps     896.7 ps     712.5 ps
Setup, flow's timing       +34.1 ps     +30.4 ps     not read
Hold at FF, flow's timing  +6.8 ps      +4.8 ps      not read
Cells, routed              57,836       57,185       59,289
Utilization, routed        56.44%       56.20%       56.70%
=========================  ===========  ===========  ===========

The released revisions are recorded as they stand (Nosing-EXU Integration
Notes, section 12).

7 Sign-off of fast-3
====================

fast-signoff-3 ran the whole configuration on fast-3 with the grade's
testbench at 1.111 ns, and with no pending row of the grade::

    PASS  bench        16 of 16 items passed, 496 s
    PASS  slack        36 of 36 items passed, 583 s
    PASS  coverage     3 of 3 items passed, 699 s
    PASS  gatesim      24 of 24 items passed, 1406 s
    PASS  drc          3 of 3 items passed, 1470 s
    PASS  ir           2 of 2 items passed, 1518 s
    PASS  mutants      2 of 2 items passed, 1540 s
    SIGNOFF PASS nosing_exu_fast-grade: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Table 7 sets it against fast-signoff-1 on fast-1 (``excerpts/fast_signoff_3.txt``).

=============================  ==============  ==============
Figure                         fast-signoff-1  fast-signoff-3
=============================  ==============  ==============
Setup at SS, func              +35.9 ps        +42.0 ps
Setup at SS, shift             +653.5 ps       +807.8 ps
Hold at FF and SS              +4.6, +14.5 ps  +6.1, +20.5 ps
IR drop                        2.87%           2.86% (20.0 mV)
Power (workload)               141.6 mW        141.6 mW
Routed cells                   57,610          57,185
Bench, gate-level simulation   open            pass
Coverage, lines and branches   not measured    99.01%, 98.23%
Mutants                        not drawn       29 of 30, 20 of 20
=============================  ==============  ==============

The worst setup path at SS is now from the MAU's accumulator kind to a
scratchpad's write data, and the worst hold path at FF a scan shift path
in the fetch buffer, both away from the synchronizers. The shift mode's
worst setup path is, as in fast-1, a thread enable register into its
synchronizer's first stage, and it gained 154 ps as the first stages
moved. Its own checks, the drop-in check and the final netlist's proof
passed on fast-3 (``make fast-checks fast-equivalence``), with the placed
utilization at 54.57% against the band top of 55.41%.

8 Not done or not checked
=========================

- The drop-in check (``make check-dropin``) compares the abstracts. The
  macro positions and the spare grid were not moved, so the grid's move
  with the macros was not exercised.
- Power and IR drop were read from the sign-off runs only; the TT and FF
  views carry no power figure.
- Hold at FF is +6.1 ps in fast-signoff-3.
- fast-2 was not signed off; its synchronizer figures come from sync-1
  alone.
