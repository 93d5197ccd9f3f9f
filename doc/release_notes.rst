=================================
Glencoe-PDR Slice Release Notes
=================================

1 Release 1.7
=============

Release 1.7 is ``pdr_slice_compact`` with the core reset mend, for a chip whose memory list
carries the 256 x 128 SRAM: release 1.5's function at 1.0 GHz, its outline (182.736 x 129.600
um), its 305 pins, each with its layer, position and size, its nine macros of four types and
its locked limits, laid out anew (*Glencoe-PDR Slice Specification*, sections 11 and 11.10). It
drops into release 1.5's slot, and the chip takes all its masks and views.

The mend makes the block keep its rule that no port accepts a transfer while the logic behind
it is in reset. Releases 1.6 and 1.7 carry it. Releases 1.0 to 1.5 do not: at a core reset
they accept a record offered at edge E + 2, which a fracture engine reset by the same pin
through a synchronizer of its own still offers, while the figure input is already in reset,
and the record is lost. With the mend the core's registers are reset at edges E + 3 to F + 2,
``fig_ready`` and ``link_valid`` are cleared from edge E + 2, and ``fig_ready`` rises again
from edge F + 3 (*Glencoe-PDR Slice Interface*, section 5). A chip whose memory list carries
the 256 x 128 SRAM takes release 1.7, and one without it release 1.6 (*Glencoe-PDR Slice
Integration Notes*, section 1). Releases 1.0 to 1.5 stay buildable from their commits, and
``make signoff`` rebuilds releases 1.1 to 1.4 and 1.6 beside release 1.7, which takes release
1.5's place there.

Its closing run r45 at commit 8500642 gave SIGNOFF PASS for all six configurations in one ``make
signoff`` from a fresh clone: release 1.1, release 1.2's ECO, release 1.4's base and ECO,
release 1.7 and the frame-pair derivative of release 1.6, whose layout came out as in run r41.
The release run r46 at commit 02a58d1, which adds only records to it (run r45's rows and
pictures and trial run r43's record), gave SIGNOFF PASS with 29 checks, lock and record
included, so that commit is release 1.7. ``make signoff`` itself ended with exit status 2 on one
of the project's own checks: the frame-pair derivative holds 1,338 hold-repair cells against the
project's ceiling of 1,249, as in release 1.6 (section 2.4). Release 1.7 holds 1,139, and every
other own check, view check and comparison of the run passed.

1.1 Contents
------------

The release changes the items listed below. The sources, constraints and layout settings of
releases 1.1 to 1.4 keep their content, and the frame-pair derivative's copy comes out file for
file as in release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Where
   * - The core reset mend's RTL, testbench and model patches and its bench runs, taken by the
       compact derivative's copy (checked to differ from release 1.4's only in the files that
       the patches name); the frame-pair derivative's copy is built from it with its wrapper
     - ``compact/rtl.patch``, ``model.patch``, ``tb.patch``, ``runs.txt``,
       ``compact/design.py``, ``compact/compact.mk``, ``frame_pairs/design.py``,
       ``frame_pairs/frame_pairs.mk``
   * - Synthesis keeping ``pdr_core_reset_sync`` whole, and the reset simulation with three
       core stages and the port reset's bad case, on the compact derivative
     - ``compact/compact.mk``, ``tests/cases/core_reset_link_valid_port_lost.sed``
   * - The figure input's reset test on both mended copies, with the mend reversed and two
       further bad designs
     - ``compact/reset_test.mk``, ``scripts/fig_reset_tb.sv``, ``tests/cases/fig_reset_*``
   * - The ECO round's limit repair on the test enables' nets, named for the compact outline
     - ``flow/compact.tcl``
   * - The reset crossing's reason, naming the three-flop synchronizer
     - ``signoff/pdr_slice_compact.toml``

1.2 Build
---------

``make compact-source`` makes the derivative's copy with the mend, ``make compact-STAGE`` runs a
stage of the flow on it (``compact-place``, ``compact-gds``), ``make compact-views`` and ``make
compact-check-views`` write and check its views, and ``make compact-reset-test`` and ``make
compact-reset-test-bad`` run the figure input's reset test and its bad designs. ``make signoff``
builds and signs off the derivative after releases 1.1 and 1.2, beside release 1.4 and the
frame-pair derivative.

1.3 Targets
-----------

