===================================
Run r17: Closing run of release 1.1
===================================

Commit bdc28f0, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone beside the locked
limits, in 26 minutes on 15 cores. It rebuilt the block from synthesis to GDS with the
60 clock gates, the scan order by clock-tree leaf, hold repair with the kit's delay cells, the
10% M6 reserve, 58% placement density and the 40 ps setup repair margin. Its synthesized
netlist is byte-identical to that of run r16, whose RTL differed only in how one array is
declared, so its layout and figures are run r16's, and the RTL check now passes. The run wrote
``runs/signoff.csv``. The sign-off command's verdict was::

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       19 of 19 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS pdr_slice: 28 passed;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed in the same run (``own checks: all passed``), with the sign-off
command's extracted parasitics at SS and FF, and so did ``make check-views`` on the hand-off
views and ``make power-points`` with its typical extraction. ``signoff/pending`` is empty.

1 Before and after
==================

Release 1.0's figures come from its own final layout (commit 4160e1b, run r12). Where a figure
is new, it was measured on that layout, a build of tag ``v1.0`` with run r12's netlist
checksum, by this release's scripts and by ``signoff run --only power,ir`` with the streaming
window. The power of both points was measured on
each layout by ``make power-points``, from one run of that layout's final netlist on the
workload, with the typical corner and the parasitics extracted by that layout's own sign-off
run. The logic's power is the total less the SRAMs' views and planning figures.

.. list-table:: Release 1.0 and release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1 (this run)
   * - Sign-off verdict
     - SIGNOFF PASS, 28 checks (r12)
     - SIGNOFF PASS, 28 checks
   * - Setup slack at SS, func
     - +53.6 ps
     - +62.1 ps
   * - Hold slack at FF, both modes
     - +10.3 ps
     - +9.8 ps
   * - Standard cells after synthesis
     - 58,512
     - 57,061
   * - Placed standard cells
     - 63,229
     - 61,459
   * - Standard-cell area
     - 9,676.7 um\ :sup:`2`
     - 9,518.2 um\ :sup:`2`
   * - Utilization of the core (cells, taps and macros)
     - 58.25%
     - 57.66%
   * - Flops clocked through a gate
     - 5,022 of 10,445
     - 10,302 of 10,445
   * - Clock gates
     - 12
     - 60
   * - Hold-repair cells: shift hops, functional, macro inputs, mixed
     - 1,171, 484, 33, 40
     - 213, 898, 32, 9
   * - Hold-repair cells in all
     - 1,728 (1,328 BUFx2, 400 BUFx4)
     - 1,152 (51 BUFx2, 1 BUFx4, 883 HB1xp67, 143 HB2xp67, 35 HB3xp67, 39 HB4xp67)
   * - Sign-off power (power_mw)
     - 70.07 mW over the whole run (r12), 83.16 mW at the streaming point
     - 79.76 mW
   * - Static IR drop
     - 0.65% over the whole run (r12), 0.65% at the streaming point
     - 0.65% (4.6 mV) at the streaming point
   * - Line and branch coverage
     - 99.8%, 99.5%
     - 99.8%, 99.5%
   * - Mutants caught, all and control
     - 96.7%, 85.0%
     - 96.7%, 85.0%

.. list-table:: Power of both operating points at TT, mW
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Configuration, 1.0
     - Configuration, 1.1
     - Streaming, 1.0
     - Streaming, 1.1
   * - SRAM views (clock-pin energy)
     - 36.131
     - 36.131
     - 36.279
     - 36.283
   * - SRAM planning figures
     - 22.000
     - 22.000
     - 22.000
     - 22.000
   * - Flops
     - 7.115
     - 0.238
     - 13.971
     - 10.922
   * - Clock network
     - 2.830
     - 0.803
     - 5.223
     - 5.146
   * - Other logic
     - 0.415
     - 0.052
     - 5.576
     - 5.275
   * - Standard-cell leakage
     - 0.142
     - 0.175
     - 0.108
     - 0.130
   * - Total
     - 68.633
     - 59.399
     - 83.158
     - 79.757
   * - Logic's power (total less SRAMs)
     - 10.503
     - 1.268
     - 24.879
     - 21.473
   * - Standard-cell leakage at SS
     - 1.187
     - 1.376
     - 0.925
     - 1.050

