=========================
Grayling-FDTD block plan
=========================

Grayling-FDTD advances a 2-D acoustic slice by eight leapfrog time steps in one pass.
The slice streams in from the fabric bridge in raster order, runs through a chain of eight identical stencil tiles, each one time step behind the one before, and streams back out.
Points flagged as receivers also leave a 64-bit trace record at every step.
The block is built in ASAP7 and closed at 1.0625 GHz (941 ps) at SS 0.63 V 100 C with 5% OCV, with hold closed at FF as well.

This document is the specification of the block.
The ports, beat formats and what is seen at the ports are in the interface specification (doc/interface.rst).

Structure
=========

The block has two levels.
The tile, ``fdtd_tile``, is a hardened partition and is placed eight times (``u_tile_0`` to ``u_tile_7``).
The top, ``fdtd_top``, holds everything else: the input registers and the configuration decoder at the west end, one feeder with its line buffer for each tile, the trace record link and queue, and the output packer at the east end.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ``ingest``
     - top
     - input registers, splits each 256-bit beat into two column pairs, holds a frame or a configuration beat until the chain is empty
   * - ``cfg_decode``
     - top
     - turns configuration beats into writes on the configuration bus
   * - ``feeder`` (x8)
     - top
     - line buffer of one tile, builds the window column pair that the tile needs and writes the stored rows back shifted by one row
   * - ``trace_merge`` (x8)
     - top
     - merges one tile's records into the record link that runs from slot to slot
   * - ``trace_queue``
     - top
     - 64-record queue in the 64x64 register file macro, drives the trace stream
   * - ``egress``
     - top
     - packs the last tile's two points a cycle into 192-bit output beats, counts the frame
   * - ``reset_pipe``
     - top
     - synchronous reset pipeline, two stages for each slot
   * - ``window_rf``
     - tile
     - 30 x 24-bit window register file, two write ports, fourteen read ports, circular addressing
   * - ``lane`` (x2)
     - tile
     - the update of one point each cycle
   * - ``damping``
     - tile
     - 32-entry profile table, the x and y factors and their product
   * - ``tile_ctrl``
     - tile
     - handshakes, position counters, edge masks, stall enable, trace records

``LANES`` in the package ``fdtd_pkg`` is 2.
The line-buffer word, the bank layout and the window are all built around a column pair, so the value is fixed by the layout rather than being a free parameter.
One lane would need 1,048,576 cycles for a 1,024 x 1,024 slice before the fill, about twice the throughput limit, and three lanes need more line-buffer bandwidth than the 33 macros give.

Size
====

The tile was planned at 27,000 cells and synthesizes to about 32,000.
The top's own logic was planned at 16,000 cells, and its first synthesis with two lanes gave 55,126 (run ``top-wide``), so the top's estimate is now 55,000 and its limit twice that, 110,000.
The first estimate left out two things.
Each feeder keeps its word registers in flops (1,433 a feeder, so about 11,500 in the top), and ASAP7's scan flops have only a QN output, so synthesis puts an inverter behind most of them (about 9,900 in the top).
Sign-off counts 51,668 cells in the routed top, leaving out buffers and ties.
The inverters could be folded into the logic that reads the flops, which is area recovery for a later revision and is not done in this one.

Numbers and the update
======================

Each point carries three values.

.. list-table:: Point data
   :header-rows: 1

   * - Value
     - Width
     - Format
   * - pressure ``p``
     - 24
     - two's complement Q4.20
   * - older pressure ``p_old``
     - 24
     - two's complement Q4.20
   * - model word
     - 16
     - bits 13..0 ``c``, bit 14 source flag, bit 15 receiver flag

``c`` is an unsigned Q0.14 fraction with the 1/12 of the fourth-order stencil folded in.
The damping ``d`` is unsigned Q1.11.
The source sample ``s`` is Q4.20 and is set for each tile by configuration.

For the point at column ``x`` and row ``y`` the tile computes::

    new = d * (2*p - p_old + c*(16*S1 - S2 - 60*p) + s)

``S1`` is the sum of the four nearest points (``x-1``, ``x+1``, ``y-1``, ``y+1``) and ``S2`` the sum of the four next-nearest points (``x-2``, ``x+2``, ``y-2``, ``y+2``).
Any point outside the slice reads as zero.
``s`` is added only where the point's source flag is set.

