Runs
====

Each run that decided something has a record here.
Timing is at SS with 5% derates and 28 ps uncertainty, before the clock tree unless the stage says otherwise.
Overflow and DRC counts are empty where the run stopped before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``tile-trial``
     - tile
     - placement
     - -272.8
     - -104,780
     -
     -
     -
     - 4,836
   * - ``tile-square``
     - tile
     - placement
     - -6.5
     - -65.2
     - 12.0
     -
     -
     - 4,977
   * - ``tile-wide``
     - tile
     - placement
     - -7.6
     - -64.4
     - 11.9
     -
     -
     - 5,057
   * - ``top-first``
     - top
     - placement
     - 38.4
     - 0
     - 29.9
     -
     -
     - 9,629
   * - ``top-wide``
     - top
     - placement
     - -7.9
     - -7.9
     - 11.5
     -
     -
     - 9,452
   * - ``top-cts-first``
     - top
     - clock tree
     - -79.7
     - -17,400
     - -69.1 (FF)
     -
     -
     -
   * - ``top-cts-trunk``
     - top
     - clock tree
     - 17.3
     - 0
     - 7.5 (FF)
     -
     -
     -
   * - ``tile-route-first``
     - tile
     - sign-off
     - -20.4
     - -108
     - 8.9
     - 0
     - 0
     -
   * - ``tile-signoff``
     - tile
     - sign-off
     - -8.0
     - -13.7
     - 8.1
     - 0
     - 0
     - 5,551
   * - ``tile-eco-attempt``
     - tile
     - ECO, not kept
     - -19.6
     - -37.5
     - 8.1 (FF)
     -
     - 0
     -
   * - ``tile-booth``
     - tile
     - global route, trial
     - -10.2
     - -33.1
     - 11.5 (FF)
     - 0
     -
     - 4,670 (synthesized)
   * - ``top-route-first``
     - top
     - global route, trials
     -
     -
     -
     - 50,498 / 49,644 / 100
     -
     -
   * - ``tile-signoff-booth``
     - tile
     - sign-off
     - 14.9
     - 0
     - 8.8 (FF)
     - 0
     - 0
     - 5,693
   * - ``top-signoff-first``
     - top
     - sign-off
     - 27.8
     - 0
     - -10.1 (FF)
     - 0
     - 16 routing, 35,560 DRC, 8 LVS shorts
     - top's cells only
   * - ``top-signoff-second``
     - top
     - sign-off
     - 41.8
     - 0
     - -6.1 (FF)
     - 0
     - 50,870 routing and 42,302 DRC markers from the ECO's lost patches, 23 GDS shapes missing
     - 10,558 (top's cells)
   * - ``top-signoff-third``
     - top
     - sign-off
     - 12.8
     - 0
     - 5.3 (SS)
     - 0
     - 0
     - 10,556 (top's cells)
   * - ``top-cts-ladder``
     - top
     - clock tree, after repair
     - 5.1
     - 0
     - 5.5 (FF)
     -
     -
     -
   * - ``top-drop-mesh``
     - top
     - global route (grid trials to the clock tree)
     -
     -
     -
     - 0
     -
     -
   * - ``signoff-clean``
     - top
     - sign-off
     - 28.7
     - 0
     - -19.6 (FF)
     - 0
     - 0
     - 10,524 (top's cells)
   * - ``top-hold-round``
     - top
     - hold round on the clean run's ECO database (first run stopped by the out-of-memory killer, second run to its end)
     - 16.0
     -
     - +1.7 (FF), from -19.6
     -
     - 0
     -
   * - ``top-clock-reparent``
     - top
     - hold stage with leaf reparenting and register isolation, on the ECO database (OpenRCX)
     - -36.0
     - -84.8
     - -8.4 (FF)
     -
     - 0
     -
   * - ``top-cts-reparent``
     - top
     - global route, with leaf reparenting of the gated trees at the tree stage (trial, not merged)
     - 3.8
     - 0
     - -6.0 (FF)
     -
     -
     -
   * - ``top-hold-setup``
     - top
     - hold stage with register isolation, then with a 40 ps setup margin for the hold buffers (OpenRCX)
     - 3.1
     - 0
     - +3.4 (FF)
     -
     - 0
     -
   * - ``top-hold-estimates``
     - top
     - hold stage with placement estimates for the nets it creates (OpenRCX)
     - 28.8
     - 0
     - +1.7 (FF)
     -
     - 0
     -

Bench and sign-off runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``bench-row-cycles``
     - workload throughput
     - 514 cycles a row, then 512 after the trace buffer change
   * - ``checks-bad-inputs``
     - each project check on an input made to fail it
     - every one fails as it should
   * - ``mutants-first``
     - ``signoff run signoff/fdtd_top.toml --only lock,design,bench,coverage,mutants``
     - all pass; 100% lines and branches; mutants caught above both bars, with six survivors listed in the record
   * - ``tile-signoff-booth``
     - ``signoff run signoff/fdtd_tile.toml --record``
     - SIGNOFF PASS, all 26 applicable checks
   * - ``top-signoff-first``
     - ``signoff run signoff/fdtd_top.toml``
     - fails size, gatesim, equiv, rtl, routing, lvs, electrical, slack (hold at FF), drc, ir, clocks (slew at TT) and record; every other check passes, and each miss is listed in ``signoff/pending``
   * - ``top-grid-vias``
     - the kit's deck on windows of the top's grid, four variants of the via stacks
     - the committed stacks clear V6.S.1-2-3 and M6.W.2 in every window
   * - ``top-signoff-second``
     - ``signoff run signoff/fdtd_top.toml --record``
     - 18 checks pass; the grid's DRC, LVS shorts, equiv, rtl and the memory stacks' spacing are fixed; hold (-6.1 ps), clock-pin slew (65.2 ps), one slew, port skew, drop (4.7%), and routing and DRC from the ECO's lost patches are missed, each in ``signoff/pending``
   * - ``top-signoff-third``
     - ``signoff run signoff/fdtd_top.toml --record``
     - 20 checks pass, and routing, drc, lvs, slack, clocks and electrical fail only on their stale pending rows: hold +5.3 ps, clock-pin slew 37.2 ps at TT, no routing or DRC marker; drop (2.86%) and size stay open; levels waits for the tile's run after its assertion change (``runs/top-signoff-third.rst``)
   * - ``top-confirm-third``
     - ``signoff run signoff/fdtd_top.toml --only levels,slack,clocks,electrical,lvs,routing,drc``, without the stale rows
     - all seven pass on the third routed top; size and ir stay open
   * - ``tile-signoff-flag``
     - ``signoff run signoff/fdtd_tile.toml --record``, after the assertion flag in the trace buffer
     - SIGNOFF PASS, all 26 applicable checks, the same figures as ``tile-signoff-booth`` (the netlist and layout are unchanged)
   * - ``checks-targets``
     - SLVT share, register file share and outline on final databases
     - pass on the routed tile and the placed top; each fails on its bad input
   * - ``checks-flat``
     - flat timing and clock arrivals across both levels in sta
     - developed on the placed top; each part fails on its bad input
   * - ``tile-signoff``
     - ``signoff run signoff/fdtd_tile.toml --record``
     - 25 checks pass; setup misses by 8.0 ps on two endpoints
   * - ``tests-reset``
     - ``make bench-reset`` (every run from random starts 1, 2 and 3), the new run ``reset_min`` and the configuration hold check in every run
     - all 11 bench runs and all 33 random-start runs pass; mutants 27 of 30 and 18 of 20 caught
   * - ``mutants-survivors``
     - the five survivors besides the reset ones, each as a mutated copy of the RTL against every run, with the ports compared in every cycle
     - 9 and 104 caught by new checks; 21, 101 and 105 leave the ports unchanged in all 44 runs
   * - ``handoff-views``
     - ``make handoff`` and ``make handoff-check`` on both final databases
     - 18 views and their manifest in 7 min 42 s, nothing rebuilt on a second run or after touching the top's database; the top's Liberty matches its routed database within 0.83 ps at SS and FF (3,220 arcs, inputs exact); the check fails on an edited arc
   * - ``signoff-clean``
     - ``make signoff`` in a fresh clone of ``8b584cd`` with an empty ``build/``
     - tile: every check and SIGNOFF PASS; top: drop, cells, outline, routing, DRC, LVS and setup met, SIGNOFF FAIL on hold (-19.6 ps at FF) and one clock-pin slew (74.7 ps at TT), flat check failed on the same hold and the top's latest register (+57.9 ps against 47)
   * - ``top-signoff-timing``
     - ``signoff run signoff/fdtd_top.toml --only`` the timing group, and ``make flat-checks``, on the top after the hold round
     - hold met at every corner (+3.4 ps at FF), clock slew 40.7 ps, port skew 34.8 ps; setup -6.4 ps at SS on one endpoint (``trc_ready``); flat: setup -5.0 ps, hold +2.2 ps, the top's latest register +58.3 ps against 47
   * - ``top-hold-estimates``
     - ``signoff run signoff/fdtd_top.toml`` (every check) and ``make flat-checks`` on the top after the hold stage with estimates, built stage by stage
     - setup +28.8 ps at SS, hold +1.7 ps at FF, clock slew, port skew, drop, DRC, routing and LVS met; SIGNOFF FAIL only on a stale pending row and on ``levels`` and ``record``, which want the tile's own run in the same folder; flat: setup +14.9 ps, hold +1.7 ps, the top's latest register +58.3 ps against 47
   * - ``signoff-clean-2``
     - ``make signoff`` in a fresh clone of ``0f83adf`` with an empty ``build/``, stopped once in the top's ECO stage and resumed
     - tile: SIGNOFF PASS, and its release run; top: SIGNOFF FAIL on one pin's slew alone (337.4 ps at SS against 320), with setup +29.6 ps, hold +5.7 ps at FF, clock slew, port skew, drop, DRC, routing and LVS met; flat check failed on the top's latest register alone (+59.6 ps against 47), flat setup +8.6 ps and hold +1.6 ps
   * - ``signoff-clean-2-slew``
     - the slew stage built on the clean build of ``0f83adf``, then ``make signoff`` at ``d02bed0`` in that clone; every stage through the hold stage is the clean run's, with unchanged inputs
     - the stage swapped ``_80031_`` (337.4 ps at SS) and ``_53834_`` (307.4 ps) to LVT; tile SIGNOFF PASS (27 checks); top SIGNOFF PASS (29 checks), slew 300.8 ps against 320, setup +29.6 ps, hold +5.7 ps at FF; flat check failed on the top's latest register alone (+59.6 ps against 47)
   * - ``release-1.0``
     - ``signoff run --release`` on both levels at ``d02bed0``, in the clone of run ``signoff-clean-2-slew``; earlier, the tile's alone at ``8b584cd`` and ``0f83adf``
     - tile SIGNOFF PASS, 28 checks; top SIGNOFF PASS, 30 checks, 6,920 s; release 1.0 is ``d02bed0``
   * - ``signoff-clean-3``
     - ``make signoff`` in a fresh clone of ``d02bed0`` with an empty ``build/``, stopped once in the top's ECO stage and resumed
     - tile SIGNOFF PASS (27 checks) with the figures of ``signoff-clean-2``; the top's tree stage differs from that run's (mirroring count 25,376 against 25,378); top SIGNOFF FAIL on setup alone, -1.5 ps at SS behind ``trc_ready``, since the flow's routed stages chose the ports' reference register before reading parasitics (41 ps of input slack that sign-off does not give); hold +5.7 ps at FF, port skew 42.4 ps, drop, DRC, routing and LVS met; flat check failed on the top's latest register at FF alone (+50.0 ps against 47; +45.6 ps at SS), flat setup +1.0 ps and hold +3.0 ps
   * - ``signoff-clean-3-slew-fix``
     - the slew stage with the reference fix and setup swaps, fill and final, by hand on run ``signoff-clean-3``'s hold database, then sign-off's ``slack`` and ``electrical`` checks
     - setup at SS +1.05 ps before the swaps and +9.23 ps after seven on the ``trc_ready`` path (OpenRCX), hold at FF +5.67 ps unchanged; sign-off's ``slack`` and ``electrical`` pass, setup +6.6 ps at SS (-1.5 ps before), hold +5.7 ps at FF
   * - ``signoff-clean-4``
     - ``make signoff`` in a fresh clone of ``9507b98`` (the port reference fix and setup swaps) with an empty ``build/``, stopped once in the top's global route and resumed
     - tile SIGNOFF PASS (27 checks) with the figures of ``signoff-clean-3``, its views byte-identical; the top's tree stage differs from that run's (mirroring count 25,378); top SIGNOFF PASS (29 checks): setup +30.1 ps at SS, hold +4.6 ps at FF, port skew 35.0 ps, slew 300.4 ps, drop 1.25%/0.98%, 386.5 mW, routing, DRC and LVS clean; every project check passes but the flat check, which fails on the top's latest register alone (+59.1 ps at SS, +59.9 ps at FF against 47), flat setup +7.4 ps and hold +2.9 ps
   * - ``bench-rates``
     - ``make bench-rates``, runs of receivers and single stalls on frames 1,024 points wide, and receivers at random places at eight frame shapes and ten densities
     - runs of up to four receivers cost nothing, longer ones about two cycles a tile for every four receivers, and runs of eight or more at one receiver in sixteen cost the frame 7% to 29%. At random places with no run over four, one in 48 and one in 64 cost nothing in 800 draws each, one in 22 to one in 32 up to 16 cycles in a few draws, and one in sixteen up to 10.4% (1.9% from W = 256). A stall of L cycles delays the frame by at most L cycles.
   * - ``repair-step-feeder-shift``
     - bench runs ``noconfig`` and ``burst`` on the RTL before and after ``cbe441e``, and the constraint check on both placed levels with the shift SDCs before and after ``8efed7a``
     - each test fails before its mend and passes after it: step 0 in every tile's records against steps 1 to 8; the 16 by 40 burst frame 949 cycles against 626 (594 without receivers); 6,594 and 14,464 unconstrained endpoints in shift at the tile and the top against none
   * - ``top-slew-hold-swaps``
     - the slew stage with hold swaps (``d3a79b2``), by hand on the hold database of run ``signoff-clean-5``, output in a scratch folder
     - the miss at FF (-5.78 ps) came from the hold stage's clock edit, priced on estimates; four swaps to RVT (two wire buffers and two launching registers, each with over 330 ps of setup at SS) left hold +3.38 ps at FF and setup +14.97 ps at SS
   * - ``signoff-clean-5``
     - ``make signoff`` in a fresh clone of ``2c4d77e`` (the repaired RTL and shift SDCs) with an empty ``build/``; its top's slew stage failed on hold at FF, and the clone was then brought to ``d3a79b2`` and ``make signoff`` run again, which made the top from its slew stage on, every earlier stage's hash unchanged
     - tile SIGNOFF PASS (27 checks), setup +14.9 ps, hold +8.8 ps, shift mode with every gated register timed; top SIGNOFF PASS (29 checks): setup +14.4 ps at SS, hold +3.4 ps at FF, port skew 22.9 ps, slew 284.0 ps, drop 1.24%/0.99%, 386.4 mW, routing, DRC and LVS clean; every project check passes but the flat check, which fails on the memories' lead alone (earliest memory clock pin 5.8 ps before its bound at SS), with the top's registers within the window, flat setup +14.7 ps and hold +2.3 ps
   * - ``release-1.1``
     - ``make signoff``, ``signoff run --release`` on both levels and ``make handoff-check`` in a fresh clone of ``2b8e090`` on the build of run ``signoff-clean-5``, whose flow inputs are those of ``2b8e090``
     - every flow stage current; tile SIGNOFF PASS, 28 checks, 1,324 s; top SIGNOFF PASS, 30 checks, 4,364 s; handoff-check 3,220 arcs within 10 ps; the flat check fails on the memories' lead alone, as in ``signoff-clean-5``; release 1.1 is ``2b8e090``
   * - ``top-memory-lead``
     - ``make signoff`` in a clone of ``ef1bb6e`` (the memories' trim) on a copy of run ``signoff-clean-5``'s build, so the top ran again from its ECO stage; its hold stage stopped on DRT-1231, and the clone was brought to ``e49b03f`` and run again
     - earliest memory 106.3 ps ahead of the top's mean at SS (127.8 before, bound 122); flat setup +14.9 ps at SS, hold +1.8 ps at FF; tile SIGNOFF PASS (27 checks); the top's sign-off had not ended when the record was written
   * - ``top-grid-m7``
     - the top's grid stage from an empty folder at ``271b211``, with the tile's views from its own grid stage; the checkpoint through the own deck and the kit's M7 rules on the whole die, before and after the grid ECO stage's script
     - 10 M7 bends and 2 M7 gaps of 4 and 20 nm at the tiles' north edge before, none after; the kit's M7 rules agree (20 and 4 markers before, none after); on two final GDS files of ``8a4b3d4`` built from run ``signoff-clean-6``'s detailed route, the same 12 markers without the grid ECO stage and none with it, and sign-off's ``lvs`` and ``ir`` pass with it (1.21% on VDD)
   * - ``bench-full-frame``
     - ``make bench`` and ``make bench-reset`` with ``+test=noconfig_full``, on the committed RTL and with the feeders' reset row count one row short; ``signoff run signoff/fdtd_top.toml --only faults``
     - the run passes on the committed RTL and fails on the change (watchdog at cycle 546,773), which the twelve runs of sign-off's list all pass; the fault check passes
   * - ``signoff-clean-6``
     - ``make signoff`` in a fresh clone of ``8a4b3d4`` (the grid ECO stage and the own deck) on a build made from an empty folder at the same flow inputs, whose top had been stopped in its ECO stage; the top ran again from that stage
     - tile SIGNOFF PASS (27 checks), the figures of ``signoff-clean-5``, no marker of the own deck; the top to its final database: slew stage setup +13.09 ps at SS and hold +2.09 ps at FF on its own extraction, grid ECO stage 60 pieces removed, own deck no marker on the whole final GDS (12 without the grid ECO stage), sign-off's lvs alone, targets-top, fdtd_top-check and scan-check-top pass; the top's full sign-off, hand-off views and flat check not run
   * - ``signoff-clean-7``
     - ``make signoff`` at ``8b95250`` in a clone with a clean tree on the build of run ``signoff-clean-6``, whose flow inputs are those of ``8b95250``; every stage current, nothing made again
     - ``MAKE SIGNOFF PASSED``; tile SIGNOFF PASS (27 checks), the figures of ``signoff-clean-6``; top SIGNOFF PASS (30 checks): setup +11.3 ps at SS, hold +2.1 ps at FF, port skew 22.7 ps, slew 302.0 ps, drop 1.25%/0.99%, 386.5 mW, routing and LVS clean, DRC with no marker of the own deck on the whole die and none outside the stock classes in the kit's 468 windows; flat check passes, setup +13.0 ps and hold +0.7 ps, earliest memory 105.6 ps ahead at SS against 122; handoff-check 3,220 arcs within 10 ps
   * - ``release-1.2``
     - ``signoff run --release`` on both levels in a fresh clone of ``87464ea`` on the build of run ``signoff-clean-7``, whose flow inputs are those of ``87464ea``
     - tile SIGNOFF PASS, 28 checks, 1,786 s; top SIGNOFF PASS, 31 checks, 8,346 s; release 1.2 is ``87464ea``
