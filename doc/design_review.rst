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

4 Review of release 1.3
=======================

The 1.1 GHz grade ``pdr_slice_1100`` (*Glencoe-PDR Slice Specification*, section 9) was reviewed
after its first trial layouts, by a review that had no part in that section. The layout flow had
run before the review, so the flow's reports and the trial sign-offs of two layouts were read as
evidence, an earlier layout signed off at commit 8ba3ae0 and a later one at commit 6fb4f4a. The
review read section 9 with the sections that it cites, the grade's constraints and sign-off
configuration and the *Glencoe-PDR Slice Interface*. Seven cases were worked through them: the
link budgets, the crossing and reset bounds, run r19's worst paths re-timed at 909 ps, scan
shift, the reset synchronizers, power and static drop, and the testbench at 909 ps.

Most of the budgets held. The serializer link keeps 909 - 650 = 259 ps, the parts of both tables
of section 9.3 add up to it, and the later layout reads +43.3 ps at ``link_credit`` at SS
against the +44.7 ps foreseen (trial sign-off at commit 6fb4f4a). Counted from the reference
register at the mean, the insertion delay cancels in its nominal value. A port register clocked
late by some amount loses that much setup on an output and gains it on an input, and the reverse
for hold, so a ``link_`` output register clocked more than about 15 ps later than release 1.2's
misses the +20 ps target well inside the 45 ps port limit. Section 9.9 already keeps useful skew
on those registers within their margin. One core period is enough for the crossing. The held
fields change at the ``reg_clk`` edge that raises the request level, and the core takes them at
the second ``clk`` edge after the first edge that can sample that level, which leaves two
periods less the skew (about 1.79 ns) against the bound of 909 ps. The read data have two
``reg_clk`` periods. Run r19's worst paths, re-timed to -28.9 ps, closed in the later layout,
whose worst ``func`` setup at SS is +43.3 ps, with ``accum_loop`` at +202.6 ps and the crossing
at +276.5 ps against the +221.2 ps foreseen. Its chains hold 1,299 to 1,300 flops and 86, hold
reads +8.9 ps at FF in both modes, and the static drop reads 0.717% (5.02 mV) against the 0.72%
estimate, over the window of R16. The ``link_`` output slacks of the later layout and its SRAM
clock lead after routing were not read by this review, which read no output of the project's own
checks. The six faults found are listed below. Where the fix was a change to the specification,
section 9 now carries it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - Synthesis of the earlier layout merged the test bypass of ``pdr_reset_sync`` into the
       logic behind it, with a redundant term that still read ``rst_n``. In ``func`` the pin
       then reached 1,225 endpoints past the synchronizer, clock-gate enables among them
       (``u_accum.g_written[0].u_map_gate``), held only by the reset's bound of 909 ps, so the
       release of an asynchronous pin could be taken in different cycles across the block.
       Section 9.4 said that the bound limits only the wire to the synchronizer, and nothing in
       the plan kept it so. The crossings check of the trial sign-off at commit 8ba3ae0 failed
       on it.
     - High
     - Synthesis of the grade keeps ``pdr_reset_sync`` whole, so that the bypass stays a
       multiplexer at the synchronizer's output (commits 4d89ef3 and 9f9300c, section 9.4).
     - The trial sign-off of the later layout at commit 6fb4f4a passed the crossings check, 5 of
       5 items, and its reset bound reads +852.3 ps on ``reg_rst_n``. The closing run r26 at
       commit 7a7b0c3 passed it too, 5 of 5 items.
   * - R16
     - The project's own simulations took a precision of 1 ps from the tools' make include,
       whatever the design file said, so the grade's power window, power point, gate and reset
       runs drove ``clk`` at 910 ps. The sign-off window was set from such a run. Its bounds,
       31,927.805 to 34,257.405 ns, are edges of a 910 ps clock, 2,560 of its cycles apart. The
       sign-off bench runs at 909 ps with 100 fs, where the same bounds span 2,329.6 ns, or
       2,562.8 cycles, and lie on no edge. The trial sign-off at commit 6fb4f4a counted power
       and static drop over exactly that span, and the window check passed only because it ran
       at 910 ps too. At 909 ps that window began 9.4 cycles before its point and ended 6.6
       cycles before the point's end. The configuration point, 48.685 to 30,778.475 ns, lay on
       the same 910 ps edges.
     - Medium
     - Every simulation of the grade takes the design file's precision of 100 fs, through a
       directive ahead of the bench (commit 9f9300c). The bounds of both points come from the
       window check at 909 ps (section 9.8).
     - The window check at 909 ps found the streaming point at 31,936.352 to 34,263.391 ns,
       2,560 cycles of 909 ps, and the configuration point at 48.632 to 30,779.195 ns, both now
       configured (commit 9f9300c). In the closing run r26 the sign-off power and drop checks
       passed on these bounds (4 of 4 and 2 of 2 items), and so did ``make
       grade-power-windows``, ``make grade-power-points`` and ``make grade-energy``.
   * - R17
     - The testbench's ``RASTER_PEAK`` sweep finds by reads the offset at which a tile's figure
       meets the access edge, and then expects a ``CLEAR`` at that offset to act at the same edge.
       The access edge comes 3 + floor((55 + p) / T) edges after the reference, where p is the
       reference's phase against ``clk``, so the sweep holds only while p stays on one side of
       0.449 ns at T = 909 ps. At 909 ps each ``reg_clk`` cycle moves p by 1 ps. In run r21's
       trace the deciding read and the ``CLEAR`` at the same offset came 552 ``reg_clk`` cycles
       apart, which moves p by about 550 ps at 909 ps, against 60 ps at 910 ps, where the run
       failed. Run r21's record takes the 1 ps per cycle to mean nearly the same phase. With
       another seed a correct design can fail the faults run, and a failing run stops the
       coverage and mutant checks, as in the trial sign-off at commit 8ba3ae0.
     - Medium
     - The sweep must rest on no phase. It can place each reference at a fixed time after a
       ``clk`` edge, or find each access's own edge and judge the ``CLEAR`` against it. Section
       9.4 states the drift, and run r21's record is to be corrected.
     - Open for the locked testbench, whose sweep is unchanged. With it the faults runs at
       909 ps passed in the trial sign-offs from commit 6fb4f4a on and in the closing run r26.
       Run r21's record is corrected. Release 1.4's ECO copy of the bench starts each sweep
       access by stretching one low phase of ``reg_clk``, so every reference meets ``clk`` at
       one phase: the faults runs at 24 seeds and ``reg_clk`` periods of 9.1, 9.7, 10, 10.3 and
       11.7 ns failed 37 of 120 times on the grade's bench and 0 of 120 times on the ECO's
       (commit 0ec107d).
   * - R18
     - Section 9.3 said that ``credit_q`` is clocked 19.3 ps after the reference at FF, and
       section 9.6 that every path pays the derate on the unshared part of its clock. The check
       of an input credits no clock path common to the reference register and the capture
       register. The ``link_credit`` paths of run r19, setup at SS and hold at FF, and of both
       trial sign-offs, setup at SS, show 0.0 ps of reconvergence credit, against 12.0 ps at
       ``link_data[0]`` in run r19, so an input pays the early and the late derate on both whole
       insertions. In run r19 at least 26.7 ps of the
       38.9 ps at SS is derate, since no port register lay more than 12.2 ps from the mean. In
       the later layout ``credit_q`` is clocked 10.6 ps after the mean at SS, which should add
       setup, yet the check takes the reference 27.9 ps after it (248.4 against 220.5 ps).
     - Low
     - Sections 9.3 and 9.6 state it. No clock arrival of ``credit_q`` removes it, and a deeper
       tree costs it directly. The figures of the tables stand.
     - The trial sign-off at commit 6fb4f4a reads +43.3 ps at ``link_credit`` at SS. In the
       closing run r26 the targets check of ``make grade-own-checks`` read +50.0 ps of setup at
       SS and +19.1 ps of hold at FF there.
   * - R19
     - Section 9.4 derived the crossing bound as one ``clk`` period that follows the clock, yet
       kept 909 ps in ``shift``, where ``clk`` runs at 10 ns. The crossing's paths end on
       functional data pins, which take nothing while ``scan_en`` is high, so the bound costs
       nothing there. The worst setup path of ``shift`` is then the crossing (+276.5 ps from
       ``u_regs.held_addr_q[13]`` to ``u_regs.read_word_q[22]``, trial sign-off at commit
       6fb4f4a), and the ``shift`` setup target reads the functional crossing again rather than a
       shift path. The rule as written gives 10 ns.
     - Low
     - Section 9.4 says that ``shift`` keeps the functional bound so that both modes time the
       crossing alike, and what the ``shift`` setup figure then measures. The constraints stand.
     - The trial sign-off at commit 6fb4f4a, ``shift`` setup at SS +276.5 ps on the crossing.
   * - R20
     - The target table of section 9.1 left out the clock-gate check and the coverage and mutant
       bars (90% and 90%, 85% and 70%), which the grade keeps. The coverage and mutant checks of
       the trial sign-off at commit 8ba3ae0 ended in error, and section 9.1 named no target that
       this missed.
     - Low
     - Both rows stand in section 9.1.
     - The trial sign-off at commit 6fb4f4a reads 99.8% and 99.5% coverage and 96.7% and 85.0%
       of mutants caught. In the closing run r26 the gate check passed on all 61 gates in every
       bench run, on the RTL, the synthesized netlist and the final netlist.

