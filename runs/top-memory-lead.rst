Memory clock lead after the top's clock trim
============================================

The flat check of run ``signoff-clean-5`` (commit ``d3a79b2``) failed on one figure: the earliest of the 34 memory clock pins arrived at 411.9 ps at SS, 127.8 ps ahead of the top's register mean of 539.7 ps, where the block plan allows the memories' 75 ps lead plus the 47 ps window (417.7 ps).
This record gives the cause, the change of commit ``ef1bb6e``, a router stop in the hold stage that the first run met, the change of ``e49b03f`` for it, and the run that followed.

Cause
-----

We timed the hand-off netlist and SPEF of that run in an OpenSTA session of the top alone at SS, with the tile's SS view, and read each memory clock pin as the flat check does (midway between early and late).
It gave the flat check's figures exactly (411.9 ps first, 474.2 ps last).
Against the ECO stage's own report (``eco_ram_balance.txt``, written when the stage starts), five memories had moved 29 to 48 ps earlier by the end, and the other 29 by -8.5 to +9.6 ps:

.. list-table:: Memory clock pins at SS (ps)
   :header-rows: 1

   * - Pin
     - ECO stage start
     - Final
   * - ``g_slot[1].u_feeder.g_bank[1].u_bank.u_word.u_macro/clk``
     - 460.1
     - 411.9
   * - ``g_slot[1].u_feeder.g_bank[1].u_bank.u_old_word.u_macro/clk``
     - 463.1
     - 414.9
   * - ``g_slot[7].u_feeder.g_bank[1].u_bank.u_word.u_macro/clk``
     - 454.1
     - 423.5
   * - ``g_slot[7].u_feeder.g_bank[1].u_bank.u_old_word.u_macro/clk``
     - 460.7
     - 429.8
   * - ``g_slot[7].u_feeder.g_bank[0].u_bank.u_word.u_macro/clk``
     - 497.8
     - 468.4

The earliest pin's clock path runs ``clkbuf_tap_delay9_0``, ``clkbuf_band_0_0_1``, then the memory's own ``clkbuf_ram_...`` buffer.
The ECO stage's clock trim (``reports/eco_clock_trim.txt``) had planned ``clkbuf_band_0_0_1/A late 26.4 ps, skips clkbuf_tap_delay9_1`` and ``clkbuf_band_1_1_1/A late 20.3 ps, skips clkbuf_tap_delay15_1``.
The trim judged each tap by its registers alone, and the memories that the tree stage had hung below those taps moved with them, so they came out a buffer stage early.
No stage after the ECO reported the memories, so the move was first seen in the flat check.

Change
------

From ``ef1bb6e`` the trim plans the taps and gates as before and then holds each memory clock pin to the registers' mean less ``CLOCK_RAM_LEAD_PS`` (75 ps).
A memory's arrival counts the moves planned above it on its clock path: a skip moves it by the arrival at the skipped buffer's input less that at the tap's input, and an added buffer by one stage (30 ps).
A memory that is then off by more than 0.6 of a stage gets one buffer ahead of its own, or skips the buffer ahead of it, exactly as a tap does.
The ECO stage also writes the clock balance after its routing (``eco_after_*``).
Only the top's ECO stage and the stages after it change; the tile and the top's stages up to detailed routing keep their checkpoints.

First run and the hold stage's stop
-----------------------------------

We copied the build of run ``signoff-clean-5`` to ``/var/cache`` and ran ``make signoff`` in a clone of ``ef1bb6e`` on it from 14:37 UTC, so the top ran again from its ECO stage while the tile's checks ran beside it.
The trim planned the same ten tap and gate moves as before and one buffer more for 14 memory pins, among them the four below the two skipped taps (shifted by -41.9 and -33.3 ps before the buffer).
After the ECO stage's routing (4,159 s) its new report read the memories at 433.9 to 474.7 ps at SS against a register mean of 539.3 ps, so the earliest led by 105.4 ps:

.. code-block:: text

   g_slot[1].u_feeder.g_bank[1].u_bank.u_word.u_macro/clk           SS         433.9    -105.4
   after SS  setup    -2.05 ps, hold    -5.54 ps
   after FF  setup   233.17 ps, hold   -26.66 ps

The hold stage then stopped 27 minutes into its detailed route, in the router's second pass:

