==================================
Run r05: First whole sign-off run
==================================

Commit 99398a5, ``make signoff`` in a clean checkout: the flow from synthesis to GDS
(8 minutes), ``signoff run signoff/pdr_slice.toml`` with every check (32 minutes in all),
the project's own checks, the hand-off views and the pictures. The checkout stood apart
from the locked limits' folder, so the lock check had nothing to compare (N/A); the
project's own checkout passes it.

The verdict and the failing checks were::

    SIGNOFF FAIL pdr_slice (not signed off): 24 passed; failed: structure, crossings,
      routing, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]]
                       what = "unread_input": reg_addr[0], reg_addr[1]
    FAIL  crossings    fail other/rst_n: reg_rst_n: matches no crossing that an earlier
                       entry has not taken
    FAIL  routing      fail pending/*: nothing fails under the pending row
                       pdr_slice:routing: remove the row
    FAIL  record       runs/signoff.csv has no row for pdr_slice

None of the four is a fault of the design. The register map is word-addressed and ignores
``reg_addr[1:0]``, as the interface description says, so those bits are now listed under
``[[allow]]`` with that reason. The crossing entry for the resets in shift mode matched
nothing, because the command does not search shift mode, and was removed. The routing
row of the pending list was left from before routing and was removed. The record file is
written by a run with ``--record`` (r06).

Every other check passed. The main figures of the run are listed below.

.. list-table:: Figures of run r05
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS
     - +37.2 ps
   * - Hold slack, func and shift at FF
     - +4.9 ps
   * - Clock skew, clk
     - 22.6 ps
   * - Clock slew at TT
     - 35.4 ps (limit 60)
   * - Port registers from the mean arrival
     - 10.2 ps
   * - Synthesized cells
     - 58,106
   * - Placed cells, cell area
     - 62,090, 9,544.2 um2
   * - Utilization
     - 57.76%
   * - Router violations, DRC markers outside stock classes
     - 0, 0
   * - Power on the workload
     - 69.8 mW (58.1 mW macros)
   * - Static IR drop
     - 4.6 mV (0.65%, limit 3%)
   * - Lines and branches covered
     - 99.8%, 99.5%
   * - Mutants caught (all, control)
     - 96.7%, 90.0%

The project's own checks passed in the same run: the floorplan and scan check (30 items),
the scan shift simulation of all nine chains, the four-state reset simulation, the clock
check at SS and FF (skew 31.4 ps against 50, every SRAM 40.4 to 57.3 ps ahead), and the
target check (SLVT 5.6% of cells, ``accum_loop`` +360.0 ps over 96 endpoints).

The DRC deck ran on 60 of the die's 300 windows, as the command does on a die this size.
The SRAMs have no layout in the kit and are checked as black boxes by their LEF pins.
