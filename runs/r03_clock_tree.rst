====================================================
Run r03: Clock tree, macro clock lead and macro hold
====================================================

Commit 99398a5, ``make gds`` in a clean checkout (8 threads), the build that the first
whole sign-off run (r05) judged. This is the review table's run for finding R6.

The plan clocks the SRAMs about 50 ps ahead of the registers' mean arrival, so that the
macros' 50 ps hold time is met without thousands of delay cells at the fast corner. The
tree is built for the registers with each SRAM's clock pin disconnected, and each macro
is then tapped from the tree net and driver size that bring it nearest 50 ps ahead. A
first version drifted between 15 and 70 ps ahead because the taps load the tree, so the
script aims twice.

The tree at the slow and the fast corner, as the flow reports it after the clock-tree
stage, is listed below.

.. list-table:: Clock arrival at the registers, commit 99398a5
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ps)
     - Min (ps)
     - Max (ps)
     - Port registers from mean (ps)
   * - clk
     - SS
     - 228.0
     - 217.6
     - 240.0
     - 11.6
   * - clk
     - FF
     - 140.2
     - 129.1
     - 154.9
     - 14.5
   * - reg_clk
     - SS
     - 72.6
     - 71.5
     - 73.5
     - 1.1

The ``clk`` tree drives 10,262 sinks through 313 LVT buffers (BUFx16f root, BUFx12f and
BUFx8) with its trunks on M5 to M7. The macros' lead over the register mean at SS is
given in the next table.

.. list-table:: SRAM clock lead at SS
   :header-rows: 1

   * - Macro
     - Arrival (ps)
     - Lead (ps)
   * - u_accum.u_plane0_lower
     - 182.5
     - 45.4
   * - u_accum.u_plane0_upper
     - 178.3
     - 49.6
   * - u_accum.u_plane1_lower
     - 181.7
     - 46.3
   * - u_accum.u_plane1_upper
     - 175.5
     - 52.4
   * - u_fig_buf bank 0
     - 176.6
     - 51.3
   * - u_fig_buf bank 1
     - 177.3
     - 50.6
   * - u_reorder frame 0
     - 184.2
     - 43.7
   * - u_reorder frame 1
     - 169.7
     - 58.2
   * - u_split.u_fault_map
     - 186.1
     - 41.8

The fast-corner hold report to the macro pins after the tree reads::

    macro inputs timed              1042
    worst hold slack at fast        14.2 ps
    macro inputs failing hold       0
    hold cells inserted             855
    hold cells in the plane channel 230
    plane channel                   31.840 x 72.480 um
    plane channel density           36.3 %
    hold cells by the first pin they feed: scan SI 529, flop D 291, macro input 27, other 8

The review expected 2,000 to 3,000 delay cells at the macro inputs with the macros on the
register tree. With the lead, 27 serve macro inputs, and most of the 855 hold cells sit on
scan shift paths. The cell count grew from 62,090 placed (taps included, 9,533.8 um2) to
66,053 after the tree and repair (9,639.8 um2) and 66,077 after routing and the ECO round
(9,660.4 um2).

Global routing first overflowed on 13 horizontal edges south of the west plane column and
the pass frames, with the stock 25% track reserve. The horizontal layers now keep 15%, and
the routed run has no overflow and no router marker. Turned by 90 degrees, the fault map's
pins had no access point (75 pins), so it now stands upright with its pins west. With the
west-facing macros on the 0.432 um macro grid the router left 624 M4 markers at the east
planes' pins; half an M5 pitch (0.024 um) off the grid it left none.

The flow's own timing after the ECO round is listed below (SS setup, FF hold, both modes).

.. list-table:: Routed timing in the flow, commit 99398a5
   :header-rows: 1

   * - Group
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - clk
     - +25.3
     - +5.1
   * - reg_clk
     - +952.1
     - +6.3
   * - accum_loop
     - +371.4
     - +15.0
