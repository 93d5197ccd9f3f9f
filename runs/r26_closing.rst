=====================================
Run r26: Closing run of release 1.3
=====================================

Commit 7a7b0c3, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone beside the locked
limits, in 78 minutes (4,671 s) on 15 cores. It rebuilt release 1.1 from synthesis to GDS with
run r17's synthesized netlist and final DEF byte for byte (SHA-256 7114c8d2... and
32f72639...), made release 1.2's ECO on that database, built the 1.1 GHz grade from synthesis,
and signed off all three in the one run::

    SIGNOFF PASS pdr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record
    SIGNOFF PASS pdr_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults,
      record
    SIGNOFF PASS pdr_slice_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

The grade's verdicts were::

    PASS  lock         3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    5 of 5 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       19 of 19 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        6 of 6 items passed

The run wrote the grade's rows into ``runs/signoff.csv`` and left the other two
configurations' rows as they were. The project's own checks passed on release 1.1's and
release 1.2's layouts, as did release 1.2's net check, all three view checks, both abstract
comparisons (release 1.2's against release 1.1's, and the grade's against release 1.2's, 305
pins and the outline), the bad cases of the ECO and of the grade's abstract comparison and
energy check, both power points and the grade's energy per beat.

1 What failed
=============

``make signoff`` ended with exit status 2, on one check of the grade's own::

    hold cells on 9_eco
    INFO  total         1222  46 BUFx2_ASAP7_75t_L, 2 BUFx4_ASAP7_75t_L, 998 HB1xp67_ASAP7_75t_L, ...
    FAIL  1222 hold-repair cells, more than 1209

The grade had kept release 1.1's ceiling, which the 12 ps repair alone stays under (runs r22
to r24). The 17 ps margin at macro inputs, added after those runs, put 15 more delay cells
before them. Commit 9edfab5 allows 40 cells for that margin, 1,249 in all, and changes nothing
that the layout reads. In the same clone, pulled to 9edfab5, ``make grade-own-checks`` with
the grade's sign-off parasitics then passed on the same build, and the check's two bad cases
still failed::

    hold cells: 1222 in build/grade1100/flow/results/9_eco.v, at most 1249
    own checks: all passed
    hold_netlist_cut: failed as it should
    hold_repair_doubled: failed as it should

No other step of the run was repeated.

2 The grade's results
=====================

The figures below are sign-off's unless marked. The port, ``accum_loop`` and SLVT figures are
``make grade-own-checks``'s targets check on sign-off's parasitics, which reads the output
ports up to 24 ps lower than sign-off (run r11). Release 1.2's figures are run r19's, which
this run's rebuild repeats.

===========================================  ===============  ===============
Figure                                       Release 1.2      1.1 GHz grade
===========================================  ===============  ===============
Clock period (ps)                            1,000            909
Setup at SS, ``func`` / ``shift`` (ps)       +62.1 / -        +49.9 / +283.1
Hold at FF, both modes (ps)                  +9.8             +10.1
``accum_loop`` (ps)                          +253.5           +236.1
``link_`` outputs, setup / hold (ps)         +126.0 / +26.0   +65.9 / +33.3
``link_credit``, setup / hold (ps)           +135.7 / +25.6   +50.0 / +19.1
``fig_`` inputs, setup / hold (ps)           -                +231.5 / +13.0
``fig_ready``, setup / hold (ps)             -                +230.5 / +70.1
``reg_`` inputs and outputs, worst (ps)      -                +5,774.0 / +13.4
SLVT share of cells                          10.9%            16.7%
Clock skew at SS (ps)                        28.0             23.8
Port registers from the mean (ps)            12.2             13.6
``clk`` insertion at SS, mean (ps)           -                234.5
IR drop at the streaming point               0.65%            0.72% (5.02 mV)
Throughput (beats per cycle)                 1.000            1.000
Power at the streaming point, TT (mW)        79.83            88.00
Logic at the streaming point (mW)            21.55            24.00
Logic energy per beat (pJ)                   21.549           21.816 (1.012x)
Energy per beat with the SRAMs (pJ)          79.832           79.990
Synthesized cells                            57,065           57,729
Placed cells                                 61,652           62,306
Cell area (um2)                              9,546.6          9,704.7
Utilization                                  57.76%           58.36%
Hold-repair cells                            1,159            1,222
Scan chains on ``clk``, flops                1,295 to 1,323   1,299 to 1,300
Line / branch coverage                       99.8 / 99.5%     99.8 / 99.5%
Mutants, all / control                       96.7 / 85.0%     96.7 / 85.0%
===========================================  ===============  ===============

