=======================================================
Run r45: Closing run of release 1.7 with the reset mend
=======================================================

Run r45 is ``make signoff SIGNOFF_ARGS=--record`` at commit 8500642, in a fresh clone with the
folder of locked files beside it, on 15 cores with run r38's sides and thread counts. It took
71 minutes (14:04 to 15:15 by the machine's clock). Run r44, the same command at the same
commit, had run to its end in an earlier session, but the machine was replaced before its
records were copied, so none of its figures are cited and run r45 repeated it.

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

``pdr_slice_compact`` is now release 1.7, the compact derivative with the core reset mend.
Releases 1.1 to 1.4 and 1.6 came out as in run r41, and release 1.7 as in trial run r43
(first eight hex digits of each file's SHA-256)::

    release 1.1   synthesized netlist 7114c8d2...   final DEF 32f72639...
    release 1.2   ECO DEF 126bd0b1...
    release 1.4   base DEF 80230fd1...              ECO DEF e74d9099...
    release 1.6   final DEF d5b0c2de...
    release 1.7   synthesized netlist 59930ad4...   final DEF 2bcba72c...

``--record`` rewrote eight of the compact derivative's rows of ``runs/signoff.csv`` (commit
02a58d1): cell area, excepted endpoints (1,312 to 1,316), hold, power, setup, cells synthesized, timed
endpoints and wire length. The other rows stayed as they were.

Every own check, view check, abstract comparison and energy check passed, and every bad case
failed as it should, with one exception. ``make signoff`` ended with exit status 2, because the
frame-pair derivative's own checks failed one item, as in run r41::

    hold cells on 9_eco
    FAIL  1338 hold-repair cells, more than 1249

The ceiling is not raised, and the miss stands in the README and the release notes.

The energy points on the sign-off parasitics at TT read::

    compact: 21.789 mW logic and 80.064 mW with the SRAMs at 1.000 GHz, 21.789 pJ per beat
    frame_pairs: 21.461 mW logic and 87.373 mW with the SRAMs at 1.000 GHz, 21.461 pJ per beat
    PASS  logic_energy   frame_pairs 21.461 pJ per beat, 0.985 times compact's 21.789 pJ

Release 1.7's logic energy is 1.011 times release 1.2's 21.549 pJ, within the 1.05 limit.

The abstract comparisons read ``equal`` for release 1.7's LEF against release 1.5's frozen
outline and pins (305 pins, 182.736 x 129.6 um), and ``same sides and order`` against release
1.2's (66 west, 130 east, 85 north, 22 south).

Release 1.7's figures against release 1.5's (run r41) are listed below. They are the figures
of trial run r43, since the layout is the same file.

=========================================  =================  =================
Figure                                     r41 (release 1.5)  r45 (release 1.7)
=========================================  =================  =================
Setup at SS, ``func`` and ``shift``        +75.1, +402.2 ps   +67.2, +377.8 ps
Hold at FF                                 +10.8 ps           +10.8 ps
``accum_loop`` setup                       +273.0 ps          +274.8 ps
``link_`` outputs, ``link_credit`` setup   +126.0, +144.8 ps  +115.6, +146.7 ps
``link_`` outputs, ``link_credit`` hold    +23.5, +22.9 ps    +26.2, +17.1 ps
``fig_``, ``fig_ready``, ``reg_`` worst    +308.3, +10.6 ps   +305.0, +11.9 ps
Clock skew, port skew                      36.2, 17.0 ps      25.0, 10.8 ps
SLVT share (targets check)                 13.1%              13.6%
Total power, drop                          79.87 mW, 0.63%    80.07 mW, 0.633%
Logic energy per beat                      21.599 pJ          21.789 pJ (1.011x)
Hold-repair cells                          1,169 (run r33)    1,139
Cells synthesized, placed                  56,799, 61,887     57,157, 62,048
Cell area, utilization                     9,618.6, 68.92%    9,649.8, 69.06%
Wire length                                399,675 um         403,797 um
Spares, worst point (um)                   605, 0.73%, 15.4   605, 0.73%, 15.6
Scan chains                                1,303 to 1,310     1,302 to 1,310, and 86
=========================================  =================  =================

The pictures ``runs/compact_*.png`` are this run's, drawn by the same scripts as release
1.5's. The worst path picture is the flow's own timing of the final layout (57.6 ps, ending
at the rasterizer's lane coverage registers), not sign-off's.
