.. ===========================================================================
.. second_review_fixes.rst: late credits, slot hold and the frozen outline
.. ===========================================================================

Fixes from the second review, placed, routed and signed off
===========================================================

A second review of the plan gave five cases (Nosing-EXU Design Review, Table
2). Each was first shown on the signed-off base, with its RTL unchanged, by a
bench case written from the specification. Two failed there:

* reset_core, with a front end that leaves reset at edge 16 of the release,
  the latest the interface allows, lost every credit at both resets::

    BENCH FAIL cycle 32: threads 0 1 2 3 4 5 6 7 hold 0 0 0 0 0 0 0 0 of their
    2 credits in cycle 32, after the grant cycles; 16 credits shown in cycles
    17 to 18, while the front end was in reset through edge 16, were lost

* slot_hold starved the integer op of the fourth thread behind a full-rate
  FP add stream in both groups::

    BENCH FAIL cycle 397: group 0: integer op of thread 0 arrived in cycle 197
    and was not picked in 200 cycles of FP adds; it must be picked by cycle 206

The load-order phase of hazards, with loads of one thread returned newest
first, passed on the base, since the pick already keeps each outstanding
load's front-end tag. The other runs failed only on the new grant-timing line.

The fixes are a 4-bit wait counter per group in front of the first credit
grant (CREDIT_WAIT = 14 cycles) and the slot hold in the pick: a 5-bit
register per group, set by each latency class that had an op held only by
its completion slot, which holds back longer ops, loads and MAU ops in the
next cycle. On the new RTL all 12 runs pass, the integer op is picked 5 cycles
after it arrives (bound 9), and loads complete 7 cycles after their transfer.

Outline
-------

The first layout of the new RTL (route-5) came out on a die 0.27 um larger
each way, because the floorplan script still sized the core from the
synthesized area at 52% and the netlist had grown by 949 cells (46,824
against 45,875). The outline was frozen with the RTL, so the script now keeps
the core of 172.314 x 132.570 um and only prints its estimate (172.584 x
132.840 um). The starting utilization is then 52.2%, and the placement 53.80%,
inside the floorplan check's band of 51 to 54%. The layout of route-6 is
rebuilt byte for byte by a second run from the same commit.

==========================  ===========  ===========
Figure                      route-5      route-6
==========================  ===========  ===========
Die, um                     174.744 x    174.474 x
                            135.000      134.730
Placed cells                51,829       51,990
Setup WNS at placement, SS  +11.6 ps     +40.8 ps
Cells after routing         55,256       55,447
Setup WNS, SS, flow         +31.6 ps     +32.1 ps
Hold WNS, FF, flow          +7.3 ps      +6.0 ps
Router violations           0            0
==========================  ===========  ===========

At the placement of route-6 the worst path into the pick's read addresses
starts at the new hold register, with +160.8 ps, and the wake-up select keeps
+186.0 ps (the read addresses had +187.3 ps at place-8). The worst placed path is
an fe0_op input into the pick's pending registers (+40.8 ps), and the worst
routed path in the flow's own timing is the ALU bypass loop of pipeline 0
(+32.1 ps).

Sign-off
--------

The layout of route-6 was signed off with ``signoff run
signoff/nosing_exu.toml -j 8 --record`` (signoff 1.6d, 26 minutes), with
``signoff/pending`` empty::

    PASS  bench        16 of 16 items passed, 611 s
    PASS  slack        36 of 36 items passed, 332 s
    PASS  drc          3 of 3 items passed, 1392 s
    PASS  ir           2 of 2 items passed, 1398 s
    PASS  clocks       16 of 16 items passed, 1527 s
    PASS  mutants      2 of 2 items passed, 1532 s
    SIGNOFF PASS nosing_exu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Three control mutants survived signoff-3. The mau run then gained a phase
that puts a one-word MAU op's completion claim and a load's claim into one
cycle over six patterns of booked slots, which catches mutant 106 of the pick,
and the interface's MAU durations were corrected to those measured at the
ports. The two survivors left cannot be reached by a legal op at 27 columns
(Nosing-EXU Specification, section 13.1). A second whole run on the same
layout with that bench (signoff-4, 31 minutes) gave SIGNOFF PASS with the same
figures and mutants 29 of 30 and 19 of 20. ``runs/excerpts/signoff_second_review.txt``
keeps its verdict lines, and it rewrote ``runs/signoff.csv``. The project's own checks passed on the same
layout: the floorplan and scan targets on its placement, no signal shape on a
reserved M7 track (19,037 segments and landings), the LEF abstract with all
909 reserved tracks free and all 1,817 owned tracks obstructed, a 256-bit scan
shift through the 12 chains of the final netlist, and the four-state reset run.

=============================  ==================  ==================
Figure                         signoff-2           signoff-3
=============================  ==================  ==================
Synthesized cells              45,875              46,824
Placed cells                   54,935              55,447
Utilization                    55.2 %              55.2 %
Setup slack, func, SS          +45.4 ps            +39.8 ps
Hold slack, func, SS           +20.3 ps            +12.8 ps
Hold slack, func, FF           +4.2 ps             +5.2 ps
Setup slack, shift, SS         +972.9 ps           +751.6 ps
Clock skew                     17.6 ps             27.0 ps
Port skew                      8.4 ps              12.7 ps
Clock slew at TT               32.6 ps             34.1 ps
Clock latency at SS            317.0 ps            325.8 ps
Static IR drop                 2.76 % (19.3 mV)    2.76 % (19.3 mV)
Power at TT, workload          135.7 mW            135.7 mW
DRC markers beyond stock       0                   0
Lines and branches covered     98.96 %, 98.20 %    98.97 %, 98.23 %
Mutants caught                 29/30, 19/20        29/30, 18/20, then 19/20 in signoff-4
=============================  ==================  ==================

The worst setup path at SS is now the ALU bypass loop of pipeline 0
(e_sub_q to opb_q), and the worst hold path at FF a scan input into the
register block's read-data flops in func mode (+5.2 ps), which is still thin.
Power and IR drop rest on the macro's Liberty and the 2 mW per macro of the
limits, and paths through the macros on their typical-only view, so those
figures are estimates. The DRC deck ran on 51 of the die's 252 windows.
