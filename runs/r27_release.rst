=====================================
Run r27: Release runs of release 1.3
=====================================

Commit b112041, the release commit, tagged ``v1.3``. ``signoff run signoff/NAME.toml
--release`` ran on run r26's build for each configuration in turn, in the clone of run r26
pulled to that commit, 17, 17 and 15 minutes, each with its own output folder. The project's
continuous integration ran at the same time on another clone. Every release bar passed, the
record check among them, which compares each configuration's figures with its rows of
``runs/signoff.csv``::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS pdr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pdr_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pdr_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults

The release commit differs from run r26's commit 7a7b0c3 in the grade's hold-cell ceiling
(``grade/grade.mk``, run r26's record), documents, run records, ``runs/signoff.csv`` (the
grade's rows, written by run r26) and four pictures. None of these is read by the layout.

The largest process of each run held about 10 GB. The figures of the three configurations
are run r26's, and the release notes list them.
