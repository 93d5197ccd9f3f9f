===================================
Run r42: Release run of release 1.6
===================================

Run r42 is ``signoff run signoff/pdr_slice_frame_pairs.toml --release --out
build/signoff-release-frame-pairs`` on run r41's build, with the clone moved to commit d49e4f4.
That commit differs from run r41's commit 6630ca0 only in the frame-pair derivative's rows of
``runs/signoff.csv``, which run r41's ``--record`` wrote, and in its five pictures; the layout
reads none of them. The run took 33 minutes, beside a CI run of the same commit. Its last
lines were::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_sustained_beats_per_cycle=1 bench_cycles=2560 synth_cells=56746 ...
      power_mw=87.379 period_ns=1 setup_slack_ns=0.076501 hold_slack_ns=0.011106 ...
    SIGNOFF PASS pdr_slice_frame_pairs: 29 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults

The lock and record checks passed, and no pending row was listed, so the derivative passes the
release bar. Commit d49e4f4 is release 1.6, tagged ``v1.6``. The release runs of releases 1.1
to 1.5 (run r39) were not repeated, since their builds came out byte for byte as before in run
r41.

CI of the same commit in a fresh clone with an empty ``HOME`` gave 41 passed and 0 failed in
1,663 s, the frame-pair derivative's reset test among them.