Every step below is exact except the three narrowings, which round half to even and then saturate.
Rounding ``v`` by ``k`` bits takes ``q = floor(v / 2^k)`` and the remainder ``r = v - q * 2^k``.
The result is ``q + 1`` when ``r > 2^(k-1)``, ``q + (q mod 2)`` when ``r = 2^(k-1)``, and ``q`` otherwise.

.. list-table:: Intermediate values
   :header-rows: 1

   * - Name
     - Definition
     - Width
   * - ``S1``, ``S2``
     - sum of four 24-bit points
     - 26 signed
   * - ``L``
     - ``16*S1 - S2 - 60*p``
     - 31 signed
   * - ``P``
     - ``L * c``
     - 45 signed
   * - ``M``
     - ``P`` rounded by 14 bits
     - 31 signed
   * - ``B``
     - ``2*p - p_old + s`` (``s`` only at a source point)
     - 26 signed
   * - ``U``
     - ``M + B``
     - 32 signed
   * - ``D``
     - ``U * d``
     - 44 signed
   * - ``new``
     - ``D`` rounded by 11 bits, saturated to 24 bits
     - 24 signed

``|L|`` is at most ``2^30 - 64`` (in units of ``2^-20``), so ``M`` always fits 31 bits and its saturation never acts.
It is kept in the model and the RTL all the same, as a bound check.
The final narrowing saturates to the range ``-2^23`` to ``2^23 - 1``.

Damping
-------

Each tile keeps a 32-entry profile table of 12-bit Q1.11 factors.
For a point at ``(x, y)`` in a slice of ``W`` by ``H`` points, the distances to the nearest edge are ``ex = min(x, W-1-x)`` and ``ey = min(y, H-1-y)``.
Entries past 31 use entry 31, so ``dx = T[min(ex, 31)]`` and ``dy = T[min(ey, 31)]``.
The product ``dx * dy`` (24 bits, Q2.22) is rounded by 11 bits and saturated to 12 bits unsigned (at most 4,095), which gives ``d``.
A profile of 2,048 in every entry gives ``d = 1.0`` everywhere.

Worked example
--------------

Take ``p = 1.0`` (0x100000) at the centre with every neighbour zero, ``p_old = 0``, ``c = 0.5`` (8,192) and ``d = 1.0``.
Then ``L = -60 * 2^20``, ``P = L * 8192``, ``M = -30 * 2^20``, ``B = 2^21`` and ``U = -28 * 2^20``.
``D = U * 2048`` and ``new`` rounds to ``-28 * 2^20``, which saturates to ``-2^23`` (-8.0).

Dataflow
========

A point's slice is ``W`` columns by ``H`` rows, sent row by row from ``y = 0``, with ``x`` rising along the row.
The tiles work on column pairs: pair ``j`` holds columns ``2j`` and ``2j+1``.
Each tile takes one pair a cycle and updates both of its points, one in each lane.

Slice size
----------

``W`` is a multiple of 4 from 8 to 1,024.
``H`` runs from 1 to 1,024.
The upper bounds come from the line buffer (256 words a bank, two banks, two columns a word) and from the 10-bit ``x`` and ``y`` of the trace record.
The lower bound on ``W`` comes from the bank hazard below.
A size outside these ranges is not supported and its outcome is not specified.

Line buffer
-----------

Each feeder keeps, for every column pair, the four rows of ``p`` above the incoming row, and ``p_old`` and the model word of the two rows above it.
That is 352 bits a column pair, held in one ``fakeram7_256x256`` and one ``fakeram_256x128`` (384 bits).
Pairs alternate between two banks: pair ``j`` lives in bank ``j mod 2`` at address ``j div 2``.

.. list-table:: Line-buffer word for pair ``j`` while row ``r`` arrives
   :header-rows: 1

   * - Macro
     - Bits
     - Content
   * - 256x256
     - 47..0
     - ``p`` of row ``r-4`` (even column in 23..0, odd column in 47..24)
   * - 256x256
     - 95..48
     - ``p`` of row ``r-3``
   * - 256x256
     - 143..96
     - ``p`` of row ``r-2``
   * - 256x256
     - 191..144
     - ``p`` of row ``r-1``
   * - 256x256
     - 223..192
     - model word of row ``r-2`` (even in 207..192, odd in 223..208)
   * - 256x256
     - 255..224
     - model word of row ``r-1``
   * - 256x128
     - 47..0
     - ``p_old`` of row ``r-2``
   * - 256x128
     - 95..48
     - ``p_old`` of row ``r-1``
   * - 256x128
     - 127..96
     - unused, written as zero

