=================================================
Run r09: Whole sign-off and second draws
=================================================

Commit 9de6344, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone beside the locked
limits, in 33 minutes on 15 cores. Against run r08 only the bench changed. The
layout came out the same: the routed DEF is identical to run r08's, and KLayout's layout
comparison finds the two GDS files identical. The run wrote ``runs/signoff.csv``, whose figures did not change.

The sign-off command's verdict was::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS pdr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

The project's own checks passed in the same run (31 floorplan and scan items, the scan
shift of all nine chains, the reset simulations, the clock check and the target check). The
layout figures of run r08 (setup +53.6 ps at SS, hold +10.3 ps at FF, 70.1 mW) were read
again unchanged, and the function figures are listed below.

.. list-table:: Function figures of run r09
   :header-rows: 1

   * - Figure
     - Value
   * - Bench runs, simulated time in the RTL
     - 12, 4.0 s
   * - Line and branch coverage
     - 99.8%, 99.5%
   * - Mutants caught (seed 1), all and control
     - 29 of 30 (96.7%), 17 of 20 (85.0%), survivors 24, 90, 97 and 109 of run r07

Second draws
============

The sign-off command draws its mutants and its DRC windows from a seed. Further draws were
run for a review, on the layout of run r08, which is this run's layout.

The mutants check with ``--seed 2`` on commit 2829bf1 caught 27 of 30 mutants over all
modules. One survivor, bit 2 of the ``LOST`` event stuck at 0, showed a gap in the bench:
random fault maps almost never leave all four pixels of one splitter transfer without a
good pass. The faults runs now write fault-map words that give such transfers, and the
mutant fails both faults runs (``LOST`` reads 0x100 where 0x130 is expected). On commit
9de6344 the same draw caught 28 of 30, and 19 of 20 in control logic. Its three survivors
were each compared with the real RTL at every port, cycle by cycle, over 51 runs, with no
difference. The reasons below rest on that simulation and on reasoning, not on a proof.

.. list-table:: Survivors of the seed-2 draw
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - 10
     - ``SE`` of lane 0's clock gate inverted
     - The gate then stays open in ``func`` mode. The lane registers form a pipeline
       without enables, and the extra edges move only data that no valid word uses.
   * - 29
     - ``pix_valid_q`` held at 1 in the splitter's gate enable
     - The gate then stays open. The extra edges load only registers whose valid flag is
       low, and these are loaded again before use.
   * - 109
     - The splitter's output register ignores back-pressure when stage 3 is empty
     - The reorder stage stalls the splitter only at a tile's first beat, with transfer 4 in
       the output register and transfer 5, the other half of the same blur entry, already
       in stage 3 (0 of 152,166 stalled cycles with stage 3 empty).

The DRC deck ran with seeds 2 to 5 on the GDS of run r08, 60 windows a draw, and each draw
found no marker outside the stock classes. With the draw of the whole run that makes five
draws of 60 windows. They overlap, and the number of distinct windows was not counted
exactly.
