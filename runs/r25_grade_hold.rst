===================================================
Run r25: A larger hold margin for the 1.1 GHz grade
===================================================

Commit 7ba1181 with the hold settings below uncommitted, ``make grade-gds`` in 10 minutes on 8
threads, then ``signoff run signoff/pdr_slice_1100.toml`` on a copy of the build. Sign-off had
read hold 3.2 ps under the flow's timer at a dose-plane macro's input in run r23, and 1.5 ps
under it at register ends when the flow's timer read sign-off's own parasitics. The macro
input's clock comes from a driver of its own, so its capture path shares little with the
launching register's. This run repaired every end to 14 ps, and macro inputs to 17 ps by a
delay cell before each input left under that margin (``repair_macro_hold``). The flow's own
timing ended at +14.0 ps of hold at FF, with 18 and then 4 delay cells before macro inputs.

Sign-off passed every check but the record, as in run r24::

    SIGNOFF FAIL pdr_slice_1100 (not signed off): 27 passed; failed: record

1 Results
=========

==============================  ==========  ==========
Figure                          r24         r25
==============================  ==========  ==========
Placed cells                    62,290      62,653
Cell area (um2)                 9,703.8     9,722.3
Hold-repair cells               -           1,549
Setup at SS (ps)                +49.6       +49.6
Hold at FF (ps)                 +10.9       +11.6
Power (mW)                      87.99       87.96
==============================  ==========  ==========

The worst hold moved to ``u_raster.stage_address[8][5]`` into ``stage_address[9][5]``
(+11.6 ps), where the capture clock's last leaf buffer takes 50.7 ps. The flow's timer
read that end at 14 ps, so its gap to sign-off is about 2.4 ps there, and the two timers
part by different amounts at different ends. The 14 ps margin cost 363 cells and raised the
worst hold by 0.7 ps, and put the hold-repair cells over the project's ceiling of 1,209, so it
was dropped. The macro inputs keep their 17 ps margin, which cost 22 delay cells here and
covers the largest gap seen (commit 7a7b0c3).

2 Not checked
=============

The project's own checks were not run on this layout, apart from the hold-cell count.
