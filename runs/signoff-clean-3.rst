Third clean sign-off run, commit d02bed0
========================================

``make signoff`` in a fresh clone of commit ``d02bed0`` with an empty ``build/`` (a link to an empty folder under ``/var/cache``), started on 2026-12-27 at 08:17 UTC on this machine (15 cores, 47 GB), beside the sign-off runs of record ``signoff-clean-2-slew``, the release runs and a CI dry run.
It is the first run of the flow with the slew stage from an empty folder.
A session's stop ended it in the top's ECO stage, and it was resumed with the same command in the same clone, as run ``signoff-clean-2`` was resumed; make then starts at the first stage whose checkpoint is missing or whose stamp changed.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS fdtd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fdtd_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   MAKE SIGNOFF FAILED: flat-checks signoff-top

The tile signs off with the figures of ``signoff-clean-2``.
The top misses setup at SS by 1.5 ps on two endpoints, both behind the port ``trc_ready``; every other check of the top passes.
The project's flat check misses on the register window at FF alone.

Stages before the stop
----------------------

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
     - ended by the session's stop inside the stage's detailed route, after repair (616 hold endpoints found); the log's last line was written at 13:10 UTC

So this run's top is not the layout that run ``signoff-clean-2-slew`` signed off from the tree stage on, and its figures are its own.

The resumed run
---------------

The stop did not remove the ECO stage's early checkpoint: ``13_eco.odb`` (written at 12:34:48 UTC, before the stage's extraction) stood newer than its stamp (12:34:11 UTC), with no time record for the stage, so make would have taken the stage as done and run the hold stage on the unrepaired routing.
Before the run was resumed, that file, the stage's ``eco.spef`` and its log were moved out of the build folder, so the ECO stage ran again from the detailed route's database.
The flow's stage rule now does this itself (commit ``6d9fa56``, record ``checks-bad-inputs``); the clone stays at ``d02bed0``.
``make signoff`` was resumed in the same clone at 13:41 UTC on 2026-12-27, beside two CI dry runs.


.. list-table::
   :header-rows: 1

   * - Stage or check
     - Time
     - Result
   * - ECO stage, again from the start
     - 13:41 to 15:07 UTC, 5,159 s, beside two CI dry runs
     - the same repair as the stopped attempt (616 hold endpoints); after the whole-die route, 0 violations; OpenRCX: setup +26.5 ps at SS, hold -9.4 ps at FF
   * - hold stage
     - 3,164 s
     - hold at FF +5.64 ps, setup +29.90 ps at SS (``hold_after_slack``)
   * - slew stage
     - 128 s
     - the same two swaps as in run ``signoff-clean-2-slew`` (``_80031_`` at 307.6 ps and ``_53834_`` at 307.1 ps at SS, both within the 5% margin, to LVT); setup and hold unchanged
   * - fill, final
     - to 16:03 UTC
     -
   * - tile's checks and ``signoff run signoff/fdtd_tile.toml --record``, again
     - beside the ECO stage
     - all pass, SIGNOFF PASS (27 checks)
   * - ``fdtd_top-check``, ``targets-top``, ``scan-check-top``, both levels' hand-off views
     - 16:03 to 16:14 UTC
     - all pass
   * - ``flat-checks``
     - to 16:18 UTC
     - fails: ``FAIL FF func: top latest register +50.0 ps from its mean, over 47.0 ps``; setup +1.0 ps at SS, hold +3.0 ps at FF
   * - ``signoff run signoff/fdtd_top.toml --record -j 12``
     - 16:18 to 17:27 UTC, 4,094 s
     - SIGNOFF FAIL, 28 of 29 checks pass; ``slack`` fails
   * - ``make handoff handoff-check``, after the run
     - 362 s
     - 18 views in the manifest; ``PORT TIMING PASSED: 3220 arcs within 10.0 ps``, the largest difference 0.81 ps

The top's layout, drawn by ``make pictures`` in the clone from its final database (the tile's picture is byte-identical to the committed one):

.. image:: images/top-signoff-clean-3.png