When pair ``j`` of row ``r`` arrives, the feeder reads the word, sends the tile the window column pair for centre row ``y = r - 2`` (rows ``r-4`` to ``r`` of ``p``, and ``p_old`` and the model of row ``r-2``), and writes the word back shifted by one row, with row ``r`` in the newest place.

A read at cycle ``t`` is written back at ``t + 3``, and a bank must never take a read in a cycle with a write-back on it.
Consecutive reads alternate banks, so a read would meet its bank's write-back only if it followed the read before it by one cycle and that one the read before by two, or the other way round.
The feeder therefore issues a read either in the cycle after the previous read or at least three cycles after it, never two.
At full rate every read follows the previous one by a cycle, so even pairs are read in even cycles and written in odd ones, and the odd bank the other way round.
A stall of ``L`` cycles delays the next read by ``L`` cycles, or by two when ``L`` is one, and the reads after it again come one a cycle.
``W / 2`` is even, so the banks alternate across a row's end as well, and rows follow each other with no turnover cycle.
The same word is read again ``W / 2`` pairs later, which must come after its write-back, so ``W / 2 >= 4`` and ``W >= 8``.

The macro's read data is registered in the cycle after every read, and a write-back is never held back.
A stall only delays the next read, and the feeder issues a read only when the tile's input buffer and the feeder's own output buffer can take the pair that it makes.

The first two input rows of a frame (``r = 0`` and ``1``) have a centre row above the slice, so the feeder stores them and sends nothing to its tile.
After the last input row, the feeder adds two rows of zero points (``r = H`` and ``H + 1``) on its own, so the tile gets a window for every row from 0 to ``H - 1``.
The line buffer is never cleared, because the tile masks rows outside the slice.

Window register file
--------------------

The window holds five rows by six columns of ``p``: three column-pair slots of ten entries each.
The incoming pair is written over the oldest slot, so nothing shifts, and a pointer names the slot of the centre pair.
Its two write ports write the even and the odd column of the incoming pair, five rows each, in one cycle.

The tile computes the centre pair ``j`` in the cycle in which pair ``j + 1`` is written.
The stencil of two points reads fourteen distinct values: columns ``2j-2`` to ``2j+3`` of the centre row, and columns ``2j`` and ``2j+1`` of the four other rows.
The file therefore has fourteen read ports.
Each port is a one-hot 6:1 AND-OR mux over its row's six entries.
Its select is registered one cycle ahead from the write pointer and the edge masks, and an all-zero select reads zero, which is how points outside the slice read as zero.

.. list-table:: Read ports
   :header-rows: 1

   * - Port
     - Row
     - Column
     - Used by
   * - 0 to 5
     - ``y``
     - ``2j-2`` to ``2j+3``
     - both lanes (``S1``, ``S2``, centre ``p``)
   * - 6, 7
     - ``y-2``
     - ``2j``, ``2j+1``
     - lane 0, lane 1 (``S2``)
   * - 8, 9
     - ``y-1``
     - ``2j``, ``2j+1``
     - lane 0, lane 1 (``S1``)
   * - 10, 11
     - ``y+1``
     - ``2j``, ``2j+1``
     - lane 0, lane 1 (``S1``)
   * - 12, 13
     - ``y+2``
     - ``2j``, ``2j+1``
     - lane 0, lane 1 (``S2``)

The last pair of a row is computed while the next row's first pair is written, since columns ``W`` and ``W+1`` are masked.
The next row's first pair is computed with columns -2 and -1 masked, so rows follow with no gap.
After the last pair of a frame, the tile takes one step of its own with no input, which computes the last pair.

Edge masks are:

* columns ``x-2``, ``x-1`` below 0 and ``x+1``, ``x+2`` from ``W`` up
* rows ``y-2``, ``y-1`` below 0 and ``y+1``, ``y+2`` from ``H`` up

Lane pipeline
-------------

Each lane is a pipeline of eleven stages behind the read ports, followed by the tile's output buffer.
No stage holds more than one wide add or half of a multiplier.

