===========================
Glencoe-PDR Slice Interface
===========================

1 Ports
=======

``pdr_slice`` has one interface on each edge. Figures arrive on the west edge, beats leave on
the east edge, the register port is on the north edge, and the clock, reset and test ports are
on the south edge. Every input is registered next to its pin and every output comes straight
from a register, except the scan ports. The external input and output delays below count from
the mean clock arrival at the port registers. Every port is specified with a
``BUFx2_ASAP7_75t_L`` driver and a 5 fF load. The module header has one parameter, ``LANES``
(default 8), and lists ``clk`` and ``rst_n`` first, then the figure link, the serializer link and
the register port in the order of the tables, and the test ports last.

The west edge carries the figure link, whose ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 12 14 34

   * - Port
     - Dir
     - Width
     - Clock
     - Delay
     - Function
   * - ``fig_valid``
     - in
     - 1
     - ``clk``
     - 400 ps
     - A record is offered
   * - ``fig_data``
     - in
     - 64
     - ``clk``
     - 400 ps
     - The record (section 2.2)
   * - ``fig_ready``
     - out
     - 1
     - ``clk``
     - 400 ps
     - The block can take a record

The east edge carries the serializer link, whose ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 12 14 34

   * - Port
     - Dir
     - Width
     - Clock
     - Delay
     - Function
   * - ``link_valid``
     - out
     - 1
     - ``clk``
     - 650 ps
     - A beat is sent in this cycle
   * - ``link_data``
     - out
     - 128
     - ``clk``
     - 650 ps
     - The beat (section 3.2)
   * - ``link_credit``
     - in
     - 1
     - ``clk``
     - 650 ps
     - One credit returned in this cycle

The north edge carries the register port, whose ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 12 14 34

   * - Port
     - Dir
     - Width
     - Clock
     - Delay
     - Function
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - Register-port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     -
     - Register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - 4 ns
     - Access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 4 ns
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - 4 ns
     - Byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - 4 ns
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 4 ns
     - Access acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 4 ns
     - Read data

The south edge carries the clock, the core reset and the test ports, which are listed below.
In ``shift`` mode every port has 4 ns of input and output delay on its 10 ns clock. In ``func``
mode the scan ports keep half a period of their clock, so that every port is timed in both
modes.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 12 14 34

   * - Port
     - Dir
     - Width
     - Clock
     - Delay
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 1.0 GHz in ``func`` and 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     -
     -
     - Core reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Scan shift enable, 0 in ``func`` and 1 in ``shift``
   * - ``test_mode``
     - in
     - 1
     -
     -
     - Test mode, 0 in ``func`` and 1 in ``shift``
   * - ``scan_in``
     - in
     - 9
     - ``clk``, ``reg_clk``
     - 500 ps, 5 ns
     - Scan chain inputs, bits 7:0 on ``clk`` and bit 8 on ``reg_clk``
   * - ``scan_out``
     - out
     - 9
     - ``clk``, ``reg_clk``
     - 500 ps, 5 ns
     - Scan chain outputs, in the same order

2 Figure input
==============

2.1 Transfers
-------------

A record is accepted at each rising edge of ``clk`` at which ``fig_valid`` and ``fig_ready`` are
both high. The source may offer a record in any cycle and may withdraw an offer that was not
taken, and every record accepted is kept.

``fig_ready`` comes from a register and may fall in any cycle. It falls in the cycle after a
record could not pass into a figure buffer because both were taken. The record accepted at the
edge where ``fig_ready`` falls and the one accepted at the edge before it wait in a skid
register of two records, and ``fig_ready`` rises again once at most one record waits. While a
figure buffer is free, ``fig_ready`` stays high and a record can be accepted in every cycle.
``fig_ready`` is low during a core reset (section 5).

2.2 Record
----------

A record describes one trapezoid with horizontal top and bottom edges. Coordinates are in 1/16
pixel from the lower-left corner of the 34 x 34 pixel plane, which includes the one-pixel
apron, so the legal range is 0 to 544. The fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``y_bottom``
     - y of the bottom edge
   * - 19:10
     - ``y_top``
     - y of the top edge
   * - 29:20
     - ``x_left_bottom``
     - x of the bottom edge's left end
   * - 39:30
     - ``x_right_bottom``
     - x of the bottom edge's right end
   * - 49:40
     - ``x_left_top``
     - x of the top edge's left end
   * - 59:50
     - ``x_right_top``
     - x of the top edge's right end
   * - 60
     - ``last``
     - The record ends the tile
   * - 61
     - ``empty``
     - The record carries no figure
   * - 63:62
     - reserved
     - Ignored

