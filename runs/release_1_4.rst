.. ============================================================================
.. release_1_4.rst: four configurations signed off from one checkout
.. ============================================================================

##############
Release 1.4
##############

Run make-signoff-5 of ``runs.csv``.

make-signoff-5 ran ``make signoff RELEASE=1`` in a fresh clone of commit
9b9545c beside the project's other files, with an empty build folder and an
empty HOME. It built the base, the ECO revision, the metal-only revision and
the 900 MHz grade from their sources and ran the four sign-off
configurations with the release bars, two at a time at most, the grade
last. It took 132 minutes and ended with make's status 0.

1 Rebuilt files
===============

The base, ECO and metal-only netlists, DEF, GDS and abstracts came out byte
for byte the same as the released ones (MD5 of the 13 files of run record
The 900 MHz speed grade, section 4, among them build/flow/6_final.gds
``de422306f3eb714ac8f013b1b17cc97c`` and build/metal/flow/6_final.gds
``ad3e084ab706382ed6c6eb35398ea5cd``). The grade's synthesized netlist,
placed and final DEF, GDS and abstract came out the same as those of fast-3
(final GDS ``2dc83956983d5ddb0f7e4b91a789e97e``).

2 Verdicts
==========

Every run's lock check compared the project with its lock and passed. The
release runs gave::

    SIGNOFF PASS nosing_exu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nosing_exu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nosing_exu_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nosing_exu_fast-grade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each record lay within 2% of ``runs/signoff.csv``. Table 1 gives the main
figures (``excerpts/release_1_4_base.txt``, ``_eco.txt``, ``_metal.txt``,
``_fast.txt``).

=========================  =========  =========  ==========  ===========
Figure                     Base       ECO        Metal-only  Grade
=========================  =========  =========  ==========  ===========
Period                     1.176 ns   1.176 ns   1.176 ns    1.111 ns
Setup at SS                +35.4 ps   +18.1 ps   +18.1 ps    +42.0 ps
Hold at FF                 +5.6 ps    +5.5 ps    +5.5 ps     +6.1 ps
IR drop                    2.76%      2.76%      2.76%       2.86%
Power (workload, TT)       135.8 mW   136.3 mW   136.2 mW    141.6 mW
Lines and branches         98.97%,    99.01%,    99.01%,     99.01%,
                           98.23%     98.23%     98.23%      98.23%
=========================  =========  =========  ==========  ===========

The proofs, own checks and views of the three 850 MHz revisions passed, the
Liberty check with its ``ocv`` item included. The grade's RTL proofs and
their refusal case, the final netlist's proof, its own checks (floorplan
and scan with its band top, M7 reservation, abstract, the drop-in check and
its refusal of a moved pin, scan shift through every chain, four-state
reset), the lockstep simulation with no bench check let fail and its two
refusal cases, and its views with the Liberty check passed. The landing
sweep gave the counts of fast-landing-1 again::

    1.000 ns pass: group 0 fire 3 3 commit 3 3; group 1 fire 3 3 commit 3 3;
    1.060 ns pass: group 0 fire 3 3 commit 3 3; group 1 fire 3 3 commit 3 3;
    1.111 ns pass: group 0 fire 3 3 commit 3 3; group 1 fire 3 3 commit 3 3;
    1.176 ns pass: group 0 fire 3 3 commit 3 3; group 1 fire 3 3 commit 3 3;
    1.250 ns pass: group 0 fire 3 3 commit 3 3; group 1 fire 3 3 commit 3 3;
    under the metal-only revision's sweep the faulted copy fails only the sweep's own check
    the grade's sweep refuses the faulted copy, as it must

3 Landing test
==============

``make test`` through ``.ci/run`` gave 20 passed and 0 failed in 1,118 s
(19 minutes) on a clean clone of commit b01b583, which records this
release, with an empty HOME, and in 1,144 s on commit b5a196a beside the
sign-off run fast-signoff-3. The grade's lock, design and bench step now
passes at 1.111 ns with no pending row. The commits after 9b9545c change
documents, records and the tools' README only.
