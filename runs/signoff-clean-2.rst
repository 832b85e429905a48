Second clean sign-off run, commit 0f83adf (in progress)
=======================================================

``make signoff`` in a fresh clone of commit ``0f83adf`` with an empty ``build/`` (a link to an empty folder under ``/var/cache``), started on 2026-12-26 at 21:14 UTC on this machine (15 cores, 47 GB).
It is the first clean run with the hold stage, in its form with estimates for the nets it creates (record ``top-hold-estimates``).
A first start at commit ``98afc84`` was stopped after the tile's checks, since that commit's ``signoff/pending`` still held the row for the setup miss that the fix removes, and sign-off fails a row under which nothing fails.

The run takes about seven hours, longer than the session's working time. It was stopped at 00:50 UTC by SIGTERM to its process group, four minutes into the top's ECO stage, ahead of the session's stop; make deleted that stage's early checkpoint (``make: *** Deleting file 'build/fdtd_top/13_eco.odb'``), so the build holds every stage through detailed route and nothing after it.
It is to be resumed with the same command in the same checkout: each stage's stamp is a hash over the content of its inputs and settings, so make rebuilds only the stages that did not finish.
This record gives what had finished; its verdict follows once the run ends.

Finished
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages or checks
     - Time
     - Result
   * - tile
     - synthesis to final database and views
     - 22:14 UTC, 60 min (detailed route 2,159 s)
     - final database byte-identical to the first clean run's (``8b584cd``)
   * - tile
     - ``reset-x-check``, ``fdtd_tile-check``, ``targets-tile``, ``scan-check-tile``, ``signoff run signoff/fdtd_tile.toml --record``
     - 22:14 to 22:45 UTC
     - SIGNOFF PASS, 27 checks; setup +14.9 ps, hold +8.8 ps, 20.08 mW
   * - tile
     - ``signoff run signoff/fdtd_tile.toml --release`` in the same clone (record ``release-1.0``)
     - 1,436 s
     - SIGNOFF PASS, 28 checks
   * - top
     - synthesis to placement
     - 22:17 to 22:25 UTC
     - byte-identical stage by stage to the main build's checkpoints of run ``top-hold-estimates``
   * - top
     - clock tree
     - 495 s
     - differs from the main build's, with the same stamp: ``[INFO DPL-0020] Mirrored 25378 instances`` against 25376, the only difference in the stage's log
   * - top
     - global route
     - 3,221 s, beside the tile's release run and a CI dry run
     -
   * - top
     - detailed route
     - 23:27 to 00:45 UTC, 4,672 s
     - 0 violations after the fourth iteration (15,317, 1,062, 441, 5, 0)

From the tree stage on, the clean top is a layout of its own: the stage-by-stage figures (setup +28.8 ps at SS, hold +1.7 ps at FF) predict it, but do not reproduce it.
