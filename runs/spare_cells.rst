.. ============================================================================
.. spare_cells.rst: spare cell islands in the base and the ECO rebuilt on it
.. ============================================================================

##################################
Spare cells in the base
##################################

Runs route-11, signoff-9, eco-8 to eco-10 and eco-signoff-6 of ``runs.csv``,
against route-10, signoff-8, eco-7 and eco-signoff-5 (run record ECO with a
deferred commit).

1 Spares
========

The base now carries 28 spare islands (Nosing-EXU Specification, section
10.9), placed right after the first global placement and fixed from then on.
Table 1 gives the spares of route-11 by kind, from its final DEF.

=====================  =====  ========  ======================================
Kind                   Cells  Area um2  Cell
=====================  =====  ========  ======================================
inverter               56     3.27      INVx2
buffer                 28     2.04      BUFx2
NAND2                  28     2.45      NAND2x1
NOR2                   28     2.45      NOR2x1
AOI22                  28     4.08      AOI22x1
OAI22                  28     4.08      OAI22x1
XOR2                   28     4.90      XOR2x1
hold delay             28     1.63      HB1xp67
scan flop              56     20.41     SDFHx1, 50 on core_clk and 6 on hclk
tie low, tie high      56     2.44      TIELOx1, TIEHIx1
total                  364    47.76     0.21% of the core
=====================  =====  ========  ======================================

The floorplan check on route-11::

    PASS utilization: 54.57 % (cells, taps, spares and macros over the core), band 51.0 to 54.71 (54.5 and 0.21 of spares)
    PASS spare_islands: 28 islands, 364 cells (47.8 um2), 6 hclk flops, each on its grid point
    PASS scan_chains: 12 chains, core_clk 11 x 914-915, hclk 1 x 348-348, one clock each, stitched as listed

The bad copy of the check moves island 05 by 20 um, and the check refuses
it with ``FAIL spare_islands: spare_05_inv_0 lies at (137.9, 73.3), off its
grid point (119.5, 73.4)``, one line for each of its cells.

Three first attempts failed in the place stage and were fixed before
route-11. The database takes no FIXED status, so the islands are FIRM, which
the DEF writes as FIXED. A spare flop's open output left the next flop of its
chain without a scan input, so each spare flop drives a net of its own. And
the first grid had 31 islands and 403 cells, more than the plan's 360, so
the islands at the east end and at the west end of the integer row went.

2 Base
======

route-11 was built from the same netlist as route-10. The equivalence job of
the placed netlist first stopped on the spare flops, which nothing reads. Its
key for unread registers needs a reset-based job, so the netlist copy now
leaves unused spares out instead, and an unused spare flop becomes a buffer
on its chain there. The job then passed. Table 2 gives the base before and
after.

=====================  =====================  =====================
Figure                 route-10, signoff-8    route-11, signoff-9
=====================  =====================  =====================
placed cells           57,349                 57,561
utilization            55.90%                 56.04%
setup at SS            +42.7 ps               +35.4 ps
hold at FF             +6.3 ps                +5.6 ps
hold at SS             +26.4 ps               +25.5 ps
IR drop                2.76%                  2.76%
power                  135.7 mW               135.8 mW
mutants                29 of 30, 20 of 20     29 of 30, 20 of 20
verdict                SIGNOFF PASS           SIGNOFF PASS
=====================  =====================  =====================

The worst setup path of route-11 in the layout's own timing runs inside the
FP adder's near path (+29.1 ps), not in the pick. signoff-9 ended::

    SIGNOFF PASS nosing_exu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 ECO revision on the new base
==============================

The patch on route-11 has 805 gates and four flops, six gates more than on
route-10. The ECO script first stopped: a hold buffer on a spare flop's scan
output lost its driver once the spares were dropped from the base's netlist.
Nets that only such a chain link feeds now run free and are never reused.
Table 3 gives the three ECO layouts.

=========================  ============  ============  ============
Figure                     eco-8         eco-9         eco-10
=========================  ============  ============  ============
repair margin at placement 0 ps          25 ps         25 ps
setup after repair         -3.8 ps       +4.5 ps       +4.5 ps
setup after routing        -11.3 ps      -16.8 ps      -16.8 ps
cells to a faster Vt                                   9
setup, layout timing       -11.3 ps      -16.8 ps      +5.9 ps
cells added                1,569         1,728         1,728
cells moved                14            22            22
cells resized              66            267           275
nets routed again          3,116         3,805         3,805
=========================  ============  ============  ============

Both misses sat on one path of group 1, from the write port's source select
through the base's operand mux and the ECO's select of operand A
(eco.g_group[1].u_ipipe._4428_, an AO32x1) into opa_q[46]. Its two routed
nets carried 8.8 and 6.9 fF, and the path lost 21 ps against its placed
estimate. The margin let repair size more of the patch but not this path,
which did not fail at placement. The post-route round of the ECO script
(section 12.3 of the specification) swaps the cells of each failing routed
path through the patch to the next faster Vt, which keeps every cell in
place and every wire as routed::

    eco: setup worst slack after routing: -16.8 ps
    eco: post-route round 1: 9 cells to a faster Vt, setup worst slack 5.9 ps

4 A point for the metal-only fix
================================

The first metal-only patch against eco-10 rebuilt 330 gates of the early
pick. Its gated eligibility had no net of the same name in the ECO
revision, because the ECO flow named every net it added eco. and the
netlist's name. Keeping early_allow in the ECO RTL as a point (eco-11)
changed the ECO's synthesis, and its layout missed setup at SS by 44.8 ps on
the pick's paths from wakeup_select_q of group 1 into the thread-buffer clock
gates of group 0, against +5.9 ps on eco-10::

    eco: setup worst slack after repair of the new logic: -68.2 ps
    eco: setup worst slack after routing: -48.9 ps
    eco: post-route round 4: 6 cells to a faster Vt, setup worst slack -44.8 ps

The kept net went out of the ECO RTL again. The ECO flow now gives a new
net that synthesis named from the RTL its own name, so the ECO revision's
kept eligibility nets (early_eligible, dont_touch in the ECO RTL) carry the
same names as in the metal-only revision's synthesis, and the metal-only
patch rebuilds only their logic.

5 ECO revision signed off again
===============================

eco-12 is eco-10 with the new names, and it came out with the same timing.
A later rebuild of it gave the DEF that eco-signoff-7 read, byte for byte.
eco-signoff-7 gave SIGNOFF PASS with every spare unused. Table 4 gives the
ECO revision before and after the spares.

=====================  =====================  =====================
Figure                 eco-7, eco-signoff-5   eco-12, eco-signoff-7
=====================  =====================  =====================
gates of the patch     799                    805
cells added            1,431                  1,728
cells moved            3                      22 (limit 575)
cells resized          11                     275
nets routed again      2,802                  3,805
setup at SS            +23.8 ps               +18.1 ps
hold at FF             +6.3 ps                +5.5 ps
hold at SS             +26.3 ps               +25.1 ps
mutants                28 of 30, 20 of 20     29 of 30, 20 of 20
verdict                SIGNOFF PASS           SIGNOFF PASS
=====================  =====================  =====================

The mutation run of eco-signoff-7 catches mutant 19 with the data of an
early store (Nosing-EXU Specification, section 13.5); the one survivor is
the base's mutant 21, which section 13.1 argues. A first whole run on eco-10
(eco-signoff-6) was stopped after its timing passed, once the ECO was to be
rebuilt for the metal-only revision.