2.3 Tiles and record checks
---------------------------

The records of a tile are numbered 0, 1, 2 and so on in arrival order, and empty and
malformed records take a number too. A record with ``last`` set ends the tile, whatever else it
is. Records carry no first-of-tile mark, so record 0 of a tile is the first record accepted
after a core reset or after a record with ``last`` set. The tile takes its blur gain from
``GAIN`` when its record 0 is accepted (section 4.4). Each record is handled by the first
rule below that applies to it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Record
     - Handling
   * - Number 256 or above
     - Not stored, counted once in ``FIG_DROPPED``, otherwise ignored except for ``last``
   * - ``empty`` set
     - Carries no figure, not checked, not counted
   * - Malformed
     - Adds no coverage, counted once in ``FIG_MALFORMED``
   * - Otherwise
     - A valid figure, stored and rasterized

A record is malformed when any coordinate field is above 544, when ``y_top`` is not above
``y_bottom``, when ``x_left_bottom`` is above ``x_right_bottom``, or when ``x_left_top`` is above
``x_right_top``. Equal left and right x at one end or at both ends is legal. A tile may hold no
figure at all (for example one record with ``empty`` and ``last`` set), and it still produces a
whole output tile of 256 beats.

``TILES_IN`` counts a tile at the acceptance of its last record, even while that record still
waits in the skid register. ``FIG_DROPPED`` and ``FIG_MALFORMED`` count a record when it leaves
the skid register for the figure buffer, which is later than its acceptance while both buffers
are taken.

The tile's figures are rasterized in record order. How they become doses and pass values is
given in the *Glencoe-PDR Slice Specification*, section 2.

3 Serializer link
=================

3.1 Beats
---------

A beat is sent in each cycle in which ``link_valid`` is high, and ``link_valid`` is high for
exactly one cycle per beat. Every tile is sent as 256 beats, and tiles leave in the order in
which they arrived. While ``link_valid`` is low, ``link_data`` holds the last beat, through a core
reset too. It is unknown until the first beat after power-up. ``TILES_OUT`` counts a tile when
its last beat is sent.

3.2 Beat format and stripe order
--------------------------------

Beat j of a tile (0 to 255) carries pass p = j[7:6], core row y = j[5:1] and half h = j[0].
Byte i of the beat (``link_data[8i+7:8i]``, i from 0 to 15) is the pass-p value of core pixel
(16 h + i, y). The value takes bits 6:0 and bit 7 is 0. The tile thus leaves in stripe order,
pass 0 to 3, row 0 to 31 within a pass, and the left 16 pixels before the right 16 within a
row. Some beats are listed below as examples.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Beat
     - Pass
     - Row
     - Bytes 0 to 15
   * - 0
     - 0
     - 0
     - Pixels 0 to 15
   * - 1
     - 0
     - 0
     - Pixels 16 to 31
   * - 2
     - 0
     - 1
     - Pixels 0 to 15
   * - 64
     - 1
     - 0
     - Pixels 0 to 15
   * - 255
     - 3
     - 31
     - Pixels 16 to 31

3.3 Credits
-----------

The block keeps a credit counter, which the core reset sets to 12, the depth of the
serializer's receive buffer. The counter drops by one when the pass-frame read of a beat is
issued and rises by one for each cycle in which the registered ``link_credit`` is high. It
saturates at 12, so credits beyond that are ignored. A read is issued only while the counter
is above zero. ``link_credit`` is registered on entry and is ignored during a core reset.

The beat reaches the pins 2 cycles after its read is issued, and the counter takes a returned
credit 2 cycles after ``link_credit`` is high at the pins. The serializer returns one credit for
each beat. When every credit returns at most 8 cycles after its beat (from the cycle in which
``link_valid`` is high to the cycle in which ``link_credit`` is high), the link carries one beat
per cycle whenever a tile is ready. A later return only slows the link, and no beat is lost or
repeated. The credit loop and its throughput at longer return times are derived in the
*Glencoe-PDR Slice Specification*, section 3.6.

