=======================================================
Run r41: Closing run of release 1.6 with the reset mend
=======================================================

Run r41 is ``make signoff SIGNOFF_ARGS=--record`` at commit 6630ca0, in a fresh clone with the
folder of locked files beside it, on 15 cores with run r38's sides and thread counts. It took
155 minutes. A first start at commit c85230a was stopped after seven minutes, once trial 2 of
run r40 had shown the reset simulation's failure, and started again at 6630ca0.

The verdicts were::

    SIGNOFF PASS pdr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record
    SIGNOFF PASS pdr_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults,
      record
    SIGNOFF PASS pdr_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record
    SIGNOFF PASS pdr_slice_1100_eco2: 29 passed; not applicable: antenna, rebuilt, levels,
      faults, record
    SIGNOFF PASS pdr_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record
    SIGNOFF PASS pdr_slice_frame_pairs: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

The frame-pair derivative's ``power`` and ``ir`` checks passed with the new lock and no pending
row (87.38 mW, 0.632% or 4.43 mV), so it is signed off in the same run. Releases 1.1 to 1.5
came out as in runs r36 and r38::

    release 1.1   synthesized netlist 7114c8d2...   final DEF 32f72639...
    release 1.2   ECO DEF 126bd0b1...
    release 1.4   base DEF 80230fd1...              ECO DEF e74d9099...
    release 1.5   final DEF 1b4c2cff...
    release 1.6   final DEF d5b0c2de... (trial 2 of run r40)

``--record`` rewrote the derivative's rows of ``runs/signoff.csv`` (commit d49e4f4); the other
rows stayed as they were.

Every own check, view check, abstract comparison and energy check passed, and every bad case
failed as it should, with one exception. ``make signoff`` ended with exit status 2, because
the derivative's own checks failed one item::

    hold cells on 9_eco
    INFO  total         1338  66 BUFx2_ASAP7_75t_L, 2 BUFx4_ASAP7_75t_L, 1073 HB1xp67_ASAP7_75t_L, ...
    FAIL  1338 hold-repair cells, more than 1249

This is the count that run r40 read on trial 2, and its cause is written there. The ceiling is
not raised, and the miss stands in the README and the release notes.

The derivative's figures against run r36's layout without the mend are listed below.

=========================================  =================  =================
Figure                                     r36 (no mend)      r41 (mend)
=========================================  =================  =================
Setup at SS, ``func`` and ``shift``        +70.2, +388.9 ps   +76.5, +421.6 ps
Hold at FF                                 +10.9 ps           +11.1 ps
``accum_loop`` setup                       +274.5 ps          +296.3 ps
``link_`` outputs, ``link_credit`` setup   +126.3, +144.2 ps  +133.7, +161.6 ps
``link_`` outputs, ``link_credit`` hold    +35.2, +23.7 ps    +25.6, +14.9 ps
``fig_``, ``fig_ready``, ``reg_`` worst    +203.4, +12.6 ps   +280.0, +11.9 ps
Clock skew, port skew                      41.6, 25.9 ps      25.0, 13.4 ps
SLVT share (targets check)                 13.3%              10.7%
Total power, drop                          open               87.38 mW, 0.632%
Logic energy per beat                      21.734 pJ          21.461 pJ (0.994x)
Hold-repair cells                          921                1,338 (ceiling 1,249)
Cells synthesized, placed                  56,945, 61,922     56,746, 61,816
Cell area, utilization                     9,605.5, 68.88%    9,590.7, 68.82%
Wire length                                400,158 um         401,515 um
Scan chains                                1,302 to 1,310     1,304 to 1,310, and 86
=========================================  =================  =================

The fig port setup figure is now the pin gate of ``u_fig_in`` at +280.0 ps, against +203.4 ps
in run r36, whose cause was not read then and was not read now.
