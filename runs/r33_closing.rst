=====================================
Run r33: Closing run of release 1.5
=====================================

Commit 791aba0, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone beside the locked
limits, in 94 minutes on 15 cores, with exit status 0. Release 1.1 and release 1.2's ECO were
built on one side (8 layout threads), then the compact derivative on the same cores (7 threads),
and release 1.4's base and ECO beside them (7 threads). Release 1.1 came out byte for byte as in
runs r17 and r29 (synthesized netlist 7114c8d2..., final DEF 32f72639...), release 1.2's ECO
(126bd0b1...), release 1.4's base (80230fd1...) and ECO (e74d9099...) as in run r29, and the
derivative's final layout as trial 4 of run r32. All five configurations were signed off in the
one run::

    SIGNOFF PASS pdr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record
    SIGNOFF PASS pdr_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults,
      record
    SIGNOFF PASS pdr_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record
    SIGNOFF PASS pdr_slice_1100_eco2: 29 passed; not applicable: antenna, rebuilt, levels,
      faults, record
    SIGNOFF PASS pdr_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

The run wrote the rows of ``pdr_slice_compact`` into ``runs/signoff.csv`` and left the other
rows as they were. Every own check passed on all five layouts (``own checks: all passed``), as
did the view checks of each, the spare-cell checks and their bad cases on release 1.4's base and
on the derivative, the pin move's four bad cases, release 1.4's ECO stage with its edit, mask,
connectivity and marker cases, the abstract comparisons (release 1.2 against release 1.1,
release 1.4's base against release 1.2, its ECO against the base, and the derivative against
release 1.2 by side and order with its four bad cases), the power points of each layout and the
energy checks.

1 The derivative
================

Sign-off read the derivative at::

    goals die_area_um2 pass 23683 (at most 23818)
    slack setup/func/SS pass 0.07509 ns, u_raster.u_setup.s2_width_right[1] to
      u_raster.u_setup.out_denominator[28]
    slack hold/func/FF pass 0.010797 ns, u_accum.acc_q[56] to u_accum.write_data_q[56]
    slack setup/func/TT pass 0.1992 ns, link_credit to u_reorder.credit_q
    ir drop/VSS pass 0.633 % (at most 3), 4.43 mV at u_accum.u_plane1_lower.u_macro
    routing opens pass 0 of 69052 signal nets open
    equiv registers pass 10519 of 10519 registers' next states proved equal to the
      synthesised netlist
    rtl registers pass 9262 of 10519 registers' next states proved equal to the RTL
    rtl random pass 0 differences from the RTL in 64 random runs of 20000 cycles

The abstract comparison and the energy check against release 1.2 read::

    INFO  outline 182.736 x 129.600 um against 196.560 x 142.560 um in build/eco1/views/pdr_slice.lef
    INFO  305 pins compared, by edge 66 west, 130 east, 85 north, 22 south, 2 on no edge (VDD, VSS)
    abstract comparison: same sides and order
    PASS  logic_energy   compact 21.599 pJ per beat, 1.002 times release_1.2's 21.549 pJ, at most 1.05 times

Global routing ended with one edge a track over the reserve, within the four that the route
stage allows, and the congestion report names it::

    congestion overflow: M4, horizontal edge of gcell (269, 30) at (153.33, 17.10) um, usage 13 of 12 tracks
    congestion: 434199 gcell edges mapped, 1 overflow by 1 tracks; the router's table counts 1 and its report lists 1

It lies in the band south of pass frame 0. The router's tightest area was (68.4, 28.5) to (70.7,
30.8) um, at the south-west corner of the west lower plane, at 101% of what detailed routing can
fill, and detailed routing and the ECO stage left no marker. M6 over the southern third of that
plane carries 135 nets on its 175 tracks (``scripts/macro_crossings.py``). The map is
``compact_congestion.png``.

2 Worst paths
=============

The worst setup path of ``clk`` at SS by the flow's timer runs inside the rasterizer's setup
stage, from ``u_raster.u_right.s2_height_width_other[1]`` to ``u_raster.u_right.s3_slope_low[31]``
at +67.7 ps (``compact_worst_path.png``), and sign-off's from ``s2_width_right[1]`` to
``out_denominator[28]`` at +75.1 ps. The accumulate loop's worst path, whose group the targets
check reads at +273.0 ps, is the flow's (clock lines shortened)::

    Startpoint: u_accum.stage2_from_loop$_DFF_P_
    Endpoint: u_accum.acc_q[22]$_DFF_P_
      232.2  232.2   clock network delay (propagated)
       85.7  317.9 v u_accum.stage2_from_loop$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
       52.7  370.6 v rebuffer2974/Y (BUFx2_ASAP7_75t_SL)
       79.1  449.6 ^ rebuffer1291/Y (INVx2_ASAP7_75t_SL)
      ...  six FAx1 carry stages, MAJx2, INVx1, NAND2x1
      881.5          data arrival time
     1147.6          data required time

The worst hold at FF in both modes is sign-off's +10.8 ps into ``u_accum.write_data_q[56]``,
and the project's targets check reads +10.6 ps at ``u_fig_in.pin_data_q[13]`` from ``fig_data[13]``.

3 Before and after
==================

Release 1.2 (run r19, whose layout run r33 rebuilt byte for byte) and the derivative are listed
below.

==============================  ==========================  ==========================
Figure                          Release 1.2                 Compact derivative
==============================  ==========================  ==========================
Die                             196.560 x 142.560 um        182.736 x 129.600 um
Die area                        28,021.6 um2                23,682.6 um2 (84.5%)
Utilization, floorplan          53.07% (release 1.1)        63.42%
Utilization, final              57.76%                      68.92%
Wire length                     423,158 um                  399,675 um (-5.5%)
Setup at SS, ``func``           +62.1 ps                    +75.1 ps
Setup at SS, ``shift``          +312.2 ps                   +402.2 ps
Hold at FF                      +9.8 ps                     +10.8 ps
``accum_loop``                  +253.5 ps                   +273.0 ps
Clock skew, port skew           28.0 ps, 12.2 ps            36.2 ps, 17.0 ps
Power, streaming, TT            79.84 mW                    79.88 mW
Switching power of nets         7.61 mW                     7.56 mW
Logic energy per beat           21.549 pJ                   21.599 pJ (1.002 times)
Static drop                     0.65%                       0.63%
Cells synthesized               57,065                      56,799
Cells placed, cell area         61,652, 9,546.6 um2         61,887, 9,618.6 um2
Spares                          -                           55 clusters, 70.6 um2
==============================  ==========================  ==========================

The final utilization counts the cells and the macros over the core, as sign-off and the flow's
summary of the final stage (65,247 cells with taps and spares, 9,716.5 um\ :sup:`2`) give it.
The floorplan check read 67.93% on the placed layout.

4 Not done
==========

The release bars (``signoff run --release``) were run afterwards at the release commit, one
configuration at a time (run r34). The project's equivalence proof of the derivative's placed
netlist runs in CI, not in ``make signoff``; sign-off's ``equiv`` and ``rtl`` checks ran here.
