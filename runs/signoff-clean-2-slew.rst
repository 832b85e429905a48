Slew stage on the second clean build, commit d02bed0
====================================================

The top's slew stage (``flow/scripts/slew.tcl``, commit ``d02bed0``) was built on the build folder of the second clean run (record ``signoff-clean-2``), which ``make signoff`` had filled from empty at commit ``0f83adf``, and ``make signoff`` was then run again in that clone at ``d02bed0``.
It is not a run from an empty folder: every stage up to and including the hold stage is the clean run's own, at ``0f83adf``.
Those stages' inputs are the same at ``d02bed0``, since each stamp is a hash over the content of a stage's script, helpers, input, files and settings: ``make fdtd_top-hold`` in the clone at ``d02bed0``, with the slew stage's files in place, rebuilt nothing.
The new stage, fill, final and every check and sign-off run below ran at ``d02bed0``, on 2026-12-27 on this machine (15 cores, 47 GB).
A clean run of ``d02bed0`` from an empty folder was started beside it (record ``signoff-clean-3``, not finished at the time of this record).

Verdict
-------

.. code-block:: text

   SIGNOFF PASS fdtd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fdtd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   MAKE SIGNOFF FAILED: flat-checks

Both levels sign off.
``make signoff`` fails on the project's flat check alone, on the top's register window (+59.6 ps after the mean at SS against 47 ps), which stands in ``signoff/pending`` after three attempts.

The slew stage
--------------

The stage reads the hold stage's database, extracts it with OpenRCX in a session of its own, and times it at SS and FF with the flow's constraints.
Each pin whose slew or load is over its Liberty limit, or within 5% of it, names its net's driver, which takes the next faster flavour of the same cell (R to L, L to SL): same footprint, same pin shapes, so no cell moves and no wire changes.
It does up to three rounds, then fails on any limit still broken and on negative setup at SS or hold at FF.
Its three runs on this build:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - first
     - stopped on ``get_pins -leaf``, which this OpenSTA does not take; the driver is now found through the database
   * - second
     - passed, 2 cells swapped, 195 s
   * - third, with the worst five pins of each corner reported after the swaps (the stage as committed)
     - passed, the same two swaps

.. code-block:: text

   before: setup at SS 29.59 ps, hold at FF 5.70 ps, hold at SS 11.67 ps
   round 1 SS max slew _80031_/Y: 337.38 against 320.00, slack -17.38
   round 1 SS max slew _53834_/Y: 307.42 against 320.00, slack 12.58
   round 1: _80031_ AOI21x1_ASAP7_75t_R -> AOI21x1_ASAP7_75t_L
   round 1: _53834_ AOI21x1_ASAP7_75t_R -> AOI21x1_ASAP7_75t_L
   after: setup at SS 29.59 ps, hold at FF 5.70 ps, hold at SS 11.67 ps
   2 cells swapped

After the swaps the worst slew at SS is 300.8 ps on ``_53832_/Y`` and the worst load 20.80 fF on ``_80031_/Y`` against 23.04 fF (``slew_after_SS``); at FF the worst slew is 244.0 ps.
The worst slacks did not move: neither swapped cell is on the worst setup or hold path.
Two bad inputs made the stage fail (record ``checks-bad-inputs``).

Stages and checks
-----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff`` at ``d02bed0``: tile flow and views
     - 08:12 UTC, nothing to do
     - every stamp unchanged
   * - tile's checks and ``signoff run signoff/fdtd_tile.toml --record``
     - 08:12 to 08:30 UTC
     - all pass, SIGNOFF PASS (27 checks), the same figures as in ``signoff-clean-2``
   * - top: fill and final after the slew stage
     - 30 s and 84 s
     -
   * - ``fdtd_top-check``, ``targets-top``, ``scan-check-top``, both levels' hand-off views, ``flat-checks``
     - 08:14 to 08:42 UTC
     - all pass but ``flat-checks``
   * - ``signoff run signoff/fdtd_top.toml --record -j 12``
     - 08:42 to 10:37 UTC, 6,865 s
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/fdtd_tile.toml --release --out build/signoff/release_tile -j 4``
     - 08:45 to 09:16 UTC
     - SIGNOFF PASS, 28 checks (record ``release-1.0``)