5 Review of release 1.4
=======================

The spare cells and the stall flags' metal-only ECO of release 1.4 were reviewed on the
*Glencoe-PDR Slice Specification*, section 10, as written at commit 1088eec, before any layout of
the base was complete and before the ECO, by a review that had no part in the plan. A first trial
of the spare-cell script was running as the review ended, and the review read none of its
results (run r28). The plan was amended by the findings in commit df294bb. The review read that section with
sections 4.5, 7 and 9 of the specification, the *Glencoe-PDR Slice Interface*, sections 4 and 5,
the register block, the reorder stage and the figure input of the RTL, release 1.2's patch, the
scan and clock-tree scripts, the grade's settings and the sign-off command's frozen check. Where
the plan rests on the layout, the grade's final database as make builds it from release 1.3's
sources was read and timed with the flow's own timer and parasitics, because the base is laid
out again in the same floorplan and pins. Cell delays and limits are the kit's libraries' at SS
and FF.

Five cases were worked through cycle by cycle or path by path: a stall and a ``CLEAR`` that
meet, a ``STATUS`` read across the crossing with each reset, a used spare flop in shift mode,
the new wires at 909 ps, and a region without the needed spare. The mapping's nets, the ties,
the equivalence and frozen checks and the mask list were read against them. Much of the plan
held. The next state ``~(rst | clear) & (flag | set)`` does what section 10.6 says, and the
OAI21 into a flop whose only output is inverted builds exactly that. With every credit returned
after 8 cycles the counter stays at 1 or more while a frame is full, so ``CREDIT_STALL`` stays 0
in the workload, and at 9 cycles it reaches 0 with a frame full and the flag is set. A read
copies both flags at its access edge together with the credit count and the parity, the crossing
from ``read_word_q`` to ``reg_rdata`` is unchanged, and a register-port reset touches neither
flag.