4 Register port
===============

4.1 Handshake
-------------

The register port uses a four-phase handshake on ``reg_clk``. Every register-port input is
sampled and every output is launched at the rising edge of ``reg_clk``. An access runs as
follows.

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid. These
   must stay steady until ``reg_ack`` is high.
2. The block performs the access once and raises ``reg_ack``. For a read, ``reg_rdata`` is valid
   from the same edge.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``. The requester may raise ``reg_req`` for the next access once it
   has seen ``reg_ack`` low.

With ``clk`` at 1.0 GHz and ``reg_clk`` at 100 MHz, ``reg_ack`` must rise within 8 ``reg_clk``
cycles of the edge that first samples ``reg_req`` high, and fall within 8 cycles of the edge
that first samples it low. When ``reg_req`` is high as a reset of either domain ends, the 8
cycles count from the first ``reg_clk`` edge after the edge from which that domain runs normally
again, F + 3 of a core reset or F + 2 of a register-port reset (section 5).
``reg_rdata`` holds the value of the last read until the next read is acknowledged, and a write
leaves it unchanged. It is 0 after the register-port reset. ``reg_addr[1:0]`` are ignored.
``reg_clk`` may stop between accesses, from when the requester has seen ``reg_ack`` low until it
raises ``reg_req``, since the block needs no ``reg_clk`` edge once ``reg_ack`` has fallen.

4.2 Register map
----------------

The registers are listed below. They all lie in the ``clk`` domain, and the reset values are
those after a core reset. Any other address reads 0. A write to it or to a read-only register
is ignored, and every access is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 16 38

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x5044_5201
     - Constant
   * - 0x0004
     - ``CONTROL``
     - WO, reads 0
     - 0
     - Bit 0 ``CLEAR``: writing 1 clears the six counters and ``RASTER_PEAK``, and in release
       1.4's ECO the stall flags
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x0000_000C
     - Bits 3:0 the credit counter, bit 4 the tile parity, bits 5 and 6 the stall flags
       of release 1.4's ECO (below)
   * - 0x000C
     - ``GAIN``
     - RW
     - 0
     - Bits 5:0 the blur gain g, other bits read 0. A tile takes the value present
       when its record 0 is accepted.
   * - 0x0010
     - ``TILES_IN``
     - RO
     - 0
     - Tiles whose last record was accepted (section 2.3)
   * - 0x0014
     - ``TILES_OUT``
     - RO
     - 0
     - Tiles whose last beat was sent
   * - 0x0018
     - ``FIG_DROPPED``
     - RO
     - 0
     - Records dropped beyond number 255 of a tile
   * - 0x001C
     - ``FIG_MALFORMED``
     - RO
     - 0
     - Malformed records
   * - 0x0020
     - ``CLAMPED``
     - RO
     - 0
     - Pass values clamped to 127, at most one per pixel
   * - 0x0024
     - ``LOST``
     - RO
     - 0
     - Pixels with a dose but no good pass
   * - 0x0028
     - ``RASTER_PEAK``
     - RO
     - 0
     - Bits 15:0 the largest figure (updates) of one tile (below), other bits read 0. From
       release 1.2.
   * - 0x1000 to 0x13FC
     - ``FAULT_MAP``
     - RW
     - Kept, unknown after power-up
     - 256 words of the fault map (section 4.3)

The six counters are 32 bits wide and wrap. ``CLAMPED`` and ``LOST`` count the events of a tile
after its last record is accepted and before its first beat is sent. In releases 1.1 to 1.3
and in the base of release 1.4, bits of ``STATUS`` above bit 4 read 0. ``STATUS[4]`` is the parity of the next tile whose first pixels have not yet
entered the splitter. It reads 0 after the core reset and toggles once for each tile, after the
tile's last record is accepted and before its first beat is sent. With no tile in the block and
every credit returned, ``STATUS[4]`` is the number of tiles since the core reset, mod 2, and
``STATUS[3:0]`` reads 12.

