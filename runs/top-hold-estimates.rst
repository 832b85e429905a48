Hold round with estimates for the nets it creates
================================================

The one setup miss of sign-off's timing group after the hold round (record ``top-signoff-timing``) was ``trc_ready`` through the hold buffer ``hold23795`` into ``u_trace_queue.count[3]``, -6.4 ps at SS.
This record finds its cause in the round's repair and checks the fix on the main build folder (stage by stage, not a clean checkout).

Cause
-----

A probe session (OpenROAD, both corners) read the hold round's result ``14_hold.odb`` of commit ``708e2f4`` with the extraction of the ECO database that the round had repaired on (``hold_before.spef``), so that the new nets had no parasitics, as in the repair:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1   12.7   51.6   33.5  996.3 v trc_ready (in)
        2   10.7   17.4   29.6 1025.9 v wire7606/Y (BUFx12f_ASAP7_75t_SL)
        1    0.5   10.5   30.4 1056.3 v hold23795/Y (BUFx2_ASAP7_75t_R)
   ...
                               56.0   slack (MET)

Sign-off's extraction of the routed result gave the same buffer 7.0 fF and 71.5 ps (record ``top-signoff-timing``).
The round reads OpenRCX's SPEF and sets no estimate, so a net that the repair creates is timed with its pin loads alone: the repair saw 56.0 ps of setup after the buffer, above its 40 ps margin, and routing took 41 ps of it.
In the same probe, the hold path that the buffer was put in for (``trc_ready`` into ``u_trace_queue.trc_valid`` at FF) read +15.5 ps.

Fix (commit ``98afc84``)
------------------------

``flow/scripts/hold.tcl`` sets placement estimates after the clock edit and reads the extraction over them, so that every net that the edit or the repair changes is estimated again, and every other net keeps its extracted parasitics.
A probe of the repair alone on the ECO database (``repair_timing -hold -hold_margin 6 -setup_margin 40``) ran without error in that order, while estimates set before the edit stopped the repair with ``[ERROR EST-0104] inconsistent parasitics state``.
Both probes, with and without the estimates, read hold at FF +6.0 ps and setup at SS +28.7 ps after the repair on their own parasitics; with the estimates, ``wire7606``'s net is re-estimated at 13.2 fF against 10.1 fF extracted.

The stage on the main build
---------------------------

``make fdtd_top-hold`` at ``98afc84`` rebuilt only the hold stage (the ECO database unchanged), 19:38 to 20:48 UTC, 4,198 s beside a tile build, peak 25.4 GB:

.. code-block:: text

   hold_before SS  setup    28.73 ps, hold     8.64 ps
   hold_before FF  setup   241.42 ps, hold   -19.59 ps
   [INFO RSZ-0046] Found 263 endpoints with hold violations.
   331 new or resized cells, 651 nets to route again
   [INFO DRT-0199]   Number of violations = 532.
   [INFO DRT-0199]   Number of violations = 319.
   [INFO DRT-0199]   Number of violations = 318.
   [INFO DRT-0199]   Number of violations = 0.
   hold_after SS  setup    28.77 ps, hold    13.51 ps
   hold_after FF  setup   241.54 ps, hold     1.70 ps

Against the round without the estimates (record ``top-hold-setup``): setup at SS +28.8 ps (was +3.1), hold at FF +1.7 ps (was +3.4), 331 cells (was 348).
Setup is back at its value before the round; the worst hold path is a scan path, ``u_trace_queue.prefetch_data[5]`` into the scan input of ``g_slot[7].u_feeder.g_bank[0].u_bank.old_word[40]`` through one hold buffer.

Sign-off on that database
-------------------------

``make fdtd_top-final``, then ``signoff run signoff/fdtd_top.toml --out build/signoff/s8_top -j 6`` (every check, no ``--record``), 20:53 to 22:26 UTC, and beside it ``make fdtd_top-handoff flat-checks``:

