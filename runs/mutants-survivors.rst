Mutant survivors after the reset tests
======================================

Sign-off's mutants check on the present RTL left seven survivors.
The two reset survivors (7 and 16) change nothing that the specification defines, as the record ``mutants-first`` shows, and are left as they were.
For the other five we either added a check that fails on the mutant, or compared the ports of a mutated copy of the RTL with those of the real RTL over every run.
The first record numbered them 10, 20, 100, 103 and 105, and the present draw numbers them 9, 21, 101, 104 and 105, which we use here.

.. list-table::
   :header-rows: 1

   * - Draw
     - before
     - after
   * - all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90%)
   * - control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - survivors
     - 7, 9, 16, 21, 101, 104, 105
     - 7, 16, 21, 101, 105

The figures before are from the last full sign-off run of the top, on the same RTL and the bench of ten runs.
The figures after are from ``signoff run signoff/fdtd_top.toml --only lock,design,bench,coverage,mutants -j 4`` with the bench of eleven runs and the configuration hold check, where mutant 9 fails in ``reset_mid +seed=3`` and mutant 104 in ``reset_min``.

How the copies were compared
----------------------------

Each mutant was written by hand into a copy of ``rtl/`` in the build folder, with the change limited by a parameter to the instance that sign-off mutated (tile 1 for 101 and 104, egress's frame counter for 105).
A copy of the bench printed every port at every sample point, a quarter period before each rising edge: ``rst_n``, ``in_valid``, ``in_tag``, ``in_ready``, ``in_data``, ``out_valid``, ``out_ready``, ``out_data``, ``trc_valid``, ``trc_ready`` and ``trc_data``.
Both designs ran the eleven runs from the zero start and from the random starts 1, 2 and 3, which is 44 runs and 271,896 sampled cycles, and the two traces of each run were compared byte for byte.
Data ports were compared in every cycle, whether or not their valid was high.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Runs failing on the copy
     - Traces that differ
     - Answer
   * - 9
     - a source beat's last-write arm is never taken, so it makes 16 writes
     - 44 of 44
     - 44 of 44
     - caught by the configuration hold check
   * - 21
     - the trace queue's register file writes on the falling edge
     - 0
     - 0
     - nothing defined changes
   * - 101
     - tile 1 writes its window during the flush step
     - 0
     - 0
     - nothing defined changes
   * - 104
     - tile 1 loads ``mask_above_1`` in every cycle
     - 7 of 44: ``reset_min`` from every start, ``edges`` from the random starts
     - 7 of 44
     - caught by ``reset_min``
   * - 105
     - egress keeps its beat count over a width or height write
     - 0
     - 0
     - nothing defined changes

The traces of mutants 9 and 104 differ, so the comparison finds a difference where there is one.

Caught mutants
--------------

Mutant 9 repeats the eight source writes with the same addresses and data, so the values are right and only the hold after a source beat grows from 21 to 29 cycles.
The interface specification now gives that hold (section "Where requests meet"), and every run checks it.

Mutant 104 lets the mask take the next row's value when tile 1 waits a cycle after popping a row's last pair, so that pair reads row -1 from the line buffer instead of zero.
A finished frame leaves its two zero rows in the line buffer, and reading them gives the same result as the mask, which is why no run caught the mutant.
``reset_min`` cuts a frame at its last input beat, when the first feeders hold its data rows, and the ``edges`` case that follows stalls the tiles on their records:

.. code-block:: text

   record 10 of frame 0 tile 1 differs
   expected 000010000addc97a
   seen     000010000add88e0

Sign-off's mutant runs start from all ones (``+verilator+rand+reset+1``), which gives line-buffer rows of ``p = -1``, and none of the ten earlier runs caught the mutant from that start.

Survivors with evidence
-----------------------

Mutant 21 writes each record half a cycle early.
The register file's write enable (``link_valid & link_ready``), address and data all come from flops on the rising edge, so at the falling edge they already hold what the next rising edge would write.
A word is read only at a rising edge after its count shows it written, and the queue never writes while full, so no read meets a write to its own word and the early write cannot be seen.
The specification defines nothing within a clock cycle.
On silicon the change would be a setup path to the falling edge, which is a matter for timing and for the netlist's equivalence with the RTL, not for the bench.

Mutant 101 matters only when a tile's flush step, which computes the frame's last pair with no input, finds a pair waiting in the tile's input buffer.
That pair would belong to the next frame, whose first beat the interface specification holds until ``out_valid`` has carried the frame's last beat, and that beat needs every tile's flush step first.
A scratch copy of the bench counted the flush steps in all eight tiles out of reset over the 44 runs: 1,056 steps, none with a pair waiting.

Mutant 105 matters only when a width or height write reaches egress with its count away from the frame's first beat.
Such a write comes only from a configuration beat, which is held until ``out_valid`` has carried the previous frame's last beat, and the fabric sends no configuration beat inside a frame (block plan, section "Frames and configuration"), while a reset clears the count.
The same scratch copy saw 208 width and height writes at egress out of reset in the 44 runs, each at beat 0 of row 0.
The restart stays in the RTL, which is not changed.

Mutants 21, 101 and 105 therefore get no run, and the bench is not made to look at anything below the ports to catch them.