The top's sign-off
------------------

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 2448 s
         fail setup/func/SS: -0.001536 ns (at least 0), trc_ready to u_trace_queue.count[3]$_SDFF_PN0_/D; 2 of 40614 endpoints miss, by 0.002167 ns in all
   figures: synth_cells=55101 die_area_um2=2.2934e+05 core_area_um2=2.2709e+05 cell_area_um2=10564
            wire_length_um=1.1856e+06 power_mw=386.52 period_ns=0.941 setup_slack_ns=-0.001536
            hold_slack_ns=0.005667 timed_endpoints=81762 exceptions=6 excepted_endpoints=32 multicycles=19

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-clean-2-slew``
     - This run
   * - setup at SS, TT, FF
     - +29.6 ps at SS
     - **-1.5 ps at SS** (``trc_ready`` into ``u_trace_queue.count[3]``), +147.5 ps at TT, +222.9 ps at FF
   * - hold at SS, TT, FF
     - +11.7, +12.5, +5.7 ps
     - +13.3, +10.9, +5.7 ps
   * - signal slew at SS; load
     - 300.8 ps; 20.8 fF
     - 300.4 ps on ``_53832_/Y``; 19.1 fF on ``_53834_/Y``
   * - clock-pin slew at TT
     - 39.9 ps
     - 40.1 ps against 60
   * - port-register skew at SS, TT, FF
     - 34.2, 23.8, 23.3 ps
     - 42.4, 31.2, 25.5 ps against 47.05
   * - drop on VDD, VSS
     - 1.25%, 0.98%
     - 1.25% (8.72 mV at the trace queue's memory), 0.98%
   * - power
     - 386.5 mW
     - 386.5 mW
   * - routing, DRC, LVS
     - no error
     - no error

The flat check
--------------

.. code-block:: text

   FF func: clock arrival in ps
     sinks      count      min     mean      max   spread   offset
     top        15854    314.9    340.3    390.3     75.4      0.0
   FAIL FF func: top latest register +50.0 ps from its mean, over 47.0 ps

At SS the top's latest register is +45.6 ps after the mean (598.9 against 553.3 ps), inside the 47 ps window, where run ``signoff-clean-2`` read +59.6 ps; at FF it is +50.0 ps (+60.4 there).
Every tile's register mean is within 17.0 ps of the top's at SS and 8.5 ps at FF, inside the check's limits.
Flat setup is +1.0 ps at SS and flat hold +3.0 ps at FF in both modes.

Cause of the setup miss
-----------------------

Sign-off's port budgets (``at_mean_arrival`` in sign-off's ``sdc.tcl``) refer every input and output delay to the register whose clock arrival is nearest the mean, chosen when the SDC is read.
Sign-off reads its parasitics first and chose ``g_slot[5].u_feeder.g_bank[0].u_bank.word[201]``, whose clock arrives at 589.4 ps at SS.
The flow's routed stages (ECO, hold, slew, and the extraction reports) read the SDC before any parasitics, so the choice was made on cell delays alone.
A probe on this run's final database with the slew stage's OpenRCX SPEF, in two sessions that differ only in that order:

.. list-table::
   :header-rows: 1

   * - Order
     - Reference register
     - Worst setup at SS
     - ``trc_ready`` into ``u_trace_queue.count[3]``
     - worst output path (``trc_valid``)
   * - SDC, then SPEF (the flow's stages)
     - ``u_trace_queue.trc_data[13]``
     - +29.90 ps
     - +42.03 ps
     - +117.85 ps
   * - SPEF, then SDC (as sign-off)
     - ``g_slot[1].u_merge.u_link_buffer.entry[0][11]``
     - +1.05 ps
     - +1.05 ps
     - +158.83 ps

So every input path carried 41 ps of setup slack in the flow that sign-off does not give it, and every output path 41 ps less.
The hold stage put ``hold23569`` (BUFx2, 71 ps at SS) on ``trc_ready``'s net within its setup margin of 40 ps, which the real reference did not have.
OpenRCX with the right reference read +1.05 ps where sign-off's own extraction and its choice at SS alone read -1.5 ps, a difference of 2.6 ps.
Earlier records put the flow's difference from sign-off on the ports at 9.5 ps and took it for the effect of one corner against two (runs ``top-hold-setup``, ``top-hold-estimates``); the order of reading is the larger part.

Fix
---

Commit ``9baa48a``, not yet run from an empty folder:

* ``read_corners`` (``flow/scripts/corners.tcl``) takes the routed stage's SPEF and reads it ahead of the constraints; the ECO stage extracts first and then reads the corners, and the hold, slew and extraction-report sessions read their child's SPEF first.
* The slew stage also swaps to the next faster flavour every cell but flops, clock gates and hold buffers on the worst path of each endpoint whose setup slack at SS is under 10 ps (``SETUP_MARGIN_PS``), up to three rounds, which covers the 2.6 ps between OpenRCX and sign-off.

The slew stage as fixed, run by hand with the stage's settings on this run's hold database (record ``signoff-clean-3-slew-fix``), reads setup +1.05 ps at SS before its swaps and +9.23 ps after seven swaps on the ``trc_ready`` path, with hold at FF unchanged at +5.67 ps; sign-off's ``slack`` and ``electrical`` checks on the result pass, with setup +6.6 ps at SS.

Figures not copied
------------------

The ``--record`` run wrote its figures to the clone's ``runs/signoff.csv``; since the top does not sign off, the committed file keeps the figures of run ``signoff-clean-2-slew``, on which release 1.0 rests.
