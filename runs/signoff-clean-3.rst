Third clean sign-off run, commit d02bed0 (under way)
====================================================

``make signoff`` in a fresh clone of commit ``d02bed0`` with an empty ``build/`` (a link to an empty folder under ``/var/cache``), started on 2026-12-27 at 08:17 UTC on this machine (15 cores, 47 GB), beside the sign-off runs of record ``signoff-clean-2-slew``, the release runs and a CI dry run.
It is the first run of the flow with the slew stage from an empty folder.
It does not end within this session: the session's stop ends it, and a later session resumes it with the same command in the same clone, as run ``signoff-clean-2`` was resumed; make then starts at the first stage whose checkpoint is missing or whose stamp changed.

State at the time of this record
--------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages or checks
     - Time
     - Result
   * - tile
     - synthesis to final database and views
     - 08:17 to 09:39 UTC (detailed route 3,520 s, beside other runs)
     - the tree stage's database and the SS, TT and FF views are byte-identical to the clean run of ``0f83adf``'s; the global route, detailed route and final databases differ
   * - tile
     - ``reset-x-check``, ``fdtd_tile-check``, ``targets-tile``, ``scan-check-tile``, ``signoff run signoff/fdtd_tile.toml --record``
     - to 10:07 UTC
     - SIGNOFF PASS, 27 checks, with the figures of ``signoff-clean-2`` (setup +14.9 ps, hold +8.8 ps, 20.08 mW)
   * - top
     - synthesis to placement
     - 09:39 to 09:56 UTC
     - byte-identical stage by stage to the clean run of ``0f83adf``'s checkpoints
   * - top
     - clock tree
     - 693 s
     - differs from the clean run of ``0f83adf``'s, with the same stamp: ``[INFO DPL-0020] Mirrored 25376 instances`` against 25378 there (25376 in the main build)
   * - top
     - global route
     - 10:07 to 11:03 UTC, 3,360 s
     - after repair, setup -4.70 ps at SS and hold -4.65 ps at FF (``grt_slack``), against -4.44 and -7.14 ps in the clean run of ``0f83adf``
   * - top
     - detailed route
     - 11:03 to 12:33 UTC, 5,420 s, beside the top's release run
     - 0 violations after the seventh iteration (15,518, 1,075, 472, 6, 1, 1, 0)
   * - top
     - ECO stage
     - from 12:33 UTC
     - running when this session stops it; make deletes the stage's early checkpoint on that signal, so the resumed run starts again at the ECO stage

So this run's top is not the layout that run ``signoff-clean-2-slew`` signed off from the tree stage on, and its figures will be its own.
