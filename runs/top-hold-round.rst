Hold round after the ECO
========================

The clean sign-off run (record ``signoff-clean``) ended with hold at -19.6 ps at FF, after the ECO stage had repaired hold on the global router's estimates and then routed the whole die again.
A new stage, ``hold`` (``flow/scripts/hold.tcl``), runs after the ECO: it extracts the routed database with OpenRCX in a session of its own (``flow/scripts/extract_report.tcl``), so that its own session keeps the router's patches, repairs hold on those parasitics with a margin of 6 ps, legalises only new and resized cells, and routes again only the nets of those cells, keeping every other wire.

It ran once, on a copy of the clean run's build folder, so that make started at the new stage (every earlier stage's inputs are the same at both commits), from 10:25 UTC:

.. code-block:: text

   hold_before SS  setup    28.73 ps, hold     8.64 ps
   hold_before FF  setup   241.42 ps, hold   -19.59 ps
   [INFO RSZ-0046] Found 263 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 290 hold buffers.
   313 new or resized cells, 619 nets to route again
   [INFO DRT-0267] cpu time = 04:32:18, elapsed time = 00:34:44, memory = 22370.20 (MB), peak = 25356.25 (MB)
   [INFO DRT-0199]   Number of violations = 468.
       Completing 90% with 353 violations.

The extraction in its own session gave the ECO stage's closing figures for hold at FF (-19.59 ps) and setup at SS (28.73 ps), and 241.4 ps against 238.7 ps for setup at FF.
The detailed router swept the whole die in its first pass (35 minutes) and left 468 markers around the 619 rerouted nets, and its second pass had brought them to 353 when the kernel's out-of-memory killer stopped the stage at 11:31 (``Out of memory: Killed process 25797 (openroad.bin) ... anon-rss:24889940kB``): the sign-off run of the clean top was running beside it and held 13 GB.

What it showed:

* The repair on extracted parasitics asks for 290 buffers, against 646 in the ECO stage, for 263 endpoints.
* Routing only the changed nets does not save time at this size: the detailed router's first two passes cover the whole die (35 and 26 minutes), as in a full route; the later passes take 2 minutes each (second run below).
* The round must run alone on this machine: it peaks at 25 GB.

Second run, alone
-----------------

The committed stage script (commit ``a7a69bd``, with the shared legalisation of ``flow/scripts/eco_edits.tcl``) ran again from 11:52 to 12:56 UTC, by hand with the stage's settings from make (12 threads, hold margin 6 ps), on the clean run's ECO database, with only a CI run beside it; make would have run the ECO stage again first, since ``eco.tcl`` changed.
It repaired the same 263 endpoints with the same 290 buffers and routed the same 619 nets, so the round repeats exactly, and the router converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 468.     (first pass, 35 min)
   [INFO DRT-0199]   Number of violations = 315.     (second pass, 26 min)
   [INFO DRT-0199]   Number of violations = 313.     (third pass, 2 min)
   [INFO DRT-0199]   Number of violations = 0.       (fourth pass, 2 min)
   hold_after SS  setup    15.95 ps, hold    13.51 ps
   hold_after FF  setup   232.03 ps, hold     1.69 ps

Hold at FF went from -19.59 to +1.69 ps on OpenRCX parasitics of the new routing, for 12.8 ps of setup at SS (28.73 to 15.95 ps); the worst hold path still ends behind slot 7's bank-0 capture gate, now through a hold buffer.
The stage took 64 minutes and peaked at 25 GB.

Not yet done on this database: fill, final, sign-off and the flat check. So sign-off's figure for hold stays the clean run's -19.6 ps, and the database of this run is not handed off.
The next full ``make signoff`` goes through the stage.
