.. ============================================================================
.. release_1_5.rst: five configurations signed off from one checkout
.. ============================================================================

##############
Release 1.5
##############

Runs make-signoff-6 and make-signoff-7 of ``runs.csv``.

Release 1.5 adds the low-power revision (Nosing-EXU Specification,
section 16; ``runs/low_power.rst``) to the base, the ECO revision, the
metal-only revision and the 900 MHz grade of release 1.4.

1 The release run
=================

make-signoff-7 ran ``make signoff RELEASE=1`` in a fresh clone of commit
3112c56 beside the project's other files, with an empty build folder and
an empty HOME. It built the base, the ECO revision, the metal-only
revision, the grade and the low-power revision from their sources and ran
the five sign-off configurations with the release bars: the base and the
ECO revision side by side while the later layouts built, then the
metal-only revision, the grade and the low-power revision one at a time.
It took 200 minutes and ended with make's status 0.

The first attempt, make-signoff-6 on commit 7dba130, ran the grade and the
low-power revision side by side. The machine ran out of memory while both
ran, and the kernel killed the low-power run's detailed-route tile job of
its routing check (``openroad exited with -9``), so the low-power
configuration gave::

    SIGNOFF FAIL nosing_exu_lp-release (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check of that run passed, the low-power revision's 28 other
checks among them, with the figures of lp-signoff-1 to the last digit, and
the base, ECO, metal-only and grade configurations gave SIGNOFF PASS.
Commit 3112c56 changes only the order of ``make signoff``, so that no two
of the last three runs overlap.

2 Rebuilt files
===============

The released files were compared with a rebuild of commit b01b583, the
record of release 1.4, made in a clone of its own (run ref-1.4 of ``runs.csv``), whose
final GDS of the base, the metal-only revision and the grade have the MD5
sums that the record of release 1.4 gives. Of 24 files (the synthesized
netlists; the base's and the grade's placed netlist and DEF; the final
netlist, DEF and GDS; and the abstract of each of the four released
configurations), all 24 came out byte for byte the same in make-signoff-6
and again in make-signoff-7, among them:

==================================  ==================================
File                                MD5
==================================  ==================================
build/flow/6_final.gds              ``de422306f3eb714ac8f013b1b17cc97c``
build/metal/flow/6_final.gds        ``ad3e084ab706382ed6c6eb35398ea5cd``
build/fast/flow/6_final.gds         ``2dc83956983d5ddb0f7e4b91a789e97e``
==================================  ==================================

The grade thus rebuilt as fast-3. The low-power revision's synthesized
netlist, final netlist, DEF, GDS and abstract came out the same in both
release runs (final GDS ``e6188df78d626d0e5d13014cda388258``), and its sign-off figures
equal those of lp-signoff-1 on lp-1. The MD5 sums of lp-1's own files
were not kept, so the release's layout is compared with lp-1 through those
figures alone.

3 Verdicts
==========

Every run's lock check compared the project with its lock and passed. The
release runs of make-signoff-7 gave::

    SIGNOFF PASS nosing_exu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nosing_exu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nosing_exu_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nosing_exu_fast-grade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nosing_exu_lp-release: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each record lay within 2% of ``runs/signoff.csv``. Table 1 gives the main
figures (``excerpts/release_1_5_base.txt``, ``_eco.txt``, ``_metal.txt``,
``_fast.txt``, ``_lp.txt``).

=========================  ==========  ==========  ==========  ==========  ==========
Figure                     Base        ECO         Metal-only  Grade       Low-power
=========================  ==========  ==========  ==========  ==========  ==========
Period                     1.176 ns    1.176 ns    1.176 ns    1.111 ns    1.176 ns
Setup at SS                +35.4 ps    +18.1 ps    +18.1 ps    +42.0 ps    +37.3 ps
Hold at FF                 +5.6 ps     +5.5 ps     +5.5 ps     +6.1 ps     +0.8 ps
IR drop                    2.76%       2.76%       2.76%       2.86%       1.38%
Power (workload, TT)       135.8 mW    136.3 mW    136.2 mW    141.6 mW    71.7 mW
Lines and branches         98.97%,     99.01%,     99.01%,     99.01%,     99.02%,
                           98.23%      98.23%      98.23%      98.23%      98.24%
Mutants caught             29 of 30    29 of 30    29 of 30    29 of 30    28 of 30
=========================  ==========  ==========  ==========  ==========  ==========

The proofs, own checks and views of the three 850 MHz revisions passed, the
Liberty check with its refusal cases included. The grade's RTL proofs and
their refusal case, the final netlist's proof, its own checks with the
drop-in check and its refusal of a moved pin, the lockstep simulation and
its two refusal cases, and its views passed. The landing sweep gave the
counts of fast-landing-1 again::

    1.000 ns pass: group 0 fire 3 3 commit 3 3; group 1 fire 3 3 commit 3 3;
    1.060 ns pass: group 0 fire 3 3 commit 3 3; group 1 fire 3 3 commit 3 3;
    1.111 ns pass: group 0 fire 3 3 commit 3 3; group 1 fire 3 3 commit 3 3;
    1.176 ns pass: group 0 fire 3 3 commit 3 3; group 1 fire 3 3 commit 3 3;
    1.250 ns pass: group 0 fire 3 3 commit 3 3; group 1 fire 3 3 commit 3 3;
    under the metal-only revision's sweep the faulted copy fails only the sweep's own check
    the grade's sweep refuses the faulted copy, as it must

The low-power revision's three RTL proofs with the gates taken as
transparent passed, and the proof refused its faulted copy. Its final
netlist's proof, its own checks (floorplan and scan targets, M7
reservation, abstract, the drop-in check against the base's abstract and
its refusal of a moved pin, scan shift through every chain with its
refusal case, four-state reset with its refusal cases, and the
synchronizer table with 27 synchronizers, least time to resolve 937.5 ps
and stages at most 0.70 um apart) and its views with the Liberty check
passed. The gate faults and the lockstep gave the counts of
Table 55 of the specification again::

    early_store_read: refused by 7 of 12 bench runs
    unused_read: refused by 8 of 12 bench runs
    write_miss: refused by 12 of 12 bench runs
    lockstep: PASS (33 outputs, 6 runs)
    refused early_store_read in 3 of 6 runs
    refused write_miss in 6 of 6 runs
    not seen unused_read, as expected: 0 mismatches in 6 runs, gate check fired in 6; no output uses the data of the missed reads

(The gate fault lines are shortened from the run's lists of the runs that
refused and passed each copy.)

.. image:: pictures/lp_routed.png
   :alt: Routed layout of the low-power revision, lp-1

.. image:: pictures/lp_congestion.png
   :alt: Routing congestion of the low-power revision, lp-1

The pictures are those of lp-1, drawn by its layout run.

4 Landing test
==============

``make test`` through ``.ci/run`` gave 28 passed and 0 failed in 1,145 s
(19 minutes; 1,148 s for the whole of ``.ci/run``) on a clean clone of
commit 7dba130 with an empty HOME, in three lanes side by side: the base,
the ECO, metal-only and grade configurations, and the low-power
revision's bench, proofs with the gates taken as transparent, lockstep
with its refusal case, placement and early sign-off. On a clean clone of
commit 4e927f2, which holds the release run's commit 3112c56, it gave 28
passed and 0 failed in 806 s (13 minutes) with the machine otherwise idle.
