=================================================
Run r11: Closing run at the new locked limits
=================================================

Commit 0a0fad4, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone beside the locked
limits, in 22 minutes on 15 cores. The lock now sets ``cells`` to 48,000 and adds a goal that
holds ``die_area_um2`` to 28,022 um\ :sup:`2`. Against run r09 the constraints changed only in
the ``accum_loop`` path group, and the RTL only by two assertions, which synthesis ignores.
The synthesized netlist is byte-identical to the one before the assertions, and the run wrote
``runs/signoff.csv`` with the figures of run r09 unchanged.

The sign-off command's verdict was::

    PASS  lock         2 of 2 items passed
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
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS pdr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

The project's own checks passed in the same run (``own checks: all passed``), with the
sign-off command's extracted parasitics at SS and FF, and so did ``make check-views`` on the
hand-off views. ``signoff/pending`` is empty.

1 Main figures
==============

The main figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, ``func`` and ``shift``
     - +53.6 ps, +392.8 ps
   * - Hold slack at FF, both modes
     - +10.3 ps
   * - Standard cells after synthesis, against 72,000 allowed
     - 58,512
   * - Die area, against the goal of 28,022 um\ :sup:`2`
     - 28,021.6 um\ :sup:`2` (196.56 x 142.56 um)
   * - Power at TT on the workload run
     - 70.1 mW, of which 58.1 mW in the macros
   * - Static IR drop
     - 0.65% (4.6 mV)
   * - Line and branch coverage
     - 99.8%, 99.5%
   * - Mutants caught, all and control
     - 29 of 30 (96.7%), 17 of 20 (85.0%)

2 Accumulate loop
=================

The ``accum_loop`` group now holds every path into the 64 data inputs of ``acc_q``. Before, it
held only the paths from ``acc_q`` back to itself and read +368.1 ps (run r09). The targets
check reported::

    PASS  accum_loop             setup +239.1 ps over 64 endpoints, 0 failing, worst from u_accum.stage2_from_loop$_DFF_P_
    INFO  accum_loop             starts at u_accum.acc_q (64), u_accum.rd_q (64), u_accum.stage2_cov (64), u_accum.stage2_from_loop (1)
    PASS  ocv_derate             late factor 1.050 on the worst accum_loop path (927.0 ps, 882.9 ps without derates), 5% wanted

The worst loop path runs from the distance-1 select, through a 43-load buffer tree that spreads
it over 64 bits, into the saturating adders. The sign-off command's own ``accum_loop`` figure
is the same, +239.1 ps.

3 Ports
=======

The targets check timed each port group in ``func`` mode, setup at SS and hold at FF, and
measured the Manhattan distance from the pin's centre to the register's centre. Its figures
are listed below.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at SS
     - Hold at FF
     - Worst register, distance from its pin
     - Farthest register
   * - ``link_`` outputs
     - +139.7 ps
     - +37.2 ps
     - ``u_reorder.link_valid``, 28.9 um
     - 28.9 um
   * - ``link_credit``
     - +160.6 ps
     - +17.6 ps
     - ``u_reorder.credit_q``, 13.8 um
     - 13.8 um
   * - ``fig_`` inputs
     - +386.1 ps
     - +13.7 ps
     - ``u_fig_in.pin_data_q[60]``, 63.2 um
     - 65.5 um
   * - ``fig_ready``
     - +388.5 ps
     - +47.8 ps
     - ``u_fig_in.ready_q``, 65.1 um
     - 65.1 um
   * - ``reg_`` inputs
     - +5,843.9 ps
     - +12.4 ps
     - ``u_regs.held_addr_q[8]``, 4.2 um
     - 23.0 um
   * - ``reg_`` outputs
     - +5,781.7 ps
     - +54.7 ps
     - ``u_regs.reg_rdata[4]``, 30.6 um
     - 32.2 um

The link registers lie within the planned 40 um of the ``link_`` pins. The figure-link
registers lie up to 65.5 um from their pins, with 386 ps of setup slack left. The plan sets
no distance for them. On output ports the check reads up to 24 ps less slack than the
sign-off command, which uses the reference register's late arrival at the capture. The
check's figures are the lower ones.

4 Worst paths
=============

The five worst setup paths at SS and the five worst hold paths at FF of each mode, from the
sign-off command's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), are listed
below. The registers are named without their cell suffix.

.. list-table:: ``func``, setup at SS
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack (ps)
   * - ``u_raster.stage_denominator[6][2]``
     - ``u_raster.g_lane[3].u_lane.s7_remainder[25]``
     - ``clk``
     - +53.6
   * - ``u_raster.stage_denominator[7][0]``
     - ``u_raster.g_lane[6].u_lane.s8_remainder[7]``
     - ``clk``
     - +55.6
   * - ``u_raster.stage_denominator[7][0]``
     - ``u_raster.g_lane[6].u_lane.s8_remainder[5]``
     - ``clk``
     - +55.7
   * - ``u_raster.stage_denominator[7][0]``
     - ``u_raster.g_lane[6].u_lane.s8_remainder[13]``
     - ``clk``
     - +57.0
   * - ``u_raster.stage_denominator[7][0]``
     - ``u_raster.g_lane[6].u_lane.s8_remainder[12]``
     - ``clk``
     - +57.1

