===============================
Glencoe-PDR Slice Design Review
===============================

1 Findings
==========

The architecture plan was reviewed before design work began, against the requirements and the
plan alone. Concrete cases were worked through it step by step, and its budgets were
recomputed. Only faults that could be shown with a failing case were kept. The plan was
corrected for each of them, and the *Glencoe-PDR Slice Specification* carries the corrected
design. The findings are listed below with the test or run that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A credit is spent when the frame read issues in cycle 0, and the beat is at the pins in
       cycle 2. A serializer that answers 8 cycles later raises ``link_credit`` in cycle 10,
       and the next read issues in cycle 12. Eight credits then carry 8 beats in 12 cycles
       (0.67 beats per cycle).
     - High
     - The loop is the return time plus 4 cycles. The counter starts and saturates at 12, and
       the return time is at most 8 cycles (Specification, section 3.6).
     - ``+test=workload +seed=1``, with every credit returned after 8 cycles, must print
       ``sustained_beats_per_cycle`` 1.000. ``+test=credit_margin +seed=1``, at 9 cycles, must
       give 12 beats per 13 cycles.
   * - R2
     - With every tile at 256 rasterizer cycles, a blur buffer of 64 pixels reads the plane's
       last word 256 to 259 cycles after its last write, while tile n + 2 needs the plane at
       257. The rasterizer stalls every second tile, and the link carries about 0.99 beats per
       cycle.
     - High
     - The blur buffer holds R rows, chosen from the RTL's latency L so that the plane is
       released within 240 cycles of its last write. The RTL holds 5 rows and releases at 233
       cycles (Specification, section 3.5).
     - ``+test=workload +seed=1``, whose tiles each cost exactly 256 rasterizer cycles, with the
       blur's release assertion and 1.000 beats per cycle.
   * - R3
     - The serializer holds 8 beats when ``rst_n`` is asserted for 4 cycles. After the reset
       the block has 12 credits again and overflows the serializer's buffer. With no frame
       marker, the next tile's first beat is counted in the old tile, and the tile parity
       restarts at 0 while the beamlet schedule does not.
     - High
     - The serializer's receive side and beamlet schedule are reset by the same ``rst_n``
       (Interface, section 6). The counter saturates, so late credits cannot lift it above 12.
     - ``+test=core_reset +seed=1``. The link model has a 12-entry buffer that flags overflow
       and counts 256 beats per tile. It resets with the block, and a record and a register
       access follow in the first cycle after the reset.
   * - R4
     - From an all-unknown start the clock-gate enables are unknown, so the gated registers
       see no clean edge during reset and ``link_valid`` stays unknown. In mid-traffic, a core
       reset with the register block's gate closed leaves ``GAIN`` at its old value.
     - Medium
     - Every clock-gate enable is ORed with the synchronized reset of its domain, as well as
       with ``test_mode`` (Specification, section 4.2).
     - ``+test=core_reset +seed=1`` writes ``GAIN``, applies core resets in mid-traffic without
       a register access and reads ``GAIN`` as 0 after each. ``make reset-sim`` simulates the
       RTL and the netlist in four states from every register unknown, and allows no unknown
       control output or gated clock after reset.
   * - R5
     - A write's acknowledge level rises in the core at 13 ns and the core reset clears it at
       15 ns. Depending on the ``reg_clk`` phase, ``reg_ack`` either pulses while ``reg_req``
       is still high or is missed, and the write is repeated after the reset.
     - Medium
     - The core side's acknowledge level falls only after its synchronized request has fallen,
       and the outcome of an access that meets a core reset is specified (Interface, section
       4.4).
     - ``+test=core_reset +seed=1`` applies the core reset 0 to 39 core cycles after the
       request and 0 to 4 core cycles after the acknowledge, over four ``reg_clk`` phases, with
       four-phase protocol assertions, and checks the value of ``GAIN`` or of the fault-map
       word.
   * - R6
     - At the fast corner a scan flop's clock-to-output delay is about 29 ps after the early
       derate, while each macro input needs 50 ps of hold and 8 ps of uncertainty. Each of the
       1,042 inputs needs 2 or 3 delay cells, 2,000 to 3,000 in all and 1,150 or more in the
       plane channel, none of them in the area that fixes the outline.
     - Low
     - The macros' clock pins lead the registers by about 50 ps (30 to 70 ps at the slow
       corner). The remaining hold cells, the scan swap and the clock trees are counted in the
       outline and in the plane channel width (Specification, sections 6.3 to 6.5).
     - Run r03, the fast-corner hold report to the macro pins after the clock tree, times
       1,042 macro inputs with a worst slack of +14.2 ps and none failing. Only 27 hold cells
       serve the macro inputs, against the 2,000 to 3,000 expected. ``make clock-check`` holds
       the lead within 30 to 70 ps.