.. list-table:: Lane stages
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - read ports (6:1 mux) and the four pre-adds of opposite neighbours, 25 bits
   * - 2
     - ``S1`` and ``S2``; ``2*p - p_old``; ``60*p = 64*p - 4*p``
   * - 3
     - ``16*S1 - S2``; ``B`` (adds ``s`` at a source point)
   * - 4
     - ``L``
   * - 5
     - ``L`` times the low and the high seven bits of ``c``
   * - 6
     - ``P``, the sum of the two partial products
   * - 7
     - ``M``, rounded by 14 bits
   * - 8
     - ``U = M + B``
   * - 9
     - ``U`` times the low and the high six bits of ``d``
   * - 10
     - ``D``, the sum of the two partial products
   * - 11
     - ``new``, rounded by 11 bits and saturated

The damping unit computes ``d`` for both points of the pair alongside the lane.
The distances to the edges are taken from the position of the pair about to enter, the table index becomes a one-hot select by stage 2, the table is read in stage 3, the product ``dx * dy`` is built over stages 4 to 6 from three 4-bit parts of ``dy``, and stage 7 rounds it.
Each lane loads its own copy of ``d`` in stage 8, on the lane's clock gate and beside its multiply, because every bit of ``d`` drives a row of partial products.
The centre ``p`` and the model word travel with the pair, because the output carries the replaced ``p`` and the model word on to the next tile.
The position of a leaving pair comes from a second pair of counters at the output, which saves carrying it through eleven stages.

The pipeline stalls as a whole on one registered enable.
That enable drives the clock gates of the data stages, and the stage valid bits sit on ungated flops with the synchronous reset.
The slot's reset is ORed into every gate enable after the enable register, so a reset clocks a stalled pipeline.
The enable is low when the output buffer or the trace buffer could overflow with what is in flight, so both buffers are sized for the pipeline depth plus the enable's one cycle of delay.

Trace records
-------------

A point whose receiver flag is set leaves one record at every step, with the tile's new pressure.

.. list-table:: Trace record
   :header-rows: 1

   * - Bits
     - Field
   * - 63..44
     - step
   * - 43..34
     - ``y``
   * - 33..24
     - ``x``
   * - 23..0
     - new pressure

The step of tile ``k`` is ``step_base + k + 1``, modulo ``2^20``, where ``step_base`` is the step of the input plane ``p``.
Any ``step_base`` is accepted.
Records carry no frame number, so where two frames whose records are in flight together share steps, their records can be equal.
A tile writes both records of a pair with two receivers into its trace buffer in the same cycle, even column first.
Records leave each tile in raster order (``y``, then ``x``).
Slot ``k``'s merge passes the record link from slot ``k - 1`` and its own tile's records, taking turns when both wait, so the order between tiles is not fixed.
The link ends in the 64-record queue east of slot 7, which drives the trace stream.

The link takes one record a cycle for the whole chain.
The eight tiles together leave ``16 * rho`` records a cycle at a receiver density of ``rho`` records a point, so the link is fully loaded at one receiver in sixteen points.
Rows keep ``W / 2`` cycles while no row holds a run of more than four adjacent receivers and receivers are at most one point in sixteen, spread as evenly as every sixteenth point or runs of four every 64 points.
A longer run stalls each tile while its records drain.
In run ``bench-rates`` a single run of ``n`` receivers cost each tile at most ``n / 2`` cycles (4 for a pair-aligned group of eight, 16 for a run of 32).
Runs repeated at one point in sixteen cost each tile 1.2 cycles a run for groups of eight every 128 points, 3.0 for groups of 16 every 256 and 17.1 for groups of 32 every 512, since one run's records may still hold the link when the next run comes.
Other placements, random ones included, cost cycles wherever receivers cluster, and that cost is not specified.
Denser receivers, such as a whole row, stall the chain through the stall enables and lose no record.

Flow control
============

Every link between units, and between the top and a tile, is a valid and ready stream.
The receiver keeps a two-entry input buffer and drives ready from a register that is high when the buffer will have a free entry in the next cycle.
A transfer happens at a rising edge where valid and ready are both high.
No combinational path crosses a unit or the tile boundary.

The configuration bus has no ready.
It carries ``cfg_valid``, a 7-bit address and 24 bits of data, registered once in every slot, so it reaches slot ``k`` ``k + 1`` cycles after it leaves ``cfg_decode``.

Frames and configuration
========================

A frame is the ``H * W / 4`` untagged input beats of one slice.
The input beats of one frame may pause, but the fabric sends no configuration beat inside a frame.
A configuration beat, or the first beat of the next frame, waits at ``ingest`` (``in_ready`` low) until ``egress`` has sent the previous frame's last output beat.
Frames therefore never overlap in the chain, and every pass pays its own fill.
After a configuration beat, data beats are held until ``cfg_decode`` has sent all of its writes and they have passed slot 7.