.. code-block:: text

   PASS  slack items: setup/func/SS 0.028772 ns, u_tile_4/in_ready to g_slot[4].u_feeder.g_bank[0].u_bank.u_old_word.u_macro/ce_in
                      hold/func/FF 0.0017 ns, u_trace_queue.prefetch_data[5]$_DFF_P_/QN to ...old_word[40]$_DFF_P_/SI
   FAIL  slack        36 of 37 items passed, 3496 s
           fail pending/setup/*: nothing fails under the pending row fdtd_top:slack:setup/*: remove the row
   PASS  clocks       10 of 10 items passed, 4978 s
   PASS  ir           2 of 2 items passed, 4703 s
   PASS  drc          3 of 3 items passed, 4060 s
   PASS  routing      6 of 6 items passed, 5476 s
   PASS  lvs          7 of 7 items passed, 1840 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail fdtd_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 18 items passed, 0 s
           fail hold_slack_ns: 0.0017, recorded as -0.019593 (within 0.0188)
           fail power_mw: 225.93, recorded as 386.49 (within 7.73)
   figures: ... power_mw=225.93 period_ns=0.941 setup_slack_ns=0.028772 hold_slack_ns=0.0017 timed_endpoints=81762 ...
   SIGNOFF FAIL fdtd_top (not signed off): 27 passed; failed: slack, levels, record; not applicable: frozen, antenna, rebuilt, faults

* Setup is met at every corner in both modes, +28.8 ps at SS; the ``trc_ready`` endpoint no longer limits it. Hold is met at every corner, +1.7 ps at FF, +13.7 ps at TT and +13.5 ps at SS.
* Clock slew 40.7 ps at TT, port skew 34.8 ps at SS; DRC, routing and LVS clean; drop 1.21% on VDD and 0.85% on VSS.
* The three failures are not the layout's:

  - ``slack`` fails only on the pending row for the old setup miss, which the run read at its start; the row is removed at ``0f83adf``.
  - ``levels`` wants a passing run of the tile's own under ``build/signoff`` on the same GDS, which this folder does not have (``make signoff`` runs it before the top). Without it each tile copy counts with no power: 225.9 mW here against 386.5 mW on the clean run, a difference of 160.6 mW, eight times the tile's 20.08 mW; the rest (the top's own 42.0 mW and the memories) is the same within 0.1 mW. ``record`` then fails on that power and on hold, which it compares with the clean run's recorded figures. The drop figures of this run are low by the tiles' share and are not the block's.

Flat check, in the same folder:

.. code-block:: text

   SS func    setup     14.9 ps  hold     13.5 ps  unconstrained 0  unannotated 0  SPEF names not found 0  outputs driving nothing 539
   FAIL SS func: top latest register +58.3 ps from its mean, over 47.0 ps
   FF func    setup    234.7 ps  hold      1.7 ps  ...
   FAIL FF func: top latest register +59.4 ps from its mean, over 47.0 ps
   FF shift   setup   2567.5 ps  hold      1.7 ps  ...
   FLAT FAIL

Flat setup is +14.9 ps at SS (was -5.0) and flat hold +1.7 ps at FF; the register window misses as before (pending row ``flat``).

Hand-off check, in the same folder
----------------------------------

``make handoff handoff-check`` after the flat check, 22:28 to 22:38 UTC: the top's Liberty at SS and FF, written from this database, against the port timing of the routed database itself.

.. code-block:: text

   corner port group       arc             worst bit            Liberty  database    diff   derated
   SS     stream inputs    setup           in_data[60] fall     -314.97   -314.97   +0.00   -278.93
   SS     stream outputs   clock_to_output out_data[93] rise     713.61    714.42   +0.81    750.14
   SS     trace outputs    clock_to_output trc_data[31] rise     679.01    679.60   +0.59    713.58
   FF     stream inputs    hold            in_data[10] rise      250.92    250.92   -0.00    272.12
   FF     stream outputs   clock_to_output out_data[93] rise     423.73    424.24   +0.51    445.45
   PORT TIMING PASSED: 3220 arcs within 10.0 ps

The largest difference is +0.81 ps, as on the clean run's database (record ``handoff-views``).

What follows
------------

``make signoff`` started in a fresh clone of ``0f83adf`` with an empty ``build/`` at 21:14 UTC, after the pending row was removed; a first start at ``98afc84`` was stopped after the tile's checks, since its pending list still held the setup row.
Its result is recorded with the run ``signoff-clean-2``.
