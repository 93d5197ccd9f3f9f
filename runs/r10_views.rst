=================================================
Run r10: Hand-off views and their checks
=================================================

Commit d2b1f81, with uncommitted changes in the working tree: the view rules of the
Makefile, ``flow/views.tcl``, the new check scripts and cases, and a change of the
``accum_loop`` group in ``constraints/func.sdc``. The views were written from the routed
database in ``build/`` by ``make views`` in 36 seconds with four layout threads. The same
target in a fresh clone of that commit, with the same view files copied in, ran from
synthesis to the manifest in 7 minutes with four threads for synthesis and layout. During the
first check of the views, ``make`` ran the clock tree and routing stages again, since the
constraint file had changed after they were built. They gave the same routed DEF, so
neither the ECO database nor the views were rebuilt.

1 Views
=======

``make views`` writes every view into ``build/flow/views/`` and a manifest beside them. The
manifest of the run in ``build/`` is listed below.

.. list-table:: Manifest of run r10
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 12 digits)
   * - ``pdr_slice.gds``
     - 117,608,638
     - b8e2576c9c84
   * - ``pdr_slice.lef``
     - 1,432,339
     - f610d79e63fe
   * - ``pdr_slice.v``
     - 8,354,300
     - 19a9c9f2c7b4
   * - ``pdr_slice_slow.lib``
     - 831,855
     - 8152319f3683
   * - ``pdr_slice_fast.lib``
     - 848,634
     - f2c8992d20b7
   * - ``pdr_slice_slow.spef``
     - 72,987,205
     - 9d05b633654e
   * - ``pdr_slice_fast.spef``
     - 72,987,364
     - 33301037abdd
   * - ``pdr_slice_func.sdc``
     - 132,987
     - 7318cfad1ced
   * - ``pdr_slice_shift.sdc``
     - 130,233
     - b5387aa31b52

In the fresh clone the abstract, the netlist, both timing views and both parasitics files
had the same checksums. The GDS differed only in its library and cell dates, and the
``func`` constraints in the ``accum_loop`` group, which the clone took from the commit. No
view is tracked by git, and the manifest step fails if one is.

2 Abstract
==========

``make check-views`` runs the checks of this section and the next one, and ``make
check-lef`` runs this one alone. It reads the abstract and compares it with the port tables and pin places
of the *Glencoe-PDR Slice Interface*, sections 1 and 6, and with the frozen die of the
*Glencoe-PDR Slice Specification*, section 6.2. The size (196.560 x 142.560 um), the
direction, edge, layer and window of the 299 other signal pins, the supply pins (``VDD``
and ``VSS`` on M9) and the obstructions (M1 to M9) passed. Four scan pins failed::

    FAIL  pins                   scan_in[6] at 147.408 um lies outside the 7th eighth of the edge (147.420 to 171.990 um)
    FAIL  pins                   scan_in[7] at 171.472 um lies outside the 8th eighth of the edge (171.990 to 196.560 um)
    FAIL  pins                   scan_out[0] at 25.168 um lies outside the 1st eighth of the edge (0.000 to 24.570 um)
    FAIL  pins                   scan_out[7] at 171.420 um lies outside the 8th eighth of the edge (171.990 to 196.560 um)

The floorplan places the pins of chain k in the k-th eighth of the core's width, 2.16 um in
from each corner, while the interface description names the k-th eighth of the edge. The
pins are where the floorplan means them to be, so the description is at fault. With its
sentence changed to "the k-th eighth of the core's width from the west", the check passed
all 303 signal pins. The abstract also obstructs the threshold implant layers (LVTN, LVTP,
SLVTN and SLVTP), which no router reads. The check reports them and does not judge them.

3 Timing views against the block
================================

``make compare-liberty`` times each Liberty view as a cell in a wrapper with the block's
ports, and the block itself from the hand-off netlist and parasitics with the kit libraries
of the same corner, in 56 seconds for both corners. The wrapper's constraints are those of ``func``, with the driving cells,
loads and derates, and each port delay moved by the arrival of the register that the
block's budgets count from. The worst slack of each port group is listed below, setup at
SS and hold at FF, with the model's slack less the block's.

