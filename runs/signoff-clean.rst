Clean sign-off run at commit 8b584cd
====================================

``make signoff`` ran once in a fresh clone of commit ``8b584cd`` with an empty ``build/`` (a link to an empty folder under ``/var/cache``), from 06:02 to 11:42 UTC on 2026-12-26, on this machine (15 cores, 47 GB).
It rebuilt both levels from their RTL, ran every project check and ``signoff run --record`` on the tile and on the top.
It is the first full build of the top with the ECO stage's clock trim and with the tile's views written without an output load.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS fdtd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fdtd_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
   MAKE SIGNOFF FAILED: flat-checks signoff-top

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Time
   * - tile
     - synthesis to placement
     - 7 min
   * - tile
     - clock tree, global route, detailed route
     - 2.4 min, 15 min, 43 min
   * - tile
     - views, one session a corner
     - 3 min
   * - top
     - synthesis to placement
     - 9.5 min
   * - top
     - clock tree
     - 8.5 min
   * - top
     - global route with repair (4 threads)
     - 43 min
   * - top
     - detailed route (12 threads)
     - 56 min, 0 markers
   * - top
     - ECO (12 threads), with the whole die routed again
     - 52 min, 0 markers
   * - top
     - fill and final
     - 1.3 min

The tile's checks ran beside the top's flow and all passed: ``reset-x-check``, ``fdtd_tile-check``, ``targets-tile``, ``scan-check-tile`` (one chain of 5,748 flops, 219 s) and ``signoff run signoff/fdtd_tile.toml --record`` (SIGNOFF PASS, 27 checks, the same figures as ``tile-signoff-flag``).

The top through the flow
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Latest register after the mean, SS and FF
     - Tiles' register mean after the top's mean
   * - clock tree, after repair
     - -4.6 ps
     - -1.8 ps
     - 47.0 ps, 34.1 ps
     - -
   * - global route, after repair
     - -4.4 ps
     - -7.1 ps
     - 46.7 ps, 46.6 ps
     - -
   * - ECO, before (OpenRCX)
     - +5.2 ps
     - -13.4 ps
     - 53.8 ps, 57.1 ps
     - -
   * - ECO, after (OpenRCX)
     - +28.7 ps
     - -19.6 ps
     - -
     - -
   * - flat check, final
     - +11.7 ps
     - -19.6 ps
     - 57.9 ps, 59.3 ps
     - -22.3 to -5.8 ps at SS, -12.6 to -1.4 ps at FF

The flow's figures are from its reports (``cts_slack``, ``grt_slack``, ``cts_register_arrivals``, ``grt_register_arrivals``, ``eco_summary``, ``eco_register_arrivals``); the last row is ``make flat-checks`` (``build/checks/flat/all/*/result.txt``).
The flow's hold figure counts inputs against a hold budget 15 ps before the specification's; the worst path here is between two registers, so it is the same in sign-off's terms.

ECO and its clock trim
----------------------

On the extracted parasitics of the first routing, the trim moved ten groups, each more than 0.6 of a 30 ps stage off the registers' mean of 560.0 ps at SS (``eco_clock_trim.txt``):

.. code-block:: text

   g_slot\[2\].u_merge.u_data_gate.u_icg/CLK                        early  21.1 ps, one buffer more
   g_slot\[4\].u_feeder.g_bank\[0\].u_bank.u_capture_gate.u_icg/CLK early  20.1 ps, one buffer more
   g_slot\[4\].u_feeder.g_bank\[1\].u_bank.u_capture_gate.u_icg/CLK early  20.7 ps, one buffer more
   g_slot\[6\].u_feeder.g_bank\[0\].u_bank.u_capture_gate.u_icg/CLK early  28.0 ps, one buffer more
   g_slot\[7\].u_feeder.g_bank\[0\].u_bank.u_capture_gate.u_icg/CLK early  28.5 ps, one buffer more
   g_slot\[7\].u_feeder.g_bank\[1\].u_bank.u_capture_gate.u_icg/CLK late   20.7 ps, skips clkbuf_gate_delay84_0
   clkbuf_strip_1_1_1/A                                             late   28.8 ps, skips clkbuf_tap_delay23_0
   clkbuf_band_0_0_1/A                                              late   29.7 ps, skips clkbuf_tap_delay9_2
   clkbuf_band_0_1_0/A                                              late   25.8 ps, skips clkbuf_tap_delay10_2
   clkbuf_band_0_1_1/A                                              late   22.9 ps, skips clkbuf_tap_delay11_2

