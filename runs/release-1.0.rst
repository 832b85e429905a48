Release 1.0, commit d02bed0
===========================

Release 1.0 is made from commit ``d02bed0``, whose ``make signoff`` gave SIGNOFF PASS at both levels (record ``signoff-clean-2-slew``).
That run used the build folder that the clean run of commit ``0f83adf`` had filled from empty (record ``signoff-clean-2``): every stage through the top's hold stage is that run's, with inputs unchanged at ``d02bed0``, and the slew stage, fill, final, every check, both ``--record`` runs and both release runs below ran at ``d02bed0`` in that clone, whose tree was clean.
The project's flat check misses on the top's register window (``signoff/pending``, three attempts), so ``make signoff`` ends ``MAKE SIGNOFF FAILED: flat-checks``.
A run of ``d02bed0`` from an empty folder is under way (record ``signoff-clean-3``).
A tag ``release-1.0`` was set on ``d02bed0`` in the checkout of that session; tags do not land, so the repository names the release by its commit.

Release runs at d02bed0
-----------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``signoff run signoff/fdtd_tile.toml --release --out build/signoff/release_tile -j 4``
     - 08:45 to 09:16 UTC, 1,882 s, beside the top's sign-off
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/fdtd_top.toml --release --out build/signoff/release_top -j 12``
     - 10:38 to 12:34 UTC, 6,920 s, beside a CI dry run, the hand-off build and a clean run's routing
     - SIGNOFF PASS, 30 checks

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

   PASS  lock size design structure bench equiv coverage rtl gatesim mutants grid lvs crossings placement
         drc electrical parasitics corners slack exceptions constrained clocks sdc power ir macros routing
         levels goals record
   N/A   rebuilt frozen antenna faults
   figures: bench_row_cycles=512 bench_fill_cycles=8340 synth_cells=55101 die_area_um2=2.2934e+05
            core_area_um2=2.2709e+05 cell_area_um2=10542 wire_length_um=1.1849e+06 power_mw=386.52
            period_ns=0.941 setup_slack_ns=0.029594 hold_slack_ns=0.005699 timed_endpoints=81762
            exceptions=6 excepted_endpoints=32 multicycles=19 slice_cycles=5.3263e+05
   SIGNOFF PASS fdtd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``record`` check compared the run's figures with ``runs/signoff.csv`` of ``d02bed0`` and passed (16 of 16 items for the tile, 18 of 18 for the top).

Hand-off
--------

``make handoff handoff-check`` in the same clone after the sign-off runs built the manifest of 18 views and passed the top's port comparison (3,220 arcs within 0.80 ps at SS and FF; record ``signoff-clean-2-slew``).
The manifest names for each view its database with its sha256 and the commit it was written at: ``0f83adf`` for the tile's views, whose database has not changed since that run, and ``d02bed0`` for the top's.
The views stay in the build folder; the repository holds what rebuilds them.
The tool's placement mirroring and the tile's global route do not repeat exactly on this machine (README, open items), so a rebuild from ``d02bed0`` gives a layout of its own rather than these databases byte for byte.

Not run
-------

* The run of ``d02bed0`` from an empty folder to its end (record ``signoff-clean-3``).
* The flat register window is not met, and its miss stands in ``signoff/pending``.

Earlier release attempts
========================

The clean run at commit ``8b584cd`` (record ``signoff-clean``) signed off the tile and failed the top on hold and one clock-pin slew, and the clean run at commit ``0f83adf`` (record ``signoff-clean-2``) signed off the tile and failed the top on one signal pin's slew, so no release was made from either; the tile's release runs on them follow.

Tile release run, commit ``8b584cd``
------------------------------------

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
