=====================================
Run r34: Release runs of release 1.5
=====================================

Commit 2aa3a5f, the release commit, tagged ``v1.5``. ``signoff run signoff/NAME.toml
--release`` ran on run r33's build for each configuration in turn, in the clone of run r33
pulled to that commit, each with its own output folder, in 15 to 19 minutes. The project's
continuous integration ran at the same time on another clone during the first of them. Every
release bar passed, the record check among them, which compares each configuration's figures
with its rows of ``runs/signoff.csv``::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS pdr_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pdr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pdr_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pdr_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults
    PASS  frozen       13 of 13 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pdr_slice_1100_eco2: 30 passed; not applicable: antenna, rebuilt, levels,
      faults

The release commit differs from run r33's commit 791aba0 in documents, run records,
``runs/signoff.csv`` (the derivative's rows, written by run r33) and five pictures. None of these
is read by the layout.

The continuous integration on a clean clone of the release commit with an empty ``HOME``
passed 32 steps with none failing, in 16 minutes beside the first release run.
