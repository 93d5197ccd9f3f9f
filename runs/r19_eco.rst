===================================
Run r19: Closing run of release 1.2
===================================

Commit 44344ee, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone beside the locked
limits, in 43 minutes (2,581 s) on 15 cores. It rebuilt release 1.1 from synthesis to GDS,
made the release 1.2 ECO on that database, and signed off both configurations in the one run.
The rebuilt release 1.1 has run r17's synthesized netlist, byte for byte (SHA-256
7114c8d2...1ead13), and run r17's final DEF and netlist, so its figures are run r17's. The run
wrote ``runs/signoff.csv``, whose release 1.1 rows it left as they were. The verdicts of the
ECO's configuration were::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    5 of 5 items passed
    PASS  design       14 of 14 items passed
    PASS  macros       19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS pdr_slice_eco1: 29 passed;
      not applicable: antenna, rebuilt, levels, faults, record

and of release 1.1's::

    SIGNOFF PASS pdr_slice: 28 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on both layouts with the sign-off runs' extracted parasitics
(``own checks: all passed`` on ``9_eco`` and on ``11_eco1``), and so did ``make eco1-nets``,
``make check-views``, ``make eco1-check-views`` (the abstract equal to release 1.1's, 305 pins
and the outline) and ``make power-points``. ``signoff/pending`` is empty.

1 Method
========

The RTL, model and testbench changes are ``eco/rtl.patch``, ``eco/model.patch`` and
``eco/tb.patch``. ``make eco1-source`` copies release 1.1's sources under ``build/eco1/src`` and
applies them with no fuzz, and the copy is synthesized with release 1.1's script. Synthesis
gives 57,074 cells, 13 more than release 1.1's, but it also rearranges logic that did not
change, so the ECO does not take its netlist whole.

``scripts/eco_patch.py`` simulates release 1.1's final netlist and the new one side by side,
16,384 patterns from the same register states, ports and macro outputs, and finds the
endpoints whose input changed: the 16 low bits of ``u_regs.read_word_q``, besides the 34 new
flops and the new gate. It copies their new fan-in cones into the old netlist, cut wherever an
old net has the same values and its cone reads the same registers, ports and macros, and
removes the old gates left without a load. It then checks the patched netlist against the new
one by simulation with another seed, at every register, gate and output. The edits are 254
cells added (34 flops, one gate and 219 gates of logic), 74 removed and 165 nets reused.

``flow/eco1_place.tcl`` applies the edits to release 1.1's ``9_eco.odb`` with every start cell
locked, swaps the new flops for scan flops, stitches them into the nearest chains between two
neighbours, drives their scan enables from one new buffer, hangs the two copies on two
free-running leaves and the new gate on the net of the free-running tree that brings its
flops nearest to their neighbours' arrival, sizes the gate for the clock-pin slew, and
legalizes the new cells. ``flow/eco1_route.tcl`` routes the changed nets incrementally,
repairs the new paths with the start cells held, routes them in detail, and fills.

2 Figures of the ECO
====================

The frozen check's figures, against release 1.1's final database as ``make`` rebuilds it, are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Run r19
     - Target or note
   * - ``cells_added``
     - 267
     - at most 600: 255 from the edits and the scan-enable buffer, 12 repair cells
   * - ``cells_removed``
     - 74
     - at most 150, the old read cones of bits 15:0, each named under ``except``
   * - ``cells_resized``
     - 0
     - none set
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``nets_rerouted``
     - 613
     - none set. The flow lists 466 nets whose wires it cleared; the router also moved
       wires of their neighbours.

The ECO took 100 s from release 1.1's GDS to its own: 2 s for the patched copy, 7 s of
synthesis, 21 s for the netlist patch, 17 s of placement, 42 s of routing and repair, and
18 s for the GDS. The new paths closed at +109.7 ps of setup at the slow corner and +13.3 ps
of hold at the fast corner by the flow's reports, above the 12 ps margin.
``runs/eco1_cells.png`` shows the new cells in red: most of them at the north edge beside the
register block, and the two copies and a few gates west of it, toward the rasterizer's last
stage.

3 Before and after
==================

Release 1.1's figures are run r19's rebuild, equal to run r17's.

