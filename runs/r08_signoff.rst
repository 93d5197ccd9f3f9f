=====================================================
Run r08: Whole sign-off with the frozen outline
=====================================================

Commit b757523, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone beside the locked
limits: the flow from synthesis to GDS, every check of the sign-off command, the project's
own checks, the hand-off views and the pictures, in 31 minutes on 15 cores. Against run
r07 the floorplan builds the frozen outline again, and the bench adds the three-cycle reset
of each domain (review finding R9). The run wrote ``runs/signoff.csv``.

The sign-off command's verdict was::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  macros       19 of 19 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS pdr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

The checks that did not apply are the same as in run r06, for the same reasons.

The project's own checks passed in the same run: the floorplan and scan check (31 items,
with the frozen outline), the scan shift simulation of all nine chains, the four-state
reset simulation on the RTL and on the final netlist, the clock check (skew 25.9 ps at SS,
every macro clock 32.0 to 63.7 ps ahead of the register mean), and the target check (SLVT
4,055 of 63,229 cells or 6.4%, ``accum_loop`` +368.1 ps at SS over 82 endpoints).

.. list-table:: Figures of run r08
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner (func, SS)
     - +53.6 ps
   * - Hold slack, worst mode and corner (FF)
     - +10.3 ps
   * - Clock skew and port skew, clk
     - 18.1 ps, 7.9 ps
   * - Clock slew at TT
     - 36.7 ps (limit 60)
   * - Synthesized cells, registers
     - 58,512, 10,445
   * - Placed cells, cell area
     - 63,229, 9,676.7 um2
   * - Die, core
     - 196.56 x 142.56 um, 192.24 x 138.24 um
   * - Starting utilization, after routing
     - 53.63%, 58.25%
   * - Hold cells after the tree, in the ECO round
     - 1,314, 54
   * - Wire length
     - 394,870 um
   * - Router violations, DRC markers outside stock classes
     - 0, 0
   * - Power on the workload, at TT
     - 70.1 mW
   * - Static IR drop
     - 4.6 mV (0.65% of the supply, limit 3%)
   * - Line and branch coverage
     - 99.8%, 99.5%
   * - Mutants caught, all and control
     - 29 of 30 (96.7%), 17 of 20 (85.0%)

The hold margin of 12 ps costs 1,314 hold cells after the tree, against 855 at a margin of
5 ps in run r03, and the sign-off command reads +10.3 ps at FF where the flow ended at
+12.1 ps. The surviving mutants are the four of run r07, with the reasons given there.

The DRC deck ran on 60 of the die's 300 windows. The SRAMs have typical-only timing views,
so the slack of paths that touch them is an estimate, and they have no layout in the kit,
so DRC and LVS treat them as black boxes by their LEF pins.