The logic's power fell by 87.9% at the configuration point, where every new gate is closed:
the flops' clock pins and the clock network behind the gates no longer toggle while the register
port loads the fault map. At the streaming point it fell by 13.7%. There the word and
accumulate pipelines still load on about 79% of the edges, but the figure setup, walk, record
queue, figure input and the accumulator's maps load on 0.3 to 60% of them, and the 576 fewer
hold cells switch no more. The clock network's power at streaming stayed about the same
(5.1 against 5.2 mW), because the gated branches need 60 gates and more tree buffers. The
SRAMs' parts did not change: their views charge every clock edge whatever the enables, and
the planning figures are fixed. Standard-cell leakage at SS rose from 0.93 to 1.05 mW at the
streaming point, with the delay cells and the larger clock tree.

2 Targets of release 1.1
========================

The three targets of release 1.1 are met, and release 1.0's results are kept, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - Limit
     - This run
   * - Logic's power at the configuration point
     - at least 40% below 10.503 mW
     - 1.268 mW, 87.9% below
   * - Logic's power at the streaming point
     - at least 10% below 24.879 mW
     - 21.473 mW, 13.7% below
   * - Hold-repair cells in the final netlist
     - at most 1,209 (30% fewer than 1,728)
     - 1,152, 33.3% fewer
   * - Sign-off verdict with the held testbench
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack at SS
     - at least +45 ps
     - +62.1 ps
   * - ``accum_loop`` setup slack at SS
     - at least +200 ps
     - +253.3 ps
   * - Serializer link outputs and ``link_credit``, setup at SS
     - at least +120 ps
     - +125.8 ps and +135.5 ps
   * - Hold slack at FF, repaired with a 12 ps margin
     - at least 0
     - +9.8 ps
   * - SLVT share
     - at most 35%
     - 10.8%
   * - Static IR drop at the streaming point
     - at most 3%
     - 0.65%
   * - Die and throughput
     - unchanged, 1.000
     - 196.56 x 142.56 um, 1.000
   * - Coverage and mutants
     - 90%, 90%, 85%, 70%
     - 99.8%, 99.5%, 96.7%, 85.0%

3 New clock gates
=================

The 48 new gates are listed by group in the *Glencoe-PDR Slice Specification*, section 4.4, and
every bank that release 1.0 clocked on each edge is listed with its width, enable and enable
duty at both points in ``r17_register_banks.txt`` beside this record (``make enable-duty``
prints the duties). The groups are summarized below, with the share of edges on which the
enable is high at the streaming point; every new enable is low throughout the configuration
point, and the two gates on ``reg_clk`` are high on 8.3 and 8.4% of its edges there.

.. list-table::
   :header-rows: 1
   :widths: 44 10 12 34

   * - Group
     - Gates
     - Flops
     - Enable high at streaming
   * - Rasterizer word pipeline, stages 2 to 10, both edge units
     - 12
     - 2,161
     - 78.4 to 78.7%
   * - Walk, figure setup, record queue
     - 11
     - 1,591
     - 0.3 to 78.3%
   * - Accumulator maps
     - 8
     - 512
     - 0.1 to 15.4%
   * - Accumulator pipeline, read addresses, blur data, gains
     - 9
     - 593
     - 0.3 to 87.9%
   * - Figure input and figure buffer
     - 5
     - 334
     - 15.0 to 59.9%
   * - Register block (one on ``clk``, two on ``reg_clk``)
     - 3
     - 89
     - 0 to 80.9%

The 143 flops that still take every edge are valid bits, pointers, counters, handshake
levels, pin registers, event pulses and synchronizers, and banks of one to three flops, each
listed with its reason. The gate check covered all 60 gates in the 12 bench runs on the RTL,
the synthesized netlist and the final netlist, and the four new cases that hold a new gate open
fail it. In the tree each gate's branch is balanced against the registers on the free clock:
the clock check reads 28.0 ps of skew at SS over all 10,359 registers, and the port registers
lie 13.0 ps from the mean arrival, within the 50 ps limit.

