=============================
Run r18: Release 1.1
=============================

Commit 2a614e8, the release commit of release 1.1, tagged ``v1.1``. It differs from the
closing run's commit bdc28f0 only in documents, run records, ``runs/signoff.csv``, the
pictures, the depth to which the scan check traces a chain, and two bad cases of the gate
check, none of which the layout reads. In the clone of run r17, moved forward to the release
commit, ``signoff run signoff/pdr_slice.toml --release`` judged run r17's build against the
release bars in 14 minutes on 15 cores. It passed every check that run r17 passed, and the
record check as well, which compares the main figures with ``runs/signoff.csv``::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS pdr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` of the release run gives the verdict ``PASS`` with ``release`` true and no
check left out. ``signoff/pending`` is empty, so nothing is open at the release.

CI (``.ci/run``) passed on a clean clone of the release commit with an empty ``HOME``: 12
steps passed and none failed, in about 12 minutes. On a clone of bdc28f0 it had failed the scan
check of the placed layout, whose chain trace stopped eight cells down a buffer string, and
the bad cases of the gate check, two of which no longer matched the new enables (the commit
before the release commit). With the trace 32 cells deep, the scan check also passed again on
run r17's final layout.

The figures of release 1.1 are run r17's, in its record and in the release notes.
