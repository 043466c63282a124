.. ============================================================================
.. release_1_2.rst: the three revisions from clean checkouts, release bars
.. ============================================================================

##############
Release 1.2
##############

Runs make-signoff-3 and release-metal-1 of ``runs.csv``.

make-signoff-3 ran ``make signoff RELEASE=1`` in a fresh clone of commit
a0c096a, with an empty build folder and an empty environment but for PATH.
That commit holds the base and the ECO revision as released, and an earlier
metal-only revision (metal-1). The clone lay outside the project's folder,
so the lock check had nothing to compare and reports N/A; it passes in every
run of this checkout. It rebuilt the base and the ECO revision, and the
final DEF and GDS of both came out byte for byte the same as those that
signoff-9 and eco-signoff-7 read. The base's release run gave::

    SIGNOFF PASS nosing_exu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The base's own checks and view checks passed, the Liberty check with its new
``ocv`` item included, and so did the ECO's proofs, own checks and view
checks. The ECO's release run was stopped by the kernel for want of memory
after its coverage check, while two other sign-off runs shared the machine.
Its metal-only part failed, as metal-1 fails timing.

release-metal-1 rebuilt the three revisions in a fresh clone of commit
6b260cc beside the project's other files, brought to commit 79f81f0 (records
and one line of the metal-only binding's report) before its last steps, with
an empty build folder and an empty environment but for PATH. The base's and
the ECO revision's DEF and GDS, and the metal-only revision's synthesized
netlist, DEF and GDS, came out byte for byte the same as those signed off.
It ran the release runs of the ECO and metal-only configurations, the
metal-only proofs, own checks and views::

    SIGNOFF PASS nosing_exu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nosing_exu_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both pass the lock and the record (23 and 24 figures within 2% of
``runs/signoff.csv``), and both mutation runs leave the base's mutant 21
alone, which the specification's section 13.1 argues. The metal-only
revision's own checks (M7 reservation, abstract, frozen macros and grid,
wiring by layer and its refusal of a bad copy, scan shift through every
chain, four-state reset) and its views, with the Liberty check and its
``ocv`` item, passed. Its last step reported ``finish status 0 after 2516
s``; the ECO's release run took 49 minutes on five cores beside it.

The landing's test, ``make test`` through ``.ci/run``, gave 13 passed and 0
failed in 14 minutes on a clean clone of commit 1f68da5 with an empty HOME.

The base's release verdict rests on make-signoff-3, whose inputs equal
those of release-metal-1 byte for byte.

make-signoff-3's own lock line had nothing to compare. The lock line of
``excerpts/release_1_2_base.txt`` is therefore that of make-signoff-4 (run
record Release 1.3), which ran beside the project's other files and rebuilt
the same base byte for byte.