4 Hold-repair cells
===================

The hold-repair cells of both final netlists, counted by ``scripts/hold_cells.py`` as instances
named ``hold*`` and followed to the pins that they feed, are listed in the table of section 1.
The shift hops fell from 1,171 to 213 cells: after the tree, each chain passes each leaf
buffer's flops in one run, which cut the hops between leaves from 5,712 to 611, and a
hop within a leaf almost never needs a cell. The functional paths rose from 484 to 898
cells, because the registers of one pipeline now sit behind different gates, whose branches
arrive up to about 20 ps apart at FF. The 64 ``fig_data`` inputs, whose budget counts from
the mean clock arrival, take 91 of the cells (216 in release 1.0's layout). The repair may now use the kit's delay cells, and 1,100 of the
1,152 cells are ``HB1xp67`` to ``HB4xp67``. The repair margin is still 12 ps, and the flow's
own hold at FF reads +12.2 ps after the ECO.

How much of the fall the leaf order and the delay cells each bring was not measured apart. With
buffers alone, at 62% density and with the leaf order, two layouts of the same RTL held 1,140
and 1,213 cells.

5 Worst paths
=============

The five worst setup paths at SS and the five worst hold paths at FF of each mode, from the
sign-off command's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), are listed
below. Registers are named without their cell suffix.

.. list-table:: ``func``, setup at SS
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack (ps)
   * - ``u_reorder.read_frame_q``
     - ``u_reorder.link_data[124]``
     - ``clk``
     - +62.1
   * - ``u_raster.u_walk.cross_right_below_q[1]``
     - ``u_raster.u_walk.word_reach_right_low[18]``
     - ``clk``
     - +62.2
   * - ``u_reorder.read_frame_q``
     - ``u_reorder.read_frame_q``
     - ``clk``
     - +62.2
   * - ``u_reorder.read_frame_q``
     - ``u_reorder.link_data[127]``
     - ``clk``
     - +63.9
   * - ``u_reorder.read_frame_q``
     - ``u_reorder.link_data[126]``
     - ``clk``
     - +64.0

.. list-table:: ``func``, hold at FF
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack (ps)
   * - ``u_raster.u_walk.word_width_left[2]``
     - ``u_raster.u_right.s3_first_scaled[22]`` (scan input)
     - ``clk``
     - +9.8
   * - ``scan_in[3]``
     - ``u_raster.u_left.step_value[2]`` (scan input)
     - ``clk``
     - +10.5
   * - ``reg_wdata[3]``
     - ``u_regs.held_wdata_q[3]``
     - ``reg_clk``
     - +10.7
   * - ``u_raster.g_lane[7].u_lane.coverage[6]``
     - ``u_raster.g_lane[3].u_lane.s7_remainder[27]`` (scan input)
     - ``clk``
     - +11.0
   * - ``fig_data[38]``
     - ``u_fig_in.pin_data_q[38]``
     - ``clk``
     - +11.2

.. list-table:: ``shift``, setup at SS
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack (ps)
   * - ``u_regs.held_addr_q[9]``
     - ``u_regs.read_word_q[20]``
     - ``path``
     - +357.6
   * - ``u_regs.held_addr_q[9]``
     - ``u_regs.read_word_q[30]``
     - ``path``
     - +358.0
   * - ``u_regs.held_addr_q[9]``
     - ``u_regs.read_word_q[27]``
     - ``path``
     - +358.4
   * - ``u_regs.held_addr_q[9]``
     - ``u_regs.read_word_q[24]``
     - ``path``
     - +359.5
   * - ``u_regs.held_addr_q[9]``
     - ``u_regs.read_word_q[31]``
     - ``path``
     - +360.1

.. list-table:: ``shift``, hold at FF
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack (ps)
   * - ``u_raster.u_walk.word_width_left[2]``
     - ``u_raster.u_right.s3_first_scaled[22]`` (scan input)
     - ``clk``
     - +9.8
   * - ``scan_in[3]``
     - ``u_raster.u_left.step_value[2]`` (scan input)
     - ``clk``
     - +10.5
   * - ``reg_wdata[3]``
     - ``u_regs.held_wdata_q[3]``
     - ``reg_clk``
     - +10.7
   * - ``u_raster.g_lane[7].u_lane.coverage[6]``
     - ``u_raster.g_lane[3].u_lane.s7_remainder[27]`` (scan input)
     - ``clk``
     - +11.0
   * - ``fig_data[38]``
     - ``u_fig_in.pin_data_q[38]``
     - ``clk``
     - +11.2


6 Port groups
=============

The project's targets check reads each port group's own figures, setup at SS and hold at FF, as
listed below. The release notes now give each group its own row.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at FF
     - Farthest register from its pin
   * - ``link_valid``, ``link_data``
     - +125.8 ps
     - +26.0 ps
     - 23.4 um
   * - ``link_credit``
     - +135.5 ps
     - +25.7 ps
     - 17.8 um
   * - ``fig_valid``, ``fig_data``
     - +336.2 ps
     - +11.3 ps
     - 56.5 um
   * - ``fig_ready``
     - +337.5 ps
     - +71.5 ps
     - 69.8 um
   * - Register port inputs
     - +5,824.3 ps
     - +10.6 ps
     - 23.0 um
   * - Register port outputs
     - +5,783.3 ps
     - +39.6 ps
     - 27.5 um

The timing views agree with the block within 0.2 ps on the inputs, and read up to 12.3 ps less on
the outputs, the common clock path credit that a model cannot keep (``make check-views``).

7 Mutants
=========

The sign-off draw caught 29 of 30 (96.7%) of all mutants and 17 of 20 (85.0%) of the control mutants, against
bars of 85% and 70%. Its survivors (24, 90, 98 and 109) are release 1.0's four, numbered
afresh by the larger RTL: 98 is release 1.0's 97. Mutants 24 and 109 fail the RTL assertions
``no_write_after_reset`` and ``no_hold_write_after_reset`` in the simulator, and 90 and 98 rest
on the reasoning of runs r07 and r11.

A second draw (``signoff run signoff/pdr_slice.toml --only mutants --seed 2``) on the RTL of
commit 4b7ebee, which differs from this run's only in how five arrays are declared, caught 28
of 30 mutants (93.3%) and 19 of 20 control mutants (95.0%). Its survivors are listed below.

.. list-table:: Survivors of the second draw
   :header-rows: 1

   * - Mutant
     - Change
     - What shows it
   * - 12
     - Lane 0's clock gate takes its test enable inverted
     - The gate check: the kept case ``gates_lane_test_enable_inverted`` makes the same
       change and fails with lane 0's gate pulsing with its enable low
   * - 29
     - The splitter's gate enable takes ``pix_valid`` as always high
     - The gate check: the kept case ``gates_split_enable_held`` fails with the gate pulsing
       in idle windows
   * - 105
     - The walk's ``slot_free`` is taken as low where it clears ``walk_valid_q``, in the logic
       of ``word_end_q``
     - Nothing, because the mutant is equivalent. ``word_end_q`` loads only on a figure taken
       or on ``step_row``, and ``step_row`` is ``walk_valid_q & !figure_done & word_final``,
       which excludes ``slot_free`` (``!walk_valid_q | figure_done``). The branch that the
       mutant opens can therefore never load it.

No mutant of either draw holds one of the 48 new gates open. The four kept cases that do so
(``gates_accum_held_open``, ``gates_accum_stage0_held_open``,
``gates_raster_figure_enable_held`` and ``gates_raster_stage_enable_held``) fail the gate check
in idle windows.


8 Not run or left open
======================

The DRC deck ran on 60 of the die's 300 windows. The second mutant draw is a review outside the
sign-off run. The SRAM paths and power are estimates, because the macros have typical-only
views. The hold-cell recovery was not split between the leaf order and the delay cells. Hold at
FF reads +9.8 ps against the 12 ps repair margin. Release 1.0's power figures were measured on its
final layout, a build of tag ``v1.0`` whose netlist has run r12's checksum, with the typical
parasitics of a sign-off power run on that layout. Nothing failed in this run.
