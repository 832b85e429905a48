Sixth clean sign-off run, commit 8a4b3d4, top's sign-off not run
================================================================

``make signoff`` at commit ``8a4b3d4`` (the grid ECO stage and the own metal deck), on a build made from an empty folder under ``/var/cache``, on this machine (15 cores, 47 GB).
The build was started on 2026-12-30 at 05:40 UTC in a clone whose flow inputs are those of ``8a4b3d4`` for every stage that it made: the tile from synthesis to its views (05:40 to 07:15 UTC), then the top from synthesis through its detailed route (07:16 to 10:46 UTC) and into its ECO stage, which the end of a session stopped at 13:32 UTC.
At 15:00 UTC ``make signoff`` was run in a fresh clone of ``8a4b3d4`` on that folder.
The stage rule found every stage current up to the top's detailed route, as their hashes over scripts, settings and input checkpoints were unchanged, made the tile's TT view (which the top's flow does not read, and which that build had not made), and ran the top again from its ECO stage, since the ECO checkpoint was newer than its stage's time record.
The tile's checks and its sign-off ran beside the top's ECO stage.

The hold stage's ``make`` was ended during the stage by a ``pkill -f "make fdtd_top-final"`` meant for a scratch build's make; its OpenROAD run was not stopped, and ended at 20:01 UTC with its checkpoint written and the after-routing extraction report of its last step printed in full.
Its time record, which the stage rule writes when the stage's command returns, was then written from the process's start and end times (9,324 s), and ``make fdtd_top-final`` was run in the clone from 20:10 UTC, which made the top from its slew stage on.
The top reached its final database at 20:20 UTC; its full sign-off, its hand-off views and the flat check were not run before this record landed; sign-off's ``lvs`` alone, ``targets-top``, ``fdtd_top-check`` and ``scan-check-top`` were.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages or checks
     - Time
     - Result
   * - tile
     - synthesis to final database and the SS and FF views
     - 05:40 to 07:15 UTC (global route 1,157 s, detailed route 3,709 s)
     - final database and views
   * - tile
     - ``reset-x-check``, ``fdtd_tile-check``, ``targets-tile``, ``scan-check-tile``, ``signoff run signoff/fdtd_tile.toml --record``
     - 15:01 to 15:50 UTC, beside the top's ECO stage
     - all pass; SIGNOFF PASS (27 checks): setup +14.9 ps at SS, hold +8.8 ps, 20.08 mW, the figures of run ``signoff-clean-5``; drc: the own deck found no marker on the whole tile
   * - top
     - synthesis to placement
     - 07:16 to 07:27 UTC
     -
   * - top
     - clock tree, global route, detailed route
     - 604 s, 3,421 s, 7,918 s (to 10:46 UTC, beside other runs)
     -
   * - top
     - ECO stage, run again
     - 8,696 s, 15:00 to 17:25 UTC
     - 1,058 new or resized cells, 75,897 nets routed again; five detailed-route iterations (15,948 violations after the first, 0 after the fifth); on its extraction setup -0.91 ps at SS and hold -5.12 ps at FF before its edits, setup -3.26 ps at SS, hold +3.41 ps at SS and -18.67 ps at FF after its routing
   * - top
     - hold stage
     - 9,324 s, 17:25 to 20:01 UTC
     - 417 hold buffers, 443 new or resized cells, 12,242 nets routed again (11,384 of them for cells within 2 um); detailed routing 5,692, 546, 423, then 0 violations; on its own extraction after routing setup -3.05 ps at SS, hold +19.31 ps at SS and +0.77 ps at FF
   * - top
     - slew stage
     - 252 s
     - one LVT swap for slew (``_50059_``, 308.2 ps), six setup swaps and one hold swap to RVT (``g_slot[1].u_feeder.incoming[23]``, 677.8 ps of setup at SS through it); setup +13.09 ps at SS, hold +2.09 ps at FF and +19.31 ps at SS
   * - top
     - grid ECO stage
     - 126 s
     - removed 60 vias and fill pieces under 26 crowded M7 landings, 0 left
   * - top
     - fill, final
     - 48 s, 122 s, to 20:20 UTC
     - final database and GDS
   * - top
     - ``make targets-top``
     - 20:23 UTC
     - passes: SLVT 1.1% (765 of 69,921 cells), outline 725.98 x 315.90 um (2.298:1)
   * - top
     - own deck on the whole final GDS
     - 124 s
     - no marker; 12 on the same layout without the grid ECO stage (below)
   * - top
     - ``signoff run signoff/fdtd_top.toml --only lvs --out build/signoff/top_lvs_6 -j 4``
     - 965 s, to 20:39 UTC
     - ``PASS  lvs          7 of 7 items passed, 965 s`` (``SIGNOFF PARTIAL``, every other check not run): the grid without the removed stacks traces to its nets
   * - top
     - ``make fdtd_top-check``, ``make scan-check-top`` (with the final databases, as ``make signoff`` gives them)
     - 142 s, 703 s, to 20:41 UTC
     - both pass: ``SCAN CHECK PASS: fdtd_top, 8 chains of 8099, 7903, 7558, 7549, 7548, 7585, 7701, 7903 flops``

The tile's sign-off
-------------------

.. code-block:: text

   PASS  drc          4 of 4 items passed, 1278 s
   PASS  ir           2 of 2 items passed, 1424 s
   figures: bench_row_cycles=512 bench_fill_cycles=8340 synth_cells=34423 die_area_um2=9862.8 core_area_um2=9428.9
            cell_area_um2=5693.1 wire_length_um=1.6763e+05 power_mw=20.076 period_ns=0.941 setup_slack_ns=0.014861
            hold_slack_ns=0.008791 timed_endpoints=29153 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS fdtd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The own deck's run on the whole tile (``own0.lyrdb`` in the drc folder) holds no marker.

The top's final GDS and the own deck
------------------------------------

The own deck was run on the whole final GDS of this run (``klayout -b -r signoff/decks/metal.drc -rd input=build/fdtd_top/final.gds -rd top_cell=fdtd_top``), and on a final GDS built in a scratch folder from this run's slew checkpoint through the fill and final stages alone, without the grid ECO stage (20:15 to 20:18 UTC).

.. list-table::
   :header-rows: 1

   * - Rule
     - Without the grid ECO stage
     - This run's final GDS
   * - M7.AUX.3
     - 10 (x = 413.156 to 688.556 um, y = 305.72 um)
     - 0
   * - M7.S.1
     - 2 (x = 402.336 and 699.388 um)
     - 0
   * - M4 to M6
     - 0
     - 0

Record ``top-grid-m7`` gives the places in full.

``make pictures`` drew the top's picture in ``doc/images/fdtd_top_routed.png`` from this run's final database (20:25 UTC); the tile's picture came out unchanged.

.. image:: ../doc/images/fdtd_top_routed.png

Not run
-------

On the top's final layout of this run: ``signoff run signoff/fdtd_top.toml --record`` (so sign-off's drc with the kit's deck and the own deck, its drop, timing and every other check but ``lvs``), both levels' hand-off views and ``flat-checks``.
Sign-off's ``lvs`` and ``ir`` passed on a scratch final GDS built from this run's detailed route with the grid ECO stage (record ``top-grid-m7``).

Run ``signoff-clean-7`` then ran ``make signoff`` on this build, with every stage current, and so ran all of these: both levels give SIGNOFF PASS and every project check passes.
