=================================
Glencoe-PDR Slice Release Notes
=================================

1 Release 1.2
=============

Release 1.2 adds one read-only register, ``RASTER_PEAK`` at 0x0028, which shows the largest
number of rasterizer cycles of any tile since the last core reset or ``CLEAR``
(*Glencoe-PDR Slice Interface*, section 4.2, and *Glencoe-PDR Slice Specification*, section
3.7). It is made as a functional ECO on release 1.1's final routed database, and release 1.1
stays as it was: its RTL, model, testbench, constraints and layout scripts are unchanged,
and ``make`` still rebuilds its database with run r17's synthesized netlist and final DEF,
byte for byte (run r19). The Makefile gained the ECO's targets, and the project's own checks
name the sources that they simulate by a variable of their own. The die, the ports, the pin
places and the throughput are unchanged. The closing run of the release is run r19, and the
release commit is 32413b0, tagged ``v1.2``, whose release run r20 passed the release bars for
both configurations.

1.1 Changes
-----------

The changes from release 1.1 are listed below.

- ``RASTER_PEAK`` at 0x0028 holds in bits 15:0 the most updates of one tile, taken between the
  tile's last record and its first beat. ``CLEAR`` clears it with the six counters, and the
  core reset clears it. It takes its count from two new flops on the rasterizer's
  ``upd_valid`` and ``upd_last``, so no net of release 1.1 gains more than one flop input, and
  the accumulate loop and the lanes are untouched.
- The RTL, model and testbench changes are patches in ``eco/``, which ``make eco1-source``
  applies to a copy under ``build/eco1``. The sign-off configuration of the ECO is
  ``signoff/pdr_slice_eco1.toml``, with a ``[frozen]`` table on release 1.1's database.
- The ECO (specification, section 6.8): synthesis of the patched copy, a netlist patch that
  adds only the logic that is new, placement of the new cells in free sites with every
  release 1.1 cell locked, scan stitching and the new gate on the clock tree, incremental
  routing and repair, and fill. ``make eco1`` ran it in 100 s in run r19.
- ``make eco1-nets`` checks that no release 1.1 net gains more than one new flop or clock-gate
  input and that the cones of the accumulate loop's registers and of the lanes are unchanged.
  ``make eco1-check-views`` also compares the abstract with release 1.1's.

1.2 Figures
-----------

The figures of release 1.2 beside those of release 1.1 are listed below, all from run r19,
which rebuilt release 1.1 with run r17's netlist and layout and made the ECO on it.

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
   * - Setup slack at SS, 5% OCV
     - at least +45 ps
     - +62.1 ps
     - +62.1 ps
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
   * - SLVT share
     - at most 35%
     - 10.8%
     - 10.9%
   * - Static IR drop at the streaming point
     - at most 3%
     - 0.65%
     - 0.65%
   * - Power at the streaming point, TT, SRAMs included
     - at most 1% above 1.1
     - 79.76 mW
     - 79.84 mW (+0.10%)
   * - Sustained throughput
     - 1.000
     - 1.000
     - 1.000
   * - Abstract: outline and pins
     - equal to 1.1
     - -
     - equal
   * - Standard cells after synthesis
     - at most 72,000
     - 57,061
     - 57,065
   * - Placed standard cells, cell area, utilization
     - none set
     - 61,459, 9,518.2 um\ :sup:`2`, 57.66%
     - 61,652, 9,546.6 um\ :sup:`2`, 57.76%
   * - Line and branch coverage
     - at least 90%
     - 99.8%, 99.5%
     - 99.8%, 99.5%
   * - Mutants caught, all and control
     - at least 85%, 70%
     - 96.7%, 85.0%
     - 96.7%, 85.0%

1.3 Known limitations
---------------------

Release 1.1's limitations (section 2.3) all stand. Those of the ECO are listed below. None of
them is a failed check.

