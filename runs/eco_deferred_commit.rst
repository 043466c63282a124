.. ============================================================================
.. eco_deferred_commit.rst: the ECO's early pick committed a cycle late
.. ============================================================================

##################################
ECO with a deferred commit
##################################

Runs route-8 to route-10, signoff-6 to signoff-8, patch-1 to patch-8, eco-4
to eco-7 and eco-signoff-5 of ``runs.csv``, against eco-3 and eco-signoff-2
of the first ECO revision (run record The ECO revision).

1 Structure
===========

The first ECO revision joined the load-return port to the pick's candidate
and issue as OR terms and missed setup at SS by 171.5 ps (eco-signoff-2). In
this revision the early op enters the R stage in the cycle of the transfer,
and its pick state is committed a cycle later from a register (Nosing-EXU
Specification, section 12.2). The port reaches only the commit register, the
R stage's valid, its fields and the B-side read.

The testbench settled two rules that the plan did not give. A return in the
commit cycle may start a second early op, or two loads returned back to back
leave the second store at four cycles instead of two. And an early store
takes its completion slot one nearer than its latency, where a load's write
could claim the same slot in the commit cycle. The first fix made the claims
skip that slot, which changed the scoreboard's clear and the completion
schedule throughout (patch-1). Now a store is eligible only while the group's
MAU op is not ending, and a return taken beside an eligible store while the
next slot is taken claims its write a cycle later. The assertion
commit_slot_free checks it in every run.

2 Base points
=============

A patch changes only the logic behind nets that both netlists keep by name.
Synthesis had built the readers of the pick's candidate and issue from their
sources, so a change to the candidate changed 1,402 register inputs in the
first revision. The base now keeps its pick's own candidate and issue
(pick_cand, pick_issue) apart from the R stage's copy (pick_thread,
issue_valid), keeps both outcomes of the candidate and the slots of its issue
(issue_slot), and keeps the pick module's borders. Without the borders the
candidate's readers moved out of the module, and the name was lost. The
base's function is unchanged. Table 1 gives the three layouts of the base
since route-7; each was built from a clean build folder.

=====================  =====================  =====================  =====================  =====================
Figure                 route-7, signoff-5     route-8, signoff-6     route-9, signoff-7     route-10, signoff-8
=====================  =====================  =====================  =====================  =====================
ECO points added                              pick_cand, pick_issue  issue_slot
synthesized cells      47,139                 48,316                 48,389                 48,389
placed cells           57,444                 58,004                 57,445                 57,349
setup at SS            +48.6 ps               +32.7 ps               +29.7 ps               +42.7 ps
hold at FF             +6.7 ps                +5.9 ps                +5.2 ps                +6.3 ps
verdict                SIGNOFF PASS           SIGNOFF PASS           SIGNOFF FAIL           SIGNOFF PASS
=====================  =====================  =====================  =====================  =====================

signoff-7 failed one item, the crossings::

    fail synchroniser/u_ahb_regs.stored_thread_enable*: ... stage 1 of 2
    (u_ahb_regs.u_thread_enable_sync.stage1[0]) must feed one flip-flop of its
    own clock and nothing else, and feeds scan_out[5], ...

The scan stitch keeps a synchronizer's first stage from the end of a chain,
but matched its name with the brackets escaped, as the database keeps it,
and missed it; the new placement had put that stage last. The floorplan
check had the same fault and passed the layout. Both now take the brackets
off. The check's bad case now ends a chain on a first stage, and the check as
it was passes that copy. route-10 is the base with that fix.

The mutation runs of signoff-6 left a new survivor, 93, which flips the
shared units' priority bit in cycles without a tie. The workload run now
streams FP adds from both groups and checks every tie against the bit, and
signoff-7 and signoff-8 catch it (29 of 30, control 20 of 20).

3 Patch
=======

Table 2 gives the patch of each trial, made by ``scripts/eco_patch.py``
against the synthesized base (patch-2 to patch-8) or the routed base
(patch-1, eco-5, eco-7). Inputs are the register, clock-gate, macro and port
inputs that take new logic.

=========  ================================================  ======  =====
Trial      Change                                            Inputs  Gates
=========  ================================================  ======  =====
patch-1    pick_cand and pick_issue kept; the claims skip    1,147   6,851
           the commit's slot
patch-2    load and MAU claims and issue_slot kept           413     3,661
patch-3    the base judged with the ECO's values on its      413     3,879
           kept nets
patch-4    the return's claim deferred, the claims as in     75      2,713
           the base and not kept
patch-5    base nets behind changed kept nets reused, with   75      2,589
           a loop check
patch-6    the base's selects kept whole in the ECO RTL;     75      1,898
           register cells paired by name
patch-7    rare nets proposed to the solver                  75      1,649
patch-8    the base's own logic of each input tried first    75      1,502
eco-5      eligibility and early selects kept as nets        75      806
eco-7      the same on route-10                              75      799
=========  ================================================  ======  =====

Random values seldom set the pick's candidate (2 ones in 65,536 vectors), so
the signatures could not pair the ECO's copy of a base select with the
base's own, and the script copied each select back to the registers. It now
lets the solver try a few base nets for such a net, the base's own logic of
the input or kept net being rebuilt first. Table 3 gives the 806 gates of
eco-5 by what they feed, each counted once, in the first group that it feeds.