Configuration beats are tagged (``in_tag`` high) and self-contained.
Bits 255..254 give the beat's kind, and each kind writes its own registers.
Several configuration beats may follow each other, in any order, and each takes effect for the next frame.

.. list-table:: Configuration beats
   :header-rows: 1

   * - Kind
     - Fields
   * - 0
     - ``W`` in bits 10..0, ``H`` in 26..16, ``step_base`` in 51..32
   * - 1
     - source sample of tile ``k`` in bits ``24k+23`` to ``24k``, ``k`` from 0 to 7
   * - 2
     - profile entries 0 to 15, entry ``i`` in bits ``12i+11`` to ``12i``
   * - 3
     - profile entries 16 to 31, entry ``16+i`` in bits ``12i+11`` to ``12i``

Bits not listed are ignored.
``W`` bits 1..0 are taken as zero.

.. list-table:: Configuration bus addresses
   :header-rows: 1

   * - Address
     - Register
     - Seen by
   * - 0x00 to 0x1F
     - profile entry (data 11..0)
     - tiles
   * - 0x20
     - ``W`` (data 10..0)
     - feeders, tiles, ``egress``
   * - 0x21
     - ``H`` (data 10..0)
     - feeders, tiles, ``egress``
   * - 0x22
     - ``step_base`` (data 19..0)
     - slots
   * - 0x28 + k
     - source sample of tile ``k`` (data 23..0)
     - slot ``k``

The tiles are identical, so a slot turns the bus into the tile's own map before passing it on.
Slot ``k`` writes ``step_base + k + 1`` to the tile's address 0x22 and its source sample to the tile's address 0x23, and passes 0x00 to 0x21 unchanged.

After reset, ``W`` and ``H`` are 1,024, ``step_base`` is 0, every source sample is 0 and every profile entry is 2,048 (a factor of 1.0), so a frame can be sent without any configuration.

Throughput
==========

A tile updates two points a cycle, so a 1,024-point row takes exactly 512 cycles.
Each feeder adds two rows after its input's last row, so the last tile ends sixteen rows after the input.
Eight steps on a 1,024 by 1,024 slice take about ``1,040 * 512 + 150 = 532,630`` cycles, against the limit of 535,000.
The top's workload run measures ``row_cycles`` (steady cycles per output row) and ``fill_cycles`` (first input beat to first output beat), and the goal is ``1024 * row_cycles + fill_cycles <= 535,000``.

The input stream needs one beat every two cycles, and the output stream sends one beat every two cycles.
Each stream is sized for four points a beat, twice the bandwidth needed.
An input pause or an ``out_ready`` drop of ``L`` cycles inside a frame delays the frame by at most ``L`` cycles (run ``bench-rates``, single stalls of up to 48 cycles).

Reset
=====

There is one clock, ``clk``, and one synchronous active-low reset, ``rst_n``.
The reset is pipelined through ``reset_pipe``, so it reaches each part of the block a fixed number of cycles after ``rst_n``.

.. list-table:: Reset stages
   :header-rows: 1

   * - Part
     - Stages after ``rst_n``
   * - ``ingest``, ``cfg_decode``, slot 0
     - 2
   * - slot ``k``
     - ``2k + 2``
   * - ``trace_queue``, ``egress``
     - 18

The minimum reset is 32 cycles: ``rst_n`` must be low at 32 consecutive rising edges.
That covers the 18 stages to the east end plus the eleven gated lane stages and the feeder's three, each clocked at least once while its reset is active.
A reset ends every frame and configuration in flight and restores the reset values of the configuration.

At the first two rising edges that sample ``rst_n`` low, ``in_ready`` follows its rules as before the reset, and a beat taken at either is lost in the reset.
It is low from the third.
It is first high again at the rising edge 21 cycles after the first one that samples ``rst_n`` high, once the east end has left reset.
``out_valid`` and ``trc_valid`` may still show beats of the interrupted frame for up to 18 cycles after ``rst_n`` is first sampled low, and never after that until new input has passed the chain.

Clock and test
==============

