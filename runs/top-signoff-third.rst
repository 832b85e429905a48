Third routed top: hold, clock-pin slew, routing and DRC closed
==============================================================

The top was rebuilt from its synthesis with these changes, each from a miss of the second routed top (run ``top-signoff-second``).
The tile's layout and views are those of ``tile-signoff-booth``; its synthesized netlist is byte-identical with the one that it was built from.

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause found
     - Change
   * - routing (50,870 markers), DRC (42,302), LVS gds/wires (23 shapes)
     - the ECO stage wrote its database after the closing extraction, which drops the router's patches
     - the stage writes each checkpoint before it extracts (``a63da0a``); first layout routed with it
   * - hold -6.1 ps at FF, -6.5 at TT, -5.3 at SS, from ``in_data`` into the ingest port buffer
     - the flow's two-corner session took a capture-gated feeder register at 312.6 ps as the mean for the port budgets, sign-off an input-buffer register at 300.2 ps (FF); the flow read +6.2 ps on the path that sign-off read at -6.1 ps
     - the flow's SDC holds inputs to a hold budget 15 ps before the specification's 0; sign-off's SDCs are unchanged
   * - clock-pin slew 65.2 ps at TT, 25 pins
     - leaf buffers 40 to 60 um from their registers
     - each leaf buffer moves to the centre of its registers (``c378ac4``, taken in again)
   * - drop 4.7% at the trace queue's memory
     - 6.7 mW on two M5 straps of each net
     - a grid of its own for that memory, M5 straps every 1.08 um: 8 straps a net over it instead of 2
   * - gatesim, every run stopped at 1 ns
     - the tile's trace-buffer assertion fired before the top's reset pipeline had reset the tile
     - the trace buffer's and the feeder's assertions wait for a first reset, by a flag with a start value inside their ``ifndef SYNTHESIS`` block; Yosys now defines ``SYNTHESIS``, and both levels' synthesized netlists are byte-identical with the earlier ones

The ``ifndef SYNTHESIS`` block first held only the feeder's flag, apart from its assertion, and sign-off's design check failed it (``rtl/tool_switches``: a tool switch outside assertions); flag and assertion now share one block.
``signoff run signoff/fdtd_top.toml --only design,bench,gatesim`` on the second routed top's netlists then passed (21 items, the 21st the stale pending row).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - cts
     - 5 min
     - setup -17.6 ps at SS, hold +5.5 ps at FF, 86 leaf buffers for long leaves, worst clock-pin slew 42.6 ps at SS
   * - grt
     - 32 min at 4 threads
     - no overflow; 1,099 buffers for 781 slew and 372 load misses, 1,184 hold buffers for 1,278 endpoints; setup -5.8 ps at SS, hold +2.1 ps at FF; worst clock-pin slew 50.2 ps at SS (79 ps on the second top)
   * - drt
     - 42 min at 12 threads
     - 0 markers
   * - eco
     - 46 min at 12 threads
     - on OpenRCX parasitics, setup +13.6 ps at SS, hold -13.1 ps at FF (against the flow's input budget 15 ps early) and one slew of 336 ps against 320 before; 8 buffers for 10 slew misses and 168 hold buffers for 188 endpoints; 0 markers after the reroute; setup +12.8 ps at SS and hold +5.7 ps at FF after, no slew or load over its limit

Sign-off
--------

``signoff run signoff/fdtd_top.toml --record -j 12`` (60 minutes to its last check) on the final database:

.. code-block:: text

   PASS  lock design bench structure equiv coverage rtl gatesim mutants crossings grid power placement
         parasitics corners exceptions constrained sdc macros goals
   FAIL  routing      only the stale pending row: no marker
   FAIL  drc          only the stale pending row (468 of 2336 windows): no marker
   FAIL  lvs          only the stale pending row of gds/wires
   FAIL  slack        only the six stale hold rows
   FAIL  clocks       only the stale slew and port-skew rows
   FAIL  electrical   only the stale slew row
   FAIL  levels       fdtd_tile: its report says PASS, but rtl/tile_trace_fifo.sv and rtl/feeder.sv changed since
   OPEN  size         51668 cells (at most 48000), buffers and ties aside
   OPEN  ir           drop/VDD 2.8614 %, 20 mV at u_trace_queue.u_storage.u_macro;
                      drop/VSS 2.1577 %, 15.1 mV at clkbuf_ram_g_slot_2_..._u_old_word_u_macro_clk_delay2_0

   figures: setup_slack_ns=0.01283 hold_slack_ns=0.00525 clock_slew_ps=37.195 port_skew_ns=0.041676
            power_mw=385.99 ir_drop_pct=2.8614 router_violations=0 drc_violations=0 wire_length_um=1.1787e+06

.. list-table:: Before and after
   :header-rows: 1

   * - Check
     - Second routed top
     - Third routed top
   * - hold, worst corner
     - -6.5 ps (TT), 241 endpoints at FF
     - +5.3 ps (SS); +5.7 at FF, +13.8 at TT
   * - setup at SS
     - +41.8 ps
     - +12.8 ps
   * - clock-pin slew at TT
     - 65.2 ps, 25 pins over 60
     - 37.2 ps
   * - port-register skew
     - 50.95 ps (limit 47.05)
     - 41.7 ps
   * - slew and load
     - 1 pin over
     - none
   * - routing markers
     - 50,870
     - 0
   * - DRC markers in 468 windows
     - 42,302
     - 0
   * - GDS shapes missing
     - 23
     - 0
   * - drop, VDD and VSS
     - 4.75% and 3.34%
     - 2.86% and 2.16%
   * - gate-level runs
     - 0 of 20
     - 20 of 20

Setup is 29 ps below the second top's and still met; the ECO engaged for hold and one slew, and its reroute left setup at +12.8 ps.

Own checks on this layout (``make`` targets of ``make signoff``): targets-top passes, scan-check-top passes (8 chains of 7,506 to 8,135 flops, 432 s), the hand-off views are written, and fdtd_top-check passes on the placed top once it read a technology via in the grid (commit ``b24f989``).
flat-checks: setup +13.1 ps at SS and hold +5.2 ps at SS and +0.8 ps at FF in both modes, met; it fails the plan's clock limits: the top's latest register, a capture-gated word register of slot 0's feeder, stands +74.9 ps after the top's mean at SS (+60.8 at FF) against 47 ps, and tile 4's registers +10.3 ps after the top's mean at FF against 10 ps.

Still missed, each in ``signoff/pending``:

* Drop: the trace queue's memory is at 2.86%, the rest of the die up to 2.16% on VSS; the mesh itself, not only the memory grid, needs more metal for 2%.
* Size: 51,668 cells against 48,000, as before.
* The clock-arrival limits of the flat check, from gated branches that the tree builder does not balance.

Confirmation without the stale rows
-----------------------------------

With those rows removed from ``signoff/pending`` and the tile signed off again (run ``tile-signoff-flag``), ``signoff run signoff/fdtd_top.toml --only levels,slack,clocks,electrical,lvs,routing,drc --out build/signoff/top_confirm -j 8`` on the same layout passed all seven (45 minutes): slack 36 of 36, clocks 10 of 10, electrical 13 of 13, lvs 7 of 7, routing 6 of 6, drc 3 of 3, levels 1 of 1.
Of the full run's checks, only size and ir are then open, both listed in ``signoff/pending``.