.. list-table:: Port slacks of block and timing view (ps)
   :header-rows: 1

   * - Port group
     - Setup SS, block
     - Setup SS, view
     - Difference
     - Hold FF, block
     - Hold FF, view
     - Difference
   * - ``fig_valid``, ``fig_data``
     - +385.2
     - +385.2
     - 0.0
     - +14.1
     - +13.9
     - -0.1
   * - ``fig_ready``
     - +383.6
     - +371.3
     - -12.3
     - +49.1
     - +42.5
     - -6.6
   * - ``link_valid``, ``link_data``
     - +135.4
     - +123.1
     - -12.3
     - +31.8
     - +25.2
     - -6.6
   * - ``link_credit``
     - +161.0
     - +161.1
     - 0.0
     - +16.2
     - +16.1
     - -0.1
   * - ``reg_`` inputs
     - +5844.0
     - +5844.1
     - +0.1
     - +12.4
     - +12.2
     - -0.2
   * - ``reg_ack``, ``reg_rdata``
     - +5779.3
     - +5772.3
     - -7.1
     - +57.1
     - +54.0
     - -3.2
   * - ``scan_in``
     - +278.8
     - +278.9
     - 0.0
     - +17.1
     - +17.0
     - -0.1
   * - ``scan_out``
     - +252.7
     - +240.1
     - -12.6
     - +33.0
     - +26.5
     - -6.5
   * - ``rst_n``, ``reg_rst_n``
     - +935.9
     - +935.9
     - +0.1
     - not timed
     - not timed
     -

Every input group agrees within 0.2 ps. The output groups read up to 12.6 ps worse in the
view. In the block an output's required time counts from the reference register's clock,
and the timer credits the clock path that the reference register and the port register share
(``clk`` to ``clkbuf_leaf_0_clk``, 80.4 ps late against 68.3 ps early at SS)::

    -30.0 1170.5   clock uncertainty
     12.1 1182.6   clock reconvergence pessimism
   -400.0  782.6   output external delay

A timing view cannot keep that credit, and at the chip level the capture register is outside
the block and shares only the path to the ``clk`` pin. With the credit turned off in the
block, every output group agreed with the view within 0.5 ps, so the comparison passes
these groups as explained. The view's figures are the ones the chip level will see.

A first version of the comparison, tried on views written from the clock tree database
with estimated wires, left out the derates on the assumption that the view's arcs carry
them. Its inputs agreed, but its clock-to-output arcs came out about 20 ps short at SS. The
view's setup and hold checks carry the block's derates, and its clock-to-output arcs equal
the block's paths without derates (408.1 ps against 408.1 ps for ``fig_ready`` in that
trial). The chip level must therefore apply its own derates to the view, as the wrapper now
does. The reset inputs have no hold check, because their hold paths are false.

The view gives a minimum period of 959.7 ps for ``clk`` at SS, against the block's setup
slack of +40.3 ps at the end of the ECO round. The clock tree delay in the view is 148 to
262 ps for ``clk`` at SS and 85 to 158 ps at FF.

4 Bad inputs
============

``make check-views-bad`` applies each case under ``tests/cases/views_*.sed`` and each
failed with the text it expects: a missing pin (``fig_data[5]``), ``link_credit`` moved
west, ``clk`` on M4, a die one macro column wider, M8 left open, an abstract cut short, an
unknown statement, ``reg_ack`` launched by ``clk`` in the slow view, and ``link_credit``
renamed in the slow view.

5 Not checked
=============

The GDS was not compared with the abstract. The ``func`` and ``shift`` constraints were
written but not read back. Shift mode was not compared, and neither were the views'
pulse-width, period and capacitance limits. The SS and FF parasitics come from the kit's
single set of extraction rules. No port path passes an SRAM, so no figure above rests on
the macros' typical-only view. No chip-level design has used the views yet.
