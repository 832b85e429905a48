Tile clock tree, routing and first sign-off
===========================================

The tile went from placement through its clock tree, global and detailed routing, fill and GDS, and then through a whole sign-off run.

Clock tree (BUFx12, the SDC read again once the tree is built, setup and hold repaired with SS and FF loaded):

.. code-block:: text

   setup at SS -164 ps before repair (rst_n into the clock-gate enables), -3.99 ps after
   hold 25.9 ps at SS, 6.65 ps at FF, 2,293 hold buffers, clock-pin slew at most 32 ps

The builder hung its root and a delay buffer on ``clk``, 15.2 fF on the pin; one BUFx12 beside the pin brought it to 1.3 fF.

Global route, first try: no overflow (M2 38%, M3 42%, M4 7%, M5 6%, M6 0.1%), setup at SS -16.9 ps.
After detailed routing it read -25.6 ps, and sign-off gave -22.9 ps with 60 pins over the slew limit.
The long ``in_valid`` write enables of the input buffer are far more resistive once extracted than the global route estimated.
A second try with ``repair_design -max_wire_length 40`` and a hold limit of 15 ps added 329 buffers and 1,144 hold buffers and gave -17.1 ps.

Detailed route: 0 violations, 345,491 vias, 1,343 s at 4 threads.
Fill needs fillers of each Vt's own kind (DPL-0050 otherwise).

Sign-off on that layout (``signoff run signoff/fdtd_tile.toml``): 23 checks pass, including drc, lvs, routing, clocks, ir, power, equiv, rtl, gatesim, coverage and mutants. Four fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -20.4 ps in ``func`` at SS, 9 endpoints, -108 ps total
     - ``in_valid`` into the input buffer's 640 entry flops through one enable net
   * - electrical
     - 31 pins over the slew limit at FF, worst 0.339 ns against 0.32
     - the same enable net
   * - structure
     - two drivers on ``scan_out``
     - the stitcher left the old tie cell's buffer driving the port's name
   * - record
     - no row in ``runs/signoff.csv``
     - no run with ``--record`` yet

Fixes that followed: the receive buffer now writes its free tail entry in every cycle that ready is high, so its write enable comes from registers only and ``in_valid`` drives two flops; the stitcher removes the whole unloaded chain behind a scan output's old driver.
The views of this layout gave a mean register insertion delay of 243.3 ps at SS, 182.0 at TT and 147.6 at FF, and 1.3 to 1.5 fF on ``clk``.
