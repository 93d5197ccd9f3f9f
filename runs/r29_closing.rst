=====================================
Run r29: Closing run of release 1.4
=====================================

Commit 1e5b5f8, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone beside the locked
limits, in 77 minutes (4,611 s) on 15 cores, with exit status 0. Release 1.1 and release 1.2's
ECO were built on one side (8 layout threads), and the grade's base with spare cells and the
stall-flag ECO beside them (7 threads). Release 1.1 came out byte for byte as in run r17
(synthesized netlist 7114c8d2..., final DEF 32f72639...), the grade's synthesized netlist as in
run r26 (65fcc04f...), and the base's final DEF as in run r28 (80230fd1...). All four
configurations were signed off in the one run::

    SIGNOFF PASS pdr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record
    SIGNOFF PASS pdr_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults,
      record
    SIGNOFF PASS pdr_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record
    SIGNOFF PASS pdr_slice_1100_eco2: 29 passed; not applicable: antenna, rebuilt, levels,
      faults, record

The run wrote the rows of ``pdr_slice_1100`` and ``pdr_slice_1100_eco2`` into
``runs/signoff.csv``. Every own check passed on all four layouts (``own checks: all passed``),
as did the spare-cell check on the base's placed and final layouts and its six bad cases, the
ECO's edit check, mask comparison and nine bad cases, release 1.2's net check and bad cases,
the four view checks, the three abstract comparisons (release 1.2 against release 1.1, the
base against release 1.2, the ECO against the base, 305 pins and the outline each), both power
points of each layout and the energy checks.

1 The ECO
=========

Sign-off's frozen check compared the ECO's final DEF with the base's::

    pass base_layers 0 changes
    pass pins 0 changes
    pass pin_order 0 changes
    pass outline 0 changes
    pass clock_tree 0 changes
    pass layer/V5 0 changes    (and M6, V6, M7, V7, M8, V8, M9 alike)
    pass cells_added 0 (at most 0)
    pass cells_removed 0 (at most 0)
    pass cells_moved 0 (at most 0)

with 29 nets rerouted and no cell resized. Its equivalence check proved the ECO's netlist equal
to the patched RTL resynthesized (57,853 cells)::

    pass outputs 163 of 163 outputs proved equal to the synthesised netlist
    pass registers 10524 of 10524 registers' next states proved equal to the synthesised netlist
    pass clocks 10481 of 10481 registers' clocks and edges proved equal to the synthesised netlist

The mapping used 11 gates and 2 flops from clusters 44, 50, 55, 56, 60 and 61 (specification,
section 10.7), with the longest new connection 59.7 um from driver to load. The mask list of
the two GDS files::

    M2   20/0   208 shapes      V1   21/0   164 shapes      V2   25/0   290 shapes
    M3   30/0   245 shapes      V3   35/0   228 shapes      M4   40/0   194 shapes
    V4   45/0   235 shapes      M5   50/0    96 shapes
    mask comparison: PASS, 8 layers differ (M2, V1, V2, M3, V3, M4, V4, M5)

The new paths by the flow's timer on the ECO's extraction (``build/eco2/reports``)::

    slow  setup  173.1  spare_c55_sdfh/D              from fig_valid
    slow  setup  301.1  u_regs.read_word_q[6]/D       from u_regs.busy_q
    slow  setup  380.6  spare_c44_sdfh/D              from u_core_reset_sync.stage2_q
    fast  hold    37.5  spare_c44_sdfh/D              from spare_c44_sdfh/QN
    fast  hold    42.7  u_regs.read_word_q[5]/D       from spare_c44_sdfh/QN

With sign-off's parasitics the targets check read +191.3 ps of setup from ``fig_valid`` to
``spare_c55_sdfh``, which is now the farthest register behind a ``fig_`` input (153.5 um).

2 Worst paths
=============

