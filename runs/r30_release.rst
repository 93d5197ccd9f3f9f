=====================================
Run r30: Release runs of release 1.4
=====================================

Commit c446561, the release commit, tagged ``v1.4``. ``signoff run signoff/NAME.toml
--release`` ran on run r29's build for each configuration in turn, in the clone of run r29
pulled to that commit, each with its own output folder, in 17 to 21 minutes. The project's continuous integration ran
at the same time on another clone during the first of them. Every release bar passed, the
record check among them, which compares each configuration's figures with its rows of
``runs/signoff.csv``::

    PASS  frozen       13 of 13 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pdr_slice_1100_eco2: 30 passed; not applicable: antenna, rebuilt, levels,
      faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pdr_slice_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pdr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pdr_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release commit differs from run r29's commit 1e5b5f8 in documents, run records,
``runs/signoff.csv`` (the base's and the ECO's rows, written by run r29) and six pictures. None
of these is read by the layout.

1 What failed
=============

The runs were first started two at a time. The kernel stopped both runs of the first pair
(the base and the ECO) for want of memory, after 9 and 10 minutes, at 9.3 and 6.9 GB for the
sign-off command itself, while each run's timing sessions held 2 to 6 GB more. The layout
processes that they left were stopped, and the four runs were made again one after the other.
In the closing run r29 two sign-off runs had shared the machine without fault. Why these two
did not was not read, and release runs go one at a time from here.

The fourth run, release 1.2's ECO, then stopped in its ``rtl`` check when the machine's disk
filled up with the working builds of this release and of earlier ones. Old builds outside the
project were deleted, and that run was made again on its own.
