Second clean sign-off run, commit 0f83adf
=========================================

``make signoff`` in a fresh clone of commit ``0f83adf`` with an empty ``build/`` (a link to an empty folder under ``/var/cache``), started on 2026-12-26 at 21:14 UTC on this machine (15 cores, 47 GB).
It is the first clean run with the hold stage, in its form with estimates for the nets it creates (record ``top-hold-estimates``).
A first start at commit ``98afc84`` was stopped after the tile's checks, since that commit's ``signoff/pending`` still held the row for the setup miss that the fix removes, and sign-off fails a row under which nothing fails.

The run takes about eight and a half hours. It was stopped at 00:50 UTC by SIGTERM to its process group, four minutes into the top's ECO stage, ahead of the session's stop; make deleted that stage's early checkpoint (``make: *** Deleting file 'build/fdtd_top/13_eco.odb'``), so the build holds every stage through detailed route and nothing after it.
It was resumed with the same command in the same checkout on 2026-12-27 at 01:54 UTC: each stage's stamp is a hash over the content of its inputs and settings, so make started again at the ECO stage and reran the tile's checks from its finished database. The resumed part ended at 06:53 UTC.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS fdtd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fdtd_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   MAKE SIGNOFF FAILED: flat-checks signoff-top

The top misses on one pin's slew, and the flat check on the top's register window, which stands in ``signoff/pending`` after three attempts.
Setup, hold at every corner, clock slew, port skew, drop, DRC, routing and LVS all pass on the clean layout.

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
   * - top
     - ECO stage (resumed run, beside the tile's checks)
     - 5,577 s
     - 669 new or resized cells, the die routed again, 0 violations after the fifth iteration
   * - top
     - hold stage
     - 4,429 s
     - 235 hold buffers for 182 endpoints, 236 new or resized cells, 466 nets routed again, 0 violations
   * - top
     - fill and final
     - 32 s and 77 s
     -
   * - top
     - ``fdtd_top-check``, ``targets-top``, ``scan-check-top``, both levels' hand-off views, ``flat-checks``
     - 04:43 to 05:05 UTC
     - all pass but ``flat-checks``
   * - top
     - ``signoff run signoff/fdtd_top.toml --record -j 12``
     - 05:05 to 06:53 UTC (routing, the last check, at 6,442 s)
     - SIGNOFF FAIL on ``electrical`` alone


The top through the flow
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Registers' mean and latest, SS
   * - clock tree, after repair
     - -4.6 ps
     - -1.8 ps
     - 594.8 ps, 641.8 ps
   * - global route, after repair
     - -4.4 ps
     - -7.1 ps
     - 600.7 ps, 647.4 ps
   * - ECO, before (OpenRCX)
     - +6.7 ps
     - -13.4 ps
     - -
   * - ECO, after (OpenRCX)
     - +29.6 ps
     - -12.6 ps
     - -
   * - hold stage, after (OpenRCX)
     - +29.6 ps
     - +5.7 ps
     - -
   * - sign-off
     - +29.6 ps
     - +5.7 ps
     - 558.9 ps mean
   * - flat check
     - +8.6 ps
     - +1.6 ps
     - 558.9 ps, 618.6 ps

The flow's figures are from its reports (``cts_slack``, ``grt_slack``, ``eco_summary``, ``hold_after_slack``, ``*_register_arrivals``); the flat row is ``make flat-checks``.
The clock tree and global route figures equal those of the first clean run to 0.1 ps, though the tree stage's database differs from the main build's.
The ECO's clock trim moved the same ten groups as in the first clean run, and its register-arrival report reads a mean of 559.9 ps and a latest register at 613.9 ps at SS.

Sign-off of the top
-------------------

.. code-block:: text

   PASS  lock size design bench structure equiv coverage rtl gatesim mutants placement lvs grid crossings drc
         power parasitics slack corners exceptions clocks constrained sdc macros ir routing levels goals
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _80031_/Y 0.3374 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst _80031_/Y 0.3374 ns (at most 0.32)
   figures: synth_cells=55101 die_area_um2=2.2934e+05 core_area_um2=2.2709e+05 cell_area_um2=10542
            wire_length_um=1.1849e+06 power_mw=386.52 period_ns=0.941 setup_slack_ns=0.029594
            hold_slack_ns=0.005699 timed_endpoints=81762 exceptions=6 excepted_endpoints=32 multicycles=19

.. list-table::
   :header-rows: 1

   * - Item
     - First clean run (``8b584cd``)
     - This run
   * - setup at SS
     - +28.7 ps
     - +29.6 ps (``u_tile_4/in_ready`` into slot 4's bank-0 memory)
   * - hold at SS, TT, FF
     - +8.6, -8.7, -19.6 ps
     - +11.7, +12.5, +5.7 ps
   * - clock-pin slew at TT
     - 74.7 ps
     - 39.9 ps
   * - port-register skew at SS, TT, FF
     - 34.5 ps at SS
     - 34.2, 23.8, 23.3 ps against 47.05
   * - mean register clock arrival at SS, TT, FF
     - 559.1, 422.4, 344.6 ps
     - 558.9, 422.2, 344.5 ps
   * - signal slew at SS
     - within 320 ps
     - 337.4 ps on ``_80031_/Y``, missed
   * - drop, VDD and VSS
     - 1.25% and 0.98%
     - 1.25% (8.72 mV at the trace queue's memory) and 0.98% (6.88 mV)
   * - power on the workload at TT
     - 386.5 mW
     - 386.5 mW
   * - routing and DRC markers, GDS shapes missing
     - 0, 0, 0
     - 0, 0, 0

The slew miss is one net, ``g_slot[5].u_feeder.window_data[298]``: an AOI21x1 at (500.3, 115.6) um drives tile 5's ``in_data[298]`` pin at (454.7, 182.2) um, 112 um apart, with 20.8 fF on the net.
The ECO stage repairs slew and load on the first routing's extraction and then routes the whole die again, so the net got a new route that nothing repaired.
The stage's own report after the reroute shows it (``eco_after_electrical``, 337.38 ps, the figure that sign-off reads), and the hold stage repairs hold alone.
In the stage-by-stage build the same report read 335.4 ps on the same cell, and sign-off there read 309.4 ps after that build's hold stage, so the ECO stage left the same miss in both builds.
Two probes on this run's final database in OpenSTA at SS, with the hold stage's own extraction (``hold_after.spef``), which reads the same 337.38 ps as sign-off:

* ``repair_design -slew_margin 10 -cap_margin 10`` changed nothing (``EST-0027``, no estimated parasitics): on extracted wires alone it does not act, so a slew repair ahead of the hold stage's routing would need estimates on that net.
* ``replace_cell _80031_ AOI21x1_ASAP7_75t_L``, the same cell in LVT with the same footprint, left no pin over its slew or load limit at SS: ``_80031_/Y`` at 271.5 ps falling and 201.7 ps rising, and setup into ``u_tile_5/in_data[298]`` +193.3 ps. Hold at FF on that path was not read.

So the fix is a swap to a faster flavor of the same footprint for any driver still over its limit on the hold stage's extraction, which needs no new routing, and a stage failure on any violation left after it.
It is not made here, since the run's commit is fixed and a new clean run takes about eight and a half hours.

Own checks of the top
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``fdtd_top-check``
     - passes on the placed top
   * - ``targets-top``
     - passes: SLVT 1.2% (847 of 69,496 cells), outline 2.298:1 with the long side north
   * - ``scan-check-top``
     - passes: 8 chains of 8,141, 7,891, 7,506, 7,538, 7,577, 7,599, 7,684 and 7,902 flops shift on the final netlists, 553 s
   * - ``fdtd_tile-handoff``, ``fdtd_top-handoff``
     - every view written
   * - ``flat-checks``
     - **fails** on the top's register window alone: latest register +59.6 ps after the mean at SS and +60.4 ps at FF, against 47; setup +8.6 ps at SS, hold +1.6 ps at FF, both modes; tiles' means 23.3 to 6.3 ps ahead of the top's at SS and 12.9 to 1.8 ps at FF, memories 90.7 ps ahead at SS, all inside their limits

.. code-block:: text

   SS func    setup      8.6 ps  hold     11.7 ps  unconstrained 0  unannotated 0
   FAIL SS func: top latest register +59.6 ps from its mean, over 47.0 ps
   FF func    setup    230.0 ps  hold      1.6 ps  unconstrained 0  unannotated 0
   FAIL FF func: top latest register +60.4 ps from its mean, over 47.0 ps
   FLAT FAIL

The flat hold figure is 4.1 ps below the top's own, on a path from tile 6's trace buffer into slot 6's merge buffer, which the top reads through the tile's Liberty.

Pictures and drop map
---------------------

``make fdtd_top-pins`` on this run's final database wrote ``doc/fdtd_top_pins.csv`` byte-identical to the committed table.
``make pictures`` in the same checkout drew the top's picture again from this run's final database; the tile's is byte-identical to the committed one.
``make fdtd_top-drop DROP_DB=build/fdtd_top/16_final.odb`` with this run's power table: VDD 8.7 mV (1.25%) at the trace queue's memory, VSS 6.9 mV (0.98%) on the M1 and M2 rails at (90, 200) um, the same as sign-off's figures.
Per layer, VDD at the memory reads 5.8 mV on M9 and M8, 6.3 mV on M7, 8.1 mV on M5 and 8.7 mV at the memory's M4 pins.

.. image:: images/top-drop-clean2-VDD.png

VDD on the final top, worst layer in each 10 um bin, blue at 0 and red at 14 mV (2%), white above, drawn by ``flow/drop/drop_picture.py`` from the estimate's maps.

.. image:: images/top-drop-clean2-VSS.png

VSS on the final top, same scale.

Not run
-------

* The top's ``--release`` run, since the ``--record`` run fails (record ``release-1.0``).
* ``make handoff-check`` on this build; the hand-off views themselves were written by the run.
* The slew fix in the flow, and with it a new clean run, which takes about eight and a half hours.
