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
