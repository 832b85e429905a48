Tile placement on a core matched to the slot width
==================================================

The tile's core is 78.3 um wide, the width of the slot's memory columns plus margin, and 113.94 um tall for 54% utilization.

.. code-block:: text

   core 78.30 by 113.94 um for 4810.9 um2 of cells at 53.9%
   wns max -7.57
   tns max -64.37
   worst slack min 11.88
   CHECK PASSED on build/fdtd_tile/8_place.odb

Timing is within the placement target (WNS no worse than -47 ps).
Placement with taps, port buffers and repair reaches 57.2% of the core.
The worst paths are the lanes' second multiply (``U`` times the halves of ``d``), which clock tree synthesis and repair are expected to close.
The views written from this database have no clock tree, so their clock arcs are not usable by the top; the next tile run adds the tree.
