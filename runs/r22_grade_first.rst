==============================================================
Run r22: First layout and trial sign-off of the 1.1 GHz grade
==============================================================

Commit 8ba3ae0, ``make grade-gds`` from synthesis to GDS in 5 minutes on 8 threads, then
``signoff run signoff/pdr_slice_1100.toml`` on a copy of the build, with the configuration
file not yet committed. Synthesis at 909 ps estimated 58,207 cells and a miss of 23 ps
against the clock before any layout repair (its summary is kept in
``tools/logs/grade_1100.txt``).

The layout met the grade's timing at its first pass. The flow's own timing after its last
repair round read::

    group        scene      check      wns_ps     tns_ps  failing
    clk          slow       setup        42.3        0.0        0
    clk          fast       hold         12.1        0.0        0
    accum_loop   slow       setup       178.4        0.0        0

and sign-off read +51.2 ps of setup at SS and +9.8 ps of hold at FF. The trial run failed on
three causes, none of them timing::

    FAIL  bench        15 of 16 items passed
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  crossings    4 of 5 items passed
            fail reset/rst_n: rst_n reaches u_accum.g_written[0].u_map_gate.u_icg.ENA, which
            is no flip-flop, ... and 1222 more
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed
    SIGNOFF FAIL pdr_slice_1100 (not signed off): 20 passed; failed: bench, coverage, mutants,
      gatesim, crossings, power, ir, record

1 Causes and fixes
==================

The bench, coverage, mutant and gate-level failures are one run, the faults run with seed 1,
whose ``RASTER_PEAK`` sweep failed because the bench's clock ran at 910 ps. Run r21 traces it.
The grade's design file now sets a 100 fs precision (commit 6fb4f4a).

The crossing check found ``rst_n`` at 1,225 endpoints behind the core reset synchronizer. The
synchronizer's output is ``test_mode ? rst_n_in : stage2_q``. Synthesis at 909 ps had merged
that mux into the logic behind it as an OA222 gate with a redundant term::

    OA222x2_ASAP7_75t_SL _073216_ (.A1(~test_mode), .A2(~rst_n), .B1(test_mode),
                                   .B2(stage2), .C1(~rst_n), .C2(stage2))

With ``test_mode`` held at 0 the gate gives ``stage2`` alone, but its third term still reads
``rst_n``, so the pin reaches every register that the reset clears. Release 1.1's netlist has
no such path, and its crossing check passes. Synthesis now keeps ``pdr_reset_sync`` whole for the
grade, so that the mux stays inside the module and ``rst_n`` meets only the first flop and an
AO21 gate whose other input is ``test_mode`` (commits 4d89ef3 and 6fb4f4a). Release 1.1 keeps
no module, and its synthesized netlist stayed the same byte for byte (SHA-256 7114c8d2...).

The power and drop checks stopped because the configuration named the workload run without its
period. It now names ``test=workload,seed=1,period_ns=0.909``.

2 Results
=========

The figures below are sign-off's, of this first layout, beside release 1.2's (run r19).

==============================  ==========  ================
Figure                          r19 (1.2)   r22 (grade)
==============================  ==========  ================
Clock period (ps)               1,000       909
Synthesized cells               57,065      58,198
Placed cells                    61,652      62,468
Cell area (um2)                 9,546.6     9,714.3
Utilization (%)                 57.76       58.40
Setup at SS (ps)                +62.1       +51.2
Hold at FF (ps)                 +9.8        +9.8
Clock skew at SS (ps)           28.0        32.5
Port registers from mean (ps)   12.2        14.5
==============================  ==========  ================

The worst paths that run r17's figures put near -29 ps at 909 ps did not recur: synthesis at
the grade's clock built them faster (run r23 lists the new worst paths).

3 Not checked
=============

The figures of this layout's power, IR drop, coverage and mutants were not measured, for the
causes above. The trial had no lock comparison, since the build copy lay outside the
checkout's usual place.
