Release 1.1, commit 2b8e090
===========================

Release 1.1 is commit ``2b8e090``, the present design: the RTL, constraints and flow of run ``signoff-clean-5`` (``d3a79b2``), with documents, the receiver measurement of ``make bench-rates`` and comments in the shift SDCs changed since.
No flow stage that writes a database or view reads a file that changed between ``d3a79b2`` and ``2b8e090`` (the constraint check reads the shift SDCs, and ran again), so the build of run ``signoff-clean-5`` (``/var/cache/grayling-clean-2c4d77e``) is the build of ``2b8e090``; its stages up to the top's hold stage ran at ``2c4d77e`` and the rest at ``d3a79b2`` (record ``signoff-clean-5``).
The release runs below ran in a fresh clone of ``2b8e090`` on that build folder, whose tree stayed clean.
The repository holds no tags, so a release is named by its commit here and in the README.

Runs at 2b8e090
---------------

.. list-table::
   :header-rows: 1

   * - Command
     - Time (2026-12-29, UTC)
     - Result
   * - ``make signoff``
     - 05:09 to 07:04, beside a clean run's flow at low priority
     - every flow stage of both levels current, nothing made again; the constraint checks ran again on the changed shift SDCs and passed; every project check passes but ``flat-checks``, which fails on the memories' lead alone (127.8 ps ahead of the top's mean at SS against 122, the pending row); tile SIGNOFF PASS (27 checks), top SIGNOFF PASS (29 checks), with the figures of run ``signoff-clean-5``; ``MAKE_RC=2``
   * - ``signoff run signoff/fdtd_tile.toml --release --out build/signoff/release_tile -j 4``
     - 05:37 to 05:59, 1,324 s, beside the top's checks
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/fdtd_top.toml --release --out build/signoff/release_top -j 12``
     - 07:10 to 08:23, 4,364 s, beside the hand-off build and a clean run's flow at low priority
     - SIGNOFF PASS, 30 checks
   * - ``make handoff handoff-check``
     - 07:10 to 07:18
     - 18 views in the manifest; PORT TIMING PASSED: 3,220 arcs within 10.0 ps (largest difference +0.89 ps, ``out_data[107]`` at SS)

Verdict lines
-------------

.. code-block:: text

   fdtd_tile
   PASS  lock size structure design equiv placement crossings grid lvs electrical parasitics corners
         slack exceptions constrained clocks sdc bench routing rtl coverage power ir gatesim drc
         mutants goals record
   N/A   frozen rebuilt antenna macros levels faults
   figures: bench_row_cycles=512 bench_fill_cycles=8340 synth_cells=34423 die_area_um2=9862.8
            core_area_um2=9428.9 cell_area_um2=5693.1 wire_length_um=1.6763e+05 power_mw=20.076
            period_ns=0.941 setup_slack_ns=0.014861 hold_slack_ns=0.008791 timed_endpoints=29153
            exceptions=1 excepted_endpoints=0
   SIGNOFF PASS fdtd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   fdtd_top
   PASS  lock size design bench structure coverage equiv rtl gatesim mutants grid placement crossings
         lvs electrical parasitics slack corners power drc exceptions constrained clocks sdc macros
         ir routing levels goals record
   N/A   frozen rebuilt antenna faults
   figures: bench_row_cycles=512 bench_fill_cycles=8340 synth_cells=55611 die_area_um2=2.2934e+05
            core_area_um2=2.2709e+05 cell_area_um2=10558 wire_length_um=1.1817e+06 power_mw=386.43
            period_ns=0.941 setup_slack_ns=0.014438 hold_slack_ns=0.003382 timed_endpoints=97692
            exceptions=5 excepted_endpoints=32 multicycles=19 slice_cycles=5.3263e+05
   SIGNOFF PASS fdtd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``record`` check compared the run's figures with ``runs/signoff.csv`` of ``2b8e090`` and passed (16 of 16 items for the tile, 18 of 18 for the top).
The mutant draws caught 28 of 30 and 17 of 20 at the tile (survivors 16 and 25 of the whole draw, and 93, 98 and 104 of the control draw) and 28 of 30 and 18 of 20 at the top (survivors 7 and 21, and 102 and 106), above the bars of 85% and 70%.

Hand-off
--------

The manifest names each view's database with its sha256 and the commit it was written at: ``2c4d77e`` for the tile's views, ``d3a79b2`` for the top's, and ``2b8e090`` for both shift SDCs, whose comments changed.
The views stay in the build folder; the repository holds what rebuilds them.
The tool's placement mirroring and the tile's global route do not repeat exactly on this machine (README, open items), so a rebuild from ``2b8e090`` gives a layout of its own rather than these databases byte for byte.

Not run
-------

* A run of ``2b8e090`` from an empty folder to its end. A run of ``cab1e22``, whose flow inputs are those of ``2b8e090`` but for the shift SDCs' comments, was started from an empty folder at 04:46 UTC (``/var/cache/grayling-clean-cab1e22``); at this record its tile had passed every check and its sign-off, and its top was in the ECO stage. A stop ends it, and the stage rule lets a later run resume it.
* The flat check's memory lead is not met, and its miss stands in ``signoff/pending``.