.. list-table:: ``func``, hold at FF
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack (ps)
   * - ``u_raster.g_lane[3].u_lane.s8_remainder[2]``
     - ``u_raster.g_lane[2].u_lane.s7_remainder[8]`` (scan input)
     - ``clk``
     - +10.3
   * - ``u_reorder.link_data[4]``
     - ``u_raster.g_lane[7].u_lane.s9_remainder[22]`` (scan input)
     - ``clk``
     - +10.4
   * - ``u_raster.g_lane[5].u_lane.s6_remainder[35]``
     - ``u_raster.g_lane[7].u_lane.s6_remainder[30]`` (scan input)
     - ``clk``
     - +11.0
   * - ``u_raster.g_lane[0].u_lane.s6_remainder[20]``
     - ``u_raster.g_lane[7].u_lane.s6_remainder[20]`` (scan input)
     - ``clk``
     - +11.1
   * - ``u_accum.blur_rdata_q[56]``
     - ``u_blur.history_q[56]``
     - ``clk``
     - +11.4

.. list-table:: ``shift``, setup at SS
   :header-rows: 1

   * - Start point
     - End point
     - Group
     - Slack (ps)
   * - ``u_regs.held_addr_q[9]``
     - ``u_regs.read_word_q[12]``
     - ``path`` (1.0 ns maximum delay)
     - +392.8
   * - ``u_regs.held_addr_q[9]``
     - ``u_regs.read_word_q[18]``
     - ``path``
     - +401.2
   * - ``u_regs.held_addr_q[9]``
     - ``u_regs.read_word_q[21]``
     - ``path``
     - +402.7
   * - ``u_regs.held_addr_q[9]``
     - ``u_regs.read_word_q[17]``
     - ``path``
     - +405.8
   * - ``u_regs.held_addr_q[9]``
     - ``u_regs.read_word_q[11]``
     - ``path``
     - +407.4

In ``shift`` mode the five worst hold paths at FF are the same five as in ``func`` mode, with
the same slacks, since hold does not depend on the period.

The worst setup slack belongs to the rasterizer's coverage lanes. Each lane divides the
coverage numerator by the figure's denominator in four radix-4 restoring steps, two quotient
bits a step, from ``s6_remainder`` to ``s9_remainder``. The worst path is the first step
(``s6`` to ``s7``) of lane 3. It starts at the shared divisor register
``stage_denominator``, whose output drives 43 loads through a buffer (41 ps), and then passes
the compare with the divisor and its multiples, a carry chain of eight full adders (331 ps) and
the select of the new remainder. The capture register sits behind lane 3's clock gate, and its
clock arrives 43 ps before the launch clock, which the path loses.

A clock 10% faster (909 ps) takes 91 ps from every path. In this layout 393 setup endpoints at
SS have less than 91 ps of slack. 251 of them are in the coverage lanes' division steps, 126
in the rasterizer's edge, setup, walk and coverage-value registers, 11 in the blur's products
and 5 in the counters of the register block. The accumulate loop would keep 148 ps. The first change would
be in the coverage lanes: a copy of ``stage_denominator`` and its multiples registered in each
lane takes the 43-load buffer off the worst path, the lane gates' branch of the tree is
balanced against the shared stages, and if that is not enough, each radix-4 step
is split into two radix-2 steps, one register stage each, which costs about 35 flops a step
in each lane and four cycles more latency. The edge stages of the rasterizer would follow, with
the same kind of split.

5 Clock gates and surviving mutants
===================================

The new gate check (``make gate-check``) binds a checker to every clock-gate cell and runs the
twelve bench runs on the RTL, the synthesized netlist and the final netlist (random start,
seed 1). In ``func`` mode a gated clock may pulse only at edges where its enable is high and
its test enable low, and no gated clock may pulse in an idle window, which opens once the
bench holds no beat and has returned its last credit after a tile stream, and closes at the
next record, register request or reset. The first two edges of a window are not judged,
because the last credit reaches the credit counter one edge later and the read side's count
the edge after that. All 36 runs passed, and the workload run judged 128 idle edges::

    gate check: 12 gates pulse only with their enable high, and none in 128 idle edges

Mutants 10 and 29 of the seed-2 draw, kept as RTL cases, fail it::

    FAIL  u_raster.g_lane[0].u_gate.u_icg pulses with its enable low (35449 times)
    FAIL  u_split.u_clock_gate.u_icg pulses in an idle window (128 times)

The sign-off draw left the four survivors of run r07 (24, 90, 97 and 109). Each of them and
mutant 109 of the seed-2 draw was tried again as an RTL case against the bench and the gate
check, and none failed either. Their outcome is listed below.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Change
     - What shows it
   * - 24
     - ``u_fig_buf.write_en_q`` not reset
     - The assertion ``no_write_after_reset`` in ``pdr_fig_buf``, added for this finding. It
       failed in the ``figures`` and ``core_reset`` runs in the simulator, where the register
       starts unknown through the first reset. The sign-off command runs its mutants without
       assertions, so its count is unchanged.
   * - 109
     - ``u_split.word_read_q`` not reset
     - The assertion ``no_hold_write_after_reset`` in ``pdr_split``, likewise
   * - 97
     - ``blur_rvalid_q`` dropped from the blur's gate enable
     - Nothing. The blur gate pulses at the same edges as in the clean RTL in all twelve runs
       (69,773 pulses), because ``blur_rvalid`` is never high while the other enable terms are
       low. The gated clock itself does not change.
   * - 90
     - ``u_split.s1_ready`` ignores an empty stage 1
     - Nothing. Stage 1 is never stalled while empty in any run (reasoning in run r07).
   * - 109 of seed 2
     - The splitter's output register ignores back-pressure when stage 3 is empty
     - Nothing. The output register is never stalled with stage 3 empty (reasoning in run
       r09).

6 Not run or left open
======================

The DRC deck ran on 60 of the die's 300 windows. The mutants check ran its default draw
only, and the seed-2 draw was not repeated. The reasons for mutants 90, 97 and 109 of seed 2
rest on simulation and reasoning, not on a proof. The SRAM paths are estimates, because the
macros have typical-only timing views.
