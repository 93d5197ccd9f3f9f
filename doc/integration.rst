===================================
Glencoe-PDR Slice Integration Notes
===================================

1 Block
=======

``pdr_slice`` is handed to the chip level as one flat hard block with nine SRAM macros inside
it. The die is 196.56 x 142.56 um, and the core inside it 192.24 x 138.24 um. Its function,
ports and registers are given in the *Glencoe-PDR Slice Specification* and the *Glencoe-PDR
Slice Interface*. This note gives what the chip level needs to place, route, time and test the
block. Every figure names the run that measured it (the project's run records).

A chip takes the configuration that its memory list serves, as listed below. Both carry the
core reset mend, with the core reset's timing at the ports of the *Glencoe-PDR Slice
Interface*, section 5, and share one outline and one pin table. The README names each
release's commit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 12 18

   * - Memory list
     - Configuration
     - Release
     - Section
   * - With the 256 x 128 SRAM (``fakeram_256x128``): nine macros
     - ``pdr_slice_compact``
     - 1.7
     - 12
   * - Without it: eleven macros, each pass frame two ``fakeram_256x64``
     - ``pdr_slice_frame_pairs``
     - 1.6
     - 13

Releases 1.0 to 1.5 hold the 256 x 128 SRAM too but do not carry the mend (*Glencoe-PDR Slice
Release Notes*, section 1). They stay buildable from their commits.

2 Views
=======

The views are built by ``make views`` from a clean checkout of the release commit. The target
rebuilds the layout through every stage, ECO included, and writes the files listed below into
``build/flow/views``, together with a manifest that gives each file's size, its SHA-256 checksum
and the commit it was built from. No view is kept in the repository, and the target fails if
one is. ``make check-views`` reads the abstract back against the pin table and the outline, and
times each Liberty view against the block's own netlist and parasitics, port group by port
group.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``pdr_slice.gds``
     - Layout with the kit's cell layouts merged. The SRAMs are empty cells, because the kit
       has no layout for them.
   * - ``pdr_slice.lef``
     - Abstract: outline, pins and obstructions
   * - ``pdr_slice_slow.lib``, ``pdr_slice_fast.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), ``func`` mode, each written in
       a session with only its own corner loaded and from constraints without driving cells
   * - ``pdr_slice.v``
     - Final netlist, without taps and fillers
   * - ``pdr_slice_slow.spef``, ``pdr_slice_fast.spef``
     - Extracted parasitics of the final netlist at SS and FF
   * - ``pdr_slice_func.sdc``, ``pdr_slice_shift.sdc``
     - Block constraints of each mode, written by the timer
   * - ``manifest.txt``
     - Size, checksum and source commit of each file above

The timing models cover ``func`` mode at the slow and fast corners. ``shift`` mode is covered
only by the block's own constraints and sign-off, because the chip level times scan shift at
100 MHz with a margin of several nanoseconds.

Release 1.2 adds the register ``RASTER_PEAK`` by a functional ECO on release 1.1's routed
database (*Glencoe-PDR Slice Specification*, section 6.8). ``make eco1-views`` writes the same
files for the ECO'd layout into ``build/eco1/views``, and ``make eco1-check-views`` runs the
same checks on them and also compares the abstract with release 1.1's: the outline and every
pin's shapes are equal, so a chip that placed and routed to release 1.1 takes release 1.2 in
the same place without change. The netlist, parasitics, timing models and GDS differ, and the
chip level must use release 1.2's. The register is read-only and has no effect on the data
path, so software that does not read it sees release 1.1's behaviour. A value above 256, or
above 128 with 6 or 7 lanes, where an update takes two rasterizer cycles, shows that at least
one tile since the last ``CLEAR`` needed more rasterizer cycles than the block's budget, so the
link carried fewer than one beat a cycle around that tile (*Glencoe-PDR Slice Specification*,
section 3.4).

3 Clocks
========

The insertion delay of each clock, from its pin to the registers' clock pins, is listed below
for the chip's clock tree to balance against. It was measured by the project's clock check
on the final layout with the sign-off command's extracted parasitics, in run r17.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 18 18 18

   * - Clock
     - Corner
     - Registers
     - Minimum (ps)
     - Mean (ps)
     - Maximum (ps)
   * - ``clk``
     - SS
     - 10,359
     - 217.4
     - 229.5
     - 245.4
   * - ``clk``
     - FF
     - 10,359
     - 132.4
     - 142.7
     - 155.7
   * - ``reg_clk``
     - SS
     - 86
     - 82.3
     - 85.0
     - 86.6
   * - ``reg_clk``
     - FF
     - 86
     - 48.4
     - 50.6
     - 51.8

