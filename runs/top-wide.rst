Top placement with the tile matched to the slot width
=====================================================

With the tile 80.5 um wide, eight slots fit a die of 726 by 308 um.

.. code-block:: text

   die 725.976 x 308.340 um, aspect 2.35, planned 715 x 275 um
   wns max -7.90
   tns max -7.90
   worst slack min 11.50
   CHECK PASSED on build/fdtd_top/9_place.odb

The worst path runs from the port ``trc_ready`` to the trace queue's count, inside the top.
The tile's views still come from the placed tile with no clock tree, so paths across the tile's edge are not yet judged; the tile's clock tree run will replace them.

The top synthesizes to 55,126 cells, 3,449 of them buffers and ties.
That is above the locked 32,000 and the 48,000 that sign-off's size check allows at synthesis.
Of the 15,854 flops, each feeder holds 1,433 (two 352-bit read registers, the input buffer and the pair registers) and each record merge 314.
Every ASAP7 scan-capable flop has only a QN output, so a flop that drives a memory, a tile pin or another flop needs an inverter: 9,935 of the top's cells are inverters.
This stays open in ``signoff/pending``.
