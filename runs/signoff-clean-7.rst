Seventh clean sign-off run, commit 8b95250, on the build of signoff-clean-6
===========================================================================

``make signoff`` at commit ``8b95250`` in a clone with a clean tree, on the build folder of run ``signoff-clean-6`` (``/var/cache/grayling-main``), from 2026-12-30 21:11 UTC to 2026-12-31 00:04 UTC on this machine (15 cores, 47 GB), with nothing else running.
The commits after ``8a4b3d4`` change records, the README and the top's picture only, so the flow inputs of ``8b95250`` are those of ``8a4b3d4``, at which every checkpoint of that build was made (record ``signoff-clean-6``: the tile from an empty folder, the top from an empty folder through its detailed route, then its ECO, hold, slew, grid ECO, fill and final stages).
The stage rule found every stage of both levels current, since its hashes over scripts, settings and input checkpoints were unchanged, and made nothing again; the run made both levels' hand-off views and ran every check of ``make signoff`` on the final databases.
It ended with ``MAKE SIGNOFF PASSED`` and both levels give SIGNOFF PASS: the tile with 27 checks, the top with 30 checks and no check not applicable but ``frozen``, ``antenna``, ``rebuilt`` and ``record``.
This is the first top layout with the grid ECO stage on which sign-off's drc, with the kit's deck and the own deck, its drop check and its timing have run.

Checks
------

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Time (UTC)
     - Result
   * - both
     - ``make fdtd_tile-final fdtd_tile-views``, and ``make fdtd_top-final`` in the top's list
     - 21:11
     - every stage current, nothing made again
   * - tile
     - ``reset-x-check``, ``fdtd_tile-check``, ``targets-tile``, ``scan-check-tile``
     - 21:11 to 21:18
     - all pass; one chain of 5,748 flops shifted
   * - tile
     - ``signoff run signoff/fdtd_tile.toml --record -j 4``
     - to about 21:35
     - SIGNOFF PASS, 27 checks: setup +14.861 ps at SS, hold +8.791 ps at FF, 20.076 mW, drop 0.35% on VDD and 0.36% on VSS, the figures of runs ``signoff-clean-5`` and ``signoff-clean-6``; drc: the own deck on the whole tile and the kit's deck on 36 of its 117 windows, no marker outside the stock classes
   * - top
     - ``fdtd_top-check``, ``targets-top``
     - 21:11 to 21:14
     - both pass: SLVT 1.1% (765 of 69,921 cells), outline 725.98 x 315.90 um (2.298:1)
   * - top
     - ``scan-check-top``
     - 1,216 s, to 21:34
     - ``SCAN CHECK PASS: fdtd_top, 8 chains of 8099, 7903, 7558, 7549, 7548, 7585, 7701, 7903 flops``
   * - both
     - ``fdtd_tile-handoff``, ``fdtd_top-handoff``
     - 21:35 to 21:43
     - every view made from the final databases
   * - top
     - ``flat-checks``
     - 21:43 to 21:52
     - ``FLAT PASS``: setup +13.0 ps at SS and hold +0.7 ps at FF in both modes; the memories' lead and the top's registers within their windows (below)
   * - top
     - ``signoff run signoff/fdtd_top.toml --record -j 12``
     - 21:52 to 00:04, 7,676 s
     - SIGNOFF PASS, 30 checks (below)

The top's sign-off took 7,676 s against 4,113 s on run ``signoff-clean-5``; its ``routing`` check ended last, after running the router's checker on six strips of the die at each of two tile sizes (its folder holds twelve strip runs), and no check timed out.
The times in the verdict lines below are those at which each check ended, counted from the run's start.

The top's sign-off
------------------