Most registers are clocked through one of the block's 60 clock gates, which the tree balances
against the registers on the free clock. The SRAMs' clock pins are clocked ahead of the mean
register arrival on purpose, by 41.1 to 55.7 ps at SS (*Glencoe-PDR Slice Specification*, section 6.5). The timing views carry the
same tree, so a chip that balances its own registers against the mean arrival above keeps
the block's port budgets. ``clk`` and ``reg_clk`` are asynchronous, so
the chip need not balance one against the other. In ``shift`` mode both run at 100 MHz.

4 Ports
=======

The external delays of the ports count from the mean clock arrival at the port registers
(*Glencoe-PDR Slice Interface*, section 1). Every port is timed with a ``BUFx2_ASAP7_75t_L``
driver and a 5 fF load. The slack that the block leaves inside each budget in ``func`` mode is
listed below, setup at SS and hold at FF, as the project's targets check measured it in run
r17. The distance is from the pin to the farthest register of the group.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 16 14

   * - Ports
     - External delay
     - Setup slack at SS
     - Hold slack at FF
     - Register from pin
   * - ``fig_valid``, ``fig_data``
     - 400 ps
     - +336.2 ps
     - +11.3 ps
     - 56.5 um
   * - ``fig_ready``
     - 400 ps
     - +337.5 ps
     - +71.5 ps
     - 69.8 um
   * - ``link_valid``, ``link_data``
     - 650 ps
     - +125.8 ps
     - +26.0 ps
     - 23.4 um
   * - ``link_credit``
     - 650 ps
     - +135.5 ps
     - +25.7 ps
     - 17.8 um
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - 4 ns
     - +5,824.3 ps
     - +10.6 ps
     - 23.0 um
   * - ``reg_ack``, ``reg_rdata``
     - 4 ns
     - +5,783.3 ps
     - +39.6 ps
     - 27.5 um

The Liberty views give the same input slacks within 0.2 ps and output slacks up to 12.3 ps
lower, because a timing model cannot keep the credit for the clock path that the block's port
register shares with its reference register (run r17, ``make check-views``). The chip level
should time the block with the views, and apply its own derates to them, since the views'
clock-to-output arcs carry none.

The chip level repeats the serializer link to the serializers at the far edge of the die
without flops. It must deliver ``link_data`` and ``link_valid`` to the serializer's registers,
and ``link_credit`` from the serializer to the block's pin, within the 650 ps of external delay
counted from the block's mean clock arrival, and it must hold the serializer's clock within the
chip's own skew budget of that arrival. The figure link has 400 ps outside the block and the
register port 4 ns.

5 Placement and routing
=======================

Pins are placed in the middle of each edge, in the groups listed below. Signal pins are on M4
and M6 on the west and east edges, and on M5 and M7 on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins
   * - West
     - ``fig_valid``, ``fig_data`` and ``fig_ready``, within 5.4 um of the middle of the edge
   * - East
     - ``link_valid``, ``link_data`` and ``link_credit``, within 20 um of the middle of the edge
   * - North
     - The register port and ``reg_clk``, ``reg_rst_n``, within 25 um of the middle of the edge
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8]`` and ``scan_out[8]`` within 8 um
       of the middle, and ``scan_in[k]`` with ``scan_out[k]`` in the k-th eighth of the core's
       width from the west

The block routes signals on M2 to M7 over its whole area, and M1 is left to the cells. Its
power grid uses M8 over the macros and M9 over the whole core. The abstract therefore
obstructs M1 to M9 over the die, and the chip must route around the block, not over it. The
chip's own power straps join the block's M9 supply straps from above or at the edge.

6 Power
=======

The supply pins are ``VDD`` and ``VSS``, on the block's M9 straps, which run over the whole core
with one strap of each net every 2.7 um. The chip's grid must reach every strap of each net.