- The netlist patch chooses which release 1.1 nets to reuse by simulation and by the registers
  that each cone reads, which is not a proof. Sign-off's equivalence and RTL checks prove the
  final netlist, and they caught one wrong choice on the way (run r19's record).
- The project's own equivalence proof of the patched netlist before layout ended undecided and
  is not counted.
- The router moved wires of release 1.1 nets beside the changed ones, so sign-off counts 613
  nets rerouted where the ECO changed 466.
- The testbench checks reads taken while a tile is rasterized against the specification's rule
  of one update a cycle, which is narrower than the interface's order-free windows.
- One scan chain holds 1,323 flops, 2.2% more than the others.

2 Release 1.1
=============

Release 1.1 recovers power and hold-repair cells from release 1.0, and keeps release 1.0's results
as its targets ask. The die, the ports, the function and the throughput are unchanged.
The RTL gained clock gates after its freeze, for review finding 3 of release 1.0, and the
testbench is the one released in 1.0, held by the locked limits. The closing run of the
release is run r17, and the release commit and its release run are named in the README.

2.1 Changes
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

2.2 Figures
-----------

The figures of release 1.1 beside those of release 1.0 are listed below. Release 1.0's power
figures were measured on its own final layout with the same script, window and typical-corner
parasitics extracted by its sign-off run. The logic's power is the total less the SRAMs'
views and planning figures.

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
     - at least 30% fewer than 1.0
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
     - 0.65%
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

2.3 Known limitations
---------------------

The limitations of release 1.1 are listed below. None of them is a failed check.

- The SRAMs have typical-only timing views, which serve both corners with a derate, so every
  slack on an SRAM path is an estimate. Their power is the views' clock-pin energy, charged on
  every edge, and the requirements' planning figures, neither of which follows the access
  rate. The kit has no layout for them, so DRC and LVS treat them as black boxes.
- The DRC deck ran on 60 of the die's 300 windows.
- Hold at FF is +9.8 ps, against the repair margin of 12 ps that is meant for the chip level's
  flat timing. The repair itself holds the margin in the flow's timing.
- The three targets of the release are met, the streaming point by 3.7 percentage points and
  the hold-cell count by 57 cells. The parts of the hold-cell recovery that the leaf order and the
  delay cells each bring were not measured apart: with buffers alone and 62% density, two
  layouts held 1,140 and 1,213 cells (runs before r13).
- Global routing may leave up to four gcell edges a track over its reserve, west of and over
  the first dose-plane macro, where the lanes' wires cross it (run r14). Run r17 left none.
- Four mutants of the sign-off draw survive (24, 90, 98 and 109). Two RTL assertions show 24
  and 109, which the sign-off command runs without. The reasons for 90 and 98 rest on
  simulation and reasoning (run r17). Of a second draw, 12 and 29 fail the gate check, and
  105 is equivalent.
- With ``test_mode`` high every clock gate is open, so scan capture clocks every register.
- The RTL assertions of ``pdr_accum`` and ``pdr_raster`` can fire before the first reset in a
  simulation from a random start state (run r07).
- If the core reset ends before the register-port reset has acted at power-up, one register
  access with random fields can take place (*Glencoe-PDR Slice Integration Notes*, section 7).
- The block's IR drop was analysed from its own M9 supply pins. The chip's grid shares the 3%
  limit.
- The GDS was not compared with the LEF abstract, the written mode constraints were not read
  back, and ``shift`` mode was not compared between the timing views and the block.

3 Release 1.0
=============

Release 1.0 is the first hand-off of ``pdr_slice`` to chip integration. It is the flat ASAP7
block at 1.0 GHz with nine SRAM macros, signed off at the locked limits, with the cell count
set to the requirements' estimate of 48,000 and the die area held to the frozen outline of
196.56 x 142.56 um. The repository holds the sources from which ``make`` rebuilds every result.
No view, netlist, GDS or parasitics file is kept in it.

3.1 Contents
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
sizes, checksums and the source commit. How the chip level uses them is given in the
*Glencoe-PDR Slice Integration Notes*.

3.2 Figures
-----------

The figures below come from the whole sign-off run r11 at commit 0a0fad4, whose design files
equal those of the release. The release run at the release commit is named in the README.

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

3.3 Known limitations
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
