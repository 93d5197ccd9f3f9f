=================================
Run r06: Whole sign-off, recorded
=================================

Commit 9555287, ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone beside the locked
limits: the flow from synthesis to GDS, ``signoff run signoff/pdr_slice.toml --record``
with every check, the project's own checks, the hand-off views and the pictures, in 27
minutes on 15 cores. The layout is the one of runs r03 and r05, since neither the RTL nor
the flow changed after commit 99398a5. The run wrote ``runs/signoff.csv``.

The sign-off command's verdict was::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       19 of 19 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS pdr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

The checks that did not apply are listed with the reason for each. No ECO and no
``[frozen]`` table exist yet. The kit has no antenna rules. No committed view is compared
with a rebuilt one. The block is one flat level. The project plants no fault of its own.
The record check had nothing to compare against before this run wrote
``runs/signoff.csv``.

The project's own checks passed in the same run: the floorplan and scan check (30 items),
the scan shift simulation of all nine chains, the four-state reset simulation on the RTL
and on the final netlist, the clock check at SS and FF, and the target check (SLVT 3,458
of 62,090 cells or 5.6%, ``accum_loop`` +360.0 ps at SS over 96 endpoints).

.. list-table:: Figures of run r06
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner (func, SS)
     - +37.2 ps
   * - Hold slack, worst mode and corner (FF)
     - +4.9 ps
   * - Clock skew, clk at SS
     - 22.6 ps
   * - Clock slew at TT
     - 35.4 ps (limit 60)
   * - Port registers from the mean arrival
     - 10.2 ps
   * - Synthesized cells, registers
     - 58,106, 10,348
   * - Placed cells, cell area
     - 62,090, 9,544.2 um2
   * - Die, core
     - 196.56 x 142.56 um, 192.24 x 138.24 um
   * - Utilization after routing
     - 57.76%
   * - Wire length
     - 394,876 um
   * - Router violations, DRC markers outside stock classes
     - 0, 0
   * - Power on the workload, at TT
     - 69.8 mW
   * - Static IR drop
     - 4.6 mV (0.65% of the supply, limit 3%)

The hold margin at the fast corner is thin (+4.9 ps), and the DRC deck ran on 60 of the
die's 300 windows. The SRAMs have typical-only timing views, so the slack of paths that
touch them is an estimate, and they have no layout in the kit, so DRC and LVS treat them
as black boxes by their LEF pins.