The stage then repaired slew and load (6 buffers on 9 nets) and hold on the global router's estimates (646 hold buffers for 551 endpoints), and routed the whole die again.
Hold at FF came out at -19.6 ps on the new routing, 6 ps worse than before the stage.
The worst path ends at a word register behind slot 7's bank-0 capture gate, which the trim had made one buffer later:

.. code-block:: text

   Startpoint: g_slot[7].u_feeder.address_d1[4]$_DFF_P_
   Endpoint: g_slot[7].u_feeder.g_bank[0].u_bank.pair_p[22]$_DFF_P_  (scan input SI)
                         327.2  327.2   clock network delay (propagated)
                         357.6   data arrival time
                         388.4  388.4   clock network delay (propagated)
                         -26.0  370.4   clock reconvergence pessimism
                           6.8  377.2   library hold time
                               -19.6   slack (VIOLATED)

Cause: the trim changes clock arrivals by a whole stage, and the hold repair that follows reads them on the global router's estimates, not on the wires that the reroute then draws; each group moved by a stage, so every path from an untrimmed register into a trimmed group gained or lost about 30 ps of skew at once.
The top's latest register still stands 57.9 ps after the mean at SS: the trim works on each group's mean, and the latest register is a word register in the tail of slot 3's bank-0 group (``g_slot[3].u_feeder.g_bank[0].u_bank.word[212]``), whose 700 registers spread by about 60 ps under their own gate.

Own checks of the top
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``fdtd_top-check``
     - passes on the placed top: constraints, every endpoint constrained, placement, 41 macros and their keep-outs, channels against 12 um, supply pins, ports in order on their edge, layers
   * - ``targets-top``
     - passes: SLVT 1.2% (847 of 69,248 cells), outline 2.298:1 with the long side north
   * - ``scan-check-top``
     - passes: 8 chains of 8,141, 7,891, 7,506, 7,538, 7,577, 7,599, 7,684 and 7,902 flops shift on the final netlists, 358 s
   * - ``fdtd_tile-handoff``, ``fdtd_top-handoff``
     - every view written
   * - ``flat-checks``
     - **fails**: hold -19.6 ps at FF in both modes (TNS -830.5 ps); the top's latest register +57.9 ps after the top's mean at SS and +59.2 ps at FF, over 47 ps; setup +11.7 ps at SS; tiles' means 22.3 to 5.8 ps ahead of the top's at SS and 12.6 to 1.4 ps at FF, memories 90.7 ps ahead at SS, all inside their limits

.. code-block:: text

   FAIL SS func: top latest register +57.9 ps from its mean, over 47.0 ps
   FAIL FF func: hold slack -19.6 ps, TNS -830.5 ps
   FAIL FF func: top latest register +59.2 ps from its mean, over 47.0 ps
   FAIL FF shift: hold slack -19.6 ps, TNS -830.5 ps
   FLAT FAIL

Sign-off of the top
-------------------

``signoff run signoff/fdtd_top.toml --record -j 12``, 82 minutes:

.. code-block:: text

   PASS  lock size design bench structure equiv coverage placement rtl gatesim mutants crossings lvs grid
         drc electrical parasitics corners power exceptions constrained sdc ir macros routing levels goals
   FAIL  slack        32 of 36 items passed
         fail hold/func/TT: -0.008709 ns (at least 0), g_slot[7].u_feeder.address_d1[4]$_DFF_P_/QN to
              g_slot[7].u_feeder.g_bank[0].u_bank.pair_p[22]$_DFF_P_/SI; 5 of 40614 endpoints miss
         fail hold/func/FF: -0.019593 ns (at least 0), the same path; 157 of 40614 endpoints miss, by 0.8305 ns in all
         (and the same two in shift mode)
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 74.737 ps (at most 60), g_slot[0].u_feeder.head$_SDFF_PN0_/CLK; 1 of 15854 pins over
         fail slew/shift/TT: the same pin
   figures: setup_slack_ns=0.028728 hold_slack_ns=-0.019593 power_mw=386.49 wire_length_um=1.1848e+06
            synth_cells=55101 die_area_um2=2.2934e+05 cell_area_um2=10524

