Workload throughput, 514 cycles a row
=====================================

The first full bench run of the workload (1,024 by 24 points) printed:

.. code-block:: text

   FIGURE row_cycles 514
   FIGURE fill_cycles 8378

A monitor on every link in a steady window of 3,000 cycles showed 2,981 transfers on each link and the losses starting inside a tile.
The tile's stall enable fell for one cycle whenever a pair held two receivers, since its trace buffer took one record a cycle.
The input and every unit run at exactly one pair a cycle, so each such stall, in any of the eight tiles, cost the whole chain a cycle.
A feeder then turns a one-cycle bubble into two, because its banks alternate read and write cycles.
At one receiver in 64 points, about one such pair a row occurs over the eight tiles.

The trace buffer now takes both records of a pair in one cycle, and the tile stalls only when the buffer lacks room.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - ``row_cycles``
     - 514
     - 512
   * - ``fill_cycles``
     - 8,378
     - 8,340
   * - ``1024 * row_cycles + fill_cycles``
     - 534,714
     - 532,628

The goal is 535,000.
A feeder still doubles any bubble that reaches it; that costs throughput only when something stalls, such as a dense receiver row or back-pressure on a stream.
