Top clock tree from the floorplan
=================================

The tree is now designed from the floorplan: one buffer at the clock pin, a symmetric trunk of BUFx12 along the north strip to the eight tile pins, and two balanced register trunks, one along the strip with a tap over each tile and one down the channel between tiles 3 and 4 and along the band under the tiles with a tap at each feeder channel.
Each register or gate joins its slot's tap, the tree builder builds below the 16 tap nets and the 28 gated nets (``-clk_nets``), and three rounds of measurement move early taps, gates and memories onto nets that line them up.
Each memory gets its own buffer aimed 75 ps ahead of the registers at SS, which covers its hold time, and the tile trunk arrives early by the tile view's insertion delay.

.. code-block:: text

   register arrivals at SS  min 506  p10 532  p90 573  max 600 ps   (mean 553.8)
   register arrivals at FF  min 313  p10 326  p90 357  max 376 ps   (mean 342.3)
   tile registers against the mean   -2.4 to -3.2 ps (SS), -5.4 to -6.0 ps (FF)
   memory clock pins against the mean  -98 to -13 ps (SS)
   setup WNS after repair  +17.3 ps (SS)  +213.4 ps (FF)
   hold WNS after repair   +19.4 ps (SS)   +7.5 ps (FF)
   hold buffers 5,775 (13,044 in the first attempt)

.. list-table::
   :header-rows: 1

   * - Figure
     - first attempt
     - trunk
   * - register spread at SS (ps)
     - 407
     - 94
   * - setup WNS at SS (ps)
     - -79.7
     - +17.3
   * - hold WNS at FF (ps)
     - -69.1
     - +7.5
   * - hold buffers
     - 13,044
     - 5,775

The clock-pin slew reaches 66 ps at SS; the 60 ps limit applies at TT and was not measured.
The gates lead their registers by 90 to 170 ps, which the enable paths from ``out_ready`` pay for; that path passes by 18.5 ps on this netlist.
The tile trunk is balanced to the view's ``max_clock_tree_path`` (280.5 ps at SS), while the tile's mean register insertion is 243.6 ps, so the tile's registers run about 37 ps ahead at SS.
Routing of the top was not started in this session.

The project's scan check shifts patterns through all eight chains of this netlist, with the tile's final netlist inside (``make scan-check-top SCAN_TOP_DB=build/fdtd_top/10_cts.odb SCAN_TILE_DB=build/fdtd_tile/final.odb``): chains of 8,134, 7,878, 7,515, 7,539, 7,567, 7,551, 7,687 and 7,895 flops, 269 s.
A first attempt stopped when the C++ compiler died with a bus error while building the tile's part of the model; the second ran through.