The block's power is given at two operating points of the testbench's workload run, measured
on the final layout at the typical corner (0.7 V, 25 C) with the sign-off run's extracted
parasitics and the switching activity of one run of the final netlist
(*Glencoe-PDR Slice Specification*, section 6.6). The points are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Point
     - Window of the workload run
     - Block state
   * - Streaming
     - 32,036.5 to 34,596.5 ns (2,560 cycles)
     - One 128-bit beat a cycle leaves on the serializer link, with every unit busy
   * - Configuration
     - 48.5 to 30,778.5 ns (30,730 cycles)
     - The register port loads the fault map, the core clock runs, and no tile is in the
       block

The power of each point in run r17 is listed below, in mW.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - Configuration
     - Streaming
   * - SRAM views (clock-pin energy)
     - 36.1
     - 36.3
   * - SRAM planning figures
     - 22.0
     - 22.0
   * - Flops
     - 0.2
     - 10.9
   * - Clock network
     - 0.8
     - 5.1
   * - Other logic
     - 0.1
     - 5.3
   * - Standard-cell leakage
     - 0.2
     - 0.1
   * - Total
     - 59.4
     - 79.8

The SRAM figures are not measured from the access rate. The SRAMs' typical-only timing views
charge 1.345 pJ on every edge of every clock pin whatever the enables, 2.69 mW a pin at 1 GHz,
and the register files have two clock pins each, so the views give about 36 mW at both points,
leakage included. The
sign-off configuration adds the requirements' planning figures to each instance (4.0 mW for
``fakeram_256x128``, 2.5 mW for ``fakeram_256x64``, 2.0 mW for ``fakeregfile_128x64`` and
1.0 mW for ``fakeram7_256x32``), 22.0 mW in all. The chip should replace both parts with the
SRAMs' own figures when it has them.

The sign-off power check and the static drop use the streaming point, which is the block's
highest sustained power. Release 1.0 gave 70.1 mW, which was the average over the whole
workload run of 35,483 ns, most of it spent loading the fault map. Its own layout measured
83.2 mW at the streaming point and 68.6 mW at the configuration point in the same way.
Leakage at SS is 1.05 mW at the streaming point.

Release 1.2's ECO'd layout reads 79.84 mW at the streaming point in its sign-off power check
(run r19), 0.10% above release 1.1's 79.76 mW in the same check, with the same static drop.

The static drop at the streaming point, fed at the block's M9 supply pins, is 0.65%
(4.6 mV) on the worse rail in run r17. The 3% limit (21 mV) covers the whole path from
the bumps to the cells, so the levels above the block have 2.35% of the supply, or
16.4 mV, left.

7 Resets
========

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released in step with their own
clock inside the block. Each pin must stay low for at least three cycles of its clock while
the clock runs (*Glencoe-PDR Slice Interface*, section 5). The fracture engine's sending side
and the serializer's receive side must be reset by the same ``rst_n`` as the block. The
fracture engine restarts at record 0 of a tile, and the serializer holds ``link_credit`` low
while ``rst_n`` is low and returns no credit for a beat sent before the reset (*Glencoe-PDR Slice
Interface*, section 6). Software must write the whole fault map before the first tile, and
``GAIN`` after every core reset.

At power-up the two reset pins should be asserted together. If the core reset ends before the
register-port reset has acted, the core side can take the unknown request level of the
register port as a request and perform one access with random fields. A netlist simulation
from an all-unknown start shows this as an unknown ``reg_ack``. A write in that access can
only change ``GAIN`` or a fault-map word, or clear the counters, and the writes that software
must make before the first tile (every fault-map word and ``GAIN``) overwrite the first two.

8 Test
======

Scan is full, with the chains listed below. In ``shift`` mode ``scan_en`` and ``test_mode`` are
high and both clocks run at 100 MHz, and in ``func`` mode both must be held low. The kit's scan
flop has only an inverted output, so a value is inverted once for every flop that it passes.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0 to 7
     - ``clk``
     - 1,294 to 1,295 (release 1.1), 1,295 to 1,323 (release 1.2), 1,299 to 1,300 (1.1 GHz
       grade)
     - ``scan_in[k]`` to ``scan_out[k]``
   * - 8
     - ``reg_clk``
     - 86
     - ``scan_in[8]`` to ``scan_out[8]``

