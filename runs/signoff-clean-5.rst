Fifth clean sign-off run, commit 2c4d77e
========================================

``make signoff`` in a fresh clone of commit ``2c4d77e`` with an empty ``build/`` (a link to an empty folder under ``/var/cache``), started on 2026-12-28 at 19:16 UTC on this machine (15 cores, 47 GB), beside one CI dry run.
It is the first layout of the repaired design: each slot writes its tile's step after a reset and a feeder never reads two cycles after its previous read (``cbe441e``), and the shift SDCs leave ``scan_en`` free (``8efed7a``), as record ``repair-step-feeder-shift`` gives.
The tile's RTL and flow are those of run ``signoff-clean-4``; the top's RTL has one more flop a slot and a new read rule in each feeder.
The run is not finished; the session's stop ends it in the top's ECO or hold stage, and it is resumed with the same command in the same clone.

Progress
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages or checks
     - Time
     - Result
   * - tile
     - synthesis to final database and views
     - 19:16 to 20:10 UTC (global route 782 s, detailed route 2,000 s)
     - final database and the SS, TT and FF views
   * - tile
     - ``reset-x-check``, ``fdtd_tile-check``, ``targets-tile``, ``scan-check-tile``, ``signoff run signoff/fdtd_tile.toml --record``
     - beside the top's flow
     - SIGNOFF PASS (27 checks, 7 not applicable): setup +14.9 ps at SS, hold +8.8 ps at FF, in both modes; shift mode, now with every gated register timed, setup +2,704 ps at SS and hold +8.8 ps at FF; 20.08 mW
   * - top
     - synthesis to placement
     - 20:10 to 20:19 UTC
     - chains of 7,548 to 8,099 flops, each tile heading its chain
   * - top
     - clock tree
     - 377 s
     - ``[INFO DPL-0020] Mirrored 25192 instances``; setup +7.67 ps at SS, hold +5.14 ps at FF
   * - top
     - global route
     - 2,264 s
     - after repair (1,075 hold buffers), setup +14.63 ps at SS and hold -16.16 ps at FF (TNS -1,269.9 ps), on the paths from tile 0's ``trc_data`` into slot 0's merge buffer, which the hold stage repairs on extracted routing
   * - top
     - detailed route
     - 3,795 s, to 22:06 UTC
     - 0 violations after the fifth iteration (15,873, 1,226, 438, 3, 0)
   * - top
     - ECO stage
     - from 22:06 UTC
     - running at the stop

The figures at the clock tree and global route are the flow's own, on placement and global-route estimates.
