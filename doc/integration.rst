=================
Integration notes
=================

Grayling-FDTD is delivered as one hardened top, ``fdtd_top``, with eight copies of the hardened tile ``fdtd_tile`` inside.
The chip places four copies of the top, one for each transmit shot.
This page lists what the chip needs from the block and what the block needs from the chip.
The ports and the behaviour at them are in the interface specification.

Placement
=========

The top is 726.0 by 315.9 um.
All 538 signal pins sit on the north edge on M5, in the bridge's bit order, so the fabric bridge abuts that edge.
The input stream takes the west part of the edge, the clock, reset and scan pins the middle, and the output and trace streams the east part.
Pins stand 0.576 um apart within a group, bit 0 of each bus furthest west, and the order is the interface specification's (section Pin order on the north edge).
Positions are the pin centres from the die's west edge, on a die edge at y = 315.9 um.

.. list-table:: Pin groups on the north edge, M5
   :header-rows: 1

   * - Pins, west to east
     - First pin (um)
     - Last pin (um)
   * - ``in_valid``, ``in_ready``, ``in_tag``
     - 7.980
     - 9.132
   * - ``in_data[0]`` to ``in_data[255]``
     - 9.708
     - 156.588
   * - ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``, ``rst_n``, ``clk``, ``scan_out[0]`` to ``scan_out[7]``
     - 357.804
     - 368.172
   * - ``out_valid``, ``out_ready``, ``out_data[0]`` to ``out_data[191]``
     - 568.812
     - 679.980
   * - ``trc_valid``, ``trc_ready``, ``trc_data[0]`` to ``trc_data[63]``
     - 680.556
     - 717.996

``doc/fdtd_top_pins.csv`` lists every pin with its edge, layer and centre, and ``make fdtd_top-pins`` writes it again from the final database.
Signal routing stays on M1 to M7, and the supply grid runs on M8 and M9.

Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``, on its M9 straps.
The chip feeds them at bump sites over the straps.
The block's share of the 3% static drop per rail is 2% at the top and 1% inside each tile.
Memory power is counted at 3 mW for each 256x256, 2 mW for each 256x128 and 0.8 mW for the trace queue.

The top is signed off with the bump sites below, measured from the lower left corner of the die.
They are the block's assumption, and the chip's bump map must put a pad of the same net at each site or the drop has to be checked again against the chip's map.

.. list-table:: Bump sites assumed by the top
   :header-rows: 1

   * - Item
     - Value
   * - Pad
     - 15 um square micro-bump, centred on a VDD and VSS strap pair on M9 and on M8
   * - Pitch
     - 43.2 um in x and in y
   * - Columns
     - 17, at ``x = 17.48 + 43.2 i`` um (``i`` = 0 to 16)
   * - Rows
     - 7, at ``y = 28.22 + 43.2 j`` um (``j`` = 0 to 6)
   * - Net
     - ``VDD`` where ``i + j`` is even and ``VSS`` where it is odd, 60 VDD and 59 VSS pads

The M9 pairs are 5.4 um apart, so a pad covers three M9 straps of each net and joins the three of its own net: the VDD straps 1.3 um east of the pad's centre and 5.4 um either side of that, or the VSS straps 1.3 um west of it and 5.4 um either side.
The estimated power of the block is 300 to 360 mW at 0.7 V, so each pad carries about 8 mA.

Clock and reset
===============

``clk`` is the only clock.
Port budgets count from the mean clock arrival at the top's registers, so the bridge's clock must arrive at its own registers with the same insertion delay as the block's tree.
After the top's clock tree, before routing, the mean insertion delay at the top's registers is 553.8 ps at SS and 342.3 ps at FF (run ``top-cts-trunk``).
These figures come from estimated wires and will move once the top is routed and extracted.

``rst_n`` is synchronous and must be low for at least 32 cycles.
The block takes no input beat until 20 cycles after ``rst_n`` is first sampled high.

Test
====

``scan_en`` high shifts eight chains from ``scan_in[k]`` to ``scan_out[k]`` at 10 ns.
Each chain holds the top's flops of slot ``k`` and tile ``k``'s chain.
ASAP7's scan flops have only an inverted output, so each chain inverts at every flop.
``scan_en`` is also the test enable of every clock gate.

Views
=====

``make handoff`` builds every view from the two final databases into ``build/handoff/`` and lists each file in ``manifest.tsv`` with its level, corner or mode, source database (path and sha256) and commit.
A view is rebuilt only when its database's content or its scripts change.

.. list-table::
   :header-rows: 1

   * - Level
     - Views
     - Rests on
   * - ``fdtd_top``
     - abstract LEF (the M8 mesh covered, the M9 supply straps as pins), Liberty at SS, TT and FF, netlist with the tiles as instances, SPEF, ``func`` and ``shift`` SDC with their reference pins resolved, GDS with the tiles merged in
     - the top's final database and OpenRCX extraction, one OpenSTA session a corner, the tiles read by their own Liberty of the same corner
   * - ``fdtd_tile``
     - abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, ``func`` and ``shift`` SDC, GDS
     - the tile's final database, one OpenROAD session a corner

``make handoff-check`` compares the top's Liberty arcs with the top's own routed database at SS and FF and fails on any arc more than 10 ps off.
The tile's abstract covers M1 to M5 only.
Its M6 holds nothing but its supply straps, which are its pins, so the top routes across the tiles on M6 and M7.
The memories have the kit's abstract and a typical timing view only, so every timing figure on a memory path, and every arc of the top's Liberty that passes through a memory, is an estimate.
The tile's views are written with 2 fF on each output, which puts 2 to 6 ps on its clock-to-output arcs, so a top timed with the tile's Liberty reads hold across the tile's outputs that much better than flat timing does (run ``handoff-views``).
The flat check across both levels is the one that counts for those paths.
