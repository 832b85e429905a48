Fourth clean sign-off run, commit 9507b98 (under way)
=====================================================

``make signoff`` in a fresh clone of commit ``9507b98`` with an empty ``build/`` (a link to an empty folder under ``/var/cache``), started on 2026-12-27 at 17:47 UTC on this machine (15 cores, 47 GB), beside the sign-off checks of record ``signoff-clean-3-slew-fix`` and a CI dry run.
It is the first run from an empty folder of the flow whose routed stages read their parasitics before the constraints, with the slew stage's setup swaps (record ``signoff-clean-3``, section Fix).
The commits after ``9507b98`` change records and documents only.

It does not end within this session: the session's stop ends it, and a later session resumes it with the same command in the same clone.
The flow's stage rule runs again any stage whose checkpoint is newer than its time record, so a stage cut short by the stop is made again.

State at the time of this record
--------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Result
   * - tile
     - synthesis to the tree stage
     - synthesis, scan and tree databases byte-identical to run ``signoff-clean-3``'s
   * - tile
     - global route, 608 s
     - differs from run ``signoff-clean-3``'s database, as the tile's global route did between the earlier clean runs (README, open items)
   * - tile
     - detailed route (1,738 s), fill, final, views
     - the SS, TT and FF views byte-identical to run ``signoff-clean-3``'s
   * - tile
     - ``reset-x-check``, ``fdtd_tile-check``, ``targets-tile``, ``scan-check-tile``, ``signoff run signoff/fdtd_tile.toml --record``
     - all pass, SIGNOFF PASS (27 checks), with the figures of ``signoff-clean-3`` (setup +14.9 ps, hold +8.8 ps, 20.08 mW)
   * - top
     - synthesis to placement
     - byte-identical to run ``signoff-clean-3``'s checkpoints
   * - top
     - clock tree
     - differs from run ``signoff-clean-3``'s: ``[INFO DPL-0020] Mirrored 25378 instances`` against 25376 there
   * - top
     - global route
     - running at 18:58 UTC, when this record was written; the session's stop ends it