Release 1.4's ECO (``pdr_slice_1100_eco2``) adds two sticky stall flags, which show whether
the link or the figure source held the block up since the last ``CLEAR``. Bits of ``STATUS``
above bit 6 read 0. Each flag is a ``clk`` register that is set at a ``clk`` edge at which its
condition below holds, and stays set until a ``CLEAR`` or a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - Set at a ``clk`` edge at which
   * - 5
     - ``CREDIT_STALL``
     - The credit counter (``STATUS[3:0]``) is 0 while a pass frame is full, so that the
       reorder stage holds a beat back for want of a credit. A frame is full from the cycle
       after its last beat is written until the read of its last beat is issued, so at the
       ports a frame is full from before its first beat is sent until its last beat is sent.
   * - 6
     - ``FIG_STALL``
     - ``fig_valid`` is high and ``fig_ready`` is low, both as sampled at that edge.

The flags read 0 after the core reset. Seen from the ports, ``CREDIT_STALL`` is set when the
counter reaches 0 with beats of a frame still to send, that is, when the link stops inside a
frame because every credit is outstanding. It stays 0 while ``link_credit`` returns each
credit within 8 cycles (section 3.3), and it stays 0 when the counter reaches 0 only after the
last beat of the last full frame was sent. Between two frames, with the counter at 0 while the
next frame is completed, the flag may or may not be set, since the ports do not show when a
frame is complete. ``FIG_STALL`` is set in the first cycle in which the source offers a record
that the block does not take, including the edge F + 3 after a core reset if ``fig_valid`` is
high then (section 5). A read of ``STATUS`` returns all its bits as they stood at one ``clk``
edge, the flags with the credit counter and the parity. A ``CLEAR`` never acts at an edge of a
core reset, since the register port waits for the reset to end (section 4.1).

``RASTER_PEAK`` shows how close the tiles come to the block's budget of 256 rasterizer cycles
per tile, beyond which the link no longer carries one beat per cycle (*Glencoe-PDR Slice
Specification*, section 3.4). A tile's figure is its number of updates (section 2.3 of the
specification), and 0 for a tile without a valid figure. An update takes one rasterizer cycle
with ``LANES`` of 8 or more and two with 6 or 7 lanes, so with 6 or 7 lanes the budget is 128
updates. The figure is
taken at one ``clk`` edge after the tile's last record is accepted and before its first beat is
sent, and the figures are taken in tile order. ``RASTER_PEAK`` then becomes the larger of its
value and the figure, so it holds the largest figure of the tiles taken since the last core
reset or ``CLEAR``. The
largest tile, 256 figures that each cover the whole plane, takes 43,520 cycles, so the value
never exceeds 16 bits. A tile that is lost in a core reset is not counted.

4.3 Fault map
-------------

Word k of the fault map (k from 0 to 255) is at address 0x1000 + 4 k. It serves the tiles of
parity k[7], core row y = k[6:2] and the eight core pixels x = 8 k[1:0] to 8 k[1:0] + 7. Bit
4 (x mod 8) + p of the word belongs to pass p of pixel x, and a 1 marks its beamlet as
defective. The mapping is derived in the *Glencoe-PDR Slice Specification*, section 2.6. The
fault map is an SRAM, which neither reset clears and which is unknown after power-up. The
splitter reads each word once per tile, for the first four pixels of its eight, and uses it for
all eight.

4.4 Requests that meet
----------------------

