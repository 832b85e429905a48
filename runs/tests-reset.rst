Reset tests from a random start
===============================

The top bench already held ``rst_n`` low for exactly 32 rising edges, the minimum, before every case, offered the next beat in the first cycle after each reset and checked ``in_ready``, ``out_valid`` and ``trc_valid`` against the reset timing of the block plan.
Every run, though, started from Verilator's default of all zeros, so no run showed that the reset clears a random state.
We added a second build of the same bench and three checks of the ports.

What was added
--------------

.. list-table::
   :header-rows: 1

   * - Addition
     - What it checks
   * - ``make bench-reset``
     - every bench run again on a build with ``--x-assign unique --x-initial unique``, from ``+verilator+rand+reset+2`` with ``+verilator+seed+1``, ``2`` and ``3``
   * - run ``+test=reset_min``
     - the ``reset`` case from the start state, then a reset at the edge that takes the last input beat of the first frame of ``frames``, then the ``edges`` case, all at full rate and all checked against the vectors
   * - configuration hold, in every run
     - ``in_ready`` low after a configuration beat until the edge 16, 21 or 29 cycles later (kinds 0, 1, and 2 and 3), and high at that edge
   * - interface specification
     - one sentence on the single clock domain, and a row of "Where requests meet" that gives the configuration hold

The hold was not specified before, and the new row gives what the RTL does: 13 cycles plus one for each write of the beat, which covers the decoder's writes and their path past slot 7.
The random start reaches the ports before the reset acts.
A copy of the bench that prints every port in every cycle showed ``in_ready``, ``out_valid``, ``trc_valid``, ``out_data`` and ``trc_data`` at values that differ between the three seeds in the first cycle, and all zero from the default start.
The memory models hold their arrays in a ``reg``, which Verilator randomises, but Verilator 5.046 puts one random value in every word of an array, so the start differs between instances and not between words (bench run list, section "Random start").

Results
-------

``make bench`` (11 runs, 75 s with the build):

.. code-block:: text

   pass  test=workload
   ...
   pass  test=reset_mid,seed=4
   pass  test=reset_min

``make bench-reset`` (33 runs, 80 s from a clean build, of which the build takes 75 s):

.. code-block:: text

   pass  start=1,test=workload
   ...
   pass  start=3,test=reset_min

``signoff run signoff/fdtd_top.toml --only lock,design,bench,coverage,mutants -j 4``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  bench        14 of 14 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  mutants      2 of 2 items passed, 573 s
   90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Coverage stays at 100% of lines and branches.
No new run failed on the real RTL, so no miss was found.
The bench-reset target adds 80 s to ``make ci``, below the two minutes allowed for it.

Each new check was seen to fail once:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - configuration hold, late side
     - a copy of the RTL whose decoder writes 16 times after a source beat (mutant 9)
     - ``in_ready still low 21 cycles after a configuration beat of kind 1``, in all 44 runs
   * - configuration hold, early side
     - a copy of the bench that expects 17 cycles after kind 0
     - ``in_ready high 16 cycles after a configuration beat of kind 0, expected low until 17``
   * - ``reset_min``
     - a copy of the RTL in which tile 1 loads ``mask_above_1`` in every cycle (mutant 104)
     - ``record 10 of frame 0 tile 1 differs``, from the zero start and from each random start
   * - ``make bench-reset``
     - ``BENCH_PLUSARGS='"+test=bogus"'``
     - ``FAIL  start=1,test=bogus``, exit 2

Not checked
-----------

Sign-off's gatesim, which runs the new ``reset_min`` on the netlists, was not run, since it needs the final netlists and hours of flow.
A data beat in the first cycle after a reset is not offered, because a frame with the reset's configuration is 1,024 x 1,024 points, so every reset is followed by a configuration beat in that cycle.
A reset shorter than 32 cycles and a reset during scan shift are not run.
The Verilator runs are two-state, so unknown values after reset are left to the four-state Icarus check (``make reset-x-check``), which is unchanged.
Under Verilator 5.046, a run with an unknown test name, which fails at time zero, prints ``BENCH PASS`` after ``BENCH FAIL``, where a failure later in a run stops the run.
Both ``make bench`` and sign-off fail a run whose log holds ``BENCH FAIL`` anywhere, so the run still fails.
