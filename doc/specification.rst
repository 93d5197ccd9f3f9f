===============================
Glencoe-PDR Slice Specification
===============================

1 Design
========

The Glencoe-PDR slice (``pdr_slice``) is the pixel-dose rasterizer of one of the 32 slices
in the data path ASIC of a multibeam mask writer, and serves 8,192 beamlets. It takes the
trapezoids of one 32 x 32 pixel tile at a time from the fracture engine, rasterizes them into
an 8-bit dose plane, corrects the plane for blur, splits each dose over four exposure passes
around defective beamlets, and sends the pass frames to the serializer as 128-bit beats. The
block is flat, built in ASAP7 for a 1.0 GHz clock, and contains 57,061 standard cells
after synthesis (run r17) and nine SRAM macros. Data enters at the west edge and leaves at the east
edge. A 1.1 GHz grade of release 1.2 is specified in section 9.

Throughput is set by the read of the pass frames, which sends one beat of 16 pass-pixels
per cycle, or one tile every 256 cycles. Every other stage is built to keep up with that
rate as long as a tile needs at most 256 rasterizer cycles (section 2.3). This is the
workload condition.

The units are listed below in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 14 28 44 14

   * - Unit
     - Module
     - Function
     - Rate
   * - Figure input
     - ``pdr_fig_in``
     - Pin registers and a two-record skid register on the figure link, tile framing, record
       checks
     - 1 record per cycle
   * - Figure buffer
     - ``pdr_fig_buf``
     - Two 256 x 64 SRAMs, one filled while the rasterizer reads the other
     - 1 write and 1 read per cycle
   * - Rasterizer
     - ``pdr_raster``, ``pdr_fig_setup``, ``pdr_span_walk``, ``pdr_raster_edge``,
       ``pdr_cov_lane``
     - Figure setup, row and word walk, exact coverage of the 8 pixels of one dose word
     - 1 word per cycle
   * - Accumulator
     - ``pdr_accum``
     - Read-modify-write of one 64-bit dose word per cycle with bypass, plane roles
     - 1 word per cycle
   * - Blur
     - ``pdr_blur``
     - Reads the finished plane, applies the blur correction, buffers rows, releases the plane
     - 1 plane word per cycle
   * - Splitter
     - ``pdr_split``
     - Fault-map lookup, division over the good passes, clamp and counters
     - 4 pixels per cycle
   * - Reorder
     - ``pdr_reorder``, ``pdr_reorder_transpose``
     - Transposes pixels into beats, writes and reads the pass frames, credits, output register
     - 1 beat per cycle
   * - Registers
     - ``pdr_regs``
     - Register port on ``reg_clk``, crossing to ``clk``, configuration, counters, fault-map
       access
     - 1 access per handshake

The parameter ``LANES`` sets the number of coverage lanes. One lane computes one pixel of an
8-pixel dose word, so eight lanes give one word per cycle, which is all the accumulator can
take. Lanes beyond 8 add no throughput, and with 6 or 7 lanes a word takes two cycles. The
lane count was settled at the first synthesis of the complete RTL (run r01), whose results
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - ``LANES``
     - Cells
     - Registers
     - Full-plane figure
   * - 8
     - 57,992
     - 10,349
     - 170 rasterizer cycles
   * - 6
     - 53,111
     - 10,057
     - 340 rasterizer cycles

Six lanes save 8.4% of the cells, but a full-plane figure alone would then break the
workload condition. ``LANES`` is therefore 8, and the measured cell count replaces the plan's
estimate of 48,000 in the outline (section 6.1).

SRAMs, clock gates and synchronizers are instantiated only through the project's wrappers
(``pdr_sram_256x64``, ``pdr_sram_256x32``, ``pdr_sram_256x128``, ``pdr_rf_1r1w``,
``pdr_clock_gate``, ``pdr_sync``, ``pdr_reset_sync`` and, in releases 1.6 and 1.7,
``pdr_core_reset_sync``). The ports, the figure record, the
link format, the register map and the timing at the pins are specified in the *Glencoe-PDR
Slice Interface*.

2 Dose arithmetic
=================

2.1 Coordinates
---------------

The dose plane is 34 x 34 pixels, which is the 32 x 32 pixel core with a one-pixel apron on
every side, so that no tile needs its neighbours. Coordinates are in 1/16 pixel from the
lower-left corner of the apron and run from 0 to 544 in each axis. Plane pixel (px, py), with
px and py from 0 to 33, is the square [16 px, 16 px + 16] x [16 py, 16 py + 16]. Core pixel
(x, y), with x and y from 0 to 31, is plane pixel (x + 1, y + 1). Only core pixels are sent
out. The apron pixels serve the blur of the edge pixels.

2.2 Coverage
------------

A valid record describes a trapezoid with horizontal top and bottom edges and the corners
(xlb, yb), (xrb, yb), (xrt, yt) and (xlt, yt). For each plane pixel, A is the exact area of
the trapezoid inside the pixel square in units of (1/16 pixel)\ :sup:`2`, which is 1/256 of a
pixel. The coverage is

    cov = min(255, floor(A + 1/2))

so a tie rounds up and a fully covered pixel (A = 256) is held at 255. Coverage must be exact
for every legal record. A figure of zero width at one end (a triangle) is legal, and so is a
figure of zero width at both ends, which covers nothing.

2.3 Rasterizer order and cycles
-------------------------------

Figures are rasterized in record order. For one figure, the edges are
xl(y) = xlb + (xlt - xlb)(y - yb) / (yt - yb) and xr(y) likewise, as exact rationals. The
rows ry run from floor(yb / 16) up to ceil(yt / 16) - 1, bottom to top. Row ry covers the slab
from ya = max(yb, 16 ry) to yz = min(yt, 16 ry + 16), and in that slab

- xl_min = min(xl(ya), xl(yz)) and xr_max = max(xr(ya), xr(yz)),
- px0 = min(33, floor(xl_min / 16)) and px1 = max(px0, ceil(xr_max / 16) - 1).

The row visits the words floor(px0 / 8) up to floor(px1 / 8), left to right. Each visited word
is one update, which carries the coverage of all eight pixels of the word. Pixels of zero
area and the nonexistent pixels 34 to 39 of word 4 carry 0.

A tile's figure is its number of updates, the sum of the words visited by its valid figures.
An update takes one rasterizer cycle with ``LANES`` of 8 or more and two with 6 or 7 lanes, so
with 6 or 7 lanes the budget of 256 cycles per tile (section 3.4) is 128 updates. A figure that
covers the whole plane costs 34 rows of 5 words, or 170 updates, and a figure that stays within
one word of one row costs one update.

2.4 Accumulation
----------------

Each plane starts every tile at zero. For every update and every pixel of its word the
accumulator computes

    dose = min(255, dose + cov)

Coverage is never negative, so the result does not depend on the order of the figures.

2.5 Blur correction
-------------------

For core pixel (x, y), let d = D(x + 1, y + 1), n = D(x + 1, y + 2), s = D(x + 1, y),
e = D(x + 2, y + 1) and w = D(x, y + 1), where D is the accumulated dose of the plane. The
blurred dose is

    b = min(255, max(0, d + ((g (4d - n - s - e - w) + 32) >>> 6)))

where ``>>>`` is an arithmetic shift (floor) and g is the 6-bit gain (``GAIN[5:0]``, 0 to 63).
The gain of a tile is the value of ``GAIN`` when the tile's record 0 is accepted at the figure
link. It travels with the tile through the figure buffer, the rasterizer and the dose plane to
the blur, so every pixel of a tile is blurred with the same value, and a write made while
earlier tiles are still in the block does not reach them.

2.6 Split over the passes
-------------------------

The k-th tile after a core reset (k = 0, 1, 2 and so on) has the tile parity k mod 2. The
beamlet that exposes core pixel (x, y) in pass p is numbered {parity, y[4:0], x[4:0], p[1:0]},
which gives 13 bits for the slice's 8,192 beamlets. The fault map holds one bit per beamlet,
with 1 for a defective beamlet. Its word address is beamlet[12:5] = {parity, y[4:0], x[4:3]}
and its bit is beamlet[4:0] = {x[2:0], p[1:0]}, so one word serves eight pixels of a row in
all four passes.

For a pixel with blurred dose b and n good passes, the pass values are as follows.

- With n = 0 all four passes get 0, and the pixel is counted in ``LOST`` when b is not 0.
- With n of 1 to 4, let q = floor(b / n) and r = b mod n. The first r good passes in pass order
  get q + 1, the other good passes get q, and the defective passes get 0.
- A pass value above 127 is sent as 127 and counted in ``CLAMPED``.

Only a pixel with one good pass and a dose of 128 or more, or with two good passes and a dose
of 255, has a value above 127, and it has exactly one. ``CLAMPED`` therefore also counts the
pixels with a clamped pass.

The pass values leave in stripe order, which is given with the beat format in the
*Glencoe-PDR Slice Interface*, section 3.

3 Pipeline and throughput
=========================

3.1 Figure input and figure buffer
----------------------------------

``fig_valid`` and ``fig_data`` enter registers next to the pins, and ``fig_ready`` comes from a
register. After ``fig_ready`` falls one more record can still be accepted and another already
sits in the pin register, so the input holds a skid register of two records (*Glencoe-PDR Slice
Interface*, section 2.1). The figure input numbers the records of each tile, applies the record
checks and writes only the valid figures into the figure buffer. A tile of at most 256 stored
figures fits one 256 x 64 buffer, and one buffer is filled while the rasterizer reads the
other. A tile of 256 records takes 256 cycles to arrive, which matches the tile period.

A buffer is marked full one cycle after the write of its last record is issued, so that the
rasterizer never reads a word that the macro is still writing. The rasterizer pulses
``tile_done`` in the cycle in which it issues the read of the tile's last record, and the
buffer takes the next tile's first write in that cycle.

The figure input samples ``GAIN`` in the cycle after a tile's record 0 is accepted, and each
record in the skid register keeps its tile's value. Each figure buffer holds the gain of its
tile beside the record count. Because the rasterizer reads ahead across tile boundaries, it
keeps the gains in an eight-entry queue from the read of each tile's record 0 to the tile's
``tile_start``. A tile holds at least one entry of the record FIFO or the setup stages until
one cycle before its ``tile_start``, so at most eight gains wait at once. Each dose plane then
holds the gain of its tile for the blur, which takes it with the tile's first word.

3.2 Rasterizer
--------------

The setup stage computes each figure's height h, edge widths and common denominator
D = 2 h w\ :sub:`l` w\ :sub:`r` once, in three pipelined stages that accept one figure per
cycle. Each edge crossing is held as the exact integer h x, which is an integer at every
integer y. The walker steps it by 16 dx from row to row, and finds the row's words by
comparing the crossings with the word boundaries 128 j h (j = 1 to 4), so no division is
needed. The left edge has reached word j when its crossing is at 128 j or beyond, and the
right edge when its crossing is beyond 128 j, which gives the word range of section 2.3.

Each lane forms the area of its pixel times D as an integer from the edge terms of the word,
adds D / 2, and divides by D in a restoring division that yields two quotient bits per stage.
A quotient of 256 is held at 255.

The record reads run ahead of the walk as far as a four-entry record FIFO and the three setup
stages can hold, so ``tile_done`` comes with the tile's last record read and a figure that
touches one word costs one cycle. The latencies of the rasterizer are listed below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Interval
     - Cycles
   * - Record read to the figure's first update
     - 16
   * - ``tile_start`` to the tile's first update
     - 10
   * - Least distance between two ``tile_start`` pulses
     - 2

The rasterizer issues one update per cycle, with no gap inside a tile. There is also no gap
between tiles when the next tile is complete in the figure buffer and its plane is free,
except after a tile of at most one update, because ``tile_start`` never comes in two
consecutive cycles. The rasterizer claims the next plane with ``tile_start`` while
``plane_ready`` is high, and the planes are used strictly in turn. ``upd_last`` marks the last
update of a tile. A tile without figures still sends ``upd_last`` (with ``upd_valid`` low), so
it produces a whole output tile of zero doses.

3.3 Accumulate pipeline
-----------------------

Each plane consists of two 128 x 64 register files split by word-address bit 7. The word
address of plane pixel (px, py) is a = 5 py + floor(px / 8), so a tile uses words 0 to 169.
Pixel px sits in byte px mod 8 of the word. The macro pins are registered on both ports. An
update that reaches the accumulator in cycle 0 passes the stages listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Stage
     - Cycle
     - Work
   * - Pins
     - 0
     - The read enable and address are registered at the macro pins.
   * - A0
     - 1
     - The macro reads. The update is compared, by plane and word address, with the four
       updates ahead of it, and a bypass select is registered. The word is marked as written.
   * - A1
     - 2
     - The read-data register ``rd_q`` takes the macro word, forced to zero when the word was
       not marked, or the result of the update at distance 2, 3 or 4.
   * - A2
     - 3
     - The accumulate register ``acc_q`` takes ``rd_q``, or its own value for distance 1, plus
       the eight coverages with saturation.
   * - A3
     - 4
     - The write data and enable are registered at the macro pins.
   * - Write
     - 5
     - The macro writes.

The write depth, from the cycle in which the macro reads to the cycle in which it writes the
result, is 4 cycles, within the limit of 5. Two updates of the same word that are k cycles
apart are at distance k. The bypass serves every distance from 1 to 4. Below the write depth
the read of the later update comes before the write of the earlier one, and at the write depth
the two meet in one cycle, where the macro returns X. From distance 5 on the macro returns the
written word. The compare includes the plane bit, because updates of both planes are in flight
at a tile boundary.

Each plane has a map of 256 written-word bits, which is cleared when the plane starts a tile.
A word that is not marked reads as zero. The planes therefore need no clearing pass and no
sweep after reset. A word is marked when its read issues, which is safe because every later
read within the write depth takes the bypass.

The path from ``acc_q`` through the distance-1 select and the adders back to ``acc_q`` is a
one-cycle loop. The other distances are settled a cycle earlier, in A1, to keep the loop
short. The loop is reported as its own path group, ``accum_loop``, which holds every path that
ends at the 64 data inputs of ``acc_q``. The scan inputs of ``acc_q`` are not in it, because
the chains carry no data in ``func`` mode. The group must show positive slack at the slow
corner with OCV. Its logic is placed in the channel between the four plane macros (section
6.4). The registers that start the group's paths are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Bits
     - Path to ``acc_q``
   * - ``acc_q``
     - 64
     - Previous sum, through the distance-1 select and the adder of its pixel
   * - ``rd_q``
     - 64
     - Read or bypassed word, through the same select and adder
   * - ``stage2_from_loop``
     - 1
     - Distance-1 select, fanned out to all 64 bits
   * - ``stage2_cov``
     - 64
     - The eight coverages, into the saturating adders

The blur reads a finished plane through the same read-pin registers. Its read data arrives 3
cycles after the read request, masked by the written-word map in the same way. The plane is
marked full in the cycle of its last write, and the blur issues its first read in that cycle,
so the macro reads the first word in the cycle after the last write.

3.4 Budget per tile
-------------------

With one beat per cycle each tile has 256 cycles in every stage. The work of each stage
within that period is listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Stage
     - Work per tile
     - Cycles available
   * - Figure input
     - Up to 256 records
     - 256
   * - Rasterizer
     - Rasterizer cycles (section 2.3)
     - 256 (workload condition)
   * - Accumulator drain
     - 5 cycles from the last update to its write
     - Overlaps the next tile
   * - Blur
     - 170 plane reads
     - Plane released within 240 cycles of its last write (section 3.5)
   * - Splitter
     - 1,024 pixels at 4 per cycle
     - 256, no slack
   * - Reorder write and read
     - 256 beats each
     - 256, no slack
   * - Link
     - 256 beats
     - 256 for a credit return of up to 8 cycles (section 3.6)

Because the splitter and the reorder stage have no slack, each stage must hand over between
tiles without losing a cycle.

3.5 Plane release and the blur buffer
-------------------------------------

