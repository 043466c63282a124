.. ============================================================================
.. low_power.rst: the low-power revision from synthesis to sign-off
.. ============================================================================

##########################
The low-power revision
##########################

Runs lp-synth-1, lp-1, lp-signoff-1, metal-power-random1 and
lp-power-random1 of ``runs.csv``. The revision is the metal-only
revision's function with a clock gate in front of every macro clock pin,
laid out afresh at 850 MHz (Nosing-EXU Specification, section 16).

1 Source and proofs
===================

eco/nosing_exu_lp.patch takes the 14 keep and dont_touch attributes of the
released patches off the metal-only copy, as the grade's patch does, adds
two gates to the macro wrapper and computes the read enables from
registers in the top level. Synthesis (lp-synth-1) gives 47,220 cells and
11,017.6 um2 with 98 clock gates, 36 more than the metal-only revision's
62. The synthesis estimate misses the clock by 50 ps, as the grade's
synthesis at its own period misses by 7%; placement closes it.

``make lp-rtl-equivalence`` ran three proofs, each EQUIVALENT: the
synthesized netlist against the revision's RTL, and a copy of that netlist
with the 36 gates taken out against the metal-only RTL and against the
revision's RTL with transparent gates. Proved directly against the
metal-only RTL, the gated netlist differs at exactly the 36 macro clock
pins. A copy whose u_irf_b0_b takes ren_in from its gate enable passed the
whole bench and the lockstep, and only the proof refused it::

    Verdict: NOT-EQUIVALENT (exit 1)       (u_irf_b0_b.u_macro.ren_in)

The lockstep against the metal-only RTL passed six runs, 50,716 core_clk
cycles, with 0 mismatches on 33 outputs. Of the three faulted copies of
Table 55 of the specification, the assertion in the macro wrapper refused
all three in the bench, and the lockstep refused the early-store and
missed-write copies. The unused-read copy passed the lockstep with 0
mismatches in all six runs while the assertion fired in each of them. No
output uses the data of the reads it misses, so only the assertion can
see such a fault.

2 Layout lp-1
=============

The first layout used the base's floorplan with the base's pins, the
spare grid, the grade's synchronizer pairs and a 30 ps setup margin at
placement. Each gate was sized to ICGx4 and fixed beside its pin after the
first global placement, 2.7 to 3.6 um away. Table 1 gives the flow's own
figures at each stage (SS, OCV and uncertainty in; clocks ideal at
placement).

==========  =========  ===========  ==========  ===========
Stage       Setup ps   Hold FF ps   Cells       Utilization
==========  =========  ===========  ==========  ===========
Placement   +50.2      --           53,390      54.53%
Clock tree  +27.6      +6.2         56,325      55.83%
Routed      +30.0      +5.3         57,694      56.25%
==========  =========  ===========  ==========  ===========

The worst placed path is the scratchpad's write data from the MAU's adder,
unchanged from the metal-only revision. The gate enables, as a path group
of their own (``make lp-paths``), kept +374.2 ps placed and +187.9 ps
routed. At the clock-tree step every macro pin's arrival lies within
11.7 ps of its target, and no hold buffer was needed on a macro input. The
router left 0 violations and 14 global-route cells over adjusted capacity.
The base's placement, clock tree and routing rebuilt byte for byte with
the changed place and tree steps, and so did the grade's fast-3.

.. image:: pictures/lp_routed.png
   :alt: Routed layout lp-1

.. image:: pictures/lp_congestion.png
   :alt: Routing congestion of lp-1

.. image:: pictures/lp_placed.png
   :alt: Placement of lp-1

3 Sign-off lp-signoff-1
=======================

The whole sign-off run on lp-1 passed every check (``runs/excerpts/lp_signoff_1.txt``)::

    PASS  power        4 of 4 items passed, 1404 s
    PASS  ir           2 of 2 items passed, 1565 s
    figures: ... power_mw=71.701 period_ns=1.176 setup_slack_ns=0.037343 hold_slack_ns=0.000843 ...
    SIGNOFF PASS nosing_exu_lp-release: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Table 2 compares it with the metal-only revision's sign-off.

======================  ===============  ==============
Figure                  metal-signoff-1  lp-signoff-1
======================  ===============  ==============
Setup at SS             +18.1 ps         +37.3 ps
Hold at FF              +5.5 ps          +0.8 ps
Power, workload at TT   136.2 mW         71.7 mW
Macro clock pins        82.35 mW         18.32 mW
IR drop, worst rail     2.76%            1.38%
Mutants caught          29 of 30         28 of 30
======================  ===============  ==============

Hold at FF is the thin figure. The worst path runs from scan_in[3] into
the first flop of chain 3, an input port path that the flow read at
+5.3 ps with its own port model. It passes, and it is listed as open. One
new mutant survives: the test enable of u_frf_b2_a's read gate held at 1,
which keeps that gate open and changes no output.

The release runs make-signoff-6 and make-signoff-7 rebuilt the revision
from clean checkouts, byte for byte the same in both, and make-signoff-7
signed it off again with the release bars, with the figures of
lp-signoff-1 (run record Release 1.5).

4 Power of the random run
=========================

metal-power-random1 and lp-power-random1 ran sign-off's power check alone
with the random run of seed 1 as the workload (``make metal-power-random``
and ``make lp-power-random``, each with its own output folder). The
metal-only revision drew 136.62 mW and this revision 73.71 mW. The
integration notes give both runs by part, and ``make lp-figures`` prints
every table of section 16.5 of the specification from the four runs.

5 Not run
=========

No narrower read enable was tried, so the 7.55 mW that the supersets cost
stands. The IR check was not run on the random-run power, since a
power-only run leaves it out.
