====
Runs
====

Each run below is one build of the flow at the commit named, and each that decided
something has a record in this folder. Slacks are at the slow corner with OCV and
uncertainty unless the record says otherwise. The README's picture is
``floorplan.png``, drawn from the final DEF of run r17 by ``flow/floorplan_picture.py``, with
each unit's cells in their own colour. Only registers and macros carry their unit's name, so
the unnamed gates take the unit that most of their neighbours have, and gates on the border of
two units can show the wrong colour. ``routed.png`` is the GDS and ``placed.png`` the placed
DEF of the same layout, drawn by ``flow/picture.py``. ``signoff.csv`` is generated: ``make signoff
SIGNOFF_ARGS=--record`` writes it, and the whole sign-off run holds its main figures
within 2% of it. ``eco1_routed.png`` is the GDS of release 1.2's ECO'd layout from run r19, and
``eco1_cells.png``, drawn by ``flow/eco1_picture.py``, shows the cells that the ECO added in red
over that layout. ``grade_floorplan.png`` and ``grade_routed.png`` are the 1.1 GHz grade's final
layout, drawn the same way, and ``grade_worst_path.png`` and ``grade_worst_path_zoom.png``,
drawn by ``flow/path_picture.py``, show its worst path of ``clk`` by the flow's own timing,
whole and zoomed to its region. Since run r29 these four are release 1.4's base with spare
cells (run r26 drew the grade without them). ``grade_spares.png``, drawn by
``flow/spare_picture.py``, shows the base's spare clusters in blue on a tint that covers every
point within 20 um of one, and ``eco2_spares.png`` the stall-flag ECO's changed nets by layer
with the spares that it uses in red, both from run r29. The ``compact_`` pictures are the compact
derivative's final layout with the core reset mend (release 1.7) from run r45, drawn by the
same scripts (release 1.5's, from run r33, stay at commit 2aa3a5f): ``compact_floorplan.png`` by
unit, ``compact_routed.png`` the GDS, ``compact_worst_path.png`` its worst ``clk`` path,
``compact_spares.png`` its spare clusters, and ``compact_congestion.png`` its congestion map at
global routing, drawn by ``flow/congestion_picture.py`` from ``flow/congestion.tcl``'s map.
``compact_trial1_congestion.png`` is the same map of trial 1 of run r32, which overflowed. The
``frame_pairs_`` pictures are the frame-pair derivative's final layout with the core reset
mend from run r41, drawn by the same scripts (floorplan by unit, GDS, worst path, spare
clusters and congestion map).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC markers
     - Area (um2)
     - Record
   * - r01
     - e7f7619
     - synthesis, LANES 8 and 6
     - -133.6 (estimate)
     - -21,106 (estimate)
     - not run
     - not run
     - not run
     - 13,949.9 (cells and macros)
     - ``r01_lanes.rst``
   * - r02
     - e7f7619
     - detailed placement
     - +24.4
     - 0
     - not run
     - not run
     - not run
     - 14,177.1 (cells, taps and macros)
     - ``r02_placed.rst``
   * - r04
     - fff4287
     - RTL function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r04_function.rst``
   * - r03
     - 99398a5
     - ECO round and GDS
     - +25.3
     - 0
     - +5.1
     - 0
     - 0
     - 15,348.5 (cells, taps and macros)
     - ``r03_clock_tree.rst``
   * - r05
     - 99398a5
     - whole sign-off
     - +37.2
     - 0
     - +4.9
     - 0
     - 0
     - 15,232.3 (placed cells and macros)
     - ``r05_signoff_first.rst``
   * - r06
     - 9555287
     - whole sign-off, SIGNOFF PASS
     - +37.2
     - 0
     - +4.9
     - 0
     - 0
     - 15,232.3 (placed cells and macros)
     - ``r06_signoff.rst``
   * - r07
     - d404c36
     - whole sign-off, SIGNOFF PASS
     - +52.8
     - 0
     - +10.5
     - 0
     - 0
     - 15,381.9 (placed cells and macros)
     - ``r07_tile_gain.rst``
   * - r08
     - b757523
     - whole sign-off, SIGNOFF PASS
     - +53.6
     - 0
     - +10.3
     - 0
     - 0
     - 15,364.8 (placed cells and macros)
     - ``r08_signoff.rst``
   * - r09
     - 9de6344
     - whole sign-off, SIGNOFF PASS
     - +53.6
     - 0
     - +10.3
     - 0
     - 0
     - 15,364.8 (placed cells and macros)
     - ``r09_signoff.rst``
   * - r10
     - d2b1f81 and uncommitted view rules
     - hand-off views and their checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r10_views.rst``
   * - r11
     - 0a0fad4
     - whole sign-off, SIGNOFF PASS
     - +53.6
     - 0
     - +10.3
     - 0
     - 0
     - 15,364.8 (placed cells and macros)
     - ``r11_closing.rst``
   * - r12
     - 4160e1b (v1.0)
     - whole sign-off and release bars, SIGNOFF PASS
     - +53.6
     - 0
     - +10.3
     - 0
     - 0
     - 15,364.8 (placed cells and macros)
     - ``r12_release.rst``
   * - r13
     - b497ef2
     - whole sign-off, SIGNOFF FAIL (RTL check)
     - +54.3
     - 0
     - +11.2
     - 0
     - 0
     - 15,160.7 (placed cells and macros)
     - ``r13_rtl_check.rst``
   * - r14
     - 36e6cb8
     - global route, stopped on one edge over the reserve
     - +30.9 (flow, after the tree)
     - 0
     - not run
     - 1 edge
     - not run
     - n/a
     - ``r14_route_overflow.rst``
   * - r15
     - 36e6cb8 with the overflow allowance
     - GDS, sign-off timing group
     - +37.9
     - 0
     - +10.9
     - 1 edge over the reserve
     - 0
     - 15,299.9 (flow's cells and macros)
     - ``r15_setup_margin.rst``
   * - r16
     - 940e3bf
     - whole sign-off, SIGNOFF FAIL (RTL check)
     - +62.1
     - 0
     - +9.8
     - 0
     - 0
     - 15,206.3 (placed cells and macros)
     - ``r16_rtl_names.rst``
   * - r17
     - bdc28f0
     - whole sign-off, SIGNOFF PASS
     - +62.1
     - 0
     - +9.8
     - 0
     - 0
     - 15,206.3 (placed cells and macros)
     - ``r17_closing.rst``
   * - r18
     - 2a614e8 (v1.1)
     - release bars on run r17's build, SIGNOFF PASS
     - +62.1
     - 0
     - +9.8
     - 0
     - 0
     - 15,206.3 (placed cells and macros)
     - ``r18_release.rst``
   * - r19
     - 44344ee
     - release 1.1 rebuilt and the release 1.2 ECO, both SIGNOFF PASS
     - +62.1
     - 0
     - +9.8
     - 0
     - 0
     - 15,234.7 (placed cells and macros, ECO)
     - ``r19_eco.rst``
   * - r20
     - 32413b0 (v1.2)
     - release bars of both configurations on run r19's build, SIGNOFF PASS
     - +62.1
     - 0
     - +9.8
     - 0
     - 0
     - 15,234.7 (placed cells and macros, ECO)
     - ``r20_release.rst``
   * - r21
     - 8ba3ae0
     - grade's bench at 909 ps: a CLEAR-edge sweep failed at 910 ps; the bench's precision set to 100 fs
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r21_bench_909.rst``
   * - r22
     - 8ba3ae0
     - grade's first layout, trial sign-off FAIL (bench, crossings, power)
     - +51.2
     - 0
     - +9.8
     - 0
     - 0
     - 15,402.4 (placed cells and macros)
     - ``r22_grade_first.rst``
   * - r23
     - 6fb4f4a
     - grade's second layout, trial sign-off FAIL (stale GDS), then DRC and LVS PASS on a new GDS
     - +43.3
     - 0
     - +8.9
     - 0
     - 0
     - 15,379.1 (placed cells and macros)
     - ``r23_grade_second.rst``
   * - r24
     - 7ba1181
     - grade with release 1.2's pins, trial sign-off: every check but the record passed
     - +49.6
     - 0
     - +10.9
     - 0
     - 0
     - 15,391.9 (placed cells and macros)
     - ``r24_grade_pins.rst``
   * - r25
     - 7ba1181 and hold settings
     - grade repaired to 14 ps of hold, 17 ps at macro inputs; dropped for cost
     - +49.6
     - 0
     - +11.6
     - 0
     - 0
     - 15,410.5 (placed cells and macros)
     - ``r25_grade_hold.rst``
   * - r26
     - 7a7b0c3
     - release 1.1 rebuilt, release 1.2's ECO and the 1.1 GHz grade, all three SIGNOFF PASS
     - +49.9 (grade)
     - 0
     - +10.1 (grade)
     - 0
     - 0
     - 15,392.8 (placed cells and macros, grade)
     - ``r26_closing.rst``
   * - r27
     - b112041 (v1.3)
     - release bars of all three configurations on run r26's build, SIGNOFF PASS
     - +49.9 (grade)
     - 0
     - +10.1 (grade)
     - 0
     - 0
     - 15,392.8 (placed cells and macros, grade)
     - ``r27_release.rst``
   * - r28
     - 1088eec to 90e7387
     - trial layouts of release 1.4's base and ECO, trial sign-offs: base SIGNOFF PASS, ECO all
       but the record check
     - +61.6 (base)
     - 0
     - +10.5 (base)
     - 0
     - 0
     - 15,462.4 (placed cells and macros, base)
     - ``r28_trials.rst``
   * - r29
     - 1e5b5f8
     - release 1.1 rebuilt, release 1.2's ECO, release 1.4's base and ECO, all four SIGNOFF PASS
     - +61.6 (base), +61.8 (ECO)
     - 0
     - +10.5 (base and ECO)
     - 0
     - 0
     - 15,462.4 (placed cells and macros, base and ECO)
     - ``r29_closing.rst``
   * - r30
     - c446561 (v1.4)
     - release bars of all four configurations on run r29's build, SIGNOFF PASS
     - +61.6 (base), +61.8 (ECO)
     - 0
     - +10.5 (base and ECO)
     - 0
     - 0
     - 15,462.4 (placed cells and macros, base and ECO)
     - ``r30_release.rst``
   * - r31
     - 1e5b5f8 (read)
     - reading of run r29's layouts: the ECO's 16.2 ps more ``link_`` setup comes from the
       reference register of the port budgets
     - +63.8 and +80.0 (``link_`` outputs, base and ECO)
     - 0
     - -
     - -
     - -
     - -
     - ``r31_link_setup.rst``
   * - r32
     - 2925669 to 55cc81f
     - compact derivative, trials 1 to 4 to global routing and the GDS; trial 3 signed off but
       for the record
     - +55.2 (trial 1, flow), +66.1 (trial 3), +67.7 (trial 4, flow)
     - 0
     - +11.1 (trial 3)
     - 12 edges (trial 1), 0 (trial 3), 1 listed (trial 4)
     - 0
     - 15,404.6 (trial 4, placed cells and macros)
     - ``r32_compact_trials.rst``
   * - r33
     - 791aba0
     - closing run of release 1.5: all five configurations built and signed off in one make
       signoff, SIGNOFF PASS, exit 0
     - +75.1 (compact)
     - 0
     - +10.8 (compact)
     - 1 listed edge (compact)
     - 0
     - 15,306.7 (compact, placed cells and macros)
     - ``r33_closing.rst``
   * - r34
     - 2aa3a5f (v1.5)
     - release bars of all five configurations on run r33's build, SIGNOFF PASS
     - +75.1 (compact)
     - 0
     - +10.8 (compact)
     - 1 listed edge (compact)
     - 0
     - 15,306.7 (compact, placed cells and macros)
     - ``r34_release.rst``
   * - r35
     - working trees from 8e6dc20 to 4316609
     - frame-pair derivative: floorplan-only run, trial 1 and trial 2 (working builds, lost; figures read at the time)
     - +70.2 (trial 1, sign-off)
     - 0
     - +10.9 (trial 1, sign-off)
     - 0
     - 0
     - 15,293.5 (trial 1)
     - ``r35_frame_pairs_trials.rst``
   * - r36
     - 963c79f
     - closing run of release 1.6: six configurations in one make signoff, exit 0; five SIGNOFF PASS, frame pairs SIGNOFF OPEN (power, ir)
     - +70.2 (frame pairs)
     - 0
     - +10.9 (frame pairs)
     - 0
     - 0
     - 15,293.6 (frame pairs, placed cells and macros)
     - ``r36_closing.rst``
   * - r37
     - 49be3df
     - release runs on run r36's build: compact SIGNOFF PASS, the rest cut off by a machine replacement
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r39_release.rst``
   * - r38
     - 895dd76
     - closing run again from a fresh clone on the replaced machine, exit 0, every build as in r36, lock check on all six
     - +70.2 (frame pairs)
     - 0
     - +10.9 (frame pairs)
     - 0
     - 0
     - 15,293.6 (frame pairs, placed cells and macros)
     - ``r38_closing.rst``
   * - r39
     - 895dd76
     - release runs on run r38's build: five SIGNOFF PASS, frame pairs SIGNOFF FAIL (power, ir); diagnostic power and drop
     - +70.2 (frame pairs)
     - 0
     - +10.9 (frame pairs)
     - 0
     - 0
     - 15,293.6 (frame pairs, placed cells and macros)
     - ``r39_release.rst``
   * - r40
     - 7f0f052, ff037cd
     - frame pairs with the core reset mend, two trial layouts: trial 1 whole sign-off 28 passed, ``record`` failed on new figures; trial 2 own checks, reset simulation and hold cells failed
     - +72.4 (trial 1); +67.2 flow (trial 2)
     - 0
     - +11.2 (trial 1); +12.0 flow (trial 2)
     - 0
     - 0
     - -
     - ``r40_reset_trials.rst``
   * - r41
     - 6630ca0
     - closing run from a fresh clone: six SIGNOFF PASS, the frame-pair derivative with the core reset mend; exit 2 on its hold-cell ceiling (own check)
     - +76.5 (frame pairs)
     - 0
     - +11.1 (frame pairs)
     - 0
     - 0
     - 15,278.9 (frame pairs, placed cells and macros)
     - ``r41_closing.rst``
   * - r42
     - d49e4f4
     - release run of the frame-pair derivative on run r41's build: SIGNOFF PASS, 29 checks; tagged v1.6
     - +76.5 (frame pairs)
     - 0
     - +11.1 (frame pairs)
     - 0
     - 0
     - 15,278.9 (frame pairs, placed cells and macros)
     - ``r42_release.rst``
   * - r43
     - eb8bf98
     - compact derivative with the core reset mend, trial layout in the working build: 28 passed, ``record`` failed on new figures; own checks, reset test and bad cases passed
     - +67.2 (compact)
     - 0
     - +10.8 (compact)
     - 1 listed edge (compact)
     - 0
     - 9,649.8 (compact, cell area)
     - ``r43_compact_reset_trial.rst``
   * - r44
     - 8500642
     - closing run from a fresh clone, run to its end; its records were lost with the machine before they were copied, and no figure of it is cited
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r45_closing.rst``
   * - r45
     - 8500642
     - closing run from a fresh clone: six SIGNOFF PASS, release 1.7 the compact derivative with the core reset mend; exit 2 on the frame-pair derivative's hold-cell ceiling (own check)
     - +67.2 (compact)
     - 0
     - +10.8 (compact)
     - 1 listed edge (compact)
     - 0
     - 9,649.8 (compact, cell area)
     - ``r45_closing.rst``
   * - r46
     - 02a58d1 (v1.7)
     - release run of the compact derivative with the core reset mend on run r45's build: SIGNOFF PASS, 29 checks; tagged v1.7
     - +67.2 (compact)
     - 0
     - +10.8 (compact)
     - 1 listed edge (compact)
     - 0
     - 9,649.8 (compact, cell area)
     - ``r46_release.rst``