The ``--record`` runs wrote ``runs/signoff.csv`` with the same content as the committed file, so the clone's tree stayed clean.

Sign-off of the top
-------------------

.. code-block:: text

   PASS  lock size design bench structure equiv coverage placement gatesim rtl mutants grid crossings drc lvs
         electrical parasitics corners slack power exceptions clocks constrained sdc macros ir routing levels goals
   N/A   rebuilt frozen antenna faults record
   figures: synth_cells=55101 die_area_um2=2.2934e+05 core_area_um2=2.2709e+05 cell_area_um2=10542
            wire_length_um=1.1849e+06 power_mw=386.52 period_ns=0.941 setup_slack_ns=0.029594
            hold_slack_ns=0.005699 timed_endpoints=81762 exceptions=6 excepted_endpoints=32 multicycles=19

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-clean-2`` (``0f83adf``)
     - This run (``d02bed0``)
   * - setup at SS
     - +29.6 ps
     - +29.6 ps (``u_tile_4/in_ready`` into slot 4's bank-0 memory)
   * - hold at SS, TT, FF
     - +11.7, +12.5, +5.7 ps
     - +11.7, +12.5, +5.7 ps
   * - signal slew at SS, TT, FF
     - 337.4 ps on ``_80031_/Y`` at SS, missed
     - 300.8 ps on ``_53832_/Y`` at SS, 240.9 ps at TT, 244.0 ps at FF, against 320
   * - load
     - within limits
     - 20.8 fF on ``_80031_/Y`` against 23.04
   * - clock-pin slew at TT
     - 39.9 ps
     - 39.9 ps against 60
   * - port-register skew at SS, TT, FF
     - 34.2, 23.8, 23.3 ps
     - 34.2, 23.8, 23.3 ps against 47.05
   * - drop, VDD and VSS
     - 1.25% and 0.98%
     - 1.25% (8.72 mV at the trace queue's memory) and 0.98% (6.88 mV)
   * - power on the workload at TT
     - 386.5 mW
     - 386.5 mW
   * - routing, DRC and LVS
     - 0 markers
     - 0 opens, shorts or rule violations; every GDS shape present
   * - cells, outline
     - 51,668 cells, 229,336 um2
     - 51,668 cells (110,000 locked), 229,336 um2 (230,000)

The top's picture drawn again from this run's final database (``flow/scripts/picture.tcl`` at 900 pixels, as ``make pictures`` does) is byte-identical to the committed ``doc/images/fdtd_top_routed.png``.

Own checks of the top
---------------------

``fdtd_top-check`` passes on the placed top, ``targets-top`` passes (SLVT 1.2%, 847 of 69,496 cells, since the stage's swaps went to LVT; outline 2.298:1), and ``scan-check-top`` shifts a pattern through all eight chains of the final netlists (951 s).
``flat-checks`` reads the same figures as ``signoff-clean-2``:

.. code-block:: text

   SS func    setup      8.6 ps  hold     11.7 ps  unconstrained 0  unannotated 0
   FAIL SS func: top latest register +59.6 ps from its mean, over 47.0 ps
   SS shift   setup    975.0 ps  hold     11.7 ps
   FF func    setup    230.0 ps  hold      1.6 ps  unconstrained 0  unannotated 0
   FAIL FF func: top latest register +60.4 ps from its mean, over 47.0 ps
   FF shift   setup   2566.9 ps  hold      1.6 ps
   FLAT FAIL

Hand-off views
--------------

``make handoff handoff-check`` in the same clone after the sign-off runs, 11:16 to 11:30 UTC: nothing was rebuilt but the manifest, which lists 18 views.
The tile's views carry commit ``0f83adf``, since the tile's database is unchanged since that run and each view is rebuilt only when its database's content or its scripts change; the top's carry ``d02bed0``.
The top's Liberty port arcs match its routed database at SS and FF within 0.80 ps (``PORT TIMING PASSED: 3220 arcs within 10.0 ps``; the largest, ``out_data[119]`` clock to output at SS, 650.57 ps in the Liberty against 651.37 ps on the database).

Not run
-------

* A run of ``d02bed0`` from an empty folder to its end: record ``signoff-clean-3``.
