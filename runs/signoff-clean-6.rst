Sixth clean sign-off run, commit 8a4b3d4, not ended
===================================================

``make signoff`` at commit ``8a4b3d4`` (the grid ECO stage and the own metal deck), on a build made from an empty folder under ``/var/cache``, on this machine (15 cores, 47 GB).
The build was started on 2026-12-30 at 05:40 UTC in a clone whose flow inputs are those of ``8a4b3d4`` for every stage that it made: the tile from synthesis to its views (05:40 to 07:15 UTC), then the top from synthesis through its detailed route (07:16 to 10:46 UTC) and into its ECO stage, which the end of a session stopped at 13:32 UTC.
At 15:00 UTC ``make signoff`` was run in a fresh clone of ``8a4b3d4`` on that folder.
The stage rule found every stage current up to the top's detailed route, as their hashes over scripts, settings and input checkpoints were unchanged, made the tile's TT view (which the top's flow does not read, and which that build had not made), and ran the top again from its ECO stage, since the ECO checkpoint was newer than its stage's time record.
The tile's checks and its sign-off ran beside the top's ECO stage.

When this record was written the top was in its hold stage's detailed routing, so the top has no final database of this run, and none of the top's checks or its sign-off has run.
The hold stage's ``make`` was ended during the stage by a ``pkill -f "make fdtd_top-final"`` meant for a scratch build's make; its OpenROAD run was not stopped and went on writing the stage's log.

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
     - from 17:25 UTC, not ended when this was written
     - 417 hold buffers; detailed routing from 5,692 violations after its first iteration to 546 and 423 after the next two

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

Not run
-------

The top's slew, grid ECO, fill and final stages, the top's project checks (``fdtd_top-check``, ``targets-top``, ``scan-check-top``, both levels' hand-off views, ``flat-checks``) and ``signoff run signoff/fdtd_top.toml --record``.
The own deck, sign-off's ``lvs`` and its ``ir`` have run on two scratch final GDS files of the top built from this run's detailed route (record ``top-grid-m7``).
