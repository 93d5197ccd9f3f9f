====================================================================
Run r21: A CLEAR beside a tile's end in the 1.1 GHz grade's bench
====================================================================

A trial sign-off of the grade's configuration ``pdr_slice_1100`` ran at commit 8ba3ae0, with
the configuration file not yet committed, on the grade's source copy under
``build/grade1100/src``. The source copy is unchanged up to commit a3d79ee. One bench run of
twelve failed on the RTL::

    FAIL  bench        15 of 16 items passed, 82 s
            fail run/test=faults,seed=1,period_ns=0.909: BENCH FAIL (1 errors), after: ERROR
            51363.3 ns run faults: CLEAR at the edge that takes a tile's figure leaves
            RASTER_PEAK at 0, expected 2

The run printed the lines below::

    RASTER_PEAK read misses a tile queued 39 or more cycles after its reference
    ERROR 51363.3 ns run faults: CLEAR at the edge that takes a tile's figure leaves RASTER_PEAK at 0, expected 2
    RASTER_PEAK after a CLEAR beside the edge that takes a figure of 2, 2 cycles after 0, 1 cycle after 0, at 0, 1 cycle before 2

The other eleven runs at the grade's period printed ``BENCH PASS``, faults with seed 2
among them. The same run failed with the same lines on the synthesized and the final netlist,
from all four starts of the gate-level check. The coverage and mutant checks stopped with an
error on it, because each needs every run to pass on the RTL first. The run passes with
``+period_ns=1.0``.

1 Cause
=======

The testbench's ``peak_edge_sweep`` queues a tile of figure 2 a number of ``clk`` cycles (the
offset) after a falling edge of ``reg_clk`` (the reference), and requests an access four
``reg_clk`` cycles after that edge. A binary search with ``RASTER_PEAK`` reads finds the first
offset at which the read misses the tile. The sweep then expects a ``CLEAR`` requested the same
way at that offset to act at the edge that takes the tile's figure, so that the tile is kept
(the *Glencoe-PDR Slice Specification*, section 3.7).

That holds only when every reference has the same phase against ``clk``. The request level
``req_level_q`` rises 55 ns after the reference and crosses through the two-flop
synchronizer. A read copies ``RASTER_PEAK``, and a ``CLEAR`` clears it, at the ``clk`` edge after
``req_seen`` rises, which makes the access edge 3 + floor((55 + p) / T) edges after the
reference, where p is the time from the reference's last ``clk`` edge. The tile's figure edge
counts from the reference in ``clk`` edges alone and does not depend on p. The bench's ``clk``
runs at T = 0.910 ns, since its half period of 0.4545 ns is rounded to 0.455 ns at the 1 ps
precision, and the sign-off command's clock probe reads 0.910000 ns as well. Eleven periods are
10.010 ns, so each ``reg_clk`` cycle moves the reference 10 ps against ``clk``, and p sweeps the
whole period in about 91 ``reg_clk`` cycles. An access acts at edge +63 for p below 0.510 ns and
at edge +64 from there on. At 1.0 ns, p is 0.800 ns at every reference and every access acts at
edge +58.

The search's deciding read, at offset 39, had p = 0.035 ns. It acted at edge +63, where the
tile's figure was taken, and missed the tile. The ``CLEAR`` at offset 39 had p = 0.885 ns and
cleared at edge +64, one edge after the figure went into a peak of 5 at edge +63, so the tile
was forgotten with that peak. In all thirteen accesses of the sweep the access edge followed
``req_seen`` by one edge, for reads and clears alike. The tile's figure was taken 24 edges after
its offset in every access with an offset of 24 or more.

The tile's last record was accepted 2.665 ns before the ``CLEAR``'s ``reg_req`` rose, and its
first beat left 234.435 ns after ``reg_ack`` rose. By the *Glencoe-PDR Slice Interface*, section
4.4, such a tile is forgotten or counted (order free), so 0 is a correct outcome, and the
testbench's own check of the read that followed accepted it. The RTL kept the rule of section
3.7 of the specification on every edge of the sweep, and its assertion
``figure_survives_clear`` did not fire. In the faults run with seed 2 at the same period, the ``CLEAR`` at offset 39 met the
figure on edge +63 and kept 2, as the 1.0 ns run's ``CLEAR`` at its offset 34 did on edge +58.

The RTL is not at fault. The bench did not run the grade's period, though: its ``clk`` ran at
910 ps. The grade's design file (``grade/design.py``) now sets a precision of 100 fs, at which
the half period of 0.4545 ns is exact. With that file, ``signoff run ... --only
bench,coverage`` passed every run and the coverage check on the same sources (run r22), and
the faults run with seed 1 printed::

    run faults seed 1 clk 0.909 ns reg_clk 10.000 ns
    RASTER_PEAK read misses a tile queued 40 or more cycles after its reference
    BENCH PASS