The worst setup path of ``clk`` at SS, the same in the base and the ECO apart from the last
digit, is the credit input, now with its register beside the pin (ECO's report, clock lines
shortened)::

    Startpoint: link_credit (input port clocked by clk)
    Endpoint: u_reorder.credit_q$_DFF_P_
                              0.6500    0.9046 v input external delay
         1    0.8238    0.0098    0.0023    0.9069 v link_credit (in)
         1    0.7985    0.0083    0.0164    0.9233 v input3962/Y (BUFx3_ASAP7_75t_SL)
         1    0.4377    0.0243    0.0734    0.9967 v hold5882/Y (HB4xp67_ASAP7_75t_L)
         1    0.5699    0.0134    0.0275    1.0242 v hold5883/Y (HB1xp67_ASAP7_75t_L)
                        0.0246    0.0012    1.1328 ^ u_reorder.credit_q$_DFF_P_/CLK
                                            0.0618   slack (MET)

The worst hold at FF, +10.5 ps in both layouts and both modes, is the scan hop from the spare
flop ``spare_c05_sdfh`` into ``u_raster.stage_triple[63]``, which sits behind a clock gate and
takes its clock 26 ps after the spare's::

    Startpoint: spare_c05_sdfh (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_raster.stage_triple[63]$_DFF_P_
                        0.0145    0.0019    0.1317 ^ spare_c05_sdfh/CLK (SDFHx1_ASAP7_75t_L)
         1    3.1580    0.0240    0.0349    0.1666 v spare_c05_sdfh/QN (SDFHx1_ASAP7_75t_L)
                        0.0242    0.0012    0.1678 v u_raster.stage_triple[63]$_DFF_P_/SI
                        0.0117    0.0008    0.1578 ^ u_raster.stage_triple[63]$_DFF_P_/CLK
                                            0.0105   slack (MET)

The flow's own timer read every hold end at +12.1 ps or more (``9_eco_slack.txt``), so the
two timers part by 1.6 ps on this hop, as at register ends before (runs r23 to r25).

3 Before and after
==================

The figures are sign-off's, and the port, loop and SLVT figures the targets check's on each
layout's sign-off parasitics. Release 1.3's grade is run r26.

==============================  ===================  ===================  ===================
Figure                          1.3 grade, r26       1.4 base, r29        1.4 ECO, r29
==============================  ===================  ===================  ===================
Setup at SS, func / shift       +49.9 / +283.1 ps    +61.6 / +311.7 ps    +61.8 / +311.6 ps
Hold at FF, both modes          +10.1 ps             +10.5 ps             +10.5 ps
``accum_loop``                  +236.1 ps            +167.6 ps            +167.6 ps
``link_`` out, setup / hold     +65.9 / +33.3 ps     +63.8 / +27.7 ps     +80.0 / +27.4 ps
``link_credit``, setup / hold   +50.0 / +19.1 ps     +60.6 / +13.7 ps     +61.8 / +13.3 ps
Clock skew, port skew           23.8, 13.6 ps        35.6, 15.6 ps        35.6, 15.6 ps
SLVT share                      16.7%                14.5%                14.5%
Drop, power at TT               0.72%, 88.00 mW      0.72%, 88.19 mW      0.72%, 88.19 mW
Logic energy per beat           21.816 pJ            21.993 pJ            21.995 pJ
Spares' power, streaming        -                    0.202 mW             0.202 mW
Hold cells                      1,222                1,092                1,092
Placed cells, area              62,306, 9,704.7      63,088, 9,774.2      63,088, 9,774.2
``clk`` chains                  1,299 to 1,300       1,305 to 1,312       1,305 to 1,312
Cells added, removed, moved     -                    -                    0, 0, 0
==============================  ===================  ===================  ===================

The spares' power is that of the 781 spare cells (0.099 mW) and of the 11 clock leaf buffers
that drive only spare flops (0.103 mW), 0.8% of the logic's 24.195 mW. The energy is 1.021
times release 1.2's 21.549 pJ for both layouts. The ``link_`` outputs read 16.2 ps more setup
on the ECO than on the base in the targets check, although neither layout's cells nor their
clock tree differ at those registers. That check takes each layout's own sign-off parasitics;
the cause was not read.

4 Not checked
=============

The release bars (``--release``) were not run here; run r30 runs them. DRC sampled 60 of the
die's 300 windows, as in every run. The SRAMs are black boxes in DRC and LVS, with typical-only
timing views and planning figures for power. The mask comparison reads shapes, not text labels.
