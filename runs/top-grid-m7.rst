M7 faults of the top's grid at the tiles' north edge
====================================================

The top's grid, as the flow of commit ``271b211`` builds it, breaks two of the kit's M7 rules at the tiles' north edge: M7 may not bend (M7.AUX.3), and M7 shapes stand at least 32 nm apart across the tracks (M7.S.1).
Sign-off's drc never saw them, because on a die of this size the kit's deck runs on a sample of the 10 um windows (468 of 2,336 on run ``signoff-clean-5``).
This record gives the cause, the grid ECO stage that removes the faulty shapes, and the own deck that now checks those rules on the whole die.

Cause
-----

The core grid's M5 straps in the north strip stop at the tiles' placement halo, 52 nm inside the M8 strap (VDD, 304.12 to 305.72 um) that the tiles' M7 straps also land on.
pdngen puts a one-cut stack from M5 to M8 on that sliver, and the M7 fill of the stack is 32 nm wide and 70 nm tall (305.66 to 305.73 um).
Where the stack sits over a tile strap, the fill sticks 10 nm out of the strap's end, which makes a bend.
Where it sits just beside one, it stands 4 or 20 nm from the strap.
The core straps repeat every 5.4 um and the tile straps every 10.88 um, so only some straps line up.
The database of the grid stage shows the pieces at one of the places:

.. code-block:: text

   VDD M7   412.672 184.041 413.216 305.72  STRIPE   (tile strap)
   VDD M5   413.112 305.668 413.232 314.573 STRIPE   (core strap)
   VDD via  VIA56                  413.149 305.668 413.195 305.722
   VDD via  via6_7_120_50_1_1_78_78 413.145 305.668 413.199 305.722
   VDD via  via7_8_120_50_1_1_78_78 413.145 305.67  413.199 305.72
   VDD M7   413.156 305.66 413.188 305.73  DRCFILL

.. image:: images/top-grid-m7-before.png

The tile strap and its cuts are red, the M8 strap's upper edge is the green line and the core strap is the gold outline.
The small red rectangle on the strap's end is the stack's fill.

Method
------

The build was made from an empty folder at ``271b211`` up to the top's grid stage, with the tile's views taken from its own grid stage (``VIEWS_FROM=pdn``), which give the outline and supply pins that the top's grid uses.
The grid checkpoint was written as DEF, read by KLayout with the platform's layer map and LEF files, and run through two decks on the whole die: the own deck ``signoff/decks/metal.drc`` and the M7 section of the kit's deck with the same layer numbers.
The same was done after the grid ECO stage's script had run on that checkpoint.

.. list-table:: Markers over the whole die of the top's grid
   :header-rows: 1

   * - Deck and rule
     - Grid stage
     - After the grid ECO script
   * - own deck, M7.AUX.3
     - 10
     - 0
   * - own deck, M7.S.1
     - 2 (4 and 20 nm gaps)
     - 0
   * - own deck, M4 to M6
     - 0
     - 0
   * - kit's M7 section, M7.AUX.3
     - 20
     - 0
   * - kit's M7 section, M7.S.1
     - 4
     - 0
   * - kit's M7 section, V6.M7.AUX.2 (a rule that stock blocks break)
     - 38
     - 28

The kit's rules mark a bend at each of its concave corners and a gap on both of its edges, so its counts are twice the own deck's.
The bends lie at x = 413.156, 423.956, 434.756, 445.556, 634.556, 645.356, 656.156, 666.956, 677.756 and 688.556 um, and the gaps at 402.336 and 699.388 um, all at y = 305.66 to 305.73 um.
They include the bends first reported at 413.156, 445.556 and 656.188 um and the gaps at 402.356 and 699.388 um.

Change
------

The grid ECO stage (``flow/scripts/top/grid_eco.tcl``, after the slew stage) finds every M7 landing of the grid's stacks that is not inside an M7 strap and comes within 40 nm of one (M7's spacing across the tracks is 32 nm and along them 40 nm).
It removes the vias and fill pieces of each such stack, and stops if any landing is still too close.
On the grid checkpoint it removed 60 pieces under 26 landings, in 2 minutes 11 seconds.
Each core strap keeps its stacks on the other M8 straps of the strip.