The planes alternate, so the plane of tile n is used again by tile n + 2. With back-to-back
tiles of 256 rasterizer cycles, the first update of tile n + 2 is due 257 cycles after the last
update of tile n, which is 252 cycles after its last write (section 3.3). After the blur
releases a plane, ``plane_ready`` rises in the next cycle, ``tile_start`` follows one cycle
later, and the tile's first update comes 10 cycles after ``tile_start`` (section 3.2). The
plane must therefore be released within 252 - 12 = 240 cycles of its last write.

The blur reads faster than the splitter takes pixels. The splitter takes its first pixels of
the tile L cycles after the plane's last write and then one row of 32 pixels every 8 cycles.
The buffer between the blur and the splitter holds R rows, as 4 R entries of 8 pixels. A read
that produces an entry reserves it when the read is issued, and the last plane word can be read
only when fewer than 4 R entries are reserved. If b entries of the previous tile are still held
when the blur starts, the release comes at

    release = max(L, 2 b) + 255 - 8 R

cycles after the last write. The plan's estimate, L + 256 - 8 R, is one cycle later, because
the last word reserves its buffer entry when it is read. With b small, the budget requires
R >= (L + 15) / 8. The figures of the RTL are listed below.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Figure
     - Plan
     - RTL
   * - L, last plane write to the first pixels taken by the splitter (cycles)
     - 20
     - 18
   * - R, rows held between blur and splitter (``ROWS`` of ``pdr_blur``)
     - 5
     - 5
   * - Buffer, in 64-bit entries of 8 pixels
     - 20
     - 20
   * - b, entries of the previous tile held in steady traffic
     -
     - 9
   * - Release after the last write (cycles)
     - 236
     - 233

In the workload run every tile releases its plane 233 cycles after its last write, which
leaves 7 cycles of margin on the 240. A backlog b of up to 4 R - 8 = 12 entries keeps the
release within 240 cycles. The blur checks the 240-cycle budget with an assertion for every
tile that starts with at most 12 entries held and during which the splitter is ready in every
cycle.

3.6 Reorder and credit loop
---------------------------

The transposer collects 16 pixels in four passes and forms four 128-bit beats, which are
written into a pass frame at address j = 64 p + 2 y + h, the beat's own index in stripe order.
There are two frames of 256 x 128. The pass frames have a single port, so one frame is written
while the other is read, and each takes exactly 256 cycles per tile. A frame is read only when
it is complete, in the order j = 0 to 255, and either hand-over costs no cycle. A tile's first
beat reaches the pins 12 cycles after the splitter takes the tile's last pixels, when credits
are available.

A beat costs a credit when its frame read is issued, and a read is issued only while the
credit counter is above zero. The credit comes back around the loop listed below, where the
read is issued in cycle 0 and t is the return time at the pins.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Event
   * - 0
     - The read is issued and the credit is spent.
   * - 1
     - The macro reads.
   * - 2
     - The output register holds the beat, and ``link_valid`` is high at the pins.
   * - 2 + t
     - The serializer raises ``link_credit``.
   * - 3 + t
     - The entry register ``credit_q`` holds the credit.
   * - 4 + t
     - The counter holds the returned credit, and a read can be issued with it.

The loop is therefore t + 4 cycles, and C credits sustain min(1, C / (t + 4)) beats per
cycle. The serializer's receive buffer has 12 entries and returns a credit at most 8 cycles
after its beat, so the counter starts at 12 and one beat per cycle holds for every return
time up to 8 cycles. A return time of 9 cycles gives 12 beats in 13 cycles (0.923). The
counter rules are given in the *Glencoe-PDR Slice Interface*, section 3.3.

The beat leaves the macro into the output register, which drives ``link_data`` and
``link_valid`` with nothing after it. ``link_data`` is loaded only together with ``link_valid``,
so a beat read just before a core reset does not reach the pins. ``credit_q`` has no reset and
no logic before it, to keep the 350 ps input budget free.

3.7 Rasterizer load
-------------------

From release 1.2 the register block measures the rasterizer's load, so that software can see
how close the tiles come to the 256 cycles of section 3.4. The measure is the read-only
register ``RASTER_PEAK`` (*Glencoe-PDR Slice Interface*, section 4.2), the largest figure
(section 2.3) of any tile whose rasterization ended since the last core reset or ``CLEAR``. The
largest possible tile, 256 figures of 170 updates, has 43,520 updates, so the tile's count and
the peak are 16 bits wide and never overflow.

The count is taken from the rasterizer's last update-control registers, ``stage_update[10]``
and ``stage_last[10]``, whose outputs are ``upd_valid`` and ``upd_last``. Each of the two nets
gains one flop input and nothing else, so no path of the accumulate loop or the lanes changes.
The registers behind them are listed below, with the edges at which they take a tile whose
last update, or whose end mark alone for a tile without a valid figure, leaves the rasterizer
at edge t.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Register
     - Edge
     - Contents
   * - ``u_regs.peak_update_q``, ``u_regs.peak_last_q``
     - t + 1
     - Copies of ``upd_valid`` and ``upd_last``, with no reset. The rasterizer's own
       registers are low from the second edge of a core reset on, so the copies are low too
       when it ends.
   * - ``u_regs.tile_cycles_q[15:0]``
     - t + 2
     - The updates of the tile so far. It counts one for each ``peak_update_q``. When
       ``peak_last_q`` is high it returns to 0 instead, because that cycle's update is the
       tile's last and goes into the figure.
   * - ``u_regs.raster_peak_q[15:0]``
     - t + 2
     - The peak. When ``peak_last_q`` is high it takes the larger of its value and the tile's
       figure, ``tile_cycles_q`` + ``peak_update_q``.

The figure is thus taken at edge t + 2, long before the tile's first beat leaves, because the
accumulator drain, the blur and the splitter lie between (section 3.4). A tile without a valid
figure sends its end mark with ``upd_valid`` low (section 3.2) and has a figure of 0, which
leaves the peak unchanged. The core reset clears ``tile_cycles_q`` and ``raster_peak_q``, so a
tile that it interrupts is lost with its cycles. ``CLEAR`` clears ``raster_peak_q`` at the edge
that ends its access cycle, the clearing edge, and leaves ``tile_cycles_q`` alone, so a tile
that is being rasterized when the clear comes is counted with all its cycles when it ends.
When ``peak_last_q`` is high in the cycle that ends at the clearing edge, the peak takes that
tile's figure, not 0. No port shows the clearing cycle, so the interface leaves the tiles near a
clear order free. A read copies ``raster_peak_q`` into the read register ``read_word_q`` in one
``clk`` cycle, together with every other bit, so it never returns a mix of two values.

``tile_cycles_q`` and ``raster_peak_q`` are clocked through their own gate,
``u_regs.u_peak_gate``, whose enable is ``rst``, ``peak_update_q``, ``peak_last_q`` or the
clearing cycle. The two copies take every edge.

The figure's edge t + 2 lies after the tile's last record is accepted, because the rasterizer
starts a tile only when the tile is complete in the figure buffer, and before the tile's first
beat. This is the window that the interface gives.

4 Clocks, resets, modes and test
================================

4.1 Clocks
----------

The block has two clocks, which are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - Every unit, and the core side of the register block
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - The register-port side of the register block

The two clocks are asynchronous to each other in both modes. The only crossing is the
register-port handshake. The write flag, address and write data are captured into ``reg_clk``
registers when the request is first seen, and they stay steady until the access is done. The
request level enters ``clk`` through ``pdr_sync``, a plain two-flop synchronizer, and the core
side reads the captured fields under its synchronized request. A fault-map access copies them
into ``clk`` registers first, so that a register-port reset cannot change them while the access
waits for the fault-map port. The core side raises its acknowledge level, which returns to
``reg_clk`` through a second ``pdr_sync``, and ``reg_rdata`` is loaded from the core side's read
register when the synchronized acknowledge is first seen.

4.2 Resets
----------

``rst_n`` resets the core domain and ``reg_rst_n`` resets the register-port domain. Each is
asserted asynchronously outside the block and passes through a synchronizer of its own, whose
flops sample the pin on every edge of their clock, so the reset is asserted and released in
step with the clock. The register-port reset passes through ``pdr_reset_sync``, whose second
flop drives it. The core reset passes through ``pdr_core_reset_sync``, whose third flop drives
the core's reset, while its second, one edge ahead, clears the port registers ``fig_ready`` and
``link_valid``. ``fig_ready`` therefore falls one edge before the figure input is reset, and the figure input still runs
normally at the last edge at which ``fig_ready`` is high, so no record is accepted at an edge at
which the figure input is in reset. Releases 1.0 to 1.5 reset the core through a second
``pdr_reset_sync`` and clear ``fig_ready`` with the rest of the core, and accept a record
offered at the first reset edge while the figure input is in reset. The timing at the ports is
given in the *Glencoe-PDR Slice Interface*, section 5. With ``test_mode`` high the pins drive
both resets directly, so that scan capture controls them.

Registers use synchronous reset, because the kit's scan flops have none. Only control state
is reset (valid bits, counters, state machines, pointers, the credit counter, the tile
parity, the written-word maps and the configuration). Datapath registers carry no reset. Every
clock-gate enable is ORed with the synchronized reset of its domain, so every gated register
sees clock edges while its reset is asserted.

A core reset alone has the effects listed below.

- The pipelines, the figure buffers' tile state and both written-word maps are cleared, and
  every tile in flight is lost.
- The credit counter returns to 12 and the tile parity to 0.
- ``GAIN``, the six counters and ``RASTER_PEAK`` return to zero, and the rasterizer's load
  count of the tile in progress is lost.
- The fault map keeps its contents, because it is an SRAM without reset.
- No record is accepted and no beat is sent while the reset lasts, and returned credits are
  ignored.
- The core side's acknowledge level falls only after its synchronized request has fallen, so
  the core reset never cuts a register handshake short. An access that the core side has not
  yet performed waits until the reset ends.

Records carry no first-of-tile mark, so the first record accepted after a core reset is taken
as record 0 of a new tile. The fracture engine's sending side must therefore be reset by the
same ``rst_n`` and restart at record 0 of a tile. If it went on with the rest of an interrupted
tile, that rest would be exposed as a whole tile with its first figures missing, and no counter
would show it.

A register-port reset alone clears the ``reg_clk`` side (``reg_ack``, ``reg_rdata`` and the
captured request). The core keeps working and tiles keep flowing. The outcome of a register
access that meets either reset, and what the serializer must do at a core reset, are given in
the *Glencoe-PDR Slice Interface*, sections 4.4 and 6.

4.3 Modes
---------

The block has the two modes listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation, ``clk`` at 1.0 GHz and ``reg_clk`` at 100 MHz
   * - ``shift``
     - 1
     - 1
     - Scan shift, both clocks at 100 MHz

4.4 Clock gating
----------------

Each clock gate is a ``pdr_clock_gate`` around the kit's ``ICGx1_ASAP7_75t_L``, and its test
enable is ``test_mode``. Its enable is the load condition of the registers behind it: the valid
of the data that a pipeline stage takes, or the condition of the register's own ``if``. The
enable also holds the unit's ``rst`` (``reg_rst`` on ``reg_clk``), so that every gated clock is
known from the second edge of its clock's reset on. The two figure-input gates of the pin data
and the second skid entry are the exception: their enables follow ``fig_valid`` and the link's
pin registers, which are low in reset. The registers keep their own load condition behind the gate,
so that they take only their own data while ``test_mode`` holds every gate open. Release 1.0 had 12 gates, which
clocked 5,022 of the 10,445 flops. Release 1.1 adds 48, for 60 in all at ``LANES`` = 8, which
clock all but 143 flops, and release 1.2 adds ``u_regs.u_peak_gate`` for 61. The gates are listed below by group.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Gate
     - Count
     - Registers behind it, and enable
   * - Lanes (``u_raster.g_lane[k].u_gate``)
     - 8
     - The coverage registers of lane k. All lane gates share one enable, which is high while
       any word is in the rasterizer's update pipeline.
   * - Blur (``u_blur.u_clock_gate``)
     - 1
     - The blur's read counters, line history, arithmetic and output buffer
   * - Splitter and transposer (``u_split.u_clock_gate``)
     - 1
     - The splitter and the transposer of the reorder stage, which runs on the same gated clock
   * - Reorder read side (``u_reorder.u_read_clock_gate``)
     - 1
     - The pass-frame read side, the credit counter and the output register
   * - Register block (``u_regs.u_clock_gate``)
     - 1
     - The configuration, the counters, the read register and the fault-map request fields
   * - Word pipeline (``u_raster.g_stage[s].u_stage_gate``, s = 2 to 10, and
       ``u_raster.g_right_stage[s].u_stage_gate``, s = 3 to 5)
     - 12
     - Stage s of the update pipeline, with both edge units' area terms, the denominators,
       triples, slabs, full values, addresses and planes. The enable is a word entering stage
       s. Stages 3 to 5 have a second gate for the right edge unit, so that no gate clocks
       more than about 340 flops.
   * - Walk (``u_raster.u_walk.u_word_gate``, ``u_figure_gate``)
     - 2
     - The word registers, on a valid walk step, and the figure registers, on a figure taken
       or a row step
   * - Figure setup (``u_raster.u_setup.u_s1_gate``, ``u_s2_gate``, ``u_s3_gate``)
     - 3
     - Each setup stage, on a figure entering it
   * - Record queue (``u_raster.g_fifo[i].u_entry_gate``, ``u_gain_gate``, ``u_fetch_gate``)
     - 6
     - Each of the four record entries on a write to it, the gain queue on record 0 of a tile,
       and the fetch counters on a record read
   * - Accumulator map (``u_accum.g_written[q].u_map_gate``)
     - 8
     - One quarter of a plane's written-word map, on a clear of the plane or a mark in the
       quarter
   * - Accumulator pipeline (``u_accum.u_update_gate``, ``u_stage0_gate`` to ``u_stage3_gate``,
       ``u_write_gate``)
     - 6
     - Each stage of the accumulate pipeline, ``acc_q`` among them, on the valid of the update
       that it takes
   * - Accumulator reads and gains (``u_accum.u_read_port_gate``, ``u_blur_data_gate``,
       ``u_gain_gate``)
     - 3
     - The read addresses on any read issue, the blur's read data on its valid, and the plane
       gains on a tile start
   * - Figure input (``u_fig_in.u_pin_gate``, ``u_record_gate``, ``u_index_gate``,
       ``u_second_gate``)
     - 4
     - The pin data on a record offered, the skid entries and the tile gain on a record
       arriving or moving, and the record index on a record at the head
   * - Figure buffer (``u_fig_buf.u_write_gate``)
     - 1
     - The write side, on a record offered
   * - Register block (``u_regs.u_held_gate``, ``u_answer_gate``, ``u_event_gate``)
     - 3
     - On ``reg_clk``, the held request fields on a request and the read data on an
       acknowledge. On ``clk``, the event registers on an event.
   * - Rasterizer load (``u_regs.u_peak_gate``), from release 1.2
     - 1
     - The tile's update count and the peak, on an update, a tile's end, a clear or the reset
       (section 3.7)

The flops that still take every edge are the valid bits, pointers, counters, handshake levels,
pin registers, one-cycle event pulses and synchronizers, each needed at every edge, and banks
of one to three flops. The list of every bank with its enable and its duty at both operating
points (section 6.6) is printed by ``make enable-duty``.

4.5 Scan
--------

Scan is full. The flops are swapped for scan flops after the floorplan, and the chains are
stitched by location after the first global placement. Once the clock tree stands, each chain
keeps its flops and both ends and is ordered again by the tree's leaf buffers, so that it passes
each leaf's flops in one run. Neighbouring leaves go in order of falling clock arrival at the
fast corner, so that a hop between them is captured no later than it is launched. A hop within
a leaf almost never needs a hold cell, and the order cut the hops between leaves from 5,712 to
611 (run r17). The ``clk`` domain has eight chains,
from ``scan_in[7:0]`` to ``scan_out[7:0]``, whose lengths differ by at most 5%. The ``reg_clk``
domain has one chain, from ``scan_in[8]`` to ``scan_out[8]``. No chain ends on the first stage of
a synchronizer. ``scan_en`` is driven through a buffer tree. The ``clk`` chains hold 1,294 to
1,295 flops each and the ``reg_clk`` chain 86 (run r17). Release 1.2's ECO stitches its 34
flops between neighbours of the nearest chains, and the ``clk`` chains then hold 1,295 to
1,323 flops (run r19).