.. list-table:: Against the third routed top
   :header-rows: 1

   * - Check
     - Third routed top (``top-signoff-third``)
     - Clean run
   * - drop, VDD and VSS
     - 2.86% and 2.16% (missed)
     - 1.25% (8.72 mV at the trace queue's memory) and 0.98% (6.87 mV), met
   * - cells, buffers and ties aside
     - 51,668 against 48,000 (missed)
     - 51,668 against 110,000 (the limit of the lock at RTL freeze), met
   * - setup at SS
     - +12.8 ps
     - +28.7 ps
   * - hold, worst corner
     - +5.3 ps (SS)
     - -19.6 ps (FF), missed
   * - clock-pin slew at TT
     - 37.2 ps
     - 74.7 ps on one pin, missed
   * - port-register skew at SS
     - 41.7 ps
     - 34.5 ps
   * - flat: top's latest register after the mean, SS
     - 74.9 ps
     - 57.9 ps, missed
   * - flat: tiles' means after the top's, FF
     - up to +10.3 ps (missed)
     - -12.6 to -1.4 ps, met
   * - routing and DRC markers, GDS shapes missing
     - 0, 0, 0
     - 0, 0, 0

The new grid (mesh pairs every 5.4 um, run ``top-drop-mesh``) met the drop, and the lock's cell limit and outline goals are met.
The slew miss is a single register: the tree builder hung ``g_slot[0].u_feeder.head`` straight on ``clknet_1_0__leaf_clknet_clkbuf_band_0_0_0_regs``, a net of 15 leaf buffers, 56 um from their driver; the flow's leaf split handles only nets whose sinks are all registers, so it never moved it.
The flow's own report showed it at every stage (76.5 ps at SS after the tree, 83.5 ps after global route), and no stage fails on it.

Views, drop map and pictures from the same build
------------------------------------------------

After the run, in the same clone and build folder:

* ``make handoff`` wrote the manifest of 18 views in 4 s, since ``make signoff`` had built every view; ``make handoff-check`` passed in 345 s: 3,220 port arcs of the top's Liberty within 10 ps of its routed database at SS and FF, the largest difference +0.81 ps (``out_data[93]`` clock to output at SS).
* ``make fdtd_top-pins`` wrote ``doc/fdtd_top_pins.csv`` unchanged.
* ``make fdtd_top-drop DROP_DB=build/fdtd_top/final.odb`` on the final database with this run's power table: VDD 8.7 mV (1.25%) at the trace queue's memory, VSS 6.9 mV (0.98%) on the M1 and M2 rails at (90, 200), the same as sign-off's figures. Per layer, VDD at the memory loses 5.8 mV in M9 and M8, 0.5 mV down to M7, 1.8 mV to M5 and 0.6 mV into the memory's M4 pins.
* ``make pictures`` drew ``doc/images/fdtd_top_routed.png`` again; the tile's picture is unchanged, since its layout is.

.. image:: images/top-drop-final-VDD.png

VDD on the final top, worst layer in each 10 um bin, blue at 0 and red at 14 mV (2%), white above, drawn by ``flow/drop/drop_picture.py`` from the estimate's maps.

.. image:: images/top-drop-final-VSS.png

VSS on the final top, same scale.

What this run leaves for the next
---------------------------------

* Hold: the ``hold`` stage after the ECO (record ``top-hold-round``), run alone.
* Slew: a register hung on a net of buffers needs its own buffer, a copy of the net's driver beside it, in the tree stage's leaf split.
* The top's register window: balance each capture gate's registers below the gate (700 a gate), not only the gate's mean.