The fix is on the routed database and not in the grid stage itself, so that every stage up to the slew stage keeps its inputs and the timing closed on them.
A first version in the grid stage was run through the top's placement in the scratch build, whose global placement then stopped in its timing repair (RSZ-2008 on a buffer of its own).
That build used the tile's timing views from its grid stage, so the stop may come from those views, and it was not followed up.

The own deck
------------

``signoff/decks/metal.drc`` runs in sign-off's drc at both levels through ``[decks] own``.
For M4 to M7 it marks every merged shape that is not a rectangle (a bend), and every gap across the tracks under the layer's spacing, found by growing the shapes across the tracks by half the spacing less 0.25 nm and taking what the closing fills.
A gap at a wire's end is found like one along its side.
``make deck-test`` draws small layouts and checks that the deck marks exactly the bends and gaps drawn, and nothing on clean shapes at exactly the spacing.

Final layouts
-------------

The own deck was run on two final GDS files of the top at commit ``8a4b3d4``, built in scratch folders from the detailed-route checkpoint of run ``signoff-clean-6`` (the top's stages up to detailed routing at ``8a4b3d4``).
One ran the fill and final stages straight after detailed routing, the other the grid ECO stage and then the same two stages, so the two differ only by the grid ECO stage; neither has the ECO, hold and slew stages, whose edits touch signal wires and cells only.
Each deck run took about 2.3 minutes and 2.4 GB on the whole die (``klayout -b -r signoff/decks/metal.drc -rd input=final.gds -rd top_cell=fdtd_top``).

.. list-table:: Own deck on the whole final GDS of the top
   :header-rows: 1

   * - Rule
     - Without the grid ECO stage
     - With it
   * - M7.AUX.3
     - 10, at x = 413.156, 423.956, 434.756, 445.556, 634.556, 645.356, 656.156, 666.956, 677.756 and 688.556 um, each a tile strap's end at y = 305.72 um with the 10 nm step of a stack's fill
     - 0
   * - M7.S.1
     - 2, gaps of 20 nm at x = 402.336 um and 4 nm at x = 699.388 um, y = 305.66 to 305.72 um
     - 0
   * - M4 to M6, both rules
     - 0
     - 0

The same was then done on the top's final GDS of run ``signoff-clean-6``, which has the ECO, hold and slew stages and then the grid ECO stage, and on a final GDS built from that run's slew checkpoint through the fill and final stages alone: the own deck found no marker on the first and the same 10 bends and 2 gaps on the second, in 124 s each.

The grid ECO stage on the detailed-route checkpoint removed 60 vias and fill pieces under 26 crowded M7 landings and left none, the same count as on the grid checkpoint.
On the layout with the stage, sign-off's ``lvs`` check (``signoff run signoff/fdtd_top.toml --only lvs,ir``) passed, 7 of 7 items, in 1,066 s: every strap of the grid is still joined to its net with the stacks removed.
In the same run its ``ir`` check passed, 2 of 2 items, in 3,038 s: drop 1.21% on VDD (8.47 mV at the trace queue's memory) and 0.84% on VSS (5.90 mV), against 2%.
That layout lacks the ECO, hold and slew stages' cells, so these drop figures are not the final design's.

Sign-off on the final layout
----------------------------

Run ``signoff-clean-7`` (``make signoff`` at ``8b95250`` on the build of run ``signoff-clean-6``) ran sign-off's whole top check on the final layout with the grid ECO stage: SIGNOFF PASS, 30 checks.
Its drc ran the own deck on the whole final GDS (no marker in any of the eight rules) and the kit's deck on 468 of 2,336 windows (no marker outside the stock classes); its ``lvs`` passed 7 of 7 and its ``ir`` 2 of 2, with 1.25% on VDD (8.72 mV at the trace queue's memory) and 0.99% on VSS against 2%.

.. list-table:: Own deck on the top's final GDS of the build of runs ``signoff-clean-6`` and ``signoff-clean-7``
   :header-rows: 1

   * - Rule
     - Without the grid ECO stage (by hand, run ``signoff-clean-6``)
     - With it (sign-off's drc, run ``signoff-clean-7``)
   * - M7.AUX.3
     - 10
     - 0
   * - M7.S.1
     - 2
     - 0
   * - M4 to M6, both rules
     - 0
     - 0

Not checked
-----------

The kit's deck has not been run on the whole die for its other rules, and sign-off's drc still reads a sample of windows for them.