The kit's scan flop has only an inverted output, so a value is inverted once for every flop
it passes on a chain. In the RTL the scan ports are declared, ``scan_out`` is tied low, and
``scan_in`` and ``scan_en`` are unused.

5 Memories
==========

The nine macros are the kit's and are listed below. Every macro has its pins on the left edge
on M4 and obstructs M1 to M4.

.. list-table::
   :header-rows: 1
   :widths: 14 20 18 6 14 14 14

   * - Role
     - Macro
     - Wrapper
     - Count
     - Ports
     - Size (um)
     - Inputs each
   * - Figure buffer
     - ``fakeram_256x64``
     - ``pdr_sram_256x64``
     - 2
     - 1RW
     - 16.72 x 42.0
     - 74
   * - Dose plane
     - ``fakeregfile_128x64``
     - ``pdr_rf_1r1w``
     - 4
     - 1R1W, bit mask
     - 8.36 x 33.6
     - 144
   * - Fault map
     - ``fakeram7_256x32``
     - ``pdr_sram_256x32``
     - 1
     - 1RW
     - 8.36 x 42.0
     - 42
   * - Pass frame
     - ``fakeram_256x128``
     - ``pdr_sram_256x128``
     - 2
     - 1RW
     - 16.72 x 84.0
     - 138

The macros take 5,688.1 um\ :sup:`2` by their outlines and have 1,042 signal inputs besides
their clocks. Their Liberty is typical only, with a clock-to-output delay of 218 ps and a setup
and hold time of 50 ps at every input, and the same view serves both corners with a 10% derate.
Timing figures that rest on it are estimates.

The project writes its own model of each macro, because the kit ships no usable model of
``fakeregfile_128x64``. In every model read data appears in the cycle after the read and holds
until the next clock edge of the macro. After a cycle without a read it is unknown (X). A
write of a single-port macro also makes its read data X, and a read and a write of the same
word of the register file in one cycle return X. Read data is therefore registered in the
cycle right after the read, and no design path may rely on the order of a read and a write
of one word.

6 Floorplan
===========

6.1 Outline
-----------

The core is sized from the synthesized standard cells, the taps and the macros at 54%
starting utilization, as a rectangle of 1.4:1. The standard-cell area is measured on the
synthesis of the frozen RTL in run r03, which reports 58,115 cells and 13,955.9
um\ :sup:`2`, including 5,572.6 um\ :sup:`2` of macro area from the Liberty. The taps are not
yet placed when the outline is set, so their number is estimated from the rows and the tap
distance of 25 um, and the outline is solved again until the estimate settles. The derivation
is listed below.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Area (um\ :sup:`2`)
   * - Standard cells after synthesis
     - 8,383.3
   * - Taps, about 4,900 at 0.029 um\ :sup:`2` (estimate)
     - 143.3
   * - Macros, by their outlines
     - 5,688.1
   * - Sum
     - 14,214.7
   * - Core at 54% utilization
     - 26,324
   * - Core at 1.4:1
     - 191.97 x 137.12 um

The sides are rounded up to the macro grid of 0.432 x 2.16 um (section 6.4), which gives 512
rows of 0.27 um, and a margin of 2.16 um on every side holds the pins. The result is the
outline of section 6.2. The synthesis of run r01, with 8,377.3 um\ :sup:`2` of standard
cells, gives the same outline. Since the freeze the floorplan still derives and reports the
outline but builds the frozen one, and the floorplan check holds the starting utilization
within one point of 54%.

6.2 RTL freeze
--------------

The RTL is frozen with the outline listed below. It is derived in section 6.1 from the
measured area of the synthesized RTL at 54% starting utilization.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um\ :sup:`2`)
   * - Die
     - 196.560
     - 142.560
     - 28,022
   * - Core
     - 192.240
     - 138.240
     - 26,575

The core is 1.39:1 after rounding. The outline does not change after the freeze. From then on
a change of the RTL needs a reason from a report, a review finding or a failing test, and
that reason is given with the change.

6.3 Growth after synthesis
--------------------------

The placed design grows beyond the synthesized cells, and that growth must fit in the
remaining 46% of the core. It was measured at each stage of run r03, as listed below. The
cell counts include the 3,987 taps and leave out the fillers, and the utilization counts the
cells and the macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage
     - Cells
     - Cell area (um\ :sup:`2`)
     - Utilization
   * - Synthesis, with the taps as placed
     - 62,102
     - 8,499.6
     - 53.39%
   * - Placement
     - 65,224
     - 9,533.8
     - 57.28%
   * - Clock trees and hold repair
     - 66,053
     - 9,639.8
     - 57.68%
   * - Routing and ECO
     - 66,077
     - 9,660.4
     - 57.75%

Of the 1,034.2 um\ :sup:`2` added at placement, 755.4 um\ :sup:`2` is the swap of the 10,348
flops to scan flops at 0.073 um\ :sup:`2` each. The rest is port buffers, the scan-enable tree
and timing repair. The clock-tree stage adds 316 clock buffers, nine SRAM clock drivers and
855 hold cells (section 6.5), while its setup repair removes buffers, for 106.0
um\ :sup:`2` in all. The growth up to the ECO is 1,160.8 um\ :sup:`2`. The estimate before
layout was 1,673 um\ :sup:`2`, because it allowed for about 4,700 hold cells.

6.4 Arrangement
---------------

The floorplan follows the data flow from west to east. The macros are placed by script from
queries on their master names, on a grid of 0.432 x 2.16 um that keeps their pins on the M4
and M5 tracks. A macro whose pins face west stands half an M5 pitch (0.024 um) east of the
grid, so that its pins lie between M5 tracks. On the grid the router dropped a via onto each
pin of the east planes, and the via's M4 landing ran into the end-of-line keep-out of the
supply stripe 24 nm behind the pin. Off the grid it reaches the pins along M4. The places of
the macros are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Macros
     - Place
     - Pins face
   * - Figure buffers
     - West edge, one above the other, around a 12.0 um gap at mid-height (10.8 um rounded out
       to the grid) that takes the ``fig_`` pins and the input registers
     - East (mirrored)
   * - Dose planes
     - Centre, two stacked 5.28 um apart (2.16 um rounded up to the grid) on each side of the
       accumulator channel
     - The channel (west pair mirrored)
   * - Fault map
     - North edge, upright, between the keep-out of the east pair of planes and the pass frames
     - West, toward the splitter
   * - Pass frames
     - Side by side near the east edge, centred on its middle, at least 6.48 um from it
     - West

The rasterizer fills the west half, with setup and walker next to the figure buffers and the
lanes toward the centre. The blur, splitter and transposer lie between the planes and the pass
frames. The register block lies under the ``reg_`` pins on the north edge. The places of the
pins are listed in the *Glencoe-PDR Slice Interface*, section 6.

The fault map stands upright because its M4 pins, turned to face south, had no access point
for the router. The two pass frames cannot stand one above the other, because together they
are 168 um tall and the core 138 um. They stand side by side, and the strip between them and
the east edge holds the output register, the entry register of ``link_credit`` and the link
buffers. Both registers are then within a few um of the ``link_`` pins. Read data from the
frames crosses the east frame on M5 to M7.

Each macro keeps a keep-out on its pin side wide enough for one M5 escape track per signal
pin, shared over M5 and M7, so the pins fan out before the first placed cell. The other sides
keep 1.08 um. The keep-outs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Macro
     - Signal pins
     - Pin-side keep-out, pins x 0.048 um / 2 on the grid (um)
   * - ``fakeram_256x64``
     - 139
     - 3.456
   * - ``fakeregfile_128x64``
     - 210
     - 5.184
   * - ``fakeram7_256x32``
     - 75
     - 2.160
   * - ``fakeram_256x128``
     - 267
     - 6.480

The channel between the plane macros is sized for the accumulator (about 700 um\ :sup:`2`,
estimate) and two hold cells of 0.0875 um\ :sup:`2` for each of the 576 plane inputs (1,152
cells, 100.8 um\ :sup:`2`). At 55% local density over the 69.36 um of two macros and a 2.16 um
gap the cells need 21.0 um. With the two pin-side keep-outs and rounding to the grid, the
channel is 31.536 um wide. Its placed density is given in section 6.5.

6.5 Clock trees and macro hold
------------------------------

Each clock has one tree of LVT buffers, with a ``BUFx16f`` at the root, ``BUFx12f`` on the
branches and ``BUFx8`` where a leaf needs less, and trunks on M5 to M7. The ``clk`` tree
drives the registers of the core domain, directly or through the clock gates, and the
``reg_clk`` tree the registers of the register-port side. The skew among the ``clk`` registers
must be at most 50 ps at the slow corner, measured as the spread of the register clock-pin
arrivals taken midway between early and late. Skew at the fast corner and on ``reg_clk`` is
reported without a limit. Port budgets count from the mean clock arrival at the port
registers, so the insertion delay is reported but not limited.

Every macro input needs 50 ps of hold, which the typical-only view also gives at the fast
corner, plus 8 ps of hold uncertainty. A scan flop's clock-to-output delay at the fast corner
is about 30 ps, or 29 ps after the early derate, so with balanced clocks each of the 1,042
macro inputs misses hold by about 30 ps. Repaired with delay cells alone this takes 2 or 3
cells per input, 2,000 to 3,000 cells in all and 1,150 or more of them in the plane channel.

The macros' clock pins are therefore taken off the net before the tree is built. Each is then
fed by a driver of its own, from ``BUFx4f`` to ``BUFx16f``, placed at the pin and tapped from
the tree net within 50 um whose arrival lands nearest the target. The drivers are tapped
again after setup repair, because the repair moves the registers' mean. At the slow corner each
macro clock pin must lead the registers' mean arrival by 30 to 70 ps, with 50 ps as the aim.
Below 30 ps the macro inputs miss hold again, and beyond 70 ps the paths into the macros lose
the setup margin of section 7.2. The lead also shortens the macro read paths.

The trees as built in run r03 are listed below. Arrivals are taken after the tree, with wires
estimated from placement.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Figure
     - Value
   * - ``clk`` sinks
     - 10,262
   * - ``clk`` buffers
     - 313
   * - ``reg_clk`` buffers
     - 3
   * - ``clk`` register arrival at SS
     - 217.6 to 240.0 ps
   * - Mean ``clk`` register arrival at SS
     - 228.0 ps
   * - ``clk`` skew at SS
     - 22.4 ps
   * - Largest distance of a port register from the mean, SS and FF
     - 11.6 ps and 14.5 ps
   * - Lead of the SRAM clock pins on the registers' mean at SS
     - 41.8 to 58.2 ps

Hold was then repaired, and the fast corner was reported at the macro inputs. The results
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Figure
     - Value
   * - Macro inputs timed
     - 1,042
   * - Worst hold slack at a macro input
     - +14.2 ps
   * - Macro inputs failing hold
     - 0
   * - Hold cells, in all
     - 855
   * - Hold cells serving macro inputs
     - 27
   * - Hold cells serving scan inputs
     - 529
   * - Hold cells in the plane channel
     - 230
   * - Plane channel between the macro edges
     - 31.84 x 72.48 um
   * - Placed density in the plane channel
     - 36.3%

With the lead, the macro inputs need only a few dozen of the 2,000 to 3,000 hold cells that
balanced clocks would have taken, and the plane channel stays well below the 55% density it was
sized for.

6.6 Power grid and static drop
------------------------------

Power uses M8 and M9, above the signal layers (section 6.7). The cell rails on M1 and M2 are
joined by via stacks to straps on M9, 0.4 um wide, with one strap of each net every 2.7 um
over the whole core. At that pitch every piece of a row between macro keep-outs, down to the
5.4 um of the east strip, is crossed by both nets. Over the macros, straps on M8 at the same
pitch join the macros' M4 supply pins to the M9 straps. The block's supply pins are the M9
straps. The static drop is analysed at the typical corner (0.7 V) with the activity of the
workload run, and it must stay within 3% of the supply, or 21 mV, on each rail. The 3% is
measured from the block's own supply pins, and the chip's grid above them has its own share.
The power used for the budget is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16

   * - Load
     - Count
     - mW each
     - mW
   * - ``fakeram_256x128``
     - 2
     - 4.0
     - 8.0
   * - ``fakeram_256x64``
     - 2
     - 2.5
     - 5.0
   * - ``fakeregfile_128x64``
     - 4
     - 2.0
     - 8.0
   * - ``fakeram7_256x32``
     - 1
     - 1.0
     - 1.0
   * - Standard cells (estimate)
     -
     -
     - 30
   * - Total
     -
     -
     - 52

The total draws about 74 mA, or 2.8 uA per um\ :sup:`2` of core on average. The plane macros
draw 11 mA over their 1,124 um\ :sup:`2`, about 3.6 times the average, so the straps and via
stacks over the plane area carry the highest density and set the strap pitch.

Power is measured at two operating points of the workload run (``+test=workload +seed=1``,
section 8), each a window of whole core clock cycles. Both are found in the run itself by
``make power-windows``, which binds a monitor into the testbench. The testbench prints no time
for either window, so the configured bounds are held to the run by that check, which fails when
they no longer frame their point with at most two spare cycles. The points are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Point
     - Window
     - Bounds and how they are found
   * - Streaming
     - 32,036.5 to 34,596.5 ns, 2,560 cycles
     - The testbench's throughput window: the beats of the third to the twelfth tile of the
       run, one per cycle, from the clock edge before the edge that takes the first beat to
       the edge that takes the last. These bounds are the sign-off power window (``[power]``
       ``from_ns`` and ``to_ns``), so the sign-off power and static drop are those of this
       point.
   * - Configuration
     - 48.5 to 30,778.5 ns, 30,730 cycles
     - The fault-map loading: from the core clock edge that first sees a register request to
       the edge that first sees the request of the ``GAIN`` write that follows the 256 map
       words. The core clock runs, no record is offered and no tile is in the block.

Both points are measured from one run of the final netlist by ``make power-points``, with the
typical corner and extracted parasitics. The report splits each into the macros' views (the
clock-pin energy of the typical-only views), the macros' planning figures above, the flops, the
clock network, the other logic and the standard cells' leakage. The logic's power is the total
less both macro parts. The views charge every clock edge whatever the enables, and the
planning figures are fixed, so neither part follows the access rate.

6.7 Routing
-----------

Signals are routed on M2 to M7, and M1 is left to the cells. The clock trunks use M5 to M7.
Global routing holds back a quarter of the tracks on the vertical layers (M3, M5 and M7) and
15% on the horizontal layers (M2, M4 and M6) for pin access and vias. With a quarter held back
on every layer, the only edges that overflowed were horizontal ones south of the west planes
and of the pass frames, each by one track, while no vertical layer passed 26% use. Detailed
routing starts only from global routes without overflow. In run r03 the global routes have no
overflow, and the detailed routing and the ECO leave no router marker.

M6 is the only horizontal layer over the macros, where the via stacks of the macro grid take
part of its tracks, so it holds back 10%. With the clock gates of release 1.1, the wires of the
coverage lanes that cross the first dose-plane macro overflowed four M6 edges over it with 15%
held back, and global placement now aims at 58% density in place of 62%. West of that macro and
over it, the router still ends with one or two edges a track over the reserve, whose tracks
are free, and stops there. Detailed routing therefore starts from global routes with at most
four edges over the reserve, each listed in the congestion report, and must then leave no
marker.

6.8 Functional ECO of release 1.2
----------------------------------

