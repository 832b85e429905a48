Fourth clean sign-off run, commit 9507b98
========================================

``make signoff`` in a fresh clone of commit ``9507b98`` with an empty ``build/`` (a link to an empty folder under ``/var/cache``), started on 2026-12-27 at 17:47 UTC on this machine (15 cores, 47 GB).
It is the first run from an empty folder of the flow whose routed stages read their parasitics before the constraints, with the slew stage's setup swaps (record ``signoff-clean-3``, section Fix).
A session's stop ended it in the top's global route, and it was resumed with the same command in the same clone at 19:14 UTC; the stage rule made the stopped global route again, since it had left no checkpoint.
The commits after ``9507b98`` change records and documents only.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS fdtd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL SS func: top latest register +59.1 ps from its mean, over 47.0 ps
   FAIL FF func: top latest register +59.9 ps from its mean, over 47.0 ps
   FLAT FAIL
   SIGNOFF PASS fdtd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   MAKE SIGNOFF FAILED: flat-checks

Both levels give SIGNOFF PASS with ``--record`` from one ``make signoff`` at one commit, from an empty folder.
Every project check passes but ``flat-checks``, which misses on the top's register window alone; that miss stands in ``signoff/pending`` after three attempts.
The figures are in ``runs/signoff.csv``, written by the two sign-off runs of this clone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages or checks
     - Time
     - Result
   * - tile
     - synthesis to final database and views
     - 17:47 to 18:34 UTC (detailed route 1,738 s)
     - synthesis, scan and tree databases and the SS, TT and FF views byte-identical to run ``signoff-clean-3``'s; the global route differs, as between the earlier clean runs
   * - tile
     - ``reset-x-check``, ``fdtd_tile-check``, ``targets-tile``, ``scan-check-tile``, ``signoff run signoff/fdtd_tile.toml --record``
     - before the stop, and again after the resume beside the top's global route
     - all pass both times, SIGNOFF PASS (27 checks): setup +14.9 ps, hold +8.8 ps, 20.08 mW
   * - top
     - synthesis to placement
     - 18:34 to 18:41 UTC
     - byte-identical to run ``signoff-clean-3``'s checkpoints
   * - top
     - clock tree
     - 369 s
     - ``[INFO DPL-0020] Mirrored 25378 instances``, the count of the clean run of ``0f83adf``, against 25376 in run ``signoff-clean-3``
   * - top
     - global route, after the resume
     - 19:15 to 19:54 UTC, 2,365 s
     - after repair, setup -4.44 ps at SS and hold -7.14 ps at FF (``grt_slack.txt``), the figures of the clean run of ``0f83adf``
   * - top
     - detailed route
     - to 20:50 UTC, 3,393 s
     - 0 violations after the fifth iteration (15,317, 1,062, 441, 5, 0)
   * - top
     - ECO stage, the first with the new reading order
     - to 21:49 UTC, 3,520 s
     - before: setup +6.74 ps at SS, hold -13.36 ps at FF; five capture gates one buffer later, 624 hold buffers; after: setup +30.11 ps at SS, hold -12.46 ps at FF
   * - top
     - hold stage, the first with the new reading order
     - to 22:50 UTC, 3,622 s
     - 228 hold buffers; hold at FF +4.64 ps, setup +30.07 ps at SS (``hold_after``)
   * - top
     - slew stage
     - 171 s
     - the same two LVT swaps as before (``_80031_`` at 333.3 ps and ``_53834_`` at 307.1 ps at SS); no endpoint under the 10 ps setup margin, so no setup swap; setup and hold unchanged
   * - top
     - fill, final
     - to 22:54 UTC
     -
   * - top
     - ``fdtd_top-check``, ``targets-top``, ``scan-check-top``, both levels' hand-off views
     - 22:54 to 23:09 UTC
     - all pass
   * - top
     - ``flat-checks``
     - to 23:14 UTC
     - fails on the window alone: the top's latest register +59.1 ps after its mean at SS and +59.9 ps at FF, against 47; setup +7.4 ps at SS, hold +2.9 ps at FF, in both modes; the tiles' register means lie 2.0 to 22.9 ps before the top's
   * - top
     - ``signoff run signoff/fdtd_top.toml --record -j 12``
     - 23:14 to 00:26 UTC, 4,340 s
     - SIGNOFF PASS, 29 checks

The top's sign-off
------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2288 s
   PASS  electrical   13 of 13 items passed, 2287 s
   PASS  clocks       10 of 10 items passed, 3465 s
   PASS  ir           2 of 2 items passed, 3916 s
   PASS  routing      6 of 6 items passed, 4340 s
   figures: synth_cells=55101 die_area_um2=2.2934e+05 core_area_um2=2.2709e+05 cell_area_um2=10539
            wire_length_um=1.1849e+06 power_mw=386.52 period_ns=0.941 setup_slack_ns=0.03007
            hold_slack_ns=0.004645 timed_endpoints=81762 exceptions=6 excepted_endpoints=32

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-clean-3``
     - This run
   * - setup at SS, TT, FF
     - -1.5 ps at SS (``trc_ready``)
     - +30.1 ps at SS (``u_tile_4/in_ready`` into slot 4's old-word memory), +164.7 ps at TT, +226.9 ps at FF
   * - hold at SS, TT, FF
     - +13.3, +10.9, +5.7 ps
     - +12.0, +12.3, +4.6 ps (slot 6's bank 1 into bank 0, a scan input)
   * - signal slew at SS; load
     - 300.4 ps; 19.1 fF
     - 300.4 ps on ``_53832_/Y``; 20.6 fF on ``_80031_/Y``
   * - clock-pin slew at TT
     - 40.1 ps
     - 41.2 ps against 60
   * - port-register skew at SS, TT, FF
     - 42.4, 31.2, 25.5 ps
     - 35.0, 24.4, 23.1 ps against 47.05
   * - drop on VDD, VSS
     - 1.25%, 0.98%
     - 1.25% (8.72 mV at the trace queue's memory), 0.98% (6.87 mV)
   * - power
     - 386.5 mW
     - 386.5 mW
   * - routing, DRC, LVS
     - no error
     - no error (DRC on 468 of 2,336 windows)

The flow's hold stage read setup +30.07 ps at SS and hold +4.64 ps at FF; sign-off reads +30.07 ps and +4.6 ps. On run ``signoff-clean-3``, which read the constraints first, the flow had read +29.90 ps where sign-off read -1.5 ps.

The top's layout, drawn by ``make pictures`` in the clone from its final database:

.. image:: images/top-signoff-clean-4.png

After the run, ``make handoff-check`` in the clone (00:32 to 00:40 UTC) compares the top's hand-off Liberty with the routed database at SS and FF:

.. code-block:: text

   SS     stream outputs   clock_to_output out_data[119] rise    650.18    650.98   +0.80    683.53
   PORT TIMING PASSED: 3220 arcs within 10.0 ps

Not run on this build: ``signoff run --release`` on either level.
