Run 21: release runs of functional ECO 1
========================================

These were the release runs of commit 3d1447a, which carries run 20's figures of both ECO levels in
runs/signoff.csv. Each ran in a fresh clone of its own with an empty build folder and an empty
home folder.

Base ECO level
--------------

``make signoff ECO=eco1 SIGNOFF_FLAGS=--release THREADS=8`` built release 1.0's layout from
synthesis to GDS, applied the ECO's patches to a copy of the sources, synthesized them, wrote the
patch (384 gates, 9 flip-flops, 24 gates removed, every point proved), built the ECO layout, ran
``signoff run signoff/allier_ecm_eco1.toml -j 8 --release`` and then ``make eco1-targets``, in 61.7
minutes, of which sign-off took 52. The verdict lines were these::

    PASS  equiv        6 of 6 items passed, 306 s
    PASS  frozen       6 of 6 items passed, 382 s
    PASS  rtl          6 of 6 items passed, 861 s
    PASS  slack        36 of 36 items passed, 863 s
    PASS  ir           2 of 2 items passed, 1435 s
    PASS  drc          3 of 3 items passed, 1883 s
    PASS  mutants      2 of 2 items passed, 1992 s
    PASS  constrained  19 of 19 items passed, 3097 s
    PASS  exceptions   3 of 3 items passed, 3097 s
    PASS  sdc          21 of 21 items passed, 3098 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS allier_ecm_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    targets: PASS 6 of 6 checks

The check ``record`` compared the run's figures with run 20's rows in runs/signoff.csv and passed
all 17 items. The released level's final DEF of this clone is ``b5ff7695...`` and the ECO level's
``3c5abc4a...``, byte for byte those of runs 11 and 20.

Compact ECO level
-----------------

In its own clone, ``make eco1-finish FLOW_VARIANT=compact THREADS=8`` built release 1.1's layout,
the patch (387 gates, 9 flip-flops, 24 gates removed) and the ECO layout while the base level's
run went on, and ``make signoff ECO=eco1 FLOW_VARIANT=compact SIGNOFF_FLAGS=--release THREADS=8``
then ran ``signoff run signoff/allier_ecm_compact_eco1.toml -j 8 --release`` and ``make
eco1-targets`` once the base level's sign-off had ended (one sign-off at a time), in 52.2 minutes.
The verdict lines were these::

    PASS  frozen       6 of 6 items passed, 316 s
    PASS  equiv        6 of 6 items passed, 438 s
    PASS  slack        36 of 36 items passed, 840 s
    PASS  rtl          6 of 6 items passed, 952 s
    PASS  ir           2 of 2 items passed, 1648 s
    PASS  drc          3 of 3 items passed, 1690 s
    PASS  mutants      2 of 2 items passed, 1806 s
    PASS  exceptions   3 of 3 items passed, 3043 s
    PASS  constrained  19 of 19 items passed, 3043 s
    PASS  sdc          21 of 21 items passed, 3044 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS allier_ecm_compact_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    targets: PASS 6 of 6 checks

The check ``record`` passed all 17 items against run 20's rows. The released level's final DEF of
this clone is ``587da915...`` and the ECO level's ``81e4995e...``, byte for byte those of runs 15
and 20. Release 1.2 is tagged ``v1.2`` on commit 3d1447a.

Lock
----

The clones stood where sign-off finds no locked files beside them, so the lock check had nothing to
compare and counted as not applicable. In the working tree, at the same commit, ``signoff run
signoff/allier_ecm_eco1.toml --only lock`` and the same for ``allier_ecm_compact_eco1`` passed (2 of
2 items each), as the lock check of both sign-offs of run 20 had.

Hand-off views
--------------

``make eco1-handoff`` in the base clone wrote and read back the base ECO level's views in 1.7
minutes; the manifest names commit 3d1447a. Against the views written from run 20's layout in the
working tree (``build/handoff_eco1``), every file is byte for byte equal but the GDS, whose records
differ only in their dates, and the manifest, which names the commit. ``make eco1-handoff FLOW_VARIANT=compact``
in the compact clone did the same for the compact level, with the same result against
``build/handoff_compact_eco1``: every file equal but the GDS's dates and the manifest's commit.