In shift mode a used spare flop takes SI whatever its D, so its chain, the clock tree and its
sinks and the frozen check's ``clock_tree`` item are unchanged, and the added load on its output
only slows the hop to the next flop, which helps that hop's hold. The nets that the flags would
tap at their sources (``u_fig_in.ready_q``, the credit, frame and ``read_frame`` registers and
the D nets of ``read_word_q[5]`` and ``read_word_q[6]``) have 217 to 368 ps of setup slack at SS
and run on M1 to M5. Hold of the figure stall's set path needs no repair. The AND2 that first
carries ``fig_valid`` gives its output at 169.9 ps at FF against 168.9 ps required at
``u_fig_in.pin_valid_q``, and three spare gates add about 17 ps by the libraries. A flag's loop
through its own OAI21 holds by about 20 ps, also by the libraries. The pattern's lattice covers
16 um, and the band above its last row of centres, up to 26 um from them, is filled by the
sampling loop. A cluster of 1.283 um\ :sup:`2` and 83 um\ :sup:`2` for 65 clusters (0.86% of the
cells) agree with the kit's cell sizes. The frozen check's keep list, layers and goals match the
targets of section 10.1, and so does the mask list.

Four questions were not settled. Neither the base's nor the ECO's sign-off configuration says
how the structure check treats the spare cells (inputs tied, outputs open, a ``TIEHI`` without a
load), or how the equivalence check treats the unused spare flops, which no RTL register
matches. The routing of the long nets of R25 on M2 to M5 among fixed nets was not tried. Nor was
it tried whether hold repair skips or stops at a hop into a do-not-touch flop (R27). The base's
first sign-off and the ECO's first scratch routing answer them. The nine faults found are listed
below with the fixes proposed for section 10 and the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - Section 10.6 defines the flags by internal nets and leaves the interface as it was, with
       the bits of ``STATUS`` above bit 4 reading 0 and no case for a flag in section 4.4.
       ``CREDIT_STALL`` needs ``frame_full[read_frame]``, which no port shows. The serializer
       withholds credits, and the counter reaches 0 in the cycle in which the transposer
       completes the next frame, so a testbench cannot tell whether the flag must read 1. The
       edge at which a ``CLEAR`` acts is not seen at the ports either, so a stall during the
       write cannot be judged.
     - Medium
     - The interface gives each flag as seen at the ports. ``CREDIT_STALL`` is set when the
       counter, known from ``link_valid`` two cycles after each issue and from ``link_credit``
       one cycle ahead of ``credit_q``, is 0 while beats of a frame whose first beat was sent
       remain. It stays 0 while every credit returns within 8 cycles, and it is order free when
       the counter is 0 only between frames. Section 4.4 gains a flag read, a ``CLEAR`` (a stall
       between ``reg_req`` rising and ``reg_ack`` rising is order free, and a stall through the
       whole write sets the flag again), a register-port reset and a core reset.
     - ``+test=credit_margin`` at 9 cycles must read ``CREDIT_STALL`` as 1, and
       ``+test=workload`` at 8 cycles as 0 after its window. ``CLEAR`` writes against a
       held-back link are judged by the windows at several ``reg_clk`` phases (R17).
   * - R22
     - A figure source reset by ``rst_n`` offers record 0 in the first cycle after the reset, as
       the reset tests do. Edge F + 1 still clears the flag, but at edge F + 2 ``rst`` is low,
       ``fig_valid`` is high and ``fig_ready`` is still low (Interface, section 5). So
       ``FIG_STALL`` reads 1 after a reset in which no record was held back, while section 10.6
       says that a core reset clears both flags.
     - Medium
     - Either the interface states that the flag may be set at edge F + 2, or the set term also
       needs a record in the skid (``skid_count_q != 0``). In operation ``ready_q`` is low only
       with one or two records in the skid, so the term then differs only in the first cycle
       after a reset. It costs a NOR2 in place of the INV, fed by an existing net of
       ``skid_count_q == 0``.
     - ``+test=core_reset`` reads ``STATUS`` after each reset with a record offered in the
       first cycle after it. The RTL patch, the model and the mapping follow the chosen rule,
       so the equivalence proof covers it.
   * - R23
     - Section 10.7 takes ``load_status`` as the decode of a register read of index 2. If that
       net lacks ``reg_access``, the held address stays on ``STATUS`` after the read, and at
       every later edge of the register block's gated clock (a tile event, say)
       ``read_word_q[5]`` takes ``flag | read_word_q[5]``. A flag set after the access edge then
       changes the bit while ``reg_clk`` copies it into ``reg_rdata``, which the held-data
       scheme of the crossing forbids, and the next state differs from the RTL's.
     - Medium
     - ``load_status`` is the one-cycle strobe
       ``reg_access & ~held_we_q & (held_addr_q[13:6] == 0) & (index == 2)``, found or built
       with exactly that function. Only under it is ``d_old`` known to be 0.
     - The ECO's equivalence proof of ``read_word_q[5]`` and ``read_word_q[6]``, and a bench run
       that reads ``STATUS`` while tile events and a new stall fall between the access and
       ``reg_ack``.
   * - R24
     - In the grade's layout of release 1.3 the only net that carries ``fig_valid`` is its input
       buffer's output, which runs on M6 and M7 through V5 and V6 from the buffer at (3.1, 76.4)
       um to the pin register's AND2 at (8.8, 121.0) um. The pin itself is on M6. Under section
       10.8 the net may not be tapped, and no other net has its function, because the others
       carry ``fig_valid & ~rst`` (the D of ``pin_valid_q``, through two ``HB1xp67``) and
       ``fig_valid & ready_q`` (the enable of the pin register's clock gate). No spare can stand
       in for a pin.
     - Medium
     - A tap may take a net that equals the term wherever the flag's next state depends on it.
       Here ``fig_valid & ~rst`` serves, because ``rst`` clears the flag anyway, and the
       equivalence proof judges it. Better, the scratch session keeps every shape of a changed
       net and routes only the new branch on M2 to M5 from a segment on those layers, so that no
       net is left out for its upper layers.
     - The ECO lists every tapped net with its layers in the base. The frozen check's
       ``layers`` item and the equivalence proof judge the result.
   * - R25
     - Sections 10.3 and 10.7 measure distances along the axes, but the macros block M1 to M4
       and the ECO may not use M6, so no new wire can cross a macro from west to east. In the
       grade's layout of release 1.3 the figure stall's sources lie by the pin register at (8.8,
       121.0) um and ``read_word_q[5]`` and ``read_word_q[6]`` at (139.4, 130.1) and (141.7,
       132.8) um, with the fault map (x 125.7 to 134.1 um, y 97.2 to 139.2 um) between them. The
       flag's wire to its read gate and the clear term's wire back to its OAI21 are each about
       145 um along the axes, about 160 um through the 2.3 um margin north of the fault map and
       about 195 um round its south end. A cluster 16 um away across a dose-plane column is
       likewise about 60 um away for such a wire.
     - Medium
     - The distance rule and the choice of each spare measure a path on M2 to M5 that avoids
       the macros and their halos. The plan names both long nets, their route and their
       repeaters (R26).
     - The spare-cell check, with a bad case of a point whose nearest cluster lies across the
       fault map, and the ECO's report of each new net's routed length.
   * - R26
     - At SS the kit's ``SDFHx1`` rises in 272 ps into 23 fF and in 535 ps into 46 fF, its limit,
       ``NAND2x1`` and ``OAI21x1`` about alike, and ``AOI21x1`` takes at most 23 fF, while every
       slew is held to 320 ps. A 150 um wire on M4 and M5 is about 28 fF, so the flag's flop or
       an x1 gate driving it, as section 10.7 allows, gives about 350 ps of slew at its own pin,
       and the 160 to 195 um of R25 give more. Section 10.7 gives about 60 ps for that wire,
       while an x1 driver takes about 210 ps and an ``INVx2`` about 125 ps, both with the wire's
       own 40 ps. A 40 um detour adds about 40 ps to an x1 gate, not 10 ps. One x2 inverter also
       inverts the flag, which the AOI21 read term needs true.
     - Medium
     - No x1 spare or spare flop drives more than about 60 um (12 fF, about 145 ps of slew). A
       longer wire is repeated by pairs of ``INVx2`` at most about 100 um apart, from clusters
       along its route. The plan's delays are taken from the libraries, which give about 300 to
       400 ps for the longest new path, well inside 909 ps.
     - The ECO's slew, capacitance and fanout report and sign-off's electrical check, with the
       setup of each new path at SS reported.
   * - R27
     - The layout database refuses to connect or disconnect a pin of a do-not-touch instance,
       and global connection skips its supply pins (seen in a scratch session of the layout
       tool). Cluster cells marked as they are made stay off VDD and VSS unless their supplies
       are joined first, and the flow's supply check then stops the stage. Spare flops marked
       once the tree stands stop the chain reordering that follows it (section 4.5, which
       section 10.4 calls section 7) as soon as a spare's predecessor changes. Hold repair
       cannot put delay cells on a hop into a marked flop, and the ECO cannot reconnect a marked
       spare.
     - Medium
     - Each cluster's pins, tie net and supplies are joined before its cells are marked. The
       flops are marked at the end of the clock-tree stage, after the reordering and hold
       repair, and the ECO clears the mark on each spare that it uses. Section 10.4 cites
       section 4.5.
     - The base's placement and clock-tree stages pass the flow's supply check. The spare-cell
       check reads the marks and the supply pins on the final base, and sign-off's hold in
       ``shift`` covers the hops into spare flops.
   * - R28
     - A spare flop is stitched into the chain link that passes nearest. In the register block
       that link can be the hop from the first stage of ``u_regs.u_req_sync`` to its second, or
       the same hop of the core reset synchronizer. The first stage then also feeds the spare's
       SI, the reordering no longer keeps the two stages together, and a chain can end on a first
       stage, against section 4.5.
     - Low
     - A link from a synchronizer's first stage to its second is never split.
     - The spare-cell check, with a bad case of a spare between two synchronizer stages.
   * - R29
     - Section 10.5 gives about 105 ps of delay cells on the ``link_credit`` path at FF and twice
       that at SS. For ``HB3xp67`` and ``HB2xp67`` at SS, section 9.3 gives 99.4 ps (run r19)
       and run r26's sign-off path 104.4 ps (60.9 and 43.5 ps), about twice their delay at FF.
       In run r26 the input buffer drives 6.3 fF in 19.2 ps, and that is all that moving
       ``credit_q`` can shorten, while the shorter wire makes the input earlier at FF, so hold
       repair adds delay back.
     - Low
     - Section 10.5 takes the figures of section 9.3 and expects less setup gain from the move
       than the buffer's 19.2 ps, with hold at FF repaired as before.
     - The base's ``link_credit`` setup at SS and hold at FF from ``make grade-own-checks``,
       against run r26's +50.0 and +19.1 ps.

6 Review of release 1.5
=======================

The compact derivative of release 1.5 was reviewed on the *Glencoe-PDR Slice Specification*,
section 11, as written at commit bb62e60, after trial layouts 1 to 3 of run r32 had been made,
by a review that had no part in the plan. The review read that section with sections 3, 6, 7, 9
and 10 of the specification and the *Glencoe-PDR Slice Interface*, section 6. Where the plan
rests on the layout, the review read trial 3's placed, routed and final DEF, its global-route
congestion map and the router's log, and release 1.4's base as run r29 built it (its routed DEF
and its sign-off report). The targets check (``scripts/targets_check.tcl`` with the
derivative's targets) was run on trial 3's final layout at SS and FF in the flow's timer, on
two threads each, with the flow's own parasitics, and ``scripts/macro_crossings.py`` was run on
both routed layouts. Reach of the spares, taps, rows, channel contents, pin places, power via
stacks and M6 use by region were counted from the DEF files and the congestion map by short
scripts that the review did not commit. The sign-off run on the trial was still running when
the review ended, so none of its figures (static drop included) were read. No layout was made
and no script or setting was changed. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - Section 11.4 judges M6 over each macro by the nets that cross it from side to side,
       spread over all 525 tracks (54 nets, 10%, over the west lower plane), and names the
       bands south of the planes and pass frames as the place where routing binds. In trial 3
       the router reports its tightest area at (69.5, 30.8) to (71.8, 33.1) um, over the
       west lower plane, at 101% of what detailed routing can fill. In the macro's southern
       12 um (y 28.08 to 40.08 um) 135 nets run on M6, and only 21 of them cross the whole
       width. There M6 is 85% used, the reserve included, and 99 of 273 gcell edges are at
       capacity. Over the northern half of the macro (y 46 to 61.7 um) use is 35 to 40% with
       no edge at capacity, and in the band south of the planes 866 of 4,770 M6 edges (18%)
       are at capacity.
     - Medium
     - The plan counts every M6 wire over each macro, including those that run only part of the
       way across, in bands of a few um of the macro's height. It names the southern third of the
       west lower plane, together with the two bands, as the places where routing binds, and
       gives their use in trial 3.
     - The congestion map and the router's tightest area from each trial. A count of M6 wires
       per band over each macro is open.
   * - R31
     - Section 11.3 sizes the accumulator channel at 17.7 um of cells, but (700 + 300 x 0.0875)
       um\ :sup:`2` at 60% over 72.48 um gives 16.7 um. The 700 um\ :sup:`2` is also short.
       Trial 3 places 926.6 um\ :sup:`2` of cells (5,997 cells, 164 of them hold cells) between
       the west planes and the east planes. Run r29 places 860.4 um\ :sup:`2` in the same
       channel. Between the two keep-outs (18.02 um) trial 3 is at 71.0% density, against 70.2%
       over all rows. So the channel is no less dense than the rest of the core. The 36% of run
       r03 is taken over the whole 31.84 um between macro edges. Over its cell strip it is about
       54%, so it cannot be compared with the 60%. ``accum_loop`` still meets its target, at
       +217.2 ps at SS.
     - Low
     - The channel is sized from the measured contents (about 930 um\ :sup:`2`). The plan gives
       the density that 28.08 um yields (about 71%) and the widest channel that the fault map
       allows (28.944 um, which leaves 0.06 um between the keep-outs and about 68%). It accepts
       that density because the loop has margin, and the floorplan report gives the channel's
       density.
     - ``accum_loop`` setup and hold from the targets check on every trial. The channel density
       figure is open.
   * - R32
     - Section 11.8 divides the final cells (9,730.4 um\ :sup:`2`, taps included) by 13,751.6
       um\ :sup:`2`, which is the rows less the taps (13,854.9 um\ :sup:`2` in 1,411 row pieces
       less 103.3). This counts the taps twice. The rows of release 1.4's base hold 17,969.9
       um\ :sup:`2` against 9,890.5 um\ :sup:`2` of final cells, or 55.0%, not 58.6%. The fill
       rises from 55.0% to 70.2%, which is 15 points and not 12.
     - Low
     - Both figures are taken on one basis (cells with taps over rows, 70.2% against 55.0%).
     - Open (no check computes the row fill).
   * - R33
     - The gap table of section 11.3 gives 7.56 um between the pass frames in both releases.
       The frames stand 7.472 um apart (150.664 to 158.136 um in the derivative). Frame 0's
       east keep-out ends at 151.744 um and frame 1's pin-side keep-out starts at 151.656 um,
       so the two keep-outs overlap and the gap holds no row.
     - Low
     - The table gives 7.47 um and states that the gap holds no cells. Only M5 to M7 pass
       through it, as section 6.4 says of frame 0's read data.
     - Open.
   * - R34
     - Section 11.5 says that the derivative's pin table is given in the integration notes.
       Neither the *Glencoe-PDR Slice Integration Notes* nor the *Glencoe-PDR Slice Interface*,
       section 6, holds it at that commit, and the plan gives no pitch or span per edge. In trial
       3 the west edge has 66 pins over 9.02 um, the east edge 130 over 39.92 um, the north edge
       85 ``reg_`` pins over 49.87 um, and the south edge 22 pins.
     - Low
     - The integration notes carry the derivative's pin table, and section 11.5 gives each
       edge's pin count, layers, pitch and span against its window.
     - The abstract check against the pin table and the outline. The table itself is open.

The plan was amended for every finding at commit fd47f15, together with trial 4's narrower
core: section 11.4 counts M6 over each third of each macro (``scripts/macro_crossings.py``
gained that count) and names the west lower plane's southern third with the two bands (R30),
section 11.3 gives the channel's sizing from the column's 69.36 um and its measured 71.1% (R31),
section 11.8 puts both row fills on one basis (R32), section 11.3 gives the pass frames' gap as
7.47 um of wires only (R33), and the integration notes, section 12.2, give the pin table with
each edge's pitch and span (R34). The closing run of release 1.5 covers R30 with its
congestion map and R31 with the ``accum_loop`` figure of the targets check.

The east edge's ``link_`` pins were worked through and need no change. The 130 pins lie from
44.816 to 84.732 um, which is 19.984 um below and 19.932 um above the middle of the edge at the
kept pitch. The output registers stand 9.4 um from their pins on average and 28.4 um at most,
against 9.8 and 24.2 um in run r29. With the flow's parasitics, ``link_valid`` has +127.7 ps of
setup at SS and ``link_data[103]`` has +28.3 ps of hold at FF. The credit path holds as well.
``credit_q`` stands at (179.93, 84.51) um, 3.6 um from its pin. It has +114.0 ps of setup at SS
behind the input buffer and two hold buffers (162.7 ps in all), +26.7 ps of hold at FF, and
+13.1 ps of skew from the mean against the 45 ps limit.

The coverage lanes' wires that cross the dose planes from side to side stay few in trial 3
(48, 19, 88 and 60 nets on M6 over the four planes, against 54, 27, 89 and 66 in run r29). Where
they come down beside the west lower plane, in its pin-side keep-out, no edge on M3 to M7 is at
capacity and one M2 edge is. The derived grid connects the west planes as release 1.4's base
does. Three VDD straps carry 52 via stacks each (71.685, 74.385 and 77.085 um), and three VSS
straps carry 50 each. The strap at 68.985 um overlaps the pins by 17 nm and carries none. Run
r29 also had three straps of each net with 52 and 50 stacks, and no M4 rail runs more than
2.3 um to a strap. Scaling the drop by the core area gives 0.65% x 1.183 = 0.77%, and that is
an upper figure, because 58.3 mW of release 1.2's 79.8 mW is macro power, whose density does
not change.

The spares also hold. The 57 clusters leave no row site further than 15.7 um along the axes from
a cluster cell, and a path round the macros and keep-outs gives the same 15.7 um (at (17.4,
60.9) um, beside figure buffer 0's keep-out). The 0.496 um strip between the fault map's and
pass frames' keep-outs holds eight sites within that reach. The 0.064 um strip between the east
planes' and fault map's keep-outs holds no site, and the east strip has clusters at x 178.16
and 181.16 um. Clusters 16, 22, 28 and 34 were legalized clear of frame 0's keep-out.

The outline, the taps and the trial figures were also checked. The outline arithmetic holds:
415 x 58 steps give 179.280 x 125.280 um, the die is 23,794.6 um\ :sup:`2` (84.9%, 1.42:1), and
the next candidate is 1.37:1. The taps number 721 plus 2 x 1,411 end caps, and their largest
gap along a row is 49.9 um, as in run r29's checkerboard. The figures that section 11.9 gives
for trial 3 match its reports: setup +59.9 ps and hold +12.1 ps, and no router marker.

7 Review of release 1.6
=======================

The frame-pair derivative of release 1.6 was reviewed on the *Glencoe-PDR Slice Specification*,
section 12, as written at commit e732d8f, before the derivative's first placement, by a review
that had no part in the plan. The review read that section with sections 6, 7, 10 and 11 of the
specification. Where the plan rests on data, the review read release 1.5's final layout from
run r33 (its floorplan, routed and final DEF, its congestion report and map, its flow reports and
its sign-off report with the power and static-drop results), the derivative's floorplan-only run
(its DEF and log), the macros' LEF and Liberty views and the derivative's locked limits. The
flow's timer was run on run r33's final layout at SS and FF with sign-off's parasitics, on two
threads each, once through ``scripts/targets_check.tcl`` with release 1.5's targets and once to
report the paths out of and into the pass frames. ``scripts/macro_crossings.py`` was run on run
r33's routed DEF with two and three bands. Rows, tap cells, M6 wires by net, hold cells, spare
reach, congestion and drop by region were counted by short scripts that the review did not
commit. The spare reach was taken along the axes in a straight line, not round the macros. The
derivative was neither placed nor routed, its sign-off and its wrapper's lockstep test were not
run, and its drop was scaled from run r33's and not analysed. No project file but this one was
changed. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R35
     - Sections 12.4 and 12.5 say that frame 0's keep-out moves 3.024 um east and that the 92
       added row pieces lie in a 3.0 um strip. The frame moves 3.024 um and its pin-side
       keep-out shrinks by 3.024 um, so the keep-out's west edge moves 6.048 um. In the
       floorplan-only run the rows west of frame 0 end at 132.624 um, against 126.576 um in run
       r33, and the 92 pieces (y 83.16 to 107.88 um) are 6.048 um long. The stated 476.7
       um\ :sup:`2` holds only with that width: 378.9 from 232 widened rows and 150.2 from the
       new pieces, less 52.4 for four rows cut north of the frames. Those four rows show two
       changes that the plan does not state. The column of halves is 85.2 um tall and ends at
       106.80 um, 1.2 um above release 1.5's frame, so the band north of the frames narrows
       from 21.84 to 20.64 um. The frames stand 4.448 um apart (152.824 to 157.272 um) instead
       of 7.47 um, and frame 1's 278 signal pins escape into that gap.
     - Low
     - Sections 12.4 and 12.5 give the strip and the widening west of frame 0 as 6.048 um. A gap
       table as in section 11.3 gives the band north of the frames (20.64 um) and the gap
       between them (4.45 um, wires only, because frame 1's keep-out from 153.816 um and frame
       0's to 153.904 um still overlap).
     - The floorplan check and row count on the first trial, and the router's pin access to
       frame 1 at the first detailed route. The gap table is in section 12.4. In closing run r36
       the floorplan check passed at 63.50%, and detailed routing ended with no marker.
   * - R36
     - Section 12.3 says that bits 64 to 127 leave the frames 43 um higher, that each
       write-data bit still has one macro pin, and that the write bus and the control nets get
       hold cells at the macro inputs as in release 1.5. In run r33 bits 64 to 127 leave at
       40.09 to 58.24 um, and in the derivative at 64.86 to 83.00 um, which is 24.8 um higher.
       The 43.2 um is the offset between the halves. Every write-data bit already reaches both
       frames (112 of the 128 nets drive both pins directly), and in the derivative it reaches
       the matching half of each frame, so it keeps two macro ends. In run r33 no hold cell
       serves a frame input. The 30 hold cells that serve macro inputs all stand on the fault
       map's write data, and the worst frame input has +22.3 ps of hold at FF
       (``read_addr[6]`` into frame 1's ``addr_in[6]``), above the 17 ps margin.
     - Low
     - Section 12.3 gives 24.8 um, counts two macro ends on every write-data net in both
       releases, and bases the delay-cell estimate on the +22.3 ps of run r33, which gives 0 to
       20 cells on the 20 control nets.
     - The hold-cell count and the targets check of ``make frame-pairs-own-checks`` on the
       first trial. In closing run r36 the layout holds 921 hold cells, 32 of them at macro
       inputs, against the ceiling of 1,249, and sign-off's hold is +10.9 ps at FF.
   * - R37
     - Section 12.4 takes run r33's M6 count over each half of a frame as the expected load of
       the half that replaces it. The nets that the change moves are the frames' own. Of the 288
       nets over frame 1's southern half, 125 are read data of bits 64 to 127 (62 of frame 0,
       63 of frame 1), and 63 of the 236 over frame 0's southern half are frame 0's. These now
       leave the high halves. The write data of bits 0 to 63, which reach the pins at 60.8 to
       79.0 um in run r33 and run over the northern halves (47 nets over frame 0, 56 over frame
       1), move to the low halves' 40.7 to 58.9 um. With these moved, frame 0's low and high
       halves carry about 220 (34%) and 145 (22%) nets and frame 1's about 219 (33%) and 246
       (37.5%), so frame 1's high half carries 69 nets more than the table gives. No half reaches
       the 44% of frame 1's southern half in run r33, so no band over the frames binds.
     - Low
     - The table's last column gives the moved counts, and section 12.4 states that frame 1's
       high half takes the read data of bits 64 to 127 of both frames on their way to the
       ``link_data`` registers.
     - The trial's global-route congestion map over the halves, and
       ``scripts/macro_crossings.py`` with two bands on the first routed layout. On run r36's
       routed layout the busiest band is frame 1's high half's southern one, with 141 M6 nets
       on 328 tracks (43%), and global routing left no edge over the reserve.
   * - R38
     - Section 12.6 charges each added macro 2 x 1.345 pJ per cycle (2.69 mW) and puts
       release 1.5's frames at 13.4 mW. Sign-off also charges each view's leakage (128.9 uW in
       both the 256 x 64 and the 256 x 128 view), and in run r33 the two frame views drew 2.84
       and 2.83 mW. The frames drew 13.7 mW in release 1.5 and will draw about 21.3 mW
       (10 + 4 x 2.83), and the streaming power becomes about 87.5 mW (79.88 + 2.0 + 5.66), not
       87.3 mW.
     - Low
     - Section 12.6 counts the views' leakage in the frames' figures and in the total.
     - The derivative's sign-off power report, set beside run r33's. Sign-off's power check
       did not run on the derivative, which stops on the locked planning figure of the absent
       256 x 128 SRAM (``signoff/pending``). The project's power points on the sign-off
       parasitics of run r36 read 87.649 mW at the streaming point, against 79.874 mW for
       release 1.5 in the same run.

The read path was worked through and needs no change. In run r33 the worst read path at SS has
+603.0 ps. It runs from frame 0's ``rd_out[43]``, which switches 239.8 ps (218 ps x 1.10) after
the macro clock, through an ``AO32x1`` at (153.63, 20.25) um and another at (178.25, 41.04)
um into ``link_data[43]`` at (177.77, 40.77) um. Frame 1's worst path has
+603.5 ps. The registers of bits 64 to 127 stand in the east strip at y 43.2 to 57.8 um. The
high halves' pins add up to about 25 um of wire (about 5 fF), or 30 to 40 ps on the first
``AO32x1``, and even 43 um would leave more than +530 ps. Hold from the frames is
+163.2 ps at FF. The ``link_`` outputs have +126.0 ps of setup at SS and +23.5 ps of hold at FF,
with the registers at most 29.3 um from their pins, and the worst path into a frame has
+231.2 ps (frame 0's ``wd_in[1]``, which moves 20.1 um south). Adding the planned 20 delay cells
to run r33's 1,169 gives 1,189 against the ceiling of 1,249.

The band south of the frames needs no change. Run r33's one listed edge (capacity 17, usage 18,
at 153.33 to 153.90 um and 17.10 um) lies south of the gap between the frames (149.80 to 157.27
um in run r33, 152.82 to 157.27 um in the derivative), not of frame 0. Its 18 nets are the
rasterizer lanes' adders and selects and one clock net, and none is a frame net. The low halves
begin at 21.60 um as the frames did, so the band keeps its 19.44 um. In run r33 that band uses
73% of M4 and M6 east of 126.6 um, while the band north of the frames uses 55% of M4 and 57%
of M6, so the 1.2 um that the north band loses (R35) is not where routing binds. M6 over the west
lower plane's southern third carries 135 nets on 175 tracks in run r33, and nothing in the
derivative changes it.

The static drop holds. Run r33's sign-off reads 0.633% (4.43 mV on VSS at (109.61, 44.64) um over
the east lower plane, 4.27 mV on VDD over the west lower plane). Over the frames it reads 1.40 mV
on VDD and 2.07 mV on VSS. Scaled by the frames' power (21.3 against 13.7 mW), the frames reach
about 3.2 mV (0.46%), so the worst stays over the planes at about 0.63%. The plan's 0.7% and 1%
are upper figures.

The rows, taps and fill match the floorplan-only run: 1,415 pieces and 14,223.3 um\ :sup:`2`
against 1,323 and 13,746.6 um\ :sup:`2`, and 717 taps with 2,830 end caps (3,547 cells, 103.4
um\ :sup:`2`) against 714 with 2,646 (3,360, 98.0 um\ :sup:`2`). The halves' keep-outs overlap
from 63.72 to 64.68 um, so no row lies between them. The final fill of 9,745 in 14,223.3
um\ :sup:`2` is 68.5%, and the starting utilization of 14,192.7 in 22,352.0 um\ :sup:`2` is the
63.50% that the floorplan reports. The places, the pin ranges of section 12.3, the 139 and 267
signal pins, the 3.456 um keep-out, the ``link_data`` span of 44.82 to 58.58 um, the write bus's
61 um against 37 um, and run r33's M6 counts (236, 129, 288, 177 and 135) and M5 and M7 counts
(13 and 6) were all confirmed, and all 305 pins of the floorplan-only run stand where run r33's
do.

The spares also hold. Against the derivative's rows, run r33's 55 clusters leave no point
further than 16.4 um along the axes, at (132.62, 23.49) um west of frame 0's low half. The worst
point of the new strip is 15.3 um away, at (132.62, 91.53) um. Cluster 41 (159.89 to 164.54 um,
106.92 to 107.73 um) falls inside the high half's keep-out and must move north. Moved by 1.08
um it leaves every point near it within 14.4 um, and even without it the worst point is 18.7 um
away, at (162.58, 108.00) um.
