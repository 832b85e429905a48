Release 1.0: tile release runs, top not released
================================================

Release 1.0 is to be made from the commit whose clean ``make signoff`` run gives SIGNOFF PASS at both levels.
The clean run at commit ``8b584cd`` (record ``signoff-clean``) signed off the tile and failed the top on hold and one clock-pin slew, and the clean run at commit ``0f83adf`` (record ``signoff-clean-2``) signed off the tile and failed the top on one signal pin's slew, so release 1.0 is **not made**.
The tile's release run was made on that run's tile, in the same clone and build folder, once the tile's sign-off had passed and while the top's flow was running.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``signoff run signoff/fdtd_tile.toml --release --out build/signoff/release_tile -j 4``
     - 19 min 15 s (1,155 s)
     - SIGNOFF PASS
   * - ``signoff run signoff/fdtd_top.toml --release``
     - not run
     - the top's ``--record`` run failed on slack and clocks, and a release run allows nothing open

Verdict lines
-------------

.. code-block:: text

   PASS  lock placement size structure design lvs grid equiv crossings routing electrical parasitics
         slack corners power bench rtl coverage exceptions constrained clocks sdc ir gatesim drc mutants
         goals record
   N/A   rebuilt frozen antenna macros levels faults
   figures: bench_row_cycles=512 bench_fill_cycles=8340 synth_cells=34423 die_area_um2=9862.8
            core_area_um2=9428.9 cell_area_um2=5693.1 wire_length_um=1.6763e+05 power_mw=20.076
            period_ns=0.941 setup_slack_ns=0.014861 hold_slack_ns=0.008791 timed_endpoints=23398
            exceptions=2 excepted_endpoints=0
   SIGNOFF PASS fdtd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its ``record`` check compared the figures with ``runs/signoff.csv`` of that commit and passed (16 of 16 items).

Not run
-------

* The top's release run, and with it the release of the hand-off views as 1.0.
* No tag is set. The hand-off views of the clean run's databases were built by ``make handoff`` in the same build folder (record ``signoff-clean``), and stay unreleased until the top signs off.

Second tile release run, commit ``0f83adf``
-------------------------------------------

A second clean ``make signoff`` started on 2026-12-26 at 21:14 UTC in a fresh clone of commit ``0f83adf`` with an empty ``build/`` (run ``signoff-clean-2``).
Its tile was built and signed off by its ``--record`` run (SIGNOFF PASS, 27 checks, the figures below), and the release run followed in the same clone and build folder while the top's flow went on:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``signoff run signoff/fdtd_tile.toml --release --out build/signoff/release_tile -j 4``
     - 22:46 to 23:10 UTC, 1,436 s
     - SIGNOFF PASS

.. code-block:: text

   PASS  lock placement size structure design equiv grid lvs crossings coverage bench parasitics electrical
         slack corners power exceptions clocks constrained sdc routing rtl ir gatesim drc mutants goals record
   N/A   frozen rebuilt antenna macros levels faults
   figures: bench_row_cycles=512 bench_fill_cycles=8340 synth_cells=34423 die_area_um2=9862.8
            core_area_um2=9428.9 cell_area_um2=5693.1 wire_length_um=1.6763e+05 power_mw=20.076
            period_ns=0.941 setup_slack_ns=0.014861 hold_slack_ns=0.008791 timed_endpoints=23398
            exceptions=2 excepted_endpoints=0
   SIGNOFF PASS fdtd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures equal those of the first release run. The tile's final database is byte-identical to that of the clean run of commit ``8b584cd`` (sha256); the two GDS files differ in their bytes and were not compared further.
That run's top then failed its ``--record`` run on ``electrical`` alone (``_80031_/Y``, 337.4 ps of slew at SS against 320 ps, in both modes), so the top's release run was not run on it either:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``signoff run signoff/fdtd_top.toml --release``
     - not run
     - the top's ``--record`` run at ``0f83adf`` failed on ``electrical``, and a release run allows nothing open

No tag is set, and the hand-off views that this run's ``make signoff`` wrote stay unreleased.
