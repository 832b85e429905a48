Tile ECO attempt on the routed database
=======================================

An ECO round was tried on a copy of the routed tile of ``tile-signoff`` (setup -8.0 ps at SS): extraction with the platform's rules, ``repair_timing`` for setup with SS and FF loaded, legalization of moved cells only, and detailed routing again.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - setup WNS / TNS at SS, extracted (ps)
     - -7.97 / -13.73
     - -19.60 / -37.46
   * - hold at SS / FF (ps)
     - 28.92 / 7.85
     - 29.27 / 8.14
   * - detailed route violations
     - 0
     - 0

``repair_timing`` crashed on this database when it removed or inserted buffers (signal 11 in ``stitchTrees``, RSZ-0074 on the guides), so only Vt and pin swaps took effect: 32 swaps on 30 cells, 58 nets changed, and its own estimate stopped at -4.27 ps.
Routing only the changed nets from a reloaded database gave the router about 350,000 violations in its first pass, so every signal net was routed again, which moved the critical path by about 15 ps more than the repair gained.

The script was not kept in the flow.
The next try moves the margin upstream instead: more setup margin at the global route, where the path reads -38.7 ps against -8 ps after extraction, or a copy of lane 0's damping factor register nearer its multiply.
