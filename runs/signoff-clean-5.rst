Fifth clean sign-off run, commit 2c4d77e, resumed at d3a79b2
============================================================

``make signoff`` in a fresh clone of commit ``2c4d77e`` with an empty ``build/`` (a link to an empty folder under ``/var/cache``), started on 2026-12-28 at 19:16 UTC on this machine (15 cores, 47 GB), beside one CI dry run.
It is the first layout of the repaired design: each slot writes its tile's step after a reset and a feeder never reads two cycles after its previous read (``cbe441e``), and the shift SDCs leave ``scan_en`` free (``8efed7a``), as record ``repair-step-feeder-shift`` gives.
The tile's RTL and flow are those of run ``signoff-clean-4``; the top's RTL has one more flop a slot and a new read rule in each feeder.
The first pass ended at 00:06 UTC with ``MAKE_RC=2``: the top's slew stage failed on hold at FF, so the top had no final database and none of its checks or its sign-off ran.
Commit ``d3a79b2`` changes only the slew stage (``flow/scripts/slew.tcl`` and its settings in ``flow/fdtd_top.mk``), which now also slows the cells of paths under 2 ps of hold at FF (record ``top-slew-hold-swaps``).
The clone was brought to ``d3a79b2`` and ``make signoff`` was run again in it, from 01:24 to 02:55 UTC with nothing else running: the stage rule found every stage of both levels up to the top's hold stage current, since its hashes over scripts, settings and input checkpoints were unchanged, and ran the top from its slew stage on, both levels' checks and both sign-offs.
So every checkpoint of this build is what a clean build of ``d3a79b2`` makes, with the stages through the top's hold stage made by the run of ``2c4d77e``.
``make signoff`` ended with ``MAKE_RC=2`` on the project's flat check alone, which stands in ``signoff/pending``; both levels give SIGNOFF PASS.