.. code-block:: text

   [ERROR DRT-1231] Pin g_slot\[0\].u_feeder.g_bank\[1\].u_bank.pair_model\[15\]$_DFF_P_/SI does not have access point
   Error: hold.tcl, 76 DRT-1231

The stage routes again only the nets whose pins changed (1,086 here) and keeps every other wire.
The flop's scan-input net was not among them, so the router had computed no access point for that pin, and when its second pass tore up the net beside a new hold buffer it could not reconnect it.
The same stage on ``signoff-clean-5`` had placed 625 cells and routed clean, so the stop depends on where the buffers land.

From ``e49b03f`` the stage also removes the wires of every signal net of a cell within 2 um of a new or resized cell, so that their pins are accessed again (clock nets keep their wires).
On this run that added 11,246 nets to the 1,086.

``make signoff`` also ran the top's checks on the copied build's old final database after the stop, and only the target's failure list showed that the flow had failed.
From ``8e39c63`` a failed top flow lists the flow and every top check as failed and runs none of them.
With ``MAKE=false`` (every sub-make fails) the target printed ``fdtd_top-final failed, so these checks were not run`` and listed all eight, and with ``MAKE=true`` it listed none.

Run
---

``make signoff`` in the same clone brought to ``e49b03f`` ran from 16:51 UTC; the top's ECO stage was current and the hold stage ran again.

.. list-table:: Top's stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ECO (``ef1bb6e``)
     - 4,159 s
     - 944 new or resized cells, every signal net routed again; setup -2.05 ps at SS, hold -26.66 ps at FF on its extraction
   * - hold
     - 4,229 s
     - 578 new or resized cells, 12,332 nets routed again (0 violations after the fourth pass); setup -2.06 ps at SS, hold -7.65 ps at FF
   * - slew
     - about 4 minutes
     - one slew swap (``_50059_``, 317.2 ps), six setup swaps and three hold swaps to RVT on the path from ``g_slot[4].u_merge.u_link_buffer.in_ready`` into ``u_reset_pipe.stage[20]``, the path of ``signoff-clean-5``; setup +19.56 ps at SS, hold +2.89 ps at FF

As on ``signoff-clean-5``, the extraction of the hold stage's result read that path below zero (-7.65 ps here, -5.78 ps there), and the slew stage's hold swaps mended it.

The flat check's four sessions (18:20 to 18:27 UTC) wrote these figures, read from their result files:

.. list-table:: Flat check, before and after
   :header-rows: 1

   * - Figure
     - ``signoff-clean-5``
     - this run
   * - memory clock pins at SS (ps)
     - 411.9 to 474.2
     - 433.0 to 474.8
   * - earliest memory ahead of the top's mean at SS (bound 122 ps)
     - 127.8
     - 106.3
   * - memory clock pins at FF (ps), bound 211.2 to 333.2 here
     - 251.8 to 301.6
     - 265.1 to 301.2
   * - top's registers about their mean at SS (window 47 ps)
     - -40.2 to +40.4
     - -41.3 to +40.9
   * - top's latest register at FF
     - +43.0
     - +43.4
   * - flat setup at SS, func
     - +14.7
     - +14.9
   * - flat hold at FF, func and shift
     - +2.3
     - +1.8

Our own session of the top alone on the new hand-off netlist and SPEF gave the same memory arrivals (433.0 ps first) and put the two memories below ``clkbuf_band_0_0_1`` 21.1 and 20.4 ps later than on ``signoff-clean-5``, and the first one below ``clkbuf_band_1_1_1`` 24.2 ps later.
The tile's sign-off passed again with 27 checks and the figures of ``signoff-clean-5``, since its flow inputs did not change.

Not finished
------------

The top's ``signoff run signoff/fdtd_top.toml --record`` started at 18:27 UTC and was still running when this record was written, so neither its verdict nor the verdict line of ``make signoff`` (which prints only when the whole run ends) is known.
The flat check's verdict line is printed with them; the figures above all lie within the plan's limits.
The flat hold margin at FF fell from 2.3 to 1.8 ps.
No ``signoff run --release`` and no ``make handoff-check`` ran on this build.
The memories' trim is planned on the ECO stage's extraction before its routing, and the buffer that it adds gave about 21 ps at SS here, not the 30 ps stage that the plan counts.