Register accesses, tiles and resets can meet on one register or resource. The outcome of each
case is listed below. Where the order is free, any of the outcomes given is correct.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - ``GAIN`` written while tiles are in flight
     - Every tile is blurred with the value that ``GAIN`` held when its record 0 was
       accepted, however long the tile then waits in the block. A tile whose record 0 is
       accepted after the write's ``reg_ack`` rose uses the new value, and a tile whose record 0
       was accepted before ``reg_req`` rose uses the old one. A tile whose record 0 is accepted
       while the access is in flight uses the old or the new value (order free), and once one
       tile uses the new value every later tile does. The gain for tile n + 1 can therefore be
       written once the last record of tile n is accepted, provided record 0 of tile n + 1 is
       offered only after ``reg_ack`` rises.
   * - ``FAULT_MAP`` written while tiles are in flight
     - A tile whose first record is accepted after the write's ``reg_ack`` rose uses the new word,
       and a tile whose last beat was sent before ``reg_req`` rose uses the old one. For a tile in
       between, the eight pixels of that word use either the old or the new word (order free).
   * - ``FAULT_MAP`` read while the splitter reads the fault map
     - The read returns the current word. The splitter is never disturbed, and the access waits
       at most one core cycle for a free port cycle.
   * - Counter read while the counter counts
     - The value lies between the count before ``reg_req`` rose and the count when ``reg_ack``
       rose, with each event counted at the time that sections 2.3, 3.1 and 4.2 give.
   * - ``CLEAR`` while a counter counts
     - Increments in the clearing cycle may be lost (order free).
   * - ``RASTER_PEAK`` read while tiles are in flight
     - The read returns the peak of a set of tiles in tile order. The set holds every tile whose
       first beat was sent before ``reg_req`` rose and no tile whose last record was accepted
       after ``reg_ack`` rose. A tile in between may or may not be in it (order free), and a
       tile is in it only if every earlier tile is. The value is one that ``RASTER_PEAK`` held,
       never a mix of two.
   * - Stall flag read while a stall begins
     - The read returns the flag as it stood at one ``clk`` edge between ``reg_req`` rising and
       ``reg_ack`` rising. A stall at an edge before ``reg_req`` rose is seen, and a stall that
       first occurs after ``reg_ack`` rose is not (order free in between).
   * - ``CLEAR`` while a stall occurs
     - The clear takes effect at one ``clk`` edge between the write's ``reg_req`` rising and its
       ``reg_ack`` rising. A stall at that edge is lost with the clear, so a flag reads 0 after
       the write unless a stall occurred at a later edge. A stall that occurs only before
       ``reg_req`` rose is cleared, a stall at an edge after ``reg_ack`` rose sets the flag
       again, and a stall in between may or may not be seen (order free). A stall that lasts
       through the whole access sets the flag again at the edge after the clear.
   * - Register-port reset while a flag is set
     - The flags are unaffected, since they lie in ``clk``. A ``CLEAR`` write cut off by the
       reset may or may not act (order free), and if it acts, it does so no later than the
       third ``clk`` edge after edge E + 2 of the register-port reset.
   * - ``CLEAR`` while tiles are in flight
     - A tile whose first beat was sent before ``reg_req`` rose is forgotten, and a tile whose
       last record is accepted after ``reg_ack`` rose is counted. Any other tile is forgotten or
       counted (order free), in tile order. A counted tile counts with all its cycles, those
       rasterized before the clear included.
   * - Core reset while tiles are in flight
     - Every tile in flight is lost and not counted. ``RASTER_PEAK`` reads 0 from edge E + 3 of
       the reset until the figure of a tile whose record 0 is accepted after the reset is taken.
       The stall flags read 0 from edge E + 3 until a stall at edge F + 3 or later.
   * - Request during a core reset
     - Not acknowledged until the core reset ends, then served (section 4.1).
   * - Core reset during an access
     - The handshake completes in order. A fault-map write keeps its value. A ``GAIN`` write whose
       ``reg_ack`` rose before ``rst_n`` fell reads 0 after the reset. A ``GAIN`` write whose
       ``reg_ack`` rises after ``rst_n`` fell reads 0 or the written value (order free). A read
       returns the value from before or after the reset (order free).
   * - Register-port reset during an access
     - ``reg_ack`` goes low and ``reg_rdata`` to 0 (section 5). The access may or may not take
       effect (order free), and it returns no data. If a write takes effect, a ``GAIN`` write
       does so no later than the third ``clk`` edge after edge E + 2 of the register-port reset
       and a ``FAULT_MAP`` write no later than the fifth, because the request level leaves the
       synchronizer by the third edge and the write then waits at most one cycle for the
       splitter's port. An access that the core side finishes after
       the reset withdrew its request is not acknowledged, so no late acknowledge meets the next
       request. The core keeps working, and a read changes no register.
   * - ``reg_req`` held high across the end of a register-port reset
     - A new access starts once the core side has dropped its old acknowledge level, and it is
       performed and acknowledged as any other.
   * - Records offered during a core reset
     - Not accepted at edges E + 3 to F + 3 (section 5). Records accepted up to edge E + 2 are
       lost with their tile, and the first record accepted after the reset is record 0 of a new
       tile (section 6).

