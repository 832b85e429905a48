Tile trial placement, stock adders
==================================

The first tile netlist went through synthesis and placement with Yosys's own adder mapping and ABC's area script.
Timing at SS, with scan flops, 5% derates, 28 ps uncertainty and an ideal clock:

.. code-block:: text

   wns max -340.47     (after global placement)
   wns max -272.83     (after placement)
   tns max -104779.69
   g_lane[1].u_lane.damped_high[36]$_DFF_P_/D  885.05 1157.89 -272.83 (VIOLATED)

The worst paths ran through the partial products of the lanes' multiplies, as long chains of XNOR and MAJ cells.
Every add of 25 bits or more came out as a ripple carry chain.

Synthesis now maps adders with the platform's Kogge-Stone map, runs ABC with a delay script against the 941 ps clock, and the place stage runs ``repair_timing -setup``.
Yosys's ``-booth`` option was tried and made timing worse, so it is not used.
The next run is ``tile-square``.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-trial
     - tile-square
   * - WNS after global placement (ps)
     - -340
     - -48
   * - WNS after placement (ps)
     - -273
     - -6.5
   * - Cells
     - 32,572
     - 33,533
