Tile sign-off on the rebuilt layout
===================================

The tile was rebuilt from synthesis with the receive buffer's registered write enable and the stitcher's fix, and routed again (41 minutes at 4 threads, detailed route 20.7 minutes, 0 violations).
``signoff run signoff/fdtd_tile.toml --record`` then took 9 minutes:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 78 s
         fail setup/func/SS: -0.007972 ns (at least 0), u_damping.factor[2]$_SDFF_PP1_/QN to
         g_lane[0].u_lane.damped_low[33]$_DFF_P_/D; 2 of 11485 endpoints miss, by 0.01373 ns in all
   figures: synth_cells=32199 cell_area_um2=5550.7 power_mw=19.718 setup_slack_ns=-0.007972
            hold_slack_ns=0.008146 timed_endpoints=23362
   SIGNOFF FAIL fdtd_tile (not signed off): 25 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-route-first``
     - this run
   * - setup at SS (ps)
     - -20.4 (9 endpoints)
     - -8.0 (2 endpoints)
   * - pins over the slew limit
     - 31
     - 0
   * - drivers on ``scan_out``
     - 2
     - 1
   * - checks passed
     - 23
     - 25

Every other check passes, among them drc, lvs, routing, equiv, rtl, gatesim on both netlists, coverage, mutants, clocks (latency 251 ps, skew 34 ps), power (19.7 mW on the workload at TT) and ir (0.40% against the tile's 1%).
The project's scan check shifts through the final netlist's chain of 5,739 flops (``make scan-check-tile SCAN_TILE_DB=build/fdtd_tile/final.odb``).

The remaining miss is the lane's second multiply, where one bit of lane 0's damping factor drives a row of partial products.
It was -38.7 ps at global route and -8.0 ps after extraction.
An ECO stage on the routed database repairs it next; the tile's placed utilization with buffers and the tree is 62.4%, against 53.9% of synthesized cells with scan flops.