``clk`` enters at the middle of the north edge.
The top's tree drives the eight tile clock pins, the 33 macros and the top's flops, and is balanced against the tiles' own insertion delay.
A trunk along the north strip feeds the tile pins, and two balanced trunks feed the top's registers through one tap for each slot.
Each tile pin is clocked early by the insertion delay of the tile's timing view (its longest clock path), and each memory 75 ps early, which covers its hold time.
The tile's mean register insertion is about 37 ps below the view's figure at SS, so its registers run that much ahead of the top's, and the paths across the tile's edge are timed with that offset.
Port budgets count from the mean clock arrival at the top's registers, so a common insertion delay cancels.
The port registers sit close to that mean, and the integration notes give the insertion delay that the bridge's clock must match.

The finished tree is checked flat, with both levels' netlists and parasitics read together, at SS and at FF.
Each arrival is taken midway between its early and late values and is compared with the mean of the top's registers.
The window of 47 ps is 5% of the period, the bound that sign-off puts on port registers, and here it is applied to every register of each level.
The leads of the tiles and the memories are the ones planned above, so a lead may be larger than planned by up to 47 ps.
A tile's lead may also be smaller than planned by up to 47 ps, but a memory's never goes below zero, because a memory that is clocked late loses hold margin.

.. list-table:: Clock arrival limits
   :header-rows: 1

   * - Sinks
     - Limit
   * - the top's registers
     - within 47 ps of their mean
   * - each tile's registers
     - within 47 ps of that tile's own mean
   * - each tile's register mean
     - from 84 ps ahead of the top's mean to 10 ps behind it
   * - each memory clock pin
     - from 122 ps ahead of the top's mean up to that mean

Clock gates are ``ICGx1`` cells behind the ``clock_gate`` wrapper, with ``scan_en`` as the test enable.
Flops become scan flops after synthesis.
Each tile has one chain on its ``scan_in`` and ``scan_out`` ports, and the top joins its own flops and the tiles' chains into eight chains, one for each slot.
In ``shift`` mode the clock runs at 100 MHz (10 ns) with ``scan_en`` high.
In the RTL, ``scan_en`` high only forces the clock gates open.
The functional state and the RTL's assertions do not hold until a reset of at least 32 cycles follows.

In ``func`` mode ``scan_en`` is held low, so ``scan_in`` reaches only scan inputs that the flops do not select, and ``scan_out`` shows only the ends of the chains.
The constraints therefore give the scan ports ten cycles in ``func``, and their real budgets in ``shift``.
Sign-off's equivalence check, run with ``scan_en`` held at 0, compares the netlist with the RTL, in which ``scan_in`` drives nothing and ``scan_out`` is constant, and that covers the exception.

Floorplan
=========

The top is a rectangle of about 2.5:1, long side north, planned at 715 by 275 um.
Its width over height must stay between 2.25 and 2.75 (2.5 within 10%), and since the eight slots fix the width at about 726 um, this limits the height to between 264 and 323 um.

* A strip of about 10 um along the north edge holds the port registers, ``ingest`` and ``cfg_decode`` at the west end, and ``egress`` and the trace stream's registers at the east end.
* Eight slots of about 76 um follow west to east in chain order, with channels of at most 12 um between tiles.
* Each tile sits right under the strip. Its inputs come up from its feeder on its south edge, and its outputs leave on its east edge toward the next feeder.
* The tile is 80.5 um wide, the width of its slot's memory columns plus margin, and as tall as 54% utilization needs (122.6 um with Booth multiplies in the lanes).
* Each slot's four macros lie south of its tile in two columns, stacked two high (168 um). The 256x256 macros are mirrored so that their pins face east, the 256x128 macros face west, and the feeder's logic fills the channel of about 24 um between them.
* The trace queue's macro (8.4 by 28 um) sits east of slot 7's macros, where the record link ends.

Slot width is ``33.25 + 24 + 16.72 = 74`` um of macros and channel, under a tile of 80.5 um, plus the channel between tiles.
Height is ``10 + 122.6 + 12 + 168 + 1.1`` um plus the core margins, about 316 um, the last term being the gap between the two memories of a stack.
The plan first assumed a tile of 76 um square (27,000 cells at 3,100 um2).
The synthesized tile has about 33,000 cells and 5,100 um2 with scan flops, so a square tile would be about 100 um and eight slots would not fit the width.
A tile as wide as its memory columns keeps the die near 725 um and its aspect near 2.5:1.