Release 1.2 adds the rasterizer load of section 3.7 as a functional ECO on release 1.1's final
routed database, and leaves release 1.1 as it was. Release 1.1's RTL, model, testbench and flow
are not edited, and ``make`` still rebuilds its database with the same synthesized netlist. The
change to the RTL, the model and the testbench is kept as patches in ``eco/``, which ``make``
applies to a copy under ``build/eco1``. The ECO then runs in the steps listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Work
   * - Synthesis
     - The patched copy is synthesized with release 1.1's script and settings.
   * - Netlist patch
     - The release 1.1 netlist and the patched one are simulated side by side from the same
       random register states, port values and macro outputs, and each net gets a signature of
       its values. Registers and clock gates match by name. A flop or gate whose input
       signature changed, and each new one, takes its new fan-in cone, cut wherever a release
       1.1 net carries the same signature, so that only the logic that is really new is added.
       The gates that the change leaves without a load are removed. The patched netlist is
       simulated again with other values and must equal the new one at every register, gate
       and output, and sign-off proves the final netlist equal to the resynthesized one.
   * - Placement
     - The fillers are removed. Every release 1.1 cell is locked, and the new cells are placed
       in free sites near the pins they connect. Where several release 1.1 nets carry the same
       signal, each new pin takes the nearest.
   * - Scan and clock
     - New flops are swapped for scan flops and stitched into the nearest chains between two
       neighbours, which keeps each chain's ends and the lengths within 5%. Their scan enables
       come from one new buffer on the nearest ``scan_en`` net. The new gate drives its 32
       flops with no buffer and is sized for the clock-pin slew limit. It hangs on the net of
       the free-running ``clk`` tree, within 30 um, that brings its flops nearest to the mean
       arrival of the release 1.1 flops within 30 um of it. The two copies hang on the
       nearest free-running leaves, one each. No release 1.1 net takes more than one new
       clock pin.
   * - Routing and repair
     - Incremental global route, then detailed routing of the changed nets only. Hold is
       repaired on the new paths to the 12 ps margin and setup to the 40 ps margin, without
       touching a release 1.1 cell. The fillers then return.

The ECO has a sign-off configuration of its own, ``pdr_slice_eco1``, which includes the same
locked limits and signs off the patched copy. Its ``[frozen]`` table starts from release 1.1's
final database as ``make`` rebuilds it, keeps the ports, pins, pin order, outline, placement and
clock tree, and excepts only the cells that must differ: the removed gates, the new flops and
the new gate. The ECO's own targets are no release 1.1 cell moved, at most 600 cells added and at
most 150 removed. A check of the project's own compares the two netlists and allows no release
1.1 net more than one new flop or clock-gate input, and no change to a net of the accumulate
loop's registers or of the lanes.

7 Timing
========

7.1 Corners and margins
-----------------------

Setup is analysed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and the fast
(FF) corners. The margins are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Setup uncertainty
     - 30 ps
   * - Hold uncertainty
     - 8 ps
   * - OCV derate on cells and nets, early and late
     - 5%
   * - Derate on the typical-only macros (section 5)
     - 10%

7.2 Stage budget
----------------

A scan flop at the slow corner has a clock-to-output delay of about 70 ps and a setup time of
about 30 ps (estimate). Of the 1,000 ps period, 30 ps of uncertainty and 100 ps of flop
overhead leave 870 ps, and the 5% late derate reduces that to about 830 ps. After the derate
on the unshared part of the clock paths, each stage is designed for about 800 ps of logic.

A macro read path starts 218 ps x 1.10 = 240 ps after the macro clock. The macro clock
arrives about 50 ps early, so the read-data register has about 1,000 - 30 - 30 - 240 + 50 =
750 ps less the wire. Read data passes only a small select before its register. A path into
a macro input must arrive 50 ps before the early macro clock, which leaves about
1,000 - 30 - 70 - 50 - 50 = 800 ps.

Placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty, must come
within 5% of the period (a setup WNS no worse than -50 ps) before the first full layout run.
The placed run r02, with ideal clocks, gave the slacks listed below. The worst ``clk`` paths lie
in the rasterizer's edge-term and lane stages.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path group
     - WNS (ps)
     - TNS (ps)
   * - ``clk``
     - +24.4
     - 0
   * - ``reg_clk``
     - +893.6
     - 0
   * - ``accum_loop``, ``acc_q`` to ``acc_q`` only
     - +387.8
     - 0

In run r02 the ``accum_loop`` group held only the paths from ``acc_q`` back to itself. With the
group of section 3.3 the routed layout of run r11 gives +239.1 ps over 64 endpoints at SS, on a
path that starts at ``stage2_from_loop``, and that of run r17 +253.3 ps.

7.3 Port budgets
----------------

Every input is registered next to its pin, and every output comes straight from a register
(except the scan ports). The external delays of the ports are given in the *Glencoe-PDR Slice
Interface*, section 1, and count from the mean clock arrival at the port registers. They leave
600 ps inside the block on the figure link, 350 ps on the serializer link, 6 ns on the register
port and on every port in ``shift`` mode, and half a period on the scan ports in ``func`` mode.

The 650 ps of the serializer link come from the chip floorplan. The serializers sit at the far
edge of the die beside the beam-data transmitters, and the top level repeats the bus without
flops. The block's 350 ps cover the path from the output register to ``link_data`` and
``link_valid`` and the path from ``link_credit`` to its entry register. About 70 ps of
clock-to-output and the buffers over at most 40 um of wire fit within them, so the output
register and the entry register are placed within 40 um of the ``link_`` pins.

7.4 Exceptions
--------------

The timing exceptions are listed below with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Exception
     - Reason
   * - Maximum delay of 1.0 ns between ``clk`` and ``reg_clk``, both ways, without clock
       latency
     - The captured fields and the read data must settle within one ``clk`` period, which is
       less than the two-flop synchronizer takes to pass the request or the acknowledge.
   * - No hold check between ``clk`` and ``reg_clk``
     - The clocks are asynchronous, and the crossing is covered by the synchronizers and the
       maximum delay above.
   * - Maximum delay of 1.0 ns from ``rst_n`` and ``reg_rst_n`` in ``func``, without a hold check
     - The resets are asserted asynchronously outside and enter through their own reset
       synchronizers, so only the wire to the first stage is bounded. In ``shift`` they are
       timed as ordinary inputs, because ``test_mode`` passes them straight to their domains.
   * - Constant ``scan_en`` and ``test_mode`` in each mode (section 4.3)
     - Each mode is analysed with its own values.

7.5 Cell mix
------------

Cells are LVT, including the flops and clock buffers. SLVT is used only where a path needs
it, and the SLVT cells must be at most 35% of all cells, taps, fillers and decaps not counted.

8 Verification
==============

The reference model is written in SystemVerilog. It computes coverage with exact integer
arithmetic by clipping the trapezoid to each pixel square, a method different from that of the
RTL, and gives the pass values, the 256 beats of each tile, the counters, the rasterizer cycles
and the sequence of word updates of each tile. The top-level testbench checks the design
against the model on every beat and register read, and checks the four-phase order of every
register access with assertions. Every run first writes the whole fault map. The runs, as the
sign-off configuration names them, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Content
   * - ``+test=figures +seed=1``, ``+test=figures +seed=2``
     - Hand-computed figures, random figures of every slope class with random gains, ties and
       full coverage, dose clamps, empty, full and overlong tiles, every class of malformed
       record
   * - ``+test=bypass +seed=1``
     - Updates of one dose word at every distance from 1 to 6, counted, and the same word
       across a tile boundary
   * - ``+test=faults +seed=1``, ``+test=faults +seed=2``
     - Fault maps with 0 to 4 good passes, clamps and lost pixels, fault-map words that give
       splitter transfers with all four pixels lost or all four clamped, ``GAIN`` and
       fault-map accesses, counter reads and ``CLEAR`` during traffic
   * - ``+test=credits +seed=1``
     - Credit returns from 1 to 24 cycles, random credit stalls and gaps in the figure link,
       with the receive buffer filled
   * - ``+test=registers +seed=1``
     - Reset values, every register, read-only and unmapped addresses, ``CLEAR``, a core reset
       without traffic and ``test_mode`` while idle
   * - ``+test=core_reset +seed=1``
     - Core reset alone in mid-traffic, with the link model reset with it, a record and an
       access in the first cycle after it, and the reset at many points of a register access.
       One reset comes after record 100 of a tile of 200 figures, and the figure source
       restarts at record 0 of that tile in the first cycle after it, so that exactly one
       whole tile must come out. Another holds ``rst_n`` low for exactly three cycles while a
       record is taken and a beat leaves. A monitor checks the outputs' reset values at
       edges E + 3 to F + 2 of every reset.
   * - ``+test=reg_reset +seed=1``
     - Register-port reset alone in mid-traffic, with an access in the first cycle after it
       and a request held across it, and resets of exactly three cycles at and before the
       acknowledge of a ``GAIN`` write
   * - ``+test=workload +seed=1``
     - Tiles of exactly 256 rasterizer cycles back to back, credits returned after 8 cycles.
       It prints ``FIGURE sustained_beats_per_cycle``, which must be 1.000, and gives the
       activity for power.
   * - ``+test=credit_margin +seed=1``
     - The workload with credits returned after 9 cycles, which must give 12 beats per 13
       cycles within 0.002
   * - ``+test=tile_gain +seed=1``
     - Back-to-back tiles queued behind slow credits and link stalls, each with its own
       ``GAIN`` written after the previous tile's last record and acknowledged before its
       record 0, which must match exactly that gain, and writes whose request falls around a
       record 0, which must follow the order-free rule of the *Glencoe-PDR Slice Interface*,
       section 4.4

The project's own checks cover what the sign-off command does not. The floorplan check runs on
the placed layout, and the others on the newest layout stage that has both a netlist and a DEF.
Each has a twin target, with ``-bad`` added to its name, that must fail on faulty inputs. The
checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Check
   * - ``make check-floorplan``
     - Utilization and outline against section 6.2, keep-outs, macro orientation, pin sides and
       layers, routing and supply layers, SLVT share, chains, chain cover and balance
   * - ``make scan-shift``
     - A shift simulation of the netlist through every chain traced from the layout
   * - ``make reset-sim``
     - A four-state simulation of the RTL and the netlist from an unknown start, with the reset
       windows of the *Glencoe-PDR Slice Interface*, section 5, and no unknown control output
       or gated clock after reset
   * - ``make clock-check``
     - Skew and the macro clock lead of section 6.5
   * - ``make targets-check``
     - SLVT share and positive ``accum_loop`` slack at the slow corner, the 5% derates at both
       corners, and for each port group of section 7.3 (``link_`` outputs, ``link_credit``,
       ``fig_`` inputs, ``fig_ready``, ``reg_`` inputs and outputs) the setup slack at the
       slow corner, the hold slack at the fast corner and the distance of its register from
       its pin. Before the clock tree, port hold is shown and not judged.
   * - ``make gate-check``
     - Every bench run on the RTL, the synthesized netlist and the newest layout netlist, with a
       checker on every clock gate: in ``func`` mode a gated clock pulses only where its enable
       is high, and never in an idle window after a tile stream and its credits have left
   * - ``make check-views``
     - The LEF abstract against the port tables and pin places of the *Glencoe-PDR Slice
       Interface*, sections 1 and 6, the frozen die and the obstructions, and each Liberty view
       timed against the block's own netlist and parasitics, port group by port group, with
       differences over 5 ps failing unless they are the block's common clock path credit.
       Only paths that end at a timing check are compared.
   * - ``make power-windows``
     - The workload run on the RTL finds both operating points of section 6.6, and the
       configured bounds must frame each with at most two spare cycles
   * - ``make hold-cells``
     - The hold-repair cells of the newest layout netlist by place (shift hops, functional
       paths, macro inputs), at most 1,209, 30% fewer than release 1.0's 1,728

``make power-points`` measures both operating points on a final layout, and ``make
enable-duty`` prints every register bank's enable duty at both points. Both are measurements,
and each fails when it cannot read its inputs or its run fails.

From release 1.2 the model also keeps each tile's figure (section 2.3) and the peak since the
last core reset or ``CLEAR``, with the earliest and latest edge at which each figure can be
taken, and the testbench checks every read of ``RASTER_PEAK`` against the values that this
window allows. The patched testbench keeps the twelve runs, and the new cases are listed
below by run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - ``RASTER_PEAK`` cases
   * - ``+test=figures``
     - Back-to-back tiles of 2, 3 and 1 updates read exactly, and exact reads after the
       hand-computed tiles, the empty tiles and the tiles of malformed records only
   * - ``+test=faults``
     - Reads and ``CLEAR`` during traffic within the order-free window, and ``CLEAR`` placed
       two and one cycles after, at, and one cycle before the edge that takes a figure
   * - ``+test=registers``
     - Reset value, a write ignored, bits 31:16 read 0, ``CLEAR`` on bit 0 only, and tiles of
       0, 255, 256 and 257 cycles read exactly
   * - ``+test=core_reset``
     - 35 core resets while a tile of 199 cycles is rasterized, from its first updates to past
       the edge that takes its figure, each followed by a read in the first cycle after it
   * - ``+test=reg_reset``
     - Eight reads cut by register-port resets during traffic, two of them held across the
       reset, and a read in the first ``reg_clk`` cycle after each
   * - ``+test=workload``
     - Exactly 256 after the throughput window, then the largest tile of 43,520 cycles with
       reads and a ``CLEAR`` while it is rasterized, after which it reads exactly 43,520
   * - Every other run
     - Exact reads once the traffic has left

The ECO's own checks are ``make eco1-nets``, which compares the ECO'd netlist with release
1.1's (section 6.8), and the abstract comparison in ``make eco1-check-views``, which fails when
the outline or a pin differs from release 1.1's. The checks above run on the ECO'd layout with
the patched sources through ``make eco1-own-checks``, where the gate check counts 61 gates and
has a case that holds ``u_regs.u_peak_gate`` open.

The findings of the design review and the runs that cover them are listed in the
*Glencoe-PDR Slice Design Review*.

9 Speed grade at 1.1 GHz
========================

The grade ``pdr_slice_1100`` is release 1.2's function, the patched sources of section 6.8,
synthesized and laid out anew for a ``clk`` period of 909 ps (1.1 GHz) in release 1.2's die and
pins, with a sign-off configuration of its own. Its constraints differ from release 1.2's only
where the period enters: the ``clk`` period, the bounds of one core period on the resets and the
crossing, and the half period of 454.5 ps on the scan ports in ``func``. The corners, margins
and derates of section 7.1, the cell estimate, the layers, the 3% drop limit, the die area and
one beat per cycle are those of the 1.0 GHz design. The external port delays are absolute times
of the chip and do not shrink with the clock. At one beat per cycle the grade sends 140.8
Gbit/s, one tile every 232.7 ns. Because the credit loop of section 3.6 counts cycles, 12
credits still sustain one beat per cycle for returns of up to 8 cycles.

Release 1.2's figures below come from its final layout in run r19 (commit 44344ee). A slack of a
path within one ``clk`` period is re-timed at 909 ps by taking 91 ps from it, which assumes that
layout unchanged. Figures on SRAM paths and SRAM power are estimates (section 5).

9.1 Targets
-----------

The targets of the grade are listed below. Setup is analysed at SS with 5% OCV and hold at FF,
in ``func`` and ``shift``.

===============================================================  ==============================
Target                                                           Limit
===============================================================  ==============================
Setup slack at 909 ps                                            at least +20 ps
Hold slack                                                       at least 0, repaired with a
                                                                 12 ps margin
``accum_loop`` setup slack, every path into ``acc_q``            at least +100 ps
``link_`` outputs and ``link_credit``, setup and hold            at least +20 ps and 0
``fig_`` inputs, ``fig_ready``, ``reg_`` ports, setup and hold   at least 0
``clk`` skew, and port registers from the mean arrival, SS       at most 45 ps (5%)
SLVT share of the cells                                          at most 35%
Static drop per rail at the streaming point, 1.1 GHz             at most 3%
Sustained throughput at 909 ps                                   1.000 beat per cycle
Logic energy per beat at the streaming point, TT (section 9.8)   at most 10% above release
                                                                 1.2's, total reported