5 Resets at the ports
=====================

Each reset pin is sampled by its own clock, and the pin must stay low for at least three cycles
of that clock while the clock runs. Let E be the first rising edge that samples the pin low and
F the first that samples it high again. The register-port domain's registers are reset at the
edges from E + 2 to F + 1, and the domain runs normally from edge F + 2. The core's registers
are reset one edge later, at the edges from E + 3 to F + 2, and the core runs normally from edge
F + 3. The two port registers ``fig_ready`` and ``link_valid`` are cleared one edge ahead of the
core, from edge E + 2 to F + 2. An output that is low from an edge shows its reset value just
after that edge, so at the first reset edge of a domain the outputs still show their values from
the edge before.

At a core reset the figure input runs normally at edges E, E + 1 and E + 2, and a record
accepted there is lost with its tile. ``fig_ready`` is low from edge E + 2, so no record is
accepted at an edge at which the figure input is in reset, and no beat is sent after edge E + 1.
In ``shift`` mode (``test_mode`` high) the pins drive the resets directly. Releases 1.0 to 1.5
reset the core at the edges from E + 2 to F + 1 together with ``fig_ready``, so they accept a
record offered at edge E + 2 while the figure input is in reset (*Glencoe-PDR Slice Release
Notes*, section 1). The outputs behave as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - Output
     - Core reset
     - Register-port reset
     - After power-up
   * - ``fig_ready``
     - Low from edge E + 2, high from edge F + 3
     - Unaffected
     - Unknown until the core reset
   * - ``link_valid``
     - Low from edge E + 2 until the first beat of a tile accepted after the reset
     - Unaffected
     - Unknown until the core reset
   * - ``link_data``
     - Holds
     - Unaffected
     - Unknown until the first beat
   * - ``reg_ack``
     - Keeps the four-phase order (section 4.4)
     - Low from edge E + 2
     - Unknown until the register-port reset
   * - ``reg_rdata``
     - Holds
     - 0 from edge E + 2
     - Unknown until the register-port reset

No port accepts a transfer while the logic behind it is in reset. The credit counter is held
at 12 from edge E + 3 to F + 2 of the core reset, so ``link_credit`` is ignored there. No control
output (``fig_ready``, ``link_valid``, ``reg_ack``) may be unknown once both resets have been
applied, even when every register starts unknown. What a core reset clears inside the block is
given in the *Glencoe-PDR Slice Specification*, section 4.2.

6 Integration notes
===================

The link carries no frame marker. The serializer's receive side and its beamlet schedule
must therefore be reset by the same ``rst_n`` as the block. After the core reset the first beat
is beat 0 of a tile of parity 0, and beats that the serializer held when the reset came, or
that reach it at edges E and E + 1, are dropped with it. The serializer must hold
``link_credit`` low while ``rst_n`` is low and must return no credit for a beat sent before the
reset. The tile parity then alternates with every tile, and the serializer's beamlet schedule
must follow it.

Records carry no first-of-tile mark either. The fracture engine's sending side must be reset
by the same ``rst_n`` and must restart at record 0 of a tile. It must not go on with the rest of a
tile that the reset interrupted, because the block would take that rest as a whole tile and
expose it with its first figures missing, and no counter would show it.

The fault map is unknown after power-up and is kept by both resets. Software must write all
256 words, both parities, before the first tile. ``GAIN`` returns to 0 with every core reset
and must be written again after it.

The chip level repeats the link bus to the serializers at the far edge of the die without
flops, and it must deliver ``link_data``, ``link_valid`` and ``link_credit`` within the 650 ps of
external delay. ``clk`` and ``reg_clk`` are asynchronous. In ``func`` mode ``scan_en`` and
``test_mode`` must be held low.

The pins are placed as listed below. The block's supply pins are on M9. Signal pins are on M4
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
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``
       and ``reg_rdata``, within 25 um of the middle of the edge
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[8]`` and ``scan_out[8]`` within 8 um
       of the middle of the edge, and ``scan_in[k]`` with ``scan_out[k]`` of each ``clk`` chain k
       in the k-th eighth of the core's width from the west
