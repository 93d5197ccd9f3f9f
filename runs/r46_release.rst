===================================
Run r46: Release run of release 1.7
===================================

Run r46 is ``signoff run signoff/pdr_slice_compact.toml --release --out
build/signoff-release-compact`` on run r45's build, with the clone moved to commit 02a58d1.
That commit differs from run r45's commit 8500642 only in the compact derivative's rows of
``runs/signoff.csv``, which run r45's ``--record`` wrote, in its five pictures and in the record
of trial run r43; the layout reads none of them. The run took 19 minutes (17:09 to 17:28 by the
machine's clock), beside a CI run of the same commit. Its last lines were::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_sustained_beats_per_cycle=1 bench_cycles=2560 synth_cells=57157 ...
      power_mw=80.07 period_ns=1 setup_slack_ns=0.067248 hold_slack_ns=0.01081 ...
      timed_endpoints=43908 exceptions=14 excepted_endpoints=1316 max_delays_ns=1
    SIGNOFF PASS pdr_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults

The lock and record checks passed, and no pending row was listed, so the compact derivative
with the core reset mend passes the release bar. Commit 02a58d1 is release 1.7, tagged
``v1.7``. The release runs of releases 1.1 to 1.4 (run r39) and of release 1.6 (run r42) were
not repeated, since their builds came out byte for byte as before in run r45.

CI of the same commit in a fresh clone with an empty ``HOME`` gave 42 passed and 0 failed in
947 s (17:10:06 to 17:25:53), the compact derivative's reset test (``compact_reset``) among
them.
