.. ============================================================================
.. release_1_3.rst: four configurations from one clean checkout
.. ============================================================================

##############
Release 1.3
##############

Run make-signoff-4 of ``runs.csv``.

make-signoff-4 ran ``make signoff RELEASE=1`` in a fresh clone of commit
71cd6af beside the project's other files, with an empty build folder. It
built the base, the ECO revision, the metal-only revision and the 900 MHz
grade from their sources and ran the four sign-off configurations with the
release bars, two at a time at most: the base and the ECO revision side by
side while the metal-only revision and the grade were built, then the
metal-only revision, then the grade alone. It took 138 minutes, and ended
with make's status 1 from the grade's sign-off run alone.

1 Rebuilt files
===============

The base, ECO and metal-only netlists, DEF, GDS and abstracts came out byte
for byte the same as the released ones (MD5 of the 13 files of run record
The 900 MHz speed grade, section 4), and the grade's synthesized netlist,
placed and final DEF, GDS and abstract came out the same as those of fast-1.

A stamp of the ECO and metal-only layouts was computed from FLOW_SDC, which
the grade's make calls set to the grade's constraints, so the run laid out
the ECO revision once more after the ECO's sign-off run, and the metal-only
revision once more before its own. Both rebuilds gave the same files, which
the MD5 above were taken from after the run. Commit ef58c43 names the
850 MHz constraints in those stamps, which changes no output.

2 Verdicts
==========

Every run's lock check compared the project with its lock and passed. The
release runs gave::

    SIGNOFF PASS nosing_exu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nosing_exu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nosing_exu_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL nosing_exu_fast-grade (not signed off): 24 passed; failed: bench,
    coverage, mutants, gatesim, record; not applicable: frozen, antenna, rebuilt,
    levels, faults

The three 850 MHz revisions are signed off with the release bars, their
records within 2% of ``runs/signoff.csv``. Their proofs, own checks and
views, the Liberty check with its ``ocv`` item included, passed
(``excerpts/release_1_3_base.txt``, ``_eco.txt``, ``_metal.txt``).

The grade is not signed off. Under the release bars no item may be open,
so its four listed items (bench, gate-level simulation, coverage and
mutants, all from the bench's sweep check in the hazards run at 1.111 ns)
fail, and so does its record, since ``runs/signoff.csv`` at 71cd6af held no
figures of the configuration's grade variant (fast-signoff-2 has since
recorded them). Every other check of the grade passed, slack, IR drop, DRC,
LVS, crossings and goals among them (``excerpts/release_1_3_fast.txt``). Its
RTL proofs and their refusal case, its own checks (floorplan and scan with
its band top, M7 reservation, abstract, the drop-in check and its refusal
of a moved pin, scan shift through every chain, four-state reset), the
lockstep simulation and its two refusal cases, the bench, coverage and
mutants of the variant bench850 (3 passed) and its views with the Liberty
check passed.

3 Landing test
==============

``make test`` through ``.ci/run`` gave 20 passed and 0 failed in 1,159 s
(19 minutes) on a clean clone of commit 4ec3f8d with an empty HOME. The
grade's steps took 509 s of it, its early sign-off run 194 s. An earlier
run on commit 33cf23a, beside a whole sign-off run of the grade, took 22
minutes.