Each chain is ordered by the clock tree's leaf buffers once the tree stands, with its ends
and flops fixed before (*Glencoe-PDR Slice Specification*, section 4.5). The chains were
shifted through the final netlist in run r17, through release 1.2's and the grade's in run
r26. The SRAMs are not on the
chains, and ``test_mode`` passes both reset pins straight to their domains, so that scan
capture controls the resets.

9 SRAM caveats
==============

The kit gives the SRAMs a typical timing view only. Both corners use it, with a derate of
their own, so every slack on a path into or out of an SRAM is an estimate. The kit has no
layout for the SRAMs, so the GDS holds them as empty cells, and DRC and LVS treat them as
black boxes. The chip's DRC and LVS must take the same view or add the macro layouts.

10 Speed grade at 1.1 GHz
=========================

``pdr_slice_1100`` is a faster grade of release 1.2. It has release 1.2's function, ports and
registers, and is synthesized and laid out anew for a ``clk`` period of 909 ps (1.1 GHz) in
release 1.2's die and pins (*Glencoe-PDR Slice Specification*, section 9). Its views keep the
cell name ``pdr_slice`` and the file names of section 2, so a chip takes either release 1.2's set
or the grade's set whole. The grade's figures below come from the sign-off report of its
closing run r26 (commit 7a7b0c3), in which the grade passed every check of the sign-off
command. Release 1.2's figures are those of run r19.

10.1 Changes at the chip
------------------------

What changes for the chip is listed below. The external port delays are absolute times of the
chip and stay at 400 ps on the figure link, 650 ps on the serializer link and 4 ns on the
register port. The top's unflopped repeat of the link bus therefore keeps its 650 ps, and the
block's own share falls from 350 ps to 259 ps.

================================  ========================  ==============================
Item                              Release 1.2               1.1 GHz grade
================================  ========================  ==============================
``clk`` period in ``func``        1,000 ps                  909 ps
Reset pins to synchronizers       1,000 ps                  909 ps
``clk`` and ``reg_clk`` crossing  1,000 ps                  909 ps
Scan ports 0 to 7 in ``func``     500 ps                    454.5 ps
SRAM planning figures             4.0, 2.5, 2.0 and 1.0 mW  4.4, 2.75, 2.2 and 1.1 mW
Views                             ``build/eco1/views``      ``build/grade1100/flow/views``
================================  ========================  ==============================

The reset and crossing bounds time only wires and registers inside the block and reach the
chip through the SDC views. The resets stay asynchronous at the pins with the rules of section
7, so three cycles of ``clk`` now last 2.73 ns. The SRAM planning figures are those of
``fakeram_256x128``, ``fakeram_256x64``, ``fakeregfile_128x64`` and ``fakeram7_256x32``, scaled
with the clock.

``make grade-views`` runs the grade's synthesis and every layout stage and writes the views into
``build/grade1100/flow/views``: the GDS, the LEF, Liberty at SS and FF in ``func`` at 909 ps, the
netlist, SPEF at SS and FF, the SDC of ``func`` and of ``shift``, and the manifest. ``make
grade-check-views`` runs the checks of section 2 on them and compares the abstract with release
1.2's.

10.2 What stays
---------------

The outline of 196.56 x 142.56 um and every pin's layer and shapes are release 1.2's, so the LEF
abstract is the same and a chip that placed and routed release 1.2 takes the grade in the same
place. In run r26 the comparison found the outline and all 305 pins equal. The supply pins
``VDD`` and ``VSS`` on the M9 straps, the routing layers and obstructions of section 5, the scan
ports and their nine chains on ``clk`` and ``reg_clk`` (section 8), ``reg_clk`` at 10 ns and
``shift`` mode at 100 MHz on both clocks are unchanged. The chains are stitched by the grade's own
placement, so their lengths differ from those of section 8.

10.3 Clocks
-----------

The insertion delay of each clock, from its pin to the registers' clock pins, is listed below
as the sign-off command timed it at SS and FF with its extracted parasitics in run r26.

===========  ======  ==========  ============  =========  ============  =========
Clock        Corner  Registers   Minimum (ps)  Mean (ps)  Maximum (ps)  Skew (ps)
===========  ======  ==========  ============  =========  ============  =========
``clk``      SS          10,393         224.3      234.5         248.1       23.8
``clk``      FF          10,393         137.3      143.8         158.0       20.8
``reg_clk``  SS              86          85.3       89.8          92.0        6.7
``reg_clk``  FF              86          49.5       52.9          54.8        5.3
===========  ======  ==========  ============  =========  ============  =========