Later changes to the architecture are reviewed in the same way before they are built.

2 Second review
===============

A second review read the plan and the requirements again, after the design was built, and
worked two more cases through them (R7 and R8). Each was then run on the design as it stood,
and both held. A third case (R9) was found in simulation while the survivors of the mutants
check were studied. The three are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7
     - The fracture engine has sent 100 of a tile's 200 records when ``rst_n`` is asserted. It
       holds record 101 while ``fig_ready`` is low and sends records 101 to 200 after the
       reset. Records carry no first-of-tile mark, so the block takes them as a whole tile and
       exposes it with the first 100 figures missing, and no counter shows it.
     - High
     - The block cannot tell record 0 from a later record, so the rule is placed on the
       sender. Its sending side is reset by the same ``rst_n`` and restarts at record 0 of a
       tile (Specification, section 4.2, and Interface, sections 2.3 and 6). The design is
       unchanged.
     - ``+test=core_reset +seed=1`` asserts the core reset after record 100 of a tile of 200
       figures, restarts the figure source at record 0 of that tile in the first cycle after
       the reset, and requires exactly one whole tile that matches the model.
   * - R8
     - ``GAIN`` is 10. Tile n's last record is accepted in cycle 0, and ``GAIN`` is then
       written to 20 for tile n + 1. The write reaches the core at about cycle 60, but the
       blur took the gain when it began reading a tile, about cycle 260 for tile n, so tile
       n was blurred with 20. With credit stalls several queued tiles took the new value, and
       no port shows when a write would be safe.
     - High
     - The gain is sampled when a tile's record 0 arrives and travels with the tile through
       the skid register, the figure buffer, a gain queue in the rasterizer and the dose
       plane to the blur (Specification, sections 2.5 and 3.1, and Interface, section 4.4).
     - ``+test=tile_gain +seed=1`` writes a new ``GAIN`` between back-to-back tiles while up
       to seven tiles queue in the block, and requires each tile to match its own gain. It
       failed on the design before the fix (commit a0e260e), where 18 tiles were blurred
       with a later gain before the run reached its error limit, and passes after it.
   * - R9
     - ``rst_n`` is low for exactly two cycles, as the interface then allowed, so F is edge
       E + 2. At that edge ``fig_ready`` and ``link_valid`` still show their values from edge
       E + 1 while the registers are being reset. A figure source and a serializer reset by
       the same pin come out of reset there, and a record offered in the first cycle after
       the reset is lost while a beat from before it is taken. ``reg_rst_n`` of two cycles
       shows a stale ``reg_ack`` in the same way.
     - Medium
     - Each reset pin must stay low for at least three cycles of its clock, which places edge
       E + 2 while the pin is still low (Interface, section 5). The design is unchanged.
     - ``+test=core_reset +seed=1`` and ``+test=reg_reset +seed=1`` each apply a reset of
       exactly three cycles in mid-traffic, with a record or an access in the first cycle
       after it. Cut to two cycles, the same cases fail.

3 Review of release 1.2
=======================

