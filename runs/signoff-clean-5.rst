Fifth clean sign-off run, commit 2c4d77e
========================================

``make signoff`` in a fresh clone of commit ``2c4d77e`` with an empty ``build/`` (a link to an empty folder under ``/var/cache``), started on 2026-12-28 at 19:16 UTC on this machine (15 cores, 47 GB), beside one CI dry run.
It is the first layout of the repaired design: each slot writes its tile's step after a reset and a feeder never reads two cycles after its previous read (``cbe441e``), and the shift SDCs leave ``scan_en`` free (``8efed7a``), as record ``repair-step-feeder-shift`` gives.
The tile's RTL and flow are those of run ``signoff-clean-4``; the top's RTL has one more flop a slot and a new read rule in each feeder.
The run ended at 00:06 UTC with ``MAKE_RC=2``: the top's slew stage failed on hold at FF, so the top has no final database and none of its checks or its sign-off ran.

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
     - 3,545 s
     - 935 new or resized cells, 75,898 nets routed again; after it setup -3.20 ps at SS, hold -8.38 ps at SS and -26.82 ps at FF
   * - top
     - hold stage
     - 3,081 s
     - 114 hold buffers; hold +11.39 ps at SS and -5.78 ps at FF, setup -3.32 ps at SS
   * - top
     - slew stage
     - to 00:06 UTC
     - one LVT swap for slew (``_50059_``, 308.2 ps) and six setup swaps, setup +14.97 ps at SS; fails on hold at FF, still -5.78 ps (first failing path from ``g_slot[1].u_feeder.incoming[47]``)

The figures at the clock tree and global route are the flow's own, on placement and global-route estimates.

The slew stage's summary:

.. code-block:: text

   before: setup at SS -3.32 ps, hold at FF -5.78 ps, hold at SS 11.39 ps
   after: setup at SS 14.97 ps, hold at FF -5.78 ps, hold at SS 11.39 ps
   7 cells swapped
   FAILED: hold at FF -5.78 ps

The hold stage left a miss at FF that no earlier clean run had (+4.6 ps in run ``signoff-clean-4``), and its paths have not been read yet.
Not run: the top's fill and final stages, its project checks, the hand-off views, the flat check and ``signoff run signoff/fdtd_top.toml --record``.