The tile's core is 78.3 um wide and its height is sized from its synthesized area with scan flops for 54% utilization.
Tiles route their signals on M1 to M5 and end their grid in M6 straps, which are their supply pins and the only shapes on M6.
The tile's abstract therefore covers M1 to M5 only, and the top routes over the tiles on M6 and M7.
A cover on M6 would also close M7 to the top's global router, which takes a layer between a covered layer and its last layer as blocked, and the top would have no layer across a tile.
The top routes on M1 to M7, runs its grid on M8 and M9, and drops it to the tiles' M6 pins, to M5 straps over the macros (whose supply pins are M4 stripes) and to the strip and channels.

At each level, SLVT cells may be at most 32% of the standard cells, fill, decap and tap cells aside, to keep within the ASIC's leakage budget.
In the tile, the register file and its read muxes may take at most 30% of the cell area.

Power and drop
==============

The 3% static drop per rail is split as 1% inside the tile and 2% at the top.
Macro power is counted at 3 mW per 256x256, 2 mW per 256x128 and 0.8 mW for the trace queue.
The top's drop analysis also counts each tile's power, taken from the tile's own sign-off run on the workload's activity, and the analysis fails where a tile instance has no power.
The top is fed at bump sites, not along every strap.

Bump sites
----------

The bump map is the chip's.
Until the chip fixes it, the top is signed off against the map below, which is the block's own assumption.

The top's mesh runs VDD and VSS straps in pairs, 1.6 um wide with their centres 2.6 um apart, at a pitch of 5.4 um on M9 (running north to south) and on M8 (running east to west).
We place 15 um square micro-bumps at 43.2 um both ways, eight strap pitches, so every pad is centred on the crossing of an M9 pair and an M8 pair.
A pad then covers three M9 straps of each net and is joined only to those of its own net.
VDD and VSS alternate in a checkerboard with VDD at the south-west corner, so each net has one pad per 3,730 um2 and its nearest pads of the same net are 61 um away on the diagonals.

Columns use every eighth M9 pair whose pad lies wholly inside the die, starting from whichever of the first eight pairs gives the most pads, and on a tie the array nearer the middle of the die.
Rows follow the same rule on the M8 pairs.
On the present grid this gives 17 columns at ``x = 17.48 + 43.2 i`` um and 7 rows at ``y = 28.22 + 43.2 j`` um, which is 119 pads, 60 of VDD and 59 of VSS.
The west column is 17.5 um from the die edge and the east column 17.3 um.
With the mesh at 21.6 um, as first built, only 16 columns fitted, the east one 50 um from the edge, and the routed top's worst drop lay at the trace queue's memory in that margin (run ``top-signoff-first``); the finer mesh places a pair where a 17th column fits.

M9 is thin (0.4 ohm a square, 0.25 ohm per um along a 1.6 um strap), so a single feed point in the middle of a pad overstates the drop.
Each pad is therefore modelled as five points on each of its own net's M9 straps under it, 3.5 um apart along the middle 14 um of the pad.
``signoff/bumps.py`` reads the straps from the top's database, places the pads by this rule and writes the points as the ``[power]`` sources of the drop check.
It stops with an error when a pad covers no strap of its net, so a changed grid cannot silently move the feed.

Drop estimate
-------------

The tiles draw about 8 x 20 = 160 mW and the memories 16 x 3 + 16 x 2 + 0.8 = 80.8 mW.
With 60 to 120 mW for the top's own logic, the block draws 300 to 360 mW, which is about 0.47 A at 0.7 V for 330 mW, or 1.5 W/mm2 over the die.
Each pad then carries about 8.4 mA.

With the first mesh, one net had 1.6 um of strap in every 21.6 um on each layer, so it behaved as a sheet of 0.4 x 21.6 / 1.6 = 5.4 ohm a square; the 10.8 um mesh halved that to 2.7 ohm a square, and the present one with twice the metal to 1.35.
If a pad's current spreads radially from the pad's edge (7.5 um) to the edge of its own share of the die (a disc of 34.5 um radius), the drop is about::

    I Rs / (2 pi) * (ln(R / r) - (1 - r^2 / R^2) / 2) = 8.4 mA * 5.4 / (2 pi) * 1.05 = 7.6 mV

That is 1.1% of 0.7 V in the interior with the first mesh and half that with the present one, before the drop from M8 down to the cells.
The pads along the die edges and at the corners have no neighbours beyond them and fare worse.