The rasterizer load register of release 1.2 (*Glencoe-PDR Slice Specification*, sections 3.7
and 6.8) was reviewed before its patch was written, against the requirements, the new text of
the specification and interface and the ECO plan, by a review that had no part in the change.
Six cases were worked through them cycle by cycle: a tile with no valid figure, tiles of 256
and 43,520 updates, a ``CLEAR`` in the cycle in which a figure is taken, a core reset at four
points of a tile, a register-port reset during a read, and a read in the first cycle after
each reset. They held on the design, and five findings were made on the text and the plan.
Each is listed below with its fix and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - Tile A has ended and ``RASTER_PEAK`` reads 10. Tile B of 200 figures is accepted, and a
       read is served 30 cycles later, long before B's last update. The interface said only
       that a figure is taken when the tile's rasterization ends, which no port shows, so a
       testbench could not tell whether 10 or B's figure is due. A ``CLEAR`` between B's last
       record and its first beat, and the end of a core reset, had the same gap.
     - Medium
     - The figure is taken after the tile's last record is accepted and before its first
       beat, in tile order. Reads and clears are order free within that window (Interface,
       sections 4.2 and 4.4).
     - ``+test=faults`` (seeds 1 and 2) and ``+test=credits`` read ``RASTER_PEAK`` and
       clear it during traffic, each read checked against the window that the model
       computes for every tile. ``+test=registers`` and ``+test=reg_reset`` read it exactly
       once the tiles have left.
   * - R11
     - The interface kept a figure taken "in the clearing cycle", the specification one taken
       at the clearing edge. A figure taken at the edge that opens the clearing cycle is
       cleared by the design but could be read as kept, and no port shows the clearing cycle.
     - Low
     - The clause left the interface, whose order-free rule covers the case. The
       specification states the rule in edge terms (section 3.7).
     - ``+test=faults`` (seeds 1 and 2) finds the edge that takes a short tile's figure by
       reads, then places ``CLEAR`` two and one cycles after it, at it and one cycle before
       it, and requires 0, 0, the figure and the figure. The RTL asserts that a figure taken
       in the clearing cycle survives the clear.
   * - R12
     - On a tile's last update ``peak_update_q`` and ``peak_last_q`` are high together. Had
       the count won, the count of the next back-to-back tile would start at 1, and tiles of
       256 updates would read 257.
     - Low
     - The return to 0 wins, and the last update goes into the figure (section 3.7).
     - ``+test=workload`` reads exactly 256 after its throughput window, and
       ``+test=figures`` (seeds 1 and 2) reads back-to-back tiles of 2, 3 and 1 updates
       exactly.
   * - R13
     - The plan let each new pin take the nearest release 1.1 net of its signal. The 32 flops
       behind the new gate, placed together, would take their scan enables from one
       ``scan_en`` net, which then gains about 32 flop inputs, against the rule that no net of
       release 1.1 gains more than one. Neither the ECO's targets nor sign-off count that.
     - Medium
     - The new flops' scan enables come from one new buffer (section 6.8). An own check
       compares the two netlists, allows at most one new flop or clock-gate input on a release
       1.1 net, and fails on any change to a net of the accumulate loop's registers or the
       lanes.
     - ``make eco1-nets`` on the ECO'd netlist, with two bad cases (two new scan enables on
       one release 1.1 net, an accumulator register's input rewired), each failing as it
       should. The check failed on a first layout whose two copies shared one leaf, which
       was then corrected.
   * - R14
     - In release 1.1 a gate with 32 flops gets a clock buffer of its own
       (``u_regs.u_answer_gate``). Built the same way, the new gate's buffer would be a clock
       cell that the frozen check's exceptions do not name.
     - Medium
     - The new gate drives its 32 flops with no buffer and is sized for the clock-pin slew
       limit (section 6.8).
     - The ECO's placement stage reports ``ICGx8DC_ASAP7_75t_L`` driving the 32 flops with
       a clock slew of 44.8 ps at the slow corner, and sign-off's frozen, electrical and
       clocks checks of ``pdr_slice_eco1`` judge the result.