The mean arrival of ``clk`` is 5.0 ps later at SS and 1.0 ps later at FF than release 1.2's, and
that of ``reg_clk`` 4.5 and 2.2 ps later, so a chip that balanced its tree against release 1.2
must balance it again against the means above. The ``clk`` skew is within the specification's
limit of 45 ps, and no port register lies more than 9.7 ps from the mean at SS by the project's
targets check (13.6 ps by the sign-off command's own measure).

10.4 Ports and the serializer link
----------------------------------

The external delays count from the mean clock arrival at the port registers, with the driver
and load of section 4. The slack that run r26 leaves inside each budget in ``func`` is listed
below, setup at SS and hold at FF, as the worst endpoint of each group in the sign-off command's
timing.

==========================================  ========  ========  ===========  ==========
Ports                                       Outside   Inside    Setup, SS    Hold, FF
==========================================  ========  ========  ===========  ==========
``fig_valid``, ``fig_data``                 400 ps    509 ps    +231.4 ps    +13.0 ps
``fig_ready``                               400 ps    509 ps    +258.2 ps    +86.1 ps
``link_valid``, ``link_data``               650 ps    259 ps    +93.5 ps     +49.3 ps
``link_credit``                             650 ps    259 ps    +49.9 ps     +19.1 ps
``reg_`` inputs                             4 ns      6 ns      +5,811.3 ps  +13.5 ps
``reg_`` outputs                            4 ns      6 ns      +5,774.7 ps  +54.1 ps
``scan_in``, ``scan_out`` 0 to 7            454.5 ps  454.5 ps  +227.5 ps    +13.7 ps
==========================================  ========  ========  ===========  ==========

The sign-off command reads the link outputs higher than the project's targets check, by 27.4 ps
at ``link_data[0]`` in run r19. That check, which judges the grade's target of +20 ps on the
link, read +65.9 ps on the outputs and +50.0 ps on ``link_credit`` in run r26.

The top must deliver ``link_data`` and ``link_valid`` to the serializer's registers, and
``link_credit`` from the serializer to the block's pin, within the same 650 ps of external delay
as before, counted from the block's mean clock arrival of the table in section 10.3. It must hold
the serializer's clock within the chip's own skew budget of that arrival. At one beat per cycle
the link carries 140.8 Gbit/s. The serializer must still return each credit within 8 cycles of
its beat (*Glencoe-PDR Slice Specification*, section 3.6), which at 909 ps is 7.27 ns.

10.5 Power and static drop
--------------------------

The power at the streaming point, measured by the sign-off power check at TT over the 2,560
cycles of the workload run's throughput window at 909 ps (31,936.4 to 34,263.4 ns), is listed
below beside release 1.2's at 1.0 GHz. The check carries the standard cells' leakage (1.33 mW in
run r26) in the logic's parts.

======================================  ===================  ===================
Part                                    r19, 1.0 GHz (mW)    r26, 1.1 GHz (mW)
======================================  ===================  ===================
SRAM views (clock-pin energy)                        36.29                39.79
SRAM planning figures                                22.00                24.20
Sequential cells                                     10.99                12.37
Clock network                                         5.17                 5.59
Combinational cells                                   5.38                 6.04
Total                                                79.84                87.99
Logic (total less both SRAM parts)                   21.55                24.00
======================================  ===================  ===================

At one beat per cycle the logic uses 21.82 pJ per beat (24.00 mW times 909 ps), 1.2% above
release 1.2's 21.55 pJ and within the specification's limit of 10% above it. ``make
grade-energy`` judged that target in run r26 on ``make power-points``'s figures of each layout,
21.816 against 21.549 pJ.
Every SRAM part is an estimate (section 6).

The static drop at the streaming point, fed at the block's M9 supply pins, is 0.72% (5.02 mV)
on the worse rail in run r26, at the lower macro of the second dose plane, against 0.65%
(4.57 mV) in run r19. The levels above the block have 2.28% of the supply, or 16.0 mV, left.

10.6 Hold
---------

The worst hold at the ports is +13.0 ps (section 10.4). Inside the block, run r26 reads +10.1 ps
at FF in both modes, from ``u_raster.stage_address[8][6]`` to ``[9][6]``, with 21 endpoints below
+12 ps, and +13.7 ps at the worst macro input (``wdata_in[36]`` of ``u_accum.u_plane0_lower``),
whose inputs the grade repairs to 17 ps. The specification keeps a hold repair margin of 12 ps
for the chip's flat timing (section 9.7), so flat timing of the chip should count on 10.1 ps
inside the block.

11 Spare cells and the metal-only ECO (release 1.4)
===================================================

Release 1.4 is the 1.1 GHz grade of section 10 laid out again with spare cells, as the base
``pdr_slice_1100``, and a metal-only ECO on that base, ``pdr_slice_1100_eco2``, which adds the
stall flags ``STATUS[5]`` and ``STATUS[6]`` (*Glencoe-PDR Slice Interface*, section 4.2). Both
keep section 10's function otherwise, its ports, its outline and its pins. The base is a new
layout from the same synthesized netlist, so a chip takes it with all masks. The ECO then
differs from the base only in wires and vias on M2 to M5, so a chip that has taped out the base
re-cuts only those masks. The figures below are those of the closing run named in the README.

11.1 What the chip receives for the ECO
---------------------------------------

``make eco2-views`` writes the ECO's views into ``build/eco2/flow/views``, with the file names of
section 2, and adds the mask list ``masks.txt``. The mask list comes from a comparison of the
ECO's GDS with the base's, layer by layer, and names every layer that differs, with its count
of shapes. ``make eco2-masks`` fails if any layer outside M1 to M5 and V1 to V4 differs.

=================================  ===============================================================
Item                               Against the base
=================================  ===============================================================
Layers that differ                 M2, M3, M4, M5, V1, V2, V3 and V4
Layers that stay                   every layer below M1, M1, and V5 to M9
Cells                              none added, removed, resized or moved, fill included
Clock tree                         unchanged, its cells, places and sinks
Abstract (LEF)                     equal: outline and all 305 pins
Liberty, netlist, SPEF, SDC        renewed: the new paths and the two flags' registers
=================================  ===============================================================

Because the abstract is the base's, the chip's floorplan and its routing to the block stay. The
chip should take the ECO's views whole and run its own timing again, since the netlist and
the parasitics differ. The comparison reads shapes, not text labels.

11.2 Spare cells of the base
----------------------------

The base holds 71 clusters of the spares of *Glencoe-PDR Slice Specification*, section 10.2, 781
cells in all (91.1 um\ :sup:`2`, 0.93% of the cells), named ``spare_cNN_<kind>``. Every point of
the standard-cell area lies within 15.5 um of a cluster along the axes. Each cluster's flop is
clocked by the free-running ``clk`` tree and sits in a ``clk`` chain, so the chains are longer
than in section 10 (1,305 to 1,312 flops). The spares that the ECO used, and those left for a
later change, are listed below by kind.

=========  ===========  ===========  ===========
Kind       In the base  Used         Left
=========  ===========  ===========  ===========
SDFHx1     71           2            69
INVx2      142          4            138
NAND2x1    71           2            69
NOR2x1     71           1            70
AOI21x1    71           2            69
OAI21x1    71           2            69
AO22x1     71           0            71
XOR2x1     71           0            71
TIELO      71           0            71
TIEHI      71           0            71
=========  ===========  ===========  ===========

Of the flops left, 19 have a scan link routed on V5 or above and cannot be used by a change on
M1 to M5 alone. A later metal-only change should start from ``build/eco2/flow/results`` with
the same method (specification, section 10.8).

11.3 Timing, power and test
---------------------------

The base and the ECO keep section 10's clocks, constraints and port budgets. The ECO's new
paths have at least 173 ps of setup slack at SS and 37 ps of hold slack at FF by the flow's
timer, so they bind nothing at the chip. The spare flops take the clock at every edge, which
the power of the base includes. Scan keeps nine chains; the ECO's two used spare flops shift
like every other flop, and ``reg_rdata[6:5]`` read 0 in the base.

12 Compact derivative (releases 1.5 and 1.7)
============================================

``pdr_slice_compact`` is release 1.4's function (release 1.2's ``RASTER_PEAK`` and release 1.4's
stall flags) laid out again at 1.0 GHz in a die of 182.736 x 129.600 um, 84.5% of release 1.2's
(*Glencoe-PDR Slice Specification*, section 11). Its ports, registers, clocks, modes and port
budgets are those of release 1.2 with the two flags of section 11 in ``STATUS``, and its views
keep the cell name ``pdr_slice`` and the file names of section 2. It is a new layout, so a chip
takes it with all masks and its own abstract. Release 1.7 is the same derivative with the core
reset mend, laid out anew in the same outline with the same pins and macros; release 1.5 does
not carry the mend. Release 1.7's views differ from release 1.5's in everything but the
abstract's outline and pins. The figures below are those of the closing run named in the
README.

