=====================================
Run r36: Closing run of release 1.6
=====================================

Commit 963c79f, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone, in 123 minutes on 15
cores, with exit status 0. Release 1.1 and release 1.2's ECO were built on one side (8 layout
threads), then the compact derivative on the same cores (7 threads); release 1.4's base and ECO
beside them (7 threads), then the frame-pair derivative (7 threads). Release 1.1 came out byte
for byte as in runs r17, r29 and r33 (synthesized netlist 7114c8d2..., final DEF 32f72639...),
release 1.2's ECO (126bd0b1...), release 1.4's base (80230fd1...) and ECO (e74d9099...) as in
run r33, and the compact derivative with run r33's sign-off figures to the last digit. The
frame-pair derivative's final DEF is 7b59d8af... The verdicts were::

    SIGNOFF PASS pdr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
      faults, record
    SIGNOFF PASS pdr_slice_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels,
      faults, record
    SIGNOFF PASS pdr_slice_1100: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
      levels, faults, record
    SIGNOFF PASS pdr_slice_1100_eco2: 28 passed; not applicable: lock, antenna, rebuilt,
      levels, faults, record
    SIGNOFF PASS pdr_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record
    SIGNOFF OPEN pdr_slice_frame_pairs (not signed off): 26 passed; open: power, ir; not
      applicable: frozen, antenna, rebuilt, levels, faults, record

The folder of locked files was not beside the clone when the run began, so the lock check had
nothing to compare for the first four configurations and reported itself not applicable. It was
made reachable while they ran, and the lock check passed for both derivatives. The release runs
r37 were cut off by a machine replacement; run r38 rebuilt everything with the locked files
beside its clone, and the lock check passed on all six configurations there.

Five configurations were signed off. The frame-pair derivative is not: its ``power`` and ``ir``
checks stop on the locked planning figure for ``fakeram_256x128``, a macro that the derivative
does not hold, and both are rows of ``signoff/pending``::

    OPEN  power        0 of 1 items passed, 998 s
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a
            power above zero [open: the locked limits of the frame-pair derivative carry ...]
    OPEN  ir           0 of 1 items passed, 998 s

The run wrote the frame-pair derivative's rows into ``runs/signoff.csv`` and left the other
rows as they were. Every own check passed on all six layouts (``own checks: all passed``), as
did the view checks of each, the spare-cell checks and their bad cases on release 1.4's base and
on both derivatives, the frame-pair wrapper's lockstep test and its four bad cases, release 1.4's
ECO stage with its cases, the abstract comparisons with their bad cases, the power points of
each layout and the energy checks.

1 The frame-pair derivative
===========================

Sign-off read::

    goals die_area_um2 pass 23683 (at most 23818)
    slack setup/func/SS pass 0.070241 ns, u_raster.u_setup.s1_slab_first[1] to
      u_raster.u_setup.s2_rise_right[14]
    slack hold/func/FF pass 0.0109 ns, u_raster.u_left.s3_trap[6] to u_raster.u_left.s4_trap[6]
    slack setup/shift/SS pass 0.3889 ns, u_regs.held_addr_q[3] to u_regs.read_word_q[29]
    goals clock_skew_ns pass 0.041583 (at most 0.045)
    goals port_skew_ns pass 0.025883 (at most 0.045)
    electrical slew/func/SS pass 0 pins over; worst rebuffer95/A 0.2377 ns (at most 0.32)
    routing opens pass 0 of 69023 signal nets open
    equiv registers pass 10518 of 10518 registers' next states proved equal to the
      synthesised netlist
    rtl registers pass 9255 of 10518 registers' next states proved equal to the RTL
    rtl random pass 0 differences from the RTL in 64 random runs of 20000 cycles

The project's targets check on sign-off's parasitics read::

    PASS  setup_func     +67.3 ps at u_raster.g_lane[7].u_lane.s9_remainder[24]/D, at least +20 ps
    PASS  slvt_share     8238 of 61922 cells (13.3%), limit 35%
    PASS  accum_loop     setup +274.5 ps over 64 endpoints, at least +100 ps
    PASS  link_outputs   setup +126.3 ps at link_data[107], at least +20 ps
    PASS  link_credit    setup +144.2 ps at link_credit, at least +20 ps
    PASS  fig_inputs     setup +203.4 ps at fig_valid, at least +0 ps
    PASS  reg_outputs    setup +5788.1 ps at reg_rdata[19], at least +0 ps
    PASS  clk_skew       41.6 ps, 209.4 to 251.0 ps over 10450 registers, limit 45 ps
    PASS  hold_func      +10.9 ps at u_raster.u_left.s4_trap[6]/D, at least +0 ps
    PASS  link_outputs   hold +35.2 ps at link_data[33], at least +0 ps
    PASS  link_credit    hold +23.7 ps at link_credit, at least +0 ps
    PASS  fig_inputs     hold +14.6 ps at fig_data[39], at least +0 ps
    PASS  reg_inputs     hold +12.6 ps at reg_req, at least +0 ps
    PASS  setup_shift    +380.2 ps at u_regs.read_word_q[29]/D, at least +20 ps

The floorplan check read 63.50% at the floorplan against the plan's 63.5%, and the outline and
all eleven macros' sides and keep-outs as planned. The chains hold 1,302 to 1,310 flops (0.6%
apart) and 86 on ``reg_clk``, and each shifts its pattern through. The layout holds 921 hold
cells (32 at macro inputs), against the ceiling of 1,249. The spare check read 55 clusters of 11
cells, 70.6 um\ :sup:`2` (0.73% of the cell area), the worst point 15.5 um from a cluster.

Global routing left no gcell edge over the reserve::

    congestion: 434199 gcell edges mapped, 0 overflow by 0 tracks; the router's table counts 0
      and its report lists 0

``scripts/macro_crossings.py --bands 2`` on the routed DEF counts, for the frame halves, the M6
nets with a wire over each half of each macro (south first, of 328 tracks)::

    u_reorder.g_frame[0].u_frame.u_macro_lo      114  35%     71  22%
    u_reorder.g_frame[0].u_frame.u_macro_hi       72  22%     75  23%
    u_reorder.g_frame[1].u_frame.u_macro_lo      129  39%    107  33%
    u_reorder.g_frame[1].u_frame.u_macro_hi      141  43%    100  30%

The abstract comparison with release 1.5's views and the energy check against release 1.5, both
from the same run, read::

    INFO  305 pins and the outline 182.736 x 129.6 um compared with build/compact/flow/views/pdr_slice.lef
    abstract comparison: equal
    INFO  release_1.5: 21.599 mW logic and 79.874 mW with the SRAMs at 1.000 GHz
    INFO  frame_pairs: 21.734 mW logic and 87.649 mW with the SRAMs at 1.000 GHz
    PASS  logic_energy   frame_pairs 21.734 pJ per beat, 1.006 times release_1.5's 21.599 pJ,
      at most 1.05 times

The derivative's pictures from this run are ``runs/frame_pairs_floorplan.png`` (cells by unit),
``runs/frame_pairs_routed.png``, ``runs/frame_pairs_congestion.png`` (global routing),
``runs/frame_pairs_spares.png`` and ``runs/frame_pairs_worst_path.png``.
