===========================================================
Run r31: Setup of the link outputs in the base and the ECO
===========================================================

In run r29 the targets check read +63.8 ps of setup at ``link_data[69]`` on release 1.4's
base and +80.0 ps on the stall-flag ECO, although the ECO changed no cell and no clock net.
This run reads the cause from run r29's two final layouts and their own sign-off parasitics at
SS. The check's timing session (``scripts/stage_timing.tcl`` with
``constraints/func_1100.sdc``, unchanged since commit 1e5b5f8) was opened at commit 2925669 on
each layout in the flow's timer, on two threads, and the path, the clock arrival of every
register and the extracted nets were read from it::

    report_checks -path_delay max -to [get_ports {link_data[69]}] -format full_clock_expanded \
      -fields {slew capacitance fanout input_pins nets} -digits 1

No layout, constraint or script was changed, and sign-off was not run again.

1 Cause
=======

The data side is the same in both layouts. It leaves the launching register's clock pin at
256.8 ps and reaches the pin at 396.9 ps::

                29.1    0.9  256.8 ^ u_reorder.link_data[69]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
     2    5.2   51.5   87.6  344.4 v u_reorder.link_data[69]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
                                     _000514_ (net)
     2    1.5   29.7   19.9  364.7 ^ _078184_/Y (INVx1_ASAP7_75t_SL)
                                     net4114 (net)
     1    5.5   32.9   31.2  396.1 ^ output4114/Y (BUFx2_ASAP7_75t_SL)
                                     link_data[69] (net)
                33.0    0.8  396.9 ^ link_data[69] (out)

The difference lies on the capture side. The output delay counts from the register that
``at_mean_arrival`` finds nearest the mean clock arrival, and the two sessions found different
registers. The base's is a rasterizer register, which shares only the first three buffers of
the tree with ``link_data[69]``. Its capture clock path from the last shared buffer on is::

     4   14.8   23.4   25.1 1004.9 ^ clkbuf_2_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
     9   16.8   24.5   25.6 1034.3 ^ clkbuf_leaf_9_clk/Y (BUFx12f_ASAP7_75t_L)
     1    1.7   12.9   21.1 1057.3 ^ u_raster.g_lane[4].u_gate.u_icg/GCLK (ICGx3_ASAP7_75t_L)
     7   23.5   27.9   24.4 1081.8 ^ clkbuf_0__011177_/Y (BUFx16f_ASAP7_75t_L)
    22   15.2   32.9   36.6 1122.5 ^ clkbuf_leaf_4__011177_/Y (BUFx8_ASAP7_75t_L)
                33.3    1.8 1124.3 ^ u_raster.g_lane[4].u_lane.s8_remainder[23]$_DFF_P_/CLK
                      -30.0 1094.3   clock uncertainty
                       16.4 1110.7   clock reconvergence pessimism
                     -650.0  460.7   output external delay
                              63.8   slack (MET)

The ECO's is ``u_reorder.link_data[80]``, which hangs below the same read clock gate and its
root buffer as the launching register::

     7   18.9   24.6   24.1 1089.7 ^ clkbuf_0__011151_/Y (BUFx16f_ASAP7_75t_L)
    22   10.2   24.5   32.8 1125.1 ^ clkbuf_leaf_4__011151_/Y (BUFx8_ASAP7_75t_L)
                24.5    0.3 1125.4 ^ u_reorder.link_data[80]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                      -30.0 1095.4   clock uncertainty
                       31.4 1126.8   clock reconvergence pessimism
                     -650.0  476.8   output external delay
                              80.0   slack (MET)

The reconvergence credit is the derate on the shared part of the clock path, so it grows with
the depth at which the two paths part. The two figures compare as follows.

==============================  ================================  ================================
Figure                          Base                              ECO
==============================  ================================  ================================
Reference register              ``u_raster.g_lane[4].u_lane.``    ``u_reorder.link_data[80]``
                                ``s8_remainder[23]``
Last shared clock buffer        ``clkbuf_2_1__f_clk``             ``clkbuf_0__011151_``
Reference clock, early          215.3 ps                          216.4 ps
Reconvergence credit            16.4 ps                           31.4 ps
Data required                   460.7 ps                          476.8 ps
Data arrival                    396.9 ps                          396.9 ps
Slack                           +63.8 ps                          +80.0 ps
==============================  ================================  ================================

Of the 16.1 ps (16.2 ps in the rounded figures), 15.0 ps is credit and 1.1 ps the later early
arrival of the ECO's reference. The reference was exchanged by hand in each session with
``set_output_delay -clock clk -max 650 -reference_pin`` on ``link_data[69]``, which gives the
same slack on both layouts for the same register.

==================================================  ============  ============
Reference register                                  Base session  ECO session
==================================================  ============  ============
``u_raster.g_lane[4].u_lane.s8_remainder[23]``      +63.83 ps     +63.83 ps
``u_reorder.link_data[80]``                         +79.96 ps     +79.96 ps
``u_reorder.link_data[83]``                         +80.02 ps     +80.02 ps
``u_reorder.link_data[94]``                         +80.03 ps     +80.03 ps
==================================================  ============  ============

2 Why the reference moved
=========================