12.1 What the chip sees differ from release 1.2
-----------------------------------------------

The differences at the chip are listed below.

===================================  ==========================  ==============================
Item                                 Release 1.2                 Compact derivative
===================================  ==========================  ==============================
Die                                  196.560 x 142.560 um        182.736 x 129.600 um
Core                                 192.240 x 138.240 um        178.416 x 125.280 um
Pins                                 305, section 6 of the       the same pins on the same
                                     *Glencoe-PDR Slice          sides and layers, in the same
                                     Interface*                  order, moved with the edges
                                                                 (section 12.2)
Supply pins                          ``VDD`` and ``VSS`` on      the same, 66 straps of each
                                     71 M9 straps each           net
``STATUS[6:5]``                      read 0                      the stall flags
Core reset at the ports              registers reset at edges    release 1.7: registers reset
                                     E + 2 to F + 1;             at E + 3 to F + 2;
                                     ``fig_ready`` high from     ``fig_ready`` and
                                     F + 2; a record offered at  ``link_valid`` low from E + 2,
                                     E + 2 is accepted in reset  ``fig_ready`` high from F + 3;
                                     and lost                    no record accepted in reset.
                                                                 Release 1.5: as release 1.2
Views                                ``build/eco1/views``        ``build/compact/flow/views``
===================================  ==========================  ==============================

