Slew stage with the port reference fix, on the hold database of run signoff-clean-3
====================================================================================

The slew stage of commit ``9baa48a`` (its session reads the SPEF ahead of the constraints, and it swaps cells on setup paths under a margin) was run by hand, with the stage's settings from ``flow/fdtd_top.mk`` and 12 threads, on the hold stage's database of run ``signoff-clean-3`` (commit ``d02bed0``, built from an empty folder), into a folder of its own under ``/var/cache``.
Fill and final ran after it by hand with their settings, and ``signoff run signoff/fdtd_top.toml --only slack,electrical`` read the result in a clone of main whose build folder held that final database and GDS with the clean run's netlist and tile.
It is a check of the fix on one layout, not a run of the flow from an empty folder.

The stage's summary (``slew_summary.txt``):

.. code-block:: text

   before: setup at SS 1.05 ps, hold at FF 5.67 ps, hold at SS 13.26 ps
   round 1 SS max slew _80031_/Y: 307.55 against 320.00, slack 12.45
   round 1 SS max slew _53834_/Y: 307.07 against 320.00, slack 12.93
   round 1: _80031_ AOI21x1_ASAP7_75t_R -> AOI21x1_ASAP7_75t_L
   round 1: _53834_ AOI21x1_ASAP7_75t_R -> AOI21x1_ASAP7_75t_L
   setup round 1: 2 endpoints under 10.0 ps at SS, worst 1.05 ps
   setup round 1: _58242_ NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_L
   setup round 1: _58241_ XNOR2x2_ASAP7_75t_R -> XNOR2x2_ASAP7_75t_L
   setup round 1: _58240_ OA21x2_ASAP7_75t_R -> OA21x2_ASAP7_75t_L
   setup round 1: _58239_ OR3x1_ASAP7_75t_R -> OR3x1_ASAP7_75t_L
   setup round 1: _58238_ OR3x1_ASAP7_75t_R -> OR3x1_ASAP7_75t_L
   setup round 1: _58222_ MAJx2_ASAP7_75t_R -> MAJx2_ASAP7_75t_L
   setup round 1: _58221_ OR2x2_ASAP7_75t_L -> OR2x2_ASAP7_75t_SL
   setup round 2: 1 endpoints under 10.0 ps at SS, worst 9.23 ps
   after: setup at SS 9.23 ps, hold at FF 5.67 ps, hold at SS 13.26 ps
   9 cells swapped

The stage took 166 s.
Its setup before the swaps, +1.05 ps, is what the probe of record ``signoff-clean-3`` read with the parasitics read first; the stage of ``d02bed0`` read +29.90 ps on the same database.
The second round found the one endpoint left under the margin on cells that were already swapped or are left alone (the port's SLVT buffer and the hold buffer), and stopped.
The worst slew after the swaps is 300.4 ps at SS on ``_53832_/Y`` and the worst load 19.0 fF, as before.
Seen to fail on a bad input (record ``checks-bad-inputs``).

Sign-off's timing of the result
-------------------------------

``signoff run signoff/fdtd_top.toml --only slack,electrical --out`` a folder of its own, 1,084 s:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1080 s
   PASS  slack        36 of 36 items passed, 1081 s
   figures: period_ns=0.941 setup_slack_ns=0.006649 hold_slack_ns=0.005667
   SIGNOFF PARTIAL fdtd_top (not signed off): 2 passed; not run: ...

Setup at SS is +6.6 ps (``trc_ready`` into ``u_trace_queue.u_output_gate.u_icg/ENA``), where the same database before the stage read -1.5 ps; ``trc_ready`` into ``u_trace_queue.count[3]`` is now +6.6 ps too.
Hold is +5.7 ps at FF and +13.3 ps at SS, as before; the worst slew is 300.4 ps at SS.
Sign-off read the swapped path 2.6 ps below this stage's OpenRCX figure (+9.23 ps), the same difference as before the swaps.
Only these two checks ran, so this is no sign-off of the layout: the whole top and the flat check have not been run on it, and the ECO and hold stages that made its input read the constraints before the parasitics, as the flow no longer does.
