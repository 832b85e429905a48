Tile placement on a square core
===============================

With the delay-oriented synthesis, the tile placed within the timing target, but its square core came out far larger than the plan assumed.

.. code-block:: text

   Die / core            96.66 um / 94.50 um square
   synthesized utilization  53.9 %
   wns max -6.47
   tns max -65.2
   worst slack min 12.0   (hold at SS)

The plan counted on a tile of about 76 um, from 27,000 cells at 3,100 um2.
The tile has 31,914 cells and 4,811 um2 with scan flops, so at 54% it needs about 8,900 um2 of core.
Eight square tiles with their channels need about 870 um, and the top's first floorplan grew to 849 by 289 um (2.9:1).

The slot's memory columns are 74 um wide (33.25 + 24 + 16.72), so the tile's core is now fixed at 78.3 um wide and its height follows from the area.
That keeps the slot pitch near 88 um and the die near the planned width.
The next run is ``tile-wide``.
