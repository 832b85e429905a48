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

Clock and reset
===============

``clk`` is the only clock.
Port budgets count from the mean clock arrival at the top's registers, so the bridge's clock must arrive at its own registers with the same insertion delay as the block's tree.
On the routed top, extracted by sign-off, the mean insertion delay from ``clk`` to the top's registers is 539.8 ps at SS, 408.4 ps at TT and 333.8 ps at FF (run ``signoff-clean-7``).
The port registers lie within 22.7 ps of that mean at SS, 19.0 ps at TT and 16.4 ps at FF.

``rst_n`` is synchronous and active low, and must be low at 32 consecutive rising edges.
It is pipelined inside the block: ingest, the configuration decoder and slot 0 see it two cycles after the pin, slot ``k`` after ``2k + 2`` cycles, and the trace queue and egress after 18.
The block plan, section Reset, gives ``in_ready`` through a reset and after it; a beat offered before ``in_ready`` is high again waits for that edge.
``out_valid`` and ``trc_valid`` may show beats of an interrupted frame for up to 18 cycles after ``rst_n`` is first sampled low, and the fabric discards that frame's output.

Test
====

``scan_en`` high shifts eight chains from ``scan_in[k]`` to ``scan_out[k]`` at 100 MHz (10 ns), the ``shift`` mode of the constraints.
Chain ``k`` runs from ``scan_in[k]`` through tile ``k``'s chain of 5,748 flops, then through the top's flops of slot ``k`` (1,800 to 2,351), to ``scan_out[k]``; the eight chains are 7,548 to 8,099 flops long (run ``signoff-clean-7``, ``make scan-check-top`` on the final netlists).
ASAP7's scan flops have only an inverted output, so the data inverts at every flop, and a chain of odd length (chains 0, 1, 3, 5, 6 and 7) delivers its input inverted.

.. list-table:: Chain lengths (run ``signoff-clean-7``)
   :header-rows: 1

   * - Chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Top's flops of the slot
     - 2,351
     - 2,155
     - 1,810
     - 1,801
     - 1,800
     - 1,837
     - 1,953
     - 2,155
   * - Whole chain
     - 8,099
     - 7,903
     - 7,558
     - 7,549
     - 7,548
     - 7,585
     - 7,701
     - 7,903
``scan_en`` is also the test enable of every clock gate, and is held low in the ``func`` mode.

Power
=====

The block has one supply, ``VDD``, and one ground, ``VSS``, on its M9 straps.
The chip feeds them at bump sites over the straps.
The block's share of the 3% static drop per rail is 2% at the top and 1% inside each tile.

Sign-off's power figure for the routed top, on the bench's workload at TT, is 386.5 mW, about 550 mA on each rail at 0.7 V (run ``signoff-clean-7``).
It counts each tile from the tile's own sign-off run (20.08 mW a tile) and the memories at 3 mW for each 256x256, 2 mW for each 256x128 and 0.8 mW for the trace queue, since their views carry no power.
Sign-off's static drop, with one source at each bump site below, is 1.25% on VDD (8.72 mV at the trace queue's memory) and 0.99% on VSS at the top, and 0.35% on VDD and 0.36% on VSS inside the tile (run ``signoff-clean-7``).
``make fdtd_top-drop`` draws the map of the top's drop from the same bump points; the final top's map is in ``runs/images/``.

The top's drop is checked with the bump sites below, measured from the lower left corner of the die.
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
At 386.5 mW each VDD pad carries about 9 mA.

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
The tile's views are written without an output load: write_timing_model counted a load twice, which had put 2 to 6 ps on the tile's clock-to-output arcs and read hold across the tile's outputs that much better at the top than flat timing did (run ``handoff-views``).
The flat check across both levels is the one that counts for the paths across the tile's edge.

Known limits
============

Both levels give SIGNOFF PASS in run ``signoff-clean-7`` (``make signoff`` at commit ``8b95250`` on the build of run ``signoff-clean-6``, made at ``8a4b3d4`` with the same flow inputs), and every project check passes, the flat check across both levels too; ``signoff/pending`` is empty.
Release 1.2 is commit ``87464ea`` (record ``release-1.2``), the present layout, on which ``signoff run --release`` gives SIGNOFF PASS at both levels. Release 1.1 (``2b8e090``) passed the same, but its top has the grid's M7 faults below. Release 1.0 (``d02bed0``) lacks its handling of the tiles' steps after a reset, the feeders' read rule and the shift constraints that time the registers behind clock gates.

* The top of release 1.1 and of the runs before ``signoff-clean-6`` has a supply grid that breaks two of the kit's M7 rules at the tiles' north edge: 10 places where an M7 fill piece of a grid stack sticks out of a tile strap's end (M7 may not bend) and 2 gaps of 4 and 20 nm beside one (M7 shapes 32 nm apart across the tracks). The flow's grid ECO stage removes those stacks, and the present layout has none (runs ``top-grid-m7``, ``signoff-clean-7``).
* Sign-off's drc runs the kit's deck on a sample of the 10 um windows (the top's 468 of 2,336); the own deck of M4 to M7 bends and spacing across the tracks runs on the whole die. The kit's deck has not run on the top's whole die.
* The memories' clock lead is within the block plan's bound: in the flat check of run ``signoff-clean-7`` the earliest of the 34 memory clock pins arrives 105.6 ps ahead of the top's register mean at SS, against 122 ps (the 75 ps lead plus the 47 ps window). The top's registers lie within 47 ps of their mean at both corners.
* Flat hold across the tile's edge has 0.7 ps of margin at FF, on a path from tile 0's trace FIFO into slot 0's merge buffer; the top's own sign-off reads 2.1 ps at FF on its worst hold path, inside slot 1's feeder (run ``signoff-clean-7``).

* The top's constants hang on two tie cells: one TIELO drives 520 pins across the die (every tile's ``cfg_addr[6]`` and the old-word memories' upper ``wd_in`` bits) and one TIEHI drives 64. These static nets read slews of up to 9.6 ns at SS at the far pins, which no slew check of this block reports (record ``checks-bad-inputs``); a chip flow that checks input slew on the memories' pins will list them.
* After routing, the slew stage gave one cell near its slew limit (``_50059_``) and six cells on setup paths a faster flavour, and one register a slower one for hold at FF (run ``signoff-clean-6``), so the top's worst signal slew is 302.0 ps at SS against 320 ps (run ``signoff-clean-7``).
* The memories have a typical timing view only, timed with 10% derates at every corner, so every figure on a memory path, and every arc of the top's Liberty through a memory, is an estimate.
* An input pause or an ``out_ready`` drop of ``L`` cycles inside a frame delays the frame by at most ``L`` cycles (run ``bench-rates``, single stalls of up to 48 cycles).
* Receivers can cost a frame cycles, depending on how many there are and where they lie; the block plan, section Trace records, gives the placements at which rows keep ``W / 2`` cycles and what runs of receivers cost.
* The top's own logic carries about 9,900 inverters behind its QN-only scan flops (the block plan, section Size). Folding them into the logic is area recovery that this revision does not do.
* Four mutants of sign-off's draw survive at the top (runs ``mutants-first`` and ``mutants-survivors``): 7, a reset with a record in flight, whose runs show no change to anything that the interface specification defines, and 21, 102 and 106, which left every port unchanged over 44 runs. Five survive at the tile: two in the damping profile's row index and write address, and three in the control draw, on the restart after a width or height write and on the trace FIFO's kept flags.
* The scan chains are flushed by a shifted pattern on the final netlists; no ATPG pattern set exists, so stuck-at coverage is not known.