Scan chains and clock gates                                      8 on ``clk`` within 5%, 1 on
                                                                 ``reg_clk``, shift at 100 MHz,
                                                                 gate check passes
Line and branch coverage, mutants caught (all and control)       at least 90% and 90%, 85% and
                                                                 70%
Die and LEF pins                                                 equal to release 1.2's
===============================================================  ==============================

9.2 Port budgets
----------------

A port's budget inside the block is its clock's period less the external delay. The serializer
link keeps 259 ps in place of 350 ps and the figure link 509 ps in place of 600 ps, while the
register port keeps 6 ns on the unchanged ``reg_clk``. Release 1.2's slacks are listed below,
setup at SS and hold at FF, as ``make targets-check`` measured them, and for the scan ports as
the sign-off command did.

===================================  ========  ========  ===========  ===========  ========
Ports                                Outside   Inside    Setup, r19   Re-timed     Hold
===================================  ========  ========  ===========  ===========  ========
``link_valid``, ``link_data``        650 ps    259 ps    +126.0 ps    +35.0 ps     +26.0 ps
``link_credit``                      650 ps    259 ps    +135.7 ps    +44.7 ps     +25.6 ps
``fig_valid``, ``fig_data``          400 ps    509 ps    +336.2 ps    +245.2 ps    +11.3 ps
``fig_ready``                        400 ps    509 ps    +337.7 ps    +246.7 ps    +71.4 ps
``reg_`` inputs                      4 ns      6 ns      +5,824.1 ps  unchanged    +10.7 ps
``reg_`` outputs                     4 ns      6 ns      +5,783.4 ps  unchanged    +39.6 ps
``scan_in``, ``scan_out`` 0 to 7     454.5 ps  454.5 ps  +273.0 ps    +227.5 ps    +10.5 ps
===================================  ========  ========  ===========  ===========  ========

With about 245 ps left, the figure-link registers may stay up to 69.8 um from their pins. On
``link_data[0]`` the sign-off command reads 27.4 ps more (+153.4 ps at 1.0 GHz), because it
takes the reference register's late arrival at the capture. The figures here are the lower ones.

9.3 Serializer link
-------------------

The 650 ps outside belong to the top level's repeated bus without flops, which does not shrink
with the clock. The whole 91 ps therefore comes off the block's share. The worst output,
``link_data[0]``, spends the 259 ps as listed below (run r19, SS). The cell and wire figures
carry the 5% late derate, 8.2 ps of the 171.6 ps from the register's clock pin to the pin, and
the clock figure carries the derate of the unshared clock paths.

===========================================================================  ========
Part of the 259 ps at ``link_data[0]``                                       ps
===========================================================================  ========
Setup uncertainty                                                                30.0
Output register's clock (late) after the mean arrival (early), less CRPR         22.4
Clock-to-output of the output register (``SDFHx1``, inverted output)             61.4
Slew buffer (shared with the scan hop), inverter and port buffer, 18.8 um      110.2
Margin                                                                           35.0
===========================================================================  ========

``credit_q`` has no logic before it (section 3.6). Its minimum external delay of 0 counts from
the mean arrival. The check of an input credits no clock path common to the reference register
and the capture register (run r19 reads 0.0 ps of reconvergence credit here, and 12.0 ps at
``link_data[0]``), so an input pays the early and the late derate on both whole insertions. At
FF the check takes the reference 19.3 ps before ``credit_q``, and hold repair put two
delay cells on the input. At SS at least 26.7 ps of the 38.9 ps below is derate, because no
port register lies more than 12.2 ps from the mean, and no clock arrival of ``credit_q``
removes it. The credit path spends the 259 ps as listed below.

===========================================================================  ========
Part of the 259 ps at ``link_credit``                                        ps
===========================================================================  ========
Setup uncertainty                                                                30.0
Mean arrival (late) after the clock of ``credit_q`` (early)                      38.9
Pin wire and input buffer                                                        26.7
Hold cells ``HB3xp67`` and ``HB2xp67``                                           99.4
Setup time of ``credit_q``                                                       19.3
Margin                                                                           44.7
===========================================================================  ========

The two cells give +25.6 ps of hold at FF, 13.6 ps beyond the repair margin. A smaller repair
there would return setup margin. Both registers stay within the 40 um of section 7.3.

9.4 Crossings and resets
------------------------

The maximum delays of section 7.4 become 909 ps. The reset bound applies in ``func`` and limits
only the wire from each reset pin to its synchronizer. That holds only while the test bypass
stays a multiplexer at the synchronizer's output, so synthesis keeps ``pdr_reset_sync`` whole.
Merged into the logic behind the synchronizer in the first synthesis at 909 ps, the bypass left
a redundant term on ``rst_n`` that reached 1,225 endpoints in ``func`` (trial sign-off at commit
8ba3ae0). The crossing bound applies in ``func`` and ``shift``, without clock latency. The
captured fields and the read data are held steady under the handshake, and the two-flop
synchronizer takes more than one ``clk`` period to pass the request or the acknowledge, and they
need only settle within one period. Because this holds at any period, the bound follows the
clock in ``func``. In ``shift`` both clocks run at 10 ns, but the crossing keeps the bound of
909 ps, so that both modes time it alike. Its paths end on functional data pins, which take
nothing while ``scan_en`` is high, so the bound costs nothing there, and the worst setup path of
``shift`` is this crossing rather than a shift path. The resets are timed in ``shift`` as
ordinary inputs with 6 ns inside. The worst paths are listed below. The worst crossing is the
address decode of the read register, 664.0 ps long.

=========================================================  ==========  ===========  ===========
Bound                                                      Modes       r19, 1 ns    909 ps
=========================================================  ==========  ===========  ===========
``rst_n`` to its synchronizer and the test-mode select     ``func``    +878.1 ps    +787.1 ps
``reg_rst_n`` to its synchronizer                          ``func``    +943.5 ps    +852.5 ps
``u_regs.held_addr_q[9]`` to ``u_regs.read_word_q[20]``    both        +312.2 ps    +221.2 ps
``u_regs.read_word_q[26]`` to ``u_regs.reg_rdata[26]``     both        +864.4 ps    +773.4 ps
=========================================================  ==========  ===========  ===========

The ratio of the two clocks is no longer whole. Each ``reg_clk`` cycle moves its edges 1 ps
later against ``clk`` (10,000 less 11 x 909 ps), so their phase sweeps a whole ``clk`` period
every 909 ``reg_clk`` cycles. No check of the grade may rest on a fixed phase between them.

9.5 Accumulate loop
-------------------

The loop of section 3.3 closes in one cycle by function, so its logic must fit the shorter
period as it stands. Its worst path in run r19, from ``stage2_from_loop`` through the select
fanned out to 64 bits and a saturating adder to ``acc_q[28]``, spends the period as listed
below.

===========================================================================  ========
Part of the 909 ps                                                           ps
===========================================================================  ========
Setup uncertainty                                                                30.0
Launch clock (late) after the capture clock (early), less CRPR                   37.0
Clock-to-output of ``stage2_from_loop`` (``SDFHx2``)                             85.5
Select buffers to the 64 bits                                                   141.4
Select and saturating adder, six full adders in the carry chain                 434.1
Setup time of ``acc_q[28]``                                                      18.5
Margin                                                                          162.5
===========================================================================  ========

The margin is 62.5 ps above the target. Only two cells of the path, in the select's fanout, are
SLVT.

9.6 Clock trees and the SRAM clock lead
---------------------------------------

The skew limit of section 6.5, 5% of the period, becomes 45 ps. Release 1.2's trees, as ``make
clock-check`` and the sign-off command measured them in run r19, are listed below.

===========================================================  ==============================
Figure                                                       Value
===========================================================  ==============================
``clk`` arrival at SS, minimum, mean and maximum             217.4, 229.6 and 245.4 ps
``clk`` arrival at FF, minimum, mean and maximum             132.4, 142.8 and 155.7 ps
``clk`` skew at SS and FF, 10,393 registers                  28.0 and 23.3 ps
Largest distance of a port register from the mean, SS        12.2 ps
``reg_clk`` mean arrival and skew at SS                      85.3 and 4.4 ps
SRAM clock lead on the registers' mean at SS and FF          41.2 to 55.8 and 21.3 to 34.5 ps
===========================================================  ==============================

A tree like release 1.2's leaves 17.0 ps of the limit for useful skew. Its insertion delay does
not shrink with the period and is 25.3% of it at SS, and every path pays the derate on the
unshared part of its branches, so the grade's tree should be no deeper. An input port pays it on
its own whole insertion and on the reference register's (section 9.3).

The SRAM clock lead is set by hold at the macro inputs, where the 50 ps of hold, the 8 ps of
uncertainty and the clock-to-output at FF do not depend on the period. The lead therefore stays
at 30 to 70 ps with 50 ps as the aim. It takes the same 50 ps from the paths into the macros,
whose budget falls to about 909 - 30 - 70 - 50 - 50 = 709 ps, and gives it to the read paths,
which have about 909 - 30 - 30 - 240 + 50 = 659 ps less the wire. Release 1.2's worst macro
input, pass-frame write data from the transposer, has +219.3 ps, or +128.3 ps re-timed, and the
top of the window therefore still holds.

9.7 Hold
--------

A hold check compares a launch and a capture at the same clock edge, so the period enters
neither side. Release 1.2 reads +9.8 ps at FF in both modes, on a scan hop of the right edge
unit, and +16.5 ps at the worst macro input, with 1,159 hold cells. The grade's faster cells
shorten its short paths along with its long ones, and hold is therefore repaired afresh after
its own tree with the same 12 ps margin, which is kept for the chip level's flat timing.

Sign-off reads hold below the flow's own timer, by about 1.5 ps at register ends with its own
parasitics and by up to 3.2 ps at a dose-plane macro's input, whose clock comes from a driver
of its own (runs r23 to r25). The grade therefore repairs macro inputs to 17 ps, at a cost of
about 20 delay cells. A 14 ps margin at every end cost 363 cells for 0.7 ps of sign-off hold
(run r25) and is not used, so sign-off's worst hold at register ends can stand 1 to 2 ps
under the 12 ps margin.

9.8 Power and static drop
-------------------------

At the same work per cycle, dynamic power scales with the clock. Release 1.2's streaming point,
as split by the sign-off power check of run r19, and the same layout scaled to 1.1 GHz with the
scaled SRAM planning figures (4.4, 2.75, 2.2 and 1.1 mW), are listed below. The SRAM views
charge every clock edge and scale too. The check carries the standard cells' leakage in the
logic's parts, which scales it with them and overstates it by about 0.01 mW.

======================================  ==============  ==============
Part                                    1.0 GHz (mW)    1.1 GHz (mW)
======================================  ==============  ==============
SRAM views (clock-pin energy)                    36.29           39.92
SRAM planning figures                            22.00           24.20
Sequential cells                                 10.99           12.09
Clock network                                     5.17            5.69
Combinational cells                               5.38            5.92
Total                                            79.84           87.82
======================================  ==============  ==============

The logic's energy per beat is the logic's power (the total less both SRAM parts) over the clock
frequency, measured by ``make power-points`` at TT in the streaming window of section 6.6, whose
2,560 cycles last 2,327.04 ns at 909 ps. The workload run drives ``clk`` at 909 ps, because the
sign-off power check needs the run's period to equal the mode's. Every simulation of the grade,
the project's own included, runs at a precision of 100 fs, at which the half period of 454.5 ps
is exact. At 1 ps the bench's ``clk`` runs at 910 ps, and 2,560 of its cycles last 2,329.6 ns
and frame no point of a run at 909 ps. Release 1.2 gives 21.55 mW at 1.0 GHz, or 21.55 pJ per
beat, so the grade may use 23.70 pJ, or 26.07 mW at 1.1 GHz. Scaled unchanged the logic needs
23.70 mW, which leaves 2.37 mW for the SLVT leakage, larger cells and buffers of closing at
909 ps. ``make power-points`` has not been run on release 1.2's layout, and its figure here is
the sign-off check's split, which matched ``make power-points`` within 0.01 mW on release 1.1's
layout in the same run.

The static drop is linear in the currents. Release 1.2's 0.65% (4.57 mV) on the worse rail, at
the lower macro of the second dose plane, scales to 0.72% (5.0 mV) with the total above and to
0.74% (5.2 mV) with the logic at its limit.

9.9 Paths expected to bind
--------------------------

Re-timed at 909 ps, 208 of the 21,895 setup endpoints of release 1.2's layout fall below 0 and
484 below +20 ps: 199 of them in the lanes, 204 in the edge units, 35 in the figure setup, 24 in
the blur products, 14 at the reorder's output register and its select, and 8 elsewhere in the
rasterizer. The worst, at about +62 ps in run r19 as in run r17, are listed below.

=============================================================================  =========  =========
Path                                                                           r19        909 ps
=============================================================================  =========  =========
``u_reorder.read_frame_q`` to ``u_reorder.link_data[124]``                     +62.1 ps   -28.9 ps
``u_reorder.read_frame_q`` to ``u_reorder.link_data[127]``                     +63.9 ps   -27.1 ps
``u_reorder.read_frame_q`` to itself                                           +62.2 ps   -28.8 ps
``u_raster.u_walk.cross_right_below_q[1]`` to ``word_reach_right_low[18]``     +62.2 ps   -28.8 ps
Right edge unit, stage 2 to 3, ``s2_width_other`` to ``s3_last_scaled``        +64.0 ps   -27.0 ps
Left edge unit, stage 2 to 3, ``s2_height_width_other`` to ``s3_slope_high``   +65.2 ps   -25.8 ps
=============================================================================  =========  =========

The frame select ``read_frame_q`` fans out to the 128 bits of the output register as a chain,
and reaches bit 124 through 44 SLVT buffers and an inverter in series, 759.4 ps of its path.
Useful skew cannot mend its loop onto itself, and a later clock on the output register takes
from the ``link_`` outputs exactly what it gives, while they hold 15.0 ps above their target
against the 48.9 ps that bit 124 lacks. That fanout must become a tree. The grade closes its
paths by the means listed below, in this order, and adds no timing exception. The exceptions of
section 7.4 carry over with the bounds of section 9.4.

1. SLVT cells on the failing paths. Release 1.2 uses 10.9% (6,710 of 61,652 cells), so about
   14,870 more cells can change within the 35% cap.
2. Sizing and buffering, within the slew, capacitance and fanout limits.
3. Placement, with the loads of a wide select such as ``read_frame_q`` drawn together.
4. The clock tree and useful skew within the 45 ps limit, on the ``link_`` registers only
   within their margin.
5. An RTL change, last, only for a path that the means above leave short, with its reason from
   a report (section 6.2), and with release 1.2's behaviour at every port and register.

10 Spare cells and the metal-only ECO (release 1.4)
===================================================

Release 1.4 lays the 1.1 GHz grade of section 9 out again from the same synthesized netlist,
with spare cells, as the base ``pdr_slice_1100``, and makes one functional change on that base
in metal alone as ``pdr_slice_1100_eco2``: two sticky stall flags in ``STATUS``. This section is
the plan of both. It was written before the base's layout and before the ECO, and the design
review (section 5 of the design review) worked cases through it before either was built.

10.1 Targets
------------

The base keeps every target of section 9.1. The ECO keeps them as well, except that the energy
per beat is reported and not bounded, and adds the targets below.

====================================================  ==============================================
Target                                                Limit
====================================================  ==============================================
Spare cells, base                                     0.5% to 2% of the standard-cell area; every
                                                      point of the standard-cell area within 20 um
                                                      of a cluster, along the axes
Cells of the ECO against the base                     none added, removed, resized or moved; fill
                                                      included
Layers that the ECO changes                           M1 to M5 and V1 to V4 only; V5 to M9 and every
                                                      layer below M1 equal to the base's
Setup of the ECO's new paths, SS, 909 ps              at least +20 ps, each new path reported
Clock tree, pins, pin order, outline                  equal to the base's
Scan of the ECO's netlist                             every chain shifts, the used spare flops
                                                      included