The targets are listed below with release 1.5's figures from run r41 and release 1.7's from the
closing run r45 at commit 8500642. Setup, hold, skews, wire length and cells are sign-off's,
the port, loop and SLVT figures the project's targets check on the sign-off parasitics, and
power and energy the project's power points on those parasitics at TT. The frame-pair
derivative's figures from the same run are in the README.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Figure
     - Target of 1.7
     - Release 1.5, r41
     - Release 1.7, r45
   * - Sign-off verdict
     - SIGNOFF PASS, die area at most 23,818 um\ :sup:`2`
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Outline, pins and macros
     - release 1.5's outline, 305 pins with the same layer, position and size, nine macros
     - 182.736 x 129.600 um (23,682.6 um\ :sup:`2`), nine macros of four types
     - the same; abstract equal pin for pin
   * - Core reset
     - no record accepted while the figure input is in reset
     - not met (edge E + 2)
     - met (``make compact-reset-test``)
   * - Setup at SS, 5% OCV, both modes
     - at least +20 ps
     - +75.1 ps (``shift`` +402.2 ps)
     - +67.2 ps (``shift`` +377.8 ps)
   * - Hold at FF, both modes
     - at least 0, repaired to 12 ps
     - +10.8 ps
     - +10.8 ps
   * - ``accum_loop`` setup at SS
     - at least +100 ps
     - +273.0 ps
     - +274.8 ps
   * - ``link_`` outputs and ``link_credit``
     - setup at least +20 ps, hold at least 0
     - setup +126.0 and +144.8 ps, hold +23.5 and +22.9 ps
     - setup +115.6 and +146.7 ps, hold +26.2 and +17.1 ps
   * - ``fig_``, ``fig_ready`` and ``reg_`` ports
     - setup and hold at least 0
     - setup +308.3 ps, hold +10.6 ps at worst
     - setup +305.0 ps, hold +11.9 ps at worst
   * - SLVT share, IR drop, throughput
     - at most 35%, at most 3%, 1.000
     - 13.1%, 0.63%, 1.000
     - 13.6%, 0.63%, 1.000
   * - Logic energy per beat, streaming point, TT
     - at most 1.05 times release 1.2's 21.549 pJ
     - 21.599 pJ
     - 21.789 pJ, 1.011 times release 1.2's
   * - Total power, streaming point, TT, with the planning figures
     - reported
     - 79.874 mW
     - 80.064 mW (sign-off's power: 80.07 mW)
   * - Clock skew and port registers, SS
     - at most 45 ps
     - 36.2 ps, 17.0 ps
     - 25.0 ps, 10.8 ps
   * - Scan
     - 8 ``clk`` chains within 5% and the ``reg_clk`` chain, shift at 100 MHz, gate check
     - 1,303 to 1,310 flops (0.5%) and 86, 61 gates
     - 1,302 to 1,310 flops (0.6%) and 86, every chain shifts, 61 gates pass
   * - Coverage and mutants, all and control
     - 90% and 90%, 85% and 70%
     - 99.8%, 99.5%, 96.7%, 85.0%
     - 99.8%, 99.6%, 96.7%, 85.0%
   * - Equivalence
     - the netlist proved equal to its RTL
     - proved
     - proved (sign-off ``equiv`` and ``rtl``; the project's proof in CI)
   * - Routing
     - no overflow beyond the listed edges, no marker, DRC and antennas as sign-off requires
     - one listed edge a track over the reserve, no marker, DRC passes
     - one listed edge a track over the reserve, no marker, DRC passes
   * - Utilization, final
     - reported
     - 68.92%
     - 69.06%
   * - Spares
     - 0.5% to 2% of cell area, every point within 20 um
     - 55 clusters, 605 cells, 0.73%, worst 15.4 um
     - 55 clusters, 605 cells, 0.73%, worst 15.6 um
   * - Wire length; cells synthesized, placed; cell area
     - none set
     - 399,675 um; 56,799, 61,887; 9,618.6 um\ :sup:`2`
     - 403,797 um; 57,157, 62,048; 9,649.8 um\ :sup:`2`
   * - Hold cells
     - ceiling 1,249
     - 1,169 (run r33)
     - 1,139

Setup is 7.9 ps lower than release 1.5's, on a new placement of the same logic whose worst path
ends at the rasterizer's lane coverage registers, 47 ps above the target (run r43).

1.4 Known limitations
---------------------

- The mend's property, that no record is accepted while the figure input is in reset, is
  checked inside the block by ``make compact-reset-test`` on the RTL only, since its monitor
  reads the figure input's reset. At the ports a record lost at edge E + 2 looks the same with or
  without the mend, so the bench tells the two apart by ``fig_ready`` at edge F + 3 and by the
  stall flags; on the copy with the mend reversed all twelve bench runs fail (run r43). The
  bench's guard against a stale beat at edge F rests on its ``core_reset`` run, and its
  ``fig_reset`` phase must stay the last of its run, as in release 1.6 (section 2.4).
- Two mutants survive that lose the reset of ``u_fig_buf.write_en_q`` and ``u_split.word_read_q``;
  no run observes them, as in release 1.6.
- The worst hold is +10.8 ps at sign-off against the flow's 12 ps repair margin, as in releases
  1.2 to 1.6.
- The upper dose-plane macros take their clock 38.2 to 39.9 ps ahead of the register mean at SS
  by the project's clock check on the sign-off parasitics, against at least 30 ps wanted. With
  the flow's own parasitics the check read 25.7 to 28.3 ps and failed (run r43).
- The layout routes with one listed gcell edge a track over the reserve, as release 1.5's did.
  Release 1.5's row fill and M6 counts over the west lower plane (section 3.4) were not taken
  again.
- Release 1.5's other limitations stand (section 3.4).

2 Release 1.6
=============

Release 1.6 is ``pdr_slice_frame_pairs``, a derivative of release 1.5's compact slice for a chip
whose memory list carries no 256 x 128 SRAM: each pass frame is built from two 256 x 64 SRAMs
(``fakeram_256x64``), bits 63:0 in one and 127:64 in the other, so that the slice holds eleven
macros of three types (*Glencoe-PDR Slice Specification*, section 12). Its clocks, constraints,
outline (182.736 x 129.600 um) and 305 pins, each with its layer, position and size, are
release 1.5's, so it drops into release 1.5's slot at the chip. The frozen RTL is unchanged;
the derivative is built from release 1.5's patched copy with a new pass-frame wrapper and the
core reset mend (specification, section 11.10).

The mend makes the block keep its rule that no port accepts a transfer while the logic behind
it is in reset. Release 1.6 is the first release that carries it. Releases 1.0 to 1.5 do not:
at a core reset they accept a record offered at edge E + 2, which a fracture engine reset by
the same pin through a synchronizer of its own still offers, while the figure input is already
in reset, and the record is lost. In release 1.6 the core's registers are reset at edges E + 3
to F + 2, ``fig_ready`` and ``link_valid`` are cleared from edge E + 2, and ``fig_ready`` rises
again from edge F + 3 (*Glencoe-PDR Slice Interface*, section 5). Releases 1.0 to 1.5 stay
buildable as they are from their commits and from ``make signoff``.

Its closing run r41 at commit 6630ca0 gave SIGNOFF PASS for all six configurations in one
``make signoff`` from a fresh clone: release 1.1, release 1.2's ECO, release 1.4's base and ECO,
release 1.5 and the frame-pair derivative with the mend. With the new lock the derivative's
``power`` and ``ir`` checks pass, and ``signoff/pending`` is empty. Release 1.6 is commit
d49e4f4, tagged ``v1.6``, and the release run r42 passed the release bar on run r41's build.
``make signoff`` itself ended with exit status 2 on one of the project's own checks: the
derivative holds 1,338 hold-repair cells against the project's ceiling of 1,249 (section
1.4). Every other own check, view check and comparison of the run passed.

2.1 Contents
------------

The release adds the items listed below. The sources, constraints and layout settings of
releases 1.1 to 1.5 keep their content, and releases 1.1 to 1.5 still rebuild byte for byte
(run r41).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Where
   * - The pass-frame wrapper over two 256 x 64 SRAMs, the derivative's copy (checked to differ
       from release 1.5's only in that wrapper and the files that its patches name), its make
       include, targets and sign-off configuration with the locked limits
     - ``frame_pairs/``, ``signoff/pdr_slice_frame_pairs.toml``
   * - The wrapper's lockstep test against release 1.5's wrapper, with four bad wrappers
     - ``scripts/frame_pair_tb.sv``, ``frame_pairs/wrapper_test.mk``,
       ``tests/cases/frame_pair_wrapper_*.sed``
   * - Frame halves found by their shared address net and stacked in each frame's place
     - ``flow/floorplan.tcl``, ``flow/frame_pairs.tcl``, ``scripts/check_floorplan.tcl``
   * - Repair of nets held by case analysis (the clock gates' test enable) in the ECO round
     - ``flow/eco.tcl``
   * - The abstract compared with release 1.5's pin for pin, with bad cases, and a floorplan case
       with a frame half turned
     - ``tests/cases/frame_pairs_lef_*.sed``, ``tests/cases/frame_pairs_floorplan_half_turned.sed``
   * - The compact derivative's plane channel stated from its measured contents; its layout is
       unchanged
     - ``flow/compact.tcl``
   * - The core reset mend on the derivative's copy: a three-flop core reset synchronizer whose
       second stage clears ``fig_ready`` and ``link_valid``, with the testbench and model moved
       to the new edges and a ``fig_reset`` phase in three bench runs
     - ``frame_pairs/rtl.patch``, ``model.patch``, ``tb.patch``, ``runs.txt``,
       ``frame_pairs/design.py``
   * - The figure input's reset test, with a monitor inside the block, on the mended copy and on
       the copy with the mend reversed, with two further bad designs
     - ``scripts/fig_reset_tb.sv``, ``frame_pairs/reset_test.mk``,
       ``tests/cases/frame_pairs_reset_*``
   * - The four-state reset simulation taught a three-flop core synchronizer
       (``+core_reset_stages=3``), with a bad case for ``link_valid``'s port reset
     - ``scripts/reset_sim_tb.sv``, ``scripts/checks.mk``,
       ``tests/cases/frame_pairs_link_valid_port_lost.sed``
   * - The locked limits without a planning figure for the absent 256 x 128 SRAM
     - ``signoff/pdr_slice_frame_pairs.limits.toml``

2.2 Build
---------

``make frame-pairs-source`` makes the derivative's copy, ``make frame-pairs-STAGE`` runs a stage
of the flow on it (``frame-pairs-place``, ``frame-pairs-gds``), ``make frame-pairs-views`` and
``make frame-pairs-check-views`` write and check its views, and ``make
frame-pairs-wrapper-test`` and ``make frame-pairs-wrapper-test-bad`` run the wrapper's lockstep
test and its bad cases, and ``make frame-pairs-reset-test`` and ``make
frame-pairs-reset-test-bad`` the figure input's reset test and its bad designs. ``make signoff`` builds and signs off the derivative after release
1.4's base and ECO, beside releases 1.1, 1.2 and 1.5.

2.3 Targets
-----------

The targets are listed below with release 1.5's figures and the derivative's, both from the
closing run r41 at commit 6630ca0, in which release 1.5's layout came out as in runs r33 and
r36. Setup, hold, skews, wire length and cells are sign-off's, the port, loop and SLVT figures
the project's targets check on the sign-off parasitics, and power and energy the project's
power points on those parasitics at TT.

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - Figure
     - Target of 1.6
     - Release 1.5, r41
     - Frame-pair derivative, r41
   * - Sign-off verdict
     - SIGNOFF PASS, die area at most 23,818 um\ :sup:`2`
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Outline and pins
     - release 1.5's outline and 305 pins, same layer, position and size
     - 182.736 x 129.600 um (23,682.6 um\ :sup:`2`)
     - the same; abstract equal pin for pin
   * - SRAM macros
     - eleven of three types
     - nine of four types
     - eleven of three types
   * - Core reset
     - no record accepted while the figure input is in reset
     - not met (edge E + 2)
     - met (``make frame-pairs-reset-test``)
   * - Setup at SS, 5% OCV, both modes
     - at least +20 ps
     - +75.1 ps (``shift`` +402.2 ps)
     - +76.5 ps (``shift`` +421.6 ps)
   * - Hold at FF, both modes
     - at least 0, repaired to 12 ps
     - +10.8 ps
     - +11.1 ps
   * - ``accum_loop`` setup at SS
     - at least +100 ps
     - +273.0 ps
     - +296.3 ps
   * - ``link_`` outputs and ``link_credit``
     - setup at least +20 ps, hold at least 0
     - setup +126.0 and +144.8 ps, hold +23.5 and +22.9 ps
     - setup +133.7 and +161.6 ps, hold +25.6 and +14.9 ps
   * - ``fig_``, ``fig_ready`` and ``reg_`` ports
     - setup and hold at least 0
     - setup +308.3 ps, hold +10.6 ps at worst
     - setup +280.0 ps, hold +11.9 ps at worst
   * - SLVT share, IR drop, throughput
     - at most 35%, at most 3%, 1.000
     - 13.1%, 0.63%, 1.000
     - 10.7%, 0.63%, 1.000
   * - Logic energy per beat, streaming point, TT
     - at most 1.05 times release 1.5's 21.599 pJ
     - 21.599 pJ
     - 21.461 pJ, 0.994 times
   * - Total power, streaming point, TT, with the planning figures
     - reported
     - 79.874 mW
     - 87.373 mW (sign-off's ``power``: 87.38 mW)
   * - Clock skew and port registers, SS
     - at most 45 ps
     - 36.2 ps, 17.0 ps
     - 25.0 ps, 13.4 ps
   * - Scan
     - 8 ``clk`` chains within 5% and the ``reg_clk`` chain, shift at 100 MHz, gate check
     - 1,303 to 1,310 flops (0.5%) and 86, 61 gates
     - 1,304 to 1,310 flops (0.5%) and 86, every chain shifts, 61 gates pass
   * - Coverage and mutants, all and control
     - 90% and 90%, 85% and 70%
     - 99.8%, 99.5%, 96.7%, 85.0%
     - 99.8%, 99.6%, 96.7%, 85.0%
   * - Equivalence
     - the netlist proved equal to its RTL
     - proved
     - proved (sign-off ``equiv`` and ``rtl``; the project's proof in CI)
   * - Routing
     - no overflow beyond the listed edges, no marker, DRC and antennas as sign-off requires
     - one listed edge a track over the reserve, no marker, DRC passes
     - no edge over the reserve, no marker, DRC passes
   * - Utilization, final
     - reported
     - 68.92%
     - 68.82%
   * - Spares
     - 0.5% to 2% of cell area, every point within 20 um
     - 55 clusters, 605 cells, 0.73%, worst 15.4 um
     - 55 clusters, 605 cells, 0.74%, worst 15.6 um
   * - Wire length; cells synthesized, placed; cell area
     - none set
     - 399,675 um; 56,799, 61,887; 9,618.6 um\ :sup:`2`
     - 401,515 um; 56,746, 61,816; 9,590.7 um\ :sup:`2`
   * - Hold cells
     - ceiling 1,249
     - 1,169 (run r33)
     - 1,338, over the ceiling (section 2.4)

The derivative's total power counts the SRAMs' views and the locked planning figures of its
eleven macros, and the two added clock pins of each frame.

2.4 Known limitations
---------------------

- The derivative holds 1,338 hold-repair cells, over the project's ceiling of 1,249, so
  ``make frame-pairs-own-checks`` fails and ``make signoff`` ends with exit status 2. The cells
  pad wide register-to-register pipelines whose stages hang on different clock-gate branches.
  At FF the later stage's clock arrives 26 to 35 ps after the earlier one's, and about 30 ps
  decides whether each bit of such a pipeline takes a delay cell, so the count moved from 921
  (run r36) to 1,174 and 1,338 between layouts of nearly equal netlists (run r40). Sign-off's
  hold passes, and the 89 cells over the ceiling are under 0.1% of the cell area. The ceiling
  is not raised.
- The mend's property, that no record is accepted while the figure input is in reset, is
  checked inside the block by ``make frame-pairs-reset-test`` on the RTL only, since its monitor
  reads the figure input's reset. At the ports a record lost at edge E + 2 looks the same with or
  without the mend, so the bench tells the two apart by ``fig_ready`` at edge F + 3 and by the
  stall flags. Only the bench's ``core_reset`` run has link traffic at edges E + 1 and E + 2 of a
  reset, so the guard against a stale beat at edge F rests on that run.
- The testbench's figure source in ``fig_reset`` is quiet during the reset, so the port monitor
  of records taken at edges E + 3 to F + 2 sees traffic there only in ``core_reset``. The phase
  must stay the last of its run, because the simulator dropped one assignment that ended its
  source mode (the phase leaves the mode set).
- Two mutants survive that lose the reset of ``u_fig_buf.write_en_q`` and ``u_split.word_read_q``;
  no run observes them, as before the mend.
- The derivative's worst hold is +11.1 ps at sign-off against the flow's 12 ps repair margin, as
  in releases 1.2 to 1.5.
- The flow's repair timed no net held by case analysis, so the clock gates' test-enable net
  reached 355.8 ps of slew in trial 1 (run r35). The ECO round now lifts the case analysis on
  the ports that a layout's settings name; only the derivative names them, so the older
  releases rebuild unchanged, and sign-off's electrical check passes on each of them.
- Release 1.5's limitations stand (section 3.4).

3 Release 1.5
=============

Release 1.5 is ``pdr_slice_compact``, an area-reduced derivative of the slice: release 1.4's
function (release 1.2's ``RASTER_PEAK`` and release 1.4's stall flags) laid out again at the
requirements' 1.0 GHz in a die of 182.736 x 129.600 um, 84.5% of the frozen 28,022
um\ :sup:`2`, with release 1.2's 305 pins on the same sides and in the same order
(*Glencoe-PDR Slice Specification*, section 11). The frozen RTL is unchanged; the derivative is
built from the patched copy that release 1.4's ECO uses, resynthesized at 1.0 GHz. Releases 1.0
to 1.4 stay buildable from their commits and from ``make signoff``.
Its closing run r33 at commit 791aba0 gave SIGNOFF PASS for release 1.1, release 1.2's ECO,
release 1.4's base and ECO, and the derivative in one ``make signoff`` from a fresh clone, with
exit status 0. The release is commit 2aa3a5f, tagged ``v1.5``, at which ``signoff run ...
--release`` passed for all five configurations on run r33's build (run r34).

3.1 Contents
------------

The release adds the items listed below. The sources, constraints and layout settings of
releases 1.1 to 1.4 keep their content, and release 1.1 still rebuilds byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Where
   * - The derivative's copy of the sources and its design description at 1.0 GHz, its make
       include, targets and sign-off configuration
     - ``compact/``, ``signoff/pdr_slice_compact.toml``
   * - The outline, arrangement, routability-driven placement, spares and hold settings
     - ``flow/compact.tcl``; the spares' estimate in ``flow/floorplan.tcl``, the placement
       modes in ``flow/global_place.tcl``
   * - The pins moved to the new edges, order and spacing kept and windows held, with bad cases
     - ``scripts/pin_move.py``, ``tests/cases/compact_pins_*.sed``
   * - The abstract compared with release 1.2's by side and order, and the abstract check
       against a named outline, with bad cases
     - ``scripts/lef_compare.py``, ``scripts/lef_check.py``, ``tests/cases/compact_lef_*.sed``
   * - A congestion map at global routing, checked against the router's own report
     - ``flow/congestion.tcl``, ``flow/congestion_picture.py``
   * - A count of the signal wires over each macro by layer and band
     - ``scripts/macro_crossings.py``
   * - Scan walks through clock inverters and delay cells
     - ``flow/cts.tcl``, ``flow/spares.tcl``, ``scripts/check_floorplan.tcl``
   * - Bad cases for the ECO stage's connectivity and router-marker checks of release 1.4
     - ``flow/eco2.tcl``, ``eco/eco2_layout.mk``, ``tests/cases/eco2_routed_*.sed``,
       ``tests/cases/eco2_splice_*.sed``

3.2 Build
---------

``make compact-source`` makes the derivative's copy and its pin table, ``make compact-STAGE``
runs a stage of the flow on it (``compact-place``, ``compact-gds``), ``make compact-views`` and
``make compact-check-views`` write and check its views, and ``make compact-congestion-picture``
draws its congestion map. ``make signoff`` builds and signs off the derivative after releases
1.1 and 1.2, beside release 1.4.

3.3 Targets
-----------

The targets are listed below with release 1.2's figures (run r19) and the derivative's from the
closing run r33 at commit 791aba0. Setup, hold, power, drop and wire length are sign-off's, and
the port, loop and SLVT figures the project's targets check on the sign-off parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - Figure
     - Target of 1.5
     - Release 1.2, r19
     - Compact derivative, r33
   * - Sign-off verdict
     - SIGNOFF PASS, die area at most 23,818 um\ :sup:`2`
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Die and core
     - 1.4:1 on the macro grid
     - 196.560 x 142.560 um (28,021.6 um\ :sup:`2`), core 192.240 x 138.240 um
     - 182.736 x 129.600 um (23,682.6 um\ :sup:`2`, 84.5%), core 178.416 x 125.280 um (1.424:1)
   * - Setup slack at SS, 5% OCV, both modes
     - at least +20 ps
     - +62.1 ps
     - +75.1 ps (``shift`` +402.2 ps)
   * - Hold slack at FF, both modes
     - at least 0, repaired to 12 ps
     - +9.8 ps
     - +10.8 ps
   * - ``accum_loop`` setup slack at SS
     - at least +100 ps
     - +253.5 ps
     - +273.0 ps
   * - ``link_`` outputs and ``link_credit``
     - setup at least +20 ps, hold at least 0
     - setup +126.0 and +135.7 ps, hold +26.0 and +25.6 ps
     - setup +126.0 and +144.8 ps, hold +23.5 and +22.9 ps
   * - ``fig_``, ``fig_ready`` and ``reg_`` ports
     - setup and hold at least 0
     - setup +336.2 ps, hold +10.7 ps at worst
     - setup +308.3 ps, hold +10.6 ps at worst
   * - SLVT share, IR drop, throughput
     - at most 35%, at most 3%, 1.000
     - 10.9%, 0.65%, 1.000
     - 13.1%, 0.63%, 1.000
   * - Logic's energy per beat, streaming point, TT
     - at most 1.05 times release 1.2's
     - 21.549 pJ
     - 21.599 pJ, 1.002 times
   * - Switching power of nets, streaming point, TT
     - reported
     - 7.61 mW of 79.84 mW
     - 7.56 mW of 79.88 mW
   * - Clock skew and port registers from the mean, SS
     - at most 45 ps
     - 28.0 ps, 12.2 ps
     - 36.2 ps, 17.0 ps
   * - Scan
     - 8 ``clk`` chains within 5% and the ``reg_clk`` chain, shift at 100 MHz, gate check
     - 1,295 to 1,323 flops, 61 gates
     - 1,303 to 1,310 flops (0.5%) and 86, every chain shifts, 61 gates pass
   * - Coverage and mutants, all and control
     - 90% and 90%, 85% and 70%
     - 99.8%, 99.5%, 96.7%, 85.0%
     - 99.8%, 99.5%, 96.7%, 85.0%
   * - Equivalence
     - the netlist proved equal to its RTL
     - proved
     - proved (sign-off ``equiv`` and ``rtl``; the project's proof in CI)
   * - Routing
     - no overflow beyond the listed edges, no marker, DRC and antennas as sign-off requires
     - no overflow, no marker
     - one edge a track over the reserve at global routing, listed; no marker; DRC passes
   * - Utilization
     - starting figure within one point of the plan's
     - 53.07% at the floorplan (release 1.1), 57.76% final
     - 63.42% at the floorplan (plan 63.4%), 68.92% final
   * - Spares
     - 0.5% to 2% of cell area, every point within 20 um
     - -
     - 55 clusters, 605 cells, 70.6 um\ :sup:`2` (0.73%), worst point 15.4 um
   * - Abstract
     - 305 pins on release 1.2's sides in its order
     - 305 pins
     - 305 pins, same sides, layers and order
   * - Wire length, cells
     - none set
     - 423,158 um; 57,065 synthesized, 61,652 placed, 9,546.6 um\ :sup:`2`
     - 399,675 um; 56,799 synthesized, 61,887 placed, 9,618.6 um\ :sup:`2`

The derivative meets setup with more margin than release 1.2, because synthesis at 1.0 GHz of
the same RTL that the 1.1 GHz grade uses leaves short paths, and its wires are 5.5% shorter.
The hold figure at FF stays under the 12 ps that the flow repairs to, as in every release.

3.4 Known limitations
---------------------

- The derivative's worst hold is +10.8 ps at sign-off against the flow's 12 ps repair margin,
  which the timers part by 1 to 2 ps, as in releases 1.2 to 1.4.
- The derivative's placement fills 70.7% of its free rows, against 55.0% in release 1.4's base,
  and the southern third of the west lower plane carries 135 nets on 175 M6 tracks. It routes
  with one gcell edge a track over the reserve and no marker, with little room for growth.
- The east edge's pins move with their edge by 6.528 um, and 84 ``link_data`` pins a further
  48 to 144 nm to stay within 20 um of the middle, since half the change of height is not a
  whole number of both layers' pitches. The order is kept.
- The floorplan check's bad cases are judged by failing, not by the reason of the failure, as in
  every release. On the derivative each case fails for its own item.
- The targets check with parasitics estimated from placement read the derivative's ``clk`` skew
  at 46.7 ps in trial 4 of run r32, over the 45 ps limit. With extracted parasitics it reads
  36.2 ps, and ``make signoff`` judges it so.
- The targets check's port figures count from the register that the constraints pick nearest
  the mean clock arrival, with that register's share of the clock path as credit, so two
  layouts' figures compare only where the same register is picked. The 16.2 ps more ``link_``
  setup that release 1.4's ECO read against its base comes from that choice alone (run r31).
- The SRAMs' timing views are typical-only and their power planning figures, DRC samples part of
  the die and treats the SRAMs as black boxes, and the locked bench's ``RASTER_PEAK`` sweep
  assumes a fixed clock phase (review finding R17). Release 1.4's other limitations stand
  (section 4.4), apart from the ECO stage's connectivity and marker checks, which now fail on
  their bad cases.

4 Release 1.4
=============

Release 1.4 prepares the 1.1 GHz grade for metal-only changes and makes one. Its base,
``pdr_slice_1100``, is the grade laid out again from release 1.3's synthesized netlist with 71
clusters of spare cells and with the credit register beside its pin. Its ECO,
``pdr_slice_1100_eco2``, adds the sticky stall flags ``STATUS[5]`` (``CREDIT_STALL``) and
``STATUS[6]`` (``FIG_STALL``) on spare cells alone, so that it differs from the base only in
wires and vias on M2 to M5 (*Glencoe-PDR Slice Specification*, section 10, and *Glencoe-PDR
Slice Interface*, section 4.2). Releases 1.0 to 1.3 stay buildable from their commits; release
1.3's grade without spares is commit b112041.
Its closing run r29 at commit 1e5b5f8 gave SIGNOFF PASS for release 1.1, release 1.2's ECO, the
base and the ECO in one ``make signoff`` from a fresh clone, with exit status 0. The release is
commit c446561, tagged ``v1.4``, at which ``signoff run ... --release`` passed for all four
configurations on run r29's build (run r30).

4.1 Contents
------------

The release adds the items listed below. Release 1.1's and 1.2's sources, constraints and
layout scripts keep their content, and release 1.1 still rebuilds byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Where
   * - Spare-cell clusters after global placement, their settings, and the register behind
       ``link_credit`` placed beside its pin
     - ``flow/spares.tcl``, ``flow/global_place.tcl``, ``flow/grade_1100.tcl``; spare flops
       held in ``flow/cts.tcl``
   * - The spare-cell check, its bad cases and picture
     - ``scripts/spare_check.py``, ``tests/cases/spares_*.sed``, ``grade/spares.mk``,
       ``flow/spare_picture.py``
   * - The flags as patches on the grade's copy: RTL, model and testbench, with the runs that
       carry the new tests
     - ``eco/eco2/``, ``eco/eco2.mk``
   * - Mapping onto spares, the edit check, the metal-only routing and the splice
     - ``scripts/eco2_map.py``, ``scripts/eco_patch.py``, ``flow/eco2.tcl``,
       ``flow/eco2_save.tcl``, ``flow/eco2_timing.tcl``, ``scripts/def_splice.py``,
       ``eco/eco2_layout.mk``
   * - The mask list from a per-layer comparison of the two GDS files
     - ``scripts/gds_layers.py``
   * - The ECO's own checks, views, pictures and energy
     - ``eco/eco2_checks.mk``
   * - The ECO's sign-off configuration, with ``[frozen]`` and its goals
     - ``signoff/pdr_slice_1100_eco2.toml``

4.2 Build
---------

``make grade-gds`` lays out the base. ``make eco2-source`` applies the three patches of
``eco/eco2/`` without offset or fuzz to the grade's copy, ``make eco2-synth`` synthesizes the
patched RTL as the reference of the ECO's equivalence proof, ``make eco2-edits`` maps the change
onto the base's spares, ``make eco2-layout`` routes the changed nets and writes the ECO's DEF,
database, netlist and GDS under ``build/eco2/results``, and ``make eco2-masks`` writes the mask
list. ``make eco2-views`` and ``make eco2-check-views`` write and check the ECO's views, the
mask list among them. ``make signoff`` builds and signs off releases 1.1 and 1.2 beside the base
and the ECO.

4.3 Targets
-----------

The targets are listed below with the figures of the closing run r29 at commit 1e5b5f8. Release
1.3's grade is run r26. Setup and hold are sign-off's, and the port, loop and SLVT figures the
project's targets check on each layout's sign-off parasitics.

.. list-table::
   :header-rows: 1
   :widths: 28 26 23 23

   * - Figure
     - Target
     - Base ``pdr_slice_1100``
     - ECO ``pdr_slice_1100_eco2``
   * - Sign-off verdict
     - SIGNOFF PASS; the ECO with ``[frozen]`` keeping ``base_layers``, ``pins``,
       ``pin_order``, ``outline``, ``clock_tree`` and V5 to M9
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks, ``frozen`` 13 of 13
   * - Cells added, removed and moved
     - 0 each (ECO)
     - -
     - 0, 0 and 0, none resized, 29 nets rerouted
   * - Layers that differ from the base's GDS
     - M1 to M5 and V1 to V4 only (ECO)
     - -
     - M2 to M5 and V1 to V4
   * - Setup slack at SS, 5% OCV, 909 ps, both modes
     - at least +20 ps; the ECO's new paths reported
     - +61.6 ps (``shift`` +311.7 ps)
     - +61.8 ps (``shift`` +311.6 ps); new paths at least +173.1 ps by the flow's timer
   * - Hold slack at FF, both modes
     - at least 0, the base repaired to 12 ps
     - +10.5 ps
     - +10.5 ps; new paths at least +37.5 ps by the flow's timer
   * - ``accum_loop`` setup slack at SS
     - at least +100 ps
     - +167.6 ps
     - +167.6 ps
   * - ``link_`` outputs and ``link_credit``
     - setup at least +20 ps, hold at least 0
     - setup +63.8 and +60.6 ps, hold +27.7 and +13.7 ps
     - setup +80.0 and +61.8 ps, hold +27.4 and +13.3 ps
   * - ``fig_``, ``fig_ready`` and ``reg_`` ports
     - setup and hold at least 0
     - setup +207.8 ps, hold +12.5 ps at worst
     - setup +174.6 ps, hold +12.2 ps at worst
   * - SLVT share, IR drop, throughput
     - at most 35%, at most 3%, 1.000
     - 14.5%, 0.72% (5.02 mV), 1.000
     - 14.5%, 0.72%, 1.000
   * - Logic's energy per beat, streaming point, TT
     - base at most 1.10 times release 1.2's, spares' share reported; ECO reported
     - 21.993 pJ, 1.021 times release 1.2's 21.549 pJ; spare cells 0.099 mW and their clock
       leaves 0.103 mW of 24.195 mW
     - 21.995 pJ, 1.021 times release 1.2's
   * - Clock skew and port registers from the mean, SS
     - at most 45 ps; the ECO unchanged from the base
     - 35.6 ps, 15.6 ps
     - 35.6 ps, 15.6 ps
   * - Scan
     - 8 ``clk`` chains within 5% and the ``reg_clk`` chain, shift at 100 MHz, gate check; the
       ECO's netlist shifts through every chain
     - 1,305 to 1,312 flops (0.5%) and 86, every chain shifts, 61 gates pass
     - every chain shifts, 61 gates pass
   * - Coverage and mutants
     - 90% and 90%, 85% and 70%
     - 99.8%, 99.5%, 96.7%, 85.0%
     - 99.8%, 99.5%, 96.7%, 85.0%, with a flag mutant in the draw
   * - Equivalence
     - the base as release 1.3; the ECO's netlist proved equal to the patched RTL resynthesized
     - proved against its synthesized netlist
     - proved: 163 outputs and 10,524 registers' next states
   * - Spares
     - 0.5% to 2% of the cell area, every point within 20 um along the axes; used and left
       reported
     - 71 clusters, 781 cells, 91.1 um\ :sup:`2` (0.93%), worst point 15.5 um
     - 13 used (2 flops, 4 inverters, 2 NAND2, 1 NOR2, 2 AOI21, 2 OAI21), 768 left
   * - Outline and abstract
     - the base equal to release 1.2's, the ECO equal to the base's
     - equal, 305 pins
     - equal, 305 pins
   * - Cells and area
     - none set
     - 57,729 synthesized, 63,088 placed, 9,774.2 um\ :sup:`2`, 58.62%
     - 63,088 placed, 9,774.2 um\ :sup:`2`

The credit register now stands 3.1 um from ``link_credit`` (47.5 um in run r26), and its setup
rose from +50.0 to +60.6 ps. The ``accum_loop`` group fell from run r26's +236.1 ps, because
repair after the tree resized fewer cells on the loop than there (run r28).

4.4 Known limitations
---------------------

- The ECO's mapping picks the nets that it taps by simulation and by an exhaustive check of each
  net's own cone, not by a proof. Sign-off's ``equiv`` proves the ECO's final netlist against
  the patched RTL resynthesized, and ``rtl`` against the patched RTL.
- Two mutants of the flags cannot be seen at the ports under the interface's order-free
  windows: a stall that wins over a ``CLEAR`` at the same edge, and ``FIG_STALL`` set one edge
  late. The bench accepts both.
- 19 of the 71 spare flops have a scan link routed on V5 or above, so a change on M1 to M5 alone
  cannot use them.
- Every changed net is routed anew, not only its new branch, so a net that runs above M5 in the
  base cannot be tapped. The mapping took ``fig_valid & ~rst`` for ``fig_valid`` for that
  reason.
- The mask list compares shapes, not text labels.
- The ECO stage's own check that every pin of a changed net is connected, and its check for
  router markers, have no bad case yet, so neither has been seen to fail on a bad input. The
  edit check, the refusal of nets routed above M5 or of new cells, and the mask comparison
  each fail on their bad cases.
- Release 1.3's limitations stand (section 5.4), apart from the ``RASTER_PEAK`` sweep, which the
  ECO's copy of the bench makes independent of the clocks' phase. The locked bench is unchanged.

5 Release 1.3
=============

Release 1.3 is ``pdr_slice_1100``, a 1.1 GHz grade of release 1.2's function. It is laid out
anew from synthesis with the core clock at a period of 909 ps, in release 1.2's outline and
with its pins, and it keeps release 1.2's registers, ports and throughput of one beat per
cycle (*Glencoe-PDR Slice Specification*, section 9). Release 1.2 stays as it was, and
``make`` rebuilds it as before. The grade is signed off: its closing run r26 at commit 7a7b0c3
gave SIGNOFF PASS for release 1.1, release 1.2's ECO and the grade in one ``make signoff`` from
a fresh clone. The release is commit b112041, tagged ``v1.3``, at which ``signoff run ...
--release`` passed for all three configurations on run r26's build (run r27). The grade's own checks failed in that run on
the hold-cell ceiling alone, and passed on the same build once commit 9edfab5 had allowed for
the grade's hold margin at macro inputs (run r26's record).

5.1 Contents
------------

The grade adds the items listed below to release 1.2. Release 1.2's sources, constraints and
layout scripts keep their content.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Where
   * - Constraints of ``func`` and ``shift`` with ``clk`` at 909 ps, the reset and crossing
       bounds at one core period and the scan ports at half of it
     - ``constraints/func_1100.sdc``, ``constraints/shift_1100.sdc``
   * - Layout settings that the grade changes, read after the release's own
     - ``flow/grade_1100.tcl``
   * - The grade's copy of the patched sources and its make rules
     - ``grade/design.py``, ``grade/grade.mk``
   * - Locked limits of the grade, and its sign-off configuration with its power window and
       goals
     - ``signoff/pdr_slice_1100.limits.toml``, ``signoff/pdr_slice_1100.toml``
   * - Release 1.1's pins as a table, built shape for shape by the grade's floorplan
     - ``grade/pins_r17.txt``, written by ``scripts/pin_table.py``
   * - Synthesis that keeps the reset synchronizer whole, so that ``rst_n`` reaches no logic
       past it
     - ``SYNTH_KEEP_MODULES`` in ``grade/grade.mk``, ``tools/synth.tcl``
   * - A hold margin of 17 ps at macro inputs
     - ``repair_macro_hold`` in ``flow/load.tcl``, set in ``flow/grade_1100.tcl``
   * - The grade's own targets, energy per beat against release 1.2's, and worst-path picture
     - ``grade/targets_1100.tcl``, ``scripts/beat_energy.py``, ``flow/path_picture.py``

The port budgets outside the block (400 ps, 650 ps and 4 ns) are times of the chip and stay
as they are, so the east link leaves the block 259 ps in place of 350 ps and the figure link
509 ps in place of 600 ps. The locked limits scale the SRAMs' planning figures for the IR
analysis with the clock, to 4.4 mW per 256x128, 2.75 mW per 256x64, 2.2 mW per 128x64 and
1.1 mW for the 256x32.

5.2 Build
---------

``make grade-source`` copies the patched sources that ``make eco1-source`` writes into
``build/grade1100/src`` and writes the grade's design description, in which every bench run
has the core clock at the grade's period. ``make grade-STAGE`` runs the Makefile's stage of
that name (for example ``grade-synth``, ``grade-place``, ``grade-gds`` or ``grade-early``) in
a make of its own on ``build/grade1100``, with the grade's constraints, settings and sign-off
configuration. The grade is synthesized and laid out whole, not made by ECO, so it shares no
database with release 1.2.

5.3 Targets
-----------

The targets of the grade are listed below beside those of release 1.2, with the grade's
figures from run r26 at commit 7a7b0c3. The energy per beat is the logic's power at the
streaming point at TT divided by the clock frequency.

.. list-table::
   :header-rows: 1
   :widths: 28 26 26 20

   * - Figure
     - Target of 1.3
     - Target of 1.2
     - 1.1 GHz grade
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, with ``[frozen]``
     - SIGNOFF PASS, 28 checks
   * - Setup slack at SS, 5% OCV, both modes
     - at least +20 ps
     - at least +45 ps
     - +49.9 ps (``shift`` +283.1 ps)
   * - Hold slack at FF, both modes
     - at least 0, repaired with a 12 ps margin
     - at least 0, new paths to 12 ps
     - +10.1 ps; the flow repairs to 12 ps, and macro inputs to 17 ps
   * - ``accum_loop`` setup slack at SS
     - at least +100 ps
     - at least +200 ps
     - +236.1 ps
   * - ``link_`` outputs and ``link_credit``, setup at SS and hold at FF
     - setup at least +20 ps, hold at least 0
     - setup at least +120 ps, hold at least 0
     - setup +65.9 and +50.0 ps, hold +33.3 and +19.1 ps
   * - ``fig_`` inputs, ``fig_ready`` and ``reg_`` ports, setup and hold
     - at least 0
     - at least 0
     - setup +230.5 ps, hold +13.0 ps at worst
   * - SLVT share
     - at most 35%
     - at most 35%
     - 16.7%
   * - Static IR drop per rail at the streaming point
     - at most 3%
     - at most 3%
     - 0.72% (5.02 mV)
   * - Sustained throughput
     - 1.000 beat per cycle
     - 1.000 beat per cycle
     - 1.000
   * - Logic's energy per beat at the streaming point, TT
     - at most 1.10 times release 1.2's
     - none set
     - 21.82 pJ, 1.012 times release 1.2's 21.55 pJ
   * - Power at the streaming point, TT, SRAMs included
     - none set
     - at most 1% above release 1.1's 79.76 mW
     - 88.00 mW
   * - Clock skew at SS, port registers from the mean clock arrival
     - at most 45 ps
     - at most 50 ps
     - 23.8 ps, 13.6 ps
   * - Scan: 8 chains on ``clk`` within 5% and the ``reg_clk`` chain, shifted at 100 MHz, and
       the clock-gate check
     - every chain shifts, every gate passes
     - every chain shifts, every gate passes
     - every chain shifts (1,299 to 1,300 flops on ``clk``, 86 on ``reg_clk``), 61 gates pass
   * - Line and branch coverage
     - at least 90%, 90%
     - at least 90%, 90%
     - 99.8%, 99.5%
   * - Mutants caught, all and control
     - at least 85%, 70%
     - at least 85%, 70%
     - 96.7%, 85.0%
   * - Outline and abstract
     - die 196.560 x 142.560 um, LEF pins and outline equal to release 1.2's
     - outline and pins equal to release 1.1's
     - 196.560 x 142.560 um, abstract equal to release 1.2's (305 pins)
   * - Standard cells after synthesis
     - about 48,000, at most 72,000
     - at most 72,000
     - 57,729
   * - Placed standard cells, cell area, utilization
     - none set
     - none set
     - 62,306, 9,704.7 um\ :sup:`2`, 58.36%

The base of the energy target is release 1.2's logic at the streaming point, 21.55 mW at
1.0 GHz or 21.55 pJ per beat, which leaves the grade 23.70 pJ per beat, or 26.07 mW at 1.1 GHz
(specification, section 9.8). That figure is the sign-off power check's split of run r19 at
commit 44344ee, and ``make eco1-power-points`` measured the same 21.549 mW on release 1.2's
layout in run r26, where ``make grade-power-points`` measured the grade's 24.000 mW at
1.1 GHz. Both read their own layout's sign-off parasitics at TT.

5.4 Known limitations
---------------------

The SRAM models of release 1.2 serve the grade unchanged. Their timing views are typical-only,
so every slack on an SRAM path is an estimate, and their power for the IR analysis is the
planning figures scaled with the clock, also an estimate (section 7.3). Sign-off reads the
grade's worst hold at +10.1 ps at a register end, under the 12 ps margin that the flow repairs
to, because the two timers part by 1.5 to 2.4 ps at such ends (runs r23 to r25). The
testbench's ``RASTER_PEAK`` CLEAR-edge sweep assumes a fixed phase between the two clocks,
which holds at 1.0 GHz but not in general at 909 ps (run r21).

6 Release 1.2
=============

Release 1.2 adds one read-only register, ``RASTER_PEAK`` at 0x0028, which shows the largest
number of updates of any tile since the last core reset or ``CLEAR``
(*Glencoe-PDR Slice Interface*, section 4.2, and *Glencoe-PDR Slice Specification*, section
3.7). It is made as a functional ECO on release 1.1's final routed database, and release 1.1
stays as it was: its RTL, model, testbench, constraints and layout scripts are unchanged,
and ``make`` still rebuilds its database with run r17's synthesized netlist and final DEF,
byte for byte (run r19). The Makefile gained the ECO's targets, and the project's own checks
name the sources that they simulate by a variable of their own. The die, the ports, the pin
places and the throughput are unchanged.

The closing run of the release is the whole sign-off run r19 at commit 44344ee. It rebuilt
release 1.1 from a clean checkout, made the ECO on it, and gave SIGNOFF PASS for both
configurations, ``pdr_slice`` with 28 checks and ``pdr_slice_eco1`` with 29, the frozen check
among them. The project's own checks, the net check of the ECO and the checks of both sets of
hand-off views passed in the same run. The release commit is 32413b0, tagged ``v1.2``, which
adds to 44344ee only documents, run records, pictures and bad cases that the layout does not
read. Its release run r20 passed the release bars on run r19's build, ``pdr_slice`` with 29
checks and ``pdr_slice_eco1`` with 30, the record check included. ``runs/eco1_cells.png``
shows the ECO's new cells in red over the routed block, and ``runs/eco1_routed.png`` is the
ECO'd layout (run r19).

6.1 Changes
-----------

The changes from release 1.1 are listed below.

- ``RASTER_PEAK`` at 0x0028 holds in bits 15:0 the most updates of one tile, taken between the
  tile's last record and its first beat. ``CLEAR`` clears it with the six counters, and the
  core reset clears it. It takes its count from two new flops on the rasterizer's
  ``upd_valid`` and ``upd_last``, so no net of release 1.1 gains more than one flop input, and
  the accumulate loop and the lanes are untouched.
- The RTL, model and testbench changes are the patches ``eco/rtl.patch``,
  ``eco/model.patch`` and ``eco/tb.patch``, which ``make eco1-source`` applies to a copy under
  ``build/eco1``. The sign-off configuration of the ECO is
  ``signoff/pdr_slice_eco1.toml``, with a ``[frozen]`` table on release 1.1's database.
- The ECO (specification, section 6.8): synthesis of the patched copy, a netlist patch that
  adds only the logic that is new, placement of the new cells in free sites with every
  release 1.1 cell locked, scan stitching and the new gate on the clock tree, incremental
  routing and repair, and fill. ``make eco1`` ran it in 100 s in run r19.
- ``make eco1-nets`` checks that no release 1.1 net gains more than one new flop or clock-gate
  input and that the cones of the accumulate loop's registers and of the lanes are unchanged.
  ``make eco1-check-views`` also compares the abstract with release 1.1's.
- The ECO's other targets are ``make eco1-own-checks``, ``make eco1-views``,
  ``make eco1-pictures`` and ``make eco1-bad``, and ``make signoff`` makes the ECO and signs
  off both layouts. CI also checks that the patches apply to the frozen sources, runs the ECO
  configuration's lock, design and bench on the patched copy, and runs the netlist patcher's
  small case and its faults.

6.2 Figures
-----------

The figures of release 1.2 beside those of release 1.1 are listed below, all from run r19 at
commit 44344ee, which rebuilt release 1.1 with run r17's netlist and layout and made the ECO
on it. The port figures come from the project's targets check (section 7.2).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Target of 1.2
     - Release 1.1
     - Release 1.2 (r19)
   * - Sign-off verdict
     - SIGNOFF PASS, with ``[frozen]``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Cells added, removed, resized, moved by the ECO
     - at most 600, 150, none set, 0
     - -
     - 267, 74, 0, 0
   * - New flop or clock-gate inputs on one release 1.1 net, changes in the cones of the
       accumulate loop and the lanes (``make eco1-nets``)
     - at most 1, none
     - -
     - 1, none
   * - Setup slack at SS, 5% OCV
     - at least +45 ps
     - +62.1 ps
     - +62.1 ps, new paths +109.7 ps
   * - Hold slack at FF
     - at least 0, new paths to 12 ps
     - +9.8 ps
     - +9.8 ps, new paths +13.3 ps
   * - ``accum_loop`` setup slack at SS
     - at least +200 ps
     - +253.3 ps
     - +253.5 ps
   * - Serializer link outputs, setup at SS and hold at FF
     - setup at least +120 ps
     - +125.8 ps, +26.0 ps
     - +126.0 ps, +26.0 ps
   * - ``link_credit``, setup at SS and hold at FF
     - setup at least +120 ps
     - +135.5 ps, +25.7 ps
     - +135.7 ps, +25.6 ps
   * - Figure link inputs, setup at SS and hold at FF
     - at least 0
     - +336.2 ps, +11.3 ps
     - +336.2 ps, +11.3 ps
   * - ``fig_ready``, setup at SS and hold at FF
     - at least 0
     - +337.5 ps, +71.5 ps
     - +337.7 ps, +71.4 ps
   * - Register port inputs, setup at SS and hold at FF
     - at least 0
     - +5,824.3 ps, +10.6 ps
     - +5,824.1 ps, +10.7 ps
   * - Register port outputs, setup at SS and hold at FF
     - at least 0
     - +5,783.3 ps, +39.6 ps
     - +5,783.4 ps, +39.6 ps
   * - SLVT share
     - at most 35%
     - 10.8%
     - 10.9%
   * - Static IR drop at the streaming point
     - at most 3%
     - 0.65% (4.6 mV)
     - 0.65% (4.6 mV)
   * - Power at the streaming point, TT, SRAMs included
     - at most 1% above 1.1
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
   * - Port registers from the mean clock arrival at SS
     - at most 50 ps
     - 13.0 ps
     - 12.2 ps
   * - Logic's power at the streaming point, TT
     - none set
     - 21.47 mW
     - 21.55 mW
   * - Abstract: outline and pins
     - equal to 1.1
     - -
     - equal, 305 pins
   * - Standard cells after synthesis
     - at most 72,000
     - 57,061
     - 57,065
   * - Placed standard cells, cell area, utilization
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
     - 1,159
   * - Scan chains on ``clk``
     - 8, within 5%
     - 1,294 to 1,295 flops
     - 1,295 to 1,323 flops (2.2%)
   * - Line and branch coverage
     - at least 90%
     - 99.8%, 99.5%
     - 99.8%, 99.5%
   * - Mutants caught, all and control
     - at least 85%, 70%
     - 96.7%, 85.0%
     - 96.7%, 85.0%

The project's own checks passed on the ECO'd layout with the sign-off run's parasitics, among
them the scan shift through every chain and the clock-gate check of all 61 gates. The port
registers' distance from the mean arrival and release 1.2's logic power are given in the
*Glencoe-PDR Slice Specification*, sections 9.6 and 9.8. The logic power of release 1.2 is the
sign-off power check's split, and release 1.1's is measured by ``make power-points``.

6.3 Known limitations
---------------------

Release 1.1's limitations (section 7.3) all stand. Those of the ECO are listed below. None of
them is a failed check.

- The netlist patch chooses which release 1.1 nets to reuse by simulation and by the registers
  that each cone reads, which is not a proof. Sign-off's equivalence and RTL checks prove the
  final netlist, and they caught one wrong choice on the way (run r19's record).
- The project's own equivalence proof of the patched netlist before layout
  (``make eco1-equivalence``) ended undecided and is not counted as a pass.
- The router moved wires of release 1.1 nets beside the changed ones, so sign-off counts 613
  nets rerouted where the ECO changed 466.
- The testbench checks reads taken while a tile is rasterized against the specification's rule
  of one update a cycle, which is narrower than the interface's order-free windows. The
  review's cover statement for finding R11 is a printed outcome.
- One scan chain holds 1,323 flops, 2.2% more than the others.

7 Release 1.1
=============

Release 1.1 recovers power and hold-repair cells from release 1.0, and keeps release 1.0's results
as its targets ask. The die, the ports, the function and the throughput are unchanged.
The RTL gained clock gates after its freeze, for review finding 3 of release 1.0 and the power
that ``make power-points`` measured on release 1.0's layout, and the testbench is the one
released in 1.0, held by the locked limits. The closing run of the release is the whole
sign-off run r17 at commit bdc28f0, SIGNOFF PASS with 28 checks. The release commit is
2a614e8, tagged ``v1.1``, whose release run r18 passed the release bars on run r17's build with
29 checks, the record check included. The RTL last changed in commit bdc28f0, which declares
the gated stage planes packed for the sign-off command's RTL check (runs r13 and r16).
``runs/floorplan.png``, ``runs/placed.png`` and ``runs/routed.png`` show run r17's layout.

7.1 Changes
-----------

The changes from release 1.0 are listed below.

- Power is signed off at the streaming point, the 2,560 cycles of the workload run's
  throughput window, in place of the average over the whole run, of which the core streams
  only about 3,100 cycles. ``make power-windows`` holds the window's bounds to the run, and
  ``make power-points`` measures the streaming and configuration points with their breakdown
  (*Glencoe-PDR Slice Specification*, section 6.6).
- 48 new clock gates clock the rasterizer's word pipeline, walk, figure setup and record
  queue, the accumulator's maps and pipeline, and the figure input, figure buffer and register
  block banks, on the valid of the data that they take. 60 gates now clock all but 143 of the
  10,445 flops (specification, section 4.4). ``make enable-duty`` prints every bank with its
  enable duty at both points.
- Each scan chain is ordered again by clock-tree leaf once the tree stands, with the same
  flops and ends (specification, section 4.5).
- Hold repair may use the kit's delay cells, and ``make hold-cells`` reports the repair cells
  by place and fails above 1,209.
- M6 holds back 10% of its tracks in global routing in place of 15%, global placement aims at
  58% density in place of 62%, and detailed routing may start with up to four gcell edges a
  track over the reserve (specification, section 6.7).
- The four-state reset check judges each clock gate from the second edge of its own clock, so
  that the gates on ``reg_clk`` are judged from the register-port reset on.

7.2 Figures
-----------

The figures of release 1.1 beside those of release 1.0 are listed below, release 1.1's from run
r17 at commit bdc28f0. Release 1.0's power figures were measured on its own final layout with
the same script, window and typical-corner parasitics extracted by its sign-off run (run r17's
record). The logic's power is the total less the SRAMs' views and planning figures. The port
figures come from the project's targets check (``make targets-check``), which reads up to 24 ps
less slack on the output ports than the sign-off command (run r11, section 3). The throughput
is that of the bench's workload run (``test=workload``).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Target of 1.1
     - Release 1.0
     - Release 1.1 (r17)
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
   * - Logic's power at the configuration point, TT
     - at least 40% below 1.0
     - 10.50 mW
     - 1.27 mW (-87.9%)
   * - Logic's power at the streaming point, TT
     - at least 10% below 1.0
     - 24.88 mW
     - 21.47 mW (-13.7%)
   * - Hold-repair cells in the final netlist
     - at most 1,209, 30% fewer than 1.0
     - 1,728
     - 1,152 (-33.3%)
   * - Power at the streaming point, TT, SRAMs included
     - none set
     - 83.16 mW
     - 79.76 mW
   * - Power at the configuration point, TT, SRAMs included
     - none set
     - 68.63 mW
     - 59.40 mW
   * - Standard-cell leakage at SS, streaming point
     - none set
     - 0.93 mW
     - 1.05 mW
   * - Setup slack at SS, 5% OCV
     - at least +45 ps
     - +53.6 ps
     - +62.1 ps
   * - Hold slack at FF, repaired with a 12 ps margin
     - at least 0
     - +10.3 ps
     - +9.8 ps
   * - ``accum_loop`` setup slack at SS
     - at least +200 ps
     - +239.1 ps
     - +253.3 ps
   * - Serializer link outputs, setup at SS and hold at FF
     - setup at least +120 ps
     - +139.7 ps, +37.2 ps
     - +125.8 ps, +26.0 ps
   * - ``link_credit``, setup at SS and hold at FF
     - setup at least +120 ps
     - +160.6 ps, +17.6 ps
     - +135.5 ps, +25.7 ps
   * - Figure link inputs, setup at SS and hold at FF
     - at least 0
     - +386.1 ps, +13.7 ps
     - +336.2 ps, +11.3 ps
   * - ``fig_ready``, setup at SS and hold at FF
     - at least 0
     - +388.5 ps, +47.8 ps
     - +337.5 ps, +71.5 ps
   * - Register port, setup at SS and hold at FF
     - at least 0
     - +5,781.7 ps, +12.4 ps
     - +5,783.3 ps, +10.6 ps
   * - SLVT share
     - at most 35%
     - 6.4%
     - 10.8%
   * - Static IR drop at the streaming point
     - at most 3%
     - 0.65% (whole run)
     - 0.65% (4.6 mV)
   * - Die area
     - unchanged
     - 28,021.6 um\ :sup:`2`
     - 28,021.6 um\ :sup:`2`
   * - Sustained throughput
     - 1.000
     - 1.000
     - 1.000
   * - Standard cells after synthesis
     - at most 72,000
     - 58,512
     - 57,061
   * - Placed standard cells, cell area, utilization
     - none set
     - 63,229, 9,676.7 um\ :sup:`2`, 58.25%
     - 61,459, 9,518.2 um\ :sup:`2`, 57.66%
   * - Line and branch coverage
     - at least 90%
     - 99.8%, 99.5%
     - 99.8%, 99.5%
   * - Mutants caught, all and control
     - at least 85%, 70%
     - 96.7%, 85.0%
     - 96.7%, 85.0%

The further figures of release 1.1 against the specification's targets are listed below, all
from run r17 at commit bdc28f0.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Figure
     - Target
     - Release 1.1 (r17)
   * - Hold-repair cells by place (``make hold-cells``)
     - none set
     - 213 on shift hops, 898 functional, 32 at macro inputs, 9 mixed
   * - Macro hold (review finding R6)
     - no hold cells planned at macro inputs
     - 32 cells at macro inputs and 9 on paths that also reach flops, worst macro-input hold
       +16.5 ps after the clock tree (clock tree stage report)
   * - ``accum_loop``, every path into ``acc_q`` (``make targets-check``)
     - at least +200 ps
     - +253.3 ps over 64 endpoints, worst from ``stage2_from_loop``
   * - Link registers from the ``link_`` pins
     - at most 40 um
     - 23.4 um for the outputs, 17.8 um for ``link_credit``
   * - Figure link registers from their pins
     - none set
     - 56.5 um for the inputs, 69.8 um for ``fig_ready``
   * - Clock skew at SS, ``clk``
     - at most 50 ps
     - 28.0 ps
   * - Port registers from the mean clock arrival
     - at most 50 ps (5% of the period)
     - 13.0 ps
   * - Outline aspect, starting utilization (``make check-floorplan``)
     - 1.4:1, 54%
     - 1.391:1, 53.63%
   * - Signal and supply layers (``make check-floorplan``)
     - M1 to M7, M8 and M9
     - M2 to M7, M8 and M9
   * - Scan chains on ``clk``, balance (``make scan-shift``)
     - 8, within 5%
     - 8 of 1,294 to 1,295 flops, 0.1%, and the ``reg_clk`` chain of 86
   * - Clock gates close when idle (``make gate-check``)
     - no pulse with the enable low or in an idle window
     - none of 60 gates in 36 runs, 128 idle edges judged in the workload run
   * - SRAMs' share of the power at the streaming point
     - none set
     - 58.28 mW of 79.76 mW, the views and the planning figures

7.3 Known limitations
---------------------

The limitations of release 1.1 are listed below. None of them is a failed check.

- The SRAMs have typical-only timing views, which serve both corners with a derate, so every
  slack on an SRAM path is an estimate. Their power is the views' clock-pin energy, charged on
  every edge, and the requirements' planning figures, neither of which follows the access
  rate. The kit has no layout for them, so DRC and LVS treat them as black boxes.
- The DRC deck ran on 60 of the die's 300 windows, as the sign-off command does on a die this
  size.
- Hold at FF is +9.8 ps, against the repair margin of 12 ps that is meant for the chip level's
  flat timing, which reads hold inside a block a few picoseconds worse. The repair itself
  holds the margin in the flow's timing.
- The three targets of the release are met, the streaming point by 3.7 percentage points and
  the hold-cell count by 57 cells. The parts of the hold-cell recovery that the leaf order and the
  delay cells each bring were not measured apart: with buffers alone and 62% density, two
  layouts held 1,140 and 1,213 cells (runs before r13).
- Global routing may leave up to four gcell edges a track over its reserve, west of and over
  the first dose-plane macro, where the lanes' wires cross it (run r14). Run r17 left none.
- Four mutants of the sign-off draw survive (24, 90, 98 and 109). Two RTL assertions show 24
  and 109, which the sign-off command runs without. The reasons for 90 and 98 rest on
  simulation and reasoning (runs r07, r11 and r17). Of a second draw, 12 and 29 fail the gate
  check, and 105 is equivalent.
- With ``test_mode`` high every clock gate is open, so scan capture clocks every register.
- The RTL assertions of ``pdr_accum`` and ``pdr_raster`` can fire before the first reset in a
  simulation from a random start state (run r07).
- From an all-unknown start, a netlist simulation leaves the register handshake unknown when
  the core reset ends before the register-port reset has acted. In silicon that is one
  register access with random fields at power-up, which the writes that software must make
  before the first tile overwrite (*Glencoe-PDR Slice Integration Notes*, section 7).
- The block's IR drop was analysed from its own M9 supply pins. The chip's grid shares the 3%
  limit.
- The figure-link registers lie up to 69.8 um from their pins. The specification sets no
  distance for them, and they keep 336 ps of setup slack.
- The GDS was not compared with the LEF abstract, the written mode constraints were not read
  back, and ``shift`` mode was not compared between the timing views and the block.

8 Release 1.0
=============

Release 1.0 is the first hand-off of ``pdr_slice`` to chip integration. It is the flat ASAP7
block at 1.0 GHz with nine SRAM macros, signed off at the locked limits, with the cell count
set to the requirements' estimate of 48,000 and the die area held to the frozen outline of
196.56 x 142.56 um. The core is 192.24 x 138.24 um (26,575 um\ :sup:`2`, *Glencoe-PDR Slice
Specification*, section 6.2). The block is one flat level, so its sign-off timing is the flat
timing. The repository holds the sources from which ``make`` rebuilds every result. No view,
netlist, GDS or parasitics file is kept in it. The release commit is 4160e1b, tagged
``v1.0``, and its release run r12 rebuilt the block from synthesis and passed the release bars
with 29 checks, the record check included.

8.1 Contents
------------

The release contains the items listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, SRAM wrappers and macro models
     - ``rtl/``, ``macros/``
   * - Reference model and self-checking testbench
     - ``model/``, ``tb/``
   * - Constraints of ``func`` and ``shift``
     - ``constraints/``
   * - Synthesis, layout and ECO flow
     - ``Makefile``, ``flow/``, ``tools/``
   * - Sign-off configuration and locked limits
     - ``signoff/``
   * - The project's own checks and their bad inputs
     - ``scripts/``, ``tests/cases/``
   * - Specification, interface, integration notes, review findings
     - ``doc/``
   * - Run table, run records and pictures
     - ``runs/``

The hand-off views (GDS, LEF, Liberty at SS and FF, the final netlist, SPEF at SS and FF and
the SDC of each mode) are built by ``make views`` into ``build/flow/views`` with a manifest of
sizes, checksums and the source commit. ``make check-views`` compares the abstract with the
pin table and the Liberty views with the block's own timing. ``make synth``, ``make place``
and ``make gds`` build the layout to those stages, ``make own-checks`` runs the project's own
checks on the newest stage, and ``make pictures`` draws the placed and routed layout and the
floorplan picture. How the chip level uses the views
is given in the *Glencoe-PDR Slice Integration Notes*.

8.2 Figures
-----------

The figures below come from the closing run of the release, the whole sign-off run r11 at
commit 0a0fad4, whose design files equal those of the release. Run r12 read every one of them
again unchanged at the release commit.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Run r11
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
   * - Setup slack at SS, 5% OCV
     - at least 0
     - +53.6 ps
   * - Hold slack at FF
     - at least 0
     - +10.3 ps
   * - ``accum_loop`` setup slack at SS
     - positive
     - +239.1 ps
   * - Serializer link outputs (``link_valid``, ``link_data``), setup at SS and hold at FF
     - at least 0
     - +139.7 ps, +37.2 ps
   * - ``link_credit``, setup at SS and hold at FF
     - at least 0
     - +160.6 ps, +17.6 ps
   * - Figure link inputs (``fig_valid``, ``fig_data``), setup at SS and hold at FF
     - at least 0
     - +386.1 ps, +13.7 ps
   * - ``fig_ready``, setup at SS and hold at FF
     - at least 0
     - +388.5 ps, +47.8 ps
   * - Register port inputs and outputs, setup at SS and hold at FF
     - at least 0
     - +5,781.7 ps, +12.4 ps
   * - Standard cells after synthesis
     - at most 72,000
     - 58,512
   * - Die area
     - at most 28,022 um\ :sup:`2`
     - 28,021.6 um\ :sup:`2`
   * - Static IR drop
     - 3%
     - 0.65%
   * - Power at TT, averaged over the whole workload run
     - none set
     - 70.1 mW
   * - Sustained throughput
     - 1 beat per cycle
     - 1.000
   * - Line and branch coverage
     - 90%
     - 99.8%, 99.5%
   * - Mutants caught, all and control
     - 85%, 70%
     - 96.7%, 85.0%

8.3 Known limitations
---------------------

The limitations of release 1.0 are listed below. None of them is a failed check.

- The SRAMs have typical-only timing views, which serve both corners with a derate, so every
  slack on an SRAM path is an estimate. The kit has no layout for them, so the GDS holds
  empty cells and DRC and LVS treat them as black boxes.
- The DRC deck ran on 60 of the die's 300 windows in each sign-off run. Four more draws of 60
  windows on the same layout found no marker outside the stock classes (run r09). The draws
  overlap, and together they do not cover the die.
- Four mutants of the sign-off draw survive (24, 90, 97 and 109), and mutant 109 of a second
  draw. Two RTL assertions show 24 and 109, but the sign-off command runs its mutants without
  assertions. For 90, 97 and 109 of the second draw no port, counter or assertion shows a
  difference, and the reasons rest on simulation and reasoning, not on a proof (runs r07, r09
  and r11).
- Hold at FF is +10.3 ps, against a repair margin of 12 ps that is meant for the chip level's
  flat timing.
- The RTL assertions of ``pdr_accum`` and ``pdr_raster`` can fire before the first reset in a
  simulation from a random start state (run r07).
- If the core reset ends before the register-port reset has acted at power-up, one register
  access with random fields can take place. Its effects are overwritten by the writes that
  software must make before the first tile (*Glencoe-PDR Slice Integration Notes*, section 7).
- The block's IR drop was analysed from its own M9 supply pins. The chip's grid shares the 3%
  limit.
- The GDS was not compared with the LEF abstract, the written mode constraints were not read
  back, and ``shift`` mode was not compared between the timing views and the block (run r10).
