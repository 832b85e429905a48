Top clock tree, first attempts
==============================

The top's clock has about 15,900 flops, 28 clock gates, 33 memory clock pins and the eight tile clock pins.
The tile's own insertion delay is about 280 ps at SS, so each tile pin should see the clock that much before the top's registers.

The first attempt ran the stock tree builder on everything.
It put the clock gates on the tiles' branch (logged as 36 sinks for macros) and ended at:

.. code-block:: text

   corner    setup_wns    setup_tns     hold_wns     hold_tns
   SS           -94.98    -10652.65      -102.70    -42968.24
   FF           108.22         0.00      -118.85   -206659.14

The second attempt took the tiles and memories off ``clk``, built the register tree with the stock builder, a symmetric tree for the tile pins, one buffer for each memory, and delay buffers to line the leaves up.

.. code-block:: text

   register arrivals at SS: min 251, p10 517, p50 558, p90 598, max 658 ps
   SS  setup -79.7 ps / -17.4 ns (ingest port registers), hold -54.0 ps / -2.3 ns
   FF  setup +109.6 ps, hold -69.1 ps / -55.6 ns (memory pins)
   1,276 leaf delay buffers, 13,044 hold buffers
   mean register insertion delay 596.3 ps (SS), 381.9 ps (FF)

The spread comes from long clock runs between the slots, which net repair buffered on some branches only.
The memories were hooked up before the leaf delays and arrive 98 ps early at worst.
Routing was not started on this tree.
The next attempt designs the tree from the floorplan: a balanced trunk along the strip to one tap per slot, each slot's registers, gates and memories below its tap, and each tile pin early by the tile's insertion delay.

Across the tile's edge after this tree, at SS: into the tiles setup +27.4 ps and hold +136.3 ps, out of them setup +181.9 ps and hold +32.5 ps.