=======================================================  =====
Group                                                    Gates
=======================================================  =====
R fields, B-side read, R valid, gate, fire, eligibility  431
completion schedule and the load's claims                173
operand A select (64 bits a group)                       138
cross-group decision and MAU arbitration                 54
the commit's join into pick_cand and pick_issue          10
=======================================================  =====

The eligibility is new logic of the fire cycle, from the thread buffers'
heads, the scoreboard state and the schedule (the veto), and the schedule's
share is the path of a store's slot one nearer, which the base never writes.
The plan's estimate of about 150 cells counted the compare and the bypass
alone.

4 Layout
========

eco-4 stopped when a chain of new gates with no placed base cell beside it
found no place, and placement now repeats until every new gate has one.
eco-6 stopped when two new flops chose the same scan neighbour, and a flop
that a new flop already precedes is now passed by. eco-5 and eco-7 placed
the patch with every base cell locked, repaired the new logic, and sized
base cells only on failing paths through the patch:

    eco-5: setup worst slack after placement: -354.2 ps
           0 cells on failing paths through the patch may be sized
           setup worst slack after repair of the new logic: 7.3 ps
    eco-7: setup worst slack after placement: -459.7 ps
           28 cells on failing paths through the patch may be sized
           setup worst slack after repair of the new logic: 2.7 ps

================  ====================  ====================  ====================
Frozen figure     eco-3                 eco-5                 eco-7
================  ====================  ====================  ====================
base              route-7               route-9               route-10
cells added       3,460                 1,395                 1,431
new flops         4                     4                     4
cells moved       162                   6                     3
cells resized     5,226                 0                     11
cells removed     0                     0                     0
nets rerouted     16,934                2,747                 2,802
router errors     0                     0                     0
================  ====================  ====================  ====================

``make eco-paths`` times the worst path at SS of each group on the routed
layouts of route-10 and eco-7 with extracted parasitics; these are the
layout tool's figures:

==========================================  ====================  ====================
Worst path                                  route-10              eco-7
==========================================  ====================  ====================
from lsu0_load_valid                        +77.3 ps              +51.9 ps
from lsu0_load_tag                          +74.8 ps              +41.7 ps
from lsu1_load_valid                        +88.0 ps              +74.5 ps
from lsu1_load_tag                          +77.4 ps              +26.8 ps
through pick_cand, group 0                  +124.8 ps             +14.6 ps
through pick_issue, group 0                 +100.6 ps             +14.7 ps
through pick_cand, group 1                  +130.6 ps             +32.6 ps
through pick_issue, group 1                 +102.0 ps             +23.5 ps
through pick_thread (R fields)              +179.5 ps             +41.4 ps
whole design                                +42.1 ps              +14.6 ps
==========================================  ====================  ====================

The base's pick paths lose about 100 ps, not the 10 ps that the plan
estimated. The commit joins the candidate and the issue ahead of their whole
fan-out, and the repair sized the new drivers only as far as the new paths
needed. Both proofs of eco-7 pass::

    Verdict: EQUIVALENT (exit 0): ... mode replace ...
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...

5 Sign-off
==========

eco-signoff-5 is the whole sign-off of eco-7, at -j 6 beside signoff-8.
The table below sets it against eco-signoff-2, the sign-off of the first
revision::

    PASS  frozen       9 of 9 items passed, 491 s
    PASS  slack        36 of 36 items passed, 743 s
    PASS  mutants      2 of 2 items passed, 2669 s
            note: survivor 19 (all): .../exu_pick.sv:687: bit 2 of '{3{early_thread[t]}} & sel2_sleep[t]' stuck at 0 ...
            note: survivor 21 (all): .../exu_mau.sv:544: u_mau.acc_j[3] stuck at 1 in 'acc_j + 4'd1' ...
    SIGNOFF PASS nosing_exu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================  ==========================  ==========================
Figure                     eco-signoff-2 (eco-3)       eco-signoff-5 (eco-7)
=========================  ==========================  ==========================
synthesized cells          47,557                      48,818
placed cells               60,904                      58,780
cells moved, resized       162, 5,226                  3, 11
nets routed again          16,934                      2,802
setup at SS                -171.5 ps                   +23.8 ps
hold at FF                 +6.9 ps                     +6.3 ps
static IR drop             2.76%                       2.76%
power at TT (estimate)     136.7 mW                    136.1 mW
load to address            2 cycles                    2 cycles
coverage, lines            98.99%                      99.01%
mutants caught             29 of 30, 19 of 20          28 of 30, 20 of 20
verdict                    SIGNOFF FAIL (slack)        SIGNOFF PASS
=========================  ==========================  ==========================

The worst setup path at SS runs from load_wants_q of group 1 to the
completion schedule of group 0 through the pick's issue; no port path is
among the worst. Survivor 21 is the base's MAU read-ahead mutant
(specification, section 13.1). Survivor 19 drops the write-port bypass of an
early store's data: no case of the ECO's testbench had an early store whose
data register the write port wrote in the cycle before. The project's own
checks pass on eco-7: the M7 reservation, the abstract, the frozen macros
and grid, the scan shift through all 12 chains (910 to 912 flops) and the
four-state reset run on the patched RTL.