Equivalence of the ECO's netlist                      proved equal to the patched RTL, resynthesized
====================================================  ==============================================

10.2 Spare-cell clusters
------------------------

Every cluster holds the cells below, all LVT, and two tie cells. The nine logic cells give seven
functions: enough for a set/clear register (flop, OAI21, inverter), an AND-OR read path (AOI21
and inverter, or AO22), a two-bit comparator (XOR2 into NOR2) and a 2:1 multiplexer (AO22 with an
inverter on the select).

========================  =====  =====================================================
Cell                      Count  Use
========================  =====  =====================================================
``SDFHx1_ASAP7_75t_L``    1      scan flop, clocked by ``clk``, in a ``clk`` chain
``INVx2_ASAP7_75t_L``     2      inversion, and a repeater on a long new wire
``NAND2x1_ASAP7_75t_L``   1      AND with an inverter
``NOR2x1_ASAP7_75t_L``    1      OR with an inverter, and the comparator's output
``AOI21x1_ASAP7_75t_L``   1      AND-OR read term
``OAI21x1_ASAP7_75t_L``   1      set/clear next state
``AO22x1_ASAP7_75t_L``    1      two-term select or multiplexer
``XOR2x1_ASAP7_75t_L``    1      comparator bit
``TIELOx1_ASAP7_75t_L``   1      ties every logic input and the flop's D
``TIEHIx1_ASAP7_75t_L``   1      held for the ECO, output open
========================  =====  =====================================================

A cluster takes 1.28 um2 (flop 0.365, the rest 0.919). The threshold voltage and drive follow
from the path that a spare may join. The grade's flops and clock buffers are LVT, and its logic
is LVT with SLVT where setup needed it (section 9.9). At SS an LVT x1 gate or the ``SDFHx1``
drives about 60 um of M4 and M5 (12 fF) with about 145 ps of slew, inside the 320 ps limit,
and an ``INVx2`` about twice that. A new wire longer than 60 um is therefore repeated by a pair
of ``INVx2`` from clusters along its route, at most 100 um apart, which keeps its polarity. By
the libraries the longest new path of section 10.7, a flop, about 190 um of wire with two
repeater pairs and three gates, takes 300 to 400 ps of the 909 ps, so a spare never needs SLVT,
which leaks about ten times as much while idle. RVT would cost about 30% more delay for little
leakage saved. The x1 inputs (0.5 to 0.7 fF) keep the load that an ECO adds to a tapped net
close to a minimum gate's, so a tapped net loses little of its slack.

Names start with ``spare_``: cluster ``NN`` holds ``spare_cNN_sdfh``, ``spare_cNN_inv0``,
``spare_cNN_inv1``, ``spare_cNN_nand2``, ``spare_cNN_nor2``, ``spare_cNN_aoi21``,
``spare_cNN_oai21``, ``spare_cNN_ao22``, ``spare_cNN_xor2``, ``spare_cNN_tielo`` and
``spare_cNN_tiehi``, and its tie net is ``spare_cNN_lo``. Scripts find them by that prefix.

10.3 Pattern
------------

The distance between a point and a cluster is taken along the axes, ``|dx| + |dy|``, to the nearest
cell of the cluster. Points of one such distance from a centre form a diamond, and diamonds of
radius r tile the plane with centres in rows r apart, 2r apart within a row, each row shifted by
r against the last. The base uses r = 16 um, not 20, so that legalization (at most about 2 um),
the cluster's own extent and the rows' edges keep every point within 20 um: rows of centres
every 16 um from the core's lower edge, 32 um apart within a row, odd rows shifted by 16 um.
A centre that falls in a macro or its halo, or on no row, moves to the nearest free point of
the standard-cell area. The flow then samples the standard-cell area (rows outside the macros
and their halos) every 1 um and adds a cluster at the worst sample until every sample lies
within 18 um of a cluster, which the check then measures at 20 um on the final layout. The
192.24 by 138.24 um core gives about 65 centres, or about 85 um2 of spares: 0.9% of the grade's
9,705 um2 of cells, inside the 0.5% to 2% bound.

Clusters are placed after global placement, each at its centre with its cells side by side on
one or two rows, and the detailed placement legalizes them with the rest. Every later step
leaves them alone: the spares' logic cells and tie cells are marked do-not-touch once their
pins, tie net and supplies are joined, since the database then refuses to connect a pin of the
cell and global connection skips its supply pins. Repair then neither sizes nor buffers them.
The flops stay unmarked through the tree and the chain reordering after it, because the tree
builder cannot take a marked flop as a sink and the reordering reconnects their SI. They are
marked once the chains are ordered again. Hold repair can still put delay cells on the scan hop
into a marked flop, as on any hop, and did so on 18 spare flops in run r28. An ECO works from
the base's DEF, which carries no mark.

10.4 Ties, scan and clock
-------------------------

Each cluster's ``TIELO`` drives every input of its logic cells and its flop's D, through the
net ``spare_cNN_lo``; its ``TIEHI`` drives nothing until an ECO needs a 1. Outputs stay open.
The flop's CLK joins the ``clk`` net before the clock tree is built, so the tree takes it as a
sink of the free-running ``clk`` tree and not of a gated branch. Its SE joins the nearest
scan-enable net, and it is stitched into the ``clk`` chain whose link passes nearest: the link
from flop A to flop B becomes A to spare to B. A link from a synchronizer's first stage to its
second is never split, so the two stages stay together and no chain ends on a first stage
(section 4.5). The post-tree reordering of section 4.5 then treats the spare like any other flop
of its chain. About 8 spare flops join each of the eight chains, which
keeps them within 5% of each other. An ECO that uses the flop changes only its D, so neither
the tree nor the chains change.

10.5 The credit register
------------------------

Run r26's worst setup path is ``link_credit`` into ``u_reorder.credit_q`` at +49.9 ps. The input
arrives 650 ps after the edge at SS. At FF its earliest arrival (section 9.2) is less than the
register's clock latency plus the 12 ps hold margin, so hold repair puts two delay cells on the
path, ``HB3xp67`` and ``HB2xp67``, which take 104.4 ps at SS in run r26 (99.4 ps in run r19,
section 9.3) and about half that at FF. The register itself stood 47.5 um from its pin, and the
input buffer drove 6.3 fF of wire in 19.2 ps ahead of the delay cells. The base places
``credit_q`` beside its pin, in the link strip, after global placement and before repair, so
that the buffer, the delay cells and the register sit together and the only long wire is from
``credit_q`` to the credit counter, a register-to-register path with most of the period free.
The move can save at most the buffer's 19.2 ps at SS. The shorter wire also makes the input
earlier at FF, so hold repair adds some delay back, and the setup gain is expected to be a few
picoseconds.

10.6 The flags
--------------

``STATUS[5]`` (``CREDIT_STALL``) and ``STATUS[6]`` (``FIG_STALL``) are two registers on the free
``clk``, in the register block, with the functions below (``rst`` is the core reset in ``clk``,
``clear`` the one-cycle decode of a ``CONTROL`` write with bit 0 set):

* ``credit_stall_set = frame_full[read_frame] & (credits == 0)``, from the reorder stage: a frame
  has a beat to read and the counter holds the read.
* ``fig_stall_set = fig_valid & ~fig_ready``, from the figure input.
* ``flag <= ~(rst | clear) & (flag | set)``.

A ``CLEAR`` write clears both, and a stall at the same ``clk`` edge as the clear is lost, as
counter increments are (section 4 of the interface). A stall that lasts past that edge sets the
flag again at the next edge. A core reset clears both; a register-port reset alone does not
touch them. They are read through ``read_word_q`` like every other bit of ``STATUS``, which
copies the word in ``clk`` at the start of the access, so the flags cross to ``reg_clk`` on the
existing crossing and need no new one. ``STATUS`` bits 31 to 7 still read 0.

10.7 Mapping onto the spares
----------------------------

In gates, with the spare flop's only output QN holding the flag:

* ``D = OAI21(A1 = flag, A2 = set, B = nrc)``, so QN = ``~(rst | clear) & (flag | set)``
  after the edge; ``nrc = ~(rst | clear)`` from one inverter, shared by both flags.
* ``fig_stall_set = INV(NAND2(fig_valid, ~ready_q))``. Where the only net of ``fig_valid`` is
  routed on V5 or above, as its input buffer's output was in release 1.3's layout, the D net of
  ``u_fig_in.pin_valid_q`` (``fig_valid & ~rst``) serves in its place, because ``rst`` clears
  the flag anyway.
* ``credit_stall_set`` from a NOR2 of the reorder's existing nets for ``~frame_full[read_frame]``
  and ``credits != 0``, or from an INV and NOR2 where only one polarity exists.
* Read: ``read_word_q[b]``'s D becomes ``INV(AOI21(load_status, flag, d_old))``, where
  ``d_old`` is the existing D net, which is 0 whenever the access loads ``STATUS``, and
  ``load_status`` is the one-cycle strobe
  ``reg_access & ~held_we_q & (held_addr_q[13:6] == 0) & (index == 2)``, found or built with
  exactly that function. An address decode without ``reg_access`` would keep loading the flag
  into ``read_word_q`` after the access, while ``reg_clk`` copies it.

Existing nets are taken where one carries the needed function, found by simulation
signatures on the base's final netlist and chosen nearest to the spare; the rest is built from
spares. Each gate takes the nearest free spare of its kind to the mean of the pins that it
joins, so the set logic and the flags sit by their sources and the read gates by
``read_word_q``. Distances for that choice are taken along a path on M2 to M5 that goes round
the macros and their halos, since the ECO may not cross a macro on M6. About 12 spare gates and
2 flops are used, plus any repeaters, from about eight clusters. Where the nearest cluster
lacks a kind, the next nearest is taken, so a region without it costs wire and not function: a
40 um detour adds about 40 ps at SS to an x1 driver. In release 1.3's layout the figure stall's
sources lie by the pin register at the west edge and ``read_word_q`` at the east, with the fault
map between them, so the flag's wire to its read gate and the clear term's wire back to its
flop are each 145 to 195 um long. Each is repeated as section 10.2 gives.

On the base of release 1.4 the mapping came out as listed below (run r28, as in run r29).
``~(rst | clear)`` exists as a net of the counters' clear, so no inverter is needed for it. Each gate
lies near the mean of the pins it joins, so the flags' flops stand between their sources and the
read gates, and the longest new connection is 59.7 um from driver to load along the axes. No
repeater was used, and sign-off's electrical check found every slew within its limit. ``fig_valid``'s only net runs on M6, so the D net of ``pin_valid_q``
serves. No net carries ``credits != 0``, so the set term is a NAND2 of ``frame_full[read_frame]``
and a net that equals ``credits == 0`` wherever that frame is full, with an inverter, and no net
carries the read strobe, so it is a NOR2 of two existing nets.

==========================  ============  =======================  ==========================
Gate                        Kind          Spare                    Inputs
==========================  ============  =======================  ==========================
Read strobe of ``STATUS``   NOR2          ``spare_c56_nor2``       address decode, access term
Credit set, inverted        NAND2         ``spare_c44_nand2``      frame full, counter at 0
Credit set                  INV           ``spare_c44_inv1``       credit set, inverted
Credit next state           OAI21         ``spare_c44_oai21``      flag, set, ``~(rst|clear)``
``CREDIT_STALL``            SDFHx1        ``spare_c44_sdfh``       next state
Figure set, inverted        NAND2         ``spare_c60_nand2``      ``fig_valid & ~rst``,
                                                                   ``~ready_q``
Figure set                  INV           ``spare_c61_inv0``       figure set, inverted
Figure next state           OAI21         ``spare_c55_oai21``      flag, set, ``~(rst|clear)``
``FIG_STALL``               SDFHx1        ``spare_c55_sdfh``       next state
Read bit 5, inverted        AOI21         ``spare_c50_aoi21``      strobe, flag, old D
Read bit 5                  INV           ``spare_c50_inv0``       read bit 5, inverted
Read bit 6, inverted        AOI21         ``spare_c56_aoi21``      strobe, flag, old D
Read bit 6                  INV           ``spare_c56_inv0``       read bit 6, inverted
==========================  ============  =======================  ==========================

10.8 Metal-only method
----------------------