The choice is made among 10,473 register clock pins, and it is decided by thousandths of a
picosecond. The mean of the pins' arrivals, midway between early and late, is 235.4370 ps on
the base and 235.4489 ps on the ECO. The base's register lies 0.0002 ps from its mean and
``link_data[80]`` 0.0116 ps. On the ECO ``link_data[80]`` lies 0.0003 ps from the new mean and
the base's register 0.0117 ps. Neither register's own arrival changed (235.4372 and 235.4486 ps
on both layouts).

The mean moved because several of the ECO's rerouted nets now run beside leaf clock nets.
The extraction gives them coupling there, which the timer counts as load. 49 of the 461
``clknet_`` nets changed capacitance, 23 of them by 0.01 fF or more and none by more than
0.44 fF. 4,439 register clock pins arrive from 0.03 ps earlier to 0.45 ps later, 125.1 ps in
sum, which is the 0.0119 ps of the mean. The leaf nets whose registers moved most are listed
below, with the rerouted nets that now couple to them.

==========================  =========  =========  ====================================  ============
Clock net                   Base (fF)  ECO (fF)   New rerouted neighbours               Registers
==========================  =========  =========  ====================================  ============
``clknet_leaf_1__011149_``  7.445      7.886      ``net2563``, ``net1920``,             37, +16.6 ps
                                                  ``eco2_status_load``, ``_020597_``
``clknet_leaf_4__011149_``  5.589      5.711      ``net1920``                           40, +11.4 ps
``clknet_leaf_6__011149_``  5.801      5.904      ``net2568``                           40, +11.0 ps
``clknet_leaf_2__011149_``  5.996      6.030      ``net1920``, ``eco2_read6``,          38, +9.1 ps
                                                  ``_045343_``
``clknet_leaf_20_clk``      4.665      4.761      ``_010424_``                          20, +7.7 ps
``clknet_leaf_0__011151_``  3.771      4.206      ``_023431_``, ``_035978_``            17, +6.2 ps
==========================  =========  =========  ====================================  ============

``_011149_`` is the clock of ``u_regs`` behind its clock gate, and its seven leaves carry
73.9 ps of the 125.1 ps. Its other three leaves changed little themselves, and their 116
registers moved by 26.0 ps in sum through the root net ``clknet_0__011149_``, which gained
0.06 fF.

3 Nets of the path
==================

The nets of the path and of both reference registers' clocks are extracted alike in the two
SPEF files, to 0.001 fF and 0.1 ohm. They are listed below.

==============================  ===============================  ===========  =============  =========
Net                             Use                              Total (fF)   Coupling (fF)  R (ohm)
==============================  ===============================  ===========  =============  =========
``_000514_``                    register output to inverter      4.298        1.220          1345.0
``net4114``                     inverter to port buffer          0.561        0.200          240.2
``link_data[69]``               port buffer to pin               0.487        0.233          144.8
``clknet_0__011151_``           read clock gate's root           14.554       5.058          2289.5
``clknet_leaf_2__011151_``      launching register's leaf        2.825        0.740          1580.8
``clknet_leaf_4__011151_``      ECO reference's leaf             2.666        0.526          1476.3
``clknet_leaf_4__011177_``      base reference's leaf            7.675        2.611          2446.9
==============================  ===============================  ===========  =============  =========

The ECO's DEF changes 18 nets and adds 11, all as ordinary routed wiring. Its special nets are
the same as the base's, and none of the 29 nets lies on the path or on the clock of either
reference register.

4 Which figure holds
====================

The reference register only marks the time of the mean arrival. The register that captures
the link outside shares no part of the block's tree, so the credit of the path shared with the
reference depends on where the chosen register happens to sit. Counted from the mean arrival
itself, without a derate or a credit at the reference, the slack works out at +67.6 ps on both
layouts (909 + 235.44 - 30 - 650 - 396.88 ps). This figure is computed from the reports above
and was not run as a check. The base's +63.8 ps lies 3.8 ps under it, and the ECO's +80.0 ps
12.4 ps over it, so the base's figure is the sound one. The ECO's figure takes 15.0 ps more
credit, for the clock path that the link registers share below their read clock gate. Both
stay well above the grade's margin of 20 ps. The same choice puts a credit into the budget of the specification, section 9.3.

The other port figures of run r29 move by the same 1.1 ps of reference arrival. With the
base's reference the ECO reads +60.7 ps at ``link_credit`` (+61.8 ps as run), so 0.2 ps of that
change is the capture clock of ``credit_q``. At ``fig_ready`` it reads +173.5 ps (+174.6 ps as
run), and the remaining 34.3 ps against the base's +207.8 ps is a later arrival through the
ECO's logic.

No fix was made in this run. Until the check counts from the mean arrival itself, its port
figures compare between layouts only where the same reference register is chosen, which the
last clock line of the capture path in its report shows.

5 Not checked
=============

Hold at FF (+27.7 ps on the base and +27.4 ps on the ECO) chooses its own reference and was not
examined, nor was shift mode. Sign-off read +86.7 ps at ``link_data[69]`` on both layouts, with
``u_reorder.link_data[83]`` and ``link_data[94]`` as references, and the 6.7 ps between its
timer and the flow's on such a reference was not reconciled. The ECO's later ``fig_ready``
arrival was not traced.
