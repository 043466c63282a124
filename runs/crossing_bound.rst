.. ============================================================================
.. crossing_bound.rst: the 850 MHz crossing bound below the period
.. ============================================================================

###################################
Crossing bound of the 850 MHz parts
###################################

Runs bound-build-1, signoff-10, eco-signoff-8, metal-signoff-2,
lp-signoff-2, crossing-1 and bound-release-1 of ``runs.csv``.

1 Cause
=======

The 850 MHz constraints bounded every crossing wire between hclk and
core_clk, and the path from core_rst_n, to 1,176 ps without clock latency,
the whole core_clk period. The Nosing-EXU Interface promises that THREAD_EN
and EARLY_DIS reach the pick at the second core_clk edge after the write's
data phase, or at the third where the first stage resolves late
(sections 5.6 and 5.8). A wire of 1,150 ps met the bound, yet a bit
launched 10 ps before a core_clk edge then reached the first stage after
the 56 ps setup of the next edge (1,150 + 56 > 1,176) and was taken one
edge later still, at the fourth. Every sign-off record of the base, ECO,
metal-only and low-power configurations gave ``max_delays_ns 1.176``, so no
tighter bound had been checked on those layouts.

The constraints now set one variable, sync_bound, as the grade's do: the
period less the largest setup of a first stage at SS (56 ps, SDFHx1) and a
15 ps margin, 1,176 - 56 - 15 = 1,105 ps (Nosing-EXU Specification,
section 8). The hand-off templates carry the same variable.

2 Layouts built again (bound-build-1)
=====================================

Synthesis reads the functional constraints, and with the 1,105 ps bound it
gave another netlist: 48,548 cells in its estimate against 48,407, with one
exu_sync instance given cells of its own. The layouts built from it moved
835 of the base's 902 pins, since the pins are placed from the netlist, and
the grade's and the low-power revision's pins, copied from the base, moved
with them. Table 1 gives the flow's figures of the rebuilt base against
route-11.

===========================  ============  =================
Figure                       route-11      bound-build-1
===========================  ============  =================
Synthesized cells            48,389        48,528
Routed cells                 57,561        58,253
Utilization                  56.04%        56.33%
Setup at SS (flow)           +29.1 ps      +33.6 ps
Hold at FF (flow)            +6.5 ps       +4.8 ps
Pins moved                   --            835 of 902
===========================  ============  =================

Sign-off of the rebuilt base and ECO revision with the release bars passed
every check but the record, which failed as it must after such a change::

    FAIL  record       21 of 23 items passed, 0 s
            fail max_delays_ns: 1.105, recorded as 1.176 (within 0.0235)
            fail wire_length_um: 4.9752e+05, recorded as 4.8478e+05 (within 9.7e+03)
    SIGNOFF FAIL nosing_exu (not signed off): 28 passed; failed: record; ...

That base is not the frozen one. The ECO revision is a script on the
routed base, the metal-only revision changes only the wiring of the ECO
revision's layers, and the abstract that release 1.5 handed off no longer
matched the pins. The run was dropped.

3 Fix
=====

The four 850 MHz layouts are frozen, so their synthesis and layout read
constraints/frozen, the functional constraints they were built with
(bounds at 1,176 ps), and their stamps name those files. Sign-off, the
hand-off views, the synchronizer report and the crossing report read the
project's constraints with sync_bound at 1,105 ps. Rebuilt from a clean
build folder, the layouts equal the released databases byte for byte, as
Table 2 gives.

==============================  ==================================
Final GDS                       MD5 (equal to release 1.5)
==============================  ==================================
build/flow/6_final.gds          ``de422306f3eb714ac8f013b1b17cc97c``
build/metal/flow/6_final.gds    ``ad3e084ab706382ed6c6eb35398ea5cd``
build/lp/flow/6_final.gds       ``e6188df78d626d0e5d13014cda388258``
build/fast/flow/6_final.gds     ``2dc83956983d5ddb0f7e4b91a789e97e``
==============================  ==================================

The ECO revision's GDS has no recorded sum; the metal-only revision is
built from it and matches.

4 Sign-off with the 1,105 ps bound
==================================

Each configuration ran its whole sign-off with ``--record`` through its make
target (``make signoff-base`` and the others with
``SIGNOFF_RELEASE=--record``), with its proofs, own checks and views. Every
lock check passed. The verdicts::

    SIGNOFF PASS nosing_exu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nosing_exu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nosing_exu_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nosing_exu_lp-release: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In each run the crossings check listed every crossing with its scheme,
the constrained check found every path between clocks timed or bounded,
and the exceptions check found a reason for each of the 8 exceptions and
a path for each. The recorded figures moved only in ``max_delays_ns``,
from 1.176 to 1.105; every other figure equals that of signoff-9,
eco-signoff-7, metal-signoff-1 and lp-signoff-1. Excerpts are in
``runs/excerpts/bound_signoff_*.txt``.

Run bound-release-1 then signed each configuration off with the release
bars (``signoff run ... --release``), one after another, so that the record
check compared every figure with the new ``runs/signoff.csv``. All four
gave SIGNOFF PASS, the base with 29 checks passed, the ECO and metal-only
revisions with 30 and the low-power revision with 29, the record among
them (``runs/excerpts/bound_release_bars.txt``).

5 Crossing paths (crossing-1)
=============================

``make crossing-report`` times every crossing and core_rst_n path of each
routed layout at SS in functional mode, with the worst path to each
endpoint, against the bound of its constraints, 1,105 ps for the four
850 MHz layouts and 1,040 ps for the grade's fast-3. Table 3 gives the longest path of each
kind in each layout, counted from its launch edge without clock latency.
No repair was needed, so no ECO or metal change was made.

===========  ===========================  ===========================  ==========  ===========
Layout       hclk to core_clk             core_clk to hclk             core_rst_n  Least slack
===========  ===========================  ===========================  ==========  ===========
route-11     223.9 ps, thread enable 6    162.3 ps, core reset state   27.4 ps     847.2 ps
eco-12       225.1 ps, thread enable 6    162.3 ps, core reset state   27.4 ps     846.0 ps
metal-4      307.8 ps, EARLY_DIS          163.0 ps, core reset state   27.4 ps     752.6 ps
lp-1         248.4 ps, thread enable 4    181.5 ps, snapshot word 40   232.3 ps    821.4 ps
fast-3       204.8 ps, thread enable 0    186.2 ps, snapshot word 221  184.5 ps    803.0 ps
===========  ===========================  ===========================  ==========  ===========

Each layout has 16 hclk-to-core_clk endpoints (17 with EARLY_DIS), 265
core_clk-to-hclk endpoints and one core_rst_n endpoint, the 282 or 283
crossing bits of sign-off, and every path meets its bound. The tables are in ``runs/excerpts/crossing_1.txt``.

In the metal-only revision the longest path is the EARLY_DIS crossing,
from the spare flop that holds the bit to the spare flop that stands for
the first stage. Both flops are spares of the fixed grid, so its length
was not set by timing. It stays well inside the bound. The report refused
the base with a 150 ps bound and with sync_bound set twice
(``make crossing-report-fails``).

6 Not run
=========

No whole ``make signoff RELEASE=1`` was run on a clean checkout with the
new bound. The build from an empty build folder and the release-bar runs
of bound-release-1 stand in for it. The grade, whose constraints and
layout did not change, was not signed off again.
