=========================================
Run r39: Release runs of release 1.6
=========================================

Run r37, the first release runs of release 1.6, ran ``signoff run signoff/CONFIG.toml --release``
on run r36's build at commit 49be3df, one configuration at a time. It gave SIGNOFF PASS for
``pdr_slice_compact`` (29 checks, record 17 of 17, 10 minutes); the machine was replaced while
the next configurations ran, and their results and logs were lost with run r36's build. Run
r38 rebuilt everything from committed files.

Run r39 is the release runs on run r38's build, in r38's clone at commit 895dd76, each
configuration with its own ``--out`` and one at a time for memory::

    signoff run signoff/CONFIG.toml --release --out OUT/CONFIG

The verdicts, with each run's time, were::

    pdr_slice              SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
                           levels, faults                                         16 min
    pdr_slice_eco1         SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels,
                           faults                                                 21 min
    pdr_slice_1100         SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
                           levels, faults                                         17 min
    pdr_slice_1100_eco2    SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels,
                           faults                                                 17 min
    pdr_slice_compact      SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
                           levels, faults                                         17 min
    pdr_slice_frame_pairs  SIGNOFF FAIL (not signed off): 27 passed; failed: power, ir;
                           not applicable: frozen, antenna, rebuilt, levels, faults  19 min

The lock check passed in all six runs, the record check in all six (17 of 17 items for the
first five, 16 of 16 for the frame-pair derivative), and the frozen check of both ECOs (7 of 7
and 13 of 13). A release run does not accept a pending row, so the frame-pair derivative's two
open items fail there::

    ERROR power        0 of 1 items passed, 888 s
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a
            power above zero [open: the locked limits of the frame-pair derivative carry ...]
    ERROR ir           0 of 1 items passed, 888 s

The release bar passed for releases 1.1, 1.2, 1.3 (grade), 1.4 and 1.5 on a build rebuilt from
committed files, and failed for release 1.6 on the locked planning figure alone. No ``v1.6`` tag
is made.

1 Diagnostic: sign-off's power and drop without the absent macro's figure
==========================================================================

After the release runs, sign-off's ``power`` and ``ir`` checks alone ran on the same build with
a scratch copy of the frame-pair derivative's configuration whose include names a scratch copy
of its locked limits, from which only the line ``fakeram_256x128 = 4.0`` under
``[power.macro_mw]`` was removed (the two files differ from the project's in those two lines
only, checked by ``diff``)::

    signoff run SCRATCH/pdr_slice_frame_pairs.toml --only power,ir --out SCRATCH_OUT

It ran for 12 minutes and read::

    power total     pass  87.65 mW on the run test=workload,seed=1, mode func, corner TT
    power annotated pass  100 % (at least 95), of 268195 pins
    ir drop/VDD     pass  0.61029 % (at most 3), 4.27 mV at u_accum.u_plane0_lower.u_macro
                          (72.868, 45.024)
    ir drop/VSS     pass  0.63329 % (at most 3), 4.43 mV at u_accum.u_plane1_lower.u_macro
                          (109.612, 44.64)
    power pending/* fail  nothing fails under the pending row pdr_slice_frame_pairs:power:
                          remove the row
    ir pending/*    fail  nothing fails under the pending row pdr_slice_frame_pairs:ir: remove
                          the row

    figures: power_mw=87.654 macro_power_mw=65.92 switching_power_mw=7.75
             leakage_power_mw=1.56 clock_power_mw=5.21

Its verdict was SIGNOFF FAIL, on the pending rows only. The figures equal those of the same
diagnostic in run r37 (87.65 mW, 0.610% and 0.633%) and the project's power points (87.649 mW,
run r38), and the drop stands beside the plan's scaled estimate of about 0.63%. The run names
limits of its own, so it signs nothing off and is not a project step; the two items stay in
``signoff/pending``. Sign-off notes that its activity comes from a run without cell delays, so
glitch power is left out.
