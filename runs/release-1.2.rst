Release 1.2, commit 87464ea
===========================

Release 1.2 is commit ``87464ea``: the RTL, constraints and flow of ``8a4b3d4`` (the grid ECO stage and the own metal deck), with the sign-off figures of run ``signoff-clean-7`` in ``runs/signoff.csv`` and an empty ``signoff/pending``.
No flow stage reads a file that changed between ``8a4b3d4`` and ``87464ea``, so the build of runs ``signoff-clean-6`` and ``signoff-clean-7`` (``/var/cache/grayling-main``) is the build of ``87464ea``; ``make signoff`` on it passed every check (record ``signoff-clean-7``).
The release runs below ran in a fresh clone of ``87464ea`` on that build folder, whose tree stayed clean, side by side, with nothing else running.
The repository holds no tags, so a release is named by its commit here and in the README.

Runs at 87464ea
---------------

.. list-table::
   :header-rows: 1

   * - Command
     - Time (2026-12-31, UTC)
     - Result
   * - ``signoff run signoff/fdtd_tile.toml --release --out build/signoff/release_tile -j 4``
     - 00:10 to 00:40, 1,786 s
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/fdtd_top.toml --release --out build/signoff/release_top -j 12``
     - 00:10 to 02:29, 8,346 s
     - SIGNOFF PASS, 31 checks

Verdict lines
-------------

.. code-block:: text

   fdtd_tile
   PASS  lock placement size structure design lvs crossings equiv parasitics electrical corners slack
         grid routing bench exceptions constrained clocks sdc coverage power rtl gatesim ir drc mutants
         goals record
   N/A   rebuilt frozen antenna macros levels faults
   figures: bench_row_cycles=512 bench_fill_cycles=8340 synth_cells=34423 die_area_um2=9862.8
            core_area_um2=9428.9 cell_area_um2=5693.1 wire_length_um=1.6763e+05 power_mw=20.076
            period_ns=0.941 setup_slack_ns=0.014861 hold_slack_ns=0.008791 timed_endpoints=29153
            exceptions=1 excepted_endpoints=0
   SIGNOFF PASS fdtd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. code-block:: text

   fdtd_top
   PASS  lock size design structure bench coverage equiv gatesim crossings rtl mutants placement grid
         lvs power drc parasitics electrical slack corners ir exceptions constrained clocks sdc macros
         routing levels goals faults record
   N/A   frozen rebuilt antenna
   figures: bench_row_cycles=512 bench_fill_cycles=8340 synth_cells=55611 die_area_um2=2.2934e+05
            core_area_um2=2.2709e+05 cell_area_um2=10556 wire_length_um=1.1815e+06 power_mw=386.5
            period_ns=0.941 setup_slack_ns=0.011256 hold_slack_ns=0.00209 timed_endpoints=97692
            exceptions=5 excepted_endpoints=32 ...
   SIGNOFF PASS fdtd_top: 31 passed; not applicable: frozen, antenna, rebuilt

Each ``record`` check compared the run's figures with ``runs/signoff.csv`` of ``87464ea`` and passed (16 of 16 items for the tile, 18 of 18 for the top).
The tile's mutant draw caught 28 of 30 and 17 of 20 (survivors 16 and 25, and 93, 97 and 103 of the control draw), the draw of run ``signoff-clean-7``.
The tile's drc read 36 of its 117 windows with the kit's deck and the whole tile with the own deck; the top's drc read 468 of its 2,336 windows with the kit's deck (221,669 markers in the stock classes, the count of run ``signoff-clean-7``) and the whole die with the own deck, with no marker outside the stock classes.
The top's mutant draw caught 28 of 30 and 18 of 20 (survivors 7 and 21, and 102 and 106), and its fault check passed.

Hand-off
--------

The views of this release are those that run ``signoff-clean-7`` made with ``make fdtd_tile-handoff fdtd_top-handoff`` from the final databases, and ``make handoff-check`` passed on them (3,220 arcs within 10 ps, record ``signoff-clean-7``).
The views stay in the build folder; the repository holds what rebuilds them.
The tool's placement mirroring and the tile's global route do not repeat exactly on this machine (README, open items), so a rebuild from ``87464ea`` gives a layout of its own rather than these databases byte for byte.

Not run
-------

* A run of ``87464ea``'s flow inputs from an empty folder to its end without a stop: the build's top was stopped once in its ECO stage and run again from it, and its hold stage's time record was written by hand (record ``signoff-clean-6``).
* The kit's deck on the top's whole die; sign-off's drc reads a sample of its windows.
