==========================================================
Run r35: Trial layouts of the frame-pair derivative
==========================================================

Trial layouts of ``pdr_slice_frame_pairs`` (specification section 12) in working builds,
after the plan and its review (design review section 7) were committed. None of them is a
release result. The working builds were lost when the machine was replaced, so their pictures
and logs were not kept. The figures below were read from them at the time, and the layout of
trial 2 is rebuilt from committed files by ``make frame-pairs-gds``, as the closing run does.

1 Floorplan-only run
====================

One run of synthesis and the floorplan stage, before the plan was written, checked how the
eleven macros fit. It is the source of the plan's places and starting utilization, not a
placement:

======================================  =====================================================
Item                                    Reading
======================================  =====================================================
Synthesized cells                       56,956 (sign-off's ``synth_cells`` reads 56,945)
Standard-cell area after synthesis      8,316.2 um\ :sup:`2`
Spare cells (estimate)                  85.0 um\ :sup:`2`
Taps and end caps                       103.4 um\ :sup:`2`, 3,547 cells
Macros, by their outlines               5,688.1 um\ :sup:`2`
Starting utilization                    63.50%
Plane channel                           28.080 um, as in release 1.5
Frame halves, lower left corners        x 136.104 and 157.272 um, y 21.600 and 64.800 um
Row pieces                              1,415 pieces, 14,223.3 um\ :sup:`2` (run r33: 1,323,
                                        13,746.6 um\ :sup:`2`)
======================================  =====================================================

2 Trial 1: the plan's arrangement
=================================

The arrangement of section 12.3 with the review's findings taken in, and release 1.5's flow
settings. The flow read:

===============================  ===========================================================
Stage                            Reading
===============================  ===========================================================
Placement                        setup +13.9 ps
Clock tree                       setup +10.5 ps, skew 37.6 ps; the worst path the
                                 rasterizer's divider, through a hold buffer on a functional
                                 net
Global routing                   no gcell edge over the reserve
Detailed routing                 setup +60.9 ps, no marker
ECO stage                        hold +12.1 ps, no marker
===============================  ===========================================================

Since global routing ended with no overflow and the clock-tree slack was within reach of the
routed figure, as in release 1.5's trials, detailed routing went ahead.

``signoff run signoff/pdr_slice_frame_pairs.toml`` on it passed 25 checks and failed three:

- ``electrical``: 28 clock gates' test-enable pins at a slew of 355.8 ps against the limit of
  320 ps, all on one net, a ``BUFx2`` driving 26 ICG test-enable pins from ``test_mode``. The
  flow holds ``test_mode`` and ``scan_en`` by case analysis, and its repair skips nets under a
  constant, so it never saw the miss.
- ``power`` and ``ir``: stopped on the locked planning figure for ``fakeram_256x128``, which the
  derivative does not hold (``signoff/pending``).
- ``record``: no row for the configuration in ``runs/signoff.csv`` yet.

It read setup +70.2 ps at SS and hold +10.9 ps at FF, clock skew 41.6 ps and port-register skew
25.9 ps, 400,160 um of wire and 9,605.4 um\ :sup:`2` of cell area. The project's own checks, on
the flow's parasitics, failed two items: the floorplan check's ``settings`` item, since the
settings still gave release 1.5's utilization, and the clock skew at 53.5 ps on the flow's
parasitics against sign-off's 41.6 ps.

3 Trial 2: repair of the test-enable nets
=========================================

The cause of the electrical miss was read from the net: the flow's repair never times a net
held by case analysis. The ECO round now lifts the case analysis on the ports that a layout's
settings name (``test_mode`` and ``scan_en`` for the derivative), repairs their nets' slew and
capacitance, and sets the constants again before timing repair. The settings give the starting
utilization of the plan, 0.635. Both changes are in commit 4316609.

The round reported 28 limit misses on the nets of ``test_mode`` and ``scan_en`` and left the
test-enable net at 222 ps, with no limit miss. After the ECO stage the flow read setup +60.9 ps
and hold +12.1 ps, with no marker. The views were written; the Liberty comparisons passed, and
the abstract equalled run r33's compact abstract pin for pin (305 pins). Its sign-off run was
cut off by the machine's restart after ``electrical`` had passed. Trial 2's settings are those
of the closing run, which signs it off.
