========================================================================
Run r43: Trial layout of the compact derivative with the core reset mend
========================================================================

One trial layout of ``pdr_slice_compact`` with the core reset mend of specification section
11.10, in the working build at commit eb8bf98, before the closing run r45. It is not a release
result. The derivative's copy now takes the mend's patches, and every change to RTL,
constraints and flow for it went into this one pass: the mend's RTL, the synthesis keeping
``pdr_core_reset_sync`` whole, the reset simulation's three-stage setting and case, and the ECO
round's limit repair on the test enables' nets (``constant_limit_ports``), which the frame-pair
derivative's settings had named since run r35 and which ``flow/compact.tcl`` now names for both.
The outline, pins, macros, arrangement and every other layout setting are release 1.5's.

1 Function
==========

The copy with the mend, before any layout:

- ``make compact-reset-test``: no record accepted while the figure input is in reset, 67 core
  resets, 3,394 records accepted, 134 offers refused in reset.
- ``make compact-reset-test-bad``: with ``compact/rtl.patch`` reversed the test fails 38 times,
  each a record accepted at E + 2 while the figure input is in reset; ``fig_ready`` held low
  fails (no record accepted) and ``fig_ready`` on the core reset fails 26 times at E + 3.
- ``signoff run signoff/pdr_slice_compact.toml --only lock,design,bench``: lock, design and
  bench passed, 16 of 16 bench items.
- The same bench on a copy with ``compact/rtl.patch`` reversed (a throw-away configuration
  outside the tree naming that copy): ``bench`` failed 12 of 12 runs, each first on ``fig_ready
  1 and link_valid 0 must be low at edge E + 15 (F + 3) of a core reset``.
- The frame-pair derivative's copy, now built from the compact copy and its wrapper, compared
  equal file for file, ``design.json`` included, with a copy built at commit 39453a9, and
  ``make frame-pairs-reset-test`` and its bad cases gave the same verdicts as in run r41.

2 Layout and sign-off
=====================

``make compact-gds`` on 7 threads. Synthesis gave 57,157 cells by sign-off's count, 10,482 of
them registers. The
clock tree stage's macro tuning left the plane macros' clocks 36.6 to 52.0 ps ahead of the
registers' mean at SS. Global routing ended with one gcell edge a track over the reserve, as in
release 1.5, within the four that the route stage allows. The ECO round found 62 hold ends
under its margin, no setup miss, no limit miss (none on the test enables' nets either) and no
router marker, and the GDS merged.

A whole ``signoff run signoff/pdr_slice_compact.toml`` on it, without ``--record``, passed 28
checks and failed only ``record``, whose figures the closing run's ``--record`` renews::

    PASS  power        4 of 4 items passed, 1125 s
    PASS  ir           2 of 2 items passed, 1235 s
    PASS  rtl          7 of 7 items passed, 1403 s
    PASS  goals        6 of 6 items passed, 0 s
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 1316, recorded as 1312 (within 0.02)

``make compact-own-checks`` with the sign-off run's SS and FF parasitics passed every item:
floorplan 31 of 31, scan chains 1,302 to 1,310 flops and 86, each shifting, the reset
simulation with three core stages on the RTL and the netlist, the clock checks at SS and FF,
the targets checks in both modes, and 1,139 hold cells against the ceiling of 1,249. A first
run of the same checks with the flow's own parasitics had failed the clock check at SS: the
upper plane macros' clocks read 25.7 to 28.3 ps ahead of the register mean, against 30 to 70
ps wanted. With extracted parasitics they read 38.2 to 39.9 ps, and ``make signoff`` judges
them so.

The figures against release 1.5's layout in run r41 are listed below.

=========================================  ===================  ===================
Figure                                     r41 (release 1.5)    r43 (mend)
=========================================  ===================  ===================
Setup at SS, ``func`` and ``shift``        +75.1, +402.2 ps     +67.2, +377.8 ps
Hold at FF                                 +10.8 ps             +10.8 ps
``accum_loop`` setup                       +273.0 ps            +274.8 ps
``link_`` outputs, ``link_credit`` setup   +126.0, +144.8 ps    +115.6, +146.7 ps
``link_`` outputs, ``link_credit`` hold    +23.5, +22.9 ps      +26.2, +17.1 ps
``fig_``, ``fig_ready``, ``reg_`` worst    +308.3, +10.6 ps     +305.0, +11.9 ps
Clock skew, port skew (sign-off)           36.2, 17.0 ps        25.0, 10.8 ps
SLVT share (targets check)                 13.1%                13.6%
Total power (sign-off), drop               79.87 mW, 0.63%      80.07 mW, 0.633%
Hold-repair cells                          1,169 (run r33)      1,139
Cells synthesized, placed                  56,799, 61,887       57,157, 62,048
Cell area, utilization                     9,618.6, 68.92%      9,649.8, 69.06%
Wire length                                399,675 um           403,797 um
=========================================  ===================  ===================

The worst ``func`` setup path moved to the rasterizer's lane coverage registers
(``u_raster.g_lane[3].u_lane.coverage[0]``, +61.6 ps by the targets check), a new placement of
the same logic; the margin to the +20 ps target is 47 ps. Synthesis gave 358 cells more than
release 1.5's netlist; the same mend took 199 cells off the frame-pair derivative's (runs r36
and r41), so the count was not read as the mend's size. The final DEF
is ``2bcba72c...`` and the synthesized netlist ``59930ad4...`` (SHA-256, first eight digits);
the closing run r45 rebuilds the layout from a fresh clone.
