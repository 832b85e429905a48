Project checks on bad inputs
============================

Each check that the project writes was run once on an input made to fail it.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make fdtd_tile-check``
     - a copy of the placed tile with ``out_valid`` moved to the north edge
     - exit 2, ``FAIL port out_valid is on the north edge, not east``
   * - ``make fdtd_tile-check``
     - an SDC with a misspelt port
     - exit 2, a FAIL that lists STA-0366 and STA-0471
   * - ``make fdtd_tile-check``
     - an SDC without output delays
     - exit 2, ``FAIL ... 196 unconstrained endpoints``
   * - ``make fdtd_top-check``
     - a copy of the placed top with ``scan_en`` moved to the south edge and one 256x256 memory turned to R0
     - exit 2, ``CHECK FAILED: 9 problems``: illegal placement (DPL-0033), the memory R0 instead of MY, an overlap, cells in its keep-out, and ``port scan_en is on the south edge, not north``
   * - ``make cases-check``
     - a clone with one digit of ``tests/cases/reset.out.hex`` changed
     - ``Files tests/cases/reset.out.hex and build/cases-check/reset.out.hex differ``, make stops with an error
   * - ``make ram-test``
     - the RAM wrapper bench built against the kit's own models of the two line-buffer memories
     - 6 reads fail, each reading the complement back as all ones
   * - the top's slew stage (``flow/scripts/slew.tcl``), run by hand with the stage's own settings on the hold stage's database of the clean build of ``0f83adf``
     - the flow's constraints with ``set_max_transition 250`` on the design, beyond what flavour swaps can reach
     - exit 1 before any swap: ``electrical report at SS: all 200 listed max slew pins are under the margin; raise the count``
   * - the same stage, same database
     - ``set_max_transition 265`` on the design, with ``MAX_LISTED_PINS`` 2000
     - exit 1 after three rounds and 44 swaps: ``slew stage: 1046 failures``, every one a pin still over 265 ps at SS; the worst are constant nets, tiles' ``cfg_addr[6]`` at up to 9,613.6 ps and old-word memories' upper ``wd_in`` bits at 4,909.7 ps, each fed by one tie cell, and drivers already in SLVT (``round 3: ... has no faster flavour``); setup and hold were unchanged, and no database was written
   * - the flow's stage rule (``flow/flow.mk``), in a clone of main with its own build folder after ``make fdtd_tile-scan``
     - the tile's ``2_scan.odb`` touched after its stage's time record, as a run killed after the ECO stage's first checkpoint leaves its database; then the time record of ``1_synth.v`` deleted
     - ``[fdtd_tile] 2_scan.odb is newer than its run's end record, so that run did not end: it is made again`` and the scan stage ran again; then the same line for ``1_synth.v``, whose run wrote the same netlist, so the scan stage did not run again; with neither change, ``make fdtd_tile-scan`` ran nothing
   * - the top's slew stage with its setup swaps (``flow/scripts/slew.tcl`` of ``9baa48a``), run by hand with the stage's settings on the hold stage's database of the clean run of ``d02bed0`` (record ``signoff-clean-3``)
     - ``SETUP_MARGIN_PS`` 300, a margin that most endpoints are under
     - exit 1 after the slew swaps: ``setup at SS: all 200 listed endpoints are under the margin; raise the count``, and no database written; with the committed margin of 10 ps the same run passed (record ``signoff-clean-3-slew-fix``)
