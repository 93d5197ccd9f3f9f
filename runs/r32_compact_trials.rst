=====================================================
Run r32: Trial layouts of the compact derivative
=====================================================

Trial layouts of ``pdr_slice_compact`` (specification section 11) from commit 2925669 to
commit 55cc81f, in working builds. None of them is a release result. Each trial ran from the
derivative's synthesis through global routing and was judged there by its congestion map and
worst paths, and the trials that routed were taken on to the GDS.

1 Synthesis
===========

The derivative's RTL (release 1.4's patched copy) synthesized at 1.0 GHz to 56,808 cells and
13,876.8 um\ :sup:`2`, of which 8,304.2 um\ :sup:`2` are standard cells, against 8,411.5
um\ :sup:`2` for the same RTL at 909 ps (run r29). Every trial below used this netlist.

2 Trial 1: the outline and arrangement
======================================

Core 179.280 x 125.280 um (die 183.600 x 129.600 um), the arrangement of section 11.3 with the
plane channel at 28.080 um, placement density 0.72 and the pins moved as a block. The floorplan
read 63.14% starting utilization. After the trees the flow read setup +55.2 ps and hold +12.0
ps. Global routing ended with 12 horizontal gcell edges a track over the reserve, against the
four that the route stage allows, so the stage stopped before detailed routing::

    congestion overflow: M2, horizontal edge of gcell (120, 37) at (68.40, 21.09) um, usage 16 of 15 tracks
    congestion overflow: M4, horizontal edge of gcell (136, 15) at (77.52, 8.55) um, usage 13 of 12 tracks
    congestion overflow: M6, horizontal edge of gcell (267, 28) at (152.19, 15.96) um, usage 10 of 9 tracks
    congestion: 436917 gcell edges mapped, 12 overflow by 12 tracks; the router's table counts 12

Every edge lay in the band south of the west plane column (x 64 to 78 um) or south of the pass
frames (x 145 to 160 um), where the rasterizer's cells spread east under the macros (the map is
``compact_trial1_congestion.png``). The bands are 6.48 um narrower than in release 1.2.

3 Trial 2: routability-driven placement
=======================================

``global_placement -routability_driven`` at the placer's default target changed nothing: its
estimate put the busiest 1% of gcells at 99.1% of all tracks, under its target of 1.0, and it
swelled no cell. Cells, slacks and routes were those of trial 1.

4 Trial 3: a target of 85% of the tracks
========================================

The route stage holds back 15% of the horizontal tracks, which the placer's estimate counts, so
the placer was given ``-routability_target_rc_metric 0.85``. It then saw the top 1% at 1.135
of its target and swelled the cells there. The pins that the move left outside their windows
(one ``link_`` and two ``reg_addr`` pins, by up to 48 nm) were pushed back by whole tracks in
the same run. Global routing ended with no edge over the reserve, detailed routing with no
marker, and the ECO stage left setup +59.9 ps and hold +12.1 ps in the flow's timer.

``signoff run signoff/pdr_slice_compact.toml`` on it passed 28 checks and failed only the record
check, since ``runs/signoff.csv`` had no row for the configuration yet::

    SIGNOFF FAIL pdr_slice_compact (not signed off): 28 passed; failed: record; not applicable:
      frozen, antenna, rebuilt, levels, faults

It read setup +66.1 ps at SS, hold +11.1 ps at FF, 80.16 mW, a drop of 0.66%, wire length
403,193 um and clock and port skews of 25.5 and 16.2 ps. The project's own checks, with the
flow's parasitics, failed one item: the floorplan check's aspect, 1.431:1 against 1.4:1 within
2%.

5 Trial 4: the narrower core
============================

The core was narrowed by two grid steps to 178.416 um (1.424:1), the die to 182.736 x 129.600
um (23,682.6 um\ :sup:`2`). The first run of it stopped in the clock-tree stage::

    Error: layout_stage.tcl, 16 cts: the chains hold 9709 of 10536 scan flops

Placement repair had buffered the output of ``u_reorder.u_transpose.by_column``, which is also
a hop of chain 7, through a ``CKINVDCx20``, and the walks of the chain reorder, the spares' link
search and the floorplan check followed only cells named ``BUF`` and ``INV``. They now follow
``CKINV`` and ``HB`` cells as well (commit 55cc81f). A hop has one scan input at its end, so a
walk finds the same flop wherever it found one before, and release 1.1's and the grade's chains,
which the old walks followed whole, do not change.

The second run routed. Global routing ended with one edge over the reserve, at the south-west
corner of the west lower plane, within the four allowed, and detailed routing with no marker.
The flow read setup +67.7 ps and hold +12.1 ps after the ECO stage, with 65,247 cells and
9,716.5 um\ :sup:`2`, and 1,169 hold cells against the ceiling of 1,249. M6 over the southern third
of the west lower plane carried 135 nets on its 175 tracks (``scripts/macro_crossings.py``),
against 121 in release 1.4's base.

The targets check with the flow's parasitics estimated from placement read the ``clk`` skew at
46.7 ps, over the 45 ps limit, with the six ``u_fig_in.tile_gain_q`` registers behind their clock
gate latest. The tree builder itself reported a skew of 22.6 ps, equal to trial 3's, and a bound
of 30 ps in place of 40 gave the same tree, so that change was dropped. With the parasitics that
the flow extracts after routing, the same registers spread over about 30 ps (203.3 to 233.0
ps), and ``make signoff`` judges the skew with the sign-off run's parasitics.

6 Not done
==========

No trial was signed off after trial 3, and none of the trials ran the views, the power points
or the energy check. The closing run does.
