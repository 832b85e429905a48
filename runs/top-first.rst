Top placement with the square tile
==================================

The top's first placement used the square tile of ``tile-square`` (96.66 um).
Slots are computed from the tile and memory sizes, so the die grew with the tile.

.. code-block:: text

   die 849.3 x 288.9 um, aspect 2.94
   cells after synthesis 55,085, after placement 58,883
   worst slack +38.4 ps (setup at SS), +29.9 ps (hold, ideal clock)
   CHECK PASSED

The tile's timing view was written from the placed tile before any clock tree.
It gave ``clk`` 934 fF and a clock arc of 3,714 ps, which moved every tile output about 3.7 ns early, so paths across the tile's edge were meaningless.
The slack above was taken with a scratch copy of the view without those arcs, and only paths inside the top count from this run.

With the pins of each stream spread along the whole edge, ``out_ready`` to the egress counters failed by 141 ps.
Grouping each stream's pins together fixed it, and the bridge's order is kept.

The die's aspect missed the 2.5:1 target, which led to the tile of a fixed width (``tile-wide``) and the run ``top-wide``.
