=====================================================
Run r07: Whole sign-off after the tile gain change
=====================================================

Commit d404c36, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone beside the locked
limits, 47 minutes on 15 cores while other runs shared them. The RTL now samples ``GAIN`` when a tile's record 0 arrives
and carries it with the tile to the blur (design review R8), and the bench has the twelfth
run ``tile_gain`` and the mid-tile reset of review finding R7. Hold repair aims at 12 ps,
and the ECO round also repairs the ends that routing pushed under that margin.

The sign-off command gave SIGNOFF PASS with 28 checks, and the project's own checks passed.
The run's ``runs/signoff.csv`` was not kept, because run r08 replaced this layout. The
figures that changed are listed below.

.. list-table:: Run r06 against run r07
   :header-rows: 1

   * - Figure
     - r06 (9555287)
     - r07 (d404c36)
   * - Synthesized cells, registers
     - 58,106, 10,348
     - 58,512, 10,445
   * - Setup slack (func, SS)
     - +37.2 ps
     - +52.8 ps
   * - Hold slack (FF)
     - +4.9 ps
     - +10.5 ps
   * - ECO hold cells
     - not recorded
     - 60 (119 ends under 12 ps)
   * - Die
     - 196.560 x 142.560 um
     - 196.992 x 142.560 um
   * - SLVT share (sign-off count)
     - 5.6%
     - 9.8%
   * - Power on the workload, at TT
     - 69.8 mW
     - 70.1 mW
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 17 of 20

The flow ends hold repair at +12.1 ps on its own extraction, and the sign-off command read
+10.5 ps at FF on the same layout. Before the ECO round took the ends under the margin,
the routed layout stood at +7.5 ps.

The die grew by one 0.432 um column, because the floorplan derived the outline from the
synthesized area and the gain path added 97 registers and about 400 cells. That broke the
outline freeze of the specification, section 6.2, although every check passed. Commit
b757523 makes the floorplan build the frozen outline and the floorplan check compare the
die and the core with it. Run r08 is the layout with that outline.

Four mutants survive. Each was rebuilt by hand and compared with the real RTL at every port
(``fig_ready``, ``link_valid``, ``link_data``, ``reg_ack`` and ``reg_rdata``) cycle by cycle
over 43 runs (the twelve runs from a zero and a random start, eight more seeds of
``core_reset`` and ``credits``, and ``credit_margin`` at three credit delays), with no
difference. The reasons rest on that simulation and on reasoning, not on a proof.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 24
     - ``u_fig_buf.write_en_q`` not reset
     - The one extra write lands at the second reset edge, which is always in reset, and no
       write can follow it. Its address is written again by its tile before it is read.
   * - 90
     - ``u_split.s1_ready`` ignores an empty stage 1
     - The splitter stalls only at the start of a tile, with transfer 6 in stage 2. Transfers
       6 and 7 are the two halves of one buffer entry and arrive on consecutive cycles, so
       stage 1 is never empty behind the stall (0 of 58,423 stalled cycles).
   * - 97
     - ``blur_rvalid_q`` dropped from the blur's clock-gate enable (r04's mutant 98)
     - The last three reads still hold reserved buffer entries when their data arrives, so
       another term keeps the gate open (0 of 110,618 arrivals with every other term low).
   * - 109
     - ``u_split.word_read_q`` not reset
     - One extra hold-word write lands at the second reset edge, while ``pix_ready`` is
       already low, and every hold word is written by its own transfer before it is read.

The same study found that a reset pin low for only two cycles lets the first cycle after the
reset meet the outputs from before it. The interface now asks for three cycles (review
finding R9), and the bench tests the three-cycle reset of each domain from commit 9056ff3 on.

The RTL assertions of ``pdr_accum`` and ``pdr_raster`` are disabled by the synchronized
reset, which itself starts unknown. In simulations from a random start state with seeds
3, 4 and 5, ``pdr_accum``'s assertions fired in the first 2 ns, before any reset. The sign-off
command's RTL runs use one fixed seed, under which they do not fire. The assertions were
left as they are, and this stays a listed weakness.