PDNSim on the placed top after the clock tree, with the first mesh and the same 330 mW spread over the tiles, the memories and the top's cells by area, and M8 and M9 at 0.4 ohm a square, gives a figure for the whole grid.

.. list-table:: Static drop estimated before routing
   :header-rows: 1

   * - Feed
     - VDD worst
     - VSS worst
     - Added by the bumps, interior
     - Added by the bumps, worst
   * - every M9 strap along its length
     - 54 mV (7.7%)
     - 19 mV (2.7%)
     - 0
     - 0
   * - 112 pads, five points each
     - 67 mV (9.6%)
     - 34 mV (4.8%)
     - about 10 mV
     - 16 mV (VDD), 19 mV (VSS)
   * - 112 pads, one point each
     - 72 mV (10.3%)
     - 35 mV (5.0%)
     - about 10 mV
     - 19 mV (VDD), 20 mV (VSS)

The bumps alone add about 1.4% in the interior and up to 2.7% at the north-west and north-east corners.
The largest drop with every strap fed was in the row just north of each tile, whose VDD rail the core's M5 straps did not reach, because they stopped at the blocks' placement halo.
That row drew its current along the rails from the channels between tiles.
The grid's halo around the blocks is now one row smaller than the placement halo, so the straps reach that rail.
The pitch is already at the fine end of micro-bump practice, so when the first routed top missed its 2% (10.3%, run ``top-signoff-first``), the M8 and M9 straps were strengthened rather than the pitch made finer: their pitch went from 21.6 to 10.8 um.
These figures come from estimated power and an unrouted grid, and only the drop check on the routed top is signed off.

At 10.8 um the third routed top still dropped 2.86% on VDD at the trace queue's memory and 2.16% on VSS beside a memory clock buffer of slot 2 (run ``top-signoff-third``).
Its drop map, read layer by layer, showed where the voltage went.
At the memory, 14 mV was lost in the mesh between the bumps and the east end, 5 mV in the stacks from M8 down to the memory's M5 straps, and 0.4 mV from M5 into its M4 pins.
At the clock buffer, M5 was only 7 mV down, and the other 8 mV was lost along the M1 and M2 rails, because the buffer sat up to 5 um from the nearest M5 strap.
The same rails lost 4 to 5 mV in the band between the memories and the tiles.
The mesh now has a pair every 5.4 um with the pair's straps 1.0 um apart, which doubles the metal on M8 and M9 and the stacks into each memory, and the core's M5 straps are 5.4 um apart, so no cell is more than 2.7 um of rail from a strap.
The bump columns and rows stay where they were.

The project's own estimate (``make fdtd_top-drop``) runs PDNSim on any checkpoint of the top with the same bump points, the platform's layer resistances (M8 and M9 taking M7's sheet resistance), each instance's power from the top's last sign-off power table, each memory's figure above and each tile's own sign-off power.
On the third routed top it gives the sign-off figures exactly (2.86% and 2.16%), and it writes a drop map for each layer.
The grids below were compared with it on the same clock-tree database (run ``top-drop-mesh``).

.. list-table:: Drop estimate on the clock-tree database, 385 mW
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
   * - mesh 10.8 um, M5 10.8 um (the third routed top)
     - 20.0 mV (2.86%)
     - 15.1 mV (2.16%)
   * - mesh 5.4 um, M5 10.8 um
     - 12.6 mV (1.80%)
     - 11.4 mV (1.63%)
   * - mesh 5.4 um, M5 5.4 um
     - 8.8 mV (1.26%)
     - 7.5 mV (1.08%)

On the routed top of the repaired design's clean sign-off run, with that last grid, sign-off's drop check gives 8.71 mV (1.24%) on VDD at the trace queue's memory and 6.91 mV (0.99%) on VSS at a buffer of the top's logic, at 386.4 mW, and passes (run ``signoff-clean-5``).

Timing budgets
==============

.. list-table:: Port budgets of the top in ``func``
   :header-rows: 1

   * - Ports
     - Budget
   * - ``in_valid``, ``in_data``, ``in_tag``, ``out_ready``, ``trc_ready``
     - input delay 376 ps
   * - ``out_valid``, ``out_data``, ``in_ready``
     - output delay 423 ps
   * - ``trc_valid``, ``trc_data``
     - output delay 470 ps

Uncertainty is 28 ps for setup and 8 ps for hold, with 5% derates early and late on cells and nets, and 10% on the macros, which have a typical view only.
Every timing figure on a macro path is therefore an estimate.
