Top clock tree: gates fed from a ladder at their tap
====================================================

The flat check on the third routed top failed on the clock arrival limits of the plan's Clocking section: the top's latest register was 74.9 ps after the top's mean at SS and 60.8 ps at FF, against 47 ps (run ``top-signoff-third``).
It was a word register behind the capture gate of slot 0's bank 0.

Cause
-----

Each feeder bank's capture gate drives about 700 word registers, and its own branch (gate and tree) is 160 to 175 ps deep, about 20 ps deeper than the ungated registers' branch below their tap.
The gate stands at the middle of its registers, about 80 um below the band where its tap is.
To make up the difference the gate wants a net that arrives about one stage before the tap, and there was none near it.
The tree builder's script then looked further away and, once the reach had doubled twice, hung the gate on a delay chain of the strip's trunk 220 um north of it.
That wire made the gate later, not earlier (the third round measured it 94 ps late), and the last round left it there:

.. code-block:: text

   round 3 g_slot\[0\].u_feeder.g_bank\[0\].u_bank.u_capture_gate.u_icg late   93.9 ps, on clknet_clkbuf_tap_delay0_0    307.7 ps, 0 buffers

Fix
---

* Every register tap gets two more buffers ahead of it in the first balancing round (``CLOCK_TAP_LADDER``), so each tap has nets one and two stages early at its own place, which the gates can hang on. All registers move about 23 ps later, and the tiles' trunk follows them.
* A candidate net's arrival counts the wire from its driver, as half the M5 clock wire's RC times the square of the distance (0.0017 ps per um squared), so a far net is taken only when it is early enough to pay for its wire.
* The candidate arrivals are measured again before each round.

Result on the clock tree (the same placement)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure at the clock tree, after repair
     - Third top
     - With the ladder
   * - registers' mean at SS
     - 552.1 ps
     - 575.6 ps
   * - latest register after the mean, SS
     - 74.6 ps
     - 36.1 ps
   * - latest register after the mean, FF
     - 60.8 ps
     - 27.9 ps
   * - register spread, SS
     - 127.5 ps
     - 78.9 ps
   * - gates' error after the last round
     - -29.6 to +93.9 ps
     - -11.0 to +29.8 ps
   * - setup WNS at SS after repair
     - -17.6 ps
     - +5.1 ps
   * - hold WNS at FF after repair
     - +5.5 ps
     - +5.5 ps

Tiles were balanced to within 3 ps of the registers at SS at the clock tree in both, but on the third top routing moved tiles 4 to 7 about 15 ps later than tiles 0 and 1 (tile 4 ended +10.3 ps at FF against 10 ps).
The east half of the tiles' trunk runs through the crowded east end of the strip.
That is not changed here; the routed figures come from the clean ``make signoff`` run.