Progress
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages or checks
     - Time
     - Result
   * - tile
     - synthesis to final database and views
     - 19:16 to 20:10 UTC (global route 782 s, detailed route 2,000 s)
     - final database and the SS, TT and FF views
   * - tile
     - ``reset-x-check``, ``fdtd_tile-check``, ``targets-tile``, ``scan-check-tile``, ``signoff run signoff/fdtd_tile.toml --record``
     - beside the top's flow
     - SIGNOFF PASS (27 checks, 7 not applicable): setup +14.9 ps at SS, hold +8.8 ps at FF, in both modes; shift mode, now with every gated register timed, setup +2,704 ps at SS and hold +8.8 ps at FF; 20.08 mW
   * - top
     - synthesis to placement
     - 20:10 to 20:19 UTC
     - chains of 7,548 to 8,099 flops, each tile heading its chain
   * - top
     - clock tree
     - 377 s
     - ``[INFO DPL-0020] Mirrored 25192 instances``; setup +7.67 ps at SS, hold +5.14 ps at FF
   * - top
     - global route
     - 2,264 s
     - after repair (1,075 hold buffers), setup +14.63 ps at SS and hold -16.16 ps at FF (TNS -1,269.9 ps), on the paths from tile 0's ``trc_data`` into slot 0's merge buffer, which the hold stage repairs on extracted routing
   * - top
     - detailed route
     - 3,795 s, to 22:06 UTC
     - 0 violations after the fifth iteration (15,873, 1,226, 438, 3, 0)
   * - top
     - ECO stage
     - 3,545 s
     - 935 new or resized cells, 75,898 nets routed again; after it setup -3.20 ps at SS, hold -8.38 ps at SS and -26.82 ps at FF
   * - top
     - hold stage
     - 3,081 s
     - 114 hold buffers; hold +11.39 ps at SS and -5.78 ps at FF, setup -3.32 ps at SS
   * - top
     - slew stage, first pass (``2c4d77e``)
     - to 00:06 UTC
     - one LVT swap for slew (``_50059_``, 308.2 ps) and six setup swaps, setup +14.97 ps at SS; fails on hold at FF, still -5.78 ps (from ``g_slot[4].u_merge.u_link_buffer.in_ready`` into the scan input of ``u_reset_pipe.stage[20]``)
   * - both
     - after the resume at ``d3a79b2``: tile, top through the hold stage
     - 01:24 UTC
     - nothing made again (the stage rule's hashes unchanged)
   * - top
     - slew stage
     - 137 s
     - the same seven swaps, then four hold swaps to RVT; setup +14.97 ps at SS, hold +3.38 ps at FF and +18.66 ps at SS
   * - top
     - fill, final
     - 23 s, 60 s
     -
   * - tile
     - ``reset-x-check``, ``fdtd_tile-check``, ``targets-tile``, ``scan-check-tile``, ``signoff run signoff/fdtd_tile.toml --record``
     - beside the top's checks
     - all pass; SIGNOFF PASS (27 checks), the figures of the first pass
   * - top
     - ``fdtd_top-check``, ``targets-top``, ``scan-check-top``, both levels' hand-off views
     - 01:27 to 01:42 UTC
     - all pass: SLVT 1.1% (765 of 69,981 cells), outline 725.98 x 315.90 um (2.298:1), eight chains of 7,548 to 8,099 flops shifted
   * - top
     - ``flat-checks``
     - to 01:46 UTC
     - fails on one figure: the earliest memory clock pin at 411.9 ps at SS, against the plan's bound of 417.7 ps; setup +14.7 ps at SS and hold +2.3 ps at FF in both modes; the top's registers within the window
   * - top
     - ``signoff run signoff/fdtd_top.toml --record -j 12``
     - 01:46 to 02:55 UTC, 4,113 s
     - SIGNOFF PASS, 29 checks

The figures at the clock tree and global route are the flow's own, on placement and global-route estimates.

The slew stage's summary in the first pass:

.. code-block:: text

   before: setup at SS -3.32 ps, hold at FF -5.78 ps, hold at SS 11.39 ps
   after: setup at SS 14.97 ps, hold at FF -5.78 ps, hold at SS 11.39 ps
   7 cells swapped
   FAILED: hold at FF -5.78 ps

and after the resume:

.. code-block:: text

   hold round 1: 2 endpoints under 2.0 ps at FF, worst -5.78 ps
   hold round 1: wire20497 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, setup at SS through it 721.45 ps
   hold round 1: wire20498 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_R, setup at SS through it 710.58 ps
   hold round 1: g_slot[4].u_merge.u_link_buffer.in_ready$_SDFF_PN0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, setup at SS through it 338.79 ps
   hold round 1: g_slot[1].u_feeder.incoming[47]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, setup at SS through it 688.46 ps
   after: setup at SS 14.97 ps, hold at FF 3.38 ps, hold at SS 18.66 ps
   11 cells swapped

The miss came from the hold stage's clock edit: the register that it gave its own clock buffer was clocked later on the routed wires than on the estimates that the repair timed it with (record ``top-slew-hold-swaps``).

The top's sign-off
------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2074 s
   PASS  electrical   13 of 13 items passed, 2072 s
   PASS  clocks       10 of 10 items passed, 2691 s
   PASS  ir           2 of 2 items passed, 3525 s
   PASS  routing      6 of 6 items passed, 4113 s
   figures: bench_row_cycles=512 bench_fill_cycles=8340 synth_cells=55611 die_area_um2=2.2934e+05
            core_area_um2=2.2709e+05 cell_area_um2=10558 wire_length_um=1.1817e+06 power_mw=386.43
            period_ns=0.941 setup_slack_ns=0.014438 hold_slack_ns=0.003382 timed_endpoints=97692
            exceptions=5 excepted_endpoints=32 multicycles=19 slice_cycles=5.3263e+05
   SIGNOFF PASS fdtd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff-clean-4`` (``9507b98``, before the repairs)
     - This run
   * - setup at SS, TT, FF
     - +30.1, +164.7, +226.9 ps
     - +14.4 ps at SS (``trc_ready`` into ``u_trace_queue.read_pointer[4]``), +160.3 ps at TT, +230.8 ps at FF
   * - hold at SS, TT, FF
     - +12.0, +12.3, +4.6 ps
     - +18.7, +13.4 ps (``u_trace_queue.trc_data[2]`` into a scan input of ``u_egress.high_points[92]``), +3.4 ps at FF (``g_slot[0].u_feeder.incoming[23]`` into bank 0's ``pair_p[23]``), the same in both modes
   * - shift mode, every gated register now timed
     - not timed behind the clock gates
     - setup +441.6 ps at SS (``scan_en`` into ``u_tile_1/scan_en``), hold as in function mode
   * - signal slew at SS; load
     - 300.4 ps; 20.6 fF
     - 284.0 ps on ``_79591_/B``; 18.8 fF on ``_50059_/Y`` at FF
   * - clock-pin slew at TT
     - 41.2 ps
     - 35 ps against 60
   * - port-register skew at SS, TT, FF
     - 35.0, 24.4, 23.1 ps
     - 22.9, 18.6, 15.6 ps against 47.05
   * - drop on VDD, VSS
     - 1.25%, 0.98%
     - 1.24% (8.71 mV at the trace queue's memory), 0.99% (6.91 mV)
   * - power at TT on the workload
     - 386.5 mW
     - 386.4 mW
   * - top's own cells, buffers and ties aside
     - 51,668 (``signoff-clean-2-slew``)
     - 52,137
   * - mutants
     -
     - 28 of 30 caught (18 of 20 in control)
   * - routing, DRC, LVS
     - no error
     - no error (DRC on 468 of 2,336 windows)

The flow's slew stage read setup +14.97 ps at SS and hold +3.38 ps at FF; sign-off reads +14.4 ps and +3.4 ps.

The flat check (``make flat-checks``):

.. code-block:: text

   SS func    setup     14.7 ps  hold     18.7 ps  unconstrained 0  unannotated 0
   SS shift   setup    314.2 ps  hold     18.7 ps  unconstrained 0  unannotated 0
   FF func    setup    232.6 ps  hold      2.3 ps  unconstrained 0  unannotated 0
   FF shift   setup   2164.2 ps  hold      2.3 ps  unconstrained 0  unannotated 0
     sinks      count      min     mean      max   spread   offset     (SS)
     top        15862    499.5    539.7    580.1     80.7      0.0
     u_tile_0    5748    491.7    515.1    529.9     38.2    -24.7
     u_tile_4    5748    518.9    542.3    557.1     38.2      2.5
     memories      34    411.9    450.9    474.2     62.3    -88.8
   FAIL SS func: memory clock pins 411.9 to 474.2 ps, outside 417.7 to 539.7 ps
   FLAT FAIL

The top's registers now lie within the 47 ps window of their mean at both corners (at FF 303.9 to 376.6 ps about 333.6 ps), which the runs before the repairs missed, and the tiles' offsets (-24.7 to +2.5 ps at SS) lie within their limits.
The memories' lead misses its bound by 5.8 ps at SS, and meets it at FF (251.8 to 301.6 ps, inside 211.6 to 333.6 ps); it stands in ``signoff/pending``.

After the run, ``make pictures`` and ``make handoff-check`` in the clone (02:59 to 03:10 UTC):

.. code-block:: text

   FF     trace outputs    clock_to_output trc_data[28] rise     402.40    402.80   +0.39    422.94
   8 Liberty arcs of ports untimed in the mode (scan_en) left out
   PORT TIMING PASSED: 3220 arcs within 10.0 ps

.. image:: images/top-signoff-clean-5.png

Not run on this build: ``signoff run --release`` on either level.