.. list-table:: Release 1.1 and release 1.2
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target of 1.2
     - Release 1.1
     - Release 1.2
   * - Sign-off verdict
     - SIGNOFF PASS, with ``[frozen]``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Setup slack at SS
     - at least +45 ps
     - +62.1 ps
     - +62.1 ps
   * - Hold slack at FF
     - at least 0, new paths to 12 ps
     - +9.8 ps
     - +9.8 ps, new paths +13.3 ps
   * - ``accum_loop`` setup at SS
     - at least +200 ps
     - +253.3 ps
     - +253.5 ps
   * - ``link_`` outputs, setup at SS and hold at FF
     - setup at least +120 ps
     - +125.8 ps, +26.0 ps
     - +126.0 ps, +26.0 ps
   * - ``link_credit``, setup at SS and hold at FF
     - setup at least +120 ps
     - +135.5 ps, +25.7 ps
     - +135.7 ps, +25.6 ps
   * - Figure link inputs, setup and hold
     - at least 0
     - +336.2 ps, +11.3 ps
     - +336.2 ps, +11.3 ps
   * - ``fig_ready``, setup and hold
     - at least 0
     - +337.5 ps, +71.5 ps
     - +337.7 ps, +71.4 ps
   * - Register port inputs, setup and hold
     - at least 0
     - +5,824.3 ps, +10.6 ps
     - +5,824.1 ps, +10.7 ps
   * - Register port outputs, setup and hold
     - at least 0
     - +5,783.3 ps, +39.6 ps
     - +5,783.4 ps, +39.6 ps
   * - SLVT share of the cells
     - at most 35%
     - 10.8%
     - 10.9%
   * - Static IR drop at the streaming point
     - at most 3%
     - 0.65% (4.6 mV)
     - 0.65% (4.6 mV)
   * - Power at the streaming point, TT
     - at most 1% above 79.76 mW
     - 79.76 mW
     - 79.84 mW (+0.10%)
   * - Sustained throughput
     - 1.000
     - 1.000
     - 1.000
   * - Clock skew at SS, ``clk``
     - at most 50 ps
     - 28.0 ps
     - 28.0 ps
   * - Standard cells after synthesis (sign-off's count)
     - at most 72,000
     - 57,061
     - 57,065
   * - Placed cells, cell area, utilization
     - none set
     - 61,459, 9,518.2 um\ :sup:`2`, 57.66%
     - 61,652, 9,546.6 um\ :sup:`2`, 57.76%
   * - Flops, clock gates
     - none set
     - 10,445, 60
     - 10,479, 61
   * - Hold-repair cells (``make hold-cells``)
     - none set
     - 1,152
     - 1,159 (7 more on shift hops)
   * - Scan chains on ``clk``
     - within 5%
     - 1,294 to 1,295
     - 1,295 to 1,323 (2.2%)
   * - Line and branch coverage
     - at least 90%
     - 99.8%, 99.5%
     - 99.8%, 99.5%
   * - Mutants caught, all and control
     - at least 85%, 70%
     - 96.7%, 85.0%
     - 96.7%, 85.0%
   * - Abstract against release 1.1
     - pins and outline equal
     - -
     - equal

4 Failures on the way
=====================

These came before the closing run, on the working build, and each was mended in the commit
named.

- The first routing round moved ten start cells: the repairs legalize what they size, and the
  start cells were locked only around the final legalization. They are now locked for the
  whole round (829b90f).
- The new gate, hung where the other gates hang and driving its flops directly, clocked them
  about 100 ps early. New paths began at -145 ps of setup, and a scan hop into a release 1.1
  flop at -19 ps of hold. It moved to a free-running leaf (829b90f), where the project's clock
  check then read 62.2 ps of skew from placement estimates, against 50. The gate now takes the
  net that brings its flops nearest to their neighbours (750ea7c), and the check reads 28.0 ps
  with extracted parasitics.
- Both copies took one leaf, whose net gained two flop inputs, and ``make eco1-nets`` failed
  (50ca852).
- Sign-off's equivalence and RTL checks failed on the 32 registers behind the new gate. The
  netlist patch had taken the counters' clear condition, the reset ORed with the ``CONTROL``
  decode, for the reset alone, because the decode is so rare that the two had one signature.
  The sign-off bench on that layout failed too, in four runs on the final netlist (faults with
  seeds 1 and 2, registers and workload, for example "after CLEAR: RASTER_PEAK reads 256,
  expected 0"). A reused net must now read the same registers and ports (e2b7708), and both
  proofs pass.
- The own checks of the ECO overrode ``RTL`` and ``RESULTS``, which release 1.1's synthesis and
  layout rules also read, and a run began to rebuild release 1.1 from the patched RTL in the
  working build before it was stopped. The build was restored from run r17's files, the
  simulations now read ``CHECK_RTL``, and the layout is passed by name (750ea7c).
- The ECO's view check set the view folder for its prerequisites too, so release 1.1's slow
  views were written over the ECO's. The check now names its folders outright (3ad838f).
- The project's own equivalence proof of the patched netlist before layout against the patched
  RTL (``make eco1-equivalence``) ended undecided after 779 s, with exit code 2. It is not a
  pass and was not used. Sign-off's ``equiv`` and ``rtl`` checks prove the final netlist.

5 Not checked or weak
=====================

- The netlist patch chooses its cuts by simulation and by the registers that a cone reads.
  That is not a proof, and a wrong cut shows only in sign-off's equivalence and RTL checks and
  in the netlist bench, as it did once.
- The patched testbench narrows the order-free windows of the interface with the
  specification's rule of one update a cycle, so a design that met only the interface could
  fail a read taken while a tile is rasterized.
- The review's finding R11 asked for a cover statement. The bench prints the outcome of its
  clears beside the figure's edge instead.
- The ECO's own bad cases (``make eco1-bad``: two net-check cases, two abstract cases and one
  gate case) were run on the working build while the release was made, not in this run, and
  each failed as it should. ``make signoff`` runs them from commit 77bf395 on.
- One chain holds 1,323 flops, 2.2% more than the others.