The power figures are ``make grade-power-points`` and ``make eco1-power-points`` on each
layout's own sign-off parasitics at TT. Release 1.2's logic is its flops (10.97 mW), clock
network (5.17 mW), other logic (5.29 mW) and leakage (0.13 mW), and the grade's 12.34, 5.59,
5.90 and 0.17 mW. Divided by the clock, the grade's logic takes 1.2% more energy per beat
than release 1.2's. How that 1.2% splits between the grade's 654 more placed cells and their
sizes was not measured. The SRAMs' view power rose from
36.28 to 39.80 mW with the clock, and their planning figures from 22.0 to 24.2 mW.

The worst setup path at SS and the worst hold path at FF read as below in sign-off's timing
reports (times in ns, the clock lines shortened)::

    Startpoint: link_credit (input port clocked by clk)
    Endpoint: u_reorder.credit_q$_DFF_P_
                                  0.6500    0.9042 v input external delay
         1    1.4168    0.0122    0.0039    0.9081 v link_credit (in)
         1    6.2832    0.0146    0.0192    0.9273 v input3962/Y (BUFx6f_ASAP7_75t_SL)
         1    0.6189    0.0221    0.0609    0.9882 v hold5913/Y (HB3xp67_ASAP7_75t_L)
         1    0.7115    0.0189    0.0435    1.0317 v hold5914/Y (HB2xp67_ASAP7_75t_L)
                                  0.9090    0.9090   clock clk (rise edge)
                        0.0235    0.0034    1.1296 ^ u_reorder.credit_q$_DFF_P_/CLK
                                 -0.0300    1.0996   clock uncertainty
                                 -0.0180    1.0816   library setup time
                                            0.0499   slack (MET)

    Startpoint: u_raster.stage_address[8][6]$_DFF_P_
    Endpoint: u_raster.stage_address[9][6]$_DFF_P_
                        0.0097    0.0008    0.1302 ^ u_raster.stage_address[8][6]$_DFF_P_/CLK
         2    2.0194    0.0185    0.0326    0.1628 ^ u_raster.stage_address[8][6]$_DFF_P_/QN
         1    0.6545    0.0090    0.0178    0.1849 v hold6288/Y (HB2xp67_ASAP7_75t_L)
                        0.0099    0.0002    0.1688 ^ u_raster.stage_address[9][6]$_DFF_P_/CLK
                                  0.0080    0.1768   clock uncertainty
                                 -0.0063    0.1705   clock reconvergence pessimism
                                  0.0044    0.1749   library hold time
                                            0.0101   slack (MET)

The worst setup path at SS is the credit input (+49.9 ps), whose register
``u_reorder.credit_q`` stands 47.5 um from its pin behind two hold delay cells. The worst of
the logic are the right edge unit's stage 2 to 3 sums (+59.4 ps). The worst hold, +10.1 ps at FF
in both modes, is ``u_raster.stage_address[8][6]`` into ``stage_address[9][6]``, two registers
behind different clock gates. Every macro input holds at least 12 ps, with 15 delay cells of
the 17 ps margin. ``runs/grade_worst_path.png`` and ``runs/grade_worst_path_zoom.png`` show the
worst path of ``clk`` by the flow's own timing (+45.5 ps), and ``runs/grade_floorplan.png`` and
``runs/grade_routed.png`` the layout.

3 Not checked
=============

The release bars (``--release``) were not run here; run r27 runs them. DRC sampled 60 of the
die's 300 windows, as in every run. The SRAMs are black boxes in DRC and LVS, with
typical-only timing views and planning figures for power. The hold margin of 12 ps is met by
the flow's timer and not by sign-off, which reads +10.1 ps at its worst register end.
