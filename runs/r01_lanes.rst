======================================
Run r01: Lane count at first synthesis
======================================

Commit e7f7619, ``make synth`` at ``LANES`` = 8 and at ``LANES`` = 6, slow corner
libraries, 1000 ps clock, ideal clocks and fan-out wire estimates.

The plan estimated about 48,000 standard cells for the whole slice and named the lane
count as the parameter that moves area most. The first full synthesis of the complete RTL
gave the counts below.

.. list-table:: Synthesis at commit e7f7619
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2, with macros)
     - Worst slack (ps)
   * - 8
     - 57,992
     - 10,349
     - 13,949.9
     - -133.6
   * - 6
     - 53,111
     - 10,057
     - 13,318.7
     - -183.5

The rasterizer holds about 34,000 of the cells at ``LANES`` = 8 (unit synthesis: eight
lanes 15,200, the two edge-term blocks 12,200, setup 4,600, walker 2,300, fetch and
control 2,400). Six lanes save 4,881 cells (8.4%), so neither setting comes near 48,000.

With fewer than eight lanes a dose word takes two rasterizer cycles. A full-plane figure
covers 170 words, which then costs 340 cycles and alone breaks the 256-cycle workload
condition of the specification. ``LANES`` = 8 is therefore kept. The measured count,
57,992 cells, replaces the estimate in the outline derivation, and the size check of the
sign-off configuration allows 1.5 times the planned cells.

The worst slacks above come from the synthesis estimate before any repair. The placed run
(r02) meets the clock.
