.. ============================================================================
.. release_1_1.rst: make signoff with the release bars from a clean checkout
.. ============================================================================

##############
Release 1.1
##############

Run make-signoff-2 of ``runs.csv``.

make-signoff-2 ran ``make signoff RELEASE=1`` in a fresh clone of commit
2cf2dc7 beside the project's other files, with an empty build folder and an
empty environment but for PATH, in 86 minutes. RELEASE=1 makes both
sign-off runs of the target release runs (``signoff run --release``), so the
one target gives the clean-checkout sign-off and the release verdicts of both
configurations. A release allows no open item, and its record check holds
every main figure within 2% of ``runs/signoff.csv``, which signoff-8 and
eco-signoff-5 had written.

It rebuilt the base and the ECO revision, and every file that sign-off reads
came out byte for byte the same as those signed off in this checkout:

===========================  =====================================================
Revision                     Files compared
===========================  =====================================================
base (route-10)              synthesized netlist, final DEF, netlist, GDS, abstract
ECO (eco-7)                  ECO netlist, patch, final DEF, netlist, GDS, abstract
===========================  =====================================================

Its verdicts::

    SIGNOFF PASS nosing_exu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nosing_exu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both report the release bars applied (``"release": true``) and pass the lock
and the record, whose 23 figures each match ``runs/signoff.csv``: the same
slack (+42.7 ps and +23.8 ps at SS), power and cell counts as signoff-8 and
eco-signoff-5. The ECO's mutation run leaves survivors 19 and 21, as in
eco-signoff-5 (run record ECO with a deferred commit).

Every own check passed on both revisions: floorplan and scan targets, M7
reservation, abstract, frozen macros and grid, scan shift through every
chain, the four-state reset run, both ECO proofs and the Liberty checks of
both revisions' views. The views of both revisions were built in one
session a corner, and the Liberty check refused its four bad copies of each.

CI (``.ci/run``) on a clean clone of commit 0219c5d with an empty
environment gave 12 passed, 0 failed in 12 minutes; the later commits up to
2cf2dc7 change only records and pictures.