At 909 ps the reference moves 1 ps against ``clk`` per ``reg_clk`` cycle. The deciding read
and the ``CLEAR`` of the seed 1 sweep lie about 550 ``reg_clk`` cycles apart in the trace
above, so their phases can still differ by about 550 ps, and the sweep passed in this run only
because the access edge did not flip between them. The sweep's assumption therefore still
rests on the phase, and another seed or another period can break it with a correct design
(review finding R17). This stays a weakness of the locked testbench, listed in the README's
open items, and nothing is put in ``tb/pending``.

2 Event times
=============

The times were printed by a scratch copy of the grade's sources, with print statements added to
the testbench and a monitor bound into ``pdr_regs``, run by the simulator with
``+test=faults +seed=1 +period_ns=0.909`` and the same with ``+period_ns=1.0``. Neither is kept
in the project. It reproduced the failure at 51363.3 ns. The lines of the failing ``CLEAR``
are shown below::

    PKMON ref 50648.300 cycle 55657 kind CLEAR offset 39
    PKMON last_record 50685.635 cycle 55698 figure 2
    PKMON reg_req_rise 50688.300
    PKMON req_level_rise 50703.300 since_clk_rise 0.375 we 1 addr 0x0004 wdata 1
    PKMON sync1_rise 50703.835
    PKMON req_seen_rise 50704.745
    PKMON peak_edge 50704.745 last 1 clear 0 figure 2 peak_before 5
    PKMON peak_edge 50705.655 last 0 clear 1 figure 0 peak_before 5
    PKMON reg_ack_rise 50733.300 rdata 5
    PKMON first_beat 50967.735 cycle 56008

The events of the deciding read and of the failing ``CLEAR`` are listed below, with those of
the ``CLEAR`` at the same place in the seed 2 run and in the 1.0 ns run. Times are in ns after
the reference, and edges are ``clk`` rising edges counted from the reference.

=====================================  ============  ============  ============  ============
Event                                  Read, s1      CLEAR, s1     CLEAR, s2     CLEAR, 1.0
=====================================  ============  ============  ============  ============
Reference (ns)                         45,128.300    50,648.300    50,548.300    50,768.300
Offset (``clk`` cycles)                39            39            39            34
p, reference after its ``clk`` edge    0.035         0.885         0.075         0.800
Tile's last record accepted            +38.185       +37.335       +38.145       +36.200
``reg_req`` rises                      +40.000       +40.000       +40.000       +40.000
``req_level_q`` rises                  +55.000       +55.000       +55.000       +55.000
First synchronizer flop                edge +61      edge +62      edge +61      edge +56
``req_seen`` rises                     edge +62      edge +63      edge +62      edge +57
Tile's figure taken                    edge +63      edge +63      edge +63      edge +58
Read copy or clearing edge             edge +63      edge +64      edge +63      edge +58
``reg_ack`` rises                      +85.000       +85.000       +85.000       +85.000
Tile's first beat                      +320.285      +319.435      +320.245      +346.200
Value read, or peak after the clear    0             0             2             2
Bench expects                          no check      2             2             2
=====================================  ============  ============  ============  ============

The sweep's accesses in the seed 1 run at 0.910 ns are listed below by access edge and figure
edge.

=======  ======  ==========  ===========  ===========  ======
Access   Offset  p (ns)      Access edge  Figure edge  Value
=======  ======  ==========  ===========  ===========  ======
Read     0       0.725       +64          +25          2
Read     96      0.045       +63          +120         0
Read     48      0.185       +63          +72          0
Read     24      0.365       +63          +48          2
Read     36      0.565       +64          +60          2
Read     42      0.755       +64          +66          0
Read     39      0.035       +63          +63          0
Read     37      0.225       +63          +61          2
Read     38      0.415       +63          +62          2
CLEAR    37      0.045       +63          +61          0
CLEAR    38      0.465       +63          +62          0
CLEAR    39      0.885       +64          +63          0
CLEAR    40      0.395       +63          +64          2
=======  ======  ==========  ===========  ===========  ======

3 Not checked
=============

The gate-level runs were not traced, and rest on their printed lines, which equal the RTL's.
Only the faults runs with seeds 1 and 2 were traced at 0.910 ns, and seed 1 at 1.0 ns. At
909 ps the sweep's events were not traced, only its printed lines read. The power, IR-drop and
crossing results of the same trial run are in run r22's record.
