==============================================================
Run r23: Second layout and trial sign-off of the 1.1 GHz grade
==============================================================

Commit 6fb4f4a, ``make grade-gds`` in 8 minutes on 8 threads, with the reset synchronizer
kept whole in synthesis and the bench's precision at 100 fs (run r22). Sign-off then ran on a
copy of the build, with the configuration file not yet committed. Every check passed but the
record and two that read the GDS::

    FAIL  lvs          0 of 3 items passed
            fail gds/cells: 578807 cells differ between the GDS and the database:
            FILLER_0_100 (FILLER_ASAP7_75t_L) is not at its place in the GDS, ...
    FAIL  drc          1 of 3 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for pdr_slice_1100
    SIGNOFF FAIL pdr_slice_1100 (not signed off): 25 passed; failed: drc, lvs, record

The GDS was run r22's. Its rule named only the final DEF, which the database's rule writes
without a recipe of its own, so make did not see the DEF change when the last stage ran again.
The rule now names the database as well (commit 9d5ee71), and a new GDS was written from the
same database. ``signoff run ... --only drc,lvs`` then passed both on it::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 60 of the die's 300 windows; --seed draws others

The record check needs a recorded run, which the closing run makes. The power window of this
trial was still 2,560 cycles of 910 ps (review finding R16), so its power and drop figures
below are of that window.

1 Timing
========

The worst setup paths at SS of each group, from sign-off's report, were::

    accum_loop 0.2026 u_accum.stage2_from_loop -> u_accum.acc_q[6]
    clk        0.0433 link_credit -> u_reorder.credit_q
    clk        0.0598 u_raster.u_right.s3_last_root[3] -> u_raster.u_right.s4_last_low[30]
    clk        0.0638 u_raster.u_left.s3_height[3] -> u_raster.u_left.s4_step[27]
    clk        0.0652 u_regs.clamped_q[0] -> u_regs.clamped_count_q[31]
    reg_clk    0.8532 reg_rst_n -> u_reg_reset_sync.stage1_q

The cluster that run r17's figures put near -29 ps at 909 ps (``u_reorder.read_frame_q`` to
``link_data[124..127]``, the span walk's ``cross_right_below_q``, the left edge unit's
multipliers) is not among them. Synthesis at 909 ps builds those cones for the shorter clock,
and the layout's own repair closed the rest, so the grade needed no threshold, placement, clock
tree or RTL change beyond release 1.2's settings. ``link_credit`` is the worst path: its
register lies about 24 um from the pin, and hold repair put two delay cells on the input
(107 ps at SS), which the hold at FF needs only in part (specification, section 9.3).

The worst hold at FF, in both modes, was +8.9 ps, at ``wdata_in[23]`` of the dose-plane
macro ``u_accum.u_plane0_lower``, where the flow read at least 12.1 ps. The flow's timer read
that pin at 11.8 ps with sign-off's own parasitics, and the worst of all pins at 10.6 ps
(``u_blur.gain_q[3]``, 50 endpoints under 12 ps). About 1.5 ps of the gap is therefore the
extraction, and up to 2.9 ps at the macro pins is the timing of the macros' typical-only views.

2 Results
=========

The figures are sign-off's, beside release 1.2's (run r19).

==============================  ==========  ================
Figure                          r19 (1.2)   r23 (grade)
==============================  ==========  ================
Clock period (ps)               1,000       909
Synthesized cells               57,065      57,729
Placed cells                    61,652      62,052
Cell area (um2)                 9,546.6     9,690.9
Utilization (%)                 57.76       58.31
Setup at SS (ps)                +62.1       +43.3
Hold at FF (ps)                 +9.8        +8.9
``accum_loop`` (ps)             +253.5      +202.6
Clock skew at SS (ps)           28.0        27.6
Port registers from mean (ps)   12.2        13.1
Insertion at SS (ps)            -           228.7
IR drop (%)                     0.65        0.72
Power (mW)                      79.84       88.18
Coverage, lines/branches (%)    99.8/99.5   99.8/99.5
Mutants, all/control (%)        96.7/85.0   96.7/85.0
==============================  ==========  ================

The mutant survivors are release 1.2's four (24, 90, 98 and 109). The RTL check noted that
1,241 of its 32,655 compare points rest on 20,000 random cycles rather than a proof.

3 Not checked
=============

The project's own checks, the views and the energy per beat were not run on this layout in
this trial. The trial had no lock comparison, since the build copy lay outside the checkout's
usual place.