The ECO starts from the base's routed, filled database and changes only connections: spare pins
leave the tie nets, join existing nets or new ones, and one existing D net per read bit moves
from the flop to the spare. No cell is added, removed, resized or moved. The changed nets are
routed on M2 to M5, with M1 for pin access, while every other net stays exactly as routed: in a
scratch session each unchanged net becomes a fixed obstruction of its own shapes, so that the
router cannot move a neighbour, and the changed nets' new routes are then copied into the base.
A changed net whose base route used V5 or above would lose those shapes, so such a net is not
tapped: another net of the same function, or a spare, takes its place. Sign-off's frozen check
keeps ``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` against the base's
final layout, with V5, M6, V6, M7, V7, M8, V8 and M9 under ``layers``, and its goals bound the
cells added, removed and moved to 0.

The masks are listed from the two GDS files: each layer of the ECO's GDS is compared with the
base's, and the list names every layer that differs. Only M1 to M5 and V1 to V4 may differ.

10.9 Verification
-----------------

* The ECO's ``rtl``, ``model`` and ``tb`` patches apply on top of release 1.2's patched copy; the
  new tests drive stalls and ``CLEAR`` writes with no assumption on the phase between ``reg_clk``
  and ``clk`` (design review R17), and check every ``STATUS`` read against the patched model.
* Sign-off's ``equiv`` proves the ECO's final netlist against the patched RTL resynthesized, and
  its ``rtl`` check against the patched RTL.
* The project's scan shift runs every chain on the ECO's netlist, the used spare flops included.
* The spare-cell check reads the placed and the final base: pattern, distance, contents, ties,
  names and do-not-touch, with bad cases that it must fail.

11 Compact derivative (releases 1.5 and 1.7)
============================================

Release 1.5 lays release 1.4's function (release 1.2's ``RASTER_PEAK`` and release 1.4's stall
flags) out again at 1.0 GHz in a smaller outline, as ``pdr_slice_compact``, for a slot in the
chip of at most 85% of the frozen die. The RTL is the patched copy that release 1.4's ECO uses,
resynthesized at 1.0 GHz with the constraints of section 7. The pins keep their sides and their
order along each edge. This section is the derivative's plan. It was written after the first
three trial layouts of run r32 (section 11.9), not before any layout. The design review
(section 6 of the design review) worked cases through it afterwards, and its findings R30 to
R34 are taken in here, as is the outline of trial 4. Release 1.7 is the same derivative, for a
chip whose memory list carries the 256 x 128 SRAM, with the core reset mend of section 11.10,
laid out anew in release 1.5's outline with its pins, macros, arrangement and locked limits
(section 11.9).

11.1 Targets
------------

The derivative keeps the targets of release 1.2 at 1.0 GHz and adds the outline and the spares.
The targets are listed below.

==============================================  ================================================
Target                                          Limit
==============================================  ================================================
Die area                                        at most 23,818 um\ :sup:`2`, a 1.4:1 rectangle
                                                on the macro grid
Setup at SS, both modes                         at least +20 ps
Hold at FF, both modes                          at least 0, repaired to 12 ps
``accum_loop``                                  at least +100 ps
``link_`` outputs and ``link_credit``           setup at least +20 ps, hold at least 0
``fig_``, ``fig_ready``, ``reg_``               setup and hold at least 0
SLVT share, static drop, throughput             at most 35%, at most 3%, 1.000
Logic energy per beat, streaming point, TT      at most 1.05 times release 1.2's 21.549 pJ
Clock and port-register skew                    at most 45 ps
Starting utilization                            within one point of this plan's figure
Spares                                          as section 10.1
Pins                                            305, each on release 1.2's side and in its
                                                order along the edge
==============================================  ================================================

11.2 Outline
------------

The die may take at most 85% of the frozen 28,022 um\ :sup:`2`, or 23,818 um\ :sup:`2`. The
core keeps the margin of 2.16 um on every side, and its sides are whole steps of the macro grid
(0.432 x 2.16 um). The floorplan check holds the core within 2% of 1.4:1, or 1.372 to 1.428.
At 58 rows of steps (125.280 um), the widest core within the area is 415 steps (179.280 um),
at 1.431:1, which trial 3 used and the floorplan check failed. The core is therefore 413 steps
wide, 178.416 x 125.280 um (1.424:1), in a die of 182.736 x 129.600 um (23,682.6 um\ :sup:`2`,
84.5% of the frozen die, 1.410:1). Of the two widths within 2%, 413 steps is chosen over 414
because half its change of width (6.912 um) is a whole number of the pitches of both north pin
layers, so the ``reg_`` pins move exactly (section 11.5). A core 59 steps tall would be at most
176.256 um wide, at 1.38:1. The derivation of the starting utilization is listed below. The
standard-cell area is that of the derivative's synthesis at 1.0 GHz (run r32: 56,808 cells,
13,876.8 um\ :sup:`2` with 5,572.6 um\ :sup:`2` of macros by their Liberty areas).

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Area (um\ :sup:`2`)
   * - Standard cells after synthesis
     - 8,304.2
   * - Spare cells, about 66 clusters of 1.28 um\ :sup:`2` (estimate, section 10.3)
     - 85.0
   * - Taps and end caps, 714 and 2,114, as the floorplan places them
     - 98.0
   * - Macros, by their outlines
     - 5,688.1
   * - Sum
     - 14,175.3
   * - Core, 178.416 x 125.280 um
     - 22,352.0
   * - Starting utilization
     - 63.4%

The floorplan derives this figure from the synthesized netlist and the spares' estimate, and
the floorplan check holds it within one point of 63%. The outline stays fixed from the first
layout on, as the frozen one does (section 6.2). It is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um\ :sup:`2`)
   * - Compact die
     - 182.736
     - 129.600
     - 23,682.6
   * - Compact core
     - 178.416
     - 125.280
     - 22,352.0

11.3 Arrangement
----------------

The data flow and the order of the macros from west to east are those of section 6.4, and the
macros are placed by the same queries, relative to the new core. The core is 13.82 um narrower
and 12.96 um lower. Half of the width is lost on each side of the centred plane channel, while
the pass frames stand against the east edge, so the fault map, which stands between the east
planes and the pass frames, loses all of it. With the channel of section 6.4 (31.536 um) its
keep-out would reach into the pass frames'. The channel is therefore sized from what it was
measured to hold. Trials 3 and 4 placed 926.6 and 928.4 um\ :sup:`2` of cells between the plane
pairs, hold cells included, so the channel's contents are taken as 930 um\ :sup:`2`. At 76%
density over the 69.36 um of the plane column (two macros and the 2.16 um gap) they take 17.64
um, which with the two pin-side keep-outs gives 28.080 um on the grid and leaves the fault map's
keep-out 0.06 um short of the pass frames'. Release 1.5's first layouts sized the same width
from the accumulator (about 700 um\ :sup:`2`) and 300 hold cells at 60%, and the floorplan of
the new basis is identical to that of run r33. In trial 4 the channel holds 928.4 um\ :sup:`2`
of cells, 71.1% of the rows between its keep-outs, about the density of the whole core (section
11.8), because the placer fills it as it fills the rest. The accumulator loop keeps its margin
at that density (section 11.9). The places are listed below, as lower left corners.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - x (um)
     - y (um)
     - Pins face
   * - Figure buffer 0 and 1
     - 2.160
     - 17.280 and 71.280
     - East
   * - West dose planes, lower and upper
     - 68.688
     - 28.080 and 66.960
     - East
   * - East dose planes, lower and upper
     - 105.432
     - 28.080 and 66.960
     - West
   * - Fault map
     - 117.096
     - 84.240
     - West
   * - Pass frames 0 and 1
     - 133.080 and 157.272
     - 21.600
     - West

The gaps that signals pass through are listed below with their widths in the derivative and in
release 1.2. The pass frames stand 7.47 um apart, and their keep-outs (6.48 um on the west
side of the east frame, 1.08 um on the east side of the west frame) overlap, so the gap holds
wires and no row, in release 1.2 as well.

=====================================================  ===========  ===========
Gap                                                    1.2 (um)     1.5 (um)
=====================================================  ===========  ===========
Figure channel between the figure buffers              12.00        12.00
Between the stacked dose planes                        5.28         5.28
Accumulator channel between the plane pairs            31.54        28.08
Band south of the plane column                         32.40        25.92
Band south of the pass frames                          25.92        19.44
Band north of the pass frames                          28.32        21.84
Between the pass frames, wires only                    7.47         7.47
East strip beside the pass frames                      6.58         6.58
=====================================================  ===========  ===========

11.4 Routing over and between the macros
----------------------------------------

The macros block M1 to M4, so only M5 and M7 (vertical) and M6 (horizontal) cross them, and M6
holds back 10% of its tracks there for the via stacks of the macro grid (section 6.7). The nets
are counted by ``scripts/macro_crossings.py`` on release 1.4's base layout (run r29, the same
function and arrangement in the larger core). The count of nets that cross a macro from side
to side, spread over all its tracks, shows no macro above 18% of M6. M5 and M7 carry at most 10
and 4 nets across any macro. The binding count is that of every M6 net over a band of a macro's
height, partial runs included, because the wires that come down beside the macro take their
tracks there too. That count is listed below for the band of each macro that carries most, a
third of the macro's height, with the tracks that M6 has in it.

==============================  ===============  ==============  =================  ==============
Macro                           Band             M6 tracks       Nets, r29          Nets, trial 4
==============================  ===============  ==============  =================  ==============
West dose plane, lower          south third      175             121 (69%)          135 (77%)
East dose plane, lower          south third      175             92 (53%)           111 (63%)
East dose plane, upper          south third      175             81 (46%)           86 (49%)
Fault map                       north third      218             89 (41%)           89 (41%)
Pass frame 0                    south third      437             173 (40%)          189 (43%)
Pass frame 1                    south third      437             194 (44%)          214 (49%)
Figure buffers, dose plane      any third        175 to 218      at most 40 (23%)   at most 49 (28%)
upper west
==============================  ===============  ==============  =================  ==============

The nets that cross a macro are fixed by the data flow, not by the outline. The southern third
of the west lower plane carries the coverage lanes on their way to the accumulator, which run
r14 found at the tightest point of release 1.1, and with the 10% reserve and the via stacks it
is the first place where M6 fills: in trial 3 the router's tightest area lay over it, at 101%
of what detailed routing can fill, and in trial 4 at its south-west corner. The derivative also
narrows the bands south of the plane column and of the pass frames by 6.48 um (section 11.3),
and the rasterizer, the largest unit, spreads east through them under the macros, as in release
1.2. The plane's southern third and those bands are therefore where the derivative's routing
binds. The route stage leaves 85% of the horizontal tracks to global routing (section 6.7),
while the placer's estimate of routing demand counts every track. Global placement is therefore
routability driven, with the cells swelled wherever the estimated demand passes 85% of the
tracks. Section 11.9 gives the trials behind that choice.

11.5 Pins
---------

The 305 pins keep release 1.2's sides, layers and order (the *Glencoe-PDR Slice Interface*,
section 6), and each edge keeps its pitch of two tracks on each layer (0.096 um on M4 and M5,
0.128 um on M6 and M7), because every group still fits its window on the shorter edges.
``scripts/pin_move.py`` moves release 1.1's pin table, which release 1.2 keeps, to the new
outline as listed below. The derivative's pin table is given in the integration notes.

===========  ======  ============  ==================================================================
Edge         Pins    Layers        Move
===========  ======  ============  ==================================================================
West         66      M4, M6        down by 6.528 um, the multiple of both pitches (0.192 um) nearest
                                   half the change of height (6.48 um)
East         130     M4, M6        the same, with the edge 13.824 um further west
North        85      M5, M7        west by 6.912 um, exactly half the change of width, with the edge
                                   12.96 um lower
South        22      M5, M7        each pin keeps its fraction of the core's width, on its layer's
                                   tracks, so each chain's pins stay in their eighth
===========  ======  ============  ==================================================================

Half the change of height is not a whole number of both east layers' pitches, and the east
edge's 130 ``link_`` pins fill 39.98 um of their 40 um window in release 1.2, so the move as a
block leaves the lowest ``link_`` pin 20.048 um below the middle of the edge. It is pushed back
into the window by whole tracks, and the pins beyond it follow wherever their order or the
spacing on their layer needs it: 84 ``link_data`` pins move by 0.048 to 0.144 um, and the edge
then spans 19.984 um below to 19.932 um above its middle. The script stops if an order changes,
two pins on a layer come closer than before, or a pin stays outside its window.

11.6 Power grid and static drop
-------------------------------

The grid is that of section 6.6, built again over the new core: rails on M1 and M2, straps of
0.4 um on M9 every 2.7 um of each net (66 of each across the core, against 71), and M8 straps
over the macros. The supply pins are the M9 straps, and signals stay on M2 to M7. The straps'
places move with the core. In trial 3 the first M9 strap over the west planes overlapped the
west ends of their M4 supply pins by 16 nm only, and the grid left those 52 vias out, while
three straps of each net over each plane connected every supply pin. In the final outline no
strap ends on a pin's edge, and the grid leaves no via out. Release 1.2's streaming
power (79.8 mW, of which 58.3 mW is the macros' planning figures and views) on 84% of the core
raises the current per area by at most 19%, so release 1.2's drop of 0.65% becomes at most
about 0.8%, within the 3% of section 6.6. Trial 3's sign-off read 0.66%.

11.7 Taps and spares
--------------------

Taps stand every 25 um along the rows as in release 1.2: 714 taps and 2,114 end caps on the cut
rows. The spare clusters are those of sections 10.2 to 10.4. The pattern of 16 um diamonds gives
48 centres over the smaller core, of which 18 move off the macros and their keep-outs, and
sampling adds 7, so 55 clusters (605 cells, 70.6 um\ :sup:`2`, 0.73% of the final cell area)
reach every point of the standard-cell area within 18 um at placement. The spare flops are
stitched into the ``clk`` chains as in release 1.4's base.

11.8 Growth to the final utilization
-------------------------------------

The cells grow from synthesis as in section 6.3, by the scan flops, port buffers, repair,
spares, clock trees and hold cells, about 1,310 um\ :sup:`2` in all. The figures of trial 4 are
listed below. The utilization counts the cells, the taps and the macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage
     - Cells
     - Cell area (um\ :sup:`2`)
     - Utilization
   * - Synthesis, with taps and the spares' estimate
     - 59,636
     - 8,487.2
     - 63.4%
   * - Routing and ECO
     - 65,247
     - 9,716.5
     - 68.9%

The rows outside the macros and their keep-outs hold 13,746.6 um\ :sup:`2`, and the final
cells, taps included, fill 70.7% of them, against 55.0% in release 1.4's base (9,890.5 of
17,969.9 um\ :sup:`2`, run r29).

11.9 Trial layouts
------------------

Each trial ran from the derivative's synthesis through global routing and was judged there by
its congestion map and worst paths, and the trials that routed were taken to the GDS (run r32).
Release 1.7's layout, the fifth, was taken to the GDS in one pass (run r43), and the closing
run r45 rebuilt it byte for byte and signed it off. The trials are listed below.

=====  ==================================================  ==================================
Trial  Change                                              Result
=====  ==================================================  ==================================
1      Core of 179.280 x 125.280 um, arrangement of        12 horizontal edges a track over
       section 11.3, placement density 0.72                the reserve, south of the west
                                                           planes and of the pass frames;
                                                           setup +55.2 ps after the trees
2      Routability-driven placement at its default         unchanged: the placer's estimate
       target                                              put the busiest 1% at 99.1% of
                                                           all tracks and swelled nothing
3      Routability-driven placement aiming at 85% of the   no edge over the reserve, no router
       tracks, and the pins pushed into their windows      marker; sign-off passed every check
                                                           but the record, setup +66.1 ps,
                                                           hold +11.1 ps; the floorplan check
                                                           failed the core's 1.431:1
4      Core narrowed to 178.416 um; the scan walks also    one edge over the reserve, within
       follow clock inverters (a ``CKINVDCx20`` from       the four that the route stage
       placement repair had cut chain 7 for the tree       allows; no router marker; setup
       stage's walk)                                       +67.7 ps, hold +12.1 ps (flow)
5      Release 1.7: trial 4's settings with the core       one edge over the reserve, no
       reset mend of section 11.10, and the ECO round      router marker; sign-off passed
       judging the test enables' nets with their case      every check but the record, setup
       analysis lifted (run r43)                           +67.2 ps, hold +10.8 ps
=====  ==================================================  ==================================

11.10 Core reset mend
---------------------

Releases 1.0 to 1.5 let a record be accepted at the first edge of a core reset, E + 2, while the
figure input was already in reset, and lose it. ``fig_ready`` is a register cleared by the same
reset as the figure input, so it shows its last normal value through that edge, and a fracture
engine that takes ``rst_n`` through a two-flop synchronizer of its own still offers a record in
cycle E + 1. Releases 1.6 and 1.7 mend this with the changes listed below. The compact
derivative's copy takes them as a patch, and the frame-pair derivative's copy is built from that
copy.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Change
   * - ``pdr_core_reset_sync``
     - New. Three flops after ``rst_n``. The third drives the core's reset and the second, one
       edge ahead, the port reset of ``fig_ready`` and ``link_valid``. Both are bypassed in test
       mode, and synthesis keeps the module whole, as it keeps ``pdr_reset_sync``.
   * - ``pdr_slice``
     - The core's synchronizer is ``pdr_core_reset_sync``. The register port keeps
       ``pdr_reset_sync``.
   * - ``pdr_fig_in``
     - ``ready_q`` is cleared by either reset, so ``fig_ready`` is low from edge E + 2 to F + 2.
       Every other register keeps the core's reset, at edges E + 3 to F + 2.
   * - ``pdr_reorder``
     - ``link_valid`` is cleared by either reset, and ``link_data`` loads only outside both, so
       no beat leaves at edge E + 2.

The rest of the core's reset moves one edge later (*Glencoe-PDR Slice Interface*, section 5).
``link_valid`` keeps the timing of releases 1.0 to 1.5, so that a serializer reset by the same
pin, even without a synchronizer, takes no beat from before the reset at edge F of a
three-cycle reset. The register port needs no such change. Its reset clears the captured request
level and ``reg_ack`` at every reset edge, so no access is started or acknowledged at an edge of
the register-port reset, and the core side starts no access while the core's reset is
asserted. The scan chains keep each synchronizer's first stage directly ahead of its second,
and the third stage is an ordinary chain flop.

The copy's testbench and model take patches of their own. Every check of the core reset's
edges follows the new timing, a monitor at the ports fails on a record taken at edges E + 3 to
F + 2, and the model's stall flags are reset at E + 3 to F + 2. A new phase, ``fig_reset``, runs
after the first test of ``+test=figures +seed=2``, ``+test=bypass +seed=1`` and ``+test=faults
+seed=1``. Its figure source takes ``rst_n`` through a two-flop synchronizer of its own, offers
records up to its own edge E + 2 and restarts at record 0, and 16 resets of 3 to 6 cycles meet
record 0, record 1, the middle and the last record of a tile, an idle source and a full figure
input. After each reset the phase checks the records taken at E to E + 2, that the first record
taken is record 0, and the tiles, counters, ``STATUS`` and ``RASTER_PEAK`` against the model. On
a copy without the mend every run of the bench fails, on ``fig_ready`` high at edge F + 3 and
on the stall flags. A record lost at edge E + 2 is the same at the ports with or without the
mend, so the property itself is checked inside the block.

``make compact-reset-test`` and ``make frame-pairs-reset-test`` check the mend in simulation of
each copy's RTL. A figure source
reset through a two-flop synchronizer of its own offers records up to its own edge E + 2 and
restarts at record 0, and 67 core resets are applied at record 0, early, in the middle and at
the last record of a tile, between tiles and with the figure buffers full. A monitor inside the
block fails on any record accepted while the figure input is in reset. With the patch reversed,
the test fails at E + 2 on either copy (``make compact-reset-test-bad`` and ``make
frame-pairs-reset-test-bad``).

12 Frame-pair derivative (release 1.6)
======================================

Release 1.6 builds release 1.5's compact slice for a chip whose memory list carries no 256 x 128
SRAM, as ``pdr_slice_frame_pairs``. Each pass frame is built from two of the figure buffers'
256 x 64 SRAMs, so the slice holds eleven macros of three types. It also carries the core
reset mend of section 11.10. The rest of the function, the 1.0 GHz clock, the constraints, the
outline (182.736 x 129.600 um) and the 305 pins, with their layers, positions and sizes, are
release 1.5's, so the slice drops into release 1.5's slot unchanged and its abstract differs
from release 1.5's only inside the outline. This section is the plan. It
was written from release 1.5's final layout (run r33) and from one floorplan-only run of the
derivative, before the derivative's first placement. The design review (section 7 of the
design review) worked cases through it before that placement, and its findings R35 to R38 are
taken in here.

12.1 Targets
------------

The derivative keeps every target of release 1.5 (section 11.1), with the changes listed below.

==============================================  ================================================
Target                                          Limit
==============================================  ================================================
Outline and pins                                release 1.5's outline, and its 305 pins with the
                                                same layer, position and size
Logic energy per beat, streaming point, TT      at most 1.05 times release 1.5's 21.599 pJ
Total power                                     reported beside release 1.5's, with the planning
                                                figures of the locked limits
Starting utilization                            within one point of this plan's 63.5%
==============================================  ================================================

12.2 Memory change and wrapper
------------------------------

The pass-frame wrapper keeps its ports (clock, chip enable, write enable, an 8-bit address and
128 bits of write and read data) and holds two ``fakeram_256x64`` macros, ``u_macro_lo`` with
bits 63:0 and ``u_macro_hi`` with bits 127:64. Both take the same clock, chip enable, write
enable and address, so every access writes or reads one whole beat in one cycle, with the
256 x 128 macro's read latency of one cycle. The 256 x 64 macro has the same clock-to-output
(218 ps), setup, hold and input capacitance as the 256 x 128 one, and the same typical-only
view, which carries the doubled derate of section 7.1. No other line of the RTL changes. Each
address, chip-enable and write-enable net now drives two macro pins instead of one. Each
write-data bit reaches both frames in release 1.5 already, and now reaches the matching half of
each, so it keeps two macro ends. Each read-data bit still comes from one pin of each frame.

A lockstep test drives the new wrapper and release 1.5's, each with its macro models, with the
same accesses (every address written and read back, a write followed by a read of one address,
cycles with the chip enable low, back-to-back reads and a random stretch) and compares every
read. It must fail on a wrapper with its halves swapped and on one whose write enable is tied
off in one half. The derivative's bench runs, coverage and mutants are release 1.5's, on the
derivative's copy.

12.3 Macro places
-----------------

The figure buffers, dose planes and fault map stand where release 1.5 puts them, by the same
queries. The floorplan finds the frame halves among the six 256 x 64 macros by the data flow:
the two halves of a frame share one address net, and each figure buffer has an address of its
own. Each frame becomes a column of its two halves in the place of release 1.5's frame, with
the pins west toward the transposer. The low half stands south, nearer the ``link_data`` pins,
which run from bit 0 at 44.82 um to bit 127 at 58.58 um on the east edge, and the high half
stands above it. A half has 139 signal pins against the 256 x 128 macro's 267, so its pin-side
keep-out is 3.456 um instead of 6.480 um. The east frame keeps release 1.5's place against the
east strip, and the west frame stands the smaller keep-out closer to it, 3.024 um further east
than in release 1.5. Its keep-out, 3.024 um narrower as well, therefore begins 6.048 um further
east (R35). The halves of a frame stand on the 2.16 um grid, 1.2 um apart, so that
their keep-outs meet and no row piece is left between them. The places of the frame halves are
listed below, as lower left corners. The floorplan-only run gave them and a plane channel of
28.080 um, as in release 1.5. The column of halves is 85.2 um tall and ends at 106.80 um, 1.2 um
above release 1.5's frame.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - x (um)
     - y (um)
     - Pins face
   * - Pass frame 0, low and high half
     - 136.104
     - 21.600 and 64.800
     - West
   * - Pass frame 1, low and high half
     - 157.272
     - 21.600 and 64.800
     - West
   * - Release 1.5's pass frames 0 and 1
     - 133.080 and 157.272
     - 21.600
     - West

The pins of each half lie on its west edge as listed below, against release 1.5's frame.

======================  ===================  ===================  ===================
Pins                    Low half, y (um)     High half, y (um)    Release 1.5, y (um)
======================  ===================  ===================  ===================
Read data               21.65 to 39.79       64.85 to 82.99       21.65 to 58.22
Write data              40.70 to 58.85       83.90 to 102.05      60.82 to 97.39
Address                 59.76 to 61.78       102.96 to 104.98     99.98 to 102.00
Write and chip enable,  62.69 to 63.26       105.89 to 106.46     104.59 to 105.17
clock
======================  ===================  ===================  ===================

The gaps that change are listed below with their widths in release 1.5 and in the
derivative. The frames' keep-outs still overlap (frame 1's from 153.816 um, frame 0's to
153.904 um), so the gap between the frames holds wires and no row.

=====================================================  ===========  ===========
Gap                                                    1.5 (um)     1.6 (um)
=====================================================  ===========  ===========
Band north of the pass frames                          21.84        20.64
Band south of the pass frames                          19.44        19.44
Between the pass frames, wires only                    7.47         4.45
Between the halves of a frame, wires only              none         1.20
Rows west of pass frame 0, from the fault map's        0.06         6.11
keep-out to frame 0's
=====================================================  ===========  ===========

The write bus from the transposer now fans out over 61 um of the frames' west edges instead
of 37 um, and each control net reaches two pin groups 43.2 um apart. Read data of bits 0 to 63
leave the frames where they did, and bits 64 to 127 leave 24.8 um higher (64.86 to 83.00 um
against 40.09 to 58.24 um), 6 to 24 um north of the ``link_data`` pins' band instead of within
it (R36). At SS the read path is the macro's 218 ps
with its 10% derate, the route to the frame-select multiplexer and the ``link_data``
register. Release 1.5's worst read path has +603.0 ps, and the high halves' longer route costs
about 30 to 40 ps. The flow repairs hold at the macro inputs to 17 ps at FF. In release 1.5 no
frame input needed a delay cell (the worst had +22.3 ps), so the 20 control nets with their
second macro end are expected to take 0 to 20 delay cells, against release 1.5's 1,169 hold
cells and the ceiling of 1,249.

12.4 Routing over and between the macros
----------------------------------------

The macros block M1 to M4, and M5 to M7 cross them. Release 1.5's routed layout (run r33), in
which the frames stand on the halves' ground, carries the M6 nets over the frames' southern
and northern halves listed below, counted by ``scripts/macro_crossings.py`` as every net with a
wire over the band. The halves keep those bands, but the frames' own nets move with
the halves' pins (R37). The read data of bits 64 to 127 of both frames (62 and 63 nets) leave
the high halves, and the write data of bits 0 to 63 (47 and 56 nets over the northern halves
in run r33) move to the low halves. The last column gives the counts with these nets moved.

==============================  ==========  ==========  ================  ===============
Band, release 1.5               M6 tracks   Nets, r33   Becomes           Nets, moved
==============================  ==========  ==========  ================  ===============
Pass frame 0, southern half     656         236 (36%)   frame 0, low      about 220 (34%)
Pass frame 0, northern half     656         129 (20%)   frame 0, high     about 145 (22%)
Pass frame 1, southern half     656         288 (44%)   frame 1, low      about 219 (33%)
Pass frame 1, northern half     656         177 (27%)   frame 1, high     about 246 (38%)
West dose plane, lower, south   175         135 (77%)   unchanged         135 (77%)
third
==============================  ==========  ==========  ================  ===============

M5 and M7 carry at most 13 and 6 nets across any macro in run r33, none over the frames. The
frames' own nets stay west of them, except the read data, which reach the ``link_data``
registers east of frame 1, so frame 1's high half takes the read data of bits 64 to 127 of
both frames on their way east. No half reaches the 44% of release 1.5's busiest frame band. The 1.2 um
between the halves adds about 25 M4 and 33 M2 tracks west to east past each frame, which the
keep-outs leave free of cells. The band south of the frames keeps its 19.44 um, because the low
halves stand where release 1.5's frames begin. Release 1.5's one listed edge (M4 at 153.33,
17.10 um) lies in it, south of the gap between the frames, and carries rasterizer and clock
nets, none of the frames'. The west frame's keep-out moves 6.048 um east, which
widens the rows west of frame 0 by the same amount, from the south band up to the fault map.
The west lower plane's southern third keeps its 135 nets on 175 tracks, since the
coverage lanes' route to the accumulator does not change. The route stage, its reserve of
15% of the horizontal tracks and the routability-driven placement at 85% of the tracks are
release 1.5's.

12.5 Keep-outs and row fill
---------------------------

The floorplan-only run cuts the rows round the eleven macros and their keep-outs as listed
below, against release 1.5's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Release 1.5
     - Derivative
   * - Row pieces
     - 1,323
     - 1,415
   * - Row area outside macros and keep-outs (um\ :sup:`2`)
     - 13,746.6
     - 14,223.3
   * - Tap and end-cap cells
     - 3,360 (98.0 um\ :sup:`2`)
     - 3,547 (103.4 um\ :sup:`2`)
   * - Final cells with taps, filling those rows
     - 9,719 um\ :sup:`2`, 70.7% (run r33)
     - about 9,745 um\ :sup:`2`, about 68.5% (estimate)

The smaller pin-side keep-outs give back 476.7 um\ :sup:`2` of rows: 378.9 um\ :sup:`2` on 232
rows widened by 6.048 um west of frame 0 and 150.2 um\ :sup:`2` in 92 new pieces, less 52.4
um\ :sup:`2` for four rows cut by the taller column of halves. The 92 new pieces (y 83.16 to
107.88 um) lie in the 6.0 um strip between the fault map's keep-out and the west frame's,
which the frame's move east opens. They hold cells like any other row and carry their own end
caps.

12.6 Power grid and static drop
-------------------------------

The grid is release 1.5's (section 11.6): rails on M1 and M2, M9 straps of 0.4 um every 2.7 um
of each net, and M8 straps over the macros, which the macro grid lays over each half as it did
over each frame, at the same pitch and offset. Only the M8 straps and the M4-to-M9 stacks over
the frames follow the new places. The locked planning figures give two 256 x 64 SRAMs 2.5 mW
each in place of one 256 x 128 SRAM at 4 mW, so the frames' planning power rises from 8 to
10 mW and the slice's from 22 to 24 mW. The views charge each macro's clock pin 2 x 1.345 pJ
per cycle and 128.9 uW of leakage, and in run r33 each frame view drew 2.83 mW, so the two
added macros add about 5.7 mW at 1.0 GHz (R38). The streaming power becomes about 87.5 mW
against release 1.5's 79.9 mW, 10% more. The frames draw about 21.3 mW of it instead of 13.7
mW, through the same straps. In run r33 the worst drop, 0.633%, stands over the dose planes,
and the frames' region reads 2.07 mV on VSS. Scaled by the frames' power that becomes about
3.2 mV (0.46%), so the worst drop stays over the planes at about 0.63%, within the 3% limit.

12.7 Taps and spares
--------------------

Taps stand every 25 um along the rows as in release 1.5. The spare clusters are those of
section 10 with release 1.5's pattern of 16 um diamonds, so the derivative expects about 55
clusters (0.5% to 2% of the cell area). The smaller keep-outs let a few centres that moved off
the frames' keep-outs in release 1.5 stay nearer their place, and one of release 1.5's
clusters, which stood north of frame 1, falls inside the taller column's keep-out and moves
north by the spare script's rule. The spare check holds every
point of the row area within 20 um of a cluster along the axes, the rows beside the frame
halves and the 3.0 um strip west of frame 0 among them.

12.8 Growth to the final utilization
-------------------------------------

The derivative's synthesis gives 56,956 cells and 8,316.2 um\ :sup:`2`, 12 um\ :sup:`2` more than
release 1.5's. The starting utilization is derived below.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Area (um\ :sup:`2`)
   * - Standard cells after synthesis
     - 8,316.2
   * - Spare cells (estimate, as release 1.5)
     - 85.0
   * - Taps and end caps, as the floorplan places them
     - 103.4
   * - Macros, by their outlines
     - 5,688.1
   * - Sum
     - 14,192.7
   * - Core, 178.416 x 125.280 um
     - 22,352.0
   * - Starting utilization
     - 63.5%

The floorplan check holds the derivative to 63.5% within one point, and to release 1.5's
outline. The cells grow as in release 1.5, by about 1,230 um\ :sup:`2`, and by up to 2
um\ :sup:`2` of added hold cells, to about 69.0% at the end.

12.9 Trial layouts
------------------

Each arrangement is judged at placement and global route, as a recorded trial with its
congestion map and worst paths. Detailed routing starts only with no overflow beyond the
edges that the route stage allows, each named, and with timing nearly met.

The trials are recorded in runs r35 and r36 and listed below. The floorplan-only run that
informed the plan placed no cell. Trial 1 had no gcell edge over the reserve at global routing
and +10.5 ps of setup after the clock tree, so detailed routing went ahead on it. Its sign-off
run found the test-enable net of the clock gates over the slew limit, which the flow's repair
had not seen under the case analysis, and trial 2 repaired it in the ECO round. Trial 2, rebuilt
from a clean tree, is the layout of the closing run r36. The core reset mend needed a new
layout, and trial 4 is the layout of the closing run r41.

.. list-table::
   :header-rows: 1
   :widths: 16 28 18 18 20

   * - Trial
     - Change
     - Global route
     - Flow's slack, setup and hold
     - Sign-off
   * - Floorplan only (r35)
     - the places of section 12.3
     - not run
     - not run
     - not run; 63.50% at the floorplan
   * - 1 (r35)
     - the plan with findings R35 to R38
     - no edge over the reserve
     - +10.5 ps after the tree; +60.9 and +12.1 ps after the ECO stage
     - setup +70.2 ps, hold +10.9 ps; ``electrical`` failed on the test-enable net (355.8
       ps against 320 ps)
   * - 2 (r35, r36)
     - test-enable nets repaired in the ECO round; settings at the plan's 63.5%
     - no edge over the reserve
     - +10.5 ps after the tree; +60.9 and +12.1 ps after the ECO stage
     - setup +70.2 ps, hold +10.9 ps, 26 checks passed; ``power`` and ``ir`` open on the
       locked planning figure of the absent 256 x 128 SRAM
   * - 3 (r40)
     - the core reset mend of section 11.10, ``fig_ready`` alone cleared one edge ahead
     - no edge over the reserve
     - +56.9 ps after the tree; +60.2 and +12.1 ps after the ECO stage
     - setup +72.4 ps, hold +11.2 ps, 28 checks passed, ``record`` failed on new figures;
       1,174 hold cells
   * - 4 (r40, r41)
     - ``link_valid`` cleared one edge ahead as well
     - no edge over the reserve (map ``runs/frame_pairs_congestion.png``)
     - +29.8 ps after the tree; +67.2 and +12.0 ps after the ECO stage
     - SIGNOFF PASS, 28 checks, setup +76.5 ps, hold +11.1 ps; 1,338 hold cells, over the
       ceiling of 1,249

Trial 2 ended at 68.88% of the core (sign-off's figure), and its cells with taps fill 68.3% of
the free rows (9,708.9 of 14,223.3 um\ :sup:`2`), against the plan's 69.0% and 68.5%. Trial 4
ended at 68.82%.