.. code-block:: text

   PASS  grid         7 of 7 items passed, 1103 s
   PASS  lvs          7 of 7 items passed, 2804 s
   PASS  drc          4 of 4 items passed, 4007 s
           note: the deck ran on 468 of the die's 2336 windows; --seed draws others
           note: 221669 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  slack        36 of 36 items passed, 4627 s
   PASS  macros       19 of 19 items passed, 5724 s
   PASS  clocks       10 of 10 items passed, 6276 s
   PASS  ir           2 of 2 items passed, 6735 s
   PASS  routing      6 of 6 items passed, 7676 s
   PASS  faults       1 of 1 items passed, 232 s
   figures: bench_row_cycles=512 bench_fill_cycles=8340 synth_cells=55611 die_area_um2=2.2934e+05
            core_area_um2=2.2709e+05 cell_area_um2=10556 wire_length_um=1.1815e+06 power_mw=386.5
            period_ns=0.941 setup_slack_ns=0.011256 hold_slack_ns=0.00209 timed_endpoints=97692
            exceptions=5 excepted_endpoints=32 multicycles=19 slice_cycles=5.3263e+05
   SIGNOFF PASS fdtd_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-clean-5`` (``d3a79b2``, the grid without the grid ECO stage)
     - This run
   * - setup at SS, TT, FF
     - +14.4, +160.3, +230.8 ps
     - +11.3 ps at SS (``trc_ready`` into ``u_trace_queue.read_pointer[4]``), +160.2 ps at TT, +229.9 ps at FF
   * - hold at SS, TT, FF
     - +18.7, +13.4, +3.4 ps
     - +19.3 ps at SS (``u_trace_queue.trc_data[2]`` into a scan input of ``u_egress.high_points[92]``), +11.4 ps at TT, +2.1 ps at FF (``g_slot[1].u_feeder.incoming[40]`` into bank 0's ``pair_p[40]``), the same in both modes
   * - shift mode
     - setup +441.6 ps at SS
     - setup +433.7 ps at SS (``scan_en`` into ``u_tile_1/scan_en``), hold as in function mode
   * - signal slew at SS; load
     - 284.0 ps; 18.8 fF
     - 302.0 ps on ``_81505_/Y`` against 320; 18.79 fF on ``_50059_/Y`` at FF against 23.04
   * - clock-pin slew at TT
     - 35 ps
     - 34.5 ps against 60
   * - port-register skew at SS, TT, FF
     - 22.9, 18.6, 15.6 ps
     - 22.7, 19.0, 16.4 ps against 47.05
   * - mean insertion delay at SS, TT, FF
     - 539.7, 408.2, 333.6 ps
     - 539.8, 408.4, 333.8 ps
   * - drop on VDD, VSS
     - 1.24%, 0.99%
     - 1.25% (8.72 mV at the trace queue's memory), 0.99% (6.91 mV), against 2%
   * - power at TT on the workload
     - 386.4 mW
     - 386.5 mW
   * - mutants
     - 28 of 30 caught (18 of 20 in control)
     - the same, survivors 7 and 21, and 102 and 106
   * - routing, LVS
     - no error
     - no error: 0 of 77,968 signal nets open, no short, no router marker; LVS 0 of 77,970 nets open
   * - DRC
     - no marker in the 468 windows read; the grid's 10 M7 bends and 2 M7 gaps outside them
     - no marker outside the stock classes: the own deck on the whole die (8 rules, ``own0.lyrdb`` with no item), the kit's deck on 468 of 2,336 windows (221,669 markers in 18 stock classes)

Setup at SS fell by 3.1 ps from run ``signoff-clean-5`` on the same ``trc_ready`` path, and the worst signal slew rose to 302.0 ps; the layouts differ from the ECO stage on (record ``signoff-clean-6``).
The flow's slew stage read setup +13.09 ps at SS and hold +2.09 ps at FF on its own extraction; sign-off reads +11.3 ps and +2.1 ps.

Own deck on the top
-------------------

Sign-off's drc ran the own deck ``signoff/decks/metal.drc`` on the whole final GDS of the top (``own0.log.cmd`` in the drc folder: ``klayout -b -r signoff/decks/metal.drc -rd input=build/fdtd_top/final.gds -rd top_cell=fdtd_top``).
Its report lists the eight rules (M4 to M7, bends and spacing across the tracks) and no marker.
On the same layout built without the grid ECO stage, the deck marks the 10 M7 bends and 2 M7 gaps of record ``top-grid-m7`` (run ``signoff-clean-6``, the same deck by hand).

.. list-table::
   :header-rows: 1

   * - Rule
     - Final GDS without the grid ECO stage (run ``signoff-clean-6``, by hand)
     - This run's final GDS, in sign-off's drc
   * - M7.AUX.3
     - 10
     - 0
   * - M7.S.1
     - 2
     - 0
   * - M4 to M6, both rules
     - 0
     - 0

The flat check
--------------

.. code-block:: text

   SS func    setup     13.0 ps  hold     19.3 ps  unconstrained 0  unannotated 0
   SS shift   setup    308.2 ps  hold     19.3 ps  unconstrained 0  unannotated 0
   FF func    setup    231.3 ps  hold      0.7 ps  unconstrained 0  unannotated 0
   FF shift   setup   2164.1 ps  hold      0.7 ps  unconstrained 0  unannotated 0
     sinks      count      min     mean      max   spread   offset     (SS)
     top        15862    498.1    539.8    577.8     79.7      0.0
     u_tile_0    5748    491.7    515.1    529.9     38.2    -24.7
     u_tile_4    5748    518.6    542.0    556.8     38.2      2.2
     memories      34    434.2    460.7    474.8     40.6    -79.1
   FLAT PASS

The earliest memory clock pin is 105.6 ps ahead of the top's register mean at SS, inside the bound of 122 ps (the memories' 75 ps lead and the 47 ps window), where run ``signoff-clean-5`` read 127.8 ps; at FF the memories lie 265.9 to 302.4 ps about a mean of 333.8 ps.
The top's registers lie within the window, -41.8 to +38.0 ps at SS and -30.2 to +41.0 ps at FF.
So the flat row leaves ``signoff/pending``, which is now empty.
The flat hold margin at FF is 0.7 ps, from tile 0's trace FIFO (``u_tile_0/u_ctrl.u_trace_fifo.entry[15]``) into slot 0's merge buffer (``entry[0][15]``), the smallest of any clean run so far.

Hand-off
--------

After the run, ``make handoff-check`` in the clone (10 min) read the views of this run:

.. code-block:: text

   SS     stream outputs   clock_to_output out_data[107] rise    645.90    646.79   +0.89    679.13
   FF     trace outputs    clock_to_output trc_data[28] rise     401.02    401.41   +0.39    421.48
   8 Liberty arcs of ports untimed in the mode (scan_en) left out
   PORT TIMING PASSED: 3220 arcs within 10.0 ps

The top's picture in the README was drawn from this build's final database by ``make pictures`` (record ``signoff-clean-6``).

Not run
-------

* The kit's deck on the top's whole die: sign-off's drc reads 468 of its 2,336 windows; outside them only the own deck's eight rules are checked.
* A run of the top from an empty folder at the present flow inputs without a resume: the top's ECO stage was run again after a stop, and the hold stage's time record was written by hand after its ``make`` was ended (record ``signoff-clean-6``).
