====================
Run r20: Release 1.2
====================

Commit 32413b0, the release commit of release 1.2, tagged ``v1.2``. It differs from the closing
run's commit 44344ee only in documents, run records, ``runs/signoff.csv``, two pictures, the
script that draws the ECO's cells, two bad cases of the abstract comparison, and the ECO's bad
cases added to ``make signoff``, none of which the layout reads. In the clone of run r19, moved
forward to the release commit, the release bars judged run r19's build, first
``signoff run signoff/pdr_slice.toml --release`` in 17 minutes and then
``signoff run signoff/pdr_slice_eco1.toml --release`` in 17 minutes, on 15 cores. Each passed
every check that run r19 passed, and the record check as well, which compares the main figures
with ``runs/signoff.csv``::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS pdr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       17 of 17 items passed
    SIGNOFF PASS pdr_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` of each release run gives the verdict ``PASS`` with ``release`` true and no
check left out. ``signoff/pending`` is empty, so nothing is open at the release.

CI (``.ci/run``) passed on a clean clone of commit 64bba29 with an empty ``HOME``: 15 steps
passed and none failed, in about 13 minutes. The commits after it, up to the release commit,
add the abstract comparison's cases, ``make eco1-bad`` and documents.

The figures of release 1.2 are run r19's, in its record and in the release notes.
