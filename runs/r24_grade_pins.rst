=======================================================
Run r24: The 1.1 GHz grade with release 1.2's pins
=======================================================

Commit 7ba1181, ``make grade-gds`` in 5 minutes on 8 threads, then ``signoff run
signoff/pdr_slice_1100.toml`` on a copy of the build, 16 minutes. The grade's own view checks
of run r23's layout had found its abstract unlike release 1.2's: 237 of the 305 pins stood
elsewhere (``clk`` at x = 91.248 um instead of 90.288 um), because the floorplan placed the
pins anew for the grade's netlist. The floorplan now builds every signal pin from
``grade/pins_r17.txt``, which ``scripts/pin_table.py`` writes from run r17's final DEF, the
pins that release 1.2 kept. The floorplan printed::

    pins: 303 taken from pins_r17.txt

and ``make grade-views grade-check-views`` then printed::

    INFO  305 pins and the outline 196.56 x 142.56 um compared with build/eco1/views/pdr_slice.lef
    abstract comparison: equal

The floorplan's guard was seen to fail once, stopping the stage, on a table without
``scan_out[3]`` ("pin table: 302 pins for 303 signal ports", ``tools/logs/grade_1100.txt``).

Sign-off passed every check but the record, which needs a recorded run::

    ERROR record       0 of 1 items passed
    SIGNOFF FAIL pdr_slice_1100 (not signed off): 27 passed; failed: record

1 Results
=========

The figures are sign-off's, beside run r23's layout with its own pins.

==============================  ==========  ==========
Figure                          r23         r24
==============================  ==========  ==========
Placed cells                    62,052      62,290
Cell area (um2)                 9,690.9     9,703.8
Setup at SS (ps)                +43.3       +49.6
Hold at FF (ps)                 +8.9        +10.9
Clock skew at SS (ps)           27.6        23.8
Port registers from mean (ps)   13.1        13.4
Power (mW)                      88.18       87.99
IR drop (%)                     0.72        0.72
==============================  ==========  ==========

The worst setup path is still ``link_credit`` into ``u_reorder.credit_q`` (+49.6 ps). The
worst hold, +10.9 ps at FF in both modes, is ``u_raster.stage_address[8][6]`` into
``stage_address[9][6]``, between two registers behind different clock gates. The worst
macro input read +12.7 ps, where run r23's had read +8.9 ps.

2 Not checked
=============

The project's own checks were not run on this layout. The trial had no lock comparison,
since the build copy lay outside the checkout's usual place.
