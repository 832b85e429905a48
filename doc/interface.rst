=======================
Grayling-FDTD interface
=======================

The block has one clock, one synchronous reset and three valid and ready streams: 256-bit input, 192-bit output and a 64-bit receiver trace.
Every port and register is in the one ``clk`` domain, so the block has no clock-domain crossing.
Every port sits on the north edge, where the fabric bridge abuts.
The arithmetic, the frame rules and the reset timing referred to here are in the block plan.

Ports of ``fdtd_top``
=====================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - 1.0625 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 32 cycles
   * - ``in_valid``
     - in
     - 1
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - input beat taken at this edge if ``in_valid`` is high
   * - ``in_data``
     - in
     - 256
     - four points, or a configuration beat
   * - ``in_tag``
     - in
     - 1
     - high on configuration beats
   * - ``out_valid``
     - out
     - 1
     - output beat valid
   * - ``out_ready``
     - in
     - 1
     - output beat taken at this edge if ``out_valid`` is high
   * - ``out_data``
     - out
     - 192
     - four updated points
   * - ``trc_valid``
     - out
     - 1
     - trace record valid
   * - ``trc_ready``
     - in
     - 1
     - trace record taken at this edge if ``trc_valid`` is high
   * - ``trc_data``
     - out
     - 64
     - one trace record
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable; low in ``func``
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs, one for each slot
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

A transfer happens at a rising edge of ``clk`` where valid and ready are both high.
Once valid is high, the sender keeps it high and the data unchanged until the transfer.
``in_ready``, ``out_valid``, ``out_data``, ``trc_valid`` and ``trc_data`` come from registers (``in_ready`` is ANDed with a reset stage register).

Beat formats
============

Input point ``i`` (``i`` = 0 to 3, column ``4b + i`` of beat ``b`` in the row) sits in ``in_data[64i+63:64i]``.

.. list-table:: Input point
   :header-rows: 1

   * - Bits
     - Field
   * - 23..0
     - ``p``, Q4.20
   * - 47..24
     - ``p_old``, Q4.20
   * - 61..48
     - ``c``, unsigned Q0.14
   * - 62
     - source flag
   * - 63
     - receiver flag

Output point ``i`` sits in ``out_data[48i+47:48i]``.

.. list-table:: Output point
   :header-rows: 1

   * - Bits
     - Field
   * - 23..0
     - new ``p`` after eight steps
   * - 47..24
     - ``p`` of the seventh step, which the new ``p`` replaced

The output point is the first 48 bits of an input point, so the fabric can send it back for the next pass with its model word added.
A frame's beats are in raster order, ``W / 4`` beats a row, ``H`` rows.
The configuration beats and the trace record are laid out in the block plan.

Pin order on the north edge
===========================

Pins run west to east in this order, which is the bridge's bit order.
Within a bus, bit 0 is furthest west.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
   * - input stream
     - ``in_valid``, ``in_ready``, ``in_tag``, ``in_data[0]`` to ``in_data[255]``
   * - clock, reset and scan
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``, ``rst_n``, ``clk``, ``scan_out[0]`` to ``scan_out[7]``
   * - output stream
     - ``out_valid``, ``out_ready``, ``out_data[0]`` to ``out_data[191]``
   * - trace stream
     - ``trc_valid``, ``trc_ready``, ``trc_data[0]`` to ``trc_data[63]``

The input stream takes the west part of the edge, the output and trace streams the east part, and the clock sits near the middle.

Ports of ``fdtd_tile``
======================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - clock
   * - ``rst_n``
     - in
     - 1
     - south
     - the slot's reset stage
   * - ``cfg_valid``
     - in
     - 1
     - south
     - configuration write
   * - ``cfg_addr``
     - in
     - 7
     - south
     - tile address (0x00 to 0x1F profile, 0x20 ``W``, 0x21 ``H``, 0x22 step, 0x23 source sample)
   * - ``cfg_data``
     - in
     - 24
     - south
     - write data
   * - ``in_valid``
     - in
     - 1
     - south
     - window column pair valid
   * - ``in_ready``
     - out
     - 1
     - south
     - registered ready
   * - ``in_data``
     - in
     - 320
     - south
     - window column pair
   * - ``out_valid``
     - out
     - 1
     - east
     - updated pair valid
   * - ``out_ready``
     - in
     - 1
     - east
     - ready of the next feeder, or of ``egress``
   * - ``out_data``
     - out
     - 128
     - east
     - two updated points
   * - ``trc_valid``
     - out
     - 1
     - east
     - record valid
   * - ``trc_ready``
     - in
     - 1
     - east
     - ready of the slot's merge
   * - ``trc_data``
     - out
     - 64
     - east
     - one record
   * - ``scan_en``
     - in
     - 1
     - south
     - scan enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 1
     - south
     - scan chain input
   * - ``scan_out``
     - out
     - 1
     - east
     - scan chain output

.. list-table:: Window column pair (tile ``in_data``) for centre row ``y``
   :header-rows: 1

   * - Bits
     - Field
   * - 47..0
     - ``p`` of row ``y-2`` (even column in 23..0, odd in 47..24)
   * - 95..48
     - ``p`` of row ``y-1``
   * - 143..96
     - ``p`` of row ``y``
   * - 191..144
     - ``p`` of row ``y+1``
   * - 239..192
     - ``p`` of row ``y+2``
   * - 287..240
     - ``p_old`` of row ``y`` (even in 263..240, odd in 287..264)
   * - 319..288
     - model word of row ``y`` (even in 303..288, odd in 319..304)

The tile's ``out_data`` holds two points in the input point format: the even column in bits 63..0 and the odd column in 127..64, each with the new ``p`` in 23..0, the replaced ``p`` in 47..24 and the model word in 63..48.
The tile counts rows and pairs itself from ``W`` and ``H``.
It gets exactly ``H * W / 2`` window pairs a frame, and a write to 0x20 or 0x21 restarts its counters.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome at the ports
   * - configuration beat while a frame is in the chain
     - ``in_ready`` is low for the beat until ``out_valid`` has carried the frame's last beat; the new values apply from the next frame, never to the one in flight. ``in_ready`` is high again at the rising edge 10 cycles after the one that carried the frame's last output beat, unless a configuration window or a reset keeps it low.
   * - first data beat after a configuration beat
     - held until the writes have reached every slot; the frame then uses every value written
   * - any beat after a configuration beat
     - ``in_ready`` is low at every rising edge after the one that took the configuration beat until it rises for the edge ``13 + n`` cycles later, where ``n`` is the beat's number of writes (3 for kind 0, 8 for kind 1 and 16 for kinds 2 and 3), unless a reset comes first
   * - next frame's first beat while a frame is in the chain
     - held like a configuration beat. ``in_ready`` is high again at the rising edge 10 cycles after the one that carried the frame's last output beat, unless a configuration window or a reset keeps it low.
   * - ``out_ready`` and ``trc_ready`` both low
     - the chain stalls once its buffers fill, ``in_ready`` falls, and no beat or record is lost or reordered; either stream may be released first
   * - ``trc_ready`` low alone
     - output beats continue until a tile must leave a record; that tile then stalls, and the chain behind and ahead of it stalls too
   * - two receivers in one pair
     - both records leave the tile, even column first, one cycle apart
   * - records of different tiles
     - order between tiles is free; each tile's own records stay in raster order
   * - reset in mid-traffic
     - see the block plan, section Reset; the interrupted frame's output is incomplete and is discarded by the fabric
   * - a beat in the first cycle after reset ends
     - not taken; the beat waits for the edge where ``in_ready`` is first high again, which the block plan, section Reset, gives