The core reset's timing is the *Glencoe-PDR Slice Interface*'s, section 5.

The clocks (``clk`` at 1.0 ns, ``reg_clk`` at 10 ns, ``shift`` at 100 MHz), the external port
delays, the reset and crossing rules of section 7, the scan ports and their nine chains (stitched
by the derivative's own placement, so their lengths differ) and the routing layers and
obstructions of section 5 are release 1.2's. ``make compact-views`` runs the derivative's
synthesis and every layout stage and writes the views: the GDS, the LEF, Liberty at SS and FF in
``func``, each from a session of its own, the netlist, SPEF at SS and FF, the SDC of ``func``
and of ``shift``, and the manifest. ``make compact-check-views`` runs the checks of section 2 on
them against the compact outline, and compares the abstract with release 1.2's pin by pin: the
same pins, each on the same side and layer, in the same order along its edge.

12.2 Pin table
--------------

Each group keeps its pitch of two tracks on each layer, and each window about the middle of its
edge is that of the *Glencoe-PDR Slice Interface*, section 6. The pins per edge are listed below,
with their span about the middle of the new edge.

=========  =====  ==========  ==================  ======================  =======================
Edge       Pins   Layers      Pitch per layer     Span about the middle   Window
=========  =====  ==========  ==================  ======================  =======================
West       66     M4, M6      0.096, 0.128 um     -3.684 to +5.340 um     5.4 um
East       130    M4, M6      0.096, 0.128 um     -19.984 to +19.932 um   20 um
North      85     M5, M7      0.096, 0.128 um     -24.984 to +24.948 um   25 um
South      22     M5, M7      0.096, 0.128 um     chains in their eighth  8 um for ``clk``,
                                                  of the core's width     resets and test pins
=========  =====  ==========  ==================  ======================  =======================

The west and east pins move down by 6.528 um and the north pins west by 6.912 um with their
edges, and 84 ``link_data`` pins move a further 0.048 to 0.144 um to stay in their window, order
kept. Each south pin keeps its fraction of the core's width, so ``scan_in[k]`` and ``scan_out[k]``
stay in the k-th eighth. The pin shapes are generated by ``scripts/pin_move.py`` from release
1.1's table, which release 1.2 keeps, into ``build/compact/pins.txt``, and the abstract in the
views is the reference for the chip.

13 Frame-pair derivative (release 1.6)
======================================

``pdr_slice_frame_pairs`` is the compact slice for a chip whose memory list carries no 256 x
128 SRAM (*Glencoe-PDR Slice Specification*, section 12). Each pass frame is built from two 256
x 64 SRAMs, so the block holds eleven macros of three types. It carries the core reset mend, as
release 1.7 does. Its other function, ports, registers, clocks, modes, port budgets, outline and
pins are the compact derivative's, and its views keep the cell name ``pdr_slice`` and the file
names of section 2. The abstract equals the compact derivative's pin for pin, so a chip that
placed and routed to release 1.5 or 1.7 takes the derivative in the same slot without change at
its level. It is a new layout, so the chip takes all its masks, and its netlist, parasitics and
timing models, from the derivative's views.

13.1 What the chip sees differ from release 1.7
-----------------------------------------------

The differences at the chip are listed below. Everything else in section 12 holds, the core
reset's timing included.

===================================  ==========================  ==============================
Item                                 Release 1.7                 Frame-pair derivative
===================================  ==========================  ==============================
SRAM macros                          nine, of four types         eleven, of three types
Pass frames                          two ``fakeram_256x128``     four ``fakeram_256x64``, two
                                                                 for each frame
SRAM planning power                  22.0 mW                     24.0 mW
Die, core, pins, supply pins         section 12                  the same, shape for shape
Views                                ``build/compact/flow/       ``build/frame_pairs/flow/
                                     views``                     views``
===================================  ==========================  ==============================

``make frame-pairs-views`` runs the derivative's synthesis and every layout stage and writes
the views: the GDS, the LEF, Liberty at SS and FF in ``func``, each from a session of its own,
the netlist, SPEF at SS and FF, the SDC of ``func`` and of ``shift``, and the manifest. ``make
frame-pairs-check-views`` runs the checks of section 2 on them against the compact outline and
compares the abstract with the compact derivative's: the outline and all 305 pins, each with the
same layer, position and size.

13.2 Macros
-----------

The macros are listed below with their places (lower left corners) and the side their pins
face. The SRAM views are those of the kit, typical only, as in every release (section 9).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 10 10

   * - Instance
     - Macro
     - Place (um)
     - Pins
     - Planning (mW)
   * - ``u_fig_buf.g_bank[0].u_sram.u_macro``, ``g_bank[1]``
     - ``fakeram_256x64``
     - (2.160, 17.280), (2.160, 71.280)
     - east
     - 2.5 each
   * - ``u_accum.u_plane0_lower.u_macro``, ``u_plane0_upper``
     - ``fakeregfile_128x64``
     - (68.688, 28.080), (68.688, 66.960)
     - east
     - 2.0 each
   * - ``u_accum.u_plane1_lower.u_macro``, ``u_plane1_upper``
     - ``fakeregfile_128x64``
     - (105.432, 28.080), (105.432, 66.960)
     - west
     - 2.0 each
   * - ``u_split.u_fault_map.u_macro``
     - ``fakeram7_256x32``
     - (117.096, 84.240)
     - west
     - 1.0
   * - ``u_reorder.g_frame[0].u_frame.u_macro_lo``, ``u_macro_hi``
     - ``fakeram_256x64``
     - (136.104, 21.600), (136.104, 64.800)
     - west
     - 2.5 each
   * - ``u_reorder.g_frame[1].u_frame.u_macro_lo``, ``u_macro_hi``
     - ``fakeram_256x64``
     - (157.272, 21.600), (157.272, 64.800)
     - west
     - 2.5 each

The low half of each frame holds bits 63:0 of the 128-bit beat and the high half bits
127:64. Both halves share the frame's address, chip enable and write enable.

13.3 Power
----------

The SRAM planning figures of the locked limits give 2.5 mW to each 256 x 64 SRAM, so the frames
take 10 mW in place of release 1.5's 8 mW. The SRAM views also charge the two added clock pins
every cycle. The streaming power of the closing run named in the README, split as in section
6, stands beside the compact derivative's in the README's table of targets. Sign-off's power and
static-drop checks run on the derivative with its locked limits, which name no 256 x 128 SRAM.
